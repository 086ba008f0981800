# Jesi-QM

Jesi-QM is the stream-channel queue manager of one 8-core cluster. It holds the ring buffers,
pointers and waiter bits of 2,048 channels, executes blocking and non-blocking push and pop for
eight cores at up to eight operations a cycle, and wakes the cores' blocked threads. It is built in
ASAP7 at 1,066.67 MHz as a top level, `qm_top`, that places one hardened slice, `qm_slice`, four
times, with 50 SRAMs in all.

![qm_top placed](runs/qm_top_placed.png)

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), made on commit FIGURES_COMMIT.
Every level is placed and not yet routed, so nothing here is signed off.

TARGET_TABLE

## Status

STATUS_TEXT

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
