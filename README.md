# Chantilly-ILKN bridge (`ilkn_bridge`)

`ilkn_bridge` joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core
on its south edge, in ASAP7. Each received Ethernet frame is classified by its VLAN priority onto
one of 32 Interlaken channels, held in its port's ingress SRAMs and merged onto the 2-segment
Interlaken transmit bus in bursts. In the other direction the frames of each channel are stored
whole in the port's egress SRAM and sent to the MAC. PFC frames on the Ethernet side and calendar
XOFF bits on the Interlaken side carry flow control between the two. The block runs on
`clk_core` at 1.0625 GHz and divides it by 2 and 4 for the register interface and the MAC buses.
It holds 12 SRAM macros (eight 256x128, four 256x256).

<img src="doc/placement.png" width="800" alt="placement of run17: ingress macro pairs on the south edge, egress macros on the north edge, cells coloured by unit, spare groups outlined">

Placement of run17's final layout, drawn by `make placement-picture` (doc/placement.png is its
output): standard cells coloured by unit, SRAM macros named, the reserved M7 bands in blue, the
pin groups on the edges and each group of spare cells outlined in brown. Synthesis keeps unit
names on flops and macros only, so each gate takes the unit of most of its neighbours and the
borders between units are approximate. Repair and hold cells are grey. The routed picture is in
runs/run17.rst.

**Status: release 1.1 is signed off (run15); the layout with spare cells is not.** The full RTL
passes every testbench run, and the RTL is frozen at commit 1769c6e: its scan netlist holds
16,265.2 um2 of cells, which with the 22,407.8 um2 of macros at 48% utilization gives the fixed
outline of 401.760 x 200.880 um (80,705.5 um2).

The main branch adds spare cells (73 groups, 1,022 cells), a buffer at each MAC, Interlaken and
AXI pin whose cells lay more than 10 um away, hold repair at FF also timed without the input
driver, and a clock round that pairs each crossing register over its 32 worst paths. Every cell
of release 1.1's placement keeps its place: the new cells go into free sites around it. Two clean
`make signoff` runs of this flow were made. run16 (commit 217f04d, runs/run16.rst) ended in
SIGNOFF FAIL on two checks: nine pins over the slew limit at SS, which the last ECO round had
made by sizing slew buffers down to hold cells, and 38 clock pins of one stage net over 60 ps at
TT. run17 (commit 4ee5bfa, runs/run17.rst) mends the first and passed its own checks and 21
sign-off checks, electrical among them, but was stopped: its clock tree is run16's, so its check
clocks could not pass. The second cause lies in the clock round's trims, which size a stage's
driver before the stage's net has its new wires. Commit 454654c sizes such drivers up on the
first ECO round's own extraction; on run17's routed database that took the worst clock pin from
77.7 to 60.5 ps at TT by the flow's timer, still 0.5 ps over, and no clean run of it was made.

Timed without the input driver, as the hand-off timing models are written, run17's views show
no input hold miss: +15.1 ps at TT and +10.1 ps at FF, where release 1.1 missed by up to 9.2 ps
at FF on 85 inputs. Every target of run17's clock report is met at SS and FF, but the clk_port
landing keeps only 3.5 ps in hand and the core insertion 7.0 ps, and the layout carries 11,657
hold cells, over the aim of 10,000. [signoff/pending](signoff/pending) lists the placed size,
twice the requirements' estimate, and the clock pin slew at TT in both modes. IR drop is held to
the block's own limit of 3% at its M7 pins.

## Releases

Version 1.1 is commit e100847 (tag `v1.1`), signed off in run15 (runs/run15.rst), with its
hand-off views built by `make views check-views` from that run's database. Version 1.0 is commit
b1b85ea (tag `v1.0`), signed off in run13 (runs/run13.rst). Each stays buildable from its tag.
No later version is released: the flow with spare cells has no SIGNOFF PASS yet, and the next
step is a clean `make signoff` of main's head. [doc/integration.rst](doc/integration.rst)
describes the layout with spare cells (run17's figures) and marks what is not signed off.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst). run15 is the
signed-off release 1.1; run16 and run17 are the clean runs of the layout with spare cells, which
is not signed off.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | +17.3 ps func at SS (+208.1 at FF); shift +785.3 ps at SS (run15: +29.1 and +1,614.3 ps); run17's slack check passed, figures not recorded | run16 |
| hold, both modes | 0 ps or more at SS, TT and FF | +3.9 ps func at FF (+14.9 at TT, +25.2 at SS); shift +3.9 ps at FF (run15: +6.3 ps at FF) | run16 |
| input hold in the timing models | no miss at TT or FF without the input driver | +15.1 ps at TT, +10.1 ps at FF (run15: -9.2 ps at FF on 85 inputs) | run17 views |
| skew | 80 ps per clock | 64.6 / 5.5 / 24.9 ps (core, half, port, SS) | run17 |
| insertion | clk_core 350 ps, divided and forwarded pins 420 ps | 343.0 / 369.2 / 412.1 ps, pins 372.9 and 406.9 ps (SS) | run17 |
| divided-clock landing | within 80 ps of the core sinks | clk_half +48.6 ps, clk_port +76.5 ps (SS); +27.5 and +47.5 ps (FF) | run17 |
| clock pin slew | 60 ps at TT (sign-off) | **76.5 ps on 38 pins of one stage net (not met)** | run16 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | pass in run17's sign-off (run16: nine pins up to 356.6 ps against 320 ps at SS) | run17 |
| LVS, equivalence, RTL match, crossings, grid, macros, power, routing, gate simulation | pass | pass (sign-off) | run17 |
| clocks, constrained, exceptions, port budgets (sdc) | pass; budgets counted from the mean clock arrival | constrained, exceptions and sdc pass, clocks fails on the clock pin slew | run16 |
| IR drop | 3% per rail | 1.15% worst rail, fed at the M7 pins (run15: 1.02% on VDD, 0.945% on VSS); run17's IR check passed | run16 |
| DRC | no rule beyond a stock block's | 0 violations on 173 of 861 windows in run16's sign-off run and on a draw of 173 on run17's layout; 88,115 and 85,948 markers in the 15 rules that stock blocks break too, not judged; no further draws, since the layout is to change | run16, run17 |
| Vt mix | SLVT 32% of cells or less | 3.6% (RVT hold cells 9.9%) | run17 |
| utilization | 48% at the outline | 48.05% at floorplan, 50.66% routed | run17 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run17 |
| scan | 16 chains within 10% | 16 chains of 1,421 to 1,572 flops, spread 9.8%; shift simulation passes on run15 | run17, run15 |
| spare cells | about 1% of placed cells, every core cell within about 30 um of a group | 1,022 cells in 73 groups; farthest cell 27.3 um from a group centre | run17 |
| size | about 50,000 placed cells | **105,322 placed, 117,605 routed (not met)** | run17 |
| hold cells | fewer than 10,000 (aim of the closure) | **11,657 (not met)** | run17 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| mutants | 26 of 30, 14 of 20 | 100% and 95%: 30 of 30, 19 of 20 (one survivor, below) | run16 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | run17 |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **SIGNOFF PASS** for release 1.1; the layout with spare cells is not signed off (run16 FAIL, run17 stopped) | run15, run16, run17 |

The surviving control mutant loads tag word 110 of port 1 without its write enable. It can only
show with overlapping regions, which the register interface forbids, so no bench run reaches it.
The egress region rule of the specification counts three words for the egress buffer's
frame-count delay (F + 3 in its frame term). The flow-control model checks that term at one word a
port cycle and loses a frame without it; the three words at the per-port limit rest on reasoning,
as a model run with a delay of two port cycles did not finish within its five minutes (see "Model
checking of flow control and the merge pipeline", finding 11).

## What stays open

- **Clock pin slew (sign-off).** One stage net of the clock round drives 46 clock pins at up to
  76.5 ps at TT against sign-off's 60 ps (run16; run17 has the same clock tree). The trims size
  the net's driver before the net has its new wires. The first ECO round now sizes it up on its
  own extraction (60.5 ps by the flow's timer in a trial, runs/run17.rst). A twin driver for half
  its sinks took every clock pin within 60 ps but the clk_port landing to 80.2 ps, so it was not
  kept; the net needs both its delay and a sharp edge. Both rows stand in signoff/pending.
- **Size.** The placed and routed counts are twice the requirements' estimate of about 50,000
  cells; the specification's corrected plan is about 93,000 synthesized cells (signoff/pending;
  runs/run17.rst gives the cells that each step adds).
- **Hold cells.** 11,657, over the aim of fewer than 10,000 by 1,657 and 1,740 more than in
  run15. The clock tree stage took a different course with the pin buffers in (970 more hold
  cells there, most of them same-domain and SRAM pin paths), and hold repair without the input
  driver padded 385 more on MAC and Interlaken inputs. Which change of the clock tree stage
  caused the same-domain growth was not traced (runs/run17.rst, Hold cells by class).
- **Clock margins.** Every clock target is met at SS and FF, but at SS the clk_port landing has
  3.5 ps in hand, the core insertion 7.0 ps and the clk_port insertion 7.9 ps, under the 10 ps
  of release 1.1. The trims leave 92 leaf nets outside the window that they aim at, against 9
  in run15; an ECO that moves those nets can take a target past its limit. The clk_core skew of
  64.6 ps, against the tree builder's 50 ps, comes from the landing stages and trims, which delay
  the crossing registers' leaves on purpose.
- **Pin buffers.** The clock tree stage's setup repair took 114 of the 262 buffers at far pins
  out again, so 102 MAC2 receive pins and 19 others still drive a wire to a cell more than
  10 um away; the FF hold rounds pad them in the timing without the driver instead.
- **Spare cells.** Groups 40 and 51, beside port 2's egress macro, were legalized on both sides
  of it, 42 um apart. Spare flops are outside the scan chains.
- **ECO rounds.** The fourth round, hold at FF, inserted 11 hold cells in run17 (from -1.5 ps in
  the timing without the input driver); it stays, since the third round's setup repair can take
  hold back at FF.
- **Estimates.** The SRAM macros have typical timing views only and no layout, so paths through
  them are estimates, and LVS and DRC take them as their LEF pins; the kit has no LVS deck, so
  sign-off traced metal and vias to the cells' pins and extracted no device. DRC runs on sampled
  windows. On the layout with spare cells, run16's sign-off run and a draw on run17's layout
  each checked 173 of the die's 861 windows without a violation. Further draws towards 80% of the
  windows were not made, since the layout is to change with the clock slew mend. Release 1.1's
  three draws covered 355 windows (41%).
- The flow is repeatable at a pinned thread count (4); placement differs between thread counts.
- `merge_depth1` of `make model` ends close to its five-minute limit and has timed out under
  load before.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. A trial of it on a clean clone of commit 728a054 with an empty HOME passed in 12
minutes on 15 cores; the commits after it change run records only.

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
