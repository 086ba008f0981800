Global route of the top
=======================

DR-8 and R3-4 of the review ask whether the buses and the north-strip nets fit the top's tracks
over the slices. We routed the placed top of run 2 (previous record) globally, with a 0.25 layer
derating and without a clock tree, so the figures are an estimate. It took 24 minutes on four
threads::

    Layer     Usage   Total overflow
    M2       40.06%      379
    M3       63.16%       43
    M4       26.28%   11,836
    M5       58.70%       70
    M6       31.39%   11,110
    M7       21.87%       33
    Total             23,471

Almost all of the overflow (7,624 of 7,655 overflowing gcells) is horizontal, over the slices: at
the slices' M4 pin edges (x about 11 and 124 um) and on M6, where a gcell keeps only 3 to 6 tracks
after the straps and the derating. Setup estimated from the route was -615 ps.

Wires across the worst cut (y = 532.6 um, the channel between slices 2 and 3), by region and layer:

.. list-table::
   :header-rows: 1

   * - Side
     - M7 strip
     - M7 over the slice half
     - M5 strip
     - M5 over the slice half
   * - West
     - 51
     - 198
     - 127
     - 524
   * - East
     - 60
     - 218
     - 142
     - 517

Each side carries about 900 wires, close to the plan's 878. The M5 strips are 66 to 78% full of
their free tracks at every cut, 88 to 104% after derating, and M7 over the slice halves is 8 to 25%
full.

This run does not settle DR-8. The slice's abstract was written from the placed database, before
it had any signal wires, so it does not block M5, and about 520 wires a side were routed on M5 over
the slices, on tracks that the slice needs for its own routing. With the slices blocked on M5 the
demand is about 900 wires against about 1,186 free tracks (76%), 101% of the derated capacity, which
confirms the review's risk. The next run writes the abstract with the slice's layers blocked, or
from the routed slice, and routes again. DR-8 stays open until then.
