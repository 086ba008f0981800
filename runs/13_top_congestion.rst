Congestion of the top
=====================

This record reads the global route of top 13 (the placed top of run record 12, with its clock tree,
on the abstract of the routed slice 5, which blocks M1 to M5 over each slice) by layer, region and
net group, to find what fills the tracks before the floorplan changes. The route was made again
with five extra iterations and the guides written out (probe of top 13). Each net was put in a
group by the slice pins that its buffer tree reaches: request (slice request inputs and credit
outputs), response (slice lane outputs), north (the slice's north-edge pins other than scan), scan,
clock, and local for nets that reach no slice pin.

Overflow by layer
-----------------

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1173861        959682           81.75%             3 /  8 / 35991
    M4              895635        410410           45.82%             8 /  2 / 35412
    M5              883953        684941           77.49%             2 / 13 / 73688
    M6             1174577        684883           58.31%             9 /  2 / 132704
    M7             2203825       1725519           78.30%             2 /  8 / 100464
    Total          7207584       4906228           68.07%            31 / 34 / 382113
    [INFO GRT-0018] Total wirelength: 3146931 um

Wire by group
-------------

.. list-table:: Global-route wire length (mm)
   :header-rows: 1

   * - Group
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - request
     - 24
     - 40
     - 40
     - 59
     - 169
     - 306
   * - response
     - 82
     - 143
     - 51
     - 103
     - 108
     - 239
   * - north
     - 35
     - 53
     - 43
     - 61
     - 37
     - 105
   * - clock
     - 38
     - 49
     - 28
     - 30
     - 15
     - 18
   * - local
     - 365
     - 449
     - 172
     - 209
     - 162
     - 349

The local nets, which touch no slice, have more M7 than the request buses. Their largest share at
the cut through slice 3 is the reorder slots and selects of the core ports (``g_slot[k].data``,
``select``, ``head_onehot``).

Where the ports stood
---------------------

.. list-table:: Core-port registers by height (top 13)
   :header-rows: 1

   * - Port
     - Its slice (y, um)
     - Median y of its registers (um)
     - Registers in the north strip
   * - 0
     - 0 to 169
     - 314
     - 14 of 1,360
   * - 1
     - 180 to 349
     - 137
     - 4 of 1,359
   * - 2
     - 359 to 528
     - 728
     - 877 of 1,359
   * - 3
     - 538 to 707
     - 559
     - 55 of 1,359
   * - 6
     - 359 to 528
     - 717
     - 731 of 1,359

Nothing held a port beside its slice, and the placer drew ports 2 and 6 into the north strip, near
the wake stores, and swapped ports 0 and 1. Each displaced port's slot data then crossed the slices
to its pins and lanes.

Cuts
----

Vertical wires crossing a horizontal cut through the middle of slice 1 (the busiest bus cut) and of
slice 3, west side, against the derated free tracks (straps removed, 15% held back):

.. list-table::
   :header-rows: 1

   * - Cut, region
     - Layer
     - Free, derated
     - Request
     - Response
     - North
     - Clock
     - Local
     - Fill
   * - slice 1, west strip
     - M3 / M5 / M7
     - 324 / 235 / 171
     - 14 / 27 / 23
     - 115 / 84 / 41
     - 10 / 36 / 22
     - 35 / 23 / 2
     - 248 / 127 / 92
     - 130% / 126% / 105%
   * - slice 1, west half
     - M7
     - 739
     - 267
     - 169
     - 74
     - 12
     - 220
     - 100%
   * - slice 3, west strip
     - M3 / M5 / M7
     - 331 / 235 / 171
     - 10 / 9 / 10
     - 81 / 45 / 34
     - 25 / 39 / 32
     - 40 / 22 / 2
     - 274 / 177 / 103
     - 130% / 124% / 106%
   * - slice 3, west half
     - M7
     - 739
     - 118
     - 189
     - 112
     - 16
     - 329
     - 103%

The overflow report lists its first 20,000 congested cells (46,200 of the 382,113). Over the slices
its horizontal overflow (M6) sits in the middle band, where the slices' side pins are: 4,796, 5,012
and 6,716 in the bands of slices 1 to 3 against at most 2,136 above or below them. M6 over a band
is used to 50% to 57% of its derated capacity on average, of which the request turns onto the pins
are 17 to 33 mm a slice and the displaced ports' nets up to 25 mm.

Findings
--------

- The turns onto the side pins: confirmed in part. M6 overflow gathers in the pin band, but the
  band's M6 is about half used on average, and a quarter of it carries displaced port nets.
- The nets from the north strip to slices 0 to 2: confirmed. At the cut through slice 3 they take
  208 tracks on the west side (112 of them on M7 over the slice) and 132 on the east.
- Not foreseen: the core ports were placed away from their slices, and their own nets take more M7
  than the request buses and fill the strips' M3 and M5 beyond their capacity.

The fixes that follow are in the plan's routing budget: each port held in a region beside its
slice, with the strip rows level with the channels left for repeaters and clock taps, and the
strips widened to 14.9 um. What was not run: the congestion map was read from the report and the
guides, not from the layout picture.
