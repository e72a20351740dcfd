# Chantilly-ILKN bridge (`ilkn_bridge`)

`ilkn_bridge` joins four 50GbE MACs on its north edge to a channelized Interlaken protocol core
on its south edge, in ASAP7. Each received Ethernet frame is classified by its VLAN priority onto
one of 32 Interlaken channels, held in its port's ingress SRAMs and merged onto the 2-segment
Interlaken transmit bus in bursts. In the other direction the frames of each channel are stored
whole in the port's egress SRAM and sent to the MAC. PFC frames on the Ethernet side and calendar
XOFF bits on the Interlaken side carry flow control between the two. The block runs on
`clk_core` at 1.0625 GHz and divides it by 2 and 4 for the register interface and the MAC buses.
It holds 12 SRAM macros (eight 256x128, four 256x256).

<img src="doc/placement.png" width="800" alt="placement of run15: ingress macro pairs on the south edge, egress macros on the north edge, cells coloured by unit">

Placement of run15's final layout, drawn by `make placement-picture` (doc/placement.png is its
output): standard cells coloured by unit, SRAM macros named, the reserved M7 bands in blue and
the pin groups on the edges. Synthesis keeps unit names on flops and macros only, so each gate
takes the unit of most of its neighbours and the borders between units are approximate. Repair
and hold cells are grey. The routed picture is in runs/run15.rst.

**Status: release 1.1, signed off (run15).** The full RTL passes every testbench run, and the RTL
is frozen at commit 1769c6e: its scan netlist holds 16,265.2 um2 of cells, which with the
22,407.8 um2 of macros at 48% utilization gives the fixed outline of 401.760 x 200.880 um
(80,705.5 um2).

run15 is one `make signoff` from a clean checkout of commit e8f4f54 into an empty build folder:
the frozen RTL taken through synthesis, placement, clock tree, routing and four scripted ECO
rounds, the project's own checks and a whole run of the sign-off command in both modes at SS, TT
and FF, which ended in SIGNOFF PASS (runs/run15.rst). Its flow fixes hold padding at its causes
(runs/hold.rst): the layout carries 9,917 hold cells in 114,434 cells, where run8's flow, signed
off in run9, carried 53,092 in 158,299. Its clock round trims the leaf nets of the core crossing
registers, which leaves every clock target 10 ps or more in hand at SS and FF.
One item stays open in [signoff/pending](signoff/pending): the placed size, twice the
requirements' estimate. IR drop is held to the block's own limit of 3% at its M7 pins.

## Releases

Version 1.1 is commit e100847 (tag `v1.1`), which adds run15's records. Its sign-off run is
run15, the clean `make signoff` of commit e8f4f54; the commits after e8f4f54 up to the release
change only documents, run records, the recorded sign-off figures, the pending size row's
counts and scripts/drc_windows.py, so nothing that the flow reads has changed. Against version
1.0 the flow changes after routing only (runs/run14.rst, runs/run15.rst): the clock round trims
the leaf nets of the core crossing registers, the ECO rounds find port buffers past the hold
cells on pin nets and mend hold on their own extraction, and four rounds replace six. Outline,
pins, supply straps, M7 bands and placement are those of 1.0; clock and hold cells differ. The
hand-off to chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both
modes, latency reports) is built from the release run's database by `make views check-views`,
and [doc/integration.rst](doc/integration.rst) tells the chip team what it needs.

Version 1.0 is commit b1b85ea (tag `v1.0`), signed off in run13 (runs/run13.rst). The commits
after e100847 change only this README, to name that commit.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst).

| target | limit | result | run |
|---|---|---|---|
| setup, both modes | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | +29.1 ps func at SS (+201.4 at FF); shift +1,614.3 ps at SS | run15 |
| hold, both modes | 0 ps or more at SS, TT and FF | +6.3 ps func at FF (+14.2 at TT, +22.9 at SS); shift +6.9 ps at FF | run15 |
| skew | 80 ps per clock | 56.6 / 5.8 / 26.8 ps (core, half, port, SS) | run15 |
| insertion | clk_core 350 ps, divided and forwarded pins 420 ps | 339.9 / 365.6 / 406.4 ps, pins 371.5 and 406.2 ps (SS) | run15 |
| divided-clock landing | within 80 ps of the core sinks | clk_half +45.3 ps, clk_port +67.4 ps (SS); +28.3 and +41.8 ps (FF) | run15 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | 0 pins over; worst slew 286.3 ps against 320 ps (SS) | run15 |
| LVS, equivalence, RTL match, crossings, grid, macros, power, routing, gate simulation | pass | pass (sign-off) | run15 |
| clocks, constrained, exceptions, port budgets (sdc) | pass; budgets counted from the mean clock arrival | pass in both modes (sign-off) | run15 |
| IR drop | 3% per rail | 1.02% on VDD, 0.945% on VSS, fed at the M7 pins | run15 |
| DRC | no rule beyond a stock block's | 0 violations on 173 of 861 windows, and 0 on each of two further draws of 173 (355 different windows in all); 87,633 markers in the 15 rules that stock blocks break too, not judged | run15 |
| Vt mix | SLVT 32% of cells or less | 6.5% (RVT hold cells 8.6%) | run15 |
| utilization | 48% at the outline | 48.05% at floorplan, 50.23% routed | run15 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run15 |
| scan | 16 chains within 10% | 16 chains of 1,421 to 1,572 flops, spread 9.8%; shift simulation passes | run15 |
| size | about 50,000 placed cells | **104,184 placed, 114,434 routed (not met)** | run15 |
| hold cells | fewer than 10,000 (aim of the closure) | 9,917 | run15 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (one survivor, below) | run15 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | run15 |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **SIGNOFF PASS**, whole run | run15 |

The surviving control mutant loads tag word 110 of port 1 without its write enable. It can only
show with overlapping regions, which the register interface forbids, so no bench run reaches it.
The egress region rule of the specification counts three words for the egress buffer's
frame-count delay (F + 3 in its frame term). The flow-control model checks that term at one word a
port cycle and loses a frame without it; the three words at the per-port limit rest on reasoning,
as a model run with a delay of two port cycles did not finish within its five minutes (see "Model
checking of flow control and the merge pipeline", finding 11).

## What stays open

- **Size.** The placed and routed counts are twice the requirements' estimate of about 50,000
  cells; the specification's corrected plan is about 93,000 synthesized cells (signoff/pending;
  runs/run15.rst gives the cells that each step adds).
- **Hold cells.** 9,917 meet the aim of fewer than 10,000 by 83 only, 104 more than in run13:
  the leaf trims moved crossing registers, and the SRAM pins took 297 more. Crossings (3,106),
  scan hops (2,531), SRAM pins (1,831) and MAC inputs (1,258) carry most of them
  (runs/run15.rst).
- **Input driver.** The block meets hold at its inputs with the delay of the
  `BUFx2_ASAP7_75t_L` driver that the constraints assume; timed without it, as the timing models
  are written, the MAC2 receive inputs miss by up to 9.2 ps at FF (doc/integration.rst, Clocks).
  Inside the block, sign-off's worst hold slack is +6.3 ps at FF, so the block has little hold
  margin to give to the chip's own timing.
- **Clock margins.** Every clock target has 10 ps or more in hand at SS and FF, the core
  insertion least with 10.1 ps at SS: 0.1 ps over the aim. Nine leaf nets stay up to 5.5 ps
  short of the 12 ps that the trims keep in hand on each target (the first stages on the seven
  leaves behind port 0's egress offer gate, which also feed further stages, and two gated egress
  leaves), so an ECO that moves those nets can take the margin under 10 ps (runs/run15.rst). The
  clk_core skew of 56.6 ps, against the tree builder's 50 ps, comes from the landing stages and
  trims, which delay the crossing registers' leaves on purpose.
- **ECO rounds.** Three rounds do the work and a fourth, hold at FF, finds nothing in run15; in
  run14 the SS round's setup repair took 0.4 ps of hold back at FF and the fourth round padded it
  again on 26 nets, so the fourth round stays.
- **Estimates.** The SRAM macros have typical timing views only and no layout, so paths through
  them are estimates, and LVS and DRC take them as their LEF pins; the kit has no LVS deck, so
  sign-off traced metal and vias to the cells' pins and extracted no device. DRC runs on sampled
  windows: run15's sign-off run and two further draws found no violation on 173 windows each,
  355 different windows of the die's 861 (41%) by scripts/drc_windows.py; the sign-off reports
  do not say where each window lies.
- The flow is repeatable at a pinned thread count (4); placement differs between thread counts.
- `merge_depth1` of `make model` ends close to its five-minute limit and has timed out under
  load before.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. A trial of it on a clean clone of commit 5d54fde with an empty HOME passed in 12
minutes on 15 cores, beside a flow run; the commits after it change the clock round's script,
which CI does not run, and documents.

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
