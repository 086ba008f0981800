Jesi-QM implementation plan
===========================

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking push and pop for eight cores at up to
eight operations a cycle, and wakes threads that blocked. The top level ``qm_top`` holds the core
ports, the request buses and response lanes, the wake queues, the APB slave, the TAP and the test
control. It places the hardened partition ``qm_slice`` four times (``u_slice0`` to ``u_slice3``),
and each slice owns 512 channels with their tokens. The block is built in ASAP7 at 1,066.67 MHz.

This plan specifies the implementation. What is seen at the ports and registers is specified in the
Jesi-QM interface and is not repeated here. Every figure below is either derived here from the kit
data and the register widths or is a planned value. The kit's SRAM models are abstract and typical
only, so figures that rest on them are estimates. Measured figures are kept in the run records.

Block overview
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``qm_slice``
     - ``u_slice0`` to ``u_slice3``
     - Four channel-state SRAMs, eight token SRAMs, eight input queues, the allocator, two
       pipelines with forwarding, the 2-by-8 token crossbar, the wake FIFO, one memory BIST engine
   * - ``qm_top``
     - one
     - Eight core ports with reorder buffers, request buses and response lanes, the wake path and
       its two SRAMs, the APB4 slave and its crossing, the TAP, the top BIST engine, test control,
       reset synchronizers

A channel number ``c`` is split as follows:

- slice ``c[1:0]``,
- local channel ``lc = c[10:2]``, the 9-bit number that a slice sees,
- state bank ``c[3:2]`` (``lc[1:0]``),
- row in the state bank ``c[10:4]`` (``lc[8:2]``).

Consecutive channel numbers therefore fall in different slices, and within a slice in different
state banks.

Channel state word
~~~~~~~~~~~~~~~~~~

One row of a 128x64 state SRAM holds one channel.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - enable
   * - 4:1
     - log2 size ``L`` (0 to 11)
   * - 15:5
     - base ``B`` (token address in the slice, ``B mod 2^L = 0``)
   * - 18:16
     - producer core
   * - 21:19
     - consumer core
   * - 33:22
     - head ``H`` (counts modulo 4,096)
   * - 45:34
     - tail ``T`` (counts modulo 4,096)
   * - 46
     - producer waiter ``WP``
   * - 47
     - consumer waiter ``WC``
   * - 62:48
     - zero
   * - 63
     - parity, the XOR of bits 62:0 (inverted when INJECT is set)

The pointers count modulo 4,096, twice the largest ring, so that a full ring (``n = 2^L``) and an
empty one (``n = 0``) differ, with ``n = (T - H) mod 4096``. The all-zero word written by the sweep
has good parity and a cleared enable.

The token slot of pointer ``P`` (``T`` for a push, ``H`` for a pop, low 11 bits) is
``B | ((P ^ skew) & (2^L - 1))`` with ``skew = 2 * state bank``. The base is aligned to the size, so
the OR replaces an adder. The skew only permutes the slots inside a ring. Token bank is
``slot[2:0]`` and the row in the bank is ``slot[10:3]``, so consecutive entries of one ring fall in
consecutive banks.

Slice pipeline
--------------

Each slice has eight request inputs, one per core. A request (op, local channel, token, 4-bit
reorder slot) is registered at the slice edge and enters a FIFO of ``INPUT_QUEUE_DEPTH`` entries for
that core (4 planned, 2 to 8 accepted). The allocator can take the input register directly when the
FIFO is empty. The top sends a request only when it holds a credit for that queue, so a slice input
has no back-pressure across the long buses. Each issued entry returns its credit as a one-cycle pulse
on ``credit_return``.

The slice has two pipelines. Pipe 0 takes the west cores (0 to 3) and the configuration operations,
and pipe 1 takes the east cores (4 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - The allocator picks up to two queue heads (see Allocator).
   * - S1
     - The addressed state bank samples the row.
   * - S2
     - The read word is registered.
   * - S3
     - Select the newest state, check parity, enable and core, test full and empty, advance the
       pointer, set or clear the waiter bits, decide the wake, form the token slot.
   * - S4
     - State write-back of the S3 result, and token SRAM access through the 2-by-8 crossbar, both
       addressed from the S3 registers.
   * - S5
     - Token read data registered.
   * - S6
     - Response lane register.

The S3 update is a loop of one cycle by architecture, so the next operation on a channel sees an
update one cycle later. The loop runs from the S3 registers through the compare with the in-flight
updates, the select, the rule checks, the increment and the full and empty test back into the S3
registers. It starts from the S2 register and not from the SRAM output, so the SRAM clock-to-output
is outside the loop. The channel matches against the in-flight updates are computed a stage early
and registered, which leaves only the select and the update in the loop. At the slow corner the loop
has 0.9375 ns less 28 ps of uncertainty, flop clock-to-output and setup, which we plan as 20 to 24
gate levels.

Forwarding window
~~~~~~~~~~~~~~~~~

The state SRAM gives no write-through. A read and a write of one row at the same edge return the old
word, and a write at edge ``e`` is seen by reads at ``e + 1`` and later.

Take an operation X whose S3 register is loaded at edge ``E``. X read the SRAM at edge ``E - 2``. An
older operation Y on the same channel, whose S3 register was loaded at edge ``F``, writes the SRAM at
``F + 1``. X sees that write only if ``F + 1 <= E - 3``, that is ``F <= E - 4``. The updates that the
read can miss are those with ``F = E - 1``, ``E - 2`` and ``E - 3``. While X is computed, these
operations are in S4, S5 and S6, and their updates are held in the S3 register and in the update
copies of S4 and S5. S3 therefore compares against exactly these three positions of both pipelines
and otherwise takes the SRAM word. A fourth position is not needed. With a write-through SRAM
the oldest one could be dropped.

- The match is on the full local channel.
- Two operations on one channel cannot issue in the same cycle, because they share a state bank. At
  most one pipeline matches in each position, so the select is a priority by age (S4, S5, S6, then
  the SRAM word).
- An operation that returns ERROR writes nothing back and is not a forwarding source. A CONFIG write
  is a source like a push.
- Parity is computed on the SRAM word beside the select. A bad word gives ERROR only when no
  in-flight update is selected.

Token-bank conflicts
~~~~~~~~~~~~~~~~~~~~

Each pipeline accesses one token bank in S4. When both S3 results address the same bank, pipe 0
accesses it in that cycle and pipe 1 in the next. For that next cycle the following hold:

- S0 to S4, so the allocator issues nothing and S3 computes again from the same inputs,
- the three update copies, so no forwarding source moves relative to the operation that uses it,
- the S1 row, which the state SRAM reads again so that S2 can load it one cycle later.

Only pipe 1 accesses the token bank in the hold cycle. Token read data, S5, S6 and the lanes keep
moving. The token that pipe 0 read in the conflict cycle is registered in S5, and each response is
on its lane for one cycle. The repeated state write-back of
the held S3 result writes the same word to the same row, and the repeated S1 read can only see more
write-backs than the first one, which the held copies already cover.

Holding S5, S6 and the lanes as well is wrong. The single-port SRAM output of the older pop changes
with pipe 1's access, so its token is lost, and a held lane register shows one response for two
cycles, which the top takes as two. Holding less than S0 to S4 and the copies is wrong too, because an
update can then leave the window while the operation that needs it repeats S3.

A conflict costs one cycle, since only two accesses compete. A pop cannot read a slot before an older
push to it has written, because the push reaches S4 at least one cycle earlier and the hold keeps
their order.

Allocator
~~~~~~~~~

- A pending configuration operation takes pipe 0, and pipe 1 takes an east head in one of the other
  three state banks. The west heads wait for that cycle.
- Otherwise pipe 0 takes one west head and pipe 1 one east head. Each side keeps a round-robin
  pointer to one of its four cores, and its pick is the first head after that core.
- The two operations must be in different state banks. The side that chooses first grants its pick.
  The other side grants its own pick when that lies in another bank, and otherwise the next head in
  round-robin order that does.
- A side's pointer moves to the granted core only when the side grants its own pick. A pick passed
  over because the other pipe took its bank therefore stays the pick, and it issues at the latest in
  the next cycle in which its side chooses first.
- Nothing issues during a conflict hold, the sweep or a memory BIST, or while more than six wakes
  wait in the wake FIFO, whatever is in flight. Up to ten operations can still write a wake after an
  issue (two in each of S0 to S3 and the two being issued), and they fit in the other ten entries.
- The side that chooses first alternates only in cycles open to core operations, in which issue is
  not stopped and no configuration operation is pending.

A head therefore issues within eight open cycles, at most two for each of the three cores ahead of
it and two for its own turn, whatever the other side issues.

One issue per side matches the single response lane per side, so a lane receives at most one
response a cycle and needs no back-pressure.

Wakes and configuration operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S3 decides a wake when a push clears ``WC`` or a pop clears ``WP``. The wake (target core, local
channel, side) is written into the slice wake FIFO when the S3 result moves on, so a hold does not
write it twice. The FIFO has 16 entries and takes up to two writes a cycle. One wake a cycle leaves
from a register on ``wake_valid`` and ``wake_ready``. Ten entries cover the operations still in
flight when the allocator stops, and the other six absorb bursts.

A configuration operation from the top enters pipe 0 and passes S3 with forwarding like a core
operation. A CONFIG write stores the fields with ``H = T = 0`` and both waiter bits clear, with the
parity inverted when INJECT is set. It sends no wake and no lane response. ``cfg_done`` pulses once
with ``cfg_rdata`` in the layout of the APB register read. The top never sends a STATE write or an
illegal configuration. ``cfg_valid`` is a level, and the slice takes no new request until it has
seen it low.

After ``rst_n`` and after each memory BIST, completed or aborted, the slice writes the all-zero word
to all rows of its four state banks at once, which takes 128 cycles. Its ``ready`` is low from reset
until that sweep ends, and from the rise of ``bist_run`` until the sweep after the march ends. A rise
of ``bist_run`` starts the slice BIST engine, and a fall while the engine is busy aborts it. The slice
is ``idle`` when its input registers and queues are empty, no operation is in S0 to S6, the wake FIFO
is empty and no configuration operation is pending.

Top level
---------

Core port
~~~~~~~~~

Each of the eight core ports is one module.

- A two-entry request buffer sits at the pins. The head entry's flops drive the request bus, and the
  head is sent to slice ``chan[1:0]`` only with a credit for that queue.
- ``req_ready`` is a flop. Its next value is high when, after this edge, the buffer has a free entry,
  fewer than 16 reorder slots are in use, the ports are open and the port's logic reset is released.
  A request that waits for a credit is therefore never overwritten. Ports 0, 1, 4 and 5 take the
  open level from the status stage (see Test control and memory BIST), one edge after the other
  ports.
- ``req_ready``, ``rsp_valid`` and ``wake_valid`` come straight from flops. These three flops reset
  on the port's first copy of the synchronized reset, one edge before the rest of the port, which
  resets on its second copy. A port therefore never takes a transfer while the logic behind it is in
  reset, and no path runs from the reset pin to an output within a cycle.
- The reorder buffer has 16 slots of 66 bits (token and status). Slots are allocated in order when a
  request is accepted, and released in order when the response transfers at the port. A request
  carries its slot number to the slice. Each slot records its slice and is filled when that slice's
  lane for this side carries valid with this core and slot.
- There is one credit counter per slice, starting at ``INPUT_QUEUE_DEPTH``.
- The response flops are loaded straight from the lane when the response is for the head slot and the
  output register is free or being taken, and otherwise from the head slot. The head slot's filled
  flag is a register of its own, and its lane select is a multiplexer of three registers (see Pin
  paths below), all loaded at each edge for the slot that will then be the head. The output
  multiplexers' selects therefore come from registers and not from a 16:1 multiplexer. That they
  always equal the head slot's own is proved by ``tests/cases/port_head``.
- The wake flops are fed from the core's wake queue. Wakes are released as they arrive and are not
  ordered against responses.
- The drain status is a single register, ``empty_q``, high when nothing is buffered, no slot is in
  use and the wake buffer and landing register are empty.

Each side's four cores drive request buses that run the length of the block past all slices, and the
slices' response lanes for that side run back beside them. A lane carries valid, core within the
side, slot, status and token, and is valid for one cycle per response. The top does not push back on
a lane, because the response goes into a slot that was reserved at acceptance. A port takes the lanes
of the slice it faces and of the slices next to it directly, and those of slices two and three away
from a register copy in a channel row, one edge later (see Pop latency). The port itself does not
know which lanes are staged.

Pin paths
^^^^^^^^^

The core's inputs arrive 330 ps after the clock at the port budgets' reference register. At the top
that register's clock comes late (about 864 ps at SS with the late derate) and a port register's
early (about 750 ps with the early derate), so a path from a core pin has about 450 ps at SS. That
time holds its logic, the buffers of its fanout and its hold padding. With an input delay of 0, hold
at FF needs about 40 to 60 ps on every such path, which costs about twice that at SS. A clock gate is
clocked about 130 ps ahead of the registers behind it and needs about 67 ps of setup at SS, so a
gate enable that depends on a core pin misses by about 115 ps. The port therefore keeps two rules
at ``req_valid``, ``req_op``, ``req_chan``, ``req_token``, ``rsp_ready`` and ``wake_ready``:

- A path from one of these pins passes at most about two gate levels before a register, besides the
  buffers of its fanout.
- No clock gate's enable depends on one of them.

``scripts/check_pin_depth``, part of ``make ci``, holds the synthesized top to these rules. It
allows four cells besides inverters and buffers from each of these pins to a register, since the
mapper builds a three-way AND-OR or a slice match of ``req_chan`` from two cells, and it fails on
any clock-gate enable that the pins reach.

Every register that a pin reaches takes one of several outcomes computed from registers alone, one
for each value of the pin terms, and the pins select among them in the last levels. A pin term is
the pin itself or one gate of it, such as ``out_free`` (``!rsp_valid | rsp_ready``). The outcome
wires and the pin terms carry the keep attribute, and the resets are part of the outcomes, because
the mapper otherwise folds a pin back into the arithmetic behind it. The selects are written as
AND-OR terms, because Yosys turns a multiplexer whose other input holds the register into a flop
enable, which it builds from the pin.

.. list-table::
   :header-rows: 1

   * - Pin terms
     - Registers
     - Outcomes
   * - ``req_valid`` and the slice match of ``req_chan[1:0]``
     - ``credit_count``, ``bus_valid_q``
     - a request to this slice, to another slice, no request
   * - ``req_valid``, ``rsp_ready``
     - ``slots_used``, ``ready_q``
     - each of the four pairs
   * - ``req_valid``
     - ``buffer_count``, ``tail_slot``
     - a request, no request
   * - ``req_valid`` with the registered tail slot, ``req_chan[1:0]``
     - ``slot_select``
     - the tail slot loads the decoded channel, every other slot holds
   * - ``req_op``, ``req_chan``, ``req_token``
     - ``head_entry``, ``second_entry``
     - the pins at D, behind gates that open on registers (below)
   * - ``out_free``
     - ``head_slot``, ``head_onehot``, ``filled``, ``head_filled``, ``held_select``,
       ``head_from_accept``, ``rsp_valid_q``, ``rsp_data_q``
     - a free and a busy output register
   * - ``req_chan[1:0]``
     - ``accepted_select``
     - the decoded channel at every edge
   * - ``wake_free`` (``!wake_valid | wake_ready``)
     - ``wake_valid_q``, ``wake_entry_q``, ``behind``, ``behind_count``
     - a free and a busy wake output register

The clock gates open on the register part of their old enables:

- The head entry's gate opens whenever a request at the pins would go to the head (``ready_q`` and
  an empty buffer or a leaving head) or the second entry moves up, and the second entry's whenever a
  request would go there. The entries then take the pins even while ``req_valid`` is low. The buffer
  holds nothing from that entry on, so the value is never sent or moved up, and no bus valid is
  raised while it stands. The slices' input registers load only with a bus valid, so the bus fields
  are free while all four are low.
- The output register's gate opens whenever the head's response is in its slot or on a lane, and
  ``out_free`` selects at D between that response and the register's own value.

The lane select of the head at the next edge is that of a request accepted now when the request
takes the head slot, or takes the next slot while the head moves on. It therefore depends on
``req_valid``, ``req_chan`` and ``rsp_ready`` at once, and its choice is made after the registers:
``accepted_select`` loads the decoded channel at every edge, ``head_from_accept`` records whether
that request's select is the head's, and ``held_select`` holds the select in every other case. The
head select is ``head_from_accept ? accepted_select : held_select``. Its multiplexer stands ahead of
the lane compare and the bypass multiplexer, whose other inputs come from the lanes and arrive
later.

Wake path
~~~~~~~~~

The wake output of each slice goes to the north strip. At most one wake a cycle enters each core's
queue, chosen round robin over the four slices. The router drives ``wake_ready`` from a register and
holds two entries for each of slices 2 and 3, so their wakes cross from the slice's register to the
router's once, and the ready once back. A queue entry is 16 bits, ``{4'b0, side, chan[10:0]}``, with
the slice number restored into the channel.

Slices 0 and 1 stand 380 to 560 um from the router, so their wakes pass a stage in the channel row
between slices 2 and 3. The stage keeps a copy of the router's ready, which drives the slice's
``wake_ready``, and registers a wake when the slice offers it and the copy is high. The router sees
the wake one cycle after that take, and its ready reaches the slice one cycle late. For these two
slices it therefore holds four entries and raises ready only if the entries held after this edge,
the ready of this cycle and of the cycle before, and one more take fit in four. A slice that offers
a wake every cycle still hands one over each cycle, and the four entries never overflow.

SRAM 0 stores the wakes of cores 0 to 3 and SRAM 1 those of cores 4 to 7. Each row holds four
consecutive entries of one core, and each core owns 16 rows, which gives the 64 entries per core. A
core at full rate writes one row every four cycles, so four cores fit the single write port, and the
reads divide the same way. A four-entry write buffer and a four-entry read buffer per core sit beside
the SRAM, with a bypass from one to the other while the core's part of the SRAM is empty. Each core's
queue is first in, first out.

A core that stops taking wakes fills its queue. A slice that then holds seven wakes in its FIFO
stops its allocator, and the other slices run on until their own FIFOs hold seven. This cannot
deadlock because the core takes wakes without waiting for any response.

The queues of cores 0 and 4 are about 650 um from their ports, so no combinational path may cross
between store and port twice in one cycle, and no register may take data from both the store and
the core's pins. The store offers its head from a register. An entry taken from it lands in a
register of the port that nothing else loads, and moves on at the next edge into a buffer: the
output register on ``wake_valid``, ``wake_chan`` and ``wake_side`` and the entries behind it. These
take data only from the landing register and from each other, so the placer stands them beside the
core's pins, and ``wake_ready`` only selects among them. Ready to the store comes from the port's
own registers alone: a cycle with ready high counts as a take whether or not the store offered an
entry, and no pop by the core is counted.

Ports 0, 1, 4 and 5 are more than two slice heights from the store, so their wakes pass a stage in
the channel row between slices 2 and 3. The stage's ready copy takes the port's ready and drives the
store, and the stage registers the entry when the store offers it and the copy is high, so only
taken entries travel on to the landing register. The entry register loads through a clock gate of
its own, so that the store's entry reaches it directly and no multiplexer stands between the stage
and the store. Ready is high in a cycle only if the entries held
(buffer and landing register), the takes still in flight and the take of this cycle fit in the
buffer:

.. list-table::
   :header-rows: 1

   * - Ports
     - Stage
     - Takes counted in flight
     - Buffer (entries)
     - Edges from the store's offer to the pins
   * - 2, 3, 6, 7
     - none
     - ready of this cycle
     - 4
     - 2
   * - 0, 1, 4, 5
     - channel row between slices 2 and 3
     - ready of this cycle and of the two before
     - 6
     - 3

The buffer therefore never overflows, and a core that takes every wake still gets one a cycle. The
landing register and the buffer count in the port's drain status, so a memory BIST waits for them
too. A wake in a stage shows in no drain flag for up to four cycles, which the drain of test control
allows for.

APB crossing
~~~~~~~~~~~~

The APB4 slave runs on ``pclk``. It decodes the address and answers ID, STATUS and any access
with an error in the first access cycle. A channel access crosses to ``clk`` by a four-phase request
and acknowledge, each through ``qm_sync``, with address and data held stable while either is high.
The ``clk`` side routes it to slice ``chan[1:0]`` as a configuration operation, waits for
``cfg_done`` and raises the acknowledge with the read data.

One configuration bus (``cfg_write``, ``cfg_word``, ``cfg_chan``, ``cfg_wdata``) serves all four
slices, with a ``cfg_valid`` for each. Slices 0 and 1 stand 380 to 560 um from the bridge in the
north strip, so their ``cfg_valid`` and the bus pass registers in the channel row between slices 1
and 2, and their ``cfg_done`` and read data come back through the same row, where ``cfg_done``
selects between the two read words. The read data of slices 2 and 3 joins that of the stage on its
way north, so one 27-bit read bus and the four done bits land in registers of the bridge, one edge
later together. Bits 31:27 of a read word are 0 by the register layout and are not passed.
``cfg_valid`` stays high for that edge, which starts nothing, since a slice takes no new operation
until it has seen ``cfg_valid`` low.

The request takes two ``clk`` edges to synchronize, about ten ``clk`` cycles in the slice and back
(two more for slices 0 and 1), and two ``pclk`` edges for the acknowledge, so ``apb_pready`` rises
3 to 5 ``pclk`` cycles into the access. Channel accesses wait while the ports are closed. The
STATUS bits come from ``clk`` through ``qm_sync``.

Test control and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports open only after the post-reset sweep of all four slices has ended, and outside a memory
BIST. The TAP's RUN bit reaches ``clk`` through ``qm_sync``. A start is taken only when the control is
armed, which ``rst_n`` clears and which is set once the synchronized RUN has been seen low, so a RUN
left at 1 across a reset starts nothing. A start then runs as follows:

#. All ``req_ready`` outputs drop and APB channel accesses wait.
#. The control waits until no core port has a request buffered or a slot in use, all slices are idle
   and the wake queues are empty.
#. ``bist_run`` rises to all slices and the top engine starts. Each engine runs March C- (10
   operations per word) over seven data backgrounds through both ports of each 1R1W macro. The
   256-word token SRAMs set the length at 10 x 256 x 7 = 17,920 cycles, about 16.8 us.
#. When all engines have stopped, ``bist_run`` falls and each slice sweeps its state banks.
#. The ports open when all slices show ``ready``.

If the synchronized RUN falls while the engines are busy, they are aborted, and steps 4 and 5 follow.
STATUS and the TAP show busy, done (all engines completed) and fail (any engine failed). The drain
keeps in-flight operations from reading march data, and the sweep removes data backgrounds that
would pass the parity check and make a channel look enabled.

The status of the slices and ports reaches test control in stages. Registers in the channel row
between slices 1 and 2 combine that of slices 0 and 1 and of ports 0, 1, 4 and 5:

- ready, high when both slices are ready,
- quiet, high when both slices are idle and the four ports empty,
- BIST busy of both and BIST busy of either,
- done of both and fail of either.

On its way north this joins the status of slices 2 and 3 and of ports 2, 3, 6 and 7, and test control
registers the result before it uses it. The open level and ``bist_run`` pass the same row on their
way to ports 0, 1, 4 and 5 and to slices 0 and 1, one edge after the others. The start waits for the
top engine and the combined busy of all slices, and the stop for neither to be busy. The drain of
step 2 must hold for eight cycles in a row. A port beside slice 0 or 1 can still take a request two
edges after ``open`` falls and shows it in the landed status three edges later, and a wake between
the store and a port's landing register shows in no flag for up to four cycles.

The seven backgrounds are solid 0, then 0x5555..., 0x3333..., 0x0F0F..., 0x00FF..., 0x0000FFFF...
and 0x00000000FFFFFFFF, which is log2(64) + 1 for a 64-bit word. The march detects stuck cells,
failed transitions, cells coupled within and across words, and address faults that select no cell,
the wrong cell or several, in the fault models of "Samočinný test ALU za provozu" (master's thesis,
Brno University of Technology, 2010), section 2.3.3.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. IDCODE (4'b0001, value 0x0514_D001)
is selected in Test-Logic-Reset, MBIST is 4'b1000 and any other code selects BYPASS. The MBIST data
register captures ``{fail, done, busy, run}`` and takes RUN from bit 0 at Update-DR. The controller
state, the instruction register, RUN and the ``tdo`` flop use the kit's asynchronous-reset flop
(``DFFASRHQNx1_ASAP7_75t_R``), cleared by ``trst_n``, because the standard requires the reset to
work with ``tck`` stopped. ``tdo`` changes on the falling edge of ``tck``, so ``tdo`` stays 0 from
``trst_n`` until the first falling edge in Shift-IR or Shift-DR.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Drives
   * - ``rst_n``
     - ``qm_reset_sync`` on ``clk``
     - through a copy register beside each group: the handshake flops of each core port, each
       slice's ``rst_n`` input, and, through a second register, the logic of each core port and
       the rest of the ``clk`` logic of the top
   * - ``preset_n``
     - ``qm_reset_sync`` on ``pclk``
     - the APB slave, the ``pclk`` side of the crossing and the gating of ``apb_pready`` and
       ``apb_pslverr``
   * - ``trst_n``
     - none
     - the TAP, asynchronously

Each synchronizer is two plain flops, so both assertion and release are synchronous and the reset
can be distributed over a full cycle. The ``clk`` synchronizer stands at mid-height beside the clock
trunk, and each copy register beside the logic that it resets, so every reset wire that crosses the
die runs between two registers. Each slice registers its ``rst_n`` input once before its own tree,
so the slices and the top's logic enter reset on the same edge. An asynchronously asserted reset
that gated the port outputs within the cycle would need 1.35 ns from the pin to the far core ports,
against 0.61 ns (run record "First placement of the top and the reset change"). The minimum reset
length of three cycles
covers the two synchronizer stages. When both edges of such a reset resolve late in the first stage,
the synchronized reset is low for two cycles only. The status stage then still holds the open level
at the first edge after the handshake flops leave reset, while the port's logic copy is still low.
The next value of ``req_ready`` therefore also requires the logic copy to be released. With ``test_mode`` high the synchronizer passes its reset input
straight through, so that scan test controls the resets. After ``rst_n`` rises, the synchronizer,
the registers after it, the 128-cycle sweep and the status stage keep the ``req_ready`` outputs
low for about 137 cycles, which the four-state run of ``scripts/x_check`` reads on the RTL.

Protocol models
---------------

We check the wake protocol and the slice pipeline with two Murphi models, ``model/murphi/qm_messages.m``
and ``model/murphi/qm_pipeline.m``, run by ``make model`` outside CI (rumur, one thread, C compiled
with -O2 -mcx16). Each also runs in a variant with the earlier rule, which must fail.

The message model has one channel of one token, a producer core and a consumer core with two
threads each, a wake queue of one entry per core with back-pressure into issue, and wakes that can
overtake responses. A message that a state does not expect is an error. It checks that only the
producer pushes and only the consumer pops, that every token is popped once and in order, that
responses keep each core's order, and that every run can finish with no thread asleep beside a token
or a free slot. With wakes released at once and a core that remembers a wake that arrives before its
BLOCKED response, it finds no error in 48,656 states. Holding a wake until the responses it found
outstanding are delivered deadlocks as soon as a core has more requests outstanding than its wake
queue has entries. A core that parks a thread on a late BLOCKED response leaves it asleep.

The pipeline model runs both pipelines cycle by cycle with S0 to S6, a state SRAM without
write-through, forwarding from S4, S5 and S6 and two single-port token banks, for two channels in
different state banks with rings of two. It checks that every operation gets exactly one response,
that a pop returns the token of its push, and that no pointer update is lost or repeated. With S0 to
S4 and the forwarding copies held on a conflict, it finds no error in 3,187,856 states. Holding every
stage and lane repeats a response and loses a pop's token. Without the S6 forwarding copy, a push
followed by a push on the same channel three cycles later uses a stale state word.

The pipeline model holds at most three operations in flight, since four do not finish in five
minutes. It leaves out waiter bits, try forms, ERROR, configuration operations, parity and the input
queues. The four-operation case of DR-2 is therefore covered by ``+test=conflict`` only.

What the models decide:

- The message model lumps the slice wake FIFO and the top's wake queue into one queue per core, and
  issues nothing while any wake queue is full. A wake that finds no thread waiting is dropped, since
  it can follow a retry that already succeeded.
- A wake resumes every sleeping thread of that side and marks every thread still waiting. A marked
  thread that gets BLOCKED retries at once.
- On a conflict, pipe 0's operation moves on to S5 at once and neither accesses the bank again nor
  enters S5 twice, while its update copy stays a forwarding source. The held S4 operations write back
  the same word again, which changes nothing.
- A token bank's output is defined only in the cycle after its read.

The counterexamples of the failing variants are cases of ``+test=blocking`` (a wake held behind
responses, a wake taken before its BLOCKED response) and ``+test=conflict`` (a conflict while an
older push's response is in S6, and a pop whose token the held S5 would miss).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit cell
     - Size (um)
     - Ports
     - Count
     - Power, accessed every cycle
   * - channel state
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W
     - 4 per slice, 16
     - 2.0 mW
   * - tokens
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - single port
     - 8 per slice, 32
     - 1.5 mW
   * - wake queues
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1R1W
     - 2 at the top
     - 1.2 mW

In the kit's Liberty all three have a clock-to-output of 0.218 ns and a setup and hold of 0.05 ns at
a single typical corner. Sign-off derates typical-only instances by 10%, so we plan with 0.24 ns. The
signal pins are on M4 along the macro's west edge in R0, and the macros block M1 to M4. The macros of
one slice cover 8 x 702.2 + 4 x 280.9 = 6,741 um².

Each macro sits behind a ``qm_sram_*`` wrapper that holds the BIST multiplexer. The simulation
models of the three macros are written here, because the kit's model ORs a written word into the
old one instead of replacing it. Clock gates (``qm_clock_gate``, mapped to ``ICGx1_ASAP7_75t_R``,
which the clock-tree stage of both levels replaces with ``ICGx4_ASAP7_75t_L``) and synchronizers
(``qm_sync``, ``qm_reset_sync``) have wrappers too.

Clocks and modes
----------------

``clk`` is one eighth of the 8,533.33 MT/s LPDDR5X rate, 1,066.67 MHz, so we constrain 0.9375 ns and
not the rounded 0.938 ns. ``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - ``scan_en``, ``test_mode``
     - Use
   * - ``func``
     - 0.9375 ns
     - 10 ns
     - 40 ns
     - 0, 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - 10 ns
     - 1, 1
     - scan shift
   * - ``bist``
     - 0.9375 ns
     - 10 ns
     - 40 ns
     - 0, 0
     - memory BIST at ``clk``

Setup uncertainty is 28 ps and hold uncertainty 8 ps in all modes. Setup is checked at SS (0.63 V,
100 C) and hold at SS and FF (0.77 V, 0 C), both with 5% on-chip variation.

Single-bit crossings go through ``qm_sync``. Multi-bit data crosses only under the APB handshake,
which holds it stable. The crossings are the APB request and acknowledge and the STATUS
bits between ``clk`` and ``pclk``, and RUN and the BIST status between ``tck`` and ``clk``.

A register group of 16 bits or more with an enable has a ``qm_clock_gate``, whose test enable is
``scan_en``.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge in the channel between slices 1 and 2, the middle of the slice
stack. The top's tree is built as a structure, and the tree builder only adds the leaves:

- A root buffer at the pin drives a trunk buffer at the middle of that channel, which feeds a tap in
  each side strip at the same height, so that both strips start at one delay.
- A spine in each strip runs north and south from that tap, with a tap in every channel row (below
  slice 1, between slices 1 and 2, between 2 and 3, and below the north strip) and a repeater level
  with each slice's middle, so that no spine wire is longer than about 98 um. A 195 um wire of M7
  alone would give its far tap more than 60 ps of slew.
- Each core port's region has a root buffer at its middle, beside the spine repeater that feeds it.
  Each channel row has a root at its middle, fed from the west tap of that row, for the reset
  copies and any other register placed there, and the north strip has a root at its middle, fed
  from the top of the west spine.
- Every sink of the clock pin moves to a root: a port's registers and clock gates to its region's
  root, any other sink to the nearest channel or north root. The tree builder then builds each
  root's tree, the tree behind each clock gate of more than 24 registers from the gate's output,
  and the trees of ``pclk`` and ``tck`` in the north strip. A gate of up to 24 registers drives
  them itself.
- Each slice's clock pin, at the middle of its north edge, is fed by a buffer beside it from the
  west tap in the channel above it.

Trunk, spine and roots stand in the channel rows or at the regions' middles, so no branch buffer
stands across a slice from its leaves. The top's registers and the slices' registers must then meet
at one mean arrival: for a slice that is its pin's arrival plus the mean clock arrival of its
registers behind the pin, which the view script writes beside the slow corner's timing view
(``qm_slice_SS.arrival``), since the slice's port budgets count from that mean. The pin's arrival
is taken midway between early and late, as the regions' registers are. The latest of the regions and slices that carry no delay buffer sets
the target, and every other one takes as many delay buffers in front of its root or feed as its
lead needs, until each is within 8 ps. Each pass measures a chain's delay per buffer from the pass
before, and a chain that overshoots loses buffers from its front, so that no pass raises the
target. The global route stage balances the tree again on the routed clock wires, which spread the
regions' means well beyond the tree stage's estimate.

A port's delay buffers stand beside the spine in the channel row above its slice, which the regions
leave free, and every other root's or feed's beside it. Stacked at a port's root, in the middle of
its region, they would be spread along the strip by legalization and leave the port later than the
balance measured, so each pass also measures them after legalization. The first buffer of a port's
chain drives the wire back to the root at the slice's middle. It is a root buffer, because a delay
buffer is too weak for that wire, and later delay buffers join the chain ahead of it. The clock
slew repair that follows the tree grows drivers and cuts nets, which moves the port regions' means
apart, so the balance runs once more after it. The port budgets count from the registers' mean
arrival, which this balance sets.

The sign-off bar for a clock pin on this kit is 60 ps of slew at TT. Every pin of the tree is held to
55 ps at SS while it is built, so the placed tree also meets 60 ps at SS, with room for the routed
wires. ``scripts/check_clock_tree`` judges every pin of the tree at TT in every mode and reports the
SS and FF figures beside it. The tree builder leaves the design's slew limit
aside on its upper nets, so a net that misses it after its driver has grown to the largest buffer is
cut in two halves, each with a buffer of its own, and every sink of that net gains the same level.
Leaves hold at most 12 sinks within 25 um.

Left to itself, the tree builder gives the SRAMs a tree of their own, clocked well ahead of the
registers they exchange data with. Their clock pins are therefore taken off the net before the tree
is built. Each SRAM then gets a leaf buffer of its own beside its clock pins, driven from the net
above the nearest register leaf, so that it stands at the registers' depth of the tree. Only leaves
reached from the free-running clock through buffers count, never one behind a clock gate, since an
SRAM must be clocked in every cycle of a memory BIST. The
reset synchronizer on ``clk`` is held in a small region beside the trunk, since its output must reach
the handshake flops of every core port within a cycle.

The chains are stitched by location before the tree exists. Once it is built, each chain keeps its
registers but visits them from the latest clock arrival to the earliest. Most links then run from a
register to one clocked no later, which needs no hold buffer. Hold repair may use the kit's two
smaller delay cells, which the rest of the flow does not use.

Scan
----

All flip-flops are scan flip-flops with a synchronous reset or none, because ASAP7 has no scan
flip-flop with an asynchronous reset. The flow stitches the chains. In the RTL the top's
``scan_out`` bits are 0 and the slice bits connect to the slices.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Level
     - Flops, derived
   * - 31:0
     - ``clk``
     - top
     - about 12,000, about 375 a chain
   * - 32
     - ``pclk``
     - top
     - about 120
   * - 33
     - ``tck``
     - top
     - about 40
   * - 34 + 16s to 49 + 16s
     - ``clk``
     - slice ``s``
     - about 5,300 at depth 4 (330 a chain), 7,830 at depth 8 (490 a chain)

A chain holds at most 512 flops and does not mix clocks. At the deepest accepted input queues the
slice chains still fit. A full load takes 512 x 10 ns = 5.1 us in ``shift``.

The following flops have an asynchronous reset and stay off the chains:

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Reason
   * - TAP controller state
     - 4
     - IEEE 1149.1 reset by ``trst_n`` with ``tck`` stopped
   * - instruction register, shift and update stages
     - 8
     - as above
   * - RUN
     - 1
     - as above, so that no start survives a TAP reset
   * - ``tdo`` (falling edge of ``tck``)
     - 1
     - as above, so that ``tdo`` is 0 after ``trst_n`` with ``tck`` stopped

Partitions and floorplan
------------------------

The die's long axis runs north-south, and its long edges face the core columns. The outline is set
at RTL freeze from the synthesized area and never grows.

We count utilization as the placed instance area, macros included, over the slice area. A slice
``w`` um wide at 52% needs a height of ``(6,741 + A) / (0.52 x w)`` um, with ``A`` the
standard-cell area. At 21,000 cells and 0.13 to 0.145 um² a cell (a quarter of them scan flops of
0.36 um²), ``A`` is 2,730 to 3,050 um². Until the outline is frozen, the floorplan stage takes the
height from the synthesized area.

The slice is 110 um wide. Its token rows keep their four SRAMs each, with 5 um from the side
edges, 13 um pin channels and 7.16 um between the pairs, and the measured area at 52% gives a height
of 184.95 um (slice 15, run record "Slice 15 and tops 41 and 42 on the changed allocator and TAP").
The strips are 19.9 um, so a port's region of 18.4 um by 184.95 um holds its 1,090 um2
of cells at 32%. A 120 um slice would leave 14.9 um strips, which a core port fills, and the top's
global route then overflows them vertically (45,574 of 69,493 tracks of overflow on M3, M5 and M7,
run record "Narrower slices"). The north strip is 54 um, and the die is 149.84 um by
824.58 um (5.50:1), at the 5.5:1 that the outline may reach until RTL freeze and under the
150 um of three bump columns. The floorplan stage rounds the height up to a whole cell row, which
gives the north strip 54.24 um. The table below gives the regions as the floorplan stage places
them on that slice (tops 41 to 45). The 54 um
of the north strip include the 10 um row above slice 3, which holds the clock tree's tap for slice 3
and the north ends of the flights, so the strip's own logic has 44 um.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west strip
     - 0 to 19.90
     - 0 to 770.34
     - core ports 0 to 3 with reorder buffers and wake outputs
   * - east strip
     - 129.94 to 149.84
     - 0 to 770.34
     - core ports 4 to 7
   * - slice 0
     - 19.90 to 129.94
     - 0.54 to 185.49
     - ``u_slice0``, R0
   * - slice 1
     - 19.90 to 129.94
     - 195.49 to 380.44
     - ``u_slice1``, R0
   * - slice 2
     - 19.90 to 129.94
     - 390.44 to 575.39
     - ``u_slice2``, R0
   * - slice 3
     - 19.90 to 129.94
     - 585.39 to 770.34
     - ``u_slice3``, R0
   * - channels
     - 19.90 to 129.94
     - 185.49 to 195.49, 380.44 to 390.44, 575.39 to 585.39
     - flight repeaters, register stages, clock branches
   * - north strip
     - 0 to 149.84
     - 770.34 to 824.58
     - APB, TAP, test control, top BIST, wake queues and their SRAMs, reset synchronizers

Core ``k`` and core ``k + 4`` face slice ``k``. Each core port is held in a placement region, the
strip beside the slice that its core faces, between its pins and the slice's pins. A port's registers
are found by name, and the combinational cells join the port whose cells alone they share nets with,
which takes in the lane decoders beside the slice pins. A cell that several ports of one side
share, such as a lane bit's inverter that feeds the slots of two ports, then joins the port beside
the slice that it reads or drives, or else the port with most of its neighbours. Left free, such
cells can be placed as far as the far end of the die. The north strip's logic grows alike
from its own registers and stays outside the regions. A port then takes about 1,090 um² of its
3,400 um² region. The regions hold through global placement and are released before repair, whose repeaters
then stand wherever their nets run, and legalization moves each cell only a little. The strip rows
level with the channels stay outside every region, for the flight repeaters of the nets with the
least slack (half of each channel's) and the clock tree's taps.
The register stages on the long flights (see Pop latency) are held in boxes of the channel rows
through global placement, each twice its registers' area and clear of the slices' 1 um
keep-outs: a lane stage at its side's end of its row, the wake stages of ports 0, 1, 4 and 5 at
their side's end of the row between slices 2 and 3, and the shared stages at the middle of their
rows. A stage box takes only the stage's registers and clock gates, since the logic that reads a
stage belongs to the port behind it. Synthesis keeps the stage registers apart from any register
of the same function and names each after its own output, so that the floorplan finds them. The
channels are 10 um wide, below the limit of 12 um. A channel row carries 1,350 to 1,820 flight
repeaters (the buses of both sides). Half of a side's repeaters stand in the strip's part of the
row, and at most 300, since a port's own wiring takes 600 to 650 of the about 1,000 vertical tracks
that cross the strip level with its cells (run record "Slice 14 through sign-off, and the top's
flight nets"). The global router holds back 15% of M2 to M4 for the detailed router and 5% of M5
to M7, which carry only long wires and the turns onto the slices' side pins. With both, the top's
first global route leaves no overflow (run record "The top's global route without overflow").

Slice interior
~~~~~~~~~~~~~~

- The eight token SRAMs form a row of four along the north edge and a row of four along the south
  edge, 5 um from the side edges and 4 um from the north and south edges. The SRAMs block M2 to M4,
  so the 4 um corridor is the only horizontal route between the pin channels of one row. In each row they stand in two pairs whose pins face a 13 um pin
  channel, since the kit puts every pin on the west edge of a macro. The north row uses MY and R0,
  and the south row R180 and MX, so that address and control pins face the middle band. A pair has
  2 x 139 signal pins, and its channel gives 361 M3 and 270 M5 tracks for them. The two pairs of a
  row are 7.16 um apart.
- The four state SRAMs sit in the middle band in two pairs (MY and R0) with 10 um pin channels, one
  pair at each end, each flush with the inner edge of its side's token pair channel. The pipelines
  and the crossbar stand between the pairs, where the band keeps its full 92 um of height for the
  pipelines' crossing traffic. Centred, state SRAMs 1 and 2 would share their columns with four
  token banks and leave 50 um there, which overflows (run record "State SRAM pairs at the ends of
  the middle band").
- The input queues of cores 0 to 3 sit at the west edge and those of cores 4 to 7 at the east edge,
  beside their pins.
- The wake FIFO, the configuration port and the BIST engine sit near the north edge pins.
- The macros have a 2 um keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Edge
     - Layer
     - Count
   * - ``qm_top``
     - core ``k`` ports
     - west for k = 0 to 3, east for 4 to 7, beside the slice that the core faces
     - M4
     - 161 per core
   * - ``qm_top``
     - ``clk``
     - west, y = 385.4 um, the middle of the channel between slices 1 and 2
     - M4
     - 1
   * - ``qm_top``
     - APB, TAP, ``rst_n``, ``pclk``, ``preset_n``, scan
     - north
     - M5
     - about 300
   * - ``qm_slice``
     - request inputs, credits and lane of cores 0 to 3
     - west
     - M4
     - 397
   * - ``qm_slice``
     - the same for cores 4 to 7
     - east
     - M4
     - 397
   * - ``qm_slice``
     - configuration port, control, wake, scan, ``rst_n``, ``clk``
     - north
     - M5
     - 134

The west and east pins of a slice are spread evenly over the whole edge, from 1 um above the
south corner to 1 um below the north corner (3,789 M4 tracks for 397 pins, 2.2 pins a um). A pin in
front of a token row reaches the middle band through the 5 um corridor between the edge and the
SRAM, on M3 and M5, about 100 wires a corridor. The pins take the whole edge because the M6 turns
of a side's buses onto a narrower band would ask more of M6 than the global router offers over a
slice (see Routing budget).

The side pins and the top's core pins are bit-sliced. From south to north a slice edge carries, for
each token bit ``b`` from 0 to 63, ``req_token`` bit ``b`` of its four cores and the lane's token bit
``b``, and then, at the north end of the edge, the narrow fields (each core's
valid, op, channel, slot and credit return, and the lane's valid, core, slot and status). A core's
161 pins follow the same order, token bits 0 to 63 (request and response of each bit together) and
then the control pins, spread over the slice's height less 2 um at each end.
The narrow fields stand at the north end, clear of the state SRAMs, which block both horizontal
layers and would congest the allocator's nets around them (review R7-2).
Bit ``b`` of a request, of its bus and of every lane therefore stands at about one height in the
port and in every slice. A port's slots, its reorder selects and its request buffer for bit ``b``
sit at that height, and only the port's controls (slot enables, lane selects, head and tail) run
along it. Placed by the pin placer, a port would spread its slots over its whole strip and fill
the strip's vertical tracks with its own nets.

The north pins stand over the 7.16 um gap between the two
north pairs and 6 um into each pair's inner SRAM, whose 4 um corridor to the north edge takes their
nets to the gap, so that they reach the middle band without crossing a macro. The slice's M5 straps
run to its north edge, so its pins are placed after the grid and keep 0.1 um clear of every strap.
That leaves about 350 of the 399 M5 tracks over those 19.2 um for the 134 pins, two tracks apart,
since pins on adjacent tracks keep the slice's global route from converging. The floorplan check
fails on any pin that a strap of its layer crosses.

The top's scan ports, the slices' chains among them, stand on the north edge with APB, TAP and the
resets, as the requirements place them.

Routing layers and power
------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Slice
     - Top
   * - M1 to M3
     - alternating
     - 36 nm
     - signals, rails on M1 and M2
     - signals, rails on M1 and M2
   * - M4
     - horizontal
     - 48 nm
     - signals, macro pins
     - signals
   * - M5
     - vertical
     - 48 nm
     - signals, supply straps and supply pins
     - signals, buses in the strips
   * - M6
     - horizontal
     - 64 nm
     - none
     - signals, power straps down to the slice M5 pins
   * - M7
     - vertical
     - 64 nm
     - none
     - buses, power straps (at most 10% of the tracks over the slices)
   * - M8
     - horizontal
     - 80 nm
     - none
     - power only
   * - M9
     - vertical
     - 80 nm
     - none
     - power only

The buses of each side use M7 over that side's half of the slices and M5 and M7 in the side strip,
with repeaters in each channel. Nets between the north strip and the slices route in the strips and
then along the channels to the slices' north edges.

Bumps and grid
~~~~~~~~~~~~~~

Supply enters only at the package bumps over the block. They sit on a 50 um grid from the outline's
lower-left corner. Bump (i, j) at (50i, 50j) um is VDD where i + j is even and VSS where it is odd.
The columns are at x = 0, 50 and 100 um and the rows at y = 0 to 800 um, 51 bumps in all, 26 of
them VDD and 25 VSS. The east edge lies 49.8 um beyond the last column.

- M9 carries a VDD and a VSS strap under each bump column, and each bump lands on the strap of its
  net.
- M8 carries strap pairs under each bump row and midway between them, at a 25 um pitch. The kit
  limits an M8 wire to 2 um width.
- M7 carries a VDD and a VSS strap, each 0.544 um wide, every 16 um over the whole die, which
  covers 6.8% of the M7 tracks over a slice.
- M6 carries strap pairs of 0.288 um every 5.4 um across the slices and channels, which connect to
  the slice M5 straps.
- The slice grid has M1 and M2 rails, M5 straps with the slice supply pins, and M4 to M5 connections
  at the macros.

The specification's limit is 3% per rail at 1.25 times peak power. Static drop scales with current,
so that is 2.4% at peak power. We give 1.8% to the top, from the bumps to the slice M5 pins, and 0.6%
to the slice, from its pins to the cells. At 0.7 V these are 12.6 mV and 4.2 mV. The top takes the
larger share because its current travels up to 50 um on M8 from a bump column and across a slice on
M6 and M7, while inside a slice the M5 straps are a few um apart.

A first cut for M6 over a slice, as an estimate, takes the slice's BIST SRAM power of 20 mW (28.6 mA
at 0.7 V) spread over 18,240 um². M6 is fed at x = 10, 70 and 130 um, so a strap spans 60 um between
feeds. With the kit's M6 resistance of 0.38 ohm per square, straps 1 um wide every 10 um per net
drop 1.57 uA/um² x 10 um x (60 um)² x 0.38 ohm / (8 x 1 um) = 2.7 mV, about a fifth of the top's
share, and use 20% of M6 over the slices. The final widths and pitches are set by the IR analysis at
the measured power.

Peak workloads
~~~~~~~~~~~~~~

Both candidates are measured, and the grid is sized for the one with the larger drop.

- The functional workload is the bench run ``+test=workload``. All eight ports issue one operation a
  cycle, half pushes and half pops, with tokens alternating 0xAAAA_AAAA_AAAA_AAAA and
  0x5555_5555_5555_5555. Its activity is annotated on the routed netlist. SRAM power is scaled from
  the figures above by the access rate. Each token bank is accessed in a quarter of the cycles and
  each state bank is read and written in half of them, which gives 7 mW a slice and 28 mW in all,
  with the wake SRAMs idle.
- The memory BIST workload is the bench run ``+test=bist`` with all 50 macros accessed every cycle,
  82.4 mW of SRAM power (20 mW a slice and 2.4 mW at the top), and the activity of that run for the
  logic.

The BIST workload leads by 54 mW in the SRAMs, while the functional one toggles the logic of all
102,000 cells, so the larger one cannot be named before the measurement. The run records give
both figures and name the workload that sized the grid.

Derived budgets
---------------

Pop latency
~~~~~~~~~~~

Latency counts from the edge that accepts the request to the first edge at which the core samples
``rsp_valid`` high with the token, with no other traffic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - port request buffer
   * - 1
     - slice input register, after the bus flight
   * - 2
     - S0, taking the input register directly while the queue is empty
   * - 3
     - S1, the state SRAM samples the row
   * - 4
     - S2
   * - 5
     - S3
   * - 6
     - S4, the token SRAM samples the address
   * - 7
     - S5
   * - 8
     - S6, the response lane
   * - 9
     - the port output register, directly when the slot is the head, else the reorder slot
   * - 10
     - the core samples the response

That is 10 cycles against the target of 12, with 2 in reserve. The bus flight (edge 0 to 1) and the
lane flight (edge 8 to 9) each have a full cycle. From the kit's RC figures for M7 (12.5 ohm and
0.147 fF per um), a 195 um segment between channel repeaters has 2.4 kohm and 29 fF, about 24 ps of
wire delay. The longest flight, from core 3 beside slice 3 to slice 0, crosses four such segments,
far below the roughly 0.7 ns that the cycle leaves after uncertainty, clock-to-output, setup and
three gate levels at the receiver.

This estimate does not hold for flights with logic at an end. With each port held beside its slice,
the lanes from slices 0 and 3 to the ports at the other end, the wake delivery from the north strip
to ports 0 and 4 and the drain status miss the cycle by up to 420 ps at the top's global route (run
record "Global route of the top on the new floorplan"), because each carries more logic at its ends
than the three gate levels counted here and its repeaters are spaced for slew. We
therefore put a register stage in a channel row on every flight with logic at an end that is longer
than about two slice heights. The slice pitch is 194.95 um, so these are the lanes to ports two
and three slices away, the wake delivery to ports 0, 1, 4 and 5, the wakes of slices 0 and 1, and the
status, control and configuration signals of slices 0 and 1 and of the ports beside them.

A lane two or three slices from its port passes a stage at edge 9, and the port output register
loads at edge 10, so the core samples the token at edge 11. Pop latency in cycles, uncontended:

.. list-table::
   :header-rows: 1

   * - Core
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - 0 and 4
     - 10
     - 10
     - 11
     - 11
   * - 1 and 5
     - 10
     - 10
     - 10
     - 11
   * - 2 and 6
     - 11
     - 10
     - 10
     - 10
   * - 3 and 7
     - 11
     - 11
     - 10
     - 10

The request buses and the credit returns take no stage. Each runs from a register on one side to a
register on the other, with no logic at either end, and the request buses are not among the failing
paths at the top's global route. A stage on a credit return would also lengthen the credit round
trip (see Credits).

Each stage's registers carry a prefix by which the floorplan finds them. Where a stage stands is
chosen so that the flight with logic at its end is the shorter one.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Flops
     - Carries
     - Placed in
   * - ``g_lane_stage[s]``, s = 0 to 3
     - 73 each, and a clock gate
     - west lane of slice s (valid, core, slot, status, token), for the west ports two and three away
     - the west end of a channel row beside the ports it serves: between slices 2 and 3 for
       slices 0 and 1, between slices 0 and 1 for slices 2 and 3
   * - ``g_lane_stage[4 + s]``
     - 73 each, and a clock gate
     - east lane of slice s, for the east ports two and three away
     - the east end of the same rows
   * - ``g_wake_stage[k]``, k = 0, 1, 4, 5
     - 14 each
     - ready copy to the wake store, and the taken entry (valid, side, channel) to port k
     - the channel row between slices 2 and 3, at the end of the port's side
   * - ``g_slice_wake_stage[s]``, s = 0, 1
     - 15 each
     - ready copy to slice s, and its taken wake (valid, core, side, channel) to the router
     - the middle of the channel row between slices 2 and 3
   * - ``status_stage_``
     - 8
     - open to ports 0, 1, 4 and 5, ``bist_run`` to slices 0 and 1, and their combined status north
     - the middle of the channel row between slices 1 and 2, beside slice 1's north pins
   * - ``config_stage_``, ``u_config_stage_gate``, ``u_config_read_gate``
     - 74, and two clock gates
     - ``cfg_valid`` and the configuration bus to slices 0 and 1, their done bits and selected
       read data north
     - the middle of the channel row between slices 1 and 2

With the stages, a flight with logic at an end is at most about 380 um long (the open level to the
far end of port 2's region, and slice 0's wake into its stage), and a register to register flight at
most about 540 um (slice 3's lane into its stage beside ports 0 and 1). No stage register resets.
Each of its sources resets, and a synchronized reset of three cycles leaves the stages empty. A
synchronized reset of two cycles can leave the open level in the status stage for one cycle, which
the core ports mask (see Core port and the review's R7-1). The lane stages of slices 0 and 3 stand
beside the ports they serve, because the flight from a stage in the middle of the die to a port's
slot and head logic misses the cycle by hundreds of picoseconds (run record "Bit-sliced pins and
channel stages").

Between the north strip and the slices, without the stages, the cut through slice 3 would carry
311 signal nets of the slices below it and of the ports' drain status. With the stages, the read data of slices 0 to 2 (96
nets) can go north as one 27-bit bus and their status (15 nets) with the drain status of ports 0 to
2 and 4 to 6 (6 nets) as six combined bits, so the cut carries 227 nets, 84 fewer or about 42 per
side. This holds if the joins with slice 2's read data and status are placed below the cut, which
their wire length favours. The rest are the one configuration bus (43 nets), the slices' wakes (45)
and scan chains (96), which the stages leave as they are.

Reorder slots
~~~~~~~~~~~~~

A slot is taken at edge 0 and released at edge 10, when the response transfers, or at edge 11 for a
pair with a lane stage. ``req_ready`` is computed at that edge with the slot free, so a new request
can take it at the next edge. A slot therefore lives 11 cycles, or 12 through a lane stage, and one
operation a cycle per core keeps 11 to 12 of the 16 slots busy. Responses leave in order, so a core
that sends half of its operations to far slices keeps 12 busy. The four spare slots absorb four
cycles of extra delay per operation (conflict holds, allocator waits, credits) before a core's rate
falls.

Credits
~~~~~~~

A credit is spent at edge 0, when the head is sent. The slice registers the request at edge 1,
issues it and registers the credit pulse at edge 2, and the top registers the pulse at edge 3. The
counter's next value includes that pulse, so a send at edge 4 can use the credit again. The round
trip is 4 cycles for every pair, since neither the request bus nor the credit return has a stage,
and ``D`` credits sustain ``D / 4`` requests a cycle from one core into one slice. Depth 4 gives one
a cycle, depth 2 gives half and depth 8 gives one with four credits spare. In the throughput workload
each core sends to each slice once in four cycles on average, so about one credit per queue is in
use. With a stage on either path, the round trip to a far slice would be 5 cycles, and depth 4
would give a core that sends every request to one far slice only four requests in five cycles.

Routing budget
~~~~~~~~~~~~~~

The buses run north and south, so the budget is set at horizontal cuts, for each side on its own.
At every cut, the wires of a side may fill at most 70% of the derated free tracks of the top's
vertical layers there: M7 over the slice half, and M3, M5 and M7 in the strip, less what the strip's
own logic uses. Free tracks are those that no strap covers, and derated tracks the 85% of them that
global routing offers. The turns from M7 onto the slices' M4 side pins must fit the M6 tracks beside
the pins with the same margin.

.. list-table:: Supply per side at a cut through a slice
   :header-rows: 1

   * - Layer, region
     - Tracks
     - Free
     - Derated
   * - M7 over the 55.0 um slice half (straps 1.09 um every 16 um)
     - 859
     - 801
     - 681
   * - M7 in the 19.9 um strip (two strap pairs)
     - 311
     - 277
     - 235
   * - M5 in the strip (two straps of 0.12 um every 5.4 um)
     - 414
     - 395
     - 336
   * - M3 in the strip
     - 552
     - 552
     - 469
   * - total
     - 2,136
     - 2,025
     - 1,721

.. list-table:: Demand per side
   :header-rows: 1

   * - Group
     - Wires
   * - request buses, 4 x 79 shared wires (op, local channel, token, slot) and the slice valids
     - 332
   * - response lanes, 4 x 73 (valid, core, slot, status, token)
     - 292
   * - nets between the north strip and the slices and ports below the cut, with the stages
     - up to 114
   * - clock tree and top scan chains
     - about 40

At every cut through a slice, 70% of the supply is 1,205 tracks. The busiest cut is the one
through slice 3 below its side pins. With the stages it carries 332 bus and 292 lane wires, 114 nets
to and from the north strip, about 40 of clock and scan, 42 of wake delivery to the three ports
below and about 5 drain, open and reset lines, about 825 in all. That leaves about 380 tracks for
port 3's own vertical wiring there.

The side pins set a second bound that the cut count leaves out. Each of an edge's 397 side pins is
reached by an M6 run from its bus track to the edge at the pin's height, and the global router
offers 3 M6 tracks per 0.57 um gcell (5.3 per um) over a slice (run record "Top congestion, clock
balance and the first routed bit-sliced slice"). The budget therefore needs, at every slice edge,
the M6 runs per um of height within 70% of that supply. The side pins span the whole edge, which
gives 2.2 runs per um, within the bound.

Level with a port's cells, the port's own wiring takes 600 to 650 of the about 1,000 vertical tracks
that the router offers at a cut through the strip after its derating (run record "The top's global
route without overflow"). The strips therefore carry as few flights as the timing allows:

- Every net whose pins span more than 0.9 slice heights gets one flight repeater in each channel
  row that it crosses, placed before electrical repair and spread across the side's half of the
  slices, so that the wires between the channels run over the slices on M7. Left to electrical
  repair, which estimates every wire on the kit's mean signal layer, such nets take a repeater every
  20 to 50 um in the strips, more than twice what the strips can carry (run record "Repeaters in the
  channel rows, and the top's first routes after them").
- The flight nets are repaired on M6 and M7, which carry them, after the other nets on the kit's
  mean layer, so that a repeater does not drive a buffer in the strip.
- Half of each channel's repeaters, those of the nets with the least slack and at most 300 a channel
  side, stand in the strips' part of the rows, so that those flights turn in no channel row. Every
  other flight turns between the strip and the slice half at both of its ends (review R8-5).
- M5 to M7 in the strips carry no standard cell pin, so the router holds back 5% of their tracks
  instead of 15%.

With these, the top's first global route leaves no overflow (run record "The top's global route
without overflow"). The detailed route decides whether 5% is enough.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Flops, derived
     - Main contents
   * - ``qm_slice``
     - 21,000 each
     - about 5,300
     - input registers (640 flops) and queues (2,528 at depth 4), two pipelines (about 1,700),
       wake FIFO (224), crossbar, BIST engine and multiplexers
   * - ``qm_top``
     - 18,000
     - about 13,250
     - reorder buffers (8,448), request buffers (1,248), response registers, wake buffers (about
       1,490), register stages (752), configuration landing registers (31), APB, TAP, BIST, test
       control
   * - block
     - 102,000
     - about 34,450
     - four slices and the top

The estimates are the requirements' figures. The planned sizes in the sign-off limits are 42,000
cells a slice, a ceiling at twice the estimate, and 54,000 at the top, the estimate corrected by the
first full synthesis's count (the 16-slot reorder buffers). Each queue entry changes a slice by 8 x 79 = 632 flops, about
800 cells, so ``INPUT_QUEUE_DEPTH`` is set at the first synthesis to come nearest 21,000. The top's
flops alone take about 12,000 of its 18,000 cells, and the 16-to-1 read multiplexer of one reorder
buffer needs about 1,000 cells, so the top will likely exceed its estimate. The planned size is then
corrected with the synthesized count, and nothing is cut or padded.

The register stages on the long flights add 752 flops, 584 of them in the eight lane copies. The
deeper wake buffers of ports 0, 1, 4 and 5 and the router's extra entries for slices 0 and 1 add
about 150, and the bridge's landing registers shrink from 112 to 31. The top gains about 850 flops
in all. With them the top synthesizes to 61,301 cells, above the planned 54,000 (run record
"Slice 16, the port budgets' reference register, and tops 43 and 44").

Throughput
~~~~~~~~~~

The block sustains eight operations a cycle when all cores issue each cycle and each slice
receives one request from a west core and one from an east core, on channels of different state
banks whose pointers move in step.

- Each port accepts one request a cycle, because a slot lives 11 or 12 cycles against 16 slots and
  a credit returns in 4 cycles against 4 per queue.
- Each slice issues two operations a cycle, one per side, in different state banks. Each of the four
  1R1W state banks then sees at most one read and one write a cycle.
- The two token accesses of a cycle do not meet in one bank. Their slots differ in bits 2:1 because
  their skews differ and their pointers agree in the low three bits, for rings of 8 tokens or more.
- Each side's lane takes one response a cycle, and each port delivers one.

Four slices at two operations give eight a cycle, which the bench run ``+test=workload`` reports as
``FIGURE ops_per_kcycle`` over a steady window of at least 2,000 cycles against the goal of 8,000. A
token-bank conflict, a ring smaller than 8 tokens, a wake-FIFO stop or a core that stalls its
responses costs cycles, and the next step if the measured figure falls short is a posted write
buffer per token bank.
