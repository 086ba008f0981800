# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). The slice's are from slice
16 after four to seven ECO rounds and their `signoff run`s on 3a9d5e8, 823ce91, 0011f89 and 5f049f7
(run records 36 and 37), on the RTL of 356cf40 (the allocator's pointers move only on a side's own pick; `tdo`
clears on `trst_n`). The top's are from top 45, whose route stage ran on f84bf5f (run record 37).
Verification figures are from `.ci/run` on 5f049f7 in a fresh clone with an empty HOME (9 passed, 0
failed, 21 minutes). The design is not signed off: after seven ECO rounds, the flow's default, the
slice meets setup, hold and port skew and misses only the clock slew limit at TT, on two pins (64.6
ps against 60 ps). The top is not routed in detail. The picture is slice 16 as routed, after its
seventh ECO round.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice 16 in sign-off: +7.5 ps setup at SS and +6.0 ps hold at FF after four ECO rounds, +14.8 and +4.6 ps after five, +17.2 and -1.5 ps (3 endpoints) after six, +17.2 and +6.9 ps after seven; top 45: -3.1 ps after placement, -12.7 ps (TNS -0.058 ns) with hold +4.4 ps after its tree, -34.8 ps at its first global route (no overflow), -12.7 ps (TNS -0.046 ns) with hold +5.0 ps at its route stage's end, on slice 16's views after four rounds; not routed in detail | runs 36, 37 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC; the sdc check passes at both levels (early sign-off in CI on 8523463) | run 35 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC; the slice's port skew at SS: 4 of 963 port registers over the limit after four ECO rounds (53.3 ps against 46.9 ps), 1 after five (47.4 ps), none after six or seven | runs 36, 37 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 8523463, run 35 |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart (`+test=latency`); worst 11 | 8523463, run 35 |
| Pointer update | seen by the next operation one cycle later | Murphi pipeline model: no error (3,187,856 states) | 5af76cb, run 35 |
| BIST march | stuck, transition, coupling and address faults | 168 of 168 injected faults detected on the three macro types | 5af76cb, run 35 |
| SLVT share | at most 32% of cells | slice 16 after four ECO rounds: 1.30% (`scripts/check_slvt`) | run 36 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice 16 after four ECO rounds: 0.32% (2.25 mV) at the functional and 0.32% (2.24 mV) at the BIST workload, without the factor 1.25, estimates; top not measured | run 36 |
| Peak power, both workloads | measured, larger one sizes the grid | slice 16 after four ECO rounds: 75.93 mW functional, 71.12 mW memory BIST, so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); 75.90 mW functional after seven; top not measured | runs 36, 37 |
| Slice utilization | 52% at the start | 54% placed, 56% after the tree, 57% after global and detailed route (slice 16), 56.8% final (`scripts/check_utilization`) | run 36 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 824.58 um (5.50:1) with 110 um slices, not frozen | runs 22, 35 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,871 synthesized (sign-off's count, slice 16); top 61,301 synthesized (tops 44 and 45) | runs 36, 37 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 29 of 30, 19 of 20; the survivors and their reasons in runs 23, 29 and 35 | 8523463, run 35 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.67% of lines, 97.4% of branches; slice 100% of both | 8523463, run 35 |

## Status

This is the fifteenth pass. Neither the slice nor the top is signed off, and the RTL is not
frozen.

Run and passed:

- `.ci/run` in a fresh clone of 5f049f7 with an empty HOME: 9 passed, 0 failed, 21 minutes
- `signoff run` of slice 16 after five ECO rounds: 26 checks pass, among them slack (+14.8 ps setup,
  +4.6 ps hold), routing, DRC, LVS, equivalence, electrical, the gate-level simulation, power, IR,
  mutants and coverage; only clocks is open
- `signoff run` of slice 16 after six ECO rounds: 26 checks pass, port skew among the clock items
- `signoff run` of slice 16 after seven ECO rounds: 25 checks pass, among them routing, DRC, LVS,
  equivalence, electrical, the gate-level simulation, power (75.90 mW), IR, mutants and coverage;
  setup +17.2 ps and hold +6.9 ps in every mode and corner, port skew met; slack failed only on a
  pending row left with nothing under it, which is removed; clocks is open on clock slew
- top 45 through its route stage: no congested edge, -12.7 ps, hold +5.0 ps

Failed or open, each with its figure in `signoff/pending` and run record 37:

- the slice's clock slew at TT: 64.6 ps against 60 ps on the two entry registers that the ECO
  moves above their leaf buffers (the move does not check the slew it leaves); below a leaf
  buffer they would miss port skew by about 7 ps, and the ECO has no move that shortens their clock
  wire
- the BIST workload's power and IR, the scan shift, four-state run, SLVT share and utilization of
  the slice ran on its fourth round's database (run record 36), not again on the seventh's
- the top's route stage leaves 129 pins over the slew limit, up to 831.8 ps, mostly the response
  lanes that a slice pin drives both to flight repeaters in the channels on either side of the
  slice and to the ports' logic; each round's reroute undoes part of its repair
- the top is not routed in detail: no GDS, `signoff run`, flat timing, clock-tree check, scan shift,
  four-state run, power or IR of the top; top 45 ran on the views of slice 16's fourth round, and
  has not run on the seventh round's
- the slice's ECO reroutes only the signal nets named in markers; it cannot buffer or swap pins
  (OpenROAD crashes in the global router's callbacks without a router session, and its rebuffer
  stops with RSZ-0074 within one)
- the outline's 5.50:1 is at the ceiling that the plan allows until RTL freeze, against the
  specification's "about 5:1"; RTL freeze and the outline follow once the top is routed

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | reference model of the channel semantics, own models of the kit SRAMs, Murphi models |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/cases/` | test inputs written here: the fault-injection test of the memory BIST, the proofs of the core port's registered head select and of the allocator's bound, and the slice-pin slew case of the top's electrical check |
| `constraints/` | SDC of each level, modes `func`, `shift` and `bist` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, with their settings |
| `designs/`, `signoff/` | design descriptions and sign-off configuration of each level, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `doc/` | interface, implementation plan, design review, integration notes, bumps and power grid |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools the project needs are Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Yices, KLayout with its Python module (`$PYTHON_EXE`), the `signoff` command, which is the
project's sign-off, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs Debian's rumur, and `scripts/x_check` Tcl's json package (tcllib).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, mutants and coverage, the slice through global placement with its checks, the early sign-off of both levels, the floorplan check, the BIST fault test, the core port's head proof, the allocator's bound proof and the depth of the core pins' paths in the top's netlist |
| `make qm_slice`, `make qm_top` | synthesis to GDS, a database per stage under `build/LEVEL/`; the slice's ECO runs seven rounds (`ECO=N` sets another number, 0 none) |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's own scripts: scan shift simulation, four-state simulation, SLVT share, utilization, flat timing and clock tree |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make qm_slice-early`, `make qm_top-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about three minutes) |
| `tests/cases/slice_pin_slew/run.sh [TOP.odb]` | a bad load on a slice input of a top database, and the electrical check of `signoff run` failing on it (outside CI: it needs a top database) |

Timing views of the slice come from its routed database; `VIEW_STAGE=7_detail_place` takes them
from the placed one instead, as CI does. `build/` is where every result goes. It may be a link to a
cache folder, and every result rebuilds from the committed files.
