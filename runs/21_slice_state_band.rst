State SRAM pairs at the ends of the middle band
===============================================

This record covers slices 12 and 13, both built from slice 10's synthesis (the one slice 11 used)
and run from the floorplan through global routing only. Timing is at SS for setup and FF for hold.
Slice 12 ran on 3a7557a and slice 13 on 626859a, whose state channels (10 um) are those of this
record's commit.

Cause
-----

Horizontal wires in the slice can use M2 and M4 only, and every SRAM blocks M1 to M4. The token
rows block the columns of their SRAMs above y = 122.4 um and below y = 46.3 um, so a wire between
the west and the east half of the slice must pass through the 76 um band between the rows, or
through the 4 um corridors along the north and south edges. In slice 11 the state pairs were
centred. State SRAM 1 (x = 45.7 to 54.0 um) shared its columns with token banks 1 and 5 (36.7 to
53.4 um), and state SRAM 2 (66.0 to 74.4 um) with token banks 2 and 6 (66.6 to 83.3 um). Over
x = 45.7 to 53.4 and 66.6 to 74.4 um the slice therefore had 50 um of height for horizontal wiring,
two 21.2 um bands above and below the state row and the corridors.

The S3 loops of both pipelines (S2 words, S3 to S5 update copies and the forwarding select) stood
around state SRAM 1, at x = 34 to 62 um, half of them above the state row and half below it. A probe
of slice 11's global route counted the nets with pins on both sides of a cut, and the guides that
carry them across it:

.. code-block:: text

    cut x = 52 um: 1,528 nets, guides south band 940, north band 866, level with the state row 15, corridors 311
    cut x = 72 um: 1,297 nets, guides south band 907, north band 751, level with the state row 9, corridors 158
    M2 in x 40-66, y 47-67 um: 13.3 of 14.6 tracks a gcell, 979 of 1,575 gcells within a track of full

Both cuts were full, and each repair round's incremental route sent some of its nets round the
state row. The S2 word of pipeline 1, bit 20, was routed over 374.5 um of guides for 49.9 um of
pin box (the record of slice 11 gave 465 um from another measure).

Fix
---

Two state SRAMs and their 14 um channel are exactly as wide as a token SRAM and its pair channel
(2 x 8.36 + 14 = 16.72 + 14 um). Each state pair now stands over an outer token bank and its
channel, flush with the channel's inner edge: state SRAMs 0 and 1 at x = 6.0 and 28.36 um, 2 and 3
at 83.32 and 105.68 um, at the same height and in the same orientations as before. Between the
pairs (x = 36.7 to 83.3 um) the band keeps all of its 76 um, and the narrowest cut through the
middle goes from 50 to 84 um. The columns of state SRAMs 0 and 3 are now the 50 um cuts, where the
slice's side inputs and queues cross, about 680 nets against 1,530.

The outline, the side and north pins and the supply pins are unchanged. The pin boxes of the
database after the grid, 1,192 of them, are identical to slice 11's in slices 12 and 13.
``scripts/check_floorplan`` passes on both placed slices, and the flow's CI checks on slice 12's
stitched database.

Results
-------

.. code-block:: text

    slice 12 first global route:
    Total          1632497        651792           39.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 437745 um
    clock nets above 55 ps: 27 drivers grown, 6 nets cut, 4 left
    repair round 1: setup -158.4 ps, 33 slew violations
    clock nets above 55 ps: 24 drivers grown, 4 nets cut, 7 left
    repair round 2: setup -136.8 ps, 5 slew violations
    clock nets above 55 ps: 4 drivers grown, 15 nets cut, 10 left
    repair round 3: setup -80.6 ps, 5 slew violations
    global route: 9 congested edges left (9_congestion.rpt)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 11
     - Slice 12
   * - setup after placement, ideal clocks
     - +35.7 ps
     - +1.9 ps (a queue's credit return to its pin)
   * - setup and hold after the tree
     - +39.0 ps, +5.2 ps
     - +41.7 ps, +5.4 ps
   * - first global route
     - 68 overflow after 30 extra iterations, 450,485 um
     - 0 after 15, 437,745 um
   * - setup after repair rounds 1, 2 and 3
     - -48.5, -291.7, -253.7 ps
     - -158.4, -136.8, -80.6 ps
   * - TNS and hold at the end of the stage
     - -14.2 ns, -39.0 ps
     - -0.68 ns, -21.0 ps
   * - worst class at the end of the stage
     - S2 word to S3 update
     - side inputs into the west queues' input registers
   * - congested edges left
     - 14, all at x = 52 um beside state SRAM 1
     - 9: four below state SRAM 2's west corner, five in the west corridor beside token bank 0
   * - M2 in x 40-66, y 47-67 um
     - 13.3 tracks a gcell, 979 gcells within a track of full
     - 12.5, 621
   * - M2 in x 40-66, y 102-122 um
     - 13.0, 862
     - 10.7, 375
   * - guides across x = 52 um (south, north, state row level, corridors)
     - 940, 866, 15, 311
     - 662, 531, 984, 130
   * - S2 word of pipeline 1, bit 20
     - 374.5 um of guides
     - 42.8 um; the longest S2 word 74.1 um, mean 20.8 um (35.4)
   * - S2 word to S3 update, placement estimate on the stage's database
     - +82.9 ps
     - +117.7 ps

The middle no longer overflows, and the S3 loop is whole: it stands at x = 39 to 65 um and y = 62
to 114 um, in the band between the pairs, and no S2 word goes round a state SRAM. Setup at the end
of the stage is three times better and TNS twenty times, but the class that fails is new.

New miss: the side queues
-------------------------

State SRAMs 0 and 3 now stand where the side queues had their registers at mid-height. The queues'
registers at that height were pushed to both sides of the SRAM, up to x = 44 um on the west side,
and the branch buffers of their gated trees stood between the two groups, beyond the SRAM. The
gated trees of queues 0 and 4 had drivers 30 to 40 um from their sinks:

.. code-block:: text

    queue clock nets with the farthest sink over 40 um from the driver: slice 11 4 of 480, slice 12 39 of 472
    clknet_2_2_0_g_queue[0].u_queue.g_entry[2].entry_clk  2 sinks x 2.8-10.5 y 109.9-114.8, driver at (39.0 67.0), 173 um of guides
    clock net clknet_2_3_0_g_queue\[4\].u_queue.g_entry\[2\].entry_clk left at 163.0 ps, driven by BUFx24_ASAP7_75t_L

The route's clock repair could not bring these nets under 55 ps and cut them further each round
(4, 7 and 10 left). The queues' input registers were then clocked late against the input delays,
and hold repair put up to five hold buffers on a side input (1,416 hold endpoints at -91.9 ps in
round 1, against slice 11's 550 at -49.3 ps). Setup of those inputs followed:

.. code-block:: text

    -80.6  req_token[127] -> g_queue[1].u_queue.input_entry[74]   (HB2xp67 x 5 ahead of the register)
    -73.3  req_token[80]  -> g_queue[1].u_queue.input_entry[27]
    -70.2  req_token[209] -> g_queue[3].u_queue.input_entry[28]

Slice 13 tried 10 um state channels, which leave the queues 4 um more beside state SRAMs 0 and 3
(x = 10.0 and 101.68 um). Its tree left the queues' clock nets as long as slice 12's (41 of 494
over 40 um), and its rounds swung, but it ended the stage with setup and hold met:

.. code-block:: text

    slice 13: setup after placement +19.9 ps, after the tree +38.9 ps, hold +5.6 ps
    first global route: 0 overflow after 11 extra iterations, 430,220 um
    [INFO RSZ-0046] Found 1568 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1058 hold buffers.
    repair round 1: setup 1.9 ps, 0 slew violations
    clock nets above 55 ps: 28 drivers grown, 2 nets cut, 1 left
    repair round 2: setup -148.3 ps, 10 slew violations
    clock nets above 55 ps: 3 drivers grown, 11 nets cut, 14 left
    repair round 3: setup 17.3 ps, 2 slew violations
    global route: 1 congested edges left (9_congestion.rpt)
    worst slack min 6.01

The state channels are therefore 10 um. One run of each width does not show how much of the
difference is the width and how much the swing of the rounds, and 10 um channels in the middle had
the router's markers at their ends in slice 10, so slice 13 must be routed in detail before the
width is settled. The side queues' trees remain the weak point, and a placement region for each
queue group, on the edge side of state SRAMs 0 and 3, is the next step if they miss again.

What was not run
----------------

- Neither slice was routed in detail, so there are no router markers, DRC or LVS figures, no ECO
  and no ``signoff run``. Whether the markers at the ends of state SRAM 1 (review T19) are gone is
  therefore not known.
- The top was not rebuilt. The slice's pins are unchanged, but its abstract and timing views were
  not written from either slice.
- The M2 figures are the global router's usage per gcell as kept in the database, which includes
  the supply rails. The guide counts come from probe scripts that are not part of the flow.
