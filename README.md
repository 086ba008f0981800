# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). Verification figures of the top
were made by `.ci/run` in a fresh clone of 1f02eda (6 passed, 0 failed, about 15 minutes), those
of the slice (coverage, mutants, gate-level runs) in run 12, and layout figures on the commit that
adds the run record that states them.
Nothing here is signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice routed and extracted: setup -45.5 ps at SS, hold -0.01 ps at FF; top placed (ideal clocks) -64.7 ps, after its clock tree -377.4 ps | slice 5, top 13 (run 12) |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | CI on 1f02eda |
| Pop latency | at most 12 cycles | 10 cycles on every core and slice (`+test=latency`) | CI on 1f02eda |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 0.80% (`scripts/check_slvt` on slice 5) | run 12 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.36% VDD, 0.39% VSS at the functional workload's 76.2 mW with the SRAM figures, without the factor 1.25; top not measured | run 12 |
| Peak power, both workloads | measured, larger one sizes the grid | slice 0 at the functional workload: 76.2 mW with the SRAM figures; BIST workload and top not measured | run 12 |
| Slice utilization | 52% at the start | 53.7% placed, 56.0% routed (`scripts/check_utilization`) | runs 06, 12 |
| Outline | about 5:1, long edges facing the cores | 148.04 um by 761.67 um (5.15:1), not frozen | runs 08, 12 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 53,413 synthesized | runs 01, 12 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 18 of 20 | CI on 1f02eda, run 12 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.6% lines, 97.1% branches; slice 100% lines and branches | CI on 1f02eda, run 12 |

## Status

This is the second pass. The slice has been taken to GDS again and through a full `signoff run`;
the top has been placed and given its clock tree, and its global route shows that it cannot be
routed on this floorplan. The RTL is not frozen, so the outline is not fixed. Nothing is signed
off.

Run and passed (commit named in each run record):

- the bench (17 of 17), mutants and coverage of the top's RTL, which tests the slices where they
  stand; the slice's coverage, mutants and gate-level runs on its synthesized and routed netlists
- the slice's `signoff run`: lock, design, size, structure, placement, grid, equivalence, RTL,
  crossings, bench, parasitics, corners, macros, power, IR drop, exceptions, constraints and SDC
- the scan shift simulation of all 16 slice chains and the four-state simulation on the routed
  slice's netlist, the SLVT share (0.80%) and the slice's utilization (56.0%)

Failed or open, each with its figure in `signoff/pending` and run record 12:

- the slice misses setup by 45.5 ps at SS on 41 endpoints and hold by 0.01 ps; 182 pins exceed the
  slew limit at SS and 7 clock pins the clock slew limit at TT; the router left 17 markers and the
  trace of the GDS 3 shorts, where the denser M5 straps cross the north-edge pins
- the top's global route overflows, mostly on M6 and M7 over the slices: the review's routing risk
  DR-8 is confirmed, and the floorplan or the buses must change before the top can be routed
- the top misses its clock by 377 ps after the tree, from the tree itself: the registers behind
  the ports' clock gates are clocked 300 to 700 ps after their gates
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
| `tests/bist/` | fault-injection test of the memory BIST |
| `constraints/` | SDC of each level, modes `func`, `shift` and `bist` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, with their settings |
| `designs/`, `signoff/` | design descriptions and sign-off configuration of each level, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `doc/` | interface, implementation plan, design review, integration notes |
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
