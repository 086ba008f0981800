Jesi-QM interface
=================

Jesi-QM holds the ring buffers and pointers of 2,048 stream channels for the eight cores of one
cluster. Each core pushes 64-bit tokens into channels and pops them out through its own core port.
A push to a full ring or a pop from an empty ring returns BLOCKED and, in its blocking form, leaves
a waiter bit so that the core is woken once the channel can make progress. Channels are configured
over APB, and the memories are tested by a memory BIST started from the TAP.

This note specifies what is seen at the ports and registers. Everything below is observable at the
top level (``qm_top``), and a testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1,066.67 MHz (period 0.9375 ns). Every core port and the channel pipelines run on it.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low, asynchronous to ``clk``.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. It may stop while no APB access is in progress.
       The core ports never need it.
   * - ``preset_n``
     - Reset of the APB logic, active low, asynchronous to ``pclk``.
   * - ``tck``
     - TAP clock, 25 MHz, asynchronous to both.
   * - ``trst_n``
     - TAP reset, active low, asynchronous.

All inputs are sampled and all outputs change on the rising edge of their clock, except ``tdo``,
which changes on the falling edge of ``tck``.

Channels
--------

A channel ``c`` (0 to 2,047) belongs to slice ``c[1:0]`` and state bank ``c[3:2]``. Its
configuration holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - enable
     - 1
     - The channel takes operations.
   * - log2size ``L``
     - 4
     - The ring holds ``2^L`` tokens, ``L`` from 0 to 11 (1 to 2,048 tokens).
   * - base ``B``
     - 11
     - First token address of the ring in the slice's 2,048-token memory. ``B`` must be a multiple of ``2^L``.
   * - producer
     - 3
     - The only core that may push.
   * - consumer
     - 3
     - The only core that may pop.

Its state holds a head pointer ``H`` and a tail pointer ``T`` (12 bits each, counting modulo 4,096),
a producer waiter bit ``WP`` and a consumer waiter bit ``WC``. The ring holds
``n = (T - H) mod 4096`` tokens. It is empty when ``n = 0`` and full when ``n = 2^L``.

Rings of channels in one slice share that slice's token memory. Software keeps the rings of a
slice apart. Rings that overlap corrupt each other's tokens, and that is not an error the block
detects.

Operations
----------

.. list-table::
   :header-rows: 1

   * - ``op``
     - Operation
   * - 0
     - push
   * - 1
     - pop
   * - 2
     - try-push
   * - 3
     - try-pop

.. list-table::
   :header-rows: 1

   * - ``status``
     - Name
   * - 0
     - OK
   * - 1
     - BLOCKED
   * - 2
     - ERROR
   * - 3
     - never returned

An operation from core ``k`` on channel ``c`` is decided by the first rule that applies:

#. The channel's stored state fails its parity check: ERROR.
#. The channel is disabled: ERROR.
#. A push or try-push from a core other than the producer, or a pop or try-pop from a core other
   than the consumer: ERROR.
#. Push or try-push to a ring that is not full: the token is stored, ``T`` advances, OK.
   If ``WC`` is set, it is cleared and a wake goes to the consumer core with side 1.
#. Push to a full ring: ``WP`` is set, BLOCKED. Try-push to a full ring: BLOCKED, no change.
#. Pop or try-pop from a ring that is not empty: the oldest token is returned, ``H`` advances, OK.
   If ``WP`` is set, it is cleared and a wake goes to the producer core with side 0.
#. Pop from an empty ring: ``WC`` is set, BLOCKED. Try-pop from an empty ring: BLOCKED, no change.

ERROR changes nothing. The response token is the popped token for a pop or try-pop that returns OK,
and 0 otherwise. Every accepted request gets exactly one response.

An operation takes effect at one edge between the edge that accepts it and the first edge at which
its response is offered. Operations on one channel take effect one at a time, in a single order.
Each sees the state that all operations before it in that order left, including an operation
accepted on the previous cycle (a pointer update is seen by the next operation on that channel one
cycle later). Requests of one core to channels of one slice take effect in the order that core
issued them. Requests to different slices, and requests of different cores, take effect in a free
order, and responses still return in request order. For example, core 0 can push to a channel of slice 1 and then try-pop a
channel of slice 2, and the try-pop can take effect first. For example, when core 1 pushes and core 2 pops an empty channel in the same cycle, either
the push comes first (push OK, pop OK with that token, no wake) or the pop does (pop BLOCKED with
``WC`` set, then push OK and a wake to core 2). A testbench must accept both.

Core ports
----------

Each core ``k`` (0 to 7) has three valid/ready channels. A transfer takes place on a rising edge of
``clk`` where valid and ready are both high. Once valid is high, it and its payload stay unchanged
until the transfer. Ready may change at any edge and does not depend on valid in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core<k>_req_valid``
     - in
     - 1
     - Request offered.
   * - ``core<k>_req_ready``
     - out
     - 1
     - Request taken. Driven from a flop.
   * - ``core<k>_req_op``
     - in
     - 2
     - Operation.
   * - ``core<k>_req_chan``
     - in
     - 11
     - Channel.
   * - ``core<k>_req_token``
     - in
     - 64
     - Token to push. Ignored for pops.
   * - ``core<k>_rsp_valid``
     - out
     - 1
     - Response offered.
   * - ``core<k>_rsp_ready``
     - in
     - 1
     - Response taken.
   * - ``core<k>_rsp_token``
     - out
     - 64
     - Popped token, else 0.
   * - ``core<k>_rsp_status``
     - out
     - 2
     - OK, BLOCKED or ERROR.
   * - ``core<k>_wake_valid``
     - out
     - 1
     - Wake offered.
   * - ``core<k>_wake_ready``
     - in
     - 1
     - Wake taken.
   * - ``core<k>_wake_chan``
     - out
     - 11
     - Channel whose waiter bit was cleared.
   * - ``core<k>_wake_side``
     - out
     - 1
     - 0 for the producer side (a push may now succeed), 1 for the consumer side (a pop may now succeed).

Responses return to each core in the order of its requests. A core can hold ``rsp_ready`` low for
as long as it likes. It then stalls its own responses and, once its 16 outstanding requests are
used up, its own requests, and no other core's traffic.

A core must take wakes without waiting for any response or request of its own. Once its wake queue
is full, a core that holds ``wake_ready`` low can stop every slice that has a wake for it (see
Wakes). A core that holds ``rsp_ready`` low also delays a memory BIST, which waits for every
response to be delivered.

Wakes
-----

A wake is sent when an operation clears a waiter bit, and it goes to the core named in the
channel's configuration for that side. Sending the wake clears the bit, so one wake answers every
blocked operation of that core on that channel and side. A wake resumes every thread of that core
that is blocked on that channel and side. The resumed threads retry their operations, and a thread
that loses the race blocks again and sets the bit again, so no thread is left sleeping with a token
or a free slot in its channel.

Each core has a wake queue of 64 entries at the top level. Each slice has a wake queue of 16 entries
shared by all cores, and stops issuing while more than six wakes wait in it, because the operations
in flight can still add ten. A core that holds ``wake_ready`` low fills its own queue first. A slice
whose queue then holds seven waiting wakes stops alone, and the other slices keep running until their
own queues hold seven.

Wakes are released as they arrive at the core port and are not ordered against responses. A wake
can therefore reach the core before the BLOCKED response of the operation that set the waiter bit.
A core that receives a wake for a channel and side on which it still has an operation outstanding
must remember it, and retry that operation when its BLOCKED response arrives. Wakes to one core from
one slice keep their order. Wakes from different slices are in a free order.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - Operations per cycle
     - 8
     - All eight cores issue every cycle, each slice receives one request from a core of 0 to 3 and
       one from a core of 4 to 7 each cycle, on channels of different state banks whose pointers move
       in step.
   * - Pop latency
     - 10 or 11 cycles, at most 12
     - For a pop or try-pop that returns a token, from the edge that accepts the request to the first
       edge at which the core samples ``rsp_valid`` high with the token, with no other traffic and
       ``rsp_ready`` high. It is 11 cycles when the channel's slice ``s`` is two or more slices from
       the one that core ``k`` faces (``|s - k mod 4| >= 2``), and 10 cycles otherwise.
   * - Outstanding requests
     - 16 per core
     - ``req_ready`` stays low while a core has 16 requests without a delivered response.
   * - Wait at the head of a slice input queue
     - at most 8 open cycles
     - A request at the head of its core's input queue in a slice issues within eight cycles in which
       that slice is open to core operations, whatever the other cores issue. A cycle is open when
       it has no configuration access, no token-bank hold and no stop by the slice's wake queue.
       The bound is proved on the allocator alone (``tests/cases/allocator_bound``), and it is
       tight.

Each slice keeps its tokens in eight single-port banks. The token of pointer ``P`` (``T`` for a
push, ``H`` for a pop) of channel ``c`` is at address ``B | ((P ^ s) & (2^L - 1))`` of its slice,
with ``s = 2 * c[3:2]`` and ``P`` taken as its low 11 bits, and address bits [2:0] select the bank.
Two operations that a slice issues together always come from different state banks, so their rings
of 8 tokens or more never meet in one bank while their pointers move in step.

Operations can take longer when two operations of one slice need the same token memory bank in
one cycle, when a core stalls its responses, or when the wake queues are full. None of these
changes any outcome.

APB registers
-------------

The APB4 slave runs on ``pclk``. Addresses are byte addresses of 32-bit words (``apb_paddr[1:0]``
is ignored). ``apb_pprot`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x514D_0100.
   * - 0x0004
     - STATUS
     - RO
     - [0] OPEN: the core ports take requests. [1] BIST_BUSY. [2] BIST_DONE: the last memory BIST
       completed. [3] BIST_FAIL: the last memory BIST found a fault. Other bits 0.
   * - 0x4000 + 8c
     - CONFIG of channel ``c``
     - RW
     - [0] enable, [4:1] log2size, [15:5] base, [18:16] producer, [21:19] consumer, [31] INJECT.
       Other bits write as don't-care and read 0. [31] reads 0.
   * - 0x4004 + 8c
     - STATE of channel ``c``
     - RO
     - [11:0] H, [23:12] T, [24] WP, [25] WC, [26] PARITY_ERROR (the stored state fails its
       parity check). Other bits 0.

A write to CONFIG replaces the configuration and empties the ring: ``H`` and ``T`` become 0 and
``WP`` and ``WC`` are cleared without a wake. With INJECT set, the state is stored with its parity
inverted, so that every later operation on the channel returns ERROR and STATE shows
PARITY_ERROR, until the next CONFIG write without INJECT. INJECT exists to test the parity check.

An access gets ``apb_pslverr`` = 1 and changes nothing when:

- the address is not in the table above (0x0008 to 0x3FFF and 0x8000 to 0xFFFF),
- it writes ID, STATUS or a STATE register,
- it writes CONFIG with ``apb_pstrb`` other than 4'b1111,
- it writes CONFIG with enable = 1 and log2size above 11, or with enable = 1 and a base that is not
  a multiple of ``2^L``.

``apb_prdata`` is 0 when a write or an access with an error is answered.

ID and STATUS answer with ``apb_pready`` high in the first access cycle. An access to a channel
register crosses to ``clk`` and enters the channel's slice as a configuration operation, so
``apb_pready`` stays low for a number of ``pclk`` cycles (typically 3 to 5) until it completes. A
CONFIG or STATE access waits while the ports are closed, that is after a reset of the ``clk`` domain
until the state sweep ends, and during a memory BIST until the sweep after it ends. An access with an
error answers in its first access cycle.

A channel access takes effect between its setup phase and the edge at which ``apb_pready``
completes it, at one point in the order of that channel's operations. A CONFIG write to a channel in
use therefore splits its operations in two. Those before it see the old configuration and ring, and
those after it see the new configuration and an empty ring. Tokens still in
the old ring are lost and blocked cores are not woken. Software reconfigures a channel only when its
cores no longer use it. STATE and CONFIG reads return the state after every operation ahead of them.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1. It has no boundary scan.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001
     - 32 bits, 0x0514_D001. Selected in Test-Logic-Reset.
   * - MBIST
     - 4'b1000
     - 4 bits. Capture-DR loads {FAIL, DONE, BUSY, RUN} (bit 3 to bit 0). Update-DR takes RUN from bit 0.
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit.

The instruction register captures 4'b0001. Registers shift least significant bit first, from
``tdi`` into the most significant bit, with bit 0 on ``tdo``. Outside Shift-IR and Shift-DR ``tdo``
is 0. A new instruction and RUN take effect at the rising edge of ``tck`` that leaves Update-IR or
Update-DR, half a cycle after the falling edge that IEEE 1149.1 names, because the update flops
then share the rising edge and the asynchronous reset of the rest of the TAP. Test-Logic-Reset also
clears RUN.

BUSY, DONE and FAIL cross from ``clk`` separately. BUSY is high from the start until the sweep
after the march ends, and DONE and FAIL are final when the march ends, at least 128 ``clk`` cycles
before BUSY falls. Software therefore waits for BUSY = 1 after setting RUN, then for BUSY = 0, and
reads DONE and FAIL after that.

Setting RUN starts a memory BIST of all 50 SRAMs at once:

#. The core ports close and channel accesses from APB wait. RUN passes a two-stage synchronizer on
   ``clk``. The fifth rising edge of ``clk`` after RUN rises drives ``req_ready`` low at ports 2, 3,
   6 and 7, and the sixth at ports 0, 1, 4 and 5 (one edge earlier each when the first stage
   resolves at once). That edge is the last at which the port can take a request.
#. Operations in flight finish, and their responses and wakes are delivered. The BIST waits for
   this, so the cores must keep taking responses and wakes.
#. Every SRAM runs March C- with seven data backgrounds, which takes 17,920 cycles. STATUS and the
   MBIST register show BUSY. The march starts only after the last response and wake of step 2 has
   been taken, so the ports open no earlier than 17,920 + 128 cycles after that transfer.
#. The channel state is swept (every channel disabled, pointers and waiter bits 0), because march
   data can pass the parity check.
#. The ports open again. DONE and FAIL hold the result until the next start or the next reset of
   ``clk``.

Clearing RUN before the march ends, during the wait of step 2 too, aborts the BIST. The sweep of
step 4 and step 5 follow, and DONE stays 0. When RUN is cleared after the march ends, DONE and FAIL
stand. Once RUN has fallen after a start, it must stay 0 until BUSY falls. A memory BIST loses every
channel's configuration and tokens, like a reset.

A start is taken when RUN rises, and only once RUN has been seen at 0 after ``rst_n`` and after the
previous start. A RUN bit left at 1 from before a reset of ``clk`` therefore starts nothing, and RUN
held at 1 gives exactly one BIST. A RUN that rises while the ports are closed after ``rst_n`` starts
the BIST when they open if it is still 1 then, and a pulse that ends sooner is missed. Outside that
sweep, RUN at 1 for two ``clk`` periods or more is always taken as a start. Only ``trst_n`` can end
RUN sooner, and such a short pulse may be missed. A start that is taken closes the ports and waits as
in steps 1 and 2 even when RUN has fallen meanwhile, and then aborts, so the channels are swept.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 3 ``clk`` cycles
     - Every channel (by a sweep of 128 cycles after release), every request, response and wake in
       flight, the core ports, the ``clk`` side of the APB crossing, the memory BIST with its DONE
       and FAIL.
   * - ``preset_n``
     - 3 ``pclk`` cycles
     - The APB slave and the ``pclk`` side of its crossing.
   * - ``trst_n``
     - 2 ``tck`` cycles, with ``tck`` running or stopped
     - The TAP controller (to Test-Logic-Reset), the instruction register (to IDCODE), RUN and
       ``tdo`` (to 0).

The resets may be asserted in any order and at any time, and may overlap. ``rst_n`` and
``preset_n`` are released synchronously inside the block, so their release need not meet any timing
of their clocks. ``trst_n`` acts directly on the TAP, as IEEE 1149.1 requires, so ``tms`` must be
held at 1 while ``trst_n`` rises.

``rst_n`` passes a two-stage synchronizer on ``clk``, so ``clk`` must run while ``rst_n`` is low.
The fifth rising edge of ``clk`` after ``rst_n`` falls (the fourth when the first stage resolves at
once) drives ``req_ready``, ``rsp_valid`` and ``wake_valid`` of every core low, and is the last edge
that can take a transfer. The logic behind the ports enters reset one edge later, so no port takes a
transfer while that logic is in reset. A request taken up to that edge is lost like every request in
flight. After release, ``req_ready`` stays low until the sweep of the channel state ends. The 136th
rising edge of ``clk`` after ``rst_n`` rises drives it high at ports 2, 3, 6 and 7, and the 137th at
ports 0, 1, 4 and 5 (one edge later each when the first stage resolves late). The first request can
be taken at the next edge. This also holds for a reset of the minimum length whose two edges both
resolve late in the synchronizer, which leaves the synchronized reset low for two cycles. Requests,
responses and wakes that were in flight are lost, and the cores must discard what they were waiting
for. A channel access from APB that is in progress when ``rst_n`` falls ends normally, at the latest
after the sweep. Its CONFIG write either takes effect after the sweep or took effect before the reset
and is erased by the sweep, and a read returns either the state before the reset or the swept state. Software treats a reset of ``clk`` as the loss of every
channel's configuration.

``preset_n`` passes a two-stage synchronizer on ``pclk``, so ``pclk`` must run while it is low.
From the third rising edge of ``pclk`` after ``preset_n`` falls, ``apb_pready`` and ``apb_pslverr``
are low until the reset ends, at the second rising edge of ``pclk`` after ``preset_n`` rises. The
slave takes an access that is in progress at that edge as if its setup phase were the cycle after
it. An access whose setup phase is the first ``pclk`` cycle after ``preset_n`` rises therefore gets
one wait state, for ID, STATUS and an error too. An access that starts one cycle later or after is
answered as in APB registers. An access in progress when ``preset_n`` falls is abandoned. Its
write to CONFIG has taken effect or has not, and either outcome is allowed. The first channel access
after ``preset_n`` rises waits until the ``clk`` side has finished the abandoned one, and then
proceeds normally. The ``clk`` side takes its own copy of the address and
data, so the abandoned access never writes a channel that it did not address.

``trst_n`` low resets the TAP and clears ``tdo`` to 0, which stays 0 until the first falling edge of
``tck`` in Shift-IR or Shift-DR. A memory BIST that is running is aborted, since RUN is cleared, and
ends with the sweep. ``rst_n`` alone does not reset the TAP, and ``trst_n`` alone changes no
channel, port or APB state outside the abort.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable of every chain. 0 in functional use.
   * - ``test_mode``
     - 1
     - 1 during scan test: the reset synchronizers pass ``rst_n`` and ``preset_n`` straight through.
       0 in functional use.
   * - ``scan_in``, ``scan_out``
     - 98
     - Bits 31 to 0 are chains of ``clk`` flops of the top level, bit 32 the ``pclk`` chain, bit 33 the
       ``tck`` chain, and bits 34 + 16s to 49 + 16s the chains of slice ``s``. No chain is longer than
       512 flops or mixes clocks.

The TAP controller, the instruction register, RUN and the ``tdo`` flop use flops with an asynchronous
reset, which the kit has only without scan, so they are on no chain. The ``tdo`` flop changes on the
falling edge of ``tck``. The reset synchronizers are plain flops and are on the chains.
In scan shift every clock runs at 100 MHz.
