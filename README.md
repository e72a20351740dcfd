# Chantilly-ILKN bridge (`ilkn_bridge`)

`ilkn_bridge` joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core
on its south edge, in ASAP7. Each received Ethernet frame is classified by its VLAN priority onto
one of 32 Interlaken channels, held in its port's ingress SRAMs and merged onto the 2-segment
Interlaken transmit bus in bursts. In the other direction the frames of each channel are stored
whole in the port's egress SRAM and sent to the MAC. PFC frames on the Ethernet side and calendar
XOFF bits on the Interlaken side carry flow control between the two. The block runs on
`clk_core` at 1.0625 GHz and divides it by 2 and 4 for the register interface and the MAC buses.
It holds 12 SRAM macros (eight 256x128, four 256x256).

<img src="doc/placement.png" width="800" alt="placement of run21: ingress macro pairs on the south edge, egress macros on the north edge, cells coloured by unit, spare groups outlined">

Placement of run21's final layout, drawn by `make placement-picture` (doc/placement.png is its
output): standard cells coloured by unit, SRAM macros named, the reserved M7 bands in blue, the
pin groups on the edges and each group of spare cells outlined in brown. Synthesis keeps unit
names on flops and macros only, so each gate takes the unit of most of its neighbours and the
borders between units are approximate. Repair and hold cells are grey. The routed picture is in
runs/run21.rst.

**Status: release 1.4 is signed off (run21, SIGNOFF PASS in both modes at SS, TT and FF), and
the project's own layout, clock, Vt, spare cell, reset and scan checks pass. The size target is
not met (signoff/pending).** The outline of 401.760 x 200.880 um
(80,705.5 um2) was fixed at the RTL freeze, commit 1769c6e; the RTL synthesizes to 93,245 cells
and fills it to 47.99%.

Release 1.4 changes the clock tree stage again. Its setup repair rebuilt the buffering of pin
nets and left 254 MAC, Interlaken and AXI pins of run20's final layout driving a wire to a buffer
up to 46 um inside; the stage now puts a buffer at each such pin again after the repair, and the
layout check fails any data pin without a buffer within 10 um ("Design review of ilkn_bridge",
I-20). run21 has none. The testbench's calendar check now holds every burst start after a partner
XOFF to the interface's hold-off bound, where it used a limit of 12 cycles that no run had
exercised, and the calendar run starts bursts after the XOFF at every release phase (I-21): the latest start at depth
2 is 21 cycles, at the bound. The specification gives the transmit bus about 0.95 words a core
cycle at depth 2 when all four MACs present more than line rate. The RTL is release 1.2's.

Release 1.3 replaced the three clock muxes, which synthesis forms as hazard-free OA222 cells,
with AO22 cells of the same function at the clock tree stage (I-19), which brought the clk_port
landing from +90.3 ps to +67.4 ps at SS. The interface then gave the edge from which a sop is
taken after a core reset and the calendar hold-off bound at each `STAGE_DEPTH` (24, 21 and 19
core cycles at depths 1, 2 and 3).

Release 1.2 mended four RTL defects of release 1.1 (I-13 to I-16), kept a buffer at every port
after each repair (I-17) and timed each scan port in functional mode against the clock of the flop
at its end of the chain (I-18).

## Releases

Version 1.4 is commit 382f90f (tag `v1.4`), signed off in run21 (runs/run21.rst): `make signoff` on a fresh
clone of commit 6cc904b, into an empty build folder, gave SIGNOFF PASS, and every own check
passed. The commits from there to the tag change documents and run records only. Its hand-off
views were built by `make views check-views` from a copy of run21's build folder, and the check
passed. After the tag, main also holds a testbench commit (dd80e70) that only builds the
calendar check's failure message as one string; the sign-off command's design, bench, coverage
and mutant checks passed on a clone of it with the same figures (its lock check found nothing to
compare in that folder). Version 1.3 is commit 43ee614 (tag `v1.3`, run20), version 1.2 commit 3f44325 (tag
`v1.2`, run19), version 1.1 commit e100847 (tag `v1.1`, run15) and version 1.0 commit b1b85ea
(tag `v1.0`, run13). Each stays buildable from its tag. [doc/integration.rst](doc/integration.rst)
describes release 1.4.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst). run21 is the
clean run of release 1.4; run20 is release 1.3.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | +28.2 ps func at SS; shift +787.2 ps at SS | run21 |
| hold, both modes | 0 ps or more at SS, TT and FF | +4.3 ps at FF, +10.3 ps at TT, +21.7 ps at SS (sign-off) | run21 |
| input hold in the timing models | no miss at TT or FF without the input driver | +14.5 ps at TT, +10.0 ps at FF (run15: -9.2 ps at FF on 85 inputs) | run21 views |
| skew | 80 ps per clock | 57.7 / 6.3 / 17.0 ps (core, half, port, SS) | run21 |
| insertion | clk_core 350 ps, divided and forwarded pins 420 ps | 340.4 / 363.9 / 387.3 ps, pins 372.4 and 410.8 ps (SS) | run21 |
| divided-clock landing | within 80 ps of the core sinks they exchange data with, every pair | clk_half +67.7 ps, clk_port +69.2 ps at SS; +43.3 and +45.5 ps at FF | run21 |
| clock pin slew | 60 ps at TT (sign-off) | 48.6 ps worst; sign-off's clocks check passes | run21 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | pass (sign-off electrical) | run21 |
| pin buffers | a buffer within 10 um of every MAC, Interlaken and AXI pin | 0 of 2,836 pins beyond (layout check; run20: 254) | run21 |
| LVS, equivalence, RTL match, crossings, grid, macros | pass | pass (sign-off), with power, routing and gate simulation of the bench on both netlists | run21 |
| clocks, constrained, exceptions, port budgets (sdc) | pass; budgets counted from the mean clock arrival | pass (sign-off) | run21 |
| IR drop | 3% per rail | 0.88% on VDD, 1.15% on VSS, fed at the M7 pins | run21 |
| DRC | no rule beyond a stock block's | 0 violations on 173 of 861 windows; 91,135 markers in the 14 rules that stock blocks break too, not judged | run21 |
| Vt mix | SLVT 32% of cells or less | 4.0% (RVT hold cells 7.6%) | run21 |
| utilization | 48% at the outline | 47.99% at floorplan, 49.27% placed | run21 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run21 |
| scan | 16 chains within 10% | 16 chains of 1,424 to 1,573 flops, spread 9.7%; shift simulation passes in four and in two states over 3,274 shift cycles | run21 |
| spare cells | about 1% of placed cells, every core cell within about 30 um of a group | 1,022 cells in 73 groups; farthest cell 28.0 um from a group centre | run21 |
| size | about 50,000 placed cells | **104,475 placed, 113,125 routed (not met)** | run21 |
| hold cells | fewer than 10,000 (aim of the closure) | 8,549 | run21 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| calendar hold-off | interface bound, 21 core cycles at depth 2 | worst burst start 21 at depth 2; 24 of 24 at depth 1 and 20 of 20 at depth 3 (short end word) | bench calendar, depths 1 to 3 |
| mutants | 26 of 30, 14 of 20 | 100% and 95%: 30 of 30, 19 of 20 (one survivor, below) | run21 |
| coverage | 90% of lines and branches | 99.28% of lines, 98.44% of branches | run21 |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **SIGNOFF PASS**, 28 checks passed, the rest not applicable | run21 |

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
- **Clock margins.** The core insertion keeps 9.6 ps and the `clk_port_out` pin 9.2 ps below
  their limits at SS in run21, under the 10 ps of release 1.1. The clock tree stage sets the pin's
  delay buffers on placement parasitics, which read the clk_port sinks later than the routed
  extraction, so the pin arrives 31.5 ps after the mean clk_port sink at SS. FF hold at sign-off
  is +4.3 ps (run20: +5.8 ps).
- **Calendar check of the testbench.** The check grants the abort allowance (3 cycles at depths 1
  and 2) for any aborting sop near the window, since the bench cannot see whether the frame's
  stored words have all been sent, and no run has an aborting sop during a partner XOFF. A burst
  that follows its own channel's burst with no other channel and no eop between them is taken
  for one run, and its start is not checked. The calendar phase reaches the bound with XOFF
  offsets chosen for this design, and a start later than the bound plus 12 cycles would go
  unseen there.
- **Spare cells.** Groups 40 and 51, beside port 2's egress macro, were legalized on both sides
  of it, 42 um apart. Spare flops are outside the scan chains.
- **ECO rounds.** The fourth round, hold at FF, mends what the third round's setup repair takes
  back at FF (run20: from +8.8 ps to +10.0 ps; run19: from -22.1 ps to +10.1 ps); in run21 it
  found nothing to mend.
- **Estimates.** The SRAM macros have typical timing views only and no layout, so paths through
  them are estimates, and LVS and DRC take them as their LEF pins; the kit has no LVS deck, so
  sign-off traced metal and vias to the cells' pins and extracted no device. DRC runs on sampled
  windows: the sign-off runs of run16 and run18 to run21 and a draw on run17's layout each checked
  173 of the die's 861 windows without a violation. Release 1.1's three draws covered 355
  windows (41%), and release 1.4's two draws 282 (33%).
- The flow is repeatable at a pinned thread count (4); placement differs between thread counts.
- `merge_depth1` of `make model` ends close to its five-minute limit and has timed out under
  load before.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. A trial of it on a clean clone of commit caa8271 with an empty HOME passed in 12
minutes (701 s) on 15 cores, beside a DRC draw. After it come documents and one testbench
clean-up (c8ccde1), after which `make bench` passed every run with the same figures.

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
