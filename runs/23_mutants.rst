Surviving mutants
=================

The mutation check of sign-off left six mutants of the top and three of the slice alive, with both
levels above their bars. We followed each of the nine from the logic it changes to the ports of
``qm_top`` and compared that with what the interface and the plan require.

- One (the slice engine's done, slice mutant 11) shows at the ports as DONE in the MBIST register
  and in STATUS before the march can have ended, and after an abort late in the march. The bench
  now checks both, and the mutant is caught.
- Seven change no output of ``qm_top`` under any legal input sequence. Two of them (top mutants 19
  and 96) do change a pin of the block they sit in, but another instance with the same timing, or
  a register that loads only valid entries, keeps the change from the ports.
- One (top mutant 26, wake store 0's read arbiter) can change at most the cycle at which a wake
  reaches one of cores 0 to 3, which the interface leaves free, so no check that the specification
  supports can catch it. We did not settle whether it shows at the ports at all.

The eight stay listed as survivors. The fault test of the memory BIST engines
(``tests/cases/bist``, part of ``make ci``) catches slice mutants 12 and 100 at the engines' own
pins, but it is not a bench of either level, so the mutation check does not count it.

Note that the slice's check applies each mutant to all four slices of the top's bench (sign-off
reports the slice as "tested through a level above, as qm_tb.dut.u_slice0" to ``u_slice3``), while
the top's check mutates one instance.

New checks
----------

Both are in ``+test=bist`` and follow the interface's section on the TAP and memory BIST: the march
takes 17,920 cycles and starts only after the last response and wake of the drain has been taken,
DONE means that the last memory BIST completed, and an abort at any point leaves DONE at 0.

- Every poll of the MBIST register during the full march fails if it captures DONE earlier than
  17,920 cycles after the last response or wake of the drain.
- A second march is aborted half way (8,960 cycles after the poll that sees BUSY). The poll that
  clears RUN must capture BUSY without DONE, and after the ports open the MBIST register must read
  0000 and STATUS must show OPEN alone.

Slice mutant 11 sets each slice engine's done whenever the state march is idle, so with all four
slices mutated DONE rises once the state macros' march of 8,967 cycles and the top engine's of
4,488 cycles have ended, and stays up after a late abort. In the slice's mutation run on 86c7533
every one of the new checks fired::

    ERROR cycle 21940 time 20580000: MBIST register captured DONE at cycle 21684, before the march could end at cycle 30387
    ERROR cycle 49744 time 46660000: MBIST register reads 0111 half way through the march, expected BUSY without DONE
    ERROR cycle 50256 time 47140000: MBIST register reads 0100 after an abort half way through the march, expected 0000
    ERROR cycle 50325 time 47205000: STATUS reads 00000005, expected 00000001 under mask ffffffff
    BENCH FAIL 26 errors

The BIST run grows from 41,111 to 50,514 cycles and from 1.43 s to 1.76 s of simulation (top run on
955141a, slice run on 86c7533), under its watchdog of 60,000 cycles. In that slice run the twelve
runs took 17.8 s together.

How the others were judged
--------------------------

Each verdict below rests on the argument given for it. As a cross-check, a copy of the whole top
with the nine changes behind run-time switches was placed beside the design in a scratch copy of
the bench, outside the repository, and driven by the same inputs. Every output was compared at
every edge of its clock in all twelve runs, data outputs also while their valid is low. A mutant
that sits in one instance was applied to that instance alone, and again to every instance of its
module, to see that the comparison reacts.

- From a zero start (the eight runs without a start option, and the four reset runs again with
  ``+verilator+rand+reset+0``), none of the eight survivors changed any output in any cycle.
- From an all-ones or a random start the two copies differ before the first reset (and, from a
  random start, in data registers without reset), by exactly the same counts with no mutant on.
- A control mutant, test control ending the march without waiting for the slices, differed from
  cycle 17,105 of ``+test=bist``.
- Applied to all four slices, top mutant 19 opens the ports at cycle 12 instead of about 140 in
  every run, and slice mutant 11 changes the MBIST register on ``tdo`` in ``+test=bist``.
- Applied to all eight cores, top mutant 96 adds differences in outputs whose valid is low in the
  random-start runs (``+test=reset_clk`` 333,040 against 310,798 with no mutant on). On core 5
  alone it adds none.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 3
     - ``qm_config_bridge``: ``word_q`` loads at every edge but the start edge
     - equivalent
   * - 19
     - ``u_slice3.u_control.open`` rises in the first cycle of a sweep
     - equivalent at the top's ports, not at slice 3's ``ready``
   * - 21
     - ``qm_test_ctrl``: the march ends without waiting for the top engine
     - equivalent
   * - 26
     - ``u_wake_store0``: bit 0 of the read pointer toggles while no core reads
     - timing of wakes at most, free in the specification
   * - 92
     - ``u_slice3`` pipe 1: the S5 lane fields load in every cycle
     - equivalent
   * - 96
     - ``u_wake_store1``, core 5: a pop while the read buffer is empty
     - equivalent at the ports, not at the store's ``out_entry``

**3.** ``word_q`` only tells the slice whether a channel read returns CONFIG or STATE. A CONFIG
write is stored whatever its value, because the update writes on the write bit alone. The APB
side loads ``cross_word`` no later than the edge that raises ``cross_req``, and the request passes
two flops before the start, so the mutant's ``word_q`` already holds the access's value when it
starts. It can change during an access only when ``cross_word`` changes while the bridge waits for
the slice, and that happens only after ``preset_n`` has abandoned the access and the next access
has loaded its fields while waiting for the crossing (the held CONFIG write followed by a STATE
read in ``+test=reset_apb`` is this case). The abandoned access's read data is never delivered:
the APB side starts its next request only when the synchronized acknowledge and busy are both low,
which the bridge drops at the same edge, and it loads ``apb_prdata`` only while waiting for its own
acknowledge.

**19.** Slice 3's ``open`` drives its ``ready`` and enables its allocator and configuration port.
Nothing reaches slice 3 during a sweep, since requests and channel accesses wait for test
control's open level, which needs the ready of all four slices. The mutant's ready is high
whenever the original's is, and also during the sweep. Slice 2 leaves reset on the same edge and
takes the same ``bist_run`` as slice 3, and a march's length does not depend on data, so slice 2's
``ready`` equals slice 3's original ready at every edge, and the AND of the two is unchanged. The
mutant would
also let a rise of ``bist_run`` start slice 3's engine during a sweep, but ``bist_run`` rises only
after the ports have been open.

**21.** The change matters only in a cycle of the march or of the stop after it in which the top
engine is busy and no slice engine is. The top engine's march takes 4,488 cycles from its start,
the slices' 17,928 cycles from theirs, which come later, and test control enters the march only
once every slice shows busy. On an abort the top engine stops at the next edge, while the slices'
busy comes back through the slice's run register, the engine abort, the engine's busy, the slice's
status register and test control's landing register, four edges or more.

**26.** The read arbiter picks another core first only when two of cores 0 to 3 request a read of
the wake SRAM in the same cycle. Each core's queue keeps its order. A core requests at most once in
six cycles (grant, read, four pops), so every request is still served within four cycles with or
without the mutant. At most the cycle at which a wake reaches one of these cores can change. The
interface gives wakes no latency and no order between cores, so a test that catches this mutant
would have to check the arbiter's order, which the specification does not state. The comparison
found no difference in the twelve runs, nor in two scratch runs in which cores 0 and 1 each held
twelve and then thirty wakes and took them from the same cycle. Whether a tie at the read port ever
reaches the pins, past the ports' wake buffers, was not settled.

**92.** ``token_core``, ``token_slot``, ``token_status`` and ``token_pop`` are read only by the lane
register, which loads through its clock gate only while ``token_valid`` is high. ``token_valid`` is
high only after an edge at which ``tag_valid`` was high, and at that edge both versions load the
same tag fields. The extra loads are never read.

**96.** ``read_valid`` is a thermometer code: reset clears it, an SRAM row sets it to 1111, a pop
shifts it down and a bypass adds one bit at the bottom. With ``read_valid[0]`` low the buffer is
empty, so the extra pop changes no valid bit and shifts only entries that are not valid, and an
entry becomes valid only by being written. ``out_valid`` and every valid entry are unchanged. The
entry offered while ``out_valid`` is low does differ, but core 5's wakes pass the stage in the
channel row, whose entry register loads only when a valid entry is taken.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 11
     - ``u_mbist.done_q`` is set whenever the state march is idle
     - caught by the new checks
   * - 12
     - token SRAM 3: write enable stuck at 1 while the engine is busy
     - equivalent with the sign-off's macro models
   * - 100
     - state march: ``write`` stuck at 1
     - equivalent with the sign-off's macro models

**12 and 100.** During a march every read cycle also writes the data bus. In a read-write element
the bus already holds the value of the write half at the same address, and the macro models return
the old word when a row is read and written at one edge, so the read compares right and the row
ends as before. In the closing read element the read cycle writes the inverted background, which
nothing reads before the next background's first element overwrites it. Mutant 100 also writes the
idle bus value to row 0 of the state macros in every cycle between the end of the state march and
the end of the token march, and the sweep rewrites all 128 rows after the engine stops and before
the ports open. After a memory BIST, every token that a pop returns was written by a push since the
channel's CONFIG write, so the token contents that the march leaves never reach a port.

Both verdicts rest on the macro models returning the old word on a write cycle. The fault test's
models return no read data in a single-port write cycle, and with them mutant 12 makes 106 of the
168 cases fail. The fault test, run on scratch copies of the RTL of 955141a with each change
(Icarus, 168 cases):

.. list-table::
   :header-rows: 1

   * - RTL
     - Passed
     - Failed
     - First message
   * - as committed
     - 168
     - 0
     -
   * - mutant 11
     - 0
     - 168
     - ``BIST ERROR status or command not clear after reset``
   * - mutant 12, every token SRAM
     - 62
     - 106
     - ``BIST MISSED after 259 cycles, errors 0``
   * - mutant 100, the state march
     - 0
     - 168
     - ``BIST ERROR status or command not clear after reset``

Results
-------

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j 2``, default draw:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Bench
     - All modules
     - Control logic
     - Survivors
   * - top
     - 955141a
     - pass
     - 26 of 30
     - 18 of 20
     - 3, 19, 21, 26, 92, 96
   * - top
     - 86c7533
     - pass
     - 26 of 30
     - 18 of 20
     - 3, 19, 21, 26, 92, 96
   * - slice
     - 955141a
     - pass
     - 28 of 30
     - 19 of 20
     - 11, 12, 100
   * - slice
     - 86c7533
     - pass
     - 29 of 30
     - 19 of 20
     - 12, 100

One draw of each slice run was proved equivalent and replaced by the check itself (mutant 21, a
constant in the march's element compare). Between the two slice runs, input queue mutants 20, 22,
26 and 90 went from caught to hung in ``+test=errors`` and 23 from hung to caught; both count as
caught, and that run is unchanged.

Open points
-----------

- The top's draw over all modules stands at its bar (26 of 30). One more survivor from an edit
  elsewhere fails the check.
- Top mutant 26 is the only survivor without an argument that it is equivalent. It stays because
  the most it can change, the order of wakes between cores, is free in the specification.
- The comparison of the two copies was a one-off run outside the repository and is not kept. The
  arguments above are not proofs by a tool.
