Slice 16's fifth to seventh ECO rounds, and top 45's route stage
=================================================================

Slice 16 after four ECO rounds met setup and hold in sign-off and missed the port skew limit at SS
on four entry registers of input queue 2 (run record 36). Top 44's route stage read -919.7 ps after
its first electrical repair. This record covers two more ECO rounds of the slice, the views written
from them, and top 45, laid out to the end of its route stage with the changed repair. The RTL is
that of 356cf40 (run record 35). Timing is at SS for setup and FF for hold.

Slice 16, fifth round
---------------------

A probe on the fourth round's final database (SS, extracted) read the clock path of
``g_queue[2].u_queue.g_entry[3].data[70]``: above the entry's gate stood two delay buffers of the
tree builder (``delaybuf_12_clk``, ``delaybuf_13_clk``, 20.0 and 23.9 ps) and a route-stage cut
(``clock_split_route3_21``, 31.0 ps). The fourth round had taken ``clock_split_route1_8`` out
below the gate, and its estimate put the entry's registers under the bound; once routed they were
53.3 ps after the mean. The late-register move of the ECO takes delay buffers and cuts above a late
register out, so a fifth round was run unchanged (823ce91: ``ECO ?= 5``).

The round (one session, six threads) took ``clock_split_route3_21`` (27.0 ps, above 395
registers) and ``clock_split_route3_22`` (22.8 ps, above 474) out, and kept
``config_chan[5]`` at 351.5 ps against its bound of 348.8 ps. Route markers after each iteration
502 151 133 8 1 1 0. The final stage read +14.8 ps at SS and +4.6 ps of hold.

``signoff run signoff/qm_slice.toml --record`` on it (823ce91): SIGNOFF OPEN, 26 checks passed;
slack passes (+14.8 ps setup, +4.6 ps hold); clocks open:

.. code-block:: text

    OPEN  clocks  port_skew/func/SS, port_skew/bist/SS: 47.4 ps against 46.9 ps,
                  config_chan[5] at 351.6 ps, mean 304.1 ps; 1 of 963 port registers

The two cuts that came out moved the mean from 306.9 to 304.1 ps, and the ECO had judged
``config_chan[5]`` against the bound taken before them. Its leaf buffer belongs to its gate's
tree, which the move could not pass. Functional power 75.91 mW; IR passes.

Slice 16, sixth round
---------------------

Changes (0011f89): after the removals the ECO takes the mean that they leave (the mean of the
registers that sign-off's measure counts, each less the delay taken out above it), and a port
register later than the bound from that mean hangs its clock pin on the net that feeds its leaf
buffer, a route-stage cut or a buffer of its gate's tree, where its inputs keep setup slack for the
buffer's delay and it does not come early. ``ECO ?= 6``.

The round took ``clock_split_route3_18`` out (26.6 ps, above 2,083 registers; in the fourth round it
had stayed because a port register below it would have come early against the mean of that time).
The mean then read 293.6 ps on the ECO's estimate, two entry registers of ``g_queue[2]`` entry 2
were later than the new bound (338.5 and 337.5 ps against 335.5 ps) and moved above their leaf
buffers (27.7 and 27.0 ps), and hold repair added 14 buffers.
Route markers after each iteration 421 116 104 2 1 1 1: the last one is an M2 spacing marker
between ``g_queue[6].u_queue.input_clk`` and VSS, which the ECO's next round does not take up, since
it reroutes only the signal nets named in markers. The final stage read +16.8 ps at SS and -1.5 ps
(TNS -0.003 ns) of hold at FF.

``signoff run signoff/qm_slice.toml`` on it (0011f89, without ``--record``): SIGNOFF FAIL, 26 checks
passed, among them routing (the marker above is not among its findings) and DRC. Port skew passes
at SS and TT, so the pending row failed as having nothing under it. Failed:

.. code-block:: text

    FAIL  slack   hold/func/FF, hold/shift/FF, hold/bist/FF: -1.5 ps,
                  g_pipe[0].u_pipe.token_slot[1] to rsp_west_slot[1]/D; 3 of 11552 endpoints
    FAIL  clocks  slew/func/TT, slew/shift/TT, slew/bist/TT: 64.3 ps against 60 ps,
                  g_queue[2].u_queue.g_entry[2].data[67]/CLK; 2 of 5292 pins

The two pins over the clock slew limit are the two registers that the round moved above their
leaf buffers: the net that feeds the leaf buffer was not sized for them, and the move does not
check the slew that it leaves. Setup +17.2 ps; functional power 75.90 mW.

Slice 16, seventh round
-----------------------

A seventh round (5f049f7: ``ECO ?= 7``) repairs the sixth round's hold on its extracted wires. It
read the mean at 298.0 ps at SS (the sixth round's estimate had said 293.6 ps), found no port
register late or early, and added 16 hold cells.
Route markers after each iteration 289 109 108 1 1 1: the clock-net marker of the sixth round
stayed. The round's repair and route ran to their end and wrote ``10_7_eco.odb`` and its
parasitics; the stage then stopped with an error at the last line of its script, because the
script had been edited on disk while the stage ran (a change to the late-register move, tried in
a probe and withdrawn; OpenROAD reads a script as it runs it). The database and parasitics come
from the committed script of 5f049f7 as run; the final stage and GDS ran on them with the
Makefile's command lines. The final stage read +16.9 ps at SS and +6.9 ps of hold at FF.

``signoff run signoff/qm_slice.toml --record`` on it (5f049f7): SIGNOFF FAIL, 25 checks passed,
among them routing, DRC, LVS, equivalence, electrical, the gate-level simulation, power (75.90 mW),
IR, mutants and coverage. Setup +17.2 ps, hold +6.9 ps; slack failed only on the pending row for
hold, which had nothing left under it and is removed. Open:

.. code-block:: text

    OPEN  clocks  slew/func/TT, slew/shift/TT, slew/bist/TT: 64.6 ps against 60 ps,
                  g_queue[2].u_queue.g_entry[2].data[67]/CLK; 2 of 5292 pins

Port skew passes. The two pins are the registers that the sixth round moved up. A probe on the
sixth round's database ran a further move, taken from the ECO script into a read-only session,
that would put such a register back below the nearest leaf buffer of its net: both registers read
68.6 and 67.2 ps of clock slew at SS, 323.4 and 322.8 ps of clock arrival, and 28.7 and 29.4 ps
below a leaf buffer, so either would be about 54 ps after the mean (298.0 ps) against 46.9 ps. The
move was not kept. What would serve is a shorter clock wire to them (a larger driver of the net
that feeds them, or the registers placed nearer it), which the ECO does not do.
With the row removed, ``signoff run --only slack,clocks`` on the same database (its own output
folder) passed slack and left clocks open on the same two pins.


Views
-----

``flow/views.tcl`` wrote each corner's view in a session of its own from the fourth round's final
database (mean clock arrival 278.42 ps at SS, 216.35 at TT, 181.29 at FF), and again from the fifth
round's (275.67, 214.57, 180.10), and from the seventh round's (269.57, 211.40, 178.43). The top has
not run on the seventh round's views.

Top 45
------

Top 45 ran from synthesis on 3e36a50 and its route stage on f84bf5f, eight threads, in a separate
checkout, on the views of slice 16's fourth round. It is a trial: slices 16's fifth and sixth
rounds change the slice's clock arrivals after these views.

The route stage's electrical repair had put 388 buffers on 276 nets in top 44, and the setup repair
that followed started from -919.7 ps (+71.6 ps on the first route). A probe on top 44's first
route listed the nets over the slew limit there: 270, of which 66 flight nets and 204 others, most
of them response lanes that a slice pin drives to 19 loads (two flight repeaters and the ports'
logic), whose guides run partly on M2 and M3. The probe's own electrical repair stopped with
GRT-0183 (twice). The resizer routes the nets that it changes with the global router as it goes,
from buffers that are not yet legalized and some of which lie on the slices. Changes (f84bf5f), for
the top only:

- ``route_electrical_session``: each round's electrical repair runs in a router session of its own
  (``global_route -start_incremental``, repair, legalization, ``-end_incremental``), and setup
  repair reads the routed result.
- ``route_options``: the first route takes ``-resistance_aware``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, TNS ns)
     - Hold (ps)
     - Notes
   * - synthesis
     - 
     - 
     - 61,301 cells
   * - detailed placement
     - -3.1, -11.09
     - +4.4
     - 95,366 um2; 4,239 flight repeaters on 1,857 nets
   * - clock tree
     - -12.7, -0.058
     - +4.4
     - 95,877 um2; 608 pins over the slew limit on the placement estimate, as in top 44 (611)
   * - first global route, balanced
     - -34.8
     - 
     - no overflow, 2,032,921 um, 48 min with ``-resistance_aware`` (top 44: 2,055,770 um, 27 min);
       balance target 635.2 ps (top 44: 675.5); worst path in the wake router of the north strip
   * - round 1
     - -143.8 after the routed electrical repair; -9.6 after setup repair; -370.9 after the reroute
     - +5.0
     - 276 buffers on 199 nets, 192 slew violations left once routed; 44 hold buffers; 230 slew
       violations after the reroute
   * - round 2
     - -263.4 after the routed electrical repair; +0.2 after setup repair; -12.7 after the reroute
     - +5.0
     - 128 slew violations after the electrical repair; 92 hold buffers; 129 after the reroute
   * - route stage's end
     - -12.7, -0.046
     - +5.0
     - 0 congested edges; 129 pins over the slew limit (up to 831.8 ps); 96,000 um2; 81 minutes

The first route's flight guides: M7 317,298 um, M6 43,071, M5 132,713, M4 35,279, M3 57,908, M2
16,396, M1 3,693 (top 44: M7 338,463, M5 115,144): the resistance-aware option did not lift the
flights. The first route's worst path (-34.8 ps) is logic of the north strip, not a flight.

A probe on the route stage's database, on its wires at SS, listed the 25 nets over the slew limit.
The worst are response lanes that a slice pin drives: ``east_token[174]`` from
``u_slice2/rsp_east_token[46]``, 831.8 ps, 19 loads (flight repeaters in the channels below and
above slice 2, 190 um apart, and the ports' logic in the east strip), guides 187 um on M7, 85 on M3,
37 on M2; likewise ``east_token[157]`` (719.6 ps), ``port_lane_token[98]`` of port 0 (616.7 ps)
and five more lanes of slices 1 and 2. The others are flight segments and wire buffers' nets with
100 to 200 um of guides below M6. Each round repairs on the route and the reroute that follows
undoes part of it; the slice pin's segment, which spans both channels and feeds logic, is left to
the electrical repair.

Not run
-------

- Top 45's detailed route, final stage, GDS and ``signoff run``; the top's flat timing, clock-tree
  check, scan shift, four-state run, power and IR. Top 45 stands on the fourth round's views and
  would have to be laid out again on the final ones.
- The slice's route stage was not rebuilt (run record 36).
- The ECO reroutes only signal nets named in markers; the sixth round's marker on a clock net
  stayed through both rounds' last router iterations. Sign-off's routing and DRC checks pass on the
  seventh round's database.
- The BIST workload's power and IR, ``scripts/scan_shift``, ``scripts/x_check``,
  ``scripts/check_slvt`` and ``scripts/check_utilization`` were not run again after the fourth
  round (run record 36).

Verification and pictures
-------------------------

- ``runs/qm_slice_routed.png`` is the seventh round's final database.
- ``.ci/run`` in a fresh clone of 5f049f7 with an empty HOME: 9 passed, 0 failed, 1,253 s.
- ``flow/picture.tcl`` drew top 45's route-stage database 200 pixels wide; the image is byte for
  byte the one already in ``runs/qm_top_placed.png`` (the slices and strips, no cell visible at that
  width), so the file is unchanged.
- The top's first-route probe (``p2``) and route-stage probe (``p3``) were read-only sessions on the
  route databases; their scripts are not kept.
