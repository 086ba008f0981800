First full pass
===============

This record follows the slice from global route (slice 3, record 09) to GDS, and the top (top 10)
from synthesis through its clock tree on views of the globally routed slice.

Slice detailed route
--------------------

Detailed routing of slice 3 ran at 20 to 30 minutes an iteration with 8 threads::

    [INFO DRT-0199]   Number of violations = 20901.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 7427.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 6645.     (iteration 2)

The violations were spread over every layer and kind (end-of-line keep-out on M2 to M4, M3
spacing, shorts on M2 to M4) rather than gathered in one place. At that rate the router would not
have ended within the session, so the first full pass stops it after five iterations and carries
what is left into sign-off, where it is counted. The slice's wire length rose from 425,279 um
before the scan order by clock arrival to 494,317 um after it (review item R4-5), so the next slice
tree will order only runs of neighbouring registers, as the top already does.

With the router stopped after five iterations (11 threads, 45 minutes)::

    [INFO DRT-0199]   Number of violations = 1854.    (iteration 3)
    [INFO DRT-0199]   Number of violations = 854.     (iteration 4)
    [INFO DRT-0199]   Number of violations = 609.     (iteration 5)

The final stage then placed fillers of every threshold flavour (the placer refused fillers of one
flavour beside cells of another, DPL-0050), wrote the database, DEF and netlist, and extracted the
parasitics, and KLayout streamed the GDS (140 cells, the SRAMs empty as the kit ships them). The
extraction stopped first on clock nets that the clock tree stage had named with an escaped
underscore; the stage now leaves the escapes out of the names, and the routed database took the same
names before its final stage.

``signoff run signoff/qm_slice.toml`` on slice 4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, placement, size, grid, equiv, macros, crossings, parasitics, rtl, corners,
       exceptions, constrained, sdc
     - pass
   * - structure
     - failed on the constant bits 31:27 of ``cfg_rdata`` and the unread ``test_mode``; both are
       listed with their reasons now, and a rerun passed
   * - bench, coverage, mutants, gatesim, power, ir
     - could not build the bench: the slice's configuration had no model for the top's wake SRAM;
       added, and a rerun of bench, power and ir gave: bench 4 of 4, power 56.5 mW (functional
       workload, slice 0), IR drop 0.85% on VDD and 0.87% on VSS against the slice's 0.6%
   * - slack
     - setup -40.3 ps at SS (161 endpoints), hold -0.28 ps at FF (one endpoint)
   * - electrical
     - slew over 320 ps on 169 pins at SS (worst 380.5 ps)
   * - clocks
     - port-register skew 84.5 ps at SS on 2 of 974 port registers (46.9 ps allowed)
   * - routing, drc, lvs
     - 609 router markers; 36 DRC markers (M4 and M5 bends, M4 and V4 spacing); 73 shorts
   * - antenna
     - not applicable: the kit has no antenna rules

The flow's own report after extraction read the same setup slack, -40.26 ps.

The power run had no SRAM figures (the specification's 1.5 mW and 2.0 mW a macro are in the
configuration now) and the drop is at the workload's power, not 1.25 times it, so the drop will rise
when both are in. The worst drop sits beside state SRAM 1, between M5 straps 5.4 um apart: the slice
grid needs denser straps or an M4 layer over the logic. The memory BIST workload was not run.

The project's scripts on the routed slice: ``scan_shift`` passed (16 chains of 327 to 331 flops
shifted 790 cycles), ``x_check`` passed on the netlist (10 control outputs known after reset),
``check_slvt`` 0.85% and ``check_utilization`` 56.2%.

Top 10
------

Top 10 is top 9's RTL placed with the timing views and abstract of the globally routed slice (clock
insertion 388.9 ps at SS, every layer from M1 to M5 blocked over the slice). The views come from
global-route parasitics, so the top's figures here are estimates twice over.

The tree builder, given the slices' clock pins with their views' insertion delay, had clocked the
top's registers 5.8 ns late to balance them (an earlier trial, with the placed slice's views). The
slices' clock pins now come off the net before the tree, and each is fed by a buffer beside it from
the tree net whose arrival plus the slice's insertion comes nearest the top's mean register arrival
(521.8 ps at SS)::

    u_slice0/clk: insertion 388.9 ps, target 102.9 ps, fed from clknet_2_0_0_clk at 205.0 ps
    u_slice1/clk: insertion 388.9 ps, target 102.9 ps, fed from delaynet_78_clk at 101.0 ps
    u_slice2/clk: insertion 388.9 ps, target 102.8 ps, fed from clknet_1_1_2_clk at 128.3 ps
    u_slice3/clk: insertion 388.9 ps, target 102.8 ps, fed from clknet_2_2_0_clk at 220.4 ps

Slices 0 and 3, at the ends of the die, found no net within 150 um that arrives early enough, and
are clocked about 100 ps late. Their outputs then lead the failing paths after the tree.

.. list-table::
   :header-rows: 1

   * - Top 10
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Worst paths
   * - placed (ideal clocks)
     - -491.6
     - -23.75
     - +4.44
     - ``core4_wake_ready`` to ``core4_wake_valid``, configuration read (-336)
   * - clock tree built
     - -615.2
     - -241.50
     - +5.00
     - ``core4_wake_ready`` to ``core4_wake_valid`` (-574), slice 0 outputs to the configuration
       read and to port 7 (-429)

The tree and hold repair added 4,805 hold buffers, and 1,134 slew, capacitance or fanout
violations were left after the tree.

Global routing of top 10 (derating 0.15) was stopped in its overflow iterations after 35
non-default rules had been dropped, all on clock nets of the core ports in the east strip
(``g_port[6]``). The congestion lay in the port strips rather than in the buses over the slices; no final overflow figure was reached, so the review's
DR-8 question stays open.

What is open after this pass
----------------------------

- The top misses its clock by more than 0.6 ns after the tree. The port's boundary registers on
  the wake output stand far from the core's pins, the configuration read crosses from slice 0 to
  the north strip in one cycle, and slices 0 and 3 need an earlier clock feed (a trunk of their own
  from the root, or a wider reach).
- Detailed routing of the slice stops with violations, and the top is not routed.
- Power and IR of both workloads, flat timing and the clock tree figures at every corner need the
  routed top.
