# Chantilly-ILKN bridge (`ilkn_bridge`)

`ilkn_bridge` joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core
on its south edge, in ASAP7. Each received Ethernet frame is classified by its VLAN priority onto
one of 32 Interlaken channels, held in its port's ingress SRAMs and merged onto the 2-segment
Interlaken transmit bus in bursts. In the other direction the frames of each channel are stored
whole in the port's egress SRAM and sent to the MAC. PFC frames on the Ethernet side and calendar
XOFF bits on the Interlaken side carry flow control between the two. The block runs on
`clk_core` at 1.0625 GHz and divides it by 2 and 4 for the register interface and the MAC buses.
It holds 12 SRAM macros (eight 256x128, four 256x256).

<img src="doc/placement.png" width="800" alt="placement of run20: ingress macro pairs on the south edge, egress macros on the north edge, cells coloured by unit, spare groups outlined">

Placement of run20's final layout, drawn by `make placement-picture` (doc/placement.png is its
output): standard cells coloured by unit, SRAM macros named, the reserved M7 bands in blue, the
pin groups on the edges and each group of spare cells outlined in brown. Synthesis keeps unit
names on flops and macros only, so each gate takes the unit of most of its neighbours and the
borders between units are approximate. Repair and hold cells are grey. The routed picture is in
runs/run20.rst.

**Status: release 1.3 is signed off (run20, SIGNOFF PASS in both modes at SS, TT and FF), and
the project's own layout, clock, Vt, spare cell, reset and scan checks pass. The size target is
not met (signoff/pending).** The outline of 401.760 x 200.880 um
(80,705.5 um2) was fixed at the RTL freeze, commit 1769c6e; the RTL synthesizes to 93,245 cells
and fills it to 47.99%.

Release 1.3 changes the clock tree stage. Synthesis forms each of the three clock muxes as a
hazard-free OA222, in which the clock passes two series stacks; the stage now replaces each with
an AO22 of the same function before the trees are built ("Design review of ilkn_bridge", I-19).
The core mux takes 44 ps at SS where it took 60 ps, and the port mux 33 ps where it took 42 ps.
Over every pair of registers that exchange data across the boundary (37,848 clk_half and 23,381
clk_port pairs), run20 lands clk_port sinks up to 67.4 ps and clk_half sinks up to 64.9 ps after
their core partners at SS, against 80 ps; run19 had missed with 90.3 ps. The layout holds 9,053
hold cells (11,974 in run19). The RTL is release 1.2's. The interface now gives the edge from
which a sop is taken after a core reset as the fourth after the pin rises, and the calendar
hold-off bound at each `STAGE_DEPTH` (24, 21 and 19 core cycles at depths 1, 2 and 3, and what
adds to it).

Release 1.2 mended four RTL defects of release 1.1 (I-13 to I-16), kept a buffer at every port
after each repair (I-17) and timed each scan port in functional mode against the clock of the flop
at its end of the chain (I-18).

## Releases

Version 1.3 is commit 43ee614 (tag `v1.3`), signed off in run20 (runs/run20.rst): `make signoff`
on a fresh clone of commit da96438, into an empty build folder, gave SIGNOFF PASS, and every own
check passed. The commits from there to the tag change documents and run records only. Its
hand-off views were built by `make views check-views` from a build folder whose DEFs are run20's
byte for byte, and the check passed. After the tag, main also holds clean-ups of the flow and
constraints (commit 0689f07): a flow of that commit from a fresh clone gave run20's placed, clock
tree, routed, ECO and final DEFs byte for byte. Version 1.2 is commit 3f44325 (tag `v1.2`, run19), version
1.1 commit e100847 (tag `v1.1`, run15) and version 1.0 commit b1b85ea (tag `v1.0`, run13). Each
stays buildable from its tag. [doc/integration.rst](doc/integration.rst) describes release 1.3.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst). run20 is the
clean run of release 1.3; run19 is release 1.2.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | +27.8 ps func at SS; shift +788.1 ps at SS | run20 |
| hold, both modes | 0 ps or more at SS, TT and FF | +5.8 ps at FF, +14.4 ps at TT, +26.3 ps at SS (sign-off) | run20 |
| input hold in the timing models | no miss at TT or FF without the input driver | +14.5 ps at TT, +10.0 ps at FF (run15: -9.2 ps at FF on 85 inputs) | run20 views |
| skew | 80 ps per clock | 60.2 / 7.1 / 15.0 ps (core, half, port, SS) | run20 |
| insertion | clk_core 350 ps, divided and forwarded pins 420 ps | 343.5 / 367.4 / 388.1 ps, pins 372.1 and 411.8 ps (SS) | run20 |
| divided-clock landing | within 80 ps of the core sinks they exchange data with, every pair | clk_half +64.9 ps, clk_port +67.4 ps at SS; +44.0 and +42.4 ps at FF | run20 |
| clock pin slew | 60 ps at TT (sign-off) | 49.7 ps worst; sign-off's clocks check passes | run20 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | pass (sign-off electrical) | run20 |
| LVS, equivalence, RTL match, crossings, grid, macros | pass | pass (sign-off), with power, routing and gate simulation of the bench on both netlists | run20 |
| clocks, constrained, exceptions, port budgets (sdc) | pass; budgets counted from the mean clock arrival | pass (sign-off) | run20 |
| IR drop | 3% per rail | 0.89% on VDD, 1.18% on VSS, fed at the M7 pins | run20 |
| DRC | no rule beyond a stock block's | 0 violations on 173 of 861 windows; 91,033 markers in the 15 rules that stock blocks break too, not judged | run20 |
| Vt mix | SLVT 32% of cells or less | 4.0% (RVT hold cells 8.0%) | run20 |
| utilization | 48% at the outline | 47.99% at floorplan, 49.27% placed | run20 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run20 |
| scan | 16 chains within 10% | 16 chains of 1,424 to 1,573 flops, spread 9.7%; four-state shift simulation passes over 3,274 shift cycles | run20 |
| spare cells | about 1% of placed cells, every core cell within about 30 um of a group | 1,022 cells in 73 groups; farthest cell 28.0 um from a group centre | run20 |
| size | about 50,000 placed cells | **104,317 placed, 113,369 routed (not met)** | run20 |
| hold cells | fewer than 10,000 (aim of the closure) | 9,053 | run20 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| mutants | 26 of 30, 14 of 20 | 100% and 95%: 30 of 30, 19 of 20 (one survivor, below) | run20 |
| coverage | 90% of lines and branches | 99.28% of lines, 98.44% of branches | run20 |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **SIGNOFF PASS**, 28 checks passed, the rest not applicable | run20 |

The surviving control mutant loads tag word 110 of port 1 without its write enable. It can only
show with overlapping regions, which the register interface forbids, so no bench run reaches it.
The egress region rule of the specification counts three words for the egress buffer's
frame-count delay (F + 3 in its frame term). The flow-control model checks that term at one word a
port cycle and loses a frame without it; the three words at the per-port limit rest on reasoning,
as a model run with a delay of two port cycles did not finish within its five minutes (see "Model
checking of flow control and the merge pipeline", finding 11).

## What stays open

- **Size.** The placed and routed counts are twice the requirements' estimate of about 50,000
  cells; the specification's corrected plan is about 93,000 synthesized cells (signoff/pending).
- **Clock margins.** The core insertion keeps 6.5 ps and the `clk_port_out` pin 8.2 ps below
  their limits at SS in run20, under the 10 ps of release 1.1. The clock tree stage sets the pin's
  delay buffers on placement parasitics, which read the clk_port sinks 23 ps later than the
  routed extraction, so the pin arrives 31.4 ps after the mean clk_port sink at SS.
- **Pin buffers.** The clock tree stage's setup repair takes some of the buffers at far pins out
  again: in run20, 254 of the 2,836 MAC, Interlaken and AXI pins (180 MAC2 receive pins) drive a
  wire to a buffer more than 10 um away, against 195 in run19. Every pin meets a buffer before
  any logic, and the FF hold rounds pad the rest in the timing without the driver.
- **Calendar check of the testbench.** The testbench fails a burst of a channel that starts more
  than 12 cycles with `ilkn_tx_ready` high after it drives the partner's XOFF bit, while the
  interface allows up to 21 cycles at `STAGE_DEPTH` 2 (24 at depth 1). In the bench runs of
  run20's sign-off no burst started after a driven XOFF at all, so the check was not exercised
  near either figure, and a heavier calendar workload could fail a design that meets the
  interface.
- **Spare cells.** Groups 40 and 51, beside port 2's egress macro, were legalized on both sides
  of it, 42 um apart. Spare flops are outside the scan chains.
- **ECO rounds.** The fourth round, hold at FF, mends what the third round's setup repair takes
  back at FF (run20: from +8.8 ps to +10.0 ps; run19: from -22.1 ps to +10.1 ps).
- **Estimates.** The SRAM macros have typical timing views only and no layout, so paths through
  them are estimates, and LVS and DRC take them as their LEF pins; the kit has no LVS deck, so
  sign-off traced metal and vias to the cells' pins and extracted no device. DRC runs on sampled
  windows: the sign-off runs of run16 and run18 to run20 and a draw on run17's layout each checked
  173 of the die's 861 windows without a violation. Release 1.1's three draws covered 355
  windows (41%).
- The flow is repeatable at a pinned thread count (4); placement differs between thread counts.
- `merge_depth1` of `make model` ends close to its five-minute limit and has timed out under
  load before.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. A trial of it on a clean clone of commit 953cfd1 with an empty HOME passed in 12 minutes
(731 s) on 15 cores; the commits after it change documents only.

To rebuild and sign off the release from a clean checkout:

    ln -s /some/scratch/folder build     # optional: build/ may be a link
    make signoff                          # 20 minutes of flow, 10 of own checks, then sign-off

| target | what it does |
|---|---|
| `make bench` | every testbench run in the two-state simulator |
| `make bench-4state` | every testbench run in four states |
| `make bench-depth` | the workload at `STAGE_DEPTH` 1, 2 and 3 |
| `make xcheck` | no control output is unknown after reset |
| `make model` | the Murphi models of flow control and the merge pipeline (outside CI) |
| `make synth` | synthesis at the slow corner, `STAGE_DEPTH` 2 by default |
| `make floorplan pdn place` | floorplan, power grid, placement with scan swap and stitching, and the spare cell groups for metal-only fixes |
| `make cts route` | clock tree (with the scan chains stitched again by clock leaf) and routing |
| `make eco4` | the four scripted ECO rounds on the routed database (SS with clock edits and leaf trims, FF hold, SS slew and setup, FF hold), each mending its own slew misses and hold after routing, then the final stage |
| `make hold-classes` | hold endpoints of the final layout by class at FF in both modes, with the hold cells that lead to each class |
| `make placement-picture` | the placement picture by unit of the final layout |
| `make views check-views` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, latency reports) and their check |
| `make check-floorplan check-clocks check-vt check-scan` | the project's own checks of the layout |
| `make check-spares check-spares-selftest` | the spare cells of the final layout (`SPARE_DEF=build/flow/3_place.def` for the placed one): mix, ties, open outputs, flops off clocks and chains, reach; and the check run on a broken copy |
| `make spare-near NET=name` | the three nearest spare groups to each pin of a net of the final layout |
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
