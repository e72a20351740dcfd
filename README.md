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

**Status: release 1.1 is signed off (run15); main is not.** Main mends four RTL defects that
release 1.1 carries, and its clean run (run18, commit 318f026, runs/run18.rst) is not signed off.
The outline of 401.760 x 200.880 um (80,705.5 um2) was fixed at the RTL freeze, commit 1769c6e;
main's RTL, after the mends, synthesizes to 93,245 cells and fills it to 47.99%.

The four mends, each with a testbench phase that fails without it ("Design review of
ilkn_bridge", I-13 to I-16):

- a core reset while a MAC holds ready low now ends the open frame with its end word once the
  held word is taken;
- a pulse of any width on ``rst_core_n`` now resets the port and half domains too, since the core
  reset is held for at least 4 core cycles;
- the AXI slave applies and answers a write or read only at a handshake, so a request whose
  valids fall with ``rst_half_n`` is neither applied nor answered;
- the sop of a frame that port receive drops now ends an open frame, whose err end follows
  within 11 core cycles.

The clock report now judges the divided-clock landing over every pair of registers that exchange
data across the boundary (37,848 clk_half and 23,381 clk_port pairs), where it had taken each
crossing endpoint's worst path alone, and the clock round works on the same pairs. Over every
pair, run18 lands clk_port sinks up to 88.6 ps after their core partners at SS, against 80 ps;
the earlier layouts miss too (85.2 ps on main's layout of run17's flow, where the old report read
76.5). The clock pin slew at TT that failed run16 is mended: a clock net that no buffer brings
within the slew limit is split, with a delay stage ahead of the pair. Of the sign-off checks that
ended before the session stopped, electrical (three ports without a buffer) and slack (one scan
input path at -11.8 ps at SS in functional mode) failed. [signoff/pending](signoff/pending) lists
all four misses and the placed size.

## Releases

Version 1.1 is commit e100847 (tag `v1.1`), signed off in run15 (runs/run15.rst), with its
hand-off views built by `make views check-views` from that run's database. Version 1.0 is commit
b1b85ea (tag `v1.0`), signed off in run13 (runs/run13.rst). Each stays buildable from its tag.
No later version is released: the flow with spare cells and main's RTL have no SIGNOFF PASS
yet. [doc/integration.rst](doc/integration.rst) describes main's layout (run18's figures where it
has them) and marks what is not signed off.

## Targets against results

Figures name the run that made them; the records are in [runs/](runs/runs.rst). run15 is the
signed-off release 1.1; run18 is the clean run of main, which is not signed off, and run16 and
run17 the clean runs of the layout with spare cells before the RTL mends.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes | 0 ps or more at SS and FF, 5% OCV, 3% uncertainty | **-11.8 ps func at SS on one scan input path (not met)**; run16: +17.3 ps func at SS, shift +785.3 ps | run18, run16 |
| hold, both modes | 0 ps or more at SS, TT and FF | +10.1 ps at FF by the flow's timer; sign-off's hold not recorded, its slack check failing on setup alone (run16: +3.9 ps at FF) | run18, run16 |
| input hold in the timing models | no miss at TT or FF without the input driver | +15.1 ps at TT, +10.1 ps at FF (run15: -9.2 ps at FF on 85 inputs); views not built on run18 | run17 views |
| skew | 80 ps per clock | 58.0 / 6.6 / 22.1 ps (core, half, port, SS) | run18 |
| insertion | clk_core 350 ps, divided and forwarded pins 420 ps | 341.7 / 376.9 / 414.9 ps, pins 396.4 and 394.0 ps (SS) | run18 |
| divided-clock landing | within 80 ps of the core sinks they exchange data with, every pair | clk_half +79.1 ps, **clk_port +88.6 ps (not met)** at SS; +43.1 and +53.9 ps at FF | run18 |
| clock pin slew | 60 ps at TT (sign-off) | 50.6 ps by the flow's timer on a trial of the split (run17's netlist), whose sign-off clocks check found no pin over; run18's clocks check had not ended (run16: 76.5 ps) | trial C, run16 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | **three ports without a buffer (not met)**; slew, capacitance and fanout pass | run18 |
| LVS, equivalence, RTL match, crossings, grid, macros | pass | pass (sign-off), with power, routing and gate simulation of the bench on both netlists | run18 |
| clocks, constrained, exceptions, port budgets (sdc) | pass; budgets counted from the mean clock arrival | not ended in run18; constrained, exceptions and sdc pass on its placed layout in the CI trial | run18 |
| IR drop | 3% per rail | run18's IR check passed, figures not recorded (run16: 1.15% worst rail, fed at the M7 pins) | run18, run16 |
| DRC | no rule beyond a stock block's | 0 violations on 173 of 861 windows in run18's sign-off run; 89,857 markers in the 15 rules that stock blocks break too, not judged | run18 |
| Vt mix | SLVT 32% of cells or less | 3.4% (RVT hold cells 10.1%) | run18 |
| utilization | 48% at the outline | 47.99% at floorplan, 49.27% placed | run18 |
| M7 reservation | a third of the tracks | 33.5% in 30 bands | run18 |
| scan | 16 chains within 10% | 16 chains of 1,424 to 1,573 flops, spread 9.7%; shift simulation passes on run15 | run18, run15 |
| spare cells | about 1% of placed cells, every core cell within about 30 um of a group | 1,022 cells in 73 groups; farthest cell 27.8 um from a group centre | run18 |
| size | about 50,000 placed cells | **104,317 placed, 116,191 routed (not met)** | run18 |
| hold cells | fewer than 10,000 (aim of the closure) | **11,775 (not met)** | run18 |
| throughput | 99.9% of line rate, 64-byte frames | 100.00% | bench workload |
| first-word latency | 14 core cycles | 9 (worst seen 10) | bench latency |
| mutants | 26 of 30, 14 of 20 | 100% and 95%: 30 of 30, 19 of 20 (one survivor, below) | run18, CI trial of 318f026 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | CI trial of 318f026, run18 |
| sign-off | SIGNOFF PASS in both modes at SS and FF | **SIGNOFF PASS** for release 1.1; main is not signed off (run18: electrical and slack fail, the run did not end) | run15, run18 |

The surviving control mutant loads tag word 110 of port 1 without its write enable. It can only
show with overlapping regions, which the register interface forbids, so no bench run reaches it.
The egress region rule of the specification counts three words for the egress buffer's
frame-count delay (F + 3 in its frame term). The flow-control model checks that term at one word a
port cycle and loses a frame without it; the three words at the per-port limit rest on reasoning,
as a model run with a delay of two port cycles did not finish within its five minutes (see "Model
checking of flow control and the merge pipeline", finding 11).

## What stays open

- **Divided-clock landing (own clock check).** 1,021 of 23,381 clk_port pairs land more than
  80 ps after their core partners at SS in run18, worst 88.6 ps. The core sinks behind the egress
  offer and stage gates of ports 0 and 2 arrive near 326 ps, the port transmit registers that they
  feed up to 414.9 ps, and the core insertion limit leaves too narrow a window for those leaf nets.
  The clock round delays core sinks only; it needs to bring the late clk_port sinks earlier.
- **Setup and port buffers (sign-off, run18).** One path from ``scan_in[2]`` misses setup by
  11.8 ps at SS in functional mode, and ``mac1_rx_data[118]``, ``rst_half_n`` and ``rst_port_n``
  meet logic with no buffer, since the clock tree stage's repair took out the repair buffers that
  stood at them after placement. Both want an ECO on run18's routed database and a new sign-off
  run.
- **Sign-off of run18.** The checks clocks, antenna, sdc, constrained, exceptions and record had
  not ended when the session stopped; the other 23 had, and only electrical and slack failed.
- **Size.** The placed and routed counts are twice the requirements' estimate of about 50,000
  cells; the specification's corrected plan is about 93,000 synthesized cells (signoff/pending).
- **Hold cells.** 11,775 in run18, over the aim of fewer than 10,000. Which change of the clock
  tree stage caused the same-domain growth since run15 was not traced.
- **Clock margins.** The core insertion keeps 8.3 ps and the clk_port insertion 5.1 ps at SS in
  run18, under the 10 ps of release 1.1.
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
  each checked 173 of the die's 861 windows without a violation, and so did run18's sign-off run.
  Release 1.1's three draws covered 355 windows (41%).
- The flow is repeatable at a pinned thread count (4); placement differs between thread counts.
- `merge_depth1` of `make model` ends close to its five-minute limit and has timed out under
  load before.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis, the flow through placement with its floorplan check, equivalence of the
placed netlist with the RTL, the early sign-off run of the placed layout and the four-state
reset check. A trial of it on a clean clone of commit 318f026 with an empty HOME passed in 13
minutes on 15 cores, beside the flow of run18; the commits after it change documents, run records,
signoff/pending and one helper of the clock scripts (5692a55, which CI's flow does not read; the
clock report gives run18's figures with it).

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
