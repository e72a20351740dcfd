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

**Status: not signed off.** The full RTL passes every testbench run, and the current netlist is
placed, routed and streamed to GDS, and has been through most of a full run of the sign-off
command (the drc, clocks and mutant checks of that run did not finish; see runs/run2.rst).
Functional mode meets setup and hold at SS and FF. Shift-mode hold, the clk_core and clk_port
insertion and the clk_port landing at SS, a few slews, the port buffers and the size target are
missed; each stands with its figure in [signoff/pending](signoff/pending). The RTL is not frozen.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst). run2 is the
current netlist (commit 1769c6e) taken through placement, clock tree, routing, two ECO rounds
(SS, then FF), the GDS and a full run of the sign-off command.

| target | limit | result | run |
|---|---|---|---|
| setup, functional mode | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | met (sign-off timing) | run2 |
| hold, functional mode | 0 ps or more at SS and FF | met (sign-off timing) | run2 |
| hold, shift mode | 0 ps or more | **-81.9 ps at SS, -79.8 ps at FF** | run2 |
| skew | 80 ps per clock | 56.4 / 9.4 / 15.7 ps (core, half, port, SS) | run2 |
| insertion | clk_core 350 ps, divided and clk_port_out 420 ps | **354.7** / 376.7 / **425.0** ps, pins 383.7 and 292.3 ps (SS) | run2 |
| divided-clock landing | within 80 ps of the core sinks | clk_half +43.2 ps, **clk_port +101.7 ps** (SS); +23.9 and +63.5 ps (FF) | run2 |
| slew | Liberty's and the SDC's limits | **13 pins at 356 ps against 320 ps** | run2 |
| port buffers | a buffer at each port | **1,012 ports without** | run2 |
| LVS, equivalence, RTL match, crossings, grid, routing, power, gate simulation | pass | pass | run2 |
| IR drop | 3% per rail | 0.78% VDD, 1.06% VSS | run2 |
| DRC | no marker beyond a stock block's | **not finished in run2** | |
| Vt mix | SLVT 32% of cells or less | 5.9% | run2 |
| utilization | 48% at the outline | 48.05% at floorplan, 54.14% routed | run2 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run2 |
| scan | 16 chains within 10% | 16 chains of 1,421 to 1,572 flops, each within one clock domain but one | run2 |
| size | about 50,000 placed cells | **101,622 placed, 148,981 routed (not met)** | run2 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (29 and 17 with seed 2) | mutant runs at commit 4b0d84a |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | coverage run at commit 4b0d84a |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **not signed off**; see signoff/pending | run2 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. It takes about 30 minutes on 15 cores.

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
