Slice pins clear of the straps
==============================

Slice 6 is slice 5 with two changes: the north pins that an M5 strap crossed moved to the nearest
free track after the grid (29 of 134 pins, 0.1 um clear of every strap, a track from any other pin),
and the clock tree held to 55 ps of slew at SS on placement estimates (drivers grown to BUFx24, and
nets still over cut in two halves). The floorplan check now fails on a pin under a strap; on slice 5
it reported 16 such pins, on slice 6 none.

Two tries went before it. With every pin placed after the grid one track apart, and again with the
north pins spread over the pairs' keep-outs, the global route no longer converged (66 and 121
overflow after five extra iterations, at the east pins and below the north pins). Only the pins that
a strap crosses move now, and the route converged as slice 5's did.

.. code-block:: text

    north pins moved off the straps: 29 of 134
    clock slew round 3: 0 nets above 55 ps at SS, 0 drivers grown, 0 nets cut
    [INFO DRT-0199]   Number of violations = 2.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff run``)
     - Slice 5
     - Slice 6
   * - router markers after 30 iterations
     - 17
     - 2 (an M4 spacing and an M4 short at state SRAM 2's pins)
   * - DRC markers judged
     - 4 (M5 bends at the north pins)
     - 0
   * - LVS
     - 3 shorts at the north pins
     - clean
   * - setup at SS
     - -45.5 ps, 41 endpoints
     - -50.8 ps, 151 endpoints, -2.82 ns
   * - hold at FF
     - -0.01 ps
     - met
   * - slew over 320 ps at SS
     - 182 pins
     - 127 pins (worst 398 ps)
   * - clock slew at TT (60 ps allowed)
     - 79.3 ps on 7 pins
     - 95.4 ps on 27 pins
   * - power (functional workload, SRAM figures)
     - 76.2 mW
     - 76.5 mW

The clock slew got worse. The tree met 55 ps at SS on the placement's estimates, but the routed and
extracted clock nets of the input queues' entry registers reach 95 ps at TT. The estimate takes
every clock wire at M5's resistance along a Steiner tree, and the routed nets in the dense queue
logic are longer than that, on M4 and M5. The tree needs a margin taken from the routed slice, or
the repair repeated on the global route's parasitics, before the next slice.

``scripts/check_clock_tree`` on slice 6's sign-off output reads the same: 31 pins of the tree over
60 ps at TT in each mode, the worst 95.4 ps, and it fails ``make signoff`` on them.

.. code-block:: text

    FAIL qm_slice in func at TT: 31 clock-tree pins above the clock-path slew limit of 60 ps, the worst 95.4 ps at g_queue[2].u_queue.g_entry[0].data[3]$_DFF_P_/CLK

The project's scripts on the routed slice 6: scan shift through all 16 chains (327 to 331 flops)
PASS, the four-state run PASS, SLVT 0.72% of cells, utilization 56.0%. No timing ECO was run.
