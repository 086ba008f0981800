Jesi-QM integration notes
=========================

Jesi-QM is delivered as one hard block, ``qm_top``, placed in the strip between the cluster's two
core columns with its long edges facing them. Cores 0 to 3 face the west edge from south to north
and cores 4 to 7 the east edge in the same order, so core k and core k + 4 stand level with slice k.
The block places four copies of the hardened partition ``qm_slice`` inside itself. Chip integration
needs only the views of ``qm_top``.

Port behaviour and the registers are specified in the Jesi-QM interface, and the implementation in
the Jesi-QM implementation plan. The supply is described in Jesi-QM bumps and power grid.

The block is not signed off, and its top level is not routed yet, so the views of ``qm_top`` cannot
be built today. The figures below come from the committed scripts and settings or from the runs
named beside them.

Outline
-------

The outline is not frozen. It is set at RTL freeze from the synthesized area and never grows after
that, and it may lie between 4.5:1 and 5.5:1 until then (Jesi-QM implementation plan, section
Partitions and floorplan).

.. list-table::
   :header-rows: 1

   * - Figure
     - Present value
     - Source
   * - outline
     - 149.842 um by 824.580 um (5.50:1)
     - floorplan stage of ``qm_top``, tops 41 to 45
   * - slice outline
     - 110.042 um by 184.950 um, placed four times, unflipped
     - floorplan stage of ``qm_slice``, slices 15 and 16 (run record "Slice 15 and tops 41 and 42
       on the changed allocator and TAP")
   * - slices
     - x = 19.90 to 129.94 um, from y = 0.54, 195.49, 390.44 and 585.39 um
     - floorplan stage of ``qm_top``
   * - side strips
     - 19.9 um (``edge_strip``)
     - ``flow/config/qm_top.tcl``
   * - channels between slices
     - 10 um (``slice_channel``)
     - ``flow/config/qm_top.tcl``
   * - north strip
     - 54 um (``north_strip``)
     - ``flow/config/qm_top.tcl``

The die follows from the slice abstract and these settings in ``flow/floorplan_qm_top.tcl``.

The block routes signals on M1 to M7 and uses M8 and M9 for power only. Its abstract is written
with every layer that it uses obstructed over the whole outline, as the slice's is, so no
chip-level route may cross the block.

Views
-----

``make views`` builds every level to GDS and gathers its views in ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``qm_top.gds``
     - layout of the block with the four slices merged
   * - LEF
     - ``qm_top.lef``
     - outline, signal pins, VDD and VSS on M9, obstructions on every layer used
   * - Liberty
     - ``qm_top_SS.lib``, ``qm_top_TT.lib``, ``qm_top_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each from the
       routed block's extracted parasitics
   * - netlist
     - ``qm_top.v``
     - Verilog of the routed block, with the scan chains stitched
   * - SPEF
     - ``qm_top.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``qm_top_func.sdc``, ``qm_top_shift.sdc``, ``qm_top_bist.sdc``
     - the block's constraints in each mode, written from the routed block with the clocks
       propagated and each port budget's reference register resolved

The project's own ``constraints/qm_top.sdc`` takes the mode from the Tcl variable ``timing_mode``
and sources ``/opt/signoff/sdc.tcl`` of the sign-off installation for ``at_mean_arrival``, which
picks the register nearest the mean clock arrival as the port budgets' reference, once, as the
SDC is read; the flow reads it after the routed block's extracted parasitics, so that the pick is
the one that sign-off makes. The written files need neither. They exist only for the slice, since
the top is not routed.
The kit's SRAM models are abstract and typical only, so SRAM timing and power in every view are
estimates.

Pins
----

The pins of each core face that core. Their positions are set by ``flow/floorplan_qm_top.tcl`` from
the slice positions, with the layers of ``flow/config/qm_top.tcl``, and the floorplan check fails on
a pin on another edge or layer. A core's 161 pins are spread evenly over the height of the slice
that it faces, less 2 um at each end, about 1.12 um apart on M4 tracks, in the bit-sliced order of
the slice's side pins (Jesi-QM implementation plan, section Pins). The pin placer puts ``clk`` and
the north pins within their ranges. The present positions below are those that the floorplan
stage places from the committed scripts on the present slice outline. The LEF of the final block is
binding, since the pins will still move (see Known limits).

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Allowed range (um)
     - Present positions (um)
   * - ``core0_*``, ``core4_*``
     - 161 each
     - west, east
     - M4
     - y = 2.54 to 183.49
     - y = 3.08 to 182.94
   * - ``core1_*``, ``core5_*``
     - 161 each
     - west, east
     - M4
     - y = 197.49 to 378.44
     - y = 198.06 to 377.87
   * - ``core2_*``, ``core6_*``
     - 161 each
     - west, east
     - M4
     - y = 392.44 to 573.39
     - y = 392.99 to 572.84
   * - ``core3_*``, ``core7_*``
     - 161 each
     - west, east
     - M4
     - y = 587.39 to 768.34
     - y = 587.96 to 767.77
   * - ``clk``
     - 1
     - west
     - M4
     - y = 384.44 to 386.44, the middle of the channel between slices 1 and 2
     - one M4 track within the range
   * - APB, TAP, ``rst_n``, ``pclk``, ``preset_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 298
     - north
     - M5
     - x = 2 to 147.84
     - x = 65.5 to 147.8
   * - ``VDD``, ``VSS``
     - 3 pairs
     - over the block
     - M9
     - under the bump columns
     - Jesi-QM bumps and power grid, section Grid of the top

Clocks and modes
----------------

The three clocks are asynchronous to each other. ``clk`` enters on the west edge, where the block's
own tree starts, and ``pclk`` and ``tck`` enter on the north edge. The modes are those of
``constraints/qm_top.sdc``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
     - ``scan_in``
   * - ``func``
     - 0.9375 ns (1,066.67 MHz)
     - 10 ns
     - 40 ns
     - 0
     - 0
     - all 0
   * - ``bist``
     - 0.9375 ns
     - 10 ns
     - 40 ns
     - 0
     - 0
     - all 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 10 ns
     - 1
     - 1
     - scan data

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode, with 5% on-chip variation.
Setup is checked at SS and hold at SS and FF.

Port timing
-----------

The budgets below are set in ``constraints/qm_top.sdc``, and those of the core and APB ports are
locked in the sign-off limits of ``qm_top``. They count from the mean arrival of the port's clock at the block's registers, so the
block's clock insertion delay is not part of the budget. The Liberty views carry that insertion
in the block's arcs, and the chip's tree should clock the cores' port registers about that much
after the block's ``clk`` pin. On top 45 the balance target at the first global route is
635.2 ps at SS (run record "Slice 16's fifth to seventh ECO rounds, and top 45's route stage").

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``core<k>_*``
     - ``clk``
     - 0, 330 ps
     - 0, 330 ps
   * - ``apb_*``
     - ``pclk``
     - 0, 5 ns
     - 0, 5 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 0, a quarter period
     - 0, a quarter period
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0, 330 ps
     - 
   * - ``scan_in``, ``scan_out`` bits 31:0 and 97:34
     - ``clk``
     - 0, 330 ps
     - 0, 330 ps
   * - ``scan_in[32]``, ``scan_out[32]``
     - ``pclk``
     - 0, 5 ns
     - 0, 5 ns
   * - ``scan_in[33]``, ``scan_out[33]``
     - ``tck``
     - 0, a quarter period
     - 0, a quarter period

The same budgets hold in every mode, at that mode's periods. Outside ``shift`` the scan outputs of
the ``clk`` chains are bounded to the shift period of 10 ns instead, because the tester samples them
in ``shift`` alone. ``scan_out[32]`` and ``scan_out[33]`` keep the budgets of ``pclk`` and ``tck``.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling
edge. The SDC drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF, so
the chip's drivers must be at least that strong and its loads no larger.

For a core port this means that the core's outputs must arrive within 330 ps of the clock edge, and
that the block's outputs are valid 330 ps before the next edge. Every core-port output and
``apb_prdata`` come straight from flops. ``apb_pready`` and ``apb_pslverr`` pass an AND with the
synchronized ``preset_n``, so that they fall as soon as the reset has passed the synchronizer.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Path from the pin
   * - ``rst_n``
     - ``clk``
     - 3 ``clk`` cycles
     - at most one ``clk`` period to the first synchronizer stage
   * - ``preset_n``
     - ``pclk``
     - 3 ``pclk`` cycles
     - at most one ``pclk`` period to the first synchronizer stage
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles, with ``tck`` running or stopped
     - at most one ``tck`` period to the TAP flops

The resets are active low and asynchronous to their clocks, and they may come in any order and
overlap. The following rules bind the chip:

- ``clk`` must run while ``rst_n`` is low and ``pclk`` while ``preset_n`` is low, because both pass
  two-stage synchronizers inside the block.
- ``tms`` must be held at 1 while ``trst_n`` rises, so that the TAP stays in Test-Logic-Reset
  whatever the timing of the release against ``tck``.
- A reset of ``clk`` loses every channel's configuration and tokens. The cores must discard the
  requests, responses and wakes that were outstanding, and software must configure the channels
  again.
- After ``rst_n`` rises, every ``req_ready`` stays low until the block has swept the channel state.

What each reset clears and when the ports close are specified in the Jesi-QM interface, section
Resets.

Obligations of the cores
------------------------

- A core takes wakes without waiting for any of its responses or requests. Once its wake queue is
  full, a core that holds ``wake_ready`` low can stop each slice that has a wake for it (Jesi-QM
  interface, section Wakes).
- A core remembers a wake that arrives before the BLOCKED response of the operation it answers, and
  retries that operation when the BLOCKED response arrives. Wakes are not ordered against responses.
- A wake resumes every thread of the core that is blocked on the channel and side that it names.
- Cores keep taking responses and wakes while a memory BIST starts, because the start waits until
  the operations in flight have been delivered.
- Software keeps the rings of one slice apart. Rings that overlap corrupt each other's tokens, and
  the block does not detect it.
- Software reconfigures a channel only when its cores no longer use it.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Clock
     - Chains
     - Flops a chain
   * - 31:0
     - ``clk``
     - top
     - at most 512, not measured on a final netlist
   * - 32
     - ``pclk``
     - top
     - at most 512
   * - 33
     - ``tck``
     - top
     - at most 512
   * - 34 + 16s to 49 + 16s
     - ``clk``
     - slice ``s``
     - 327 to 331 on slice 6 (run record "Slice pins clear of the straps")

The chains and their clocks are set by ``scan_domains`` in the settings of each level. No chain
holds more than 512 flops or mixes clocks. A full load takes at most 512 shift cycles,
5.12 us at 100 MHz. During scan test ``test_mode`` is 1, which makes ``rst_n`` and ``preset_n``
act on the logic directly, and ``scan_en`` is 1 while shifting. In ``shift`` the tester runs all
three clocks at 100 MHz.

The flow stitches the chains after placement. In the RTL the top's ``scan_out`` bits 33:0 are tied
to 0, so scan patterns must be made from the block's netlist and never from its RTL. The TAP
controller, its instruction register, the RUN bit and the ``tdo`` flop are on no chain, because they
need an asynchronous reset, which the kit offers only on flops without scan.

Memory BIST
-----------

The memory BIST of all 50 SRAMs is started and read through the TAP, so the TAP must be reachable
from the chip's test access.

#. Load the instruction MBIST (4'b1000).
#. Shift the 4-bit MBIST register with RUN (bit 0) set. Update-DR starts the test.
#. Poll by Capture-DR, which loads ``{FAIL, DONE, BUSY, RUN}``. Every scan of the register ends in
   Update-DR, so a poll must shift in RUN = 1 to keep the test running. APB STATUS shows the same
   bits.
#. Wait for BUSY to rise and then to fall, read DONE and FAIL, and clear RUN.

The march takes about 17,920 ``clk`` cycles, 16.8 us. The core ports close during the test and open
again after the channel state has been cleared, so a memory BIST loses every channel's configuration
and tokens, like a reset. Clearing RUN before the march ends aborts the test, and RUN must then stay
0 until BUSY falls. After ``rst_n`` a start is taken only once RUN has been seen at 0, so a RUN left
at 1 from before the reset must be cleared first.

The fault test of the march detects 168 of 168 injected faults in the three macro types (run
record "Slice 15 and tops 41 and 42 on the changed allocator and TAP"). The power of the BIST
workload is measured at the slice only (Jesi-QM bumps and power grid, section Open).

Tie-offs
--------

.. list-table::
   :header-rows: 1

   * - Port
     - In functional use
     - Reason
   * - ``scan_en``, ``test_mode``
     - 0
     - the ``func`` and ``bist`` modes hold them at 0
   * - ``scan_in[97:0]``
     - 0
     - the functional timing takes them as constant 0
   * - ``scan_out[97:0]``
     - open, or to the tester
     - read in ``shift`` only
   * - ``apb_pprot``, ``apb_paddr[1:0]``
     - any value
     - ignored
   * - ``trst_n``
     - may be held low while the TAP is not used
     - keeps the TAP in Test-Logic-Reset, RUN at 0 and ``tdo`` at 0

Bumps and power grid
--------------------

Supply enters only through the package bumps over the block, on a 50 um grid from the outline's
lower-left corner. Bump (i, j) at (50i, 50j) um is VDD where i + j is even and VSS where it is odd.
The present outline holds 51 bumps, 26 VDD and 25 VSS, in the columns at x = 0, 50 and 100 um and
the rows at y = 0 to 800 um. The west column and the south row lie on the outline, and the chip's bump
plan must count them as the block's. Every bump, the straps of both levels and the IR budget are
given in Jesi-QM bumps and power grid and the Jesi-QM bump table.

The specification's static IR limit is 3% per rail at 1.25 times peak power. It is shared between
the top (1.8% at peak power) and the slices (0.6%). The chip's own drop to the bumps is outside this
budget.

Known limits
------------

The slice signs off: slice 17 after two ECO rounds passes ``signoff run`` with nothing pending
for it, and the project's own checks pass on the same database (run record "Slice 17: the ECO's clock edits held to the clock slew target").
The block is not signed off, because the top is not. Each open item below stands in
``signoff/pending`` with its figure, or in the README's status.

.. list-table::
   :header-rows: 1

   * - Item
     - Present figure
     - Run
   * - top routing
     - not routed in detail, and the route stage leaves no congested edge and 129 pins over the
       slew limit, up to 831.8 ps
     - top 45
   * - top timing
     - -3.1 ps after placement, -12.7 ps with hold +4.4 ps after the clock tree, -12.7 ps with hold
       +5.0 ps at the route stage's end, on the views of slice 16 after four ECO rounds
     - top 45
   * - top sign-off
     - not run (routing, GDS, ``signoff run``, flat timing, clock-tree check, scan shift and
       four-state runs on a final netlist, power and IR)
     - none
   * - memory BIST workload
     - power and IR measured at the slice only
     - slice 17

Top 45's figures come from run record "Slice 16's fifth to seventh ECO rounds, and top 45's route
stage", on the views of slice 16 after four ECO rounds. The top has not run on slice 17's views.

What this means for integration:

- No view of ``qm_top`` exists yet. Only the slice has been taken to GDS.
- The top's long flights (wake delivery, response lanes, drain status, configuration read) pass
  register stages, so a pop takes 10 or 11 cycles by pair (Jesi-QM interface, section Throughput
  and latency).
- The core pins follow the bit-sliced order of the slices' side pins, and they will move with the
  outline until it is frozen.
- The clock insertion delay of the block is large, about 635 ps at SS at the top's first global
  route, and will change with the final tree.
