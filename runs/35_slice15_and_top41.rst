Slice 15 and tops 41 and 42 on the changed allocator and TAP
=============================================================

The allocator now moves a side's round-robin pointer only when the side grants its own pick, and
the side that chooses first alternates only in open cycles; the TAP's ``tdo`` flop is cleared by
``trst_n`` (356cf40). The top's SDC holds every pin to 320 ps of slew in every mode (dd7f3cc).
This record covers the slice and the top laid out again on that RTL and those constraints, and the
verification run on them. Timing is at SS for setup and FF for hold.

Slice 15
--------

Slice 15 ran from synthesis to detailed route on d23cfac with eight threads; the ECO stage stopped
on its first try and ran again on 278004b (below), and its second round ran on 1c03d21, whose
first round does what 278004b's does under other file names. The flow, constraints and RTL of
these commits differ only in the ECO script and the stage that reads its result. The slice is
110.04 um by 184.95 um (20,352 um2; slice 14: 184.68 um), so the top's die is 149.84 um by
824.58 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 
     - 
     - 20,883 cells, 9,747 um2
   * - detailed placement
     - +21.4
     - +13.2
     - 10,759 um2, 54%
   * - clock tree
     - +32.1
     - +5.7
     - 11,117 um2, 56%
   * - global route (three repair rounds)
     - -4.9 (TNS -0.005 ns)
     - +4.5
     - 0 congested edges, 4 slew pins, 11,344 um2, 57%
   * - detailed route, extracted
     - -21.7 (TNS -0.11 ns)
     - +1.9
     - markers after each iteration: 20527 5483 4482 356 73 26 26 4 3 (68 minutes)
   * - ECO, first round (278004b), routed and extracted
     - -128.0
     - +1.0
     - 147 cells added, 6 resized; markers 1202 302 291 12 2 2 0
   * - ECO, second round (1c03d21), routed and extracted
     - -17.5
     - +6.6
     - 11 cells added, 4 resized, 25 nets routed; markers 273 153 153 3 3 1 1 1

The first ECO run stopped with DRT-0222 two minutes into its routing session: three slew buffers
(``eco_slew_0``, ``1`` and ``3``) had an input pin that no guide reached. A probe of the repair
session's database showed each of those buffers with nothing at its input and the net's driver on
the buffer's output net. The slew-buffer step had taken every pin within 5% of the limit, and on
these three nets the driver's own output pin was one of them; given to ``insert_buffer`` as a load,
it moved the driver behind the buffer. The step now takes only input pins (21 loads on the same 8
nets, against 24), and a check after it stops the stage when a slew buffer's input has other than
one driver. A copy of the stage with the old selection stopped there (``eco_slew_09731 has 0
drivers at its input``).

The first round left one path at -128.0 ps in the stage's own timing: a hold delay cell on
``req_token[463]`` drives a wire to a buffer that the round's hold repair had added and its
legalizer had moved 21 um away, at 285 ps of slew. ``make ECO=2`` runs a second round on the first
round's routed and extracted database.

``signoff run signoff/qm_slice.toml`` (six jobs):

.. list-table::
   :header-rows: 1

   * - Figure
     - First round (278004b, without ``--record``)
     - Second round (1c03d21, ``--record``)
   * - Verdict
     - FAIL: slack, clocks, record; 25 checks pass
     - FAIL: slack, clocks; 25 checks pass
   * - Setup at SS (ps)
     - -175.4, 26 endpoints (TT -5.2)
     - -50.4, 23 endpoints (TT +60.5)
   * - Hold at FF (ps)
     - +3.3
     - +6.6
   * - Port skew at SS (ps, limit 46.9)
     - 74.2, 10 of 963 port registers
     - 74.3, 10 of 963 port registers
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Power, IR drop (functional workload)
     - 75.94 mW, 0.32%
     - 75.94 mW, 0.32% (2.27 mV)
   * - Mutants, coverage
     - 29 of 30, 19 of 20; 100% of lines and branches
     - 29 of 30, 19 of 20; 100% of lines and branches

The first round's ``record`` check failed on figures that differ from slice 14's (cell area
4,446.5 um2 against 4,341.7, setup, wire length); the second run wrote slice 15's figures to
``runs/signoff.csv``. On the second round's database, the BIST workload (``signoff run
signoff/qm_slice.bist.toml --only power,ir``) gives 71.10 mW and 0.32% (2.24 mV), so the
functional workload still sizes the slice's grid; ``scripts/scan_shift`` passes (16 chains of 327
to 331 flops, 790 cycles), ``scripts/x_check`` passes on the final netlist, ``scripts/check_slvt``
gives 1.08% SLVT and ``scripts/check_utilization`` 56.7%.

The setup misses are port paths into the input queues, the worst through the hold delay chain above.
The port skew misses are the configuration registers behind ``u_control.u_config_gate``: at SS
without derates ``config_chan[5]`` is clocked at 350.2 ps, and its branch runs through two delay
buffers of the tree, the gate, and three buffers below it, one of them ``clock_split_route3_10``,
which the route stage's clock-slew cut added. Both need a change before the ECO (the route stage's
cuts on port-register branches, and hold repair on port inputs that keeps its cells in place) and
were not taken further here.

Top 41
------

Top 41 ran from synthesis to its route stage on 2d77798 with six threads (its later stages on the
commits up to 278004b, whose flow differs only in the slice's ECO script), on slice 15's views
written from its global-route database (SS clock insertion 372.2 ps), since the routed slice was
not ready. Synthesis: 60,985 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, TNS ns)
     - Hold (ps)
     - Notes
   * - detailed placement
     - -0.2, -0.0002
     - +4.5
     - 3,362 flight nets held, 4,164 flight repeaters; 95,270 um2
   * - clock tree
     - -154.6, -2.55
     - -21.9
     - 96,708 um2
   * - global route, first round
     - -369.4, -15.9
     - -39.9 before hold repair
     - no overflow, 2,254,337 um; 376 slew violations repaired (543 buffers), then setup repair at
       the global route's estimate; the round's hold repair was running at this commit

Global placement diverged near its end and went back to its snapshot of least wire length
(overflow 0.236), as tops 14 and 17 did (run records 14 and 19); the stages after it ran on that.

After the tree, the worst paths are the request buses from the bottom ports to slice 3 and from
port 3 to slice 0:

.. code-block:: text

    g_port[4].u_port.bus_token[61]  -> u_slice3   -154.6 ps
    g_port[4].u_port.bus_token[63]  -> u_slice3   -142.4 ps
    g_port[3].u_port.bus_token[8]   -> u_slice0   -112.2 ps
    g_port[4].u_port.bus_op[0]      -> u_slice3   -107.9 ps
    g_port[0].u_port.bus_token[60]  -> u_slice3   -104.6 ps

On the worst, port 4's register is clocked at 803.0 ps, behind 17 delay buffers of its region
(320 ps), the region buffer and the head gate's own subtree; its data then takes 587 ps to slice
3's pin, through three flight repeaters and two repair buffers between them of about 100 ps each
(wire included), and arrives with 168 ps of slew. Top 40 had read -56.4 ps after its tree on the
same buses (run record 34), with the netlist of 6885144 and the views of slice 14's fifth ECO; why
this tree reads 98 ps worse was not traced.

Top 42: the tree on the routed slice's views
--------------------------------------------

To see whether the views of the slice's global route explain top 41's tree, top 42 ran only the
tree stage, from top 41's placed database, on views written from slice 15's detailed-route
database with its extracted parasitics (a probe copy of the view script, in a separate checkout,
not committed): -158.5 ps (TNS -2.64 ns) with hold -11.5 ps, on the same paths (port 4's
``bus_token[61]`` to slice 3 again worst, its register clocked at 781.3 ps). The views are
therefore not the cause.

Slice pins and the slew limit
-----------------------------

``tests/cases/slice_pin_slew/run.sh`` puts 600 fF on the net into ``u_slice0/cfg_write`` (an SDC
read after the top's, in every mode of a copy of the top's sign-off configuration) and runs only
the electrical check of ``signoff run`` on a copy of top 41's tree database in which that net has a
wire, since the check's extraction needs a routed net. With the SDC of 2d77798, the slew report of
every mode and corner holds the slice pin over the limit (1.195 ns at SS, 0.785 ns at TT, 0.571 ns
at FF), beside the repeater that drives it, and nothing else fails slew. With the SDC of 03ab1ae the
same input fails only at the repeater's output, which Liberty limits; the slice pin is judged in no
mode.

Verification on the changed RTL
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/qm_top.toml --only design,bench,coverage,mutants``
     - cdfbd6c
     - bench 17 of 17 items, 8,000 operations per 1,000 cycles, worst pop 11 cycles; lines
       99.67%, branches 97.4%; mutants 26 of 30, 17 of 20 in control logic, with a new survivor
       in the allocator
   * - the same through ``.ci/run`` in a fresh clone with an empty HOME (9 checks)
     - 8523463
     - 9 passed, 0 failed, 20 minutes; mutants 26 of 30 and 18 of 20 (the allocator survivor
       caught, see below); lines 99.67%, branches 97.4%
   * - ``tests/cases/bist/run.sh``
     - 5af76cb
     - 168 passed, 0 failed
   * - ``tests/cases/port_head/run.sh``, ``tests/cases/allocator_bound/run.sh``
     - 5af76cb
     - both proofs pass, and each finds a counterexample on its mutant
   * - ``make model``
     - 5af76cb
     - ``qm_messages`` 48,656 states, ``qm_pipeline`` 3,187,856 states, both pass, 3 min 7 s

The bench's new checks (+test=conflict: the starvation case of cores 1, 4, 5 and 7, its mirror,
the case with APB accesses and six random trials; +test=reset_tap: ``trst_n`` with ``tck``
stopped) fail with 03ab1ae's RTL (response gaps of 121 to 191 cycles; ``tdo`` back to 1 as
``trst_n`` rises) and pass on 356cf40 (largest gap 6 cycles).

The mutants check on cdfbd6c left a new survivor in the allocator: ``|west_grant`` stuck at 1 in
``west_moves``, which moves the west pointer to core 0 in every cycle in which no west head waits.
The bound still holds with it, and the bench's checks were order-blind. +test=conflict now checks
that a side's pointer keeps its place over idle cycles (core 3 or 7 issues alone, the side idles,
then cores 0 and 1 or 4 and 5 offer together, and core 0 or 4 must issue first); with the mutant
on a copy, the run fails in all four slices, and on the RTL it passes. The six survivors left, 3,
19, 21, 28, 92 and 97, are those of run records "Surviving mutants" and "Core port pin paths", with the same
changes.

Pictures
--------

``qm_slice_routed.png`` is slice 15 after its second ECO round, and ``qm_top_placed.png`` is top 41
after its tree (no wires yet), both drawn by ``flow/picture.tcl``.
