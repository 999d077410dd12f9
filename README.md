# Cunner-FEC

Cunner-FEC is the forward error correction and framing layer of one die-to-die
port on ASAP7, clocked at 1.48 GHz (675.6 ps at SS, 0.63 V, 100 C). Each of
its eight wire groups carries a 256-bit flit every four forwarded-clock
cycles, protected by four interleaved RS(10,8) codewords with erasures from
the PHY's margin grades, a CRC-16 and go-back-N retry: 448 Gb/s of payload
each way. The lane partition `cfec_lane` (capture, FIFOs, framer, four
decoders and encoders, CRC, launch bank) is hardened once and placed eight
times under the top `cfec_top` (retry, sixteen 64x256 SRAM buffers, two
network-on-chip streams each way, AHB-Lite registers).

![Routed top, metal 4 to metal 7: the eight lanes along the south edge,
their SRAMs above the channel, and the north band with the stream hops and
the register chain](doc/images/cfec_top_routed.png)

The picture is the routed top of release 1.1, drawn from the release
checkout's GDS (`make picture-top`). The integration notes
(`doc/integration.rst`) give the pins, clocks, resets, budgets, supply and
power that chip integration needs.

## Release 1.1

Release 1.1 is commit `cc20dc5`, tagged `release-1.1`. It recovers the top's
hold buffers at their cause (`runs/top-07.rst`): hold repair with the kit's
delay cells, margins from the measured difference between each stage's
estimate and the routed result, no padding of ends that meet the margin,
and the top's scan chains stitched again in the order of the built tree.
The lane is the same layout as in release 1.0. A fresh clone of the commit
ran `make signoff` on an empty build folder, then `make handoff
skew-reports`. Later commits change only documents, run records, the census
script and `tools/README.rst`. Its figures are recorded as runs L13 (lane) and S4 (top) in
`runs/` and `runs/signoff.csv`.

| level | verdict | checks |
|---|---|---|
| `cfec_lane` | SIGNOFF PASS | 26 passed, 8 not applicable |
| `cfec_top` | SIGNOFF OPEN | 26 passed, parasitics and electrical open ('tool:' rows), 6 not applicable |

The top's verdict is OPEN on the same two items as in release 1.0, which
stand in `signoff/pending` with reasons that start with 'tool:': the
parasitics of the 1,400 PHY nets and the port buffers of the 1,384 PHY
ports, both drawn on the lanes' own pins (see below). The top is therefore
not signed off.

The table compares both releases, each from its own `make signoff` in a
clean checkout (S3 and L12 for 1.0, S4 and L13 for 1.1). Slack is sign-off's
worst over both modes and all corners, in ps. Hold buffers are counted by
`make hold-census`, and power is the top's own cells at TT in the
sustained workload, without lanes and SRAMs.

| figure | lane 1.0 (L12) | lane 1.1 (L13) | top 1.0 (S3) | top 1.1 (S4) |
|---|---|---|---|---|
| hold buffers | 1,406 | 1,406 | 19,802 | 2,667 |
| hold buffer area | 129.9 um2 | 129.9 um2 | 1,624.3 um2 | 208.7 um2 |
| placed cells | 19,336 | 19,336 | 95,196 | 77,677 |
| cell area | 3,583.8 um2 | 3,583.8 um2 | 14,086.2 um2 | 12,630.2 um2 |
| own cells' power at TT | 8.60 mW | 8.60 mW | 38.89 mW | 37.77 mW (-1.12) |
| block power at TT | | | 221.9 mW | 220.8 mW |
| setup WNS | +6.0 ps (TX window) | +6.0 ps | +8.2 ps | +8.2 ps |
| setup TNS | 0 | 0 | 0 | 0 |
| hold WNS | +5.8 ps | +5.8 ps | +8.9 ps | +0.5 ps |
| core_clk block skew, flat, SS | | | 94.0 ps (G31) | 96.4 ps (G32) |
| SLVT share of cells | 6.1% | 6.1% | 5.1% | 7.0% |

G32 is the work tree's build of the release commit, with the same layout
as S4 (same hold buffer and cell counts), on which the project's own
checks ran. The top's hold slack at sign-off fell from +8.9 to +0.5 ps at
FF, because repair no longer pads ends beyond its margin. Its worst ends
stood at +3.6 ps in the router's own extraction.

## Release 1.0

Release 1.0 is commit `9cfb142`, tagged `release-1.0`: lane SIGNOFF PASS
(L12, 26 passed), top SIGNOFF OPEN (S3, 26 passed, the same two 'tool:'
items open). It is built again by `git checkout 9cfb142` in a fresh clone
and `make signoff` on an empty build folder, then `make handoff
skew-reports`. Its records are in `runs/top-06.rst`. Its README counted
19,674 hold buffers in the routed top from the repair logs. The census
counts 19,802 in the same layout: 137 came from the placement stage's setup
repair, and 9 of the tree stage's count were not traced.

## Targets and results

The table gives each target of the requirements against release 1.1's
figures, with the run or check that measured it.

| target | limit | measured | source |
|---|---|---|---|
| payload throughput, each way | at least 448 Gb/s | 448.0 Gb/s | top bench workload run, S4 |
| RX latency, four codec pairs | 13 core + 1 rx_fclk cycle (9.78 ns) | 8.755 ns | lane bench, L13; `make check-latency` |
| retry turnaround | at most 8 core cycles | 7 to the staging slot (6 to the lane's input register) | `make check-turnaround` |
| lane cells | planned 38,000 | 16,015 synthesized at CODEC_PAIRS = 4, 19,336 placed | L13 |
| top cells | at most 60,000 synthesized | 54,899 synthesized, 77,677 placed (12,630 um2) | S4 |
| lane outline | at most 5,340 um2, 5:2, 72% | 115.452 x 46.170 um (5,330.4 um2), 72.3% | L13 |
| top outline | specification section 9.3 | 981.828 x 137.160 um, band 123 rows | S4 |
| setup, SS, both modes | not negative | lane +6.0 ps (TX window); top +8.2 ps (sign-off slack, both modes); flat top core_clk +9.6 ps | L13, S4, `make check-flat-timing` (G32) |
| hold, SS and FF | not negative | lane +5.8 ps; top +0.5 ps; flat top core_clk +2.2 ps at FF | L13, S4, G32 |
| TX window, every group at the top's pins | 50 ps | met at SS and FF, setup +5.8 / hold +5.7 ps at SS | `make skew-reports`, release checkout |
| rx_fclk insertion and capture skew | 380 ps, 60 ps | 153.5 ps and 1.6 ps at SS, every group | `make skew-reports`, release checkout |
| core_clk insertion to lane flops | 650 ps | at most 531.9 ps at SS | `make check-clocks-top` (G32) |
| core_clk skew over the block | 120 ps | 96.4 ps at SS, 57.7 ps at FF | `make check-clocks-top` (G32) |
| core_clk skew in each partition | 60 ps | lane 13.0 ps | L13 |
| static drop, lane and top shares of 3% | 1% and 2% | lane 0.64%; top 1.63% (VSS) and 1.12% (VDD) with the assumed bump array | L13, S4 |
| DRC, LVS | clean | clean at both levels | L13, S4 |
| SLVT share | below 32% of cells | lane 6.1%, top 7.0% | `make check-vt` (G32) |
| coverage, lane and top | 90% lines and branches | 96.4% / 100%; 98.6% / 99.3% | L13, S4 |
| mutants, lane and top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20; 29 of 30, 20 of 20 | L13, S4 |
| power, sustained workload | recorded | block 201.7 / 220.8 / 252.1 mW at SS / TT / FF (estimate: SRAMs as stated) | `doc/integration.rst` section 8 |

G32 is the routed top of the release commit as built in the work tree
(`runs/top-07.rst`), whose stages the release checkout repeated from
committed files with the same result.

## Closed and open

Closed: the specification, interface and integration documents and the
review table (`doc/design_review.rst`, rows R1 to R39); the reference
model, its vectors and the two Murphi models; the RTL of both levels
(frozen at commit `0e434c2`); both benches; the constraints of both modes;
the lane to SIGNOFF PASS; the top through routing, its ECO, GDS, views,
the routed gate, final equivalence, flat timing, clocks, TX window and scan
shift; the hand-off views and skew reports; the project's own checks below;
the top's hold buffers recovered at their cause (19,802 to 2,667, cells
95,196 to 77,677, own power at TT 38.89 to 37.77 mW) with the census of
both levels (`make hold-census`); the top's placement gate, which now reads
the router's estimate within 0.2 ps.

Open. The first three stand in `signoff/pending` with their figures, and
the rest are listed here:
- the top's 1,400 PHY nets have no wire to extract, because their ports lie
  on the lanes' pins (specification section 9.3), which sign-off's
  parasitics check reads as unrouted; a row whose reason starts with
  'tool:' keeps it open, and the routed gate checks that each such port's
  shape lies on its lane's pin;
- the 1,384 PHY ports of the top have no buffer at the top for the same
  reason, which sign-off's port buffer check cannot accept; a 'tool:' row
  keeps it open, and the stand-in is the lane's own passing port buffer
  check;
- the forwarded clocks miss at placement with ideal clocks (-55.4 ps at
  the top, -65.6 ps in the lane), before the tree matches them;
- the lane keeps release 1.0's layout and its hold margins of 10 ps at the
  tree and at global route, which its census shows to be more than its
  estimate error (3 ps at the 1st percentile) needs: 272 of its global
  route's 274 buffers serve ends that met the margin. It was not rebuilt,
  so that its signed-off layout stands;
- the skid entries behind the NoC inputs keep 1,728 of the top's 2,667
  hold buffers, because the inputs' minimum delay is 0 at the mean clock
  arrival and their clocks stay within 22 ps of that mean for the port
  skew limit;
- the top's hold slack at sign-off is +0.5 ps at FF (+8.9 ps in release
  1.0), since repair keeps only the margin that the measured estimate
  error calls for;
- the top's global route leaves 1 gcell edge over capacity by one track,
  which the detailed router clears with no violation (S4's layout; 2
  edges in release 1.0);
- one surviving mutant of the top, the inverted clock of one RX FIFO
  entry's clock gate, is argued to change nothing at the ports: the entry
  then loads half a cycle early from a register that changes only on the
  rising edge, and is read only after the synchronized write pointer
  passes it. No test covers it.

## Checks of the project's own

These measure what sign-off does not. Each fails on a missing input or an
unparsed report, and each was seen to fail once on a bad input (its cases
are in `tests/cases/`). A check that misses and is listed in
`signoff/pending` counts as open in the test sequence, as sign-off counts
a pending item, and one that passes while still listed fails.

| target | what it measures |
|---|---|
| `check-turnaround` | nak at a lane's north port to the replayed flit in its staging slot, in the top bench's error runs |
| `check-latency` | the lane bench's RX latency figure against 13 core cycles and one rx_fclk cycle |
| `check-xprop-lane`, `check-xprop-top` | four-state simulation from an unknown start: no control output unknown after reset |
| `check-scan-lane`, `check-scan-top` | a shift through every scan chain of the netlist, chains within one clock domain |
| `check-clocks-lane`, `check-tx-window-lane` | insertion and skew of each lane clock, TX window at SS and FF on extracted wires |
| `check-clocks-top`, `check-tx-window-top` | insertion and skew over the block and each partition, rx_fclk capture, TX window of each group at the top's pins |
| `check-utilization-lane`, `check-vt` | routed utilization of the lane, SLVT share of each level |
| `check-flow-*`, `check-route-gate-*` | the placed and routed flow gates: constraints, endpoints, macros, supplies, routing, DRC and slack |
| `equivalence-*`, `equivalence-final-*` | the synthesized and routed netlists against the RTL |
| `check-flat-timing` | the routed top with the eight routed lanes under it, both modes, SS and FF, by clock and path class |

## Use

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`. The layout flow is OpenROAD-flow-scripts from
`$FLOW_HOME` with the project's hooks in `flow/` and constraints in
`constraints/`.

Test command, as CI runs it:

    make test

It runs the model's unit tests, the vector check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the project's own RTL
checks, the lane's flow at full size to GDS and its views with the checks
above, and the top's flow to its routed layout, GDS and views, with
equivalence, the floorplan, flow and routed gates, flat timing, clocks, TX
window, SLVT share, scan shift and `signoff run --early` at each level.
Stages rerun only when the content of their inputs change. `make model` runs the two Murphi models (outside CI, needs rumur).

Other targets:

| target | result |
|---|---|
| `make signoff` | every stage of both levels, then the lane's and the top's whole sign-off runs, figures to `runs/signoff.csv` |
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of both modes in `build/handoff/`, with a manifest |
| `make skew-reports` | per-group capture and launch reports at SS and FF in `build/analysis/cfec_top/skew/` |
| `make pin-map`, `make picture-top` | the generated pin map of the integration notes and the layout picture |
| `make hold-census` | hold buffers of both routed levels by stage and endpoint class, slack before each repair, estimate against routed, in `build/analysis/hold_census/` |

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels and the cell wrappers |
| `tb/` | lane and top testbenches |
| `sim/models/` | simulation models of the SRAM and the instantiated cells |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and view scripts by level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the test sequence |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and their records |
| `tools/` | everything specific to the team's tools |
