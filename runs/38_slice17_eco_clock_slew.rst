Slice 17: the ECO's clock edits held to the clock slew target
=============================================================

Slice 16 after seven ECO rounds missed the clock slew limit at TT (64.6 ps against 60 ps) on two
entry registers that its sixth round had hung on the net feeding their leaf buffer (run record 37).
The ECO did not time the net that such a move loads. Since 4d6a632 every clock edit of the ECO at
port registers (a port clock delay buffer, the removal of a delay buffer or route-stage cut, the
move of a late register onto a feed net) is timed before and after on the net that it changes, the
net's driver is grown through the clock buffer sizes while the driver's own input net stays under
the target, and the edit is undone when the net still misses. Slice 17 is the slice laid out again
on that flow, on the RTL of 356cf40. Timing is at SS for setup and FF for hold.

Layout
------

Slice 17 ran from synthesis to detailed route on 29d61cb with twelve threads (``THREADS := 12``),
on an empty build folder. Placement, tree and route stage gave the same figures as the rebuild of
slice 16's route stage in run record 36, so those stages repeat exactly at either thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - +21.4
     - +13.2
     - 10,759 um2, 54%
   * - clock tree
     - +23.2
     - +5.9
     - 11,101 um2, 55%; 1,592 hold buffers
   * - global route (three repair rounds)
     - +1.3, -8.3, -45.0 after each round (TNS -0.669 ns)
     - +4.9
     - no congested edge; round 3's clock slew repair cut 6 nets and left
       ``clknet_0_g_queue[3].u_queue.input_clk`` at 55.3 ps (target 55 ps)
   * - detailed route
     - -45.0 (the route stage's estimate)
     - +4.9
     - 11,271 um2, 56%; markers after each iteration 20144 5181 4475 285 36 16 16 8 8 (42 minutes);
       the last 8 include a short of ``clock_split_route3_net_11`` to an SRAM's VSS pin on M4 and
       the M2 spacing marker of ``g_queue[6].u_queue.input_clk`` seen in slice 16
   * - ECO round 1, as loaded (extracted)
     - -40.4
     - +0.9
     - 14 slew pins; clock nets over 60 ps at SS: ``clock_split_route3_net_6`` 91.6 ps,
       ``clknet_1_0__leaf_clk`` 84.2 ps, ``clknet_0_u_control.config_clk`` 78.4 ps
   * - ECO round 1, routed
     - -26.6
     - -1.8
     - 973 port registers, mean 309.0 ps; 127 early ones delay-buffered on 28 leaf nets, 2 such
       buffers undone (74.0 and 62.6 ps); 6 cuts and delay buffers out; 9 late registers moved onto
       their feed net, 3 moves undone; 328 hold buffers, 20 hold delay cells; markers after each
       iteration 1908 359 316 11 4 4 1 1 1 (31 minutes)
   * - ECO round 2, as loaded
     - -7.3
     - +3.7
     - ``clknet_1_1_0_g_queue[4].u_queue.input_clk`` 64.4 ps at SS (62.6 ps at TT), the feed net
       that round 1 had loaded with six registers on a prediction of 58.9 ps
   * - ECO round 2, routed
     - +18.1
     - +3.5
     - the six registers back below ``clkbuf_3_5__f_g_queue[4].u_queue.input_clk`` (net then 53.0
       ps on the estimate); mean 307.8 ps; 36 early registers delay-buffered on 7 leaves;
       ``clock_split_route3_4`` out above 395 registers; 5 clock edits undone, 2 port registers
       left later than the guarded bound (``config_chan[5]``, ``g_queue[2].u_queue.g_entry[2].data[67]``);
       78 hold buffers, 3 hold delay cells; markers 635 204 182 1 1 1 (23 minutes)
   * - final
     - +19.9
     - +6.1
     - 11,303 um2, 56%

The last router marker in both rounds is the M2 spacing marker of ``g_queue[6].u_queue.input_clk``
against VSS, which round 2 routed again as a clock net in a marker; sign-off's routing and DRC
checks do not find it.

The ECO rounds
--------------

Round 1 ran on 29d61cb and stopped in its late-register section (``key "clk" not known in
dictionary``): a move that the slew check undid left the timer's arrivals stale, and the next
arrival read found no clock at its pin. Changes (437c91b): each clock arrival read brings the timing
up to date first; clock nets named in router markers lose their wires and are routed again like
signal nets (the routing stage had left a short of ``clock_split_route3_net_11`` to an SRAM's VSS pin,
which round 1 cleared); the summary names each clock net over the target. Round 1 then ran to its
end on 437c91b.

Round 1 grew the driver of ``clknet_1_1_0_g_queue[4].u_queue.input_clk`` from BUFx12f to BUFx24
while moving six late input-queue registers onto it, and undid the next three moves at 60.5 to 60.8
ps. Routed, the net read 64.4 ps at SS and 62.6 ps at TT, over the limit at TT: the prediction
(the extracted slew plus the change in the placement estimate) reads the new branches of a routed
clock net 5.5 ps short. Changes (e521c34): every clock edit must fit 6 ps under the target
(``eco_clock_slew_guard``), and a feed net over the target that carries registers hung on it by an
earlier round gives them back to its nearest leaf buffer, farthest from the driver first, until it
fits. Round 2 ran on e521c34, with ``-o flow/config/qm_slice.tcl -o flow/eco_qm_slice.tcl`` so
that make kept round 1, whose database the changed script would have made differently.

.. code-block:: text

    eco clock slew: g_queue\[4\].u_queue.input_entry\[7\]$_DFF_P_ goes back below
        clkbuf_3_5__f_g_queue\[4\].u_queue.input_clk, clknet_1_1_0_g_queue\[4\].u_queue.input_clk
        then 53.0 ps (64.4 ps as routed)
    eco clock slew: move of config_chan[5]$_DFF_P_/CLK undone, 85.5 ps on
        clknet_0_u_control.config_clk against 54 ps
    eco late port registers: 56 later than 349.7 ps at SS, 1 delay buffers out; mean then 306.0 ps,
        2 later than 347.9 ps, 0 move above their leaf buffer, 2 stay late

The two registers left late against the ECO's bound (5 ps inside the limit) are within the limit in
sign-off.

Sign-off
--------

The final stage and GDS ran with ``make ECO=2`` on e521c34, and ``signoff run
signoff/qm_slice.toml --record`` on 81d9231, whose pending list no longer holds the slice's clock
slew row:

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
          port_skew/func/SS/clk: 0.046205 ns (at most 0.046875), cfg_rdata[5]$_DFF_P_/CLK at 0.2607,
          mean 0.3069; 0 of 963 port registers over
          slew/func/TT: 48.964 ps (at most 60), config_data[11]$_DFF_P_/CLK; 0 of 5292 pins over
    PASS  routing, drc, lvs, equiv, electrical, gatesim, power, ir, mutants, coverage, bench
    SIGNOFF PASS qm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Setup +19.9 ps at SS, hold +6.1 ps at FF; functional power 75.85 mW; IR drop 0.32% (2.25 mV) on
VDD. ``runs/signoff.csv`` holds the recorded figures.

The project's own checks on the same final database (e521c34 scripts, run from the same build):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - memory BIST workload, ``make bist-power-qm_slice``
     - power and IR pass: 71.11 mW, 0.32% (2.24 mV) on VDD
   * - ``scripts/scan_shift qm_slice``
     - PASS, 16 chains of 327 to 331 flops shifted 790 cycles
   * - ``scripts/x_check qm_slice`` (RTL and final netlist)
     - PASS both, 10 control outputs known and 12 payloads qualified at 2402 edges
   * - ``scripts/check_slvt``
     - 1.12% SLVT (323 of 28,965 cells), limit 32%
   * - ``scripts/check_utilization``
     - 56.4% (43.3% standard cells)

The views (``make qm_slice-views`` and the mode SDCs, a session a corner) were written from the
same database: mean clock arrival 278.28 ps at SS, 217.73 at TT, 183.42 at FF. The top has not run
on them. ``runs/qm_slice_routed.png`` is this database.

Not judged and weak points
--------------------------

- Three clock nets above the cut buffers of the route stage's third round read 86.2, 82.3 and
  74.1 ps of slew at TT at clock buffer inputs (``clock_split_route3_net_6``,
  ``clknet_1_0__leaf_clk``, ``clknet_0_u_control.config_clk``; a probe on round 1's database).
  Their wires run round the state SRAM row (128 um routed for a 71 um bounding box, partly on M2
  and M3). Sign-off's clock slew is judged at register clock pins, and the electrical check holds
  them to the Liberty limit, which they meet; the ECO does not mend them. The route stage checks
  clock slew before its last round's cuts and not after them.
- Port skew at SS is 46.2 ps against 46.9 ps, 0.7 ps to spare.
- A rebuild from the committed flow runs round 1 with the guard and gives its own result; both
  rebuilds are reported under "Rebuild" below.

Rebuild
-------

To see whether the committed flow makes a slice that signs off, the ECO rounds, final stage and
``signoff run`` ran again on e023c4f (both rounds with the guard), in a separate checkout whose
build folder holds copies of slice 17's databases up to the detailed route (their inputs are
unchanged; the files were touched so that make starts at the ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 17 (rounds on 437c91b and e521c34)
     - Rebuild on e023c4f
   * - round 1, routed (setup, hold)
     - -26.6, -1.8 ps
     - -27.6, -1.6 ps; markers 1852 367 320 9 4 4 1 1 1
   * - round 2, feed net of ``g_queue[4]``'s input registers as loaded
     - 64.4 ps, six registers returned
     - 55.9 ps, two registers returned
   * - round 2, routed (setup, hold)
     - +18.1, +3.5 ps
     - +17.3, +3.6 ps; markers 587 196 181 1 1 1
   * - final (setup, hold)
     - +19.9, +6.1 ps
     - +20.1, +5.8 ps
   * - ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF FAIL, 27 passed, clocks failed

.. code-block:: text

    fail port_skew/func/SS/clk: 0.0539 ns (at most 0.046875),
         g_queue[5].u_queue.credit$_SDFF_PN0_/CLK at 0.253, mean 0.3069; 4 of 963 port registers over

The four are early registers whose port clock delay buffer the guard undid in both rounds
(``eco_port_clock_net_228817`` in round 1 and ``eco_port_clock_net_39179`` in round 2, 57.6 ps on
the placement estimate, against 54 ps); slice 17's
first round, without the guard, had kept that buffer, and its routed net passes sign-off's clock
slew. The guard was measured on a branch added to a routed net; a delay buffer's net is new and is
judged on its estimate alone. Change (ca7554e): the guard holds only on nets that have an extracted
slew, and a new net is held to the target itself.

A second rebuild, of both rounds, the final stage and ``signoff run`` on ca7554e in the same way,
kept that delay buffer (only the two at 74.0 and 62.6 ps were undone against 60 ps) and gave the
figures below. The project's own checks and the views ran on its final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild on ca7554e
   * - round 1, routed (setup, hold)
     - -26.2, -1.6 ps; markers 1893 358 315 9 4 4 1 1 1
   * - round 2, routed (setup, hold)
     - +7.8, +3.6 ps; two registers returned to their leaf buffer; markers 607 199 180 1 1 1
   * - final (setup, hold)
     - +13.4, +5.8 ps
   * - ``signoff run``
     - SIGNOFF PASS, 28 passed (``record`` among them); setup +15.3 ps at SS, hold +6.2 ps at FF,
       clock slew 49.0 ps at TT, port skew 46.3 ps at SS, power 75.85 mW, IR 0.32% (2.26 mV)
   * - memory BIST workload
     - power and IR pass, 71.11 mW, 0.32% (2.24 mV)
   * - ``scripts/scan_shift``, ``scripts/x_check`` (final netlist)
     - PASS, PASS
   * - ``scripts/check_slvt``, ``scripts/check_utilization``
     - 1.11%, 56.4%
   * - views, mean clock arrival
     - 278.33 ps at SS, 217.77 at TT, 183.43 at FF

``make qm_slice`` from ca7554e and later therefore rebuilds a slice that signs off, from the same
detailed route. Synthesis to detailed route was not run again on ca7554e; its inputs are those of
29d61cb. ``scripts/x_check`` on the RTL was not run again (the RTL is unchanged).
