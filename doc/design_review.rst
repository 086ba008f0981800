Jesi-QM design review
=====================

The plan was reviewed before design work began by working concrete cases through it, and again
after each round of fixes and each change of the architecture. Each row gives a failing case, its
severity, the fix now in the Jesi-QM implementation plan or the Jesi-QM interface, or the reason for
none, and what covers it.

Bench runs are named by their ``+test`` argument. The Murphi models ``qm_messages.m`` (messages)
and ``qm_pipeline.m`` (pipeline, cycle by cycle) are run by ``make model``. Every bench run and both
models named below have been run and pass (run records "Testbench and protocol models" and
"Verification after the reset change"). Flow runs are named where they cover a case, and a case
that rests on a flow run not made yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A core sends a fifth request to a slice whose four credits are in use. It waits in the port
       register while ``req_ready``, registered from the reorder slots alone, stays high. The next
       request overwrites it, its slot never fills and the core's in-order responses stop.
     - high
     - A two-entry request buffer at each core port. ``req_ready`` is a flop, high only while the
       buffer has a free entry and a slot is free.
     - ``+test=conflict`` (a core outrunning its credits), ``+test=stress +seed=1``.
   * - DR-2
     - Push U on channel c, then push Y on c three cycles later. With Y in S3 and U in S6, the two
       pipelines meet in a token bank. A hold of S0 to S5 alone lets U leave S6, and Y repeats S3
       without U's update. Y reuses U's tail slot and writes back an old tail, so a token is lost
       while both pushes return OK. With a pop in place of Y, the pop returns BLOCKED and the push is
       undone.
     - high
     - A conflict holds every forwarding source in place relative to the operation that uses it. S3
       compares against the updates in S4, S5 and S6 of both pipelines, because the state SRAM has no
       write-through. R2-2 narrows the stages that hold and keeps this property.
     - ``+test=conflict`` (push U, push Y three cycles later, under conflicts), ``qm_pipeline.m``.
   * - DR-3
     - Cores 0 and 1 push into one slice on channels of different state banks. The slice completes
       two west responses a cycle, the single west lane takes one, and responses are dropped within
       a few cycles.
     - high
     - The allocator issues at most one operation from cores 0 to 3 and one from cores 4 to 7 each
       cycle, one per lane.
     - ``+test=conflict`` (two west cores into one slice).
   * - DR-4
     - Counted edge by edge, the first pop path took 11 or 12 cycles instead of 10. A slot then lives
       13 cycles, and 12 slots give 12/13 of an operation a cycle per core, 7.4 for the block
       against 8.
     - high
     - 16 reorder slots per core. The token SRAM is addressed straight from the S3 registers and the
       head slot bypasses into the port output register. The plan states the 10-cycle path edge by
       edge (Jesi-QM implementation plan, section Pop latency).
     - ``+test=latency`` (``FIGURE pop_latency_cycles``), ``+test=workload``
       (``FIGURE ops_per_kcycle``).
   * - DR-5
     - With size-aligned bases the token bank is the low bits of the pointer. Two channels served at
       one rate keep equal pointers, meet in one token bank every cycle and, with the hold, stay in
       step, so a slice completes one operation a cycle. Random phases still lose about one slice
       cycle in eight.
     - medium
     - The token slot is ``B | ((P ^ skew) & (2^L - 1))`` with skew 0, 2, 4, 6 by state bank. Two
       operations issued together are in different state banks, so in-step pointers of rings of 8
       or more never meet. If the measured throughput falls short, a posted write buffer per token
       bank comes next.
     - ``+test=workload`` (pointers in step), ``+test=conflict`` (two pops in one bank).
   * - DR-6
     - A memory BIST starts with the ports open, or after the post-reset sweep. Operations in flight
       read march data. Afterwards a state row holds a data background with good parity, so an
       unconfigured channel looks enabled and a push lands in another channel's ring with OK.
     - high
     - A start closes the ports, holds APB channel accesses and drains both pipelines and the wake
       path. After the march ends or is aborted, the state sweep runs again before the ports reopen.
     - ``+test=bist`` (all 50 macros, abort, channels swept after), ``+test=reset_tap`` (``trst_n``
       during a BIST).
   * - DR-7
     - The TAP is built from synchronous-reset scan flops and ``tck`` is parked. ``trst_n`` low then
       resets nothing, the power-up state can decode MBIST with RUN set, and the start reaches
       ``clk`` once ``rst_n`` rises.
     - medium
     - The TAP controller, the instruction register and RUN use the kit's asynchronous-reset flop,
       cleared by ``trst_n``, and stay off the scan chains with the reason written down. The ``clk``
       side takes a start only when armed, and ``rst_n`` clears the arming.
     - ``+test=reset_tap``, ``+test=bist`` (RUN left at 1 across ``rst_n``), and the scan shift
       simulation of every chain (``scripts/scan_shift``).
   * - DR-8
     - A cut through slice 3 needs about 636 bus wires and 185 north-strip nets per side, against
       656 M7 tracks over a slice half once straps take 30%, and about 490 after the router's usual
       25% derating.
     - high
     - Buses on M7 over their side's half of the slices and on M5 and M7 in the side strip,
       north-strip nets in the strips, M7 straps over the slices at most 10% of the tracks, and the
       M8 to M6 connection made mainly in the channels and strips. The plan's count is 878 wires
       against 1,207 tracks per side (73%), to be confirmed at global route before the outline is
       frozen.
     - Global-route fill and overflow of the top's M7 over the slices (run records "Global route of
       the top" and "The top's global route without overflow"). The top's global route leaves no
       overflow, and its detailed route is not run yet.
   * - DR-9
     - A pop blocks on an empty channel and sets the consumer waiter bit. A push on the next cycle
       wakes the consumer. The wake reaches the core while the pop's BLOCKED response still waits
       behind an older response from another slice. A core that parks the thread on BLOCKED after
       the wake has passed never wakes it.
     - high
     - The first fix held each wake at the core port until the responses allocated before it were
       delivered. The R2-1 fix replaces it. Wakes are released at once, and the core remembers a
       wake that precedes its BLOCKED response and retries then (Jesi-QM interface, section Wakes).
     - ``+test=blocking`` (wake before its BLOCKED response), ``qm_messages.m`` (no wake lost).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - Wakes wait for responses at the core port. Core 0's oldest wake waits for the response of a
       request still in the input queue of slice 2. The allocator of slice 2 has stopped because its
       wake FIFO is full of wakes for core 0, and the top cannot take them because core 0's wake
       queue is full of held wakes. Nothing moves again.
     - high
     - Wakes are released as they reach the core port, without waiting for responses. A core
       remembers a wake that arrives before the BLOCKED response it answers. This replaces the
       DR-9 fix.
     - ``+test=blocking`` (many blocked channels with wake traffic), ``+test=stress +seed=1``
       (random back-pressure on wakes), ``qm_messages.m`` (deadlock).
   * - R2-2
     - Two pops meet in one token bank. The pop in pipe 0 reads in the conflict cycle, and the SRAM
       shows its token for one cycle. If S5, S6 and the lanes hold, that token is not registered and
       the access of pipe 1 replaces the SRAM output, so the first pop's token is lost. A held lane
       register keeps valid high for two cycles and the top takes the response twice.
     - high
     - Only S0 to S4 and the update copies hold. Token data, S5, S6 and the lanes keep moving, and
       each response is valid on its lane for one cycle.
     - ``+test=conflict`` (two pops in one bank), ``qm_pipeline.m``.
   * - R2-3
     - Two threads of one core pop an empty channel and both block on its single consumer waiter
       bit. A push clears the bit and sends one wake. Whether that wake resumes one thread or both
       was not specified. A core that resumes one leaves the other asleep, and since the bit is now
       clear, later pushes send no wake for it.
     - medium
     - A wake resumes every blocked thread of that core on that channel and side. The threads retry,
       and one that loses blocks again and sets the bit again (Jesi-QM interface, section Wakes).
     - ``+test=blocking`` (two threads of one core on one channel), ``qm_messages.m``.

Third review
------------

The plan with the second review's fixes was reviewed a third time, from the requirements, the plan
and the interface alone, with no part in the plan. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - Two pops A0 (pipe 0) and A1 (pipe 1) need token bank 3. If S4 holds with S3 while S5 moves,
       S5 loads the older S4 twice, so one response is repeated with A0's token and A0 then returns
       A1's token.
     - high
     - The response path is kept apart from the update copies. Pipe 0's response moves on at the
       conflict edge and pipe 1's takes a bubble, then the reverse on the next edge. Only S0 to S3
       and the update copies hold.
     - ``+test=conflict`` (two pops in one bank), ``qm_pipeline.m``.
   * - R3-2
     - A CONFIG write with INJECT is followed at once by a push. The push selects the forwarded
       configuration word, which carries no parity, returns OK and writes back good parity.
     - medium
     - Every forwarded update carries a parity-bad flag, set by an INJECT write, and a selected bad
       word gives ERROR like a bad SRAM word.
     - ``+test=errors`` (INJECT, then an operation at once).
   * - R3-3
     - Each reorder slot selects one of four lanes, which puts the top above 36,000 cells, against
       the estimate of 18,000.
     - high
     - None in the architecture. The slots keep one lane select each, stored one-hot, and the
       planned size of the top is corrected with the first synthesis's count of 52,209 cells (run
       record "First synthesis of both levels"). Pools of four slots per slice would remove the
       select, at the price of four outstanding requests per core and slice.
     - Synthesis and placement of ``qm_top``.
   * - R3-4
     - The count of wires per cut leaves out the M7 straps in the side strips and the strips' own M5
       use, and then leaves 27 derated tracks, or fewer than the 878 wires with wider straps.
     - medium
     - To be settled by the global route of the top, which measures the fill per layer and cut.
     - Global route of ``qm_top`` (DR-8).
   * - R3-5
     - ``preset_n`` falls while the ``clk`` side holds an access that a stalled slice cannot issue.
       The next access sees no acknowledge, starts, and takes the abandoned access's acknowledge and
       data, while the stalled access runs on the reset address.
     - medium
     - The ``clk`` side copies address and data when it takes a request and returns a busy level
       through a synchronizer that ``preset_n`` does not reset. A new access starts only when busy
       and acknowledge are both low.
     - ``+test=reset_apb`` (``preset_n`` while a slice is stalled).
   * - R3-6
     - ``rst_n`` falls while the acknowledge of a finished CONFIG write is crossing to ``pclk``. The
       access completes, and the sweep then erases the write.
     - medium
     - The interface now allows both outcomes of an access that spans a reset of ``clk``, since a
       reset of ``clk`` loses every configuration anyway. The four-phase handshake survives either
       case because the ``clk`` side looks at the request only after the sweep.
     - ``+test=reset_clk`` (``rst_n`` in each cycle of an APB transfer).
   * - R3-7
     - BUSY, DONE and FAIL cross one bit at a time, so a reader can see DONE without the FAIL that
       was set in the same cycle.
     - medium
     - BUSY stays high through the sweep after the march, at least 128 cycles after DONE and FAIL
       are final, and software reads them after BUSY falls (Jesi-QM interface, section TAP and
       memory BIST).
     - ``+test=bist``.
   * - R3-8
     - A core pushes to slice 1 and then try-pops a channel of slice 2, and the try-pop takes
       effect first. The interface promised per-core order across slices, which no design of
       independent slices keeps.
     - medium
     - The interface now promises order only for a core's requests to one slice. Responses still
       return in request order.
     - The reference model accepts every order that the interface allows.
   * - R3-9
     - ``trst_n`` clears RUN while the start waits for the drain, and the march runs in full anyway.
     - low
     - RUN at 0 from a start until the march ends, the drain included, aborts the BIST.
     - ``+test=bist`` (RUN cleared during the drain), ``+test=reset_tap``.
   * - R3-10
     - With RUN held at 1 nothing disarms the start, so one BIST follows another.
     - low
     - Taking a start clears the arming, so RUN must be seen at 0 before the next start.
     - ``+test=bist`` (RUN held at 1 gives one BIST).
   * - R3-11
     - The output gating by the synchronized reset cannot reach core ports 600 um away within the
       330 ps output budget, so a port can take a transfer after its logic is in reset.
     - low
     - The reset is synchronous end to end. The handshake flops reset one edge before the logic
       behind them, so no transfer is taken while that logic is in reset, and no path from the reset
       pin reaches an output within a cycle.
     - ``+test=reset_clk``, ``+test=reset_all``, placed timing of ``qm_top``.

Fourth review
-------------

The changes made during the first full pass (the wake ready of the port, the reset copies, the clock
tree steps and the corridor of the slice) were reviewed from the requirements, the plan and the
interface alone. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - Slice 0's wake FIFO is about 660 um from the wake router in the north strip. If the router's
       ready to a slice depends on the same cycle's valid, the handshake crosses the die twice in a
       cycle, as the port's did.
     - medium
     - No change. The router holds two entries for each slice and drives ``wake_ready`` from a
       register, so each direction crosses the die once. The plan said otherwise and now states it.
     - placed timing of ``qm_top`` (no failing path between the slices' wake ports and the router)
   * - R4-2
     - Read as written, the port's ready rule counts a cycle with ready high as a take even when the
       core takes the held entry, which would allow only two wakes in three cycles.
     - low
     - The rule counts the port's held entry only when the core does not take it in that cycle
       (``wake_ready`` is a port input and needs no crossing), so a core that takes every wake gets
       one a cycle. The plan's wording was made exact.
     - ``+test=blocking``, ``+test=stress``
   * - R4-3
     - The BIST drain would start the march with two wakes still held in a port.
     - low
     - The port's drain status already counts both wake registers. The plan now says so.
     - ``+test=bist``
   * - R4-4
     - An SRAM's leaf buffer tapped below a clock gate would lose its clock whenever that gate is
       closed, as in memory BIST.
     - high
     - The flow takes the tap only from nets reached from the SRAM's own clock net through buffers,
       never through a clock gate, and the SRAM wrappers take the free-running clock. The plan now
       says so.
     - clock tree stage of both levels, ``+test=bist`` on the final netlists (open)
   * - R4-5
     - Ordering a whole chain by clock arrival interleaves the leaves, so each link runs to a random
       register of the chain's region. For a slice chain of about 330 registers this is about 24 um a
       link against 1.5 um, some 125 mm of wire for a slice.
     - medium
     - Confirmed. Whole chains ordered by arrival take the slice's global-route wire length from
       425,279 um to 494,317 um. Both levels order runs of 24 neighbouring registers only, which
       leaves the slice at 437,895 um.
     - slice 3, slice 5 and top 10 (run records "Slice clock tree and global route", "First full
       pass" and "Second pass")

Fifth review
------------

The wake output of the port, the landing registers of the configuration read and the two bench
changes of the second pass were reviewed from the requirements, the plan and the interface. The
review ran a formal proof of the port's wake output alone (no entry lost, duplicated, reordered or
admitted beyond four, one wake a cycle for a core that takes every wake, both resets with their
one-edge offset), random simulations of the port and of the bridge with the APB slave and four slice
control units under both resets, and the bench at three seeds. It found no functional fault.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - The configuration crossing waiver names ``cross_rdata`` as the end of the unclocked bits
       31:27 of a slice's read data. Landed, they would end at the bridge's landing register.
     - medium
     - Bits 31:27 skip the landing registers and reach ``cross_rdata`` as before (see R5-5), so the
       waiver stands unchanged.
     - crossings check of ``qm_top``
   * - R5-2
     - Items R4-2 and R4-3 describe the two-register port, which counted the core's pop in its ready.
     - low
     - The port no longer counts pops. Its ready admits an entry only if the output register, the
       three behind it, the landing register, the previous cycle's take and this cycle's take fit
       in four, so the buffer never overflows and full rate holds. The drain status counts the
       landing register and the buffer.
     - ``+test=blocking``, ``+test=conflict`` (a buffer of five entries fails both), ``+test=bist``
   * - R5-3
     - The run ``reset_apb`` checks STATE while its own push and pop still wait behind core 1's
       traffic, so it fails at some seeds.
     - low
     - The run waits until core 1 has offered all it holds and the channel has no request open.
     - ``+test=reset_apb``
   * - R5-4
     - With one more edge in the wake path, the sweep for a wake that overtakes its BLOCKED response
       reaches none at some seeds.
     - low
     - The sweep runs a second pass with ``rsp_ready`` high in a tenth of the cycles (6 to 14
       overtaking wakes at seeds 1 to 6).
     - ``+test=blocking``
   * - R5-5
     - The landing register of the configuration read keeps 20 bits that every slice ties to 0.
     - low
     - Only bits 26:0 of each slice land. Synthesis of the top cannot see into the slice, so kept
       bits would leave 20 flops that the early sign-off of the top counts as unconstrained
       endpoints.
     - ``signoff run --early`` of ``qm_top`` (constrained endpoints)


Sixth review
------------

The floorplan and bus change for routing the top (core ports held beside their slices, wider strips,
the routing budget), the slices' scan ports on the north edge, the slice's north pins placed after
the grid and the designed clock tree of the top were reviewed from the requirements, the plan and
the interface, before they were built. The review recomputed the supply and demand of every cut,
the region capacity, the M6 turns beside the side pins, the tree's distances and arrivals, the pop
latency and the credit loop. Latency, credits, resets and memory BIST are unchanged by the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - The spine had buffers only at the channel taps, so each spine wire was 179 um of M7. Its far
       tap would see 66 to 73 ps of slew, and cutting a net in two halves leaves such a wire as it
       was.
     - high
     - A spine repeater stands level with each slice's middle, and each port's root beside it, so no
       spine wire is longer than about 98 um.
     - clock slew at SS after the tree (clock-tree stage report), ``scripts/check_clock_tree``
   * - R6-2
     - The tree is built to 55 ps at SS against a bar of 60 ps at TT. A pin built at 55 ps that
       routes to 61 ps at SS passes the plan and would fail a bar at SS.
     - medium
     - None to the bar, which the sign-off command sets at 60 ps at TT for clock pins on this kit.
       The SDC sets no clock-path slew limit. The build target at SS stays, and
       ``scripts/check_clock_tree`` reports the SS and FF figures of every mode beside the judged TT.
     - ``scripts/check_clock_tree``
   * - R6-3
     - The cut through slice 3 below its side pins carries about 910 wires per side once the wake,
       drain, open and reset lines of ports 0 to 2 are counted, which leaves 162 of the 1,072 allowed
       tracks for port 3's own wiring. At the 270 tracks of the only measured port, the cut is 108
       over the budget (77%).
     - medium
     - The demand of every cut is measured from the global route of the top with the ports held in
       their regions (run record "Global route of the top on the new floorplan"). Where a cut misses
       the budget, the narrower configuration path is the next change.
     - per-cut fill from the top's global route
   * - R6-4
     - The pin table still put ``clk`` at y = 319 um, inside port 1's region and 29 um below the
       channel where the trunk starts.
     - medium
     - The table now gives the middle of the channel between slices 1 and 2, where the floorplan
       script places the pin from the slice rows (R8-3).
     - ``scripts/check_floorplan`` (pin sides), floorplan log
   * - R6-5
     - The plan listed 45 bumps up to y = 700 um, but the 761.67 um die has a row at y = 750 um:
       48 bumps, 24 of each net. The east edge is 49.8 um from the last column, not 40 um.
     - medium
     - The plan gives the bumps of the outline (R8-4) and the east edge's distance. The grid script
       places its M8 and M9 straps from the outline, so the bumps over the north strip were already
       fed.
     - static IR of the routed top
   * - R6-6
     - The plan described one M7 pair over each slice's middle, while the supply table counted
       straps every 16 um.
     - low
     - The plan now describes the grid as built, a VDD and a VSS strap of 0.544 um every 16 um over
       the whole die, and the supply table follows it.
     - grid report of the top's power-grid stage
   * - R6-7
     - "134 pins one track apart" fits the 225 free M5 tracks only on adjacent tracks.
     - low
     - The north pins also stand over 6 um of each inner SRAM beside the gap, whose corridor to the
       north edge takes their nets, and stand two tracks apart, because pins packed onto adjacent
       tracks keep the slice's global route from converging.
     - ``scripts/check_floorplan`` (pins under straps)
   * - R6-8
     - The reset copies in the channels went to the nearest root, a port root 157 um away, whose tree
       would then branch over slice 1.
     - low
     - Each channel row has a root of its own at its middle, fed from the west tap of that row, and
       takes the registers placed outside the port regions and the north strip.
     - clock-tree stage log (sinks per root)
   * - T1
     - The slices' scan ports had moved to the east edge, and the floorplan check expected them there,
       against the requirements' north edge. The move came from the scan outputs being timed at the
       core period in ``func`` and ``bist``, where nothing observes them.
     - high
     - Every scan port is on the north edge, and the floorplan check fails on any other side. In
       every mode but ``shift`` the scan outputs are bounded to the shift period by
       ``set_max_delay`` with its written reason.
     - ``scripts/check_floorplan`` in CI, sign-off checks ``exceptions`` and ``sdc``
   * - T2
     - The locked planned sizes were listed as misstating the requirements.
     - medium
     - The rows are removed. The README's cell row gives the estimates, the planned sizes and why the
       top's was corrected.
     - ``signoff lock``
   * - T3
     - Slice 5's router, DRC and LVS markers sat where the 2.7 um M5 straps cross north-edge pins
       placed before the grid.
     - medium
     - After the grid, each north pin that a strap crosses moves to the nearest free track, and the
       floorplan check fails on a pin under a strap of its layer.
     - ``scripts/check_floorplan``, ``signoff run`` of slice 6, with clean DRC and LVS (run record
       "Slice pins clear of the straps")
   * - T4
     - Slice 5 had 79.3 ps of clock slew at TT on 7 pins.
     - medium
     - The tree is built to 55 ps at SS, with drivers grown and long nets cut, and
       ``scripts/check_clock_tree`` judges every pin of the tree at TT in every mode. The tree meets
       its target on placement estimates only, so the routed slice is repaired again (T10).
     - ``scripts/check_clock_tree``, ``signoff run`` of slice 6 (check ``clocks``)
   * - T5
     - The memory BIST workload has not been run for power and IR at either level.
     - medium
     - Both workloads are run on the slice (run record "Slice 17: the ECO's clock edits held to the clock slew target"). At the top they wait until it is routed.
     - listed in ``signoff/pending``
   * - T6
     - The top did not route at 14.9 um strips. Each port's own vertical wiring (430 to 500 tracks)
       filled the cuts through slices 1 and 2 to 77 to 91% against the 70% budget, and the M6 turns
       onto the slices' side pins, packed into 15 um of each edge, overflowed (12,167 of 16,409).
     - high
     - The slices' side pins and the top's core pins are bit-sliced and spread evenly over the whole
       edge (T12), so that bit b of a port, its bus and the lanes stand at one height, a port needs
       vertical wiring only for its controls, and the turns spread over the whole edge. The strips'
       tracks are kept from electrical repair's repeaters on the long nets (T23) and from the
       flights (R8-5), and the top's global route leaves no overflow.
     - global route of the top (run records "Bit-sliced pins and channel stages", "Repeaters in
       the channel rows, and the top's first routes after them" and "The top's global route
       without overflow")
   * - T7
     - No register stage on flights longer than two slice heights. The top's global route read
       -420 ps on 968 endpoints (wake delivery, lanes, drain status).
     - high
     - Register stages in the channel rows on the lanes to ports two and three slices away, the
       wake delivery to ports 0, 1, 4 and 5, the wakes, status, control and configuration of slices
       0 and 1. Pop latency is 10 or 11 cycles by pair.
     - ``+test=latency``, ``+test=workload``, ``+test=blocking``, global route of the top
   * - T8
     - Registers behind the top's clock gates were clocked up to 1,022 ps while the roots sat at 748
       to 764 ps, and every port carried 20 to 24 delay buffers to match the slices' insertion.
       Hold after the tree was -67.7 ps.
     - medium
     - Each clock gate moves up its region's tree to the net whose arrival, plus the gate and the
       tree behind it, comes nearest the region's ungated registers. The padding follows the mean clock
       arrival of the slice's registers, which the view script writes beside its timing view. The
       balance brings every region to the latest one without delay buffers and takes buffers off a
       chain that overshoots. It runs again after the clock slew repair and on the routed clock
       wires at global route, and a root buffer drives each port's root from its delay chain. The
       balance is made at SS only.
     - clock-tree stage log of the top (gates moved, balance passes), hold after the tree and the
       route stage of top 45 (run record "Slice 16's fifth to seventh ECO rounds, and top 45's
       route stage")
   * - T9
     - Slice 6's clock nets were renamed in the routed database by a one-off script.
     - medium
     - Every database is built from the committed flow. The slice is rebuilt from synthesis.
     - the slice's run record and its commit
   * - T10
     - Slice clock slew reached 95.4 ps at TT on 27 pins against 60 ps, since the tree met 55 ps on
       placement estimates only.
     - medium
     - The slice's clock nets are repaired again on the global route's wires
       (``route_clock_slew_target``) and judged on routed parasitics.
     - ``scripts/check_clock_tree``, ``signoff run`` of the slice (check ``clocks``)
   * - T11
     - Slice S3 loop at -50.8 ps (151 endpoints) while SLVT was 0.72% of cells, and two router
       markers at state SRAM 2's pins.
     - medium
     - Placement of the loop around the state SRAMs first, then sizing and a Vt swap on the paths
       read, then an ECO stage on the routed database.
     - ``signoff run`` of the slice (checks ``slack``, ``routing``)
   * - T12
     - Top 15 with bit-sliced pins still does not route: global route with two extra iterations
       left 1,635,518 tracks of overflow, M3 at 96.5% and M5 at 87.7% in the strips, and the worst
       edges over the slices within 20 um of their side edges (M6 and M7), over slices 1 and 2. The
       397 side pins of an edge stand in the 72 um band, 5.5 a um, and each needs an M6 run from its
       bus track to the edge, while the router offers 5.3 M6 tracks a um over a slice (less than
       half of what the 64 nm pitch gives, for a reason not yet found).
     - high
     - The side pins span the whole edge (2.2 a um), and a pin in front of a token row reaches the
       middle band through the corridor between the edge and the SRAM. The spread halves the M6
       overflow of the first route, and the rest of that overflow lies on M3 in the strips (T6).
     - first global route of tops 17 and 18 (run record "Side pins over the whole edge, and what
       the top's first route measures")
   * - T13
     - The top's delay buffers, stacked at each port's root in the middle of its region, were spread
       up to 45 um by legalization, and four ports ended 100 to 190 ps later than the balance had
       measured (top 15). Hold repair took 4,310 buffers.
     - high
     - A port's delay buffers stand beside the spine in the channel row above its slice, and each
       balance pass measures them after legalization.
     - clock arrivals by region after the tree, every region within 30 ps at SS and at FF on top 16
       (run record "Top congestion, clock balance and the first routed bit-sliced slice")
   * - T14
     - The port's output multiplexers took their selects from a 16:1 multiplexer of the slot
       selects and flags: 81 endpoints at -399.7 ps after placement (top 16).
     - high
     - The head slot's lane select and filled flag are registers loaded with the next head's. Their
       equality with the head slot's own is proved by k-induction (``tests/cases/port_head``, which
       also fails on a copy whose next-slot select reads the head slot's).
     - ``tests/cases/port_head`` (in ``make ci``), ``+test=latency``, ``+test=workload``
   * - T15
     - A far wake stage's entry register had a load enable, whose multiplexers the placer stood
       between the stage and the store, so the take signal went out to them and back: -274 ps after
       placement (top 16).
     - medium
     - The entry register loads through a clock gate of its own.
     - ``+test=blocking``, ``+test=workload``, timing of top 17
   * - T16
     - Electrical misses that repair did not see: one tie cell drove the TAP's 14 set and reset pins
       (1.0 ns of slew) and the slice's 256 SRAM pins, ``test_mode`` ran bare to the four slices (2.3
       ns; ``buffer_ports`` skips inputs under case analysis and repair skips constant nets), and
       setup repair took the repeaters off a bus valid (2.5 ns at slice 3's pin, top 16).
     - medium
     - A tie cell for each load, a buffer on each input that ``buffer_ports`` leaves out,
       electrical repair with the flow's held inputs free, and no buffer removal in the setup repair
       of placement and tree.
     - ``signoff run`` (check ``electrical``), top 17 after placement with no pin above 357 ps (run
       record "Top congestion, clock balance and the first routed bit-sliced slice")
   * - T17
     - The slice's global-route repair rounds did not return: the incremental routes after clock
       repair ran without ``-allow_congestion`` and went on trying to clear edges each one track
       over (slice 9), and the congested-edge check read per-round reports that the router never
       writes.
     - medium
     - Every incremental route keeps the first route's congestion, and the check reads the report
       that the incremental routes rewrite.
     - global route of slice 10, which finishes its three rounds (run record "Top congestion, clock
       balance and the first routed bit-sliced slice")
   * - T18
     - The lane of slice 0 (and of slice 3) feeds the ports beside it and its stage 400 um away, and
       the inverter that synthesis shares between the near ports' slot multiplexers and the far
       branch stands between them: about 1 ns of repeaters on the near port's path, 1,001 endpoints
       at up to -240 ps after placement (top 17).
     - high
     - Open. The core pins are spread over the slice's height, so a port's slots for a token bit
       stand beside the lane's pin for that bit (57 endpoints at -66 ps after the tree of top 18),
       and each core port is mapped on its own, so that no gate serves two ports (run record "The
       top on the changed core port"). The near ports and the stage may still need branches of
       their own from the slice pin.
     - timing of the top after placement and after the tree
   * - T19
     - Slice 10's router markers (1,000 listed), DRC markers (53 judged) and LVS shorts (111) all lie
       where the state SRAM pairs' 10 um pin channels open north and south (x = 40 to 60 um, y = 50
       to 70 and 100 to 120 um); with the narrow fields at the north end of the side pins, their
       wiring meets the SRAMs' data pins there.
     - high
     - The band between the state row and the token rows carries the pipelines' crossing traffic,
       which needs room of its own there, so the state pairs stand one at each end of the middle
       band and the band between them keeps its full height. The side queues' registers stand on
       both sides of state SRAMs 0 and 3.
     - ``signoff run`` of the slice (checks ``routing``, ``drc``, ``lvs``), which slice 17 passes
       (run record "Slice 17: the ECO's clock edits held to the clock slew target")
   * - T20
     - The slice's ECO took 1,025 repaired nets' wires off and could not route them again in its
       three iterations (23,071 markers in the second, against the routing stage's 1,006).
     - medium
     - The ECO locks the cells that its repair leaves alone around legalization, keeps the wires of
       every net whose pins, places and footprints are unchanged, routes with the routing stage's
       iterations, and runs each routing attempt in a session of its own, because after DRT-1231 a
       second attempt in the same session routes as if no wire were kept. It leaves the clock tree
       as routed apart from its clock edits at port registers. It puts delay buffers ahead of early
       ones. Above late ones it removes the tree builder's delay buffers and the route stage's cuts,
       and a register still late moves onto the net that feeds its leaf buffer. Each edit is timed
       before and after on the net that it changes. The net's driver is grown through the clock
       buffer sizes while the driver's own input net stays under the ECO's clock slew target (60 ps
       at SS), less a guard of 6 ps on a net that was routed, and an edit whose net still misses it is
       undone. Registers that
       an earlier round hung on a feed net that is over the target once routed go back below its
       nearest leaf buffer.
     - the slice's ECO stage log, ``signoff run`` of the slice (checks ``routing`` and ``clocks``:
       slice 17 reads 49.0 ps of clock slew at TT and 46.2 ps of port skew at SS, run record "Slice 17: the ECO's clock edits held to the clock slew target")
   * - T21
     - The slices' timing views carry no slew limit on their pins, so electrical repair left core 0's
       bus valid bare into slice 3 (one inverter, 115 fF, 2.7 ns of slew, -459 ps after the tree of
       top 18).
     - high
     - The top's SDC holds every pin, slice pins included, to the cell libraries' default of
       320 ps in every mode, the sign-off modes among them, so a slice input above it fails the
       electrical check.
     - timing and slew of the top after placement, ``signoff run`` (check ``electrical``)
   * - T22
     - Outside ``shift`` the SDC bounded every scan output to the shift period, which also took the
       tck chain's own output delay of 10 ns: ``scan_out[33]`` at -232 ps after the tree (top 18),
       a miss that every sign-off mode but ``shift`` would have read.
     - medium
     - Only the clk chains' outputs take the bound; ``scan_out[32]`` and ``scan_out[33]`` keep their
       clocks' budgets.
     - timing of the top, ``signoff run`` (check ``slack``)
   * - T23
     - Electrical repair estimates every wire with the kit's mean signal layer and put 9,516 wire
       repeaters and 6,368 slew buffers on the top's long nets, all in the side strips, the only rows
       beside the slices. The buses and lanes came down into the strips every 20 to 50 um: the nets
       crossing a cut through slice 1 in the west strip rose from 665 after global placement to 1,788
       after the tree (top 19), against about 790 free vertical tracks there.
     - high
     - Each net with pins spread over more than 0.9 slice heights gets one repeater in each channel
       row that it crosses, before electrical repair, with an x of its own across the side's half and
       the least slack nearest the strip. The ports are placed at a density of 0.68.
     - first global route of the top (run record "Repeaters in the channel rows, and the top's
       first routes after them")
   * - T24
     - A core input arrives 330 ps after the clock of the port budgets' reference register, which at
       the top comes about 115 ps after a port register's, so a path from a core pin has about 450
       ps at SS for its logic, its fanout buffers and its hold padding. The core port put its pin
       terms ahead of its arithmetic: the credit counters added and subtracted after
       ``send_next``, ``out_load`` from ``rsp_ready`` fed the output register's clock gate and the
       head rotation, the head select took ``req_chan`` through ``accept_select``, and the wake
       buffer's push select came after ``wake_free``. 458 of the 495 endpoints that top 33's route
       stage missed start at a core input, and 88 of them miss even without hold buffers (run
       record "Core-input paths at the top"). The worst are ``req_chan`` to ``head_select`` of port
       0 at -127.5 ps and ``rsp_ready`` to ``head_select`` of port 3 at -100.4 ps, through up to
       twelve cells in the synthesized netlist.
     - high
     - Every register that a core pin reaches takes one of several outcomes computed from registers
       alone, and the pins select among them in the last gate levels (the plan's Core port section,
       Pin paths). No clock gate's enable depends on a pin. The head select is a multiplexer of
       three registers. In the synthesized top the deepest path from a core pin to a register is 4
       cells, not counting inverters and buffers.
     - ``scripts/check_pin_depth`` (in ``make ci``), ``signoff run`` (checks bench, mutants,
       coverage), ``+test=conflict`` (every port takes requests while its core holds its responses
       with none open), ``tests/cases/port_head``, equivalence of the old and new port (run record
       "Core port pin paths"), timing of the top after placement (top 45, run record "Slice 16's
       fifth to seventh ECO rounds, and top 45's route stage")
   * - T25
     - A flight net that also feeds logic was held from the first electrical repair and repaired on
       the resistance of M6 and M7. Its branch to the logic runs on the lower layers, so after the
       route a BUFx6f flight repeater drove 17 gates of a core port 100 um away with up to 802 ps
       of slew, and the route stage ended with 222 pins over the limit (top 39).
     - medium
     - Placement and the tree stage hold only the nets between flight repeaters and block pins, and
       repair the others with the rest. Open: the route stage of top 45 still leaves 129 pins over
       the limit, mostly response lanes that a slice pin drives both to flight repeaters and to a
       port's logic.
     - route stages of top 39 (run record "Top 39: the changed core port through global route")
       and top 45 (run record "Slice 16's fifth to seventh ECO rounds, and top 45's route stage")
   * - T26
     - A clock gate is clocked at its region's tree, ahead of the registers behind it, by its own
       delay and its two or three buffer levels. At SS port 6's output gate took its clock 607 ps
       after the edge, and its enable from slice 1's east lane missed setup by 62.0 ps, the worst
       path of top 39's route. Slot gates fed from the lane stages follow at -58.0 ps.
     - high
     - Each clock gate is an LVT gate of drive 4, and a gate with up to 24 registers drives them
       itself, with no tree. The slot and output registers of a core port sit behind three gates of
       22 registers on one enable (run record "Slice 16, the port budgets' reference register, and
       tops 43 and 44").
     - route stage of top 39 (run record "Top 39: the changed core port through global route")


Seventh review
--------------

The register stages on the long flights, the pop latency table, the wake handshake through a stage,
the status and configuration stages, resets and memory BIST across the stages, the bit-sliced pins,
the stage boxes in the channel rows, the routing budget and the clock-tree changes were reviewed from
the requirements, the plan and the interface, after top 15 and slice 8 had been placed. The review
worked a far pair's latency edge by edge, a wake offered every cycle through a stage, resets and a
BIST start across the stages, credits and slots at full rate, and the track count of the busiest
cut. R7-1 was confirmed by a simulation of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - A reset of three cycles whose fall and rise both resolve late in the first synchronizer stage
       is low for two synchronized cycles. Test control clears ``open`` one edge before the ports
       leave reset, but the status stage, which has no reset, still holds the old open level, so
       ``req_ready`` of ports 0, 1, 4 and 5 rises for one cycle and a request is taken during the
       sweep. It returns ERROR after the ports open.
     - medium
     - The ``req_ready`` flop's next value also needs the port's logic reset copy released, so at
       the first edge after the handshake copy releases it stays low, and by the next edge the
       status stage holds the cleared level.
     - ``+test=reset_clk`` (a two-cycle ``rst_n`` while every core holds a request), which fails on
       the RTL without the fix.
   * - R7-2
     - The bit-sliced side pins put the slice's narrow fields (each core's valid, op, channel, slot
       and credit, and the lane's control) at y = 77 to 91 um, level with the state SRAMs (y = 67.7
       to 101.3 um), which block both horizontal layers. The allocator and pipeline 0 read them
       beyond the SRAMs, and slice 8's global route left 33 horizontal edges over, above and below
       state SRAM 1.
     - medium
     - The narrow fields stand at the north end of the band, above the state SRAMs, and the top's
       core control pins follow.
     - global route of slices 8 and 9, with 33 edges over on slice 8 and 18 on slice 9, none beside
       the state SRAMs (run record "Bit-sliced pins and channel stages")
   * - R7-3
     - The routing budget counted up to 200 north nets per side and left 160 tracks for port 3's
       own wiring, figures from before the stages.
     - low
     - Recounted: about 825 wires at the cut through slice 3, which leaves about 380 tracks with
       the present 19.9 um strips.
     - the plan's routing budget
   * - R7-4
     - The throughput section gave a slot lifetime of 11 cycles, while a core with half its traffic
       to far slices holds each slot 12.
     - low
     - The section gives 11 or 12 cycles against 16 slots.
     - ``+test=workload`` (8,000 operations per 1,000 cycles)

Eighth review
-------------

The changed floorplan (110 um slices, 19.9 um strips, a 54 um north strip, the die at 149.84 um by
823.5 um), the shared port cells and the flight nets kept from repair (since taken back) were
reviewed from the requirements and the plan alone, after top 23 had been routed globally. The review recomputed the
slice height, the port regions, the pin counts and tracks, the cut budget, the bumps, the grid's
reach to the slice centres, the pop latency and the flights' lengths on the new outline.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R8-1
     - Four 10 um channel rows and a 54 um north strip over four 184.68 um slices need 832.7 um,
       but the die is 823.5 um. The plan's region table was still the 140 um by 700 um first cut,
       so the row above slice 3, where the clock tree puts slice 3's tap and the delay buffers of
       ports 3 and 7, had no place in it.
     - high
     - The region table now gives the floorplan stage's coordinates. The north strip's 54 um
       include the 10 um row above slice 3, as its 55 um did before, so its own logic has 44 um.
     - floorplan stage of top 23 (run record "Narrower slices")
   * - R8-2
     - At 823.5 um by 149.84 um the outline is 5.50:1, at the plan's ceiling, against the
       requirements' "about 5:1".
     - medium
     - The outline is not frozen. The plan allows 4.5:1 to 5.5:1 until RTL freeze, where the
       outline and its ratio must be accepted with the limits.
     - outline entry of the limits at RTL freeze (open)
   * - R8-3
     - The plan put ``clk`` at y = 353.6 um, inside slice 1 and port 1's pin band on the new
       outline.
     - medium
     - The floorplan places the pin by query at the middle of the channel between slices 1 and 2
       (385.4 um), and the plan now says so.
     - floorplan stage of top 23
   * - R8-4
     - Rows of bumps at y = 0 to 800 um all lie over the die: 51 bumps, 26 VDD and 25 VSS, not 48.
     - medium
     - The bump table, the grid document and the top's IR sources now have the row at 800 um.
     - bump table (generated), IR of the top (not run)
   * - R8-5
     - At a cut through slice 1, 624 bus and lane wires of a side meet 477 tracks of M7 over the
       slice half at 70%, so at least 147 run in the strip, and each then turns twice at every
       channel row it crosses: 294 horizontal runs at the row's end against 211 tracks of M4 and M6
       at 70%.
     - medium
     - Half of each channel's repeaters, those of the nets with the least slack, stand in the
       strips' part of the rows, so that those flights turn in no channel row, and the flight nets
       are repaired on M6 and M7. The strips beside the cells of ports 1 and 2 also carry the
       ports' own wiring (600 to 650 nets at a cut), so at most 300 repeaters stand in a channel
       side's strip part, and 5% of M5 to M7 is held back for the detailed router. The top's global
       route leaves no overflow. Open: the detailed route.
     - global routes of tops 25 to 28 (run record "Slice 14 through sign-off, and the top's flight
       nets") and 31 to 33 (run record "The top's global route without overflow")
   * - R8-6
     - Flights with logic at an end grow to about 395 um (slice 0's wake to its stage, port 0's
       wake ready to its stage, the status and configuration stages to the north strip), over two
       slice heights (369 um).
     - medium
     - None. At the unrepaired global route's estimate of top 23, the flights into the slice wake,
       wake, status, configuration and lane stages meet by +40.9 to +263.6 ps. From the stages, the
       wake stages miss by 14.4 ps and the lane stages by 67.5 ps on their way to the ports, which
       global route's repair must take.
     - global route of top 23 (run record "Narrower slices")
   * - R8-7
     - Nets kept from repair have no slew repair; the longest, 189 um of M7 and up to 55 um of M6
       from a BUFx6f repeater, has about 55 ps of wire delay.
     - low
     - Confirmed (949 ps of slew on the kept nets of top 24 at the global route's estimate). Flight
       nets are not kept from repair but repaired on their own layers, M6 and M7.
     - electrical report of top 24 after global route
   * - R8-8
     - The token row read 110.08 um with a 7.2 um gap between the pairs.
     - low
     - The gap is 7.16 um, which the floorplan derives from the width, so the row is 110.04 um.
     - floorplan stage of slice 14
   * - R8-9
     - A stage box "sized for half its registers' area" cannot hold them.
     - low
     - Wording. The box is twice its registers' area (``stage_density`` 0.5).
     - global placement of top 23
   * - R8-10
     - The shared-cell rule does not cover a cell driven from a stage and breaks ties by order.
     - low
     - Open. Stage-driven shared cells stay free. A tie goes to the port found first, which is
       repeatable.
     - placement of the top
   * - R8-11
     - Several derived figures were stale: slice pitch, segment length and delay, spine length,
       side pin density.
     - low
     - Updated in the plan (slice pitch 194.95 um, 195 um segments with about 24 ps of wire delay,
       spine wires up to about 98 um, 2.2 side pins per um).
     - plan text
