Narrower slices
===============

This record covers slice 13 routed in detail and finished through its ECO, slice 14 (110 um wide)
through detailed routing, and tops 22 to 24 on slice 14's views. Timing is at SS for setup and FF for
hold. Slice 13 ran on the scripts of 20e7f96 (its databases up to global routing on 02489f1, whose
slice scripts are the same). Slice 14 ran on bc61dcb, top 22 on bc61dcb with a 52 um north strip
and without the shared cells' rule, top 23 on bc61dcb and top 24 on d899cb0. The tops take slice
14's views as written from its tree database (``VIEW_STAGE=8_cts``), so their slice timing is an
estimate.

Slice 13 routed
---------------

Slice 13 (state SRAM pairs at the ends of the middle band, run record "State SRAM pairs at the ends
of the middle band") was routed in detail on eight threads in 92 minutes:

.. code-block:: text

    markers after each iteration: 17504 6201 5351 720 270 120 70 33 33
    slice 11:                     25252 9571 8757 ...                  294

Its ECO stage (eight threads, 100 minutes) then repaired the extracted slice:

.. code-block:: text

    eco routed:   setup -4.8 ps, hold -0.0 ps, 30 slew violations, clock slew 131.7 ps at SS (17 nets above 60 ps)
    eco cells:    92 added, 0 removed, 20 resized, 5 existing cells moved, 29880 locked
    eco repaired: setup 0.6 ps, hold 5.2 ps, 4 slew violations, clock slew 131.1 ps at SS (17 nets above 60 ps)
    markers after each iteration: 2071 505 440 111 99 97 97 32 32

The final stage, the GDS, the timing views (a session per corner) and ``signoff run`` followed:

.. code-block:: text

    SIGNOFF FAIL qm_slice (not signed off): 19 passed; failed: equiv, rtl, drc, slack; open: routing,
    lvs, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 11 with its ECO
     - Slice 13 with its ECO
   * - setup, hold (all modes and corners)
     - -140.0, -64.9 ps
     - +0.75, +5.2 ps
   * - slew pins over 320 ps at SS
     - 79
     - 4 (worst 323.8 ps)
   * - port skew at SS
     - 123.8 ps (214 of 960)
     - 77.8 ps (82 of 966)
   * - router markers in sign-off's routing check
     - 176
     - 22, at state SRAM 2's pins (x = 83 to 92 um)
   * - judged DRC markers
     - 20
     - 0
   * - LVS shorts
     - 23
     - 3
   * - power, IR drop
     - 76.46 mW, 0.40%
     - 76.08 mW, 0.36% (2.50 mV)
   * - power, IR drop of the memory BIST workload (``--only power,ir``)
     - 71.25 mW, 0.39% (slice 11)
     - 71.19 mW, 0.35% (2.43 mV)
   * - equivalence with the synthesized netlist and the RTL
     - pass
     - fail, 1 of 5,292 registers (``idle``)

Setup and hold now pass in every mode. The ``slack`` and ``drc`` checks fail only because their
pending rows have nothing left to cover, and the rows are removed. Equivalence fails on ``idle``:
its next state no longer reads ``rsp_east_valid``. The tree stage's scan ordering moves each
chain's end to the chain's new last register. It took the first buffer on the old last register's
output from which the scan output could be reached, and on scan chain 9 that buffer
(``rebuffer5057``, inserted by setup repair) also drove the ``idle`` logic, which was moved with it
to ``g_pipe[1].u_pipe.tag_valid``. The chain's end is now the pin nearest the register from which
only buffers lead to the scan output (9500ee0); run on slice 13's placed database, the fixed stage
leaves ``rebuffer5057`` on ``rsp_east_valid`` and moves the scan output's own buffer. None of slice
14's scan outputs passes a shared buffer, so its tree database, built before the fix, is the same
under it. The placed databases of top 20 (one such chain end), top 23 and top 24 (five each) were
likewise changed in function by their tree stage.

Cause
-----

Top 20's global route left 69,493 tracks of overflow, 45,574 of them on the vertical layers M3, M5
and M7, in the side strips level with ports 1, 2, 5 and 6. The congestion report names the ports'
repair nets and synthesized nets there: each port's 64 slot selects, 16 head selects and 16 slot
clocks run the port's whole height with 66 loads each, and electrical repair put 5,729 buffers on
the selects alone (top 21). A port took 1,090 um2 of its 2,260 um2 region (47%) in a 14.9 um
strip, and the strip's 1,531 derated vertical tracks were shared with the buses and lanes.

Fix
---

The slice is 110 um wide instead of 120 um. The token rows keep four SRAMs each, with 5 um edge
gaps (6 before), 13 um pin channels (14) and 7.16 um between the pairs (13.16), and the north pins
also stand over the inner SRAMs' ends. At 52% the slice is 184.68 um tall. The strips are 19.9 um,
the north strip 54 um, and the die is 149.84 um by 823.5 um (5.50:1), the most that the outline
may reach under the 150 um of three bump columns. A port's region is now 18.4 um by 184.7 um and
holds its cells at 32%.

.. code-block:: text

    floorplan: cells 3516.1 um2, macros 6741.5 um2, die 110.042 x 184.680 um
    west pins: 397 on 3784 tracks from 1.540 to 183.140 um
    north pins moved off the straps: 30 of 134
    floorplan: slice 110.042 x 184.680 um, die 149.842 x 823.500 um

Slice 14
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 13 (120 um)
     - Slice 14 (110 um)
   * - setup after placement, after the tree
     - +19.9, +38.9 ps
     - +37.9, +40.0 ps
   * - setup and hold after global route
     - +17.3, +6.0 ps
     - -12.0, +6.0 ps
   * - congested edges after global route
     - 1
     - 1

Slice 14's worst path after global route is the wake-ready input into the wake FIFO (-12.0 ps, TNS
-20.5 ps), an input path against its port budget; the pipelines meet. Its detailed route (bc61dcb,
six threads, 121 minutes) left 7 markers:

.. code-block:: text

    markers after each iteration: 16735 5137 4667 434 103 59 41 41 7
    slice 13:                     17504 6201 5351 720 270 120 70 33 33

Its ECO stage read the routed, extracted slice before repairing it (slice 13's figures in the
section above):

.. code-block:: text

    eco routed: setup -4.0 ps, hold -11.1 ps, 85 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco cells: 236 added, 0 removed, 3 resized, 0 existing cells moved, 27804 locked

Top 22: shared cells left free
------------------------------

Top 22, the first top on slice 14's views (north strip 52 um, die 821.34 um), placed at -363.8 ps
(TNS -174.4 ns). Global placement did not converge: the free cells outside the port regions stayed
at 42 to 46% overflow for 2,300 iterations, and the placer went back to a snapshot at 23.6%.

.. code-block:: text

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.263235, HPWL increase: 28.1918%.
    [WARNING GPL-0999] Revert to iter: 2638 overflow: 0.236 HPWL: 1308398249
    [INFO GPL-1014] Final placement area: 16379.87 (+24.01%)
    worst slack max -363.82   tns max -174408.95

Of 1,584 violating endpoints, 538 slot inputs missed by over 100 ps, all on lanes. A lane bit's
inverter that feeds the slots of two ports joined neither port, since the region rule joins a cell
only to a port whose cells alone it shares nets with, and the placer left it at the far end of the
die: ``_53465_``, 51 loads in ports 4 and 5 at y = 107 um, stood at (2.5, 808.9) um. Top 21 had put
the same cell inside port 5's region by chance.

A cell that ports of one side share now joins the port beside the slice that it reads or drives, or
else the port with most of its neighbours (827 cells in top 23), and the north strip is 54 um again.

Top 23
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 20 (120 um slices)
     - Top 21 (120 um slices)
     - Top 23 (110 um slices)
   * - setup after placement
     - -12.2 ps
     - -11.3 ps
     - -0.1 ps
   * - setup and hold after the tree
     - -117.8, -28.5 ps
     - -114.5, -37.5 ps
     - -80.9, -28.2 ps
   * - TNS after the tree
     - -13.2 ns
     - not read
     - -3.9 ns
   * - global route's overflow, eight extra iterations
     - 69,493
     - not run
     - 35,346
   * - of it on M3, M5, M7 (vertical)
     - 45,574
     - not run
     - 4,824
   * - of it on M2, M4, M6 (horizontal)
     - 23,919
     - not run
     - 30,522
   * - setup and hold at the route's estimate, unrepaired
     - -1,093.8 (scan enable), -107.1 ps
     - not run
     - -168.2, -81.5 ps

Top 23's global placement converged (placement area +11.8%), and electrical repair inserted 14,546
buffers. The strips' vertical overflow is nearly gone:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1193129        438945           36.79%            16 /  1 / 6848
    M3             1567463        966933           61.69%             1 /  6 / 1128
    M4             1197485        342166           28.57%            10 /  1 / 7360
    M5             1184147        658536           55.61%             1 /  5 / 1564
    M6             1366543        308061           22.54%             8 /  1 / 16314
    M7             2401379       1143294           47.61%             1 /  4 / 2132
    Total          8910146       3857935           43.30%            37 / 18 / 35346

Of the 30,066 tracks of horizontal overflow in the congestion report, 26,312 lie within 10 um of a
channel row and within 20 um of a strip. Over the slices next to the strips, M6 carries 10 to 50
guides per 10 um of height against about 117 tracks, so the router did not move those wires there.
At x = 25 um in the channel between slices 1 and 2, 295 of the nets with an M2, M4 or M6 guide run
from a flight repeater to a buffer that electrical repair put in the strip, and 96 from such a
buffer to a flight repeater: repair, estimating these nets with the kit's mean signal layer, took
them from the slice half into the strip and back. The worst paths at the unrepaired route's
estimate are slice 2's lane into port 5 (-168.2 ps) and the request buses to slice 0 (-142.8 ps).

A probe of the worst slack at the register stages' pins on the same estimate read the flights into
the stages at +40.9 ps (status) to +263.6 ps (wake), and the paths from the stages at -14.4 ps
(wake stages) and -67.5 ps (lane stages, to the far ports), for review R8-6.

The picture ``qm_top_placed.png`` is top 23 at global route, and ``qm_slice_routed.png`` is slice 13
as routed through its ECO, both drawn by ``flow/picture.tcl``.

Top 24: flights kept from repair
--------------------------------

Nets from a flight repeater to further repeaters and slice pins only are now kept from electrical
and timing repair (2,763 nets in top 24).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 23
     - Top 24
   * - setup after placement
     - -0.1 ps
     - +0.05 ps
   * - setup and hold after the tree
     - -80.9, -28.2 ps
     - -86.2, -111.9 ps
   * - global route's overflow (M2, M4, M6 / M3, M5, M7)
     - 35,346 (30,522 / 4,824)
     - 29,681 (25,510 / 4,171)
   * - setup and hold at the route's estimate, unrepaired
     - -168.2, -81.5 ps
     - -229.9, -136.6 ps
   * - lines in the electrical report after global route
     - 5,243
     - 5,603

The overflow fell by 16%, but the kept nets are driven by one BUFx6f over up to about 300 um, and
at the route's estimate they reached 949 ps of slew at a slice pin (``u_slice2/req_token[363]``,
driven from channel 1). The worst paths became the request buses to slices 0 and 3 (-229.9 ps).
The change was taken back (d8e5074). The tree stage's removal of unloaded buffers also had to
release kept nets before it could delete a repeater (``ODB-0372``), which went with it.

The channel rows' ends stay the top's main overflow. Every flight turns between the strip and the
slice half at both of its ends, and the router makes those turns in the channel rows, next to the
repeaters, rather than over the slices on M6, which it leaves mostly free. Review R8-5 counts the
turns at a channel end against its tracks; a budget for the channel ends, and a repeater placement
that makes the turns happen over the slices, are the next work.

What was not run
----------------

Slice 13's scan shift and four-state runs on its final netlist were not run, nor a second ECO for
its 22 router markers, and its sign-off result is not a
signed-off slice, since its function is wrong. Slice 14's ECO stage was running when this record was written, and its final stage, views and
sign-off were not run, so the tops stand on the views of its tree database. No top was routed in detail, and the top's global route still fails
gate 1. A trial that put the repeaters of nets crossing one channel, with all pins at the side, in
the strip found only 128 such nets (the request buses reach all four slices), and was stopped. The
plan's first-cut estimate of the M6 drop over a slice was not recomputed for the new outline.
