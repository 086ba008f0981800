# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). Verification figures of the
top come from `signoff run --only design,bench,mutants,coverage` on 3a23310, whose RTL is that of
this commit, those of the slice from its `signoff run` on d267ee3 (slice 11 with its ECO, run record
20), and layout figures from the commit that adds the run record that states them. `.ci/run` passed
in fresh clones of 73a1102 and 207df46 with an empty HOME (7 passed, 0 failed). Nothing here is
signed off. The picture is slice 11 as routed, through its ECO.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: -140.0 ps at SS in sign-off on 67 endpoints, hold -64.9 ps (slice 11 with its ECO; slice 10 had -10.4 and -22.2 ps); top: -12.2 ps after placement and -117.8 ps after its tree at the placement estimate, hold -28.5 ps (top 20), not routed in detail | runs 19, 20 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 3b6ba1c |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 1.46% (`scripts/check_slvt` on slice 11) | run 19 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.40% (2.78 mV) at the functional workload (slice 11, also with its ECO), 0.39% at the BIST workload (slice 11), without the factor 1.25, estimates; top not measured | runs 19, 20 |
| Peak power, both workloads | measured, larger one sizes the grid | slice: 76.4 mW functional, 71.2 mW memory BIST (slice 11), so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 19 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 57.3% routed (slice 11) | runs 17, 19 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 761.67 um (5.08:1), not frozen | run 17 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 55,032 synthesized (top 17) | runs 17, 18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 19 of 20 | 3a23310, run 19 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.7% of lines, 97.3% of branches; slice 100% of both | 3a23310, run 19 |

## Status

This is the seventh pass. Nothing is signed off, the top is not routed in detail and the RTL is not
frozen.

What changed (run records 20 and 21, design review T23 and T19):

- Top: every net whose pins span more than 0.9 slice heights (buses, lanes, wake, configuration,
  status and scan links) gets one repeater in each channel row it crosses, placed before electrical
  repair across the side's half of the slices, the nets with the least slack nearest the strip.
  Electrical repair had put about 16,000 buffers on those nets, all in the side strips, and the
  nets crossing a cut through slice 1 in the west strip had risen from 665 after placement to 1,788
  after the tree against about 790 free tracks. The ports are placed at a density of 0.68 (0.80
  had packed each port into 120 of its 169 um). The first global route after placement fell from
  423,369 to 59,497 tracks of overflow, and setup after placement is -8.6 ps.
- Top: the global router dropped the clock nets' double spacing about 20 nets at a time and routed
  everything again each time, which is why no top's global route had ended. The top's clock nets
  now route with the default rule, and top 20's global route ended its eight extra iterations in
  20 minutes.
- Slice 11 was finished through the reworked ECO stage: setup -295.9 to -140.0 ps, hold -73.2 to
  -64.9 ps, 176 router markers against 294, 23 LVS shorts against 45.
- Slice: the state SRAM pairs stand one at each end of the middle band instead of in its middle
  (T19), so that the pipelines' crossing traffic keeps the band's full height. Slice 13 met setup
  (+17.3 ps) and hold (+6.0 ps) at the end of global route with one congested edge, against slice
  11's -253.7 ps and 14 edges (run record 21). It is not yet routed in detail, and the top still
  stands on slice 11.

Run and passed:

- `signoff run` of slice 11 with its ECO: 21 checks pass, among them equivalence, the gate-level
  simulation, power (76.5 mW) and IR (0.40%), and mutants
- `.ci/run` in fresh clones of 73a1102 and 207df46 (after the slice's floorplan change) with an empty
  HOME (7 passed, 0 failed, 25 minutes each)

Failed or open, each with its figure in `signoff/pending` and run records 20 and 21:

- gate 1 of the top fails. Top 20's global route left 69,493 tracks of overflow after its extra
  iterations (M7 20,337, M6 16,055, M3 12,955, M5 12,282), at the channel rows' ends beside the
  strips and in the strips level with the middle of ports 1, 2, 5 and 6, where the ports' own
  select trees and clock trees run. A first route of the same database without extra iterations
  read -109.6 ps at the route's estimate.
- the top's timing after the tree (top 20, placement estimate): -117.8 ps, TNS -13.2 ns, the
  request buses from port 3 to slice 0 and from port 0 to slice 3; hold -28.5 ps
- the slice does not sign off (SIGNOFF OPEN): setup -140.0 ps on 67 endpoints (pipeline 1's S2
  word, T19), hold -64.9 ps on the configuration inputs, 79 slew pins, port skew 123.8 ps, 176
  router markers, 20 DRC markers and 23 LVS shorts at the ends of state SRAM 1 (T19)
- slice 13 (the new floorplan) is not routed in detail nor signed off; its side queues' registers
  stand on both sides of state SRAMs 0 and 3, and 41 of their 494 clock nets have a sink over 40 um
  from the driver, which made slice 12's hold repair stack buffers on side inputs (-80.6 ps)
- the top's scan enable: electrical repair chained it through about 60 buffers (1.09 ns late at
  slice 0 at the global route's estimate, against its 10 ns bound in the flow). The repeater
  stage now gives such nets a buffer per side and slice band (0c360e7), tried through detailed
  placement only: slice 0's scan enable at 2.2 ns against 5.5 ns
- top 20's detailed route, started from the unrepaired global route, left 291,383 markers after its
  first iteration (M2 to M4 mostly) and was still running at the time of writing
- not run for the top: a finished detailed route, GDS, `signoff run`, flat timing, clock-tree
  check, scan shift and four-state runs on a final netlist, power and IR of either workload
- RTL freeze and the outline follow once the top is routed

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
