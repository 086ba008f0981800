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
this commit, those of the slice from its `signoff run` on 350e724 (slice 11, run record 19), and
layout figures from the commit that adds the run record that states them. `.ci/run` passed in a
fresh clone of 5b4506a with an empty HOME (7 passed, 0 failed). Nothing here is signed off. The
picture is slice 11 as routed.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: -295.9 ps at SS in sign-off on 130 endpoints, hold -73.2 ps (slice 11; slice 10 had -10.4 and -22.2 ps); top: -17.6 ps after placement and -96.7 ps after its tree at the placement estimate, hold -132.7 ps (top 19), not routed | runs 18, 19 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 3b6ba1c |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 1.46% (`scripts/check_slvt` on slice 11) | run 19 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.40% (2.78 mV) at the functional workload, 0.39% at the BIST workload (slice 11), without the factor 1.25, estimates; top not measured | run 19 |
| Peak power, both workloads | measured, larger one sizes the grid | slice: 76.4 mW functional, 71.2 mW memory BIST (slice 11), so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 19 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 57.3% routed (slice 11) | runs 17, 19 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 761.67 um (5.08:1), not frozen | run 17 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 55,032 synthesized (top 17) | runs 17, 18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 19 of 20 | 3a23310, run 19 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.7% of lines, 97.3% of branches; slice 100% of both | 3a23310, run 19 |

## Status

This is the sixth pass. Nothing is signed off, the top is not routed and the RTL is not frozen.

What changed (run record 19, design review T12, T18, T19, T21 and T22):

- Slice: the 397 side pins of each edge span the whole edge (2.4 a um) instead of the 72 um
  between the token rows, and the state SRAM pairs' pin channels are 14 um wide (10 before).
- Top: with the core pins spread alike, a port's slots stand beside the slice pins they serve, and
  top 19 met setup within 18 ps after placement (top 17: -339 ps, TNS -171 ns). The flow's SDC holds
  every pin to 320 ps of slew (the slice views carry no limit, and a bus valid had run bare into
  slice 3 at 2.7 ns), and outside `shift` only the clk chains' scan outputs are bounded to the shift
  period (the tck chain's output had read -232 ps).

- ECO stage (T20): cells that the repair leaves alone stay in place and their nets keep their
  wires, and each routing attempt runs in a session of its own. On slice 10's routed database it
  finished for the first time: 650 router markers against 1,006, hold -13.6 to +4.3 ps, 93 slew
  violations to 26, setup unchanged (-31.6 ps). It no longer repairs the clock tree.

Run and passed:

- slice 11 routed in detail to 294 router markers (slice 10: 1,006), GDS with 0 errors
- `signoff run` of slice 11: 21 checks pass, among them equivalence, the gate-level simulation,
  power (76.4 mW) and IR (0.40%), and mutants (28 of 30, 19 of 20); clock slew now passes. Scan
  shift through all 16 chains and the four-state run pass on it.
- `.ci/run` in fresh clones of 350e724 and 5b4506a with an empty HOME (7 passed, 0 failed each)

Failed or open, each with its figure in `signoff/pending` and run record 19:

- the top does not route. The first global route of top 18 left 881,217 tracks of overflow (top 17:
  894,311). Spreading the pins halved the M6 overflow, but two thirds of the total is on M3 in the
  strips at the cuts through slices 1 and 2, on the ports' own logic and repeater nets (T6). The
  next step is to take the ports' vertical wiring off the strips' M3. Gate 1 (zero overflow, setup
  within 5%) fails.
- the top's timing after the tree (top 19, placement estimate): -96.7 ps, TNS -3.0 ns; hold -132.7
  ps on core inputs into the ports' gated registers, which hold repair could not fix without
  breaking setup; 793 pins over 320 ps
- the slice does not sign off. Slice 11 (SIGNOFF FAIL) routes better than slice 10 (294 router
  markers, 14 DRC markers and 45 LVS shorts against 1,006, 53 and 111, still at the ends of state
  SRAM 1, T19) but times worse: setup -295.9 ps on 130 endpoints, where the global route's last
  round took one net round the state row, hold -73.2 ps, 103 slew pins, port skew 123.5 ps. It was
  finished without its ECO (`make ECO=0`). The reworked ECO stage was not run on it.
- not run for the top: detailed route, GDS, `signoff run`, flat timing, clock-tree check, scan shift
  and four-state runs on a final netlist, power and IR of either workload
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
