# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). Verification figures of the top
were made by `.ci/run` in a fresh clone of 86f3f98 (6 passed, 0 failed, about 21 minutes beside a
sign-off run), those of the slice (coverage, mutants, gate-level runs) in run 15, and layout figures on the commit that
adds the run record that states them.
Nothing here is signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice routed and extracted: setup -50.8 ps at SS, hold met at FF; top at global route -420 ps, after its clock tree -777 ps (placement estimate) | slice 6 (run 15), top 14 (run 14) |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | CI on 86f3f98 |
| Pop latency | at most 12 cycles | 10 cycles on every core and slice (`+test=latency`) | CI on 86f3f98 |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 0.72% (`scripts/check_slvt` on slice 6) | run 15 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.38% (worst rail, 2.68 mV) at the functional workload's 76.5 mW with the SRAM figures, without the factor 1.25; top not measured | run 15 |
| Peak power, both workloads | measured, larger one sizes the grid | slice 0 at the functional workload: 76.5 mW with the SRAM figures; BIST workload and top not measured | run 15 |
| Slice utilization | 52% at the start | 53.9% placed, 56.0% routed (`scripts/check_utilization` on slice 6) | run 15 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 761.67 um (5.08:1), not frozen | run 14 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 53,413 synthesized | runs 01, 12 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 18 of 20 | CI on 86f3f98, run 15 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.6% lines, 97.1% branches; slice 100% lines and branches | CI on 86f3f98, run 15 |

## Status

This is the third pass. The top's congestion was traced to its core ports, which the placer had
spread far from their slices (run record 13). The ports are now held beside their slices through
global placement, the strips are wider, and the top has a clock tree of its own design. The top's
global route fell from 382,113 to 16,409 overflow, but it still overflows, its cuts through slices 1
and 2 miss the routing budget, and its long flights miss the clock (run record 14), so the top is
not routed. The slice was taken to GDS again with its north pins clear of the straps (run record
15). The RTL is not frozen, so the outline is not fixed. Nothing is signed off.

Run and passed (commit named in each run record):

- the bench (17 of 17), mutants and coverage of the top's RTL, which tests the slices where they
  stand (CI); the slice's coverage, mutants and gate-level runs (24 of 24) on slice 6
- the slice's `signoff run` on slice 6: lock, design, size, structure, LVS, crossings, placement,
  equivalence, RTL, bench, grid, parasitics, corners, coverage, power, macros, gate-level runs,
  DRC, IR drop, mutants, exceptions, constraints and SDC
- the floorplan check with its new rule (no pin under a strap of its layer) and the clock-tree check
  with its new bar (60 ps at TT at every pin of the tree), each seen to fail on slice 5

Failed or open, each with its figure in `signoff/pending` and run records 14 and 15:

- the slice misses setup by 50.8 ps at SS on 151 endpoints (the S3 loop between the pipelines); 127
  pins exceed the slew limit at SS and 27 clock pins the clock slew limit at TT (95.4 ps); the
  router left 2 markers at state SRAM 2's pins
- the top's global route overflows (16,409, mostly M6 turns onto the slices' side pins), and its
  cuts through slices 1 and 2 fill 77% to 91% of the tracks against the budget of 70%
- the top misses its clock by about 420 ps at global route on flights of up to 700 um (wake
  delivery, lanes, drain status), which need register stages in the RTL; after its tree the
  placement estimate reads -777 ps and hold -68 ps
- not run for the top: routing, GDS, `signoff run`, flat timing, clock-tree check, scan shift and
  four-state runs on a final netlist, power and IR; the memory BIST workload at either level
- RTL freeze and the outline follow once the top is routed

No row of `signoff/pending` is a `tool:` row.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | reference model of the channel semantics, own models of the kit SRAMs, Murphi models |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/cases/` | test inputs written here: the fault-injection test of the memory BIST |
| `constraints/` | SDC of each level, modes `func`, `shift` and `bist` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, with their settings |
| `designs/`, `signoff/` | design descriptions and sign-off configuration of each level, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `doc/` | interface, implementation plan, design review, integration notes, bumps and power grid |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools the project needs are Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), the `signoff` command, which is the
project's sign-off, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs Debian's rumur, and `scripts/x_check` Tcl's json package (tcllib).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, mutants and coverage, the slice through global placement with its checks, the early sign-off of both levels, the floorplan check and the BIST fault test |
| `make qm_slice`, `make qm_top` | synthesis to GDS, a database per stage under `build/LEVEL/` |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's own scripts: scan shift simulation, four-state simulation, SLVT share, utilization, flat timing and clock tree |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make qm_slice-early`, `make qm_top-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about three minutes) |

Timing views of the slice come from its routed database; `VIEW_STAGE=7_detail_place` takes them
from the placed one instead, as CI does. `build/` is where every result goes. It may be a link to a
cache folder, and every result rebuilds from the committed files.
