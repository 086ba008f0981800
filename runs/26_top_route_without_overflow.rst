The top's global route without overflow
=======================================

This record covers tops 30 to 33, all on slice 14's final views (as top 29). Timing is at SS for
setup and FF for hold. Top 30 took top 29's tree database and ran its global route on 1b83aac with
40 extra router iterations. Top 31 took top 29's databases up to scan stitching and ran its
placement and tree on 798c2a1 and its route on 58a7af7. Top 32 took top 31's tree and ran its route
on a0e2461, after a first attempt on c91ccf4. Top 33 took top 31's placement, whose stage has not
changed since, and ran its tree and route on a0e2461. Top 34 took top 33's tree. The probes named below read the databases
and are not part of the flow.

Repair on the route's wires
---------------------------

Top 25's repair round after global route had not finished its electrical repair after 45 minutes,
with 31,026 tracks of overflow, so tops 26 to 29 were read unrepaired. A probe ran the round's
repairs on top 29's route (4,258 tracks) with four threads:

.. code-block:: text

    estimate:        7,609 slew violations, setup -110.8 ps
    repair_design:   Inserted 1160 buffers in 629 nets (234 s)
    rerouted:        574 slew violations, setup -90.9 ps
    repair_timing:   -90.9 ps to -24.7 ps, TNS -0.05 ns (7.5 minutes)

The worst unrepaired paths of top 29 were electrical: ``bus_valid[11]`` drove 36.8 fF with 482.6
ps of slew, and port 2's scan enable net (101 loads, 322.6 um of guides) had 768.6 ps at its loads,
where the placement estimate had given 164.6 ps. The top now runs two repair rounds on the route.

Vertical demand in the strips
-----------------------------

Top 29's vertical overflow lay in the side strips level with the cells of ports 1 and 2 (y = 220
to 290 um and 460 to 540 um). A probe counted the nets whose guides on M3, M5 or M7 cross a
horizontal cut through the west strip:

.. list-table::
   :header-rows: 1

   * - Cut
     - All
     - Flights
     - Port's cells
     - Repair buffers
     - Clock buffers
     - Slice
   * - y = 260 um (port 1)
     - 1,001
     - 245
     - 182
     - 389
     - 66
     - 14
   * - y = 330 um (above port 1)
     - 810
     - 347
     - 110
     - 157
     - 9
     - 56
   * - y = 500 um (port 2)
     - 1,058
     - 265
     - 198
     - 377
     - 63
     - 16
   * - y = 680 um (port 3)
     - 803
     - 65
     - 182
     - 321
     - 58
     - 32

The repair buffers' nets are mostly the buffer trees of the port's slot selects and scan enable (33
of the 377 at y = 500 um lie on flights). About 1,000 tracks cross such a cut after the router's
derating of 15% on every layer. A port's own wiring (its cells, those trees, its clock) takes 600 to
650 of them where its cells stand, so the strip overflows wherever the flights passing there exceed
about 350. Top 31 caps the repeaters in a channel side's strip part at 300 (451 and 385 stood there
in the rows above and below slice 2 in top 29).

Clock balance
-------------

The balance of top 29 only added delay buffers and took the latest region of each pass as its
target, so one pass's overshoot raised every region: the target climbed from 698.5 ps (slice 3,
which has no delay buffer) to 849.1 ps, and to 938.1 ps after the clock slew repair, with 22 to 34
buffers on each region and 8 to 17 on each slice. Once routed, top 29's region means spread from
1,053 to 1,183 ps at SS. The balance now brings every region and slice to the latest one without
delay buffers, measures each chain's delay per buffer from the pass before, takes buffers off the
front of a chain that overshoots, and runs again in the global route stage on the routed clock
wires. Made and removed through the database, the buffers left the route stage's parasitics
inconsistent (``EST-0104`` in the next ``repair_design``, top 32's first attempt, and a probe
reproduced it for one added or one removed buffer), so ``insert_buffer`` and ``remove_buffers`` make
and remove them, after one legalization that the resizer's placement of a buffer needs.

.. code-block:: text

    top 31 tree:  balance pass 1: target 698.5 ps; ... pass 5: target 688.1 ps
                  after the slew repair: target 705.8 ps, every region and slice within 696.0 to 714.8 ps
    top 33 route: balance pass 1: target 794.3 ps (routed means 752.9 to 851.4 ps)
                  balance pass 3: target 795.6 ps, every region and slice within 791.6 to 805.4 ps

Top 32's route balance ran on top 31's tree. After its first pass every region moved by up to 185
ps, those left unchanged too (slice 3 from 862.9 to 989.6 ps), since the pass's incremental route
took the shared trunk and spine nets again. It settled after five passes at 984.0 to 1,003.3 ps.

Routing resources
-----------------

Top 31's route, with the cap on strip repeaters, left 3,880 tracks (M2 81, M4 127, M6 765; M3
1,096, M5 908, M7 903). M5 to M7 carry the flights and the turns onto the slices' side pins, so the
top now holds back 5% of their tracks for the detailed router, where M2 to M4 keep 15%. With that,
top 32's first route left 485 tracks after eight extra iterations, and none after 30:

.. code-block:: text

    top 32, first route (30 extra iterations)
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1193132        402476           33.73%             0 /  0 /  0
    M3             1567463        946795           60.40%             0 /  0 /  0
    M4             1197485        243187           20.31%             0 /  0 /  0
    M5             1303298        688505           52.83%             0 /  0 /  0
    M6             1469852        173454           11.80%             0 /  0 /  0
    M7             2739084       1186877           43.33%             0 /  0 /  0

    top 33, first route (30 extra iterations)
    M5             1303298        694429           53.28%             0 /  1 /  1
    M6             1469852        175413           11.93%             1 /  0 /  9

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 29
     - Top 31
     - Top 32
     - Top 33
   * - setup after placement
     - -0.7 ps
     - -0.4 ps
     - (top 31)
     - (top 31)
   * - setup, hold after the tree
     - -66.2, -31.3 ps
     - -30.5, -80.6 ps
     - (top 31)
     - -31.0, -81.1 ps
   * - clock target after the tree (SS, placement estimate)
     - 938.1 ps
     - 705.8 ps
     - (top 31)
     - 705.8 ps
   * - first route's overflow
     - 4,258
     - 3,880
     - 0
     - 10
   * - setup at the route, before repair
     - -110.8 ps
     - -107.3 ps
     - -317.6 ps
     - -150.0 ps
   * - setup after the first round's timing repair (before its reroute)
     - (probe) -24.7 ps
     - +0.2 ps
     - -200.9 ps
     - -23.3 ps (3 endpoints, TNS -0.04 ns)
   * - hold endpoints at the first round's hold repair
     - not run
     - 3,972 (-65.5 ps)
     - 4,889 (-107.6 ps)
     - 3,061 (-113.7 ps)
   * - after the second round (setup, hold, overflow)
     - not run
     - stopped
     - stopped
     - -127.5 ps, -1.4 ps, 4 edges

The core inputs into port 7 and the scan links between regions are the worst hold endpoints. The
port budgets count from the register nearest the mean arrival, a register of port 0 clocked at
395.1 ps at FF after top 33's tree, while ``second_entry[3]`` of port 7, behind the port's gate for
its second entry, is clocked at 463.4 ps, so the input path misses hold by 51.9 ps. Top
30 had made 30 of its 40 extra iterations after 80 minutes (1.5 to 2.5 minutes each) and was
stopped to free its cores, without a result. Top 31 was stopped after 20 minutes in its first hold
repair, and top 32 in its, to free cores for top 33, so neither wrote a route database.

Top 34: no hold repair on the route
-----------------------------------

Top 34 takes top 33's tree and runs the route stage of 96a1bcb, which leaves hold unrepaired on the
route's wires (``route_hold_repair 0``), with eight threads where top 33 had six. Its first route
and its balance on the route gave exactly top 33's figures (10 tracks of overflow, M5 1 and M6 9;
balance targets 794.3, 795.1 and 795.6 ps). Its first repair round repaired as top 33's did (-23.3
ps before the reroute), but the round's incremental reroute took that back:

.. code-block:: text

    repair round 1: setup -277.9 ps, 595 slew violations
    Total          9470313       3672558           38.78%             1 /  1 / 10

The paths behind -277.9 ps were not read. Top 32's route balance showed the same kind of jump,
where an incremental route took shared clock nets again. The second round was still running when
this record was written, and the stage has written no database.

Top 33's finished route
-----------------------

Top 33's route stage did finish, at 20:16 after it began at 17:58, and wrote its database. Its
first hold repair inserted 3 buffers, its second 167, and hold at FF ended at -1.4 ps (TNS -2 ps).
Each round's reroute took back most of the setup repair, and the stage failed its own overflow
check at its end:

.. code-block:: text

    repair round 1: setup -80.1 ps, 498 slew violations
    repair round 2: setup -127.5 ps, 239 slew violations
    global route: 4 congested edges left (9_congestion.rpt)

So the hold repair on the route is slow but ends, and the route stage leaves hold nearly met. The
switch that top 34 tried (``route_hold_repair 0``) was set before this was seen and is taken back
for the top. Gate 1 fails on top 33's finished route: 4 congested edges and -127.5 ps (TNS -6.3 ns).

Not run or open
---------------

- The hold repair on the route's wires takes most of the stage's two hours at 3,000 endpoints. A
  stack of top 33's session (gdb, about 45 minutes in)
  shows why: each hold buffer that ``repair_timing`` makes updates the parasitics through the
  global router's dirty-net reroute, a full FastRoute run whose overflow count walks every edge of
  the top's grid.

  .. code-block:: text

      grt::FastRouteCore::check2DEdgesUsage()
      grt::FastRouteCore::getOverflow2D(int*)
      grt::FastRouteCore::run()
      grt::GlobalRouter::findRouting(...)
      grt::GlobalRouter::updateDirtyRoutes(bool)
      est::EstimateParasitics::updateParasitics()
      rsz::RepairHold::makeHoldDelay(...)
- Gate 1 asks for no overflow and WNS no worse than -47 ps at SS on the route. Top 33's finished
  route left 4 congested edges and -127.5 ps; each repair round's reroute undoes most of its setup
  repair, for reasons not yet read.
- Hold at FF after the tree is -81.1 ps (top 33): gate 2 fails.
- No detailed route, GDS or sign-off of the top.
