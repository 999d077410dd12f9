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

The picture is the routed top of release 1.2, release 1.1's with the
replay-control ECO, drawn from its GDS (`make picture-top`). The integration notes
(`doc/integration.rst`) give the pins, clocks, resets, budgets, supply and
power that chip integration needs.

## Release 2.0, in progress

Release 2.0 is the next base-layer tape-out of the same block. The
replay-control change of release 1.2 is merged into `rtl/` and the bench:
`rtl/` equals release 1.2's patched copy, `tb/` the locked bench, and RTL
freeze moves to the merge. Both levels are laid out again from `rtl/`, with
spare cells and the lane's hold buffers recovered at their cause. None of
that layout has landed yet, so every layout and sign-off figure below is
release 1.2's, built from commit `cbc4bf8`, and release 2.0 is neither
built nor signed off.

`make signoff` now builds both levels from `rtl/`, runs both whole sign-off
runs and then the project's own checks (`scripts/checks.sh`). Release 1.2
is built again from commit `cbc4bf8` in a fresh clone with `make signoff`,
as 1.0 and 1.1 are from theirs.

## Release 1.2

Release 1.2 adds two register changes that link bring-up software asked
for: REPLAY_FORCE at 0x014, whose bit g starts a replay in group g as a
replay timer expiry does, and a REPLAY_TIMEOUT of 0 that turns the replay
timer off (specification section 6.3, interface specification sections 4
and 5). They are made as an ECO on the routed top of release 1.1, whose
RTL, bench and flow stay as they are (`eco/replay_control/`,
`runs/top-08.rst`). The lane does not change.

At commit `cbc4bf8`, `make signoff` builds both levels and release 1.1's top, applies the
ECO (`make eco`), and runs sign-off on the lane and on the ECO's top
(`signoff/cfec_top_replay_control.toml`, with release 1.1's routed top as
its frozen start). A fresh clone of commit `4e3e472` built every stage on
an empty build folder (24 min) and ran the two sign-off runs that `make
signoff` makes, `make signoff-lane` (L14, 10 min) and `make signoff-eco`
(S5, 96 min), then `make handoff skew-reports hold-extraction` on the
ECO's top. The bench patch (`tb.patch`) landed after that clone. Without
it, release 1.1's registers run still expects ERROR at 0x014 and fails on
the ECO's RTL, and so S5's bench, gatesim, coverage and mutants checks
failed. Those four checks ran again on the work tree of commit
`1bc2538` with the patch (run F1), where the patched sources differ
only in the bench and the routed top is the same file (equal DEF
checksums). The bench patch was then replaced by its writer's final one,
which mends a race between two branches of a run that Verilator's order
hid and shortens one sweep, and all four function checks passed again
with it (F2: the same counts, coverage and mutants as F1).

A fresh clone of commit `cbc4bf8`, with the bench patch's final version,
then ran `make signoff` on an empty build folder in 146 min (L15 and S6).
Its layouts and figures equal those of L14 and S5, and its verdicts are
release 1.2's:

| level | verdict | checks |
|---|---|---|
| `cfec_lane` (L15) | SIGNOFF PASS | 26 passed, 8 not applicable |
| `cfec_top_replay_control` (S6) | SIGNOFF OPEN | 27 passed; parasitics and electrical open ('tool:' rows); coverage 98.6% lines, 99.3% branches; mutants 29 of 30, control 20 of 20 |

The earlier runs were:

| level | verdict | checks |
|---|---|---|
| `cfec_lane` (L14) | SIGNOFF PASS | 26 passed, 8 not applicable |
| `cfec_top_replay_control` (S5) | SIGNOFF FAIL | 23 passed; bench, gatesim, coverage and mutants failed on release 1.1's registers run; parasitics and electrical open ('tool:' rows) |
| `cfec_top_replay_control` (F1, bench patch) | SIGNOFF PARTIAL (function checks only) | bench 16 of 16 and gatesim 24 of 24 items on release 1.1's runs; the change's six runs pass bench and gatesim (12 of 12 items); coverage 98.6% lines, 99.3% branches; mutants 29 of 30, 20 of 20 in control |

The ECO's top is open only on the two 'tool:' items of release 1.1, in
rows of its own name in the pending list of commit `cbc4bf8`, tried again
with sign-off 1.6d with the same result. Release 1.2 is SIGNOFF OPEN (S6)
and is not signed off.

The frozen check compares the ECO's routed top with release 1.1's (S5).
Its targets are the ECO's own goals, which passed.

| figure | S5 | target |
|---|---|---|
| cells added, buffers included | 203 (8 scan flops, 8 delay cells, 187 logic cells) | at most 800 |
| cells removed | 96 (the changed registers' old cones) | |
| cells resized | 0 | |
| cells moved | 0 | 0 |
| nets routed again | 691 | at most 4,217 (5% of 84,358 signal nets) |

The table compares release 1.1's top (S4, commit `cc20dc5`) with the
ECO's (S5). Slack is sign-off's worst in each mode and corner, and TNS is
0 in every one in both releases. Power is the top's own cells in the
sustained workload, without lanes and SRAMs.

| figure | release 1.1 (S4) | release 1.2 (S5) |
|---|---|---|
| placed cells | 77,677 | 77,784 |
| registers | 21,478 | 21,486 |
| cell area | 12,630.2 um2 | 12,643.2 um2 |
| own cells' power at TT | 37.77 mW | 37.80 mW |
| block power at TT | 220.8 mW | 220.8 mW |
| setup WNS, func SS / TT / FF | +10.3 / +8.9 / +8.2 ps | +10.3 / +8.9 / +8.2 ps |
| setup WNS, shift SS / TT / FF | +6,173.9 / +6,333.0 / +6,424.4 ps | +6,173.9 / +6,333.0 / +6,424.4 ps |
| hold WNS, func SS / TT / FF | +10.5 / +6.6 / +0.5 ps | +10.5 / +7.6 / +0.4 ps |
| hold WNS, shift SS / TT / FF | +13.6 / +6.6 / +0.5 ps | +13.6 / +7.6 / +0.4 ps |
| core_clk skew at port registers | 39.5 ps | 39.6 ps |
| static drop (VSS) | 1.63% | 1.63% |
| DRC, LVS | clean | clean |

The project's own checks on the ECO's top passed in the work tree and
the release checkout: final equivalence with the patched RTL, scan shift
through all 39 chains, flat timing (core_clk setup +9.6 ps at SS, hold
+2.2 ps at FF, as in release 1.1), core_clk insertion at most 531.9 ps and
the block's skew 96.4 ps at SS, rx_fclk capture, TX window (+5.8 / +5.7 ps
at SS), SLVT share (top 7.01%), the retry turnaround on the patched bench
(7 core cycles), and the skew reports. On the ECO's top's 25,542 hold ends under 30 ps at FF,
sign-off's extraction reads 0.64 ps less slack than the router's on
average, and 4.16 ps less at the 1st percentile (`make hold-extraction`,
`runs/top-08.rst`), so the router's +3.8 ps at the worst end is +0.46 ps at
sign-off.

CI runs `make test`, which now also builds the ECO after the release top
(about 4 minutes), proves its netlist against the patched RTL, runs the
shipped top's checks on it, and runs `signoff run --only lock,design,bench`
on the ECO's configuration twice, once for release 1.1's twelve runs and
once for the six runs of the change (3.0 and 2.9 min measured here). The
last measured CI run took 5,499 s, at release 1.1. In that release's own
`make test` of a built checkout the benches with coverage and mutants took
19 min, and a clean build of both levels' flows, with the ECO, took 24 min
here. The rest is the project's checks of both levels, of which the
early sign-off and the gates of the top take about 30 min. This release
adds about 10 min, which CI has not yet measured.

## Release 1.1

Release 1.1 is commit `cc20dc5`, tagged `release-1.1`. It recovers the top's
hold buffers at their cause (`runs/top-07.rst`): hold repair with the kit's
delay cells, margins from the measured difference between each stage's
estimate and the routed result, no padding of ends that meet the margin,
and the top's scan chains stitched again in the order of the built tree.
The lane is the same layout as in release 1.0. A fresh clone of the commit
ran `make signoff` on an empty build folder, then `make handoff
skew-reports`. Its figures are recorded as runs L13 (lane) and S4 (top)
in `runs/` and `runs/signoff.csv`. It is built again by `git checkout
cc20dc5` in a fresh clone and the same commands. In the current checkout
the same top is still built by `make final-top` and signed off alone by
`make signoff-top`.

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

The table gives each target of the requirements against release 1.2's
figures, with the run or check that measured it. L14 and S5 are the lane
and the ECO's top in the release checkout, F1 the ECO's function checks
with the bench patch, and E3 the ECO's top as built in the work tree, the
same file as S5's.

| target | limit | measured | source |
|---|---|---|---|
| payload throughput, each way | at least 448 Gb/s | 448.0 Gb/s | top bench workload run, S5 and F1 |
| RX latency, four codec pairs | 13 core + 1 rx_fclk cycle (9.78 ns) | 8.755 ns | lane bench, L14; `make check-latency` |
| retry turnaround | at most 8 core cycles | 7 to the staging slot (6 to the lane's input register), on release 1.1's and the patched RTL | `make check-turnaround`, `make check-turnaround-eco` |
| lane cells | planned 38,000 | 16,015 synthesized at CODEC_PAIRS = 4, 19,336 placed | L14 |
| top cells | at most 60,000 synthesized | 54,905 synthesized, 77,784 placed (12,643 um2) | S5 |
| lane outline | at most 5,340 um2, 5:2, 72% | 115.452 x 46.170 um (5,330.4 um2), 72.3% | L14 |
| top outline | specification section 9.3 | 981.828 x 137.160 um, band 123 rows | S5 |
| setup, SS, both modes | not negative | lane +6.0 ps (TX window); top +8.2 ps (sign-off slack, both modes); flat top core_clk +9.6 ps | L14, S5, `make check-flat-timing` (E3) |
| hold, SS and FF | not negative | lane +5.8 ps; top +0.4 ps; flat top core_clk +2.2 ps at FF | L14, S5, E3 |
| TX window, every group at the top's pins | 50 ps | met at SS and FF, setup +5.8 / hold +5.7 ps at SS | `make skew-reports` (E3), `make check-tx-window-top` (E3) |
| rx_fclk insertion and capture skew | 380 ps, 60 ps | 153.5 ps and 1.6 ps at SS, every group | `make skew-reports` (E3) |
| core_clk insertion to lane flops | 650 ps | at most 531.9 ps at SS | `make check-clocks-top` (E3) |
| core_clk skew over the block | 120 ps | 96.4 ps at SS, 57.7 ps at FF | `make check-clocks-top` (E3) |
| core_clk skew in each partition | 60 ps | lane 13.0 ps | L14 |
| static drop, lane and top shares of 3% | 1% and 2% | lane 0.64%; top 1.63% (VSS) with the assumed bump array | L14, S5 |
| DRC, LVS | clean | clean at both levels | L14, S5 |
| SLVT share | below 32% of cells | lane 6.1%, top 7.0% | `make check-vt` (E3) |
| coverage, lane and top | 90% lines and branches | 96.4% / 100%; top 98.6% / 99.3% on the ECO's RTL | L14, F1 |
| mutants, lane and top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20; top 29 of 30, 20 of 20 on the ECO's RTL | L14, F1 |
| ECO: cells added, moved; nets routed again | at most 800, 0; at most 5% | 203, 0; 691 (0.8%) | S5 frozen check and goals |
| power, sustained workload | recorded | block 220.8 mW at TT, top cells 37.80 mW; 201.7 / 252.1 mW at SS / FF in release 1.1 (estimate: SRAMs as stated) | S5; `doc/integration.rst` section 8 |

## Closed and open

Closed: the specification, interface and integration documents and the
review table (`doc/design_review.rst`, rows R1 to R49); the reference
model, its vectors and the two Murphi models; the RTL of both levels
(frozen at commit `0e434c2`); both benches; the constraints of both modes;
the lane to SIGNOFF PASS; the top through routing, its ECO, GDS, views,
the routed gate, final equivalence, flat timing, clocks, TX window and scan
shift; the hand-off views and skew reports; the project's own checks below;
the top's hold buffers recovered at their cause (19,802 to 2,667, cells
95,196 to 77,677, own power at TT 38.89 to 37.77 mW) with the census of
both levels (`make hold-census`); the top's placement gate, which now reads
the router's estimate within 0.2 ps and times the forwarded clocks with
their routed insertion; the replay-control change in the specification,
the models and the ECO's patches, its bench runs, its layout on release
1.1's routed top within its targets, and its logic, layout and timing
checks at sign-off; sign-off's extraction recorded against the router's
on the hold ends.

Open. The first three stand in `signoff/pending` with their figures (the
first two in rows of the ECO's name too at commit `cbc4bf8`), and the rest
are listed here:
- the top's 1,400 PHY nets have no wire to extract, because their ports lie
  on the lanes' pins (specification section 9.3), which sign-off's
  parasitics check reads as unrouted; a row whose reason starts with
  'tool:' keeps it open, and the routed gate checks that each such port's
  shape lies on its lane's pin;
- the 1,384 PHY ports of the top have no buffer at the top for the same
  reason, which sign-off's port buffer check cannot accept; a 'tool:' row
  keeps it open, and the stand-in is the lane's own passing port buffer
  check;
- the lane's forwarded clock misses at placement by 7.1 ps on one pin,
  tx_data[36], whose launch flop also drives the scan_out[1] buffer until
  the clock tree step isolates it; the top's eight rows now pass;
- the lane keeps release 1.0's layout and its hold margins of 10 ps at the
  tree and at global route, which its census shows to be more than its
  estimate error (3 ps at the 1st percentile) needs: 272 of its global
  route's 274 buffers serve ends that met the margin. It was not rebuilt,
  so that its signed-off layout stands;
- the skid entries behind the NoC inputs keep 1,728 of the top's 2,667
  hold buffers, because the inputs' minimum delay is 0 at the mean clock
  arrival and their clocks stay within 22 ps of that mean for the port
  skew limit;
- the top's hold slack at sign-off is +0.4 ps at FF (+0.5 ps in release
  1.1, +8.9 ps in release 1.0), since repair keeps only the margin that
  the measured estimate error calls for, and sign-off's extraction reads
  hold 0.64 ps lower than the router's on average and 4.16 ps lower at the
  1st percentile (`make hold-extraction`);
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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels (and `lock,design,bench` on the top's second design file, the runs
of REPLAY_FORCE and REPLAY_TIMEOUT 0) beside the flow: both levels at full
size through detailed routing and the final stage, with equivalence of the
synthesized and routed netlists, the floorplan, flow and routed gates and
`signoff run --early` at each level. The project's other checks (model
tests, vectors, latency, turnaround, four-state reset, clocks, TX window,
cell census, flat timing, scan shift, spares, skew reports, feed points,
pin map) run in `make signoff` after both sign-off runs (`make checks`).
Stages rerun only when the content of their inputs change. `make model` runs the two Murphi models (outside CI, needs rumur).

Other targets:

| target | result |
|---|---|
| `make signoff` | every stage of both levels, the lane's and the top's whole sign-off runs (figures to `runs/signoff.csv`), then the project's own checks (`make checks`) |
| `make power-corners` | power of the sustained workload at SS and FF at both levels |
| `make hold-extraction` | the top's hold ends at FF on sign-off's extraction and on the router's |
| `make handoff` | the lane's and the top's GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of both modes in `build/handoff/`, with a manifest |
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
| `flow/` | floorplan, grid, scan and view scripts by level, and the functional ECO's layout session |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the test sequence |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and their records |
| `tools/` | everything specific to the team's tools |
