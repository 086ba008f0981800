# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). The slice's are from slice
17 after two ECO rounds and its `signoff run` (run record 38; layout on 29d61cb, ECO rounds on
437c91b and e521c34, sign-off on 81d9231), on the RTL of 356cf40 (the allocator's pointers move
only on a side's own pick; `tdo` clears on `trst_n`). The top's are from top 45, whose route stage
ran on f84bf5f on the views of slice 16 after four ECO rounds (run record 37). Verification figures
name their commit and run; `.ci/run` passes in a fresh clone of fdb35f1 with an empty HOME (9 passed, 0 failed). The slice is signed off: slice
17 passes `signoff run` with nothing pending for it, and the project's own checks pass on the same
database. The design is not signed off, because the top is not routed in detail. The picture is
slice 17 as signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice 17 in sign-off: +19.9 ps setup at SS and +6.1 ps hold at FF after two ECO rounds; top 45: -3.1 ps after placement, -12.7 ps (TNS -0.058 ns) with hold +4.4 ps after its tree, -34.8 ps at its first global route (no overflow), -12.7 ps (TNS -0.046 ns) with hold +5.0 ps at its route stage's end, on slice 16's views after four ECO rounds; not routed in detail | runs 37, 38 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC; the sdc check passes at both levels (early sign-off in CI on 8523463) | run 35 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC; the slice's port skew at SS: 46.2 ps against 46.9 ps, none of 963 port registers over (slice 17) | run 38 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 8523463, run 35 |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart (`+test=latency`); worst 11 | 8523463, run 35 |
| Pointer update | seen by the next operation one cycle later | Murphi pipeline model: no error (3,187,856 states) | 5af76cb, run 35 |
| BIST march | stuck, transition, coupling and address faults | 168 of 168 injected faults detected on the three macro types | 5af76cb, run 35 |
| SLVT share | at most 32% of cells | slice 17: 1.12% (`scripts/check_slvt`) | run 38 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice 17: 0.32% (2.25 mV) at the functional and 0.32% (2.24 mV) at the BIST workload, without the factor 1.25, estimates; top not measured | run 38 |
| Peak power, both workloads | measured, larger one sizes the grid | slice 17: 75.85 mW functional, 71.11 mW memory BIST, so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 38 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree, 56% after detailed route and final (slice 17), 56.4% final (`scripts/check_utilization`) | run 38 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 824.58 um (5.50:1) with 110 um slices, not frozen | runs 22, 35 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,871 synthesized (sign-off's count, slice 17); top 61,301 synthesized (tops 44 and 45) | runs 37, 38 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%), run 35; slice 29 of 30, 19 of 20 (slice 17's sign-off); the survivors and their reasons in runs 23, 29 and 35 | runs 35, 38 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.67% of lines, 97.4% of branches, run 35; slice 100% of lines (430) and branches (188) in slice 17's sign-off | runs 35, 38 |

## Status

This is the seventeenth pass. The slice is signed off; the top is not routed in detail, so the design
is not signed off, and the RTL is not frozen.

Run and passed:

- `.ci/run` in a fresh clone of fdb35f1 with an empty HOME: 9 passed, 0 failed, 25 minutes (beside a
  slice rebuild)
- `signoff run` of slice 17 after two ECO rounds (run record 38): SIGNOFF PASS, 27 checks passed
  and none pending, among them slack (+19.9 ps setup at SS, +6.1 ps hold at FF in every mode),
  clocks (clock slew 49.0 ps at TT against 60 ps, port skew 46.2 ps at SS against 46.9 ps), routing,
  DRC, LVS, equivalence, electrical, the gate-level simulation, power (75.85 mW), IR (0.32%), mutants
  and coverage
- on the same final database: the memory BIST workload's power and IR (71.11 mW, 0.32%),
  `scripts/scan_shift` (16 chains), `scripts/x_check` on the RTL and the final netlist,
  `scripts/check_slvt` (1.12%) and `scripts/check_utilization` (56.4%); the slice's views and mode
  SDCs were written from it
- the slice ECO's clock edits: each is timed on the net that it changes, its driver grown while its
  own input net stays under the target, and undone when the net misses 60 ps at SS less a 6 ps guard;
  registers that an earlier round hung on a feed net that is over the target once routed go back
  below its nearest leaf buffer (in slice 17's second round, six registers, from 64.4 to 53.0 ps)
- top 45 through its route stage: no congested edge, -12.7 ps, hold +5.0 ps

Failed or open, each with its figure in `signoff/pending` or run record 38:

- slice 17's two ECO rounds ran on two commits (437c91b, then e521c34). A rebuild of both rounds on
  e023c4f failed sign-off on port skew at SS (53.9 ps against 46.9 ps on 4 early registers whose
  delay buffer the slew guard undid); with the guard held to routed nets (ca7554e), a rebuild from
  the same detailed route passes `signoff run` (+15.3 ps setup, +6.2 ps hold, port skew 46.3 ps,
  clock slew 49.0 ps) and the project's own checks (run record 38). Synthesis to detailed route
  did not run again on ca7554e
- three clock nets of slice 17 read 74 to 86 ps of slew at TT at clock buffer inputs, where their
  wires run round the state SRAM row; sign-off judges clock slew at register clock pins (49.0 ps),
  and the route stage does not check clock slew after its last round's cuts
- the top's route stage leaves 129 pins over the slew limit, up to 831.8 ps, mostly the response
  lanes that a slice pin drives both to flight repeaters in the channels on either side of the
  slice and to the ports' logic; each round's reroute undoes part of its repair
- the top is not routed in detail: no GDS, `signoff run`, flat timing, clock-tree check, scan shift,
  four-state run, power or IR of the top; top 45 ran on the views of slice 16's fourth round, and
  has not run on slice 17's
- the slice's ECO cannot buffer or swap pins in its setup repair (OpenROAD crashes in the global
  router's callbacks without a router session, and its rebuffer stops with RSZ-0074 within one)
- the outline's 5.50:1 is at the ceiling that the plan allows until RTL freeze, against the
  specification's "about 5:1"; RTL freeze and the outline follow once the top is routed

Slice 14's layout, the last before the allocator's mend, was made with the ECO script of dc8f140 and
signed off on 9cf9577 (run record 32). Earlier ECO scripts are not kept as separate files: each is
the ECO script at the commit that its run record names.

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
