# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_top placed](runs/qm_top_placed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), made on commit 79a0e82.
Every level is placed and not yet routed, so nothing here is signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice placed: +22.5 ps setup at SS, +4.3 ps hold at FF; top placed: -216 ps setup at SS on 4 endpoints (TNS -0.37 ns), +4.7 ps hold at FF; ideal clocks | runs 06, 08 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC; early sign-off passes sdc on both levels | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC; early sign-off passes | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | run 05 |
| Pop latency | at most 12 cycles | 10 cycles on every core and slice (`+test=latency`) | run 05 |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 0%, top 0.31% at placement | runs 06, 08 |
| Static IR drop | at most 3% per rail at 1.25 times peak power | not measured: no routed grid yet | none |
| Peak power, both workloads | measured, larger one sizes the grid | not measured | none |
| Slice utilization | 52% at the start | 53.2% placed (cells, taps and macros over the core) | run 06 |
| Outline | about 5:1, long edges facing the cores | 148.04 um by 761.67 um (5.15:1), not frozen | run 08 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | about 21,000 a slice, 18,000 at the top (estimates) | slice 20,744 synthesized; top 52,197 synthesized | runs 01, 08 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 (86.7%), 18 of 20 in control logic (90%) | run 05 |
| Coverage | 90% of lines and branches (from RTL freeze) | 99.6% of lines, 97.1% of branches | run 05 |

## Status

This is the trial netlist: the specification, the protocol models, the full RTL, the testbench and
both levels placed on the designed floorplan. No level has a clock tree, routing or GDS yet, and
`signoff run` has been made only with `--only lock,design,bench,mutants` and `--early`, so the
design is not signed off.

Closed:

- the interface, the implementation plan, the integration notes and the review table (three
  reviews, 23 findings, each with its fix and covering run)
- the Murphi models of the wake protocol and of the slice pipeline, and every bench run, with the
  throughput and latency goals met
- mutants (26 of 30, 18 of 20 in control logic) and coverage (99.6% of lines, 97.1% of branches)
- the slice placed at +22.5 ps setup at SS and +4.3 ps hold at FF, with ideal clocks

Open:

- the top's placed timing, 216 ps short on the wake-ready loop of core ports 0 and 4, which crosses to the north strip and back within a cycle and needs an RTL change (run 08)
- the review's routing risk (DR-8, R3-4): the global route of the top was made with an abstract
  of the slice that does not block its M5, so it does not settle whether the buses fit
- clock trees, routing, GDS, the power grid as routed, power and IR of both peak workloads, and
  every sign-off check that needs a routed database
- the scan shift simulation and the four-state simulation, which are not written yet
- RTL freeze and the outline, which follow the first full pass

`signoff/pending` lists that the locked planned sizes (42,000 cells a slice and 36,000 at the top)
are twice the requirements' estimates. No row is a `tool:` row.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | reference model of the channel semantics, own models of the kit SRAMs, Murphi models |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/bist/` | fault-injection test of the memory BIST |
| `constraints/` | SDC of each level, modes `func`, `shift` and `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with their settings |
| `designs/`, `signoff/` | design descriptions and sign-off configuration of each level, locked limits |
| `scripts/` | the project's own checks |
| `doc/` | interface, implementation plan, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools the project needs are Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, the `signoff` command, which is the project's sign-off, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench and mutants, the slice through global placement with its checks, the early sign-off of both levels, the floorplan check and the BIST fault test |
| `make qm_slice`, `make qm_top` | synthesis through detailed placement, a database per stage under `build/LEVEL/` |
| `make qm_slice-early`, `make qm_top-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about three minutes) |

`build/` is where every result goes. It may be a link to a cache folder, and every result rebuilds
from the committed files.
