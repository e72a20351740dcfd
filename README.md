# Chantilly-ILKN bridge (`ilkn_bridge`)

`ilkn_bridge` joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core
on its south edge, in ASAP7. Each received Ethernet frame is classified by its VLAN priority onto
one of 32 Interlaken channels, held in its port's ingress SRAMs and merged onto the 2-segment
Interlaken transmit bus in bursts. In the other direction the frames of each channel are stored
whole in the port's egress SRAM and sent to the MAC. PFC frames on the Ethernet side and calendar
XOFF bits on the Interlaken side carry flow control between the two. The block runs on
`clk_core` at 1.0625 GHz and divides it by 2 and 4 for the register interface and the MAC buses.
It holds 12 SRAM macros (eight 256x128, four 256x256).

<img src="doc/placement.png" width="800" alt="placement of run8: ingress macro pairs on the south edge, egress macros on the north edge, cells coloured by unit">

Placement of run9's final layout (run8's, rebuilt), drawn by `make placement-picture`
(doc/placement.png is its output): standard cells coloured by unit, SRAM macros named, the reserved M7 bands in blue and the
pin groups on the edges. Synthesis keeps unit names on flops and macros only, so each gate takes
the unit of most of its neighbours and the borders between units are approximate. Repair and
hold buffers are grey. The routed picture is in runs/run8.rst.

**Status: signed off (run9).** The full RTL passes every testbench run, and the RTL is frozen at
commit 1769c6e: its scan netlist holds 16,265.2 um2 of cells, which with the 22,407.8 um2 of
macros at 48% utilization gives the fixed outline of 401.760 x 200.880 um (80,705.5 um2).

run9 is one `make signoff` from a clean checkout of commit 400bb79 into an empty build folder:
the frozen RTL taken through synthesis, placement, clock tree, routing and eight scripted ECO
rounds, the project's own checks and a whole run of the sign-off command in both modes at SS, TT
and FF, which ended in SIGNOFF PASS (runs/run9.rst). It rebuilt run8's layout byte for byte, so
the hand-off views of run8 describe it too. One item stays open in
[signoff/pending](signoff/pending): the placed size, three times the requirements' estimate,
most of it hold cells. IR drop is held to the block's own limit of 3% at its M7 pins.

The default flow is still run8's. A second flow, `FLOW_VARIANT=hold`, fixes the hold padding at
its causes and ends with 10,161 hold cells in 114,802 cells instead of 53,092 in 158,299
(run10, runs/hold.rst). It passes the project's own checks and the sign-off command's slack and
electrical checks (runs/run10.rst) but has not been through a whole sign-off run, so it is not
the default yet.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst). run9 is the
clean rebuild of run8: the frozen netlist taken through placement, clock tree, routing and eight
ECO rounds (SS, FF, SS with clock edits, SS and FF together with clock edits, then four rounds of
slew, load and setup repair at SS and FF) and a whole run of the sign-off command. Its layout and
the figures of its sign-off run are run8's.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | +28.3 ps (func, SS), +1,482.5 ps (shift, SS); met at TT and FF (sign-off) | run9 |
| hold, both modes | 0 ps or more at SS, TT and FF | +30.1 / +19.0 / +8.6 ps at SS / TT / FF in both modes (sign-off) | run9 |
| skew | 80 ps per clock | 64.9 / 5.0 / 27.8 ps (core, half, port, SS) | run9 |
| insertion | clk_core 350 ps, divided and forwarded pins 420 ps | 346.3 / 363.7 / 406.4 ps, pins 370.4 and 366.1 ps (SS) | run9 |
| divided-clock landing | within 80 ps of the core sinks | clk_half +35.6 ps, clk_port +76.2 ps (SS); +19.7 and +45.2 ps (FF) | run9 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | pass; worst slew 0.306 ns against 0.32 ns at SS (sign-off) | run9 |
| LVS, equivalence, RTL match, crossings, grid, macros, power, routing, gate simulation | pass | pass (sign-off) | run9 |
| clocks, constrained, exceptions, port budgets (sdc) | pass; budgets counted from the mean clock arrival | pass in both modes (sign-off) | run9 |
| IR drop | 3% per rail | 1.11% VDD, 1.26% VSS, fed at the M7 pins | run9 |
| DRC | no rule beyond a stock block's | pass on 173 sampled windows, and on two further draws of 173 (seeds 2 and 3) | run9 |
| Vt mix | SLVT 32% of cells or less | 2.8% | run9 |
| utilization | 48% at the outline | 48.05% at floorplan, 55.05% routed | run9 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run9 |
| scan | 16 chains within 10% | 16 chains of 1,421 to 1,572 flops, spread 9.8%; shift simulation passes | run9 |
| size | about 50,000 placed cells | **104,184 placed, 158,299 routed (not met)**; hold variant 114,802 routed | run9, run10 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (one survivor, below) | sign-off mutants, run9 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | sign-off coverage, run9 |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **SIGNOFF PASS**, whole run | run9 |

The surviving control mutant loads tag word 110 of port 1 without its write enable. It can only
show with overlapping regions, which the register interface forbids, so no bench run reaches it.
The egress region rule of the specification counts three words for the egress buffer's
frame-count delay (F + 3 in its frame term). The flow-control model checks that term at one word a
port cycle and loses a frame without it; the three words at the per-port limit rest on reasoning,
as a model run with a delay of two port cycles did not finish within its five minutes (see "Model
checking of flow control and the merge pipeline", finding 11).

Known weaknesses of the signed-off layout, each with its record:

- The signed-off flow pads hold at every endpoint under a 15 ps margin at FF, in both modes, and
  its layout carries 53,092 hold cells, most of its growth past the estimated size (review item
  I-5, signoff/pending). The hold variant (run10) cuts them to 10,161 but is not signed off yet,
  needs six ECO rounds where we aimed for three, and meets hold at sign-off by 0.1 ps only, on a
  scan input whose budget the flow reads 14 ps more kindly (runs/hold.rst, runs/run10.rst).
- The clock targets have little in hand at SS: 3.7 ps on the core insertion and 3.8 ps on the
  clk_port landing (run9). Both meet on the core crossing registers, and the window between them
  is narrower than the landing stages of the clock tree can place (runs/run10.rst).
- The SRAM macros have typical timing views only and no layout, so paths through them are
  estimates, and LVS and DRC take them as their LEF pins; the kit has no LVS deck, so sign-off
  traced metal and vias to the cells' pins and extracted no device. DRC ran on 173 of the die's
  861 windows in each of three draws (run9's sign-off run, seeds 2 and 3); the draws may overlap,
  and the sign-off reports do not say where each window lies (runs/run9.rst).
- The flow is repeatable at a pinned thread count (4); placement differs between thread counts.
- `merge_depth1` of `make model` ends close to its five-minute limit and has timed out under
  load before.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. A trial of it on a clean clone of commit a6649b1 with an empty HOME passed in 28
minutes on 15 cores, beside a sign-off run.

| target | what it does |
|---|---|
| `make bench` | every testbench run in the two-state simulator |
| `make bench-4state` | every testbench run in four states |
| `make bench-depth` | the workload at `STAGE_DEPTH` 1, 2 and 3 |
| `make xcheck` | no control output is unknown after reset |
| `make model` | the Murphi models of flow control and the merge pipeline (outside CI) |
| `make synth` | synthesis at the slow corner, `STAGE_DEPTH` 2 by default |
| `make floorplan pdn place` | floorplan, power grid, placement with scan swap and stitching |
| `make cts route` | clock tree and routing |
| `make eco8` | the eight scripted ECO rounds on the routed database (SS, FF, clock edits at SS and at SS and FF together, then four rounds of slew, load and setup), then the final stage |
| `make eco6 FLOW_VARIANT=hold` | the hold variant from the clock tree on, with its six ECO rounds (any target takes `FLOW_VARIANT=hold`) |
| `make hold-classes` | hold endpoints of the final layout by class at FF in both modes, with the hold cells that lead to each class |
| `make placement-picture` | the placement picture by unit of the final layout |
| `make views check-views` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, latency reports) and their check |
| `make check-floorplan check-clocks check-vt check-scan` | the project's own checks of the layout |
| `make signoff` | the whole flow, the project's own checks and a full run of the sign-off command, whose figures go to runs/signoff.csv |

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
