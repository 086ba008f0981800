Jesi-QM integration notes
=========================

Jesi-QM is delivered as one hard block, ``qm_top``, 149.84 um by 761.67 um in the current floorplan, to be placed in the
strip between the cluster's two core columns with its long edges facing them. Cores 0 to 3 face the
west edge from south to north and cores 4 to 7 the east edge in the same order. The block places four
copies of the hardened partition ``qm_slice`` inside itself. Views are made for both levels, and chip
integration needs only those of ``qm_top``.
Port behaviour and the registers are specified in the Jesi-QM interface. The implementation is
described in the Jesi-QM implementation plan.

No view has been built and nothing has been run on the design yet. The figures below are budgets
and planned values.

Views
-----

``make views`` writes the timing and abstract views and ``make gds`` the layout, each under the
build folder of the checkout, one folder per level.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Contents
   * - LEF
     - ``make views``
     - Outline, pins, routing obstructions over the block, VDD and VSS on M8 and M9
   * - Liberty
     - ``make views``
     - One timing model per corner: slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and typical
       (TT, 0.7 V, 25 C)
   * - netlist
     - ``make views``
     - Verilog of the routed block, with the scan chains stitched
   * - SPEF
     - ``make views``
     - Extracted parasitics, one file per corner
   * - SDC
     - ``make views``
     - Block constraints, one file per mode (``func``, ``shift``, ``bist``)
   * - GDS
     - ``make gds``
     - Layout of the block with both slice levels merged

The kit's SRAM models are abstract and have a typical corner only, so SRAM timing and power in these
views are estimates at every corner.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - core 0, 1, 2, 3
     - west, at y = 2.6 to 167.6, 181.6 to 346.6, 360.6 to 525.6 and 539.6 to 704.7 um
     - M4
   * - core 4, 5, 6, 7
     - east, at the same heights
     - M4
   * - ``clk``
     - west, at y = 353.6 um
     - M4
   * - APB, TAP, ``rst_n``, ``pclk``, ``preset_n``, every ``scan_in`` and ``scan_out`` bit,
       ``scan_en``, ``test_mode``
     - north
     - M5

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers, so the block's clock
insertion delay is not part of the integrator's budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``core<k>_*``
     - ``clk``, 0.9375 ns
     - 0, 330 ps
     - 0, 330 ps
   * - ``apb_*``
     - ``pclk``, 10 ns
     - 0, 5 ns
     - 0, 5 ns

For a core port this means the core's outputs must arrive at the block within 330 ps of the edge,
and the block's outputs are valid 330 ps before the next edge. Every core-port and APB output comes
from a flop. The exceptions are ``req_ready``, ``rsp_valid`` and ``wake_valid`` of each core and
``apb_pready`` and ``apb_pslverr``, which are also gated by the synchronized reset so that they fall
as soon as their reset is asserted. Inputs reach a flop through at most three gate levels.

``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling
edge. Scan ports run at 100 MHz in ``shift``. The tester samples ``scan_out`` only in ``shift``;
in ``func`` and ``bist`` the block bounds the scan outputs to the shift period, 10 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Pin
   * - ``clk``
     - 1,066.67 MHz (0.9375 ns)
     - west edge, y = 319 um
   * - ``pclk``
     - 100 MHz
     - north edge
   * - ``tck``
     - 25 MHz
     - north edge

The three clocks are asynchronous to each other. In ``shift`` every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 3 ``clk`` cycles
   * - ``preset_n``
     - ``pclk``
     - 3 ``pclk`` cycles
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles, with ``tck`` running or stopped

All resets are active low and asynchronous to their clocks. They may come in any order and
overlap. ``rst_n`` and ``preset_n`` pass two-stage synchronizers inside the block, so ``clk`` and
``pclk`` must run while they are low, and the core ports close from the fifth ``clk`` edge after
``rst_n`` falls. ``trst_n``
acts on the TAP directly. Keep ``tms`` at 1 while ``trst_n`` rises, so that the TAP stays in
Test-Logic-Reset whatever the timing of the release against ``tck``.

After ``rst_n`` rises, ``req_ready`` stays low for about 132 cycles while the block clears the
channel state. A reset of ``clk`` loses every channel's configuration and tokens, and the cores must
discard the requests, responses and wakes that were outstanding.

Obligations of the cores
------------------------

- A core takes wakes without waiting for any of its responses or requests. A core that holds
  ``wake_ready`` low stalls the pipelines of every slice once the wake queues fill.
- A core remembers a wake that arrives before the BLOCKED response of the operation it answers, and
  retries that operation when the BLOCKED response arrives. Wakes are not ordered against responses.
- A wake resumes every thread of the core that is blocked on the channel and side that it names.
- Cores keep taking responses and wakes while a memory BIST starts, because the start waits until
  the operations in flight have been delivered.
- Software keeps the rings of one slice apart. Rings that overlap corrupt each other's tokens and
  the block does not detect it.
- Software reconfigures a channel only when its cores no longer use it.

Bumps and power grid
--------------------

Supply enters only through the package bumps over the block. The bumps are on a 50 um grid whose
origin is the outline's lower-left corner. Bump (i, j) sits at (50i, 50j) um and is VDD where
i + j is even and VSS where it is odd. The block uses the columns at x = 0, 50 and 100 um and the
rows at y = 0 to 700 um, 45 bumps (23 VDD, 22 VSS). The column at x = 0 and the rows at y = 0 and
700 um lie on the outline. The grid plan counts them as the block's, and the chip's bump plan must
do the same.

M8 and M9 carry power only. M9 has a VDD and a VSS strap under each bump column and M8 strap pairs
under each bump row and midway between rows. The block routes signals on M1 to M7, and no chip-level
route may cross the block.

The specification's static IR limit is 3% per rail at 1.25 times peak power, from the bumps to the
cells. It is shared between the top (1.8% at peak power) and the slices (0.6%). The grid is sized for the larger
of two workloads, eight operations a cycle or memory BIST on all 50 SRAMs at once, and the run
records will name the one that decided.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
   * - 31:0
     - ``clk`` flops of the top
   * - 32
     - ``pclk`` flops
   * - 33
     - ``tck`` flops
   * - 34 + 16s to 49 + 16s
     - slice ``s`` (``clk``)

No chain holds more than 512 flops or mixes clocks. During scan test ``test_mode`` is 1, which makes
``rst_n`` and ``preset_n`` act on the logic directly, and ``scan_en`` is 1 while shifting. Both are 0
in functional use, and the chip holds every ``scan_in`` bit low outside scan test, which the
functional timing assumes. A full load takes at most 512 shift cycles, 5.1 us at 100 MHz. The TAP
controller, its instruction register and the RUN bit are on no chain, because they need an
asynchronous reset, which the kit offers only on non-scan flops.

Memory BIST
-----------

The memory BIST is run through the TAP.

#. Load the instruction MBIST (4'b1000).
#. Shift the 4-bit MBIST register with RUN (bit 0) set. Update-DR starts the test.
#. Poll by Capture-DR, which loads ``{FAIL, DONE, BUSY, RUN}``. Every scan of the register ends in
   Update-DR, so a poll must shift in RUN = 1 to keep the test running. APB STATUS shows the same
   bits.
#. When BUSY has fallen, read DONE and FAIL, then clear RUN.

The march takes about 17,920 ``clk`` cycles, 16.8 us. The core ports close during the test and open
again after the channel state has been cleared, so a memory BIST loses every channel's configuration
and tokens, like a reset. Clearing RUN while BUSY aborts the test. After ``rst_n`` a start is taken
only once RUN has been seen at 0, so a RUN left at 1 from before the reset must be cleared first.

Sign-off state
--------------

Nothing is signed off yet. The following are still to be run and recorded:

- the testbench on RTL and netlists, the Murphi models, coverage and mutants,
- equivalence and clock-domain crossings,
- timing in all three modes at the slow and fast corners with extracted parasitics,
- the port budgets above, slew, capacitance and fanout,
- global route of the top, with the M7 fill over the slices,
- placement, routing, antennas, the power grid and static IR drop for both workloads,
- DRC and LVS of both levels,
- the views listed above, none of which exists yet.
