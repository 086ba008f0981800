Core-input paths at the top
===========================

Top 33's route stage (run record 26) ended at -127.5 ps. We read where that setup went on its
databases: the tree stage's ``8_cts`` and the route stage's ``9_global_route`` (both made on
a0e2461), at SS with the route's wires. The probes are not part of the flow. Timing is at SS for
setup and FF for hold.

Where the misses start
----------------------

.. list-table::
   :header-rows: 1

   * - Start of the path
     - Endpoints missing setup
     - Worst (ps)
   * - ``coreN_wake_ready``
     - 216
     - -37.3
   * - ``coreN_rsp_ready``
     - 109
     - -135.1
   * - ``coreN_req_chan``
     - 72
     - -162.3
   * - ``coreN_req_valid``, ``req_op``, ``req_token``
     - 61
     - -98.6
   * - slices 1 and 2
     - 34
     - -100.5
   * - top registers
     - 3
     - -25.9

458 of the 495 endpoints that miss start at a core input. The budget of such a path is small. The
input delay of 330 ps counts from the reference register's clock, whose late arrival is 863.8 ps,
and a port register's early arrival is 747 to 750 ps. The 5% derates on about 800 ps of insertion
delay make most of that difference. With 28 ps of uncertainty and the flop's setup, about 450 ps
remain from the pin to the flop, and a path whose minimum delay is 0 must also hold at FF.

.. code-block:: text

    core0_req_chan[1] -> g_port[0].u_port.second_entry[3]
      330.0 1193.8 ^ input external delay
       42.3 1238.1 ^ input200/Y (BUFx4_ASAP7_75t_L)
      175.9 1436.6 ^ hold28167/Y (HB2xp67_ASAP7_75t_R)
      184.1 1621.8 ^ hold21852/Y (HB2xp67_ASAP7_75t_R)
      137.1 1764.9 ^ hold25935/Y (HB2xp67_ASAP7_75t_R)
           1625.9   data required time
           -140.8   slack (VIOLATED)

Hold buffers on shared nets
---------------------------

The design holds 6,269 hold buffers, 3,897 of them from the tree stage. 173 of the 200 worst paths
pass through at least one (335 in all). For each of the 458 input endpoints we took the hold
buffers' own delay out of its setup path and out of its hold path:

- 391 carry hold buffers on their setup path, but only 58 would miss hold without any. The buffers
  sit on nets that the endpoint shares with registers that need them, mostly the request pins'
  nets, which reach the buffer entries directly and the credit and slot logic through gates.
- 88 miss setup even without them: 37 from ``rsp_ready``, 36 from ``wake_ready`` and 15 from the
  request pins. These are the port's logic after the pin term (the credit counter adds after
  ``send_next``, ten levels; ``out_load`` fans out to about 40 flops and the output register's
  clock gate; the wake pop shifts the buffer behind the output). A clock gate is clocked about
  130 ps before its registers, so an enable from a pin misses by up to 114.8 ps.

All 458 endpoints had positive setup after the tree. Between the tree and the end of the route
stage they lost:

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoints
   * - over 300
     - 15
   * - 200 to 300
     - 46
   * - 100 to 200
     - 162
   * - 50 to 100
     - 100
   * - under 50
     - 135

The route's first pass alone took the worst setup from -30.8 ps to -150.0 ps. The hold repair of
each round then took setup to zero where it placed a buffer (setup margin 0), and the round's
legalization (cells moved up to 44.3 um) and reroute lengthened those paths again: -23.3 ps before
the first round's reroute, -80.1 ps after it.

Fixes
-----

- Flow (89652e7): hold repair keeps setup slack at SS clear of its buffers, 100 ps after the tree
  (``tree_hold_setup_margin``) and 40 ps on the route (``route_hold_setup_margin``). Top 36 below
  shows that this alone changes little.
- RTL: the core port's pin terms only select between values that registers have computed, and no
  clock-gate enable depends on a pin (see the design review).

Top 36: hold repair with setup margins
--------------------------------------

Top 36 took top 33's placement and ran its tree and route stages on 89652e7 at four threads. The
margins changed little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 33
     - Top 36
   * - Hold buffers after the tree
     - 3,897
     - 3,908
   * - Hold after the tree's repair (ps, TNS ns)
     - -82.0, -0.16
     - -84.8, -0.27
   * - First route overflow (tracks)
     - 10
     - 3
   * - Round 1, setup after its setup repair (ps)
     - -23.3
     - -14.6
   * - Round 1, hold after its hold repair (ps, TNS ns)
     - -113.1, -0.14
     - -115.5, -0.19
   * - Round 1, legalization's largest move (um)
     - 44.3
     - 47.4
   * - Round 1, after reroute (ps, slew violations)
     - -80.1, 498
     - -85.6, 463
   * - Round 2, after reroute (ps, TNS ns, slew violations)
     - -127.5, -6.3, 239
     - -128.3, -1.5, 261
   * - Hold at the end (ps)
     - -1.4
     - -114.1
   * - Congested edges at the end
     - 4
     - 1

After the tree, the input paths had setup to spare on the placement estimate, so a margin of 100 ps
kept no hold buffer off them. On the route, the round lost 71 ps between its repair and its reroute
with a margin of 40 ps, as top 33's did with none, so the hold buffers that the round adds are not
what its reroute takes back. Round 2's electrical repair left a slice input at -401.0 ps
(``u_slice3/req_token[277]``) before its setup repair took it to -1.7 ps. What each round loses is
then in its legalization, which moved cells up to 47 um, or in the reroute of the nets that the
repair changed. A probe on top 36's finished route ran a setup repair alone and then the round's
legalization and reroute. The repair took -128.3 ps to -52.9 ps, legalization moved 43 cells, none
by more than 5 um, and the reroute left -53.7 ps. Setup repair's own edits are therefore not what a
round loses, which leaves the electrical repair's buffers (1,178 in top 33's first round) and the
hold buffers, and the legalization that makes room for them. A second probe with the electrical and
hold repair ahead of the setup repair stopped in the router (GRT-0228, an edge usage of 65,523
against a limit of 3,300) after the electrical repair had taken setup from -128.3 ps to -94.2 ps.
The margin on the route cost hold: port 3's
``second_entry[2]`` kept -114.1 ps, since its setup slack was under the margin, where top 33's
second round had mended every endpoint to -1.4 ps.

Top 35: a first detailed route
------------------------------

Top 35 routed top 33's global route in detail on e8ae359 with six threads. The first iteration left
119,698 violations, mostly on M2 and M3 (eolKeepOut 22,428 and 10,937, shorts 8,342 and 8,760),
and the second was at 70% with 67,473 when it was stopped to free memory. The router needed 26.8
GB. A first attempt had been ended by the kernel's out-of-memory killer when other runs took the
rest of the machine's 47 GB.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 119698.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   8342    778   8760    145   1868    206   4229     52    508     36    601
    eolKeepOut           0  22428      0  10937      0   6681      0   2660      0    219      0     54

Not run
-------

No marker map of top 35's route was read, since the router writes its report only at its end.

The probes read one corner at a time; the loss table compares each endpoint's slack in the tree
stage's database (placement estimate) with that in the route stage's (global-route estimate). The
path-by-path split into hold-buffer delay and the rest adds the buffers' arrival differences and
ignores their effect on the slew of the gates behind them.
