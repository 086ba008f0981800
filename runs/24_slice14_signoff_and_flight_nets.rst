Slice 14 through sign-off, and the top's flight nets
===================================================

This record covers slice 14 (110 um wide) finished through its ECO, final stage, views and
``signoff run``, and tops 25 to 28 on slice 14's tree views and top 29 on its final views. Timing is at SS for setup and FF for
hold. Slice 14's databases up to detailed routing come from bc61dcb and its ECO onward from the
scripts of 6e81528, whose slice flow is that of 955141a. Its sign-off ran on 0487d8d. Tops 25 to 28
start from top 23's databases up to scan stitching (bc61dcb). Those stages have not changed since,
but for a rewrite of the regions' script that gives the same regions and members (6e81528). Top 25
ran on 1822c79. Top 26 ran its placement on bf25faa, its tree on b0b72c0 and its route on
76c5ed2. Top 27 took top 25's placement and ran its tree and route on 6717624. Top 28 ran on dc0e76c.

Slice 14 finished
-----------------

The ECO's first routing session stopped on ``DRT-1231`` (``other_s3_update[44]`` SE pin), so the
stage stripped that net and routed again in its second session, as it is written to do:

.. code-block:: text

    eco routed:   setup -4.0 ps, hold -11.1 ps, 85 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco cells:    236 added, 0 removed, 3 resized, 0 existing cells moved, 27804 locked
    eco repaired: setup -0.9 ps, hold -2.0 ps, 3 slew violations, clock slew 131.2 ps at SS (9 nets above 60 ps)
    markers after each iteration: 2057 448 390 56 46 46 15 15 12

The hold repair stopped at -2.8 ps on ``config_data[20]``, fed from ``cfg_wdata[20]``. The final
stage, the GDS and the timing views (a session per corner) followed, then ``signoff run``:

.. code-block:: text

    SIGNOFF FAIL qm_slice (not signed off): 20 passed; failed: equiv, rtl, slack; open: routing, lvs,
    clocks, electrical, record

Equivalence and the RTL comparison pass on slice 14, whose tree stage had no buffer shared between a
chain's end and the logic. They failed only because their pending rows, written for slice 13, had
nothing left under them, and the rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 13 with its ECO
     - Slice 14 with its ECO
   * - setup, hold at SS (all modes)
     - +0.75, +5.2 ps
     - -1.9 ps (``wake_ready`` to ``u_wake_fifo.occupied[0]``), -2.3 ps (``cfg_wdata[20]``)
   * - equivalence and RTL comparison
     - fail on ``idle``
     - pass
   * - slew pins over 320 ps
     - 4 at SS (worst 323.8 ps)
     - 1 at SS (322.5 ps), 2 at FF (321.1 ps)
   * - port skew at SS
     - 77.8 ps (82 of 966)
     - 56.9 ps (26 of 963)
   * - router markers in sign-off's routing check
     - 22, at state SRAM 2's pins
     - 12, at the pins of state SRAMs 0, 1 and 2
   * - LVS shorts
     - 3
     - 1 (VSS to ``net3677`` on M4 by state SRAM 0)
   * - cell area
     - 4,513.5 um2
     - 4,333.8 um2
   * - power, functional workload
     - 76.08 mW
     - 75.71 mW
   * - static IR drop
     - 0.36%
     - 0.35%

Gate-level simulation, mutants, coverage, the bench (8,000 operations per 1,000 cycles, pop latency
11 cycles), DRC, power and IR pass. The project's scan shift (16 chains of 327 to 331 flops, 790
cycles) and four-state run pass on the final netlist. Every figure of slice 14 is better than the
figures of slice 10 that ``runs/signoff.csv`` held, so the slice's rows there now come from a run
with ``--record`` on the same databases.

Both timing misses start at input ports of the north edge, and the 26 port registers over the skew
limit are the side queues' input registers and ``rsp_east_valid``, clocked up to 57 ps ahead of the
port mean. The router markers and the short sit where the state SRAMs' pins meet the side queues'
wiring. Each of these needs a change before the tree or the route, so none was taken further here.

Top 25: flight nets repaired on their own layers
------------------------------------------------

In top 24 the flights were held from every repair, and 295 of the nets with a horizontal guide 5 um
from the west strip in the channel row between slices 1 and 2 still ran from a repeater to a repair
buffer or back. Electrical repair estimates every net on the kit's mean signal layer (32 ohm/um)
and, unless told otherwise, spaces buffers for that resistance, so every hop between channels took
one or more buffers in the strips. Top 25 holds the nets that a flight repeater drives or loads from
the first electrical repair and then repairs them alone, with M6's and M7's resistance and
capacitance (12 ohm/um), before releasing them to timing repair:

.. code-block:: text

    flight nets held from repair: 6931
    first repair:   Inserted 10230 buffers in 1516 nets, 1516 slew and 875 capacitance violations
    flight repair:  Inserted 2171 buffers in 1026 nets, 1026 slew and 8 capacitance violations

A repeater now drives one repair buffer in a strip, against 1,285 in top 23, and 1,195 repeaters are
fed by one (2,196). Timing repair cannot hold a net, since its pin swaps stopped on a held net
(``ODB-0372``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 23
     - Top 25
   * - setup after placement
     - -0.1 ps
     - -4.7 ps (``rst_n`` to its synchronizer)
   * - setup and hold after the tree
     - -80.9, -28.2 ps
     - -89.3, -100.9 ps
   * - global route's overflow (M2, M4, M6 / M3, M5, M7)
     - 35,346 (30,522 / 4,824)
     - 31,026 (26,792 / 4,234)

The overflow fell by 12%. It stays in the channel rows by the slices' side edges: 24,706 of the
26,949 horizontal tracks of overflow in the congestion report lie within 10 um of a channel row and
at x below 40 um or above 110 um, 14,792 of them at the row between slices 1 and 2, 6,214 at the row
between slices 2 and 3 and 3,832 at the row between slices 0 and 1. Top 25 also tried one repair
round after global route, on the route's own wires. Its electrical repair had not finished after 45
minutes and the run was stopped, so the top's route is read unrepaired again.

After the tree, the hold misses are the core inputs into ports 2 and 7 (-100.9 ps at
``core2_req_chan[0]`` into ``second_entry[2]``), whose registers were clocked up to 94 ps after the
register that the constraints take as the mean. The means of the port regions at SS spread from 925
to 1,005 ps after the tree stage (a probe with the stage's clock wire estimate), where the balance
had left every region and slice within 8 ps. The clock slew repair after the balance grew drivers 26
times and cut 10 nets, each cut adding a level under its net, and the ports behind them ended later.

Top 26: one x per flight, and the balance after the slew repair
---------------------------------------------------------------

Top 26 gave each flight one x in every channel that it crossed, so that its trunks would run
straight, and ran the clock balance again after the clock slew repair. The second balance brought
the regions and slices from 871.8 to 937.5 ps back to within 16 ps, and the latest arrival rose to
982.9 ps. The route did not get better:

.. code-block:: text

    Total          8910147       3789584           42.53%            38 / 16 / 33415

A probe of the guides at x = 22 um in the row between slices 1 and 2 counted 635 nets with a
horizontal guide there. About 470 of them join a repeater in the channel to a cell in the strip:
port cells that a repeater drives (115 nets, and 40 more with a slice pin as well), repair and
timing buffers between a port's driver and its first repeater (about 230), and timing buffers that a
repeater drives (66). The router makes those connections along the channel row and up the strip,
where the strip offers M3, M5 and M7 and the row M2, M4 and M6, rather than over the slice, where it
offers M7 and M6 alone. The unrepaired estimate read -301.8 ps (TNS -61.9 ns). On its worst path,
the buffer that ended port 1's delay chain in the channel row, a BUFx2, drove the 92 um back to the
region's root with 220 ps of slew, and the two took 201 ps between them. The change of x was taken
back.

Top 27: a root buffer at the head of each port's chain
------------------------------------------------------

Top 27 is top 25's placement with top 26's clock changes, and the buffer that drives a port's root
from its chain is now a root buffer, with later delay buffers joining the chain ahead of it. After
the tree it read -73.8 ps (TNS -3.0 ns), the best of the tops up to then, with hold -112.0 ps (-65.6
ps on the FF report's worst path, a core input of port 7). Its route left 30,689 tracks of overflow,
as top 25's did, and its unrepaired estimate was -384.9 ps. The worst path shows why the flights are
slow at that estimate:

.. code-block:: text

    flight_net_3171 (repeater in the row between slices 1 and 2, x = 41.3 um, to slice 2's
    req_token[41] and the next repeater): guides M2 135.7, M3 240.0, M4 149.9, M5 68.4, M6 23.4,
    M7 9.1 um
    flight_repeater_3206/Y   67.8 fF   184.4 ps
    flight_repeater_3205/Y   18.8 fF   582.5 ps (from the slew that the net above left)

The router had taken the hop into the strip along the channel row and up the strip on M3.

Top 28: half of the repeaters in the strips
-------------------------------------------

Top 28 places the half of each channel's repeaters with the least slack in the side strip's part of
the row (332 to 457 a channel and side), so that those flights run up the strip and turn in no
channel row, and the other half across the slice half as before.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1193129        391592           32.82%             1 /  1 /  5
    M3             1567463        982015           62.65%             0 /  3 / 1700
    M4             1197485        292901           24.46%             2 /  1 / 132
    M5             1184147        664645           56.13%             0 /  3 / 1298
    M6             1366543        175316           12.83%             3 /  1 / 797
    M7             2401379       1116265           46.48%             1 /  2 / 956
    Total          8910146       3622734           40.66%             7 / 11 / 4888

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 23
     - Top 27
     - Top 28
   * - setup after placement
     - -0.1 ps
     - -4.7 ps
     - -1.8 ps (TNS -2.0 ns)
   * - setup and hold after the tree
     - -80.9, -28.2 ps
     - -73.8, -112.0 ps
     - -62.6 ps (TNS -0.56 ns), -17.9 ps
   * - global route's overflow (M2, M4, M6 / M3, M5, M7)
     - 35,346 (30,522 / 4,824)
     - 30,689 (26,492 / 4,197)
     - 4,888 (934 / 3,954)
   * - setup and hold at the route's estimate, unrepaired
     - -168.2, -81.5 ps
     - -384.9, -115.1 ps
     - -101.3 ps (TNS -8.4 ns), -101.8 ps

The horizontal overflow at the channel rows' ends is gone. What is left is vertical, in the strips
beside the lower half of slice 1 (y = 220 to 280 um) and beside slice 2 (y = 460 to 540 um), where
the strip's flights meet the ports' own wiring. The worst setup paths at the estimate are no longer
flights but logic inside port 3 (``head_filled`` to its output gate, -101.3 ps) and the wake store
(-82.7 ps). The hold misses are the core inputs of port 1, whose registers the route's clock wires
put 174 ps after the reference register at FF; the balance is measured on the placement's estimate
and at SS only, and the routed clock nets of port 1 are slower than it measured.

The picture ``qm_top_placed.png`` is now top 28 at global route.

Top 29: top 28 on slice 14's final views
----------------------------------------

Top 29 ran on b6711d9, whose scripts differ from dc0e76c in one comment, with the views that slice
14's final stage wrote, whose abstract is the same and whose insertion delay is 5 ps longer at SS (368.8 against
364.6 ps at the slowest path). It read -0.7 ps after placement, -66.2 ps (TNS -0.38 ns) and hold
-31.3 ps after the tree, 4,258 tracks of overflow at global route (M2 1, M4 72, M6 821 horizontal;
M3 1,284, M5 1,103, M7 977 vertical), and -110.8 ps (TNS -11.6 ns) with hold -92.6 ps at the
unrepaired estimate. The worst setup paths run from ``bus_valid[11]`` to port 2's credit counters
and inside port 3, and the worst hold paths are again core inputs.

What was not run
----------------

No top was routed in detail, and gate 1 still fails (4,888 tracks of overflow, -101.3 ps). Slice
14's second ECO for its markers, short, slews and input paths was not run, nor a rebuild of its tree
for the port skew. Top 25's repair
round after global route was stopped after 45 minutes in its electrical repair, so no top has a
repaired global route. The clock balance was not checked at FF or on routed wires.
