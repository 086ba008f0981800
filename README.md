# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). Verification figures of the
top come from `signoff run --only lock,design,bench,mutants,coverage` on 3b6ba1c, whose RTL and
testbench are those of this commit, those of the slice (coverage, mutants, gate-level runs) from run
15, and layout figures from the commit that adds the run record that states them. `.ci/run` passed
in a fresh clone of 1e23d71 with an empty HOME (6 passed, 0 failed, 20 minutes). Nothing here is
signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: -50.8 ps at SS in sign-off (slice 6), -13.7 ps in the flow's extraction before its ECO (slice 7); top: -491.7 ps after its tree at the placement estimate, hold -121.4 ps (top 15), not routed | runs 15, 16, 17 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 3b6ba1c |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 1.44% (`scripts/check_slvt` on slice 7 before its ECO) | run 16 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.38% (worst rail, 2.68 mV) at the functional workload's 76.5 mW with the SRAM figures, without the factor 1.25; top not measured | run 15 |
| Peak power, both workloads | measured, larger one sizes the grid | slice 0 at the functional workload: 76.5 mW with the SRAM figures; BIST workload and top not measured | run 15 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 55.6% routed (slice 7) | runs 16, 17 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 761.67 um (5.08:1), not frozen | run 17 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,756 synthesized; top 55,392 synthesized with the register stages (752 stage registers) | run 17 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 18 of 20 | 3b6ba1c, run 15 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.7% lines, 97.3% branches; slice 100% lines and branches | 3b6ba1c, run 15 |

## Status

This is the fourth pass, a re-plan of the top for routing. The top's RTL has register stages in the
channel rows on every flight longer than about two slice heights with logic at an end (response
lanes to far ports, wake delivery, the status, control and configuration of slices 0 and 1), and
one configuration bus for all slices. Pop latency is 10 or 11 cycles by pair. The pins of both
levels are bit-sliced, so that bit b of every request bus and lane stands at one height in a port
and in every slice, and the stages stand in boxes of the channel rows (run record 17). The top's
clock gates now move up their regions' trees, which lowered the tree's target from 764 to 678 ps.
The slice got a smaller-leaf tree, clock repair on the global route's wires and an ECO stage (run
record 16). Neither level was routed and signed off in this pass. The RTL is not frozen, so the
outline is not fixed.

Run and passed (commit named in each run record):

- the top's bench (17 of 17), mutants and coverage on the staged RTL with the new reset and BIST
  tests and the reset fix of review R7-1, the BIST fault test (168 of 168) and the four-state run
  of the top's RTL, on 3b6ba1c; `.ci/run` in a fresh clone of 1e23d71
- the top's early sign-off on its synthesized netlist, and the floorplan check on slices 8 and 9
- the slice's `scripts/scan_shift`, `x_check`, `check_slvt` and `check_utilization` on slice 7
  before its ECO

Failed or open, each with its figure in `signoff/pending` and run records 16 and 17:

- the top is not routed: top 15 was placed and its tree built, but its global route did not finish
  in this pass, so the routing gate (zero overflow, setup within 5%) is not judged; after the tree
  the placement estimate reads -491.7 ps (slice 3's lane stage to port 0, now moved beside its
  ports but not yet run) and hold -121.4 ps
- the bit-sliced slice did not route globally without overflow: 33 edges over with the narrow
  fields beside the state SRAMs (slice 8), 18 with them at the north end (slice 9)
- slice 7 (pins grouped by core) routed with 98 markers and reached -13.7 ps in the flow's
  extraction, but its ECO stage stopped on DRT-1231, so it has no GDS or sign-off run; the last
  slice signed off is slice 6 (SIGNOFF OPEN, run record 15)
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
| `tests/cases/` | test inputs written here: the fault-injection test of the memory BIST, the proof of the core port's registered head select |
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
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, mutants and coverage, the slice through global placement with its checks, the early sign-off of both levels, the floorplan check, the BIST fault test and the core port's head proof |
| `make qm_slice`, `make qm_top` | synthesis to GDS, a database per stage under `build/LEVEL/` |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's own scripts: scan shift simulation, four-state simulation, SLVT share, utilization, flat timing and clock tree |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make qm_slice-early`, `make qm_top-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about three minutes) |

Timing views of the slice come from its routed database; `VIEW_STAGE=7_detail_place` takes them
from the placed one instead, as CI does. `build/` is where every result goes. It may be a link to a
cache folder, and every result rebuilds from the committed files.
