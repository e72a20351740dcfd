# Chantilly-ILKN bridge (`ilkn_bridge`)

`ilkn_bridge` joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core
on its south edge, in ASAP7. Each received Ethernet frame is classified by its VLAN priority onto
one of 32 Interlaken channels, held in its port's ingress SRAMs and merged onto the 2-segment
Interlaken transmit bus in bursts. In the other direction the frames of each channel are stored
whole in the port's egress SRAM and sent to the MAC. PFC frames on the Ethernet side and calendar
XOFF bits on the Interlaken side carry flow control between the two. The block runs on
`clk_core` at 1.0625 GHz and divides it by 2 and 4 for the register interface and the MAC buses.
It holds 12 SRAM macros (eight 256x128, four 256x256).

<img src="doc/layout.png" width="600" alt="placed layout: ingress macro pairs on the south edge, egress macros on the north edge">

**Status: not signed off.** The design is routed and the sign-off command has been run on it;
its open items stand in [signoff/pending](signoff/pending) and [tb/pending](tb/pending) with
their figures, and the table below gives the state of each target. The RTL is not frozen yet.

## Targets against results

FIGURES_TABLE

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, mutants),
synthesis, the flow through placement with its floorplan check, equivalence of the placed
netlist with the RTL, the early sign-off run of the placed layout and the four-state reset
check. It takes about 30 minutes on 15 cores.

| target | what it does |
|---|---|
| `make bench` | every testbench run in the two-state simulator |
| `make bench-4state` | every testbench run in four states |
| `make bench-depth` | the workload at `STAGE_DEPTH` 1, 2 and 3 |
| `make xcheck` | no control output is unknown after reset |
| `make model` | the Murphi models of flow control and the merge pipeline (outside CI) |
| `make synth` | synthesis at the slow corner, `STAGE_DEPTH` 2 by default |
| `make floorplan pdn place` | floorplan, power grid, placement with scan swap and stitching |
| `make cts route finish` | clock tree, routing, fill, final DEF and GDS, layout picture |
| `make eco` | the scripted ECO round on the routed database |
| `make check-floorplan check-clocks check-vt check-scan` | the project's own checks of the layout |
| `make signoff` | the whole flow and a full run of the sign-off command |

Outputs go to `build/`, which may be a link to a folder elsewhere. A stage is redone only when
the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
signs the design off. Synthesis, place and route, simulation and equivalence use the tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each
runs. Everything that names those tools lives in `tools/`. The layout scripts in `flow/` are
OpenROAD Tcl, and the constraints in `constraints/` are plain SDC. Pictures, the GDS merge and
the two-state simulations use KLayout, OpenROAD and Verilator. The Murphi models need the
distribution's `rumur` package.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `ilkn_bridge.sv` is the top |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | testbench, reference model, four-state and scan shift benches |
| `model/` | Murphi models of flow control and the merge pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test cases written here (`cases/`) |
| `tools/` | tool-specific scripts and make includes |

The specification is [doc/plan.rst](doc/plan.rst), and what is seen at the pins and registers is
in [doc/interface.rst](doc/interface.rst).
