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
this commit (CI repeated bench, mutants and coverage on 311c9fd), those of the slice from its `signoff run` on f2b0b1f (slice 14 with its fourth ECO, run
record 29), and layout figures from the commit that adds the run record that states them. `.ci/run` passed in
fresh clones of b90a398, 06a8c01 and 47309c5 with an empty HOME (7 passed, 0 failed, 17 to 20 minutes). Nothing here is signed off. The picture is slice 14 as routed, through its fourth ECO.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: -15.0 ps setup at SS and +5.6 ps hold at FF in sign-off (slice 14 with its fourth ECO; its third ECO met setup by +5.4 ps with hold at +2.8 ps); top: -0.4 ps after placement (top 31), -31.0 ps after its tree and hold -81.1 ps, -150.0 ps at the global route before repair and -127.5 ps with hold -1.4 ps after its two repair rounds (top 33, on slice 14's final views), not routed in detail | runs 26, 27, 29 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 3b6ba1c |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 1.46% (`scripts/check_slvt` on slice 11) | run 19 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.35% (2.46 mV) at both the functional and the BIST workload (slice 14 with its fourth ECO), without the factor 1.25, estimates; top not measured | run 29 |
| Peak power, both workloads | measured, larger one sizes the grid | slice: 75.7 mW functional, 71.1 mW memory BIST (slice 14 with its fourth ECO), so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 29 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 57.3% routed (slice 11) | runs 17, 19 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 823.5 um (5.50:1) with 110 um slices, not frozen | run 22 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 55,032 synthesized (top 17) | runs 17, 18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 29 of 30, 19 of 20; the survivors and their reasons in run 23 | 86c7533, run 23 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.7% of lines, 97.3% of branches; slice 100% of both | 3a23310, run 19 |

## Status

This is the tenth pass. Nothing is signed off, the top is not routed in detail and the RTL is not
frozen.

What changed (run records 25 to 29):

- Top route: at most 300 of a channel side's flight repeaters stand in the strip, and the global
  router holds back 5% of M5 to M7 for the detailed router (15% of M2 to M4) and makes 30 extra
  iterations. The top's first global route now leaves no overflow (top 32) or 10 tracks (top 33),
  against 4,258 for top 29.
- Top clock tree: the balance brings every region to the latest one without delay buffers and takes
  buffers off a chain that overshoots, so the tree's target fell from 938.1 ps (top 29) to 705.8 ps
  (tops 31 and 33). The global route stage balances the tree again on its routed clock wires (top
  33: every region within 791.6 to 805.4 ps at SS), with the resizer making and removing the
  buffers.
- Top repair: two repair rounds of electrical and setup repair run on the route's wires. Top 33's
  first setup repair took the route from -150.0 to -23.3 ps (3 endpoints), and after both rounds
  and their reroutes it read -127.5 ps with hold at -1.4 ps. Each hold buffer reroutes the dirty nets
  through a full router run, so the stage takes about two hours.
- Slice 14's second ECO buffers far loads near the slew limit, delays the clock of early port
  registers, puts a delay cell on hold endpoints that the hold repair leaves, and lets the routing
  stage's marker areas be routed afresh. Setup, hold, slew and port skew now pass in sign-off, and
  the router markers rose from 12 to 22.
- Slice 14's third ECO gives weak drivers near the slew limit their SLVT flavour, which keeps their
  wires, before the electrical repair, so that no repair buffer lands on the far side of a state
  SRAM from its pins. Registers behind a port delay buffer get a delay cell up to 8 ps above the
  hold margin, and the rip-up near the routing stage's markers is gone. The router markers fell
  from 22 to 4 and the LVS shorts from 6 to 1, all on nets where the routing stage had left its own.
- Slice 14's fourth ECO takes the wires off the nets in the routing stage's markers and routes every
  net without wires by a full global route with each SRAM widened by a gcell, times the nets that
  its buffers cut on placement estimates, and aims its hold repair 1 ps above the margin. The four
  markers at state SRAMs 0 and 1 and the LVS short are gone and one endpoint is left under the hold
  margin, but a 55-load net that the route took 44 um longer fails setup by 15.0 ps and the slew
  limit at 21 pins.

Run and passed:

- `signoff run` of slice 14 with its fourth ECO on f2b0b1f, with `--record`: SIGNOFF FAIL, 24
  checks pass, among them LVS, clocks, equivalence, DRC, the gate-level simulation, power
  (75.7 mW), IR (0.35%), mutants and coverage; its BIST workload (71.1 mW, 0.35%)
- the project's scan shift (16 chains) and four-state run on that final netlist
- `.ci/run` in fresh clones of b90a398, 06a8c01 and 47309c5 (the last code commit's flow) with an
  empty HOME (7 passed, 0 failed, 19, 20 and 17 minutes)

Failed or open, each with its figure in `signoff/pending` and run records 26 and 29:

- slice 14 is not signed off: after its fourth ECO, setup misses by 15.0 ps at SS and 21 pins
  exceed the slew limit, all on `net3367`, and 1 router marker is left at state SRAM 2's pin edge.
  Hold at FF is +5.6 ps at one endpoint, under the slice's 6 ps margin for flat timing. The third
  ECO's database (run record 27, SIGNOFF OPEN with 4 markers and 1 LVS short) stays the best one
- gate 1 of the top fails: top 33's finished route left 4 congested edges and -127.5 ps (TNS -6.3
  ns), since each repair round's reroute takes back most of its setup repair, for reasons not yet
  read (top 34, without hold repair: -277.9 ps after the first reroute)
- gate 2 fails: hold after the tree is -81.1 ps at FF (top 33), on core inputs into registers behind
  port 7's clock gates, clocked 68 ps after the port budgets' reference register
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
