# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_slice routed](runs/qm_slice_routed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst). Verification figures of the
top come from `signoff run --only lock,design,bench,mutants,coverage` on 04a5f45 (run record 29),
repeated by CI on 690368b, whose RTL is that of this commit, with the same figures, those of the slice from its `signoff run` on 9cf9577 (slice 14 with
its fifth ECO, run record 32), and layout figures from the commit that adds the run record that
states them. Tops 31 to 36 have the core ports of e8ae359, and tops 37 and 38 the changed ones
(top 38's netlist differs from this commit's in one gate group of port 1). `.ci/run` passed in fresh clones of 9729b55, 19f450c,
690368b, a32d9c1 and bbfd522 with an empty HOME (8 passed, 0 failed, 20 to 23 minutes). The slice passes `signoff run`, but the design is not signed off. The picture is slice 14 as routed, through its
fifth ECO.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1,066.67 MHz (0.9375 ns) at SS, 0.63 V, 100 C | slice: +5.6 ps setup at SS and +6.5 ps hold at FF in sign-off (slice 14 with its fifth ECO; its fourth ECO missed setup by 15.0 ps); top, with the core ports of e8ae359: -0.4 ps after placement (top 31), -31.0 ps after its tree and hold -81.1 ps, -150.0 ps at the global route before repair and -127.5 ps with hold -1.4 ps after its two repair rounds (top 33), -85.6 ps after the first round of top 36; top 39, on the changed core port: -3.5 ps placed, -54.2 ps after its tree with hold -19.2 ps, -62.0 ps with hold -14.0 ps after its route stage, no overflow; not routed in detail. The core pins' paths in the synthesized top now take at most 4 cells and 151 to 202 ps buffered, against 12 cells and up to 495.7 ps | runs 26 to 33 |
| Uncertainty | 28 ps setup, 8 ps hold | in every mode's SDC | run 06 |
| Port budgets | core ports 330 ps, APB 5 ns of pclk | in the top's SDC | run 06 |
| Throughput | 8 operations a cycle | 8,000 operations per 1,000 cycles (`+test=workload`) | 04a5f45, run 29 |
| Pop latency | at most 12 cycles | 10 cycles for a core and slice side by side or one apart, 11 for two or three apart, each checked against the interface (`+test=latency`) | 3b6ba1c; worst 11 again on 04a5f45, run 29 |
| Pointer update | seen by the next operation one cycle later | back-to-back operations at distances 1 to 4 pass; Murphi pipeline model finds no error | runs 04, 05 |
| BIST march | stuck, transition, coupling and address faults | 165 of 165 injected faults detected on the three macro types | run 04 |
| SLVT share | at most 32% of cells | slice 1.46% (`scripts/check_slvt` on slice 11) | run 19 |
| Static IR drop | at most 3% per rail at 1.25 times peak power (0.6% of it in a slice) | slice: 0.35% (2.46 mV) at both the functional and the BIST workload (slice 14 with its fifth ECO), without the factor 1.25, estimates; top not measured | run 32 |
| Peak power, both workloads | measured, larger one sizes the grid | slice: 75.7 mW functional, 71.1 mW memory BIST (slice 14 with its fifth ECO), so the functional workload sizes the slice's grid (SRAM figures of the specification, estimates); top not measured | run 32 |
| Slice utilization | 52% at the start | 54% placed, 55% after the tree (slice 8); 57.3% routed (slice 11) | runs 17, 19 |
| Outline | about 5:1, long edges facing the cores | 149.84 um by 823.5 um (5.50:1) with 110 um slices, not frozen | run 22 |
| Channels between partitions | at most 12 um | 10 um | run 06 |
| Cells | estimates 21,000 a slice and 18,000 at the top; planned sizes 42,000 a slice (a ceiling at twice the estimate) and 54,000 at the top (corrected from the first synthesis's count, which the 16-slot reorder buffers set) | slice 20,744 synthesized; top 61,044 synthesized with the changed core ports, each mapped on its own (60,261 mapped flat, 55,032 before the change) | runs 17, 18, 29, 30 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 (86.7%), 18 of 20 in control logic (90%); slice 29 of 30, 19 of 20; the survivors and their reasons in run 23 | 04a5f45, runs 23 and 29 |
| Coverage | 90% of lines and branches (from RTL freeze) | top 99.67% of lines, 97.4% of branches; slice 100% of both | 04a5f45, runs 19 and 29 |

## Status

This is the twelfth pass. The slice passes its sign-off, but the design is not signed off: the top
is not routed in detail and the RTL is not frozen.

What changed (run records 27 to 33):

- Core port: its pins only select among outcomes that registers have computed, and no clock gate's
  enable depends on a pin. Top 33's route stage had missed setup at 495 endpoints, 458 of them on
  paths from core inputs, which have about 450 ps at SS from pin to flop once the reference
  register's late clock and the 5% derates are counted. The pin paths of the synthesized top fell
  from up to 12 cells (495.7 ps buffered) to at most 4 (202.0 ps), for 5% more cell area, and
  `scripts/check_pin_depth` now holds them in CI. Protocol, latency and throughput are unchanged.
- Synthesis maps each core port on its own, from the RTL read with its hierarchy kept. Mapped flat,
  the changed ports shared an inverted copy of each slice lane between the east ports, and top 37
  read -59.4 ps after placement on the flights that this made; top 38 reads +0.7 ps.
- Top flow: hold repair keeps setup slack clear of its buffers, 100 ps after the tree and 40 ps on
  the route. Top 36 ran with it and lost as much in its first round's legalization and reroute
  (-14.6 ps to -85.6 ps) as top 33 had without it, so that loss is not the hold buffers'.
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
- The tree stage repairs slew and capacitance after it orders the scan chains again, with the flight
  nets held as placement left them. Top 38's tree had left 272 scan inputs up to 1.4 ns and its
  worst path through a 407 ps slew; top 39's tree stage buffered 235 nets.
- Top 39 (run record 33), the first top on the changed core port whose route stage ran to its end:
  no overflow, -62.0 ps (TNS -0.55 ns) and hold -14.0 ps after two repair rounds. Each round's
  setup repair reaches zero, and its reroute makes nets longer than the repair assumed (1,118 pins
  over the slew limit after round 1, -129.6 ps). The worst paths end at clock-gate enables, whose
  gates are clocked well ahead of their registers.
- Placement and the tree stage hold only the flight nets between repeaters and block pins from the
  first electrical repair. A flight net that also feeds logic is repaired with the rest, since its
  branch to the logic runs on the lower layers: top 39's route ended with such nets at up to
  802 ps of slew (run records 33 and 34).
- Slice 14's fifth ECO routes the marker nets alone with the SRAMs widened, in each routing session,
  and names the nets for the repair session's route, which widens nothing. A net whose cells were
  only resized in place keeps the routing stage's guides, so `net3367` stays at 160 um, and every
  register on a leaf net that a port delay buffer cuts keeps the 8 ps hold guard. Sign-off passes,
  with no router marker, no LVS short, no slew pin over the limit and hold at FF at least 6.5 ps.

Run and passed:

- `signoff run` of slice 14 with its third ECO on c5ea6a4, with `--record`: SIGNOFF OPEN, 25
  checks pass, among them slack, clocks, electrical, equivalence, DRC, the gate-level simulation,
  power (75.7 mW), IR (0.35%), mutants and coverage; its BIST workload (71.1 mW, 0.35%)
- `signoff run` of slice 14 with its fourth ECO on f2b0b1f, with `--record`: SIGNOFF FAIL, 24
  checks pass, among them LVS, clocks, equivalence, DRC, the gate-level simulation, power
  (75.7 mW), IR (0.35%), mutants and coverage; its BIST workload (71.1 mW, 0.35%)
- `signoff run` of slice 14 with its fifth ECO, with `--record`, on dc8f140 (SIGNOFF FAIL only on
  the fourth ECO's pending rows for slack, electrical and routing, under which nothing failed) and
  on 9cf9577 with those rows removed: SIGNOFF PASS, 27 checks pass; its BIST workload
  (71.1 mW, 0.35%)
- the project's scan shift (16 chains) and four-state run on the final netlists of the third to
  fifth ECOs
- `signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage` on the changed core
  port (b0e969b and 04a5f45), the core port's head proof and the BIST fault test
- `.ci/run` in fresh clones with an empty HOME: 9729b55 (the merge of the changed core port) and
  19f450c, 8 passed, 0 failed, 23 and 21 minutes; 690368b (each core port mapped on its own, merged
  here), 8 passed, 0 failed, 21 minutes, after d95c9d1 had failed the pin-depth check by one cell
  (run record 30)
- `.ci/run` in fresh clones with an empty HOME on a32d9c1 and bbfd522: 8 passed, 0 failed, 23 and
  20 minutes

Failed or open, each with its figure in `signoff/pending` and run records 26 to 33:

- gate 1 of the top fails on its slack: top 39 leaves no overflow but -62.0 ps at the global route
  against -47 ps, on slice lanes into the core ports' clock-gate enables (run record 33). On the old
  core ports top 33 had left -127.5 ps and 4 congested edges
- gate 2 fails: after top 39's tree, setup is -54.2 ps (port 4's request bus to slice 3) and hold at
  FF -19.2 ps on core inputs of the ports clocked latest (top 33: -31.0 and -81.1 ps on the old port)
- the top is not routed in detail: top 39's detailed route left 110,759 markers after its first
  iteration and 2,818 after its sixth, and was still running at this commit (run record 33)
- top 40 (run record 34) repairs the flight nets that feed logic with the rest of the design: -2.2
  ps after placement, -56.4 ps with hold met at FF after its tree, no overflow after its first
  global route; its repair rounds were running at this commit
- top 35, the first detailed route of the top (top 33's global route): 119,698 violations after the
  router's first iteration, mostly on M2 and M3, and 67,473 at 70% of its second, when it was
  stopped to free memory. The router needed 26.8 GB, and a first attempt was ended by the kernel's
  out-of-memory killer
- the old and new core ports are proved equal on the wake side only; the request and response
  side rests on a bounded check, 40 million cycles of random comparison and the bench
- not run for the top: GDS, `signoff run`, flat timing, clock-tree check, scan shift and four-state
  runs on a final netlist, power and IR of either workload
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
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, mutants and coverage, the slice through global placement with its checks, the early sign-off of both levels, the floorplan check, the BIST fault test, the core port's head proof and the depth of the core pins' paths in the top's netlist |
| `make qm_slice`, `make qm_top` | synthesis to GDS, a database per stage under `build/LEVEL/` |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's own scripts: scan shift simulation, four-state simulation, SLVT share, utilization, flat timing and clock tree |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make qm_slice-early`, `make qm_top-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about three minutes) |

Timing views of the slice come from its routed database; `VIEW_STAGE=7_detail_place` takes them
from the placed one instead, as CI does. `build/` is where every result goes. It may be a link to a
cache folder, and every result rebuilds from the committed files.
