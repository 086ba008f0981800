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
this commit (CI repeated bench, mutants and coverage on 6e81528), those of the slice from its `signoff run` on 20e7f96 (slice 13 with its ECO, run record
22), and layout figures from the commit that adds the run record that states them. `.ci/run` passed
in fresh clones of 6e81528 and 6afc622 with an empty HOME (7 passed, 0 failed). Nothing here is
signed off. The picture is slice 13 as routed, through its ECO.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: +0.75 ps setup and +5.2 ps hold in sign-off in every mode (slice 13 with its ECO, whose equivalence fails on one register); top: -0.1 ps after placement, -80.9 ps after its tree, -168.2 ps at the unrepaired global route's estimate, hold -28.2 ps after the tree (top 23, on slice 14's tree views), not routed in detail | run 22 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 3b6ba1c |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 1.46% (`scripts/check_slvt` on slice 11) | run 19 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.36% (2.50 mV) at the functional workload and 0.35% (2.43 mV) at the BIST workload (slice 13 with its ECO), without the factor 1.25, estimates; top not measured | runs 19, 22 |
| Peak power, both workloads | measured, larger one sizes the grid | slice: 76.1 mW functional, 71.2 mW memory BIST (slice 13 with its ECO), so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | runs 19, 22 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 57.3% routed (slice 11) | runs 17, 19 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 823.5 um (5.50:1) with 110 um slices, not frozen | run 22 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 55,032 synthesized (top 17) | runs 17, 18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 19 of 20 | 3a23310, run 19 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.7% of lines, 97.3% of branches; slice 100% of both | 3a23310, run 19 |

## Status

This is the eighth pass. Nothing is signed off, the top is not routed in detail and the RTL is not
frozen.

What changed (run record 22, design review R8):

- Floorplan: the slice is 110 um wide (184.68 um tall at 52%), the side strips are 19.9 um and the
  die is 149.84 um by 823.5 um (5.50:1). At 120 um the ports had filled their 14.9 um strips, and
  the top's global route overflowed them vertically. Top 23 on the new outline left 35,346 tracks of
  overflow (top 20: 69,493), of which only 4,824 on the vertical layers (45,574), and read -80.9 ps
  after its tree (top 20: -117.8 ps). A review of the changed plan found eleven faults, listed with
  their fixes in the design review.
- Top: cells shared by the ports of one side join the port beside the slice they read or drive.
  Left free, a lane bit's inverter was placed at the far end of the die, and top 22 placed at
  -363.8 ps.
- Tree stage: the scan ordering moved a buffer that setup repair had shared between a chain's scan
  output and the logic, which changed slice 13's function (equivalence failed on `idle`). The
  chain's end is now the pin from which only buffers lead to the scan output.
- Slice 13 (state SRAM pairs at the ends of the middle band) was routed, finished through its ECO
  and signed off: setup +0.75 ps and hold +5.2 ps in every mode, 4 slew pins, 0 judged DRC markers,
  3 LVS shorts, 22 router markers, port skew 77.8 ps, IR 0.36%.

Run and passed:

- `signoff run` of slice 13 with its ECO: 19 checks pass, among them slack (the timing itself),
  DRC, the gate-level simulation, power (76.1 mW) and IR (0.36%), mutants and coverage
- `.ci/run` in fresh clones of 6e81528 and 6afc622 with an empty HOME (7 passed, 0 failed, 22 and
  24 minutes); the commits after them change documents only

Failed or open, each with its figure in `signoff/pending` and run record 22:

- slice 13 does not sign off (SIGNOFF FAIL): equivalence and the RTL comparison fail on `idle`
  (fixed in the flow, not rerun); port skew 77.8 ps against 46.9 ps; 4 slew pins at SS; 22 router
  markers and 3 LVS shorts at state SRAM 2's pins
- gate 1 of the top fails: top 23's global route left 35,346 tracks of overflow, 26,312 of the
  horizontal part at the channel rows' ends beside the strips, where every flight turns between
  the strip and the slice half (review R8-5). Keeping the flights from repair (top 24) cut it to
  29,681 but cost 62 ps at the route's estimate and was taken back
- slice 14 (110 um) is routed in detail with 7 router markers (slice 13: 33), after -12.0 ps and
  hold +6.0 ps at global route; its ECO was running at the time of writing, its final stage, views
  and sign-off were not run, and the tops stand on the views of its tree database
- not run for the top: a detailed route, GDS, `signoff run`, flat timing, clock-tree check, scan
  shift and four-state runs on a final netlist, power and IR of either workload
- the outline's 5.50:1 is at the ceiling that the plan allows until RTL freeze, against the
  specification's "about 5:1"; RTL freeze and the outline follow once the top is routed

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
