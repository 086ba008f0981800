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
this commit (the bench has since gained the BIST power window, and its 17 runs pass), those of the
slice from its `signoff run` on f9d0783 (slice 10, run record 18), and layout figures from the
commit that adds the run record that states them. `.ci/run` passed in a fresh clone of 385e0cd
with an empty HOME (7 passed, 0 failed). Nothing here is signed off. The picture is slice 10 as
routed.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: -10.4 ps at SS in sign-off on 2 endpoints, hold -22.2 ps (slice 10); top: -424.8 ps after its tree at the placement estimate, hold -14.1 ps (top 17), not routed | run 18 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 3b6ba1c |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 3.50% (`scripts/check_slvt` on slice 10) | run 18 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.47% (3.30 mV) at the functional workload, 0.41% at the BIST workload, without the factor 1.25 (0.59% with it), estimates; top not measured | run 18 |
| Peak power, both workloads | measured, larger one sizes the grid | slice: 76.2 mW functional, 71.4 mW memory BIST, so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 18 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 56.3% routed (slice 10) | runs 17, 18 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 761.67 um (5.08:1), not frozen | run 17 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 55,032 synthesized (top 17) | runs 17, 18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 28 of 30, 19 of 20 | 3a23310, run 18 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.7% of lines, 97.3% of branches; slice 100% of both | 3a23310, run 18 |

## Status

This is the fifth pass. Nothing is signed off, the top is not routed and the RTL is not frozen.

What changed (run record 18, design review T12 to T18):

- RTL: the core port's head slot select and filled flag are registers, proved equal to the head
  slot's own by `tests/cases/port_head` (in `make ci`); the far wake stages load their entry through
  a clock gate. Bench, mutants, coverage, the BIST fault test and the four-state run of the RTL pass
  on this RTL.
- Top clock tree: a port's delay buffers stand in the channel row above its slice and are measured
  after legalization; every region of top 16 lies within 30 ps at SS and at FF (top 15: ports up
  to 190 ps apart).
- Flow: a tie cell for each load, a buffer on each input that `buffer_ports` skips, electrical
  repair with held inputs free, setup repair without buffer removal at placement and tree; the
  global route's incremental routes keep their congestion, so the slice's repair rounds finish; the
  ECO recovers from DRT-1231; `make ECO=0` finishes a level from its detailed route.
- The memory BIST workload has a power window in the bench and a configuration of its own for each
  level (`make bist-power-LEVEL`).

Run and passed:

- bench 17 of 17 (8,000 operations per 1,000 cycles, worst pop latency 11), coverage and mutants
  (26 of 30, 18 of 20 in control logic) of the top on 3a23310, the BIST fault test 168 of 168, the
  four-state run of the top's RTL, and the head proof; `.ci/run` in fresh clones of 2ffabf7 and
  385e0cd (7 passed, 0 failed each)

Failed or open, each with its figure in `signoff/pending` and run record 18:

- the top does not route. Top 15's global route left 1,635,518 tracks of overflow, with the strips'
  vertical layers full and the worst edges over the slices beside their side pins, where each pin
  needs an M6 run to the edge (5.5 a um of height against 5.3 M6 tracks a um offered). Tops 16 and
  17 were not routed to the end. Bit-slicing the pins did not meet the bound; the review names two
  re-plans of both levels (T12). Gate 1 of the routing plan (zero overflow, setup within 5%) fails.
- the top's timing: after the tree, -413.1 ps (top 16) and -424.8 ps (top 17); the worst class is a
  slice's lane into the ports beside it, whose shared inverter stands towards the far lane stage
  (T18)
- the slice does not sign off: slice 10, the first bit-sliced slice routed, reached GDS and a full
  `signoff run` (SIGNOFF FAIL) with setup -10.4 ps on 2 endpoints, hold -22.2 ps, 88 slew pins,
  clock slew 175 ps at TT on 5 pins, 1,000 router markers, 53 DRC markers and 111 LVS shorts, all
  at the ends of the state SRAM pairs' pin channels (T19); its ECO could not route the 1,025 nets it
  repaired (T20), so it was finished from its detailed route (`make ECO=0`). Scan shift, the
  four-state run, SLVT and utilization pass on it.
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
