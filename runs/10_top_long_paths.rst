Long paths at the top
=====================

These runs placed the top again after changes aimed at the paths that cross the die in one cycle.
Each was placed with the views of the placed slice, ideal clocks, and timing at SS for setup and FF
for hold. The failing paths were grouped by start and end register, with bits and ports folded.

Copy registers merged by synthesis
----------------------------------

The wake-ready copy of top 5 did not exist in the netlist. Synthesis kept the register named as a
copy and merged its original into it, and ``rst_n_logic`` was merged into one of the port reset
copies in the same way, so one flop again served both ends of the die. The synthesis script now keeps
the original of each copy too. Top 6 is top 5 with that fix.

Top 6 to top 9
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst paths
   * - top 6
     - copies and originals kept apart
     - -126.0
     - -0.37
     - wake loop of ports 4 and 0 (-126, -113), reset to ``core0_req_ready`` (-72)
   * - top 7
     - regions for the wake-ready and reset copies at each port and for the reset synchronizer
     - -290.8
     - -5.51
     - ``core4_wake_ready`` to the wake-ready copy (-291), configuration read (-230, 32 bits),
       reset copies (-104)
   * - top 8
     - wake ready from the port's own registers, region for the reset synchronizer only
     - -424.9
     - -5.65
     - reset to ``core4_req_ready`` (-425) through the synchronizer's bypass gates, configuration
       read (-82)
   * - top 9
     - a copy of the reset beside each group, drain status copied at test control
     - -312.0
     - -13.46
     - ``core4_wake_ready`` to ``core4_wake_valid`` (-312), configuration read (-230),
       ``core4_wake_chan`` outputs (-103), port internals (-70)

Top 6 showed the wake loop as it is in the RTL: the next value of the port's wake ready depended on
the wake store's valid, which comes from the north strip, and the ready went back there, so the loop
crossed the die twice in a cycle. The port now raises its ready from its own registers alone. It
counts every cycle with ready high as a take, so the loop crosses once each way (bench 17 of 17).

The regions of top 7 are small squares that hold named registers beside the logic that computes them.
The detailed placer keeps every other cell out of a region, so the first regions, as wide as the side
strips, failed legalisation, and squares of 6 um were used. With the wake-ready copies held at the
ports, the ports' wake logic moved north toward the store, and the core's ``wake_ready`` input then
had to reach it.

In top 8 and top 9 the reset synchronizer stands beside the clock trunk at mid-height. In top 8 its
output was buffered through the bypass gates of the synchronizer with slews of 536 and 673 ps, and
reached ``core4_req_ready`` 1.3 ns later. Top 9 gives each group of logic its own copy register, so
no reset wire crosses the die within a cycle, and the reset paths left are -83 ps and -72 ps into the
copies. The ports now close one edge later than before.

The same failing path in top 9 and top 7 is the placement of the port's wake output registers. Their
data comes from the wake store in the north strip and their outputs go to the core's pins, so the
placer may put them anywhere between, and in top 9 they stood near the store. The configuration read
(the bridge's slice select through the read-data multiplexer of the four slices) met in top 6 and
failed in top 7 and top 9. Both are placement effects that the change of each run did not aim at.
What holds the port's boundary registers beside its pins is not settled here.

A bridge that takes the read data one edge after ``cfg_done`` was tried for the configuration read.
It broke the bench run ``reset_apb`` (a STATE read after ``preset_n`` returned 0), and was taken
back. The failing read was not analysed further.

Not run in these records: clock tree, routing, power and IR of the top.
