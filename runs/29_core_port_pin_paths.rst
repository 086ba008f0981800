Core port pin paths
===================

Top 33's route left the core port's pin paths among the worst of the block, so we restructured the
port. Its pins now only select among outcomes computed from registers, and no clock gate's enable
depends on a pin (the plan's Core port section, Pin paths). This record gives the cause, the depth
and delay of the pin paths before and after in the synthesized top, the cost, and the verification.
Before is e8ae359 and after is b0e969b, whose port the later commits leave as it is. No top has
been placed on the new port yet.

Cause
-----

Run record "Core-input paths at the top" found that 458 of the 495 endpoints that top 33's route
stage missed start at a core input. 391 of them carry hold buffers placed for other registers on
shared nets, for which the flow now keeps setup slack, and 88 miss even without them, in the port's
logic behind the pin. Nine of the ten worst setup paths of ``clk`` in the route report start at core
pins:

.. code-block:: text

    -127.5  core0_req_chan[1]  g_port[0].u_port.head_select[2]
    -106.1  core0_req_chan[1]  g_port[0].u_port.second_entry[3]
    -102.7  core0_req_chan[1]  g_port[0].u_port.credit_count[2][3]
    -101.9  core0_req_chan[0]  g_port[0].u_port.credit_count[0][3]
    -100.4  core3_rsp_ready    g_port[3].u_port.head_select[2]
     -97.7  core3_rsp_ready    g_port[3].u_port.head_select[3]
     -97.5  core0_req_chan[1]  g_port[0].u_port.g_slot[7].select[2]

A core input arrives 330 ps after the clock of the port budgets' reference register, and that
clock comes about 115 ps after a port register's, which leaves a pin path about 450 ps at SS. The
port spent it ahead of its arithmetic. The credit counters added and subtracted after
``send_next``, which holds ``req_valid`` and the slice match of ``req_chan``. ``out_load``, built
from ``rsp_ready``, fed the output register's clock gate, the head rotation and the head select.
The wake buffer chose its push position from ``behind_count - behind_pop`` after ``wake_free``. The
head and second entries' clock gates took ``req_valid`` through ``accept``, and a gate is clocked
about 130 ps ahead of its registers.

The path to ``second_entry[3]`` has no logic. It is an input buffer and three hold buffers on a net
that they share with other loads, which that record covers and this change leaves as it is.

Change
------

- Every register that a core pin reaches takes one of several outcomes, one for each value of the
  pin terms, computed from registers alone. The outcomes and the one-gate pin terms carry the keep
  attribute, and the resets are part of the outcomes. Without the keep, the mapper folded
  ``out_free`` back into the slot comparator behind it (10 cells from ``rsp_ready``).
- The selects are AND-OR terms. Written as multiplexers whose other input holds the register,
  Yosys turned them into flop enables that it built from the pin (``wake_ready`` through 6 cells).
- The head and second entries' gates open on the register part of their enables and take the pins
  even while ``req_valid`` is low. The output register's gate opens when the head is ready, and
  ``out_free`` holds it at D.
- The head select is a multiplexer of ``accepted_select``, ``held_select`` and
  ``head_from_accept`` after the registers.
- Every register keeps its netlist name but two groups. The four ``head_select`` flops of a port
  give way to nine (``accepted_select``, ``held_select``, ``head_from_accept``), and the wake
  buffer's 36 or 60 bits now show as ``behind[0][0]`` and on, where they were ``behind[0]`` to
  ``behind[4]`` of 12 bits each. No script, constraint or document names either.

Depth and delay
---------------

Both tops were synthesized with ``make build/qm_top/1_synth.v`` on slice 14's final views and timed
in OpenSTA at SS with ideal clocks and the flow mode of the top's constraints. Cells are those of
``scripts/check_pin_depth``, which counts no inverter or buffer. The delay is that of the worst path
from the group's pins to a register, less the input delay of 330 ps. Synthesis buffers no fanout,
so that delay mostly measures loads: ``out_free`` drives about 130 of them from one cell. The
buffered figures come from ``repair_design -pre_placement -buffer_gain 4.0`` on each netlist, without
placement or wires, with the flow's cell choices.

.. list-table::
   :header-rows: 1

   * - Pins
     - Endpoints
     - Cells before
     - Cells after
     - Delay before (ps)
     - Delay after (ps)
     - Buffered before (ps)
     - Buffered after (ps)
   * - ``req_valid``
     - 816, 776
     - 12
     - 4
     - 373.9
     - 316.9
     - 495.7
     - 202.0
   * - ``req_chan``
     - 880, 880
     - 11
     - 4
     - 416.9
     - 237.1
     - 422.1
     - 189.2
   * - ``req_op``, ``req_token``
     - 1,056, 1,056
     - 1
     - 1
     - 22.5
     - 22.5
     - 29.1
     - 29.1
   * - ``rsp_ready``
     - 392, 920
     - 8
     - 4
     - 312.2
     - 838.1
     - 396.6
     - 179.4
   * - ``wake_ready``
     - 512, 512
     - 9
     - 3
     - 650.8
     - 607.4
     - 396.3
     - 151.1

Before, the pins reached 24 clock-gate enables (``req_valid`` the head and second gates of every
port, ``rsp_ready`` the output gates). After, they reach none. The check fails on e8ae359's netlist
with 56 failures and passes on the new one:

.. code-block:: text

    FAIL core1_req_valid passes 12 cells before a register, over 4
    FAIL core1_req_valid reaches the enable of clock gate g_port[1].u_port.u_head_gate.u_cell
    check_pin_depth: 56 failures

More endpoints see ``rsp_ready`` after the change (920 against 392), since ``rsp_data_q`` now holds
its value at D through ``out_free`` instead of behind the gate.

Buffered and without wires, the worst pin path took up to 495.7 ps before, more than the roughly
450 ps that a pin path has at SS, and takes at most 202.0 ps now. That leaves about 250 ps for the
wires and the hold padding, which the placed top will show.

Cost
----

.. list-table::
   :header-rows: 1

   * - Synthesized
     - Before
     - After
   * - Top, cells
     - 55,032
     - 60,261
   * - Top, cell area (um2)
     - 9,602.6
     - 10,086.3
   * - One core port (port 1, staged wakes), cells
     - 5,866
     - 6,587
   * - One core port, cell area (um2)
     - 963.6
     - 1,025.8

The ports grow by 484 um2 in all (5.0% of the top's synthesized cell area). Most of it is the
outcomes kept apart for the mapper, the output register's hold at D (66 bits a port) and the wake
buffer's two outcomes per entry.

Verification
------------

We ran ``signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage -j 4`` twice, on
the port change alone and with the bench check that its first run called for. Both passed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Bench runs
     - Lines
     - Branches
     - Mutants
     - In control logic
   * - b0e969b
     - 12 of 12
     - 99.67%
     - 97.4%
     - 26 of 30
     - 17 of 20
   * - 04a5f45
     - 12 of 12
     - 99.67%
     - 97.4%
     - 26 of 30
     - 18 of 20

The workload run still gives 8,000 operations per 1,000 cycles, and the worst uncontended pop takes
11 cycles, as the interface states for far pairs.

The first run left a new survivor in the port. Mutant 93 holds the ready outcome for ``req_valid``
and ``rsp_ready`` both low at 0, so core 3's ``req_ready`` falls for a cycle after any cycle in
which the core offers nothing and holds its responses. The interface lets held responses stall a
core's requests only once 16 are open, so ``+test=conflict`` now holds every core's responses for
eight idle cycles with no request open and checks that every ``req_ready`` stays high. The first
run's mutated bench, rebuilt with that check, fails on mutant 93 and passes with no mutant:

.. code-block:: text

    ERROR cycle 70711 time 66327000: req_ready 11110111 while the ports should be open
    BENCH FAIL 6 errors

The six survivors of the second run are those of run record "Surviving mutants" under the numbers
of a new draw (28 for 26 and 97 for 96), with the same changes.

- ``tests/cases/port_head/run.sh`` passes. The head invariants, now with the head select as a
  multiplexer of three registers, are proved by k-induction, and the proof finds a counterexample on
  its mutant.
- ``tests/cases/bist/run.sh``: 168 passed, 0 failed.
- ``signoff run signoff/qm_slice.toml --only lock,design`` passes.
- ``scripts/check_pin_depth`` passes on the new netlist and fails on e8ae359's (above).
- ``make ci-early-top`` (``signoff run --early`` on the synthesized top) passes its checks sdc,
  constrained and exceptions.

The old and new ports were compared outside the repository, with ``CORE`` 1 and ``WAKE_STAGED`` 1
(port 1) and with 2 and 0 (port 2). A miter holds the port of e8ae359 and the new one on the same
inputs, with ``scan_en`` low, both resets low in the first cycle and every register at zero, and
asserts in every cycle that every output of the two is equal. The bus fields are compared while a
bus valid is raised, since the head entry may hold the pins of an idle cycle otherwise.

- Proof (SymbiYosys, ``abc pdr``, 30 minutes a configuration), with one free bit in each token and
  status field and the other bits tied low. It proved ``wake_valid``, ``wake_chan``, ``wake_side`` and ``queue_ready`` equal in both
  configurations, with both ports' own head invariants, and ran out of time on ``req_ready``,
  ``rsp_valid``, ``rsp_token``, ``rsp_status``, ``bus_valid``, ``empty`` and the bus fields. One free
  bit stands for all, because every data bit passes the same selects in both ports.
- Bounded check (``abc bmc3``) with one free data bit. No difference in the first 10 clock cycles
  from reset.
- Full-width runs of both engines were stopped after two minutes, on an earlier form of the change,
  to free the machine for the bench, and are not counted here.
- Random simulation (Verilator, full width), 10,000,000 cycles for each configuration and each of
  two seeds, with random rates, resets and open level. In 70% of the reset periods the lanes answer
  the requests taken, in random order, and credits return for the requests sent. In the others the
  lanes and credits are random. No output differed in any cycle, over 2.1 to 2.3 million requests
  and 2.0 to 2.2 million responses a run. A copy of the new port whose ``head_from_accept`` loads
  its busy outcome alone differed from cycle 154.

The two ports are therefore proved equal on the wake side only. On the request and response side
the evidence is the bounded check, the random simulation and the bench.

Not run
-------

- Placement, the tree and the route of a top on the new port, so the pin paths' slack at SS and the
  hold padding that they carry after repair are not known.
- A full proof of the old and new port's equivalence on the request and response side (see above).
- The rest of ``make ci``: the slice's flow through global placement and its early sign-off, which
  this change does not touch.
