Top 40: flight nets that feed logic repaired with the rest
==========================================================

Top 39's route stage ended with 222 pins over the slew limit, the worst on flight nets that also
feed core-port logic (run record 33). The placement stage had held every net of a flight repeater
from its first electrical repair and repaired them on M6 and M7, which their branches to the logic
do not use. From 910057a (merged into main as 83ce2ae), placement and the tree stage hold only the
nets between flight repeaters and block pins, and the others are repaired with the rest of the
design.

Top 40 starts from top 39's scan-stitched database (synthesis of 6885144) and runs placement, the
tree and the route stage on 910057a, with four threads, on the views of slice 14 with its fifth ECO
(run record 32), while top 39's detailed route ran beside it with ten. Timing is at SS for setup and
FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 39
     - Top 40
   * - Flight nets held from the first repair
     - 5,991
     - 3,375
   * - First electrical repair after placement
     - 1,241 nets, 4,307 buffers
     - 2,377 nets, 5,914 buffers
   * - Repair of the flight nets on M6 and M7
     - 585 nets, 1,139 buffers
     - 434 nets, 810 buffers
   * - Setup after placement (ps, TNS ns)
     - -3.5, -0.01
     - -2.2, -0.002
   * - Electrical repair after the tree
     - 235 nets, 707 buffers
     - 284 nets, 841 buffers
   * - Setup after the tree (ps, TNS ns)
     - -54.2, -0.14
     - -56.4, -0.15
   * - Hold after the tree (ps)
     - -19.2
     - +0.8
   * - Design area after the tree
     - 95,816 um2
     - 96,236 um2

Hold after the tree is met at FF in top 40. We did not trace why its hold repair closed where top
39's stopped at -10.9 ps. Setup after the tree misses 5% of the period (-46.9 ps) by 9.5 ps on
the request buses from the bottom ports to slice 3:

.. code-block:: text

    g_port[0].u_port.bus_chan[1]   -> u_slice3   -56.4 ps
    g_port[4].u_port.bus_valid[3]  -> u_slice3   -54.7 ps
    g_port[3].u_port.bus_token[6]  -> u_slice0   -12.6 ps

Port 4's bus valid reaches slice 3 through three flight repeaters of 86 to 156 ps each and 64 ps
of wire at the pin (top 39 after its tree). The plan gives the request buses no stage, since a
stage would add a cycle to the credit round trip of a far slice.

What failed or was not run
--------------------------

- Gate 2's setup is missed by 9.5 ps.
- The route stage was running when this record was written.
