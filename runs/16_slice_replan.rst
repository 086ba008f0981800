Slice replan: side pins, clock tree and ECO stage
=================================================

Slice 7 is the slice with its side pins placed by the floorplan script, a reworked clock tree, setup
repair with a margin before routing, clock repair on the global route and an ECO stage on the routed
database. The RTL and the macro placement are those of slice 6. Timing is at SS for setup and FF for
hold. Stages 2 to 9 ran on commit cb1d231, the routing stage on 89baf98 and the ECO stage on
080ad61. The later commits leave the earlier stages' scripts as they were.

Side pins
---------

The top's global route overflowed on M6 within 15 um of the slices' side edges (run record 14),
where the turns from the M7 buses met the slice's M4 pins. The pin placer had packed the 397 pins of
each side into about 15 um in the middle of the band. The floorplan script now places every west and
east pin itself on an M4 track of its own, evenly over the band between the token rows' keep-outs:

.. code-block:: text

    west pins: 397 on 1501 tracks from 48.344 to 120.352 um
    east pins: 397 on 1501 tracks from 48.344 to 120.352 um

- The pins of a side are grouped by core, core 0 (west) or 4 (east) at the south end up to core 3
  or 7 at the north end, since the ports that the buses come from stand in that order along the die.
- Each core's group runs valid, op, channel, slot, token and credit return, lowest bit first.
- The response lane serves all four ports of its side, so it stands between the second and third
  groups, where the same order serves the slice at every position.
- The band is 72 um of the 169 um edge. In front of a token row a pin could reach its queue only
  through the 4 um between the die edge and the SRAM's keep-out, which also carries that corner's
  own cells, so the pins stay between the token rows. The band still gives every pin about four
  M4 tracks and the top's turns about 1,100 M6 tracks per side.

The pins stand on M4 with no strap of that layer in the slice, and the floorplan check passes on
the placed slice. The slice's global route with them converged with no overflow (427,510 um of
wire, against 437,895 um in slice 5). The views of the placed slice were written for the top's
probes on the new pins.

Worst paths after placement
---------------------------

Placed with ideal clocks, the slice met setup by 7.8 ps. The worst paths are the S3 loop inside
pipe 0 (``s2_select`` through the select and update into ``s3_update``), not across the pipelines,
and they are made of weak cells (``INVx1`` driving 11 fF at 143 ps of slew). The state SRAMs and
the pipelines around them therefore stayed where they were, and setup is repaired with a margin
instead: slice 5 met at the global route (+0.8 ps) and missed by 45.5 ps once extracted, and slice 6
by 50.8 ps, so the tree and routing stages now repair to 40 ps.

Clock tree
----------

A first tree on slice 7's placement, with leaves of at most 12 sinks within 25 um as the plan
states, had 22 delay buffers, eight of them in a chain in front of the 548 registers that no clock
gate drives. The tree builder delays those registers until they meet the latest gated register, so
they stood 52 ps after the gated mean and set the slice's insertion. The clock gates were the kit's
RVT ``ICGx1``, and the tree reached them at 142 to 262 ps. The changes:

- the 56 clock gates swapped to ``ICGx4_ASAP7_75t_L`` and grouped by twelve within 50 um
- delay buffers that feed free registers alone are taken out, one at a time, until the free
  registers' mean is no later than the gated registers' mean

.. code-block:: text

    clock gates as ICGx4_ASAP7_75t_L: 56
    clock means: free registers 355.7 ps, gated 289.1 ps at SS
    clock means without delaybuf_12_clk: free registers 287.4 ps, gated 289.7 ps

.. list-table:: Register clock arrival at SS after the tree (placement estimate, clock wires at M5)
   :header-rows: 1

   * - Tree
     - Free registers
     - Gated registers
     - Clock gates
   * - first tree, gates and delay buffers as built
     - 364 to 398 ps
     - 274 to 374 ps, mean 322
     - 142 to 262 ps
   * - slice 7
     - 277 to 311 ps
     - 254 to 348 ps, mean 290
     - 146 to 228 ps

Both rows were read in trial sessions of the tree stage on the same placement. The second equals the
flow's own tree, whose log prints the same means.

The routed clock nets of slice 6 reached 95 ps at TT where the tree stage's estimate had read 55 ps at
SS. In slice 7 the clock nets that the global route found above 55 ps spanned an SRAM, with sinks
on both sides of it. The global-route
stage therefore repairs the clock nets again on the global route's wires: a net above 55 ps at SS
takes the next larger buffer, or is cut in two halves once its driver is the largest. The ECO stage
repeats this on the extracted wires against 60 ps at SS, which covers the bar of 60 ps at TT.

.. code-block:: text

    clock nets above 55 ps: 8 drivers grown, 2 nets cut, 0 left
    clock nets above 55 ps: 5 drivers grown, 1 nets cut, 0 left
    clock net clknet_3_1_0_g_pipe\[1\].u_pipe.s3_clk left at 64.1 ps, driven by BUFx24_ASAP7_75t_L
    clock nets above 55 ps: 1 drivers grown, 3 nets cut, 1 left

Global route
------------

.. code-block:: text

    Total          1635455        630872           38.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 427510 um
    repair round 1: setup 3.6 ps, 29 slew violations
    repair round 2: setup 7.7 ps, 0 slew violations
    repair round 3: setup 5.1 ps, 0 slew violations

The first two rounds' repair reached the 40 ps margin (40.3 and 40.0 ps on the estimate), and the
incremental route of their changes took 32 to 37 ps of it back. Hold was met with 5.4 ps.

Detailed route and ECO
----------------------

The first detailed route was allowed 30 iterations. From the eighth on, each iteration took about six
minutes on a few tiles and removed few markers, and the run was stopped in its twelfth:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19630.
    [INFO DRT-0199]   Number of violations = 6317.
    [INFO DRT-0199]   Number of violations = 5333.
    [INFO DRT-0199]   Number of violations = 1262.
    [INFO DRT-0199]   Number of violations = 638.
    [INFO DRT-0199]   Number of violations = 414.
    [INFO DRT-0199]   Number of violations = 184.
    [INFO DRT-0199]   Number of violations = 134.
    [INFO DRT-0199]   Number of violations = 98.
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 54.

The routing stage now stops with ``-droute_end_iter 8``, which ran nine iterations (0 to 8) in 72
minutes and left 98 markers, and the ECO stage routes what its repair changes with its own
iterations.

The routing stage writes the extracted SPEF after its database, and the ECO stage reads it. On the
routed and extracted slice 7, before any repair:

.. code-block:: text

    eco routed: setup -13.7 ps, hold -6.4 ps, 147 slew violations, clock slew 75.6 ps at SS (4 nets above 60 ps)

The ECO's repair then inserted 43 buffers on 44 nets for slew, resized 11 cells for setup (the
estimate read +10.6 ps after it), inserted 418 hold buffers (+4.9 ps), and grew three clock drivers.
One clock net was left at 63.3 ps at SS: a ``BUFx24`` with two loads, one below and one above state
SRAM 1, which the cut in halves cannot serve.

.. code-block:: text

    clock net clknet_3_1_0_g_pipe\[1\].u_pipe.s3_clk left at 63.3 ps, driven by BUFx24_ASAP7_75t_L
    clock nets above 60 ps: 3 drivers grown, 0 nets cut, 1 left
    eco nets to route again: 1364
    [INFO DRT-0199]   Number of violations = 4139.

Every net whose pins or cells changed lost its wires, 1,364 nets in all, most of them for the hold
buffers. The router's first ECO iteration left 4,139 markers and its second 688, and the third
stopped the stage:

.. code-block:: text

    [ERROR DRT-1231] Pin g_pipe\[0\].u_pipe.token_wdata\[53\]$_DFF_P_/SE does not have access point
    Error: eco_qm_slice.tcl, 82 DRT-1231

The pin is a scan enable, on a flop that legalization moved beside a new hold buffer. The ECO
stage therefore wrote no database, and slice 7 has no final stage, GDS or sign-off run. Two
things must change before the next run: the ECO must destroy the wires of a net whose pin the
router cannot reach and route again, and the repair must be small enough for a few router
iterations (hold repaired before routing to a larger margin, so that the ECO adds tens of hold
buffers and not hundreds).

.. list-table:: Slice 6 against slice 7 (routed)
   :header-rows: 1

   * - Figure
     - Slice 6
     - Slice 7
   * - side pins
     - packed by the pin placer into about 15 um of each edge
     - 397 a side over 72 um, one track each
   * - global-route wire length, overflow
     - not recorded, 0
     - 427,510 um, 0
   * - setup at SS after extraction, before any ECO
     - -50.8 ps, 151 endpoints (``signoff run``)
     - -13.7 ps (flow's extraction, ECO stage)
   * - hold at FF after extraction, before any ECO
     - met (``signoff run``)
     - -6.4 ps (flow's extraction, ECO stage)
   * - slew over the limit at SS, before any ECO
     - 127 pins (``signoff run``)
     - 147 (flow's count)
   * - worst clock slew
     - 95.4 ps at TT (``signoff run``)
     - 75.6 ps at SS, before the ECO (flow's extraction)
   * - router markers after the routing stage
     - 2 after 30 iterations
     - 98 after 9 iterations
   * - clock-gate and free-register arrival at SS (placement estimate)
     - not recorded
     - gated mean 290 ps, free mean 287 ps, latest register 348 ps

Project scripts on the routed slice 7
-------------------------------------

The scripts ran on ``10_detail_route.odb``, the routed database before the ECO, since no final
database exists. Two of them first stopped on a setting of this pass that named a kit variable,
which they do not read; the settings now give the figures, and the reruns passed.

.. code-block:: text

    scan_shift qm_slice: PASS, 16 chains of 327 to 331 flops shifted 790 cycles in 49 s
    x_check qm_slice rtl: PASS, 10 control outputs known and 12 payloads qualified at 2402 edges, ports open after 129 cycles, 1 s
    x_check qm_slice 10_detail_route: PASS, 10 control outputs known and 12 payloads qualified at 2402 edges, ports open after 129 cycles, 7 s
    qm_slice cells 26137 lvt 23868 rvt 1893 slvt 376 slvt_share_pct 1.44 (fill, taps and decap 5408 not counted, macros 12)
    qm_slice utilization_pct 55.6 stdcell_utilization_pct 41.5 (cells and taps 4358 um2, SRAMs 6742 um2, blocks 0 um2, core 19978 um2, core less macros and 2.0 um halos 10495 um2)
    check_floorplan qm_slice: 0 failures

``scripts/check_clock_tree`` needs a sign-off folder and was not run.

What failed or went unchecked
-----------------------------

- The ECO stage stopped with DRT-1231, so slice 7 has no final database, GDS or ``signoff run``.
  Every figure of slice 7 above comes from the flow's own reports and logs, with the kit's
  extraction rules where it says extracted. The project's scripts ran on the routed database
  before the ECO (see below), not on a final one.
- The clock slew of slice 7 was read at SS only, in the flow. The sign-off bar is 60 ps at TT, which
  only ``signoff run`` and ``scripts/check_clock_tree`` judge.
- The ECO's repair is too large for three router iterations: 418 hold buffers took 1,364 nets to
  route again. The hold misses after extraction (-6.4 ps) and the routing stage's 98 markers are
  what the next pass must take before the ECO.
- The insertion delay was read only from a timing view of the globally routed slice 7 at SS
  (``flow/views.tcl`` with ``VIEW_STAGE=9_global_route``): clock tree paths of 213.5 to 328.2 ps on
  the rising edge, against 336.0 ps in slice 6's view of the extracted slice. The mean register
  arrival fell by about 30 ps (placement estimate), but the latest register, which sets the view's
  insertion, moved little, so the top's padding falls by less than 10 ps. The routed view was not
  written.
- The macros were not moved. Placement met setup, and the worst placed paths lie inside pipe 0.
