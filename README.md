# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), all on the RTL of 356cf40
(the allocator's pointers move only on a side's own pick; `tdo` clears on `trst_n`) and the top's
SDC of dd7f3cc (320 ps of slew on every pin in every mode), as run record 35 states. Verification
figures of the top are from `.ci/run` on 8523463 in a fresh clone with an empty HOME (9 passed, 0
failed, 20 minutes), those of the slice from its `signoff run` on 1c03d21 (slice 15 with two ECO rounds), and layout figures
from slice 15 and tops 41 and 42. The design is not signed off: the slice fails its sign-off
(setup at SS and the port registers' clock skew) and the top is not routed in detail. The picture is slice 15 as routed, after
its second ECO round.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice 15: -50.4 ps setup at SS on 23 endpoints (+60.5 ps at TT) and +6.6 ps hold at FF in sign-off after two ECO rounds, -175.4 ps after the first round alone; top 41: -0.2 ps after placement, -154.6 ps (TNS -2.55 ns) with hold -21.9 ps after its tree, on the slice's global-route views; top 42, its tree on the routed slice's views: -158.5 ps with hold -11.5 ps; no overflow after top 41's first global route, -369.4 ps after that route's first setup repair; not routed in detail | run 35 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC; the sdc check passes at both levels (early sign-off in CI on 8523463) | run 35 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC; the slice's port registers miss the port skew limit (74.3 ps at SS against 46.9 ps, 10 of 963, slice 15) | run 35 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 8523463, run 35 |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart (`+test=latency`); worst 11 | 8523463, run 35 |
| Pointer update | seen by the next operation one cycle later | Murphi pipeline model: no error (3,187,856 states) | 5af76cb, run 35 |
| BIST march | stuck, transition, coupling and address faults | 168 of 168 injected faults detected on the three macro types | 5af76cb, run 35 |
| SLVT share | at most 32% of cells | slice 15: 1.08% (`scripts/check_slvt`) | run 35 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice 15: 0.32% (2.27 mV) at the functional and 0.32% (2.24 mV) at the BIST workload at the functional workload, without the factor 1.25, estimates; top not measured | run 35 |
| Peak power, both workloads | measured, larger one sizes the grid | slice 15: 75.94 mW functional, 71.10 mW memory BIST, so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 35 |
| Slice utilization | 52% at the start | 54% placed, 56% after the tree, 57% after global and detailed route (slice 15) | run 35 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 824.58 um (5.50:1) with 110 um slices, not frozen | runs 22, 35 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,883 synthesized (slice 15); top 60,985 synthesized (top 41) | run 35 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 29 of 30, 19 of 20; the survivors and their reasons in runs 23, 29 and 35 | 8523463, run 35 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.67% of lines, 97.4% of branches; slice 100% of both | 8523463, run 35 |

## Status

This is the thirteenth pass. Neither the slice nor the top is signed off, and the RTL is not
frozen.

What changed (run record 35):

- Allocator: a side's round-robin pointer moves only when the side grants its own pick, and the
  side that chooses first alternates only in cycles open to core operations. A head of a slice
  input queue issues within eight open cycles, whatever the other cores issue; the bound is proved
  on the allocator alone (`tests/cases/allocator_bound`, in CI) and is tight. Before, a core that
  shared a state bank with the other side's only busy core could wait as long as three other cores
  kept issuing to its slice.
- TAP: the `tdo` flop clears on `trst_n`, so `tdo` is 0 from `trst_n` until the first falling
  edge of `tck` in Shift-IR or Shift-DR, with `tck` stopped too.
- The top's SDC holds every pin, slice pins included, to 320 ps of slew in every mode, so that the
  electrical check of `signoff run` judges a slice input. `tests/cases/slice_pin_slew/run.sh` puts
  a bad load on a slice input of a top database and sees that check fail on the slice pin in every
  mode and corner; with the SDC of 03ab1ae only the driving repeater failed.
- `make model` runs the Murphi models again.
- Bench: +test=conflict checks that no core's responses lie more than 8 cycles apart (9 with
  channel accesses) when four or five cores try-pop one slice in every cycle, and that a side's
  pointer keeps its place over idle cycles; +test=reset_tap checks `tdo` after `trst_n` with `tck`
  stopped. These fail on 03ab1ae's RTL and pass now.
- Interface, plan and integration notes: the slice's wake queue stops its slice alone above six
  waiting wakes; the exact edges at which ports close and open after `rst_n` and RUN; when
  operations and channel accesses take effect; the head-of-queue bound; the rules for RUN and
  `pclk`; `tdo` and `trst_n`.
- Slice ECO: slew buffers take only input pins (a driver's own output pin, passed as a load, had
  put the driver behind its buffer and stopped slice 15's first ECO run), and `make ECO=N` runs N
  rounds, each on the routed, extracted result of the round before. The slice's ECO is a stage of
  the flow (`flow/eco_qm_slice.tcl`); no script of an earlier ECO lies outside it.

Run and passed:

- `.ci/run` in a fresh clone with an empty HOME of d1dc594 (the slice's ECO in two rounds): 9
  passed, 0 failed, 19 minutes
- `.ci/run` in a fresh clone of 8523463 with an empty HOME: 9 passed, 0 failed, 20 minutes (bench
  17 of 17 items, mutants, coverage, the slice through global placement with its checks, the early
  sign-off of both levels, the BIST fault test, both proofs, the pin-depth check)
- `signoff run signoff/qm_top.toml --only design,bench,coverage,mutants` on cdfbd6c; the BIST fault
  test, the core port's head proof, the allocator bound proof and `make model` on 5af76cb
- `signoff run` of slice 15 after each ECO round: 25 checks pass, among them routing (no router violation), DRC, LVS, equivalence, electrical, the gate-level simulation, power, IR, mutants and coverage; the BIST workload's power and IR, the project's scan shift (16 chains), four-state run, SLVT share and utilization on the second round's final database

Failed or open, each with its figure in `signoff/pending` and run record 35:

- the slice fails `signoff run` on setup at SS (-50.4 ps on 23 port paths into the input queues after two ECO rounds) and on the clock skew of its port registers (74.3 ps against 46.9 ps, the configuration registers, whose gated branch the route stage's clock-slew cut made one level deeper)
- the top's tree misses setup by 154.6 ps (top 41) and 158.5 ps (top 42, on the routed slice's
  views) on the request buses from ports 0 and 4 to slice 3 and from port 3 to slice 0, against
  -56.4 ps for top 40 on the old netlist and views; the difference is not traced. Top 41's route stage left no overflow after its first global route (2,254,337 um) and -369.4 ps after that round's setup repair; it was still running at this commit
- the top is not routed in detail: no GDS, `signoff run`, flat timing, clock-tree check, scan shift,
  four-state run, power or IR of the top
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
| `make qm_slice`, `make qm_top` | synthesis to GDS, a database per stage under `build/LEVEL/`; the slice's ECO runs two rounds (`ECO=N` sets another number, 0 none) |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's own scripts: scan shift simulation, four-state simulation, SLVT share, utilization, flat timing and clock tree |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make qm_slice-early`, `make qm_top-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about three minutes) |
| `tests/cases/slice_pin_slew/run.sh [TOP.odb]` | a bad load on a slice input of a top database, and the electrical check of `signoff run` failing on it (outside CI: it needs a top database) |

Timing views of the slice come from its routed database; `VIEW_STAGE=7_detail_place` takes them
from the placed one instead, as CI does. `build/` is where every result goes. It may be a link to a
cache folder, and every result rebuilds from the committed files.
