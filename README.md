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

![Routed top of release 2.1, metal 4 to metal 7, spare cells marked in
yellow: the eight lanes along the south edge, their SRAMs above the channel,
and the north band with the stream hops and the register chain](doc/images/cfec_top_routed.png)

The picture is the routed top of release 2.1, drawn from its GDS with the
35 spare clusters marked from its DEF (`make picture-top`). The integration
notes (`doc/integration.rst`) give the pins, clocks, resets, budgets, supply
and power that chip integration needs.

## Release 2.1

Release 2.1 mends two defects of release 2.0's RTL and one of its flow, and
lays out both levels again with the outlines, pins, clocks, modes and
limits of release 2.0. Its run record is `runs/top-10.rst`.

- The lane's `evt_locked` and `evt_slip` now follow the framer by the two
  stages that a judged flit takes to `rxf_valid` (specification section
  4.3). Before, a receive reset could drop the lock one edge before the
  last flit judged under it was delivered, that flit cleared the nak that
  the lock loss had set, and the partner's lost flits waited for its
  replay timer.
- A nak now replays only flits that the lane has taken (specification
  section 6.3). Before, a standing nak could replay a flit between its read
  and its take, discarding its first pass, and be recorded, so that the
  loss of the replay's only pass waited for the timer or, with the timer
  off, stalled the group.
- The routed gate, the top's hold ECO and the other sessions that read both
  the constraints and the extracted wires now read the constraints on the
  wires, as sign-off does, so port budgets count from sign-off's reference
  register.
- The top's ECO has a second step that buffers the hold ends that detailed
  routing leaves under 3 ps at FF (50 buffers on this layout).
- The lane and top testbenches have three new runs, each seen to fail on
  release 2.0's RTL (`runs/top-10.rst` sections 2 and 3), and the retry
  pipeline model checks the new nak rule, with the old one kept behind a
  flag.

| level | verdict | checks |
|---|---|---|
| `cfec_lane` (L24) | SIGNOFF PASS | 26 passed, 8 not applicable |
| `cfec_top` (S10) | SIGNOFF OPEN | 25 passed; parasitics and electrical open on their 'tool:' rows, tried again with sign-off 1.6d; goals open on the own power (38.37 mW at TT against 38.3); 6 not applicable |

Release 2.1 is built from commit `acf62a7` by `make signoff` in a fresh
clone on an empty build folder (L24 and S10, then the project's checks:
25 passed, none open or failed, 92 min in all). Its layouts equal, byte
for byte, those of the first release run of `5857f5c` (L23 and S9), which
differs only in the pending list, the Murphi model and documents, and whose checks found the lane's utilization and the flat
timing met while still listed as open, and the pin map out of date; those
were then mended. `make handoff skew-reports power-corners` and the
pictures ran in the clone of `5857f5c`. Later commits change only
documents and records. The top is not signed off: besides the two 'tool:'
items of every release, its own power misses release 2.0's goal by
0.074 mW.

The tables compare release 2.0 (L21 and S7) with release 2.1 (L23 and S9,
whose layouts and figures L24 and S10 repeat). Slack is sign-off's worst in
ps, TNS is 0 in every mode and corner, and power is the sustained
workload's, at SS and FF from `make power-corners` on L23 and S9.

| lane | release 2.0 | release 2.1 |
|---|---|---|
| synthesized cells | 16,015 | 16,068 |
| placed cells | 18,689 | 18,862 |
| hold buffers | 584 | 641 |
| cell area (sign-off) | 3,504.8 um2 | 3,532.8 um2 |
| routed utilization | 70.7% | 71.24% |
| power SS / TT / FF | 6.45 / 7.87 / 10.22 mW | 6.75 / 8.20 / 10.64 mW |
| setup, func SS / TT / FF | +5.76 / +5.68 / +5.82 | +7.35 / +6.24 / +5.59 |
| hold, func SS / TT / FF | +5.56 / +19.15 / +10.08 | +4.58 / +17.88 / +10.32 |
| hold, shift SS / TT / FF | +29.29 / +19.23 / +10.08 | +32.67 / +17.88 / +10.32 |
| core_clk insertion and skew, SS | 220.4, 14.2 ps | 221.5, 10.4 ps |
| rx_fclk port skew, SS | 39.0 ps (limit 50) | 47.6 ps |
| static drop (VSS) | 0.48% | 0.50% |

| top | release 2.0 | release 2.1 |
|---|---|---|
| synthesized cells | 54,763 | 55,435 |
| placed cells (sign-off) | 79,784 | 75,761 |
| hold buffers | 3,962 | 3,679 (50 from the hold ECO) |
| cell area (sign-off) | 12,770.2 um2 | 12,611 um2 |
| own cells' power SS / TT / FF | 29.65 / 36.66 / 46.99 mW | 31.08 / 38.37 / 49.25 mW (goal 38.3 at TT: open) |
| block power at TT | 213.8 mW | 218.2 mW |
| setup, func SS / TT / FF | +4.96 / +8.54 / +7.75 | +3.95 / +9.34 / +7.73 |
| hold, func SS / TT / FF | +10.24 / +5.23 / +2.05 | +8.96 / +12.77 / +2.95 |
| hold, shift SS / TT / FF | +10.24 / +5.23 / +2.05 | +21.93 / +12.77 / +2.95 |
| core_clk port skew, SS | 14.1 ps | 22.8 ps (limit 33.8) |
| core_clk skew over the block, SS (flat) | 83.3 ps | 108.1 ps (limit 120) |
| core_clk insertion to lane flops, SS (flat) | 559.6 ps | 538.1 ps |
| flat timing, core_clk hold SS / FF | -0.3 / -0.1 ps: open | +14.5 / +1.7 ps |
| static drop (VSS) | 1.50% | 1.56% |

The top's own power rose 1.71 mW. Compared instance by instance with
release 2.0's layout built again (run B2), its clock tree takes 1.46 mW
more, because the tree builder chose larger leaf buffers on the new
placement, and the retry's count of taken flits 0.34 mW. The goal of
38.3 mW, release 2.0's target, is missed by 0.074 mW and stands open in
`signoff/pending`. The lane's tree grew by 58 buffers (0.31 mW), which
also lifts its routed utilization into the 71 to 73% of its check.

CI (`.ci/run`, which calls `make test`) passed 27 of 27 steps in 2,350 s
(39.2 min) on a fresh clone of `acf62a7` with an empty HOME, beside the
release run of the same commit on the same 15 cores.

## Release 2.0

Release 2.0 was the next base-layer tape-out of the same block, built from
commit `a6e7f3e` by `make signoff` in a fresh clone on an empty build
folder. Its RTL is release 1.2's: the replay-control change of the ECO is
merged into `rtl/` (equal to release 1.2's patched copy) and `tb/` (the
locked bench), and RTL freeze moved to that merge (commit `9a99795`). Both
levels are laid out again from `rtl/`, with spare cells for metal-only
changes (specification section 9.5), the lane's receive clock built by
hand so that its capture inputs need far fewer hold buffers (section 10.2),
hold margins derived from measured errors (section 13.7), and the top's
final timing on sign-off's extraction. The outlines, pins, clocks, modes
and limits are release 1.2's. The run record is `runs/top-09.rst`.

| level | verdict | checks |
|---|---|---|
| `cfec_lane` (L22) | SIGNOFF PASS | 26 passed, 8 not applicable |
| `cfec_top` (S8) | SIGNOFF OPEN | 26 passed; parasitics and electrical open on their 'tool:' rows, tried again with sign-off 1.6d; 6 not applicable |

The release run of `a6e7f3e` (L22 and S8, 85 min) gave these verdicts, and
its project checks 23 passed, 2 open (listed in `signoff/pending`), none
failed. A first release run of commit `eee2c78` (L21 and S7) gave the same
layouts, byte for byte, and the same sign-off figures; its six failing
project checks led to the later commits, which mend five of the checks,
make the top's final report read its constraints on the extracted wires
and add a check's cases (`runs/top-09.rst` sections 6.6 and 6.7). The
figures below are L21's and S7's, which equal L22's and S8's. Later commits
change only documents and records. The top is SIGNOFF OPEN only on the two
'tool:' items that releases 1.0 to 1.2 also leave open, and so is not
signed off.

The table compares release 1.2 (L14/L15 and S5/S6, with B1, release 1.2
built again from `cbc4bf8`, for power at SS and FF, the lane's slack at TT
and the top's utilization) with release 2.0 (L21 and S7). Slack is
sign-off's worst, in ps; TNS is 0 in every mode and corner of both
releases. Power is the sustained workload's; the top's own cells are
counted without lanes and SRAMs.

| lane | release 1.2 | release 2.0 |
|---|---|---|
| placed cells | 19,336 | 18,689 |
| spare cells, tie cells | none | 208, 32 (1.11% of placed) |
| hold buffers (capture inputs, transmit stage) | 1,406 (788, 550) | 584 (207, 320) |
| cell area | 3,583.8 um2 | 3,504.8 um2 |
| routed utilization | 72.3% | 70.7% |
| power SS / TT / FF | 7.10 / 8.60 / 11.18 mW | 6.45 / 7.87 / 10.22 mW |
| setup, func SS / TT / FF | +5.96 / +6.10 / +6.37 | +5.76 / +5.68 / +5.82 |
| setup, shift SS / TT / FF | +6,148.1 / +6,247.4 / +6,299.3 | +6,205.0 / +6,283.0 / +6,320.6 |
| hold, func SS / TT / FF | +5.82 / +15.19 / +9.26 | +5.56 / +19.15 / +10.08 |
| hold, shift SS / TT / FF | +23.80 / +15.19 / +9.26 | +29.29 / +19.23 / +10.08 |
| core_clk insertion and skew, SS | 199.1, 12.5 ps | 220.4, 14.2 ps |
| rx_fclk at the capture bank, SS | 139.9 to 165.3 ps | 79.5 to 100.5 ps |
| rx_fclk port skew, SS | 2.6 ps | 39.0 ps (limit 50) |
| static drop | 0.64% | 0.48% |

| top | release 1.2 | release 2.0 |
|---|---|---|
| synthesized cells | 54,905 | 54,763 |
| placed cells | 77,784 | 79,784 (target 80,500) |
| spare cells, tie cells | none | 910, 140 (1.32% of placed) |
| hold buffers | 2,667 | 3,962 (target 3,200) |
| cell area | 12,643.2 um2 | 12,770.2 um2 |
| utilization, SRAMs included | 91.3% | 91.5% |
| own cells' power SS / TT / FF | 30.71 / 37.80 / 48.50 mW | 29.65 / 36.66 / 46.99 mW |
| block power at TT | 220.8 mW | 213.8 mW |
| setup, func SS / TT / FF | +10.3 / +8.9 / +8.2 | +4.96 / +8.54 / +7.75 |
| setup, shift SS / TT / FF | +6,173.9 / +6,333.0 / +6,424.4 | +6,177.1 / +6,349.0 / +6,444.1 |
| hold, func SS / TT / FF | +10.5 / +7.6 / +0.4 | +10.24 / +5.23 / +2.05 |
| hold, shift SS / TT / FF | +13.6 / +7.6 / +0.4 | +10.24 / +5.23 / +2.05 |
| core_clk port skew, SS | 39.6 ps | 14.1 ps |
| core_clk skew over the block, SS (flat) | 96.4 ps | 83.3 ps |
| core_clk insertion to lane flops, SS (flat) | 531.9 ps | 559.6 ps |
| static drop (VSS) | 1.63% | 1.50% |

The targets of release 2.0 beyond the requirements:

| figure | target | release 2.0 |
|---|---|---|
| lane verdict | SIGNOFF PASS | PASS (L21) |
| top verdict | SIGNOFF OPEN on the two 'tool:' items only | OPEN on those two (S7) |
| lane hold buffers | at most 900 | 584 |
| lane receive capture hold buffers | at most 400 | 207 |
| top hold buffers | at most 3,200 | 3,962: missed, open |
| top placed cells, spares included | at most 80,500 | 79,784 |
| own cells' power at TT, lane and top | at most 8.60 and 38.3 mW | 7.87 and 36.66 mW |
| spare cells | about 1% of placed cells, every region's mix present | lane 1.11% (8 clusters in 5 regions), top 1.14% (35 in 19), ties apart; every mix present (`make check-spares-*`) |
| flow's last WNS against sign-off's, each mode, SS and FF | within 1.0 ps, or the cause written down | lane within 0.5 ps but shift setup at SS (1.2 ps); top within 0.8 ps but the TX ports (4.7 ps of hold at SS, 2.2 ps of setup at FF), where sign-off credits clock reconvergence that the flow's timer does not (`runs/top-09.rst` 6.5) |
| the lane's placement gate rows | none pending | none |

The top's hold buffers rose with its clock tree: the merged RTL, the lanes'
new views and the spare cells each moved the tree, and with all three
taken back the same flow gave release 1.2's tree again. Three attempts at
the count (a tighter skew aim for the tree builder, no hold padding of the
SRAM inputs at placement, earlier SRAM clocks) gave 4,454, 4,220 and 3,824
through global route, so the target stays open in `signoff/pending` with
S7's 3,962 (`runs/top-09.rst` section 6.4). The lane's 584 hold buffers
are 822 fewer than release 1.2's, which leaves its routed utilization at
70.7% inside the kept outline, under the 72% of the requirements (open).

CI (`.ci/run`, which calls `make test`) took 1,709 s (28.5 min) on a fresh
clone of `eee2c78` and 2,137 s (35.6 min) on one of `7ffc4e1`, each with an
empty HOME and a release run beside it on the same 15 cores, and 2,665 s
(44.4 min) on one of `832b696` with nothing else running: 27 steps passed,
none open or failed, each time. The three ran the same steps, and the
same steps took different times (the top's flow gate 232, 313 and 425 s);
the 30-minute aim is met only in the first.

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

At commit `cbc4bf8`, CI's `make test` also built the ECO after the release
top, proved its netlist against the patched RTL and ran the bench on both
of the ECO's design files. Its time was not measured at that release; the
last measured CI run before release 2.0 took 5,499 s, at release 1.1.

Release 1.2's figures at SS and FF and its lane's slack at TT come from B1,
a fresh clone of `cbc4bf8` that built both levels and the ECO again
(`runs/top-09.rst` section 6): own cells' power 30.71 mW at SS and 48.50
mW at FF at the top (the sign-off power check, `--only power`), the lane
7.10 and 11.18 mW.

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
cc20dc5` in a fresh clone and the same commands. 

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

The table gives each target of the requirements against release 2.1's
figures, with the run or check that measured it. L23 and S9 are the lane
and the top in the release run of `5857f5c`, with the project's checks of
that run; L24 and S10, the release run of `acf62a7`, repeat their layouts
(`runs/top-10.rst`).

| target | limit | measured | source |
|---|---|---|---|
| payload throughput, each way | at least 448 Gb/s | 448.0 Gb/s with the NoC offering the groups in turn (interface specification 2.3) | top bench workload run, S9 |
| RX latency, four codec pairs | 13 core + 1 rx_fclk cycle (9.78 ns) | 8.755 ns | lane bench, L23; `make check-latency` |
| retry turnaround | at most 8 core cycles | 7 to the staging slot (6 to the lane's input register) | `make check-turnaround` |
| lane cells | planned 38,000 | 16,068 synthesized at CODEC_PAIRS = 4, 18,862 placed | L23 |
| top cells | at most 60,000 synthesized | 55,435 synthesized, 75,761 placed (12,611 um2) | S9 |
| lane outline | at most 5,340 um2, 5:2, 72% | 115.452 x 46.170 um (5,330.4 um2); 71.24% | L23, `make check-utilization-lane` |
| top outline | specification section 9.3 | 981.828 x 137.160 um | S9 |
| setup, SS, both modes | not negative | lane +7.35 ps (TX window); top +3.95 ps; flat top +5.9 ps (core_clk) | L23, S9, `make check-flat-timing` |
| hold, SS and FF | not negative | lane +4.58 ps; top +2.95 ps; flat top +14.5 ps at SS and +1.7 ps at FF | L23, S9, `make check-flat-timing` |
| TX window, every group at the top's pins | 50 ps | met at SS and FF, setup +8.1 / hold +4.2 ps at SS | `make check-tx-window-top` |
| rx_fclk insertion and capture skew | 380 ps, 60 ps | 150.0 ps and 4.1 ps at SS, every group | `make check-clocks-top`, `make skew-reports` |
| core_clk insertion to lane flops | 650 ps | at most 538.1 ps at SS | `make check-clocks-top` |
| core_clk skew over the block | 120 ps | 108.1 ps at SS | `make check-clocks-top` |
| core_clk skew in each partition | 60 ps | lane 10.4 ps | `make check-clocks-lane` |
| static drop, lane and top shares of 3% | 1% and 2% | lane 0.50%; top 1.56% (VSS) with the assumed bump array | L23, S9 |
| DRC, LVS | clean | clean at both levels | L23, S9 |
| SLVT share | below 32% of cells | lane 5.85%, top 6.07% | `make check-vt` |
| coverage, lane and top | 90% lines and branches | 96.5% / 100%; top 98.7% / 99.4% | L23, S9 |
| mutants, lane and top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | L23, S9 |
| power, sustained workload | recorded | lane 6.75 / 8.20 / 10.64 mW at SS / TT / FF; top's own cells 31.08 / 38.37 / 49.25 mW; block 199.3 / 218.2 / 248.6 mW with the lanes at each corner (integration notes section 8) (estimate: SRAMs as stated) | L23, S9, `make power-corners` |

## Closed and open

Closed: the specification, interface and integration documents and the
review table (`doc/design_review.rst`, rows R1 to R61); the reference
model, its vectors and the two Murphi models, the pipeline model with the
nak rule of release 2.1; the RTL of both levels, last changed for release
2.1 (commits `90a2faa` and `1105d82`); both benches with the runs of
release 2.1; the constraints of both modes; the lane to SIGNOFF PASS; the
top through routing, the hold ECO, GDS, views, the routed gate, final
equivalence, clocks, TX window, flat timing and scan shift; spare cells at
both levels with their own check; the lane's routed utilization; the
flow's final timing and its gates on sign-off's extraction, with the
constraints read on the wires; the hand-off views and skew reports; the
project's own checks below.

Release 1.2's functional ECO (`scripts/eco_cones.py` and
`flow/cfec_top/eco_functional.tcl`) is not part of the build or of CI. It
runs at commit `cbc4bf8`, whose `tools/eco.mk` holds its rules (`make eco`).

Open. Each stands in `signoff/pending` with its figures, or is listed here:
- the top's 1,400 PHY nets have no wire to extract, because their ports lie
  on the lanes' pins (specification section 9.3), which sign-off's
  parasitics check reads as unrouted; a row whose reason starts with
  'tool:' keeps it open, and the routed gate checks that each such port's
  shape lies on its lane's pin;
- the 1,384 PHY ports of the top have no buffer at the top for the same
  reason, which sign-off's port buffer check cannot accept; a 'tool:' row
  keeps it open, and the stand-in is the lane's own passing port buffer
  check;
- the top's own power at TT is 38.37 mW against release 2.0's goal of
  38.3 mW (S9), with 1.46 mW more in the clock tree than release 2.0 and
  0.34 mW in the retry's count of taken flits (`runs/top-10.rst` section 6);
- the top has 3,679 hold buffers against release 2.0's target of 3,200
  (S9), after three attempts on release 2.0 (`runs/top-09.rst` 6.4);
- a nak that the partner sent before it could see a flit, but that arrives
  after the lane took it, still replays the flit and is recorded, so the
  loss of both passes of that flit waits for the timer, or stalls the group
  with the timer off (specification section 6.3); neither model has the
  link's round trip (section 6.7);
- the lane's port budgets (specification section 13.3) give no minimum
  delay at core_clk ports, no shift rows for rx_data and tx_data and no skew
  share between the levels (review R60); flat timing covers the boundary
  in both modes at SS and FF;
- spare flops have their clock tied off and are on no scan chain, so a
  change that needs a scan flop needs base layers (specification section
  9.5, review R56), and the lane's reset synchronizers lie in no spare
  region (R58);
- the spare check and the reach rule have not yet run on a database with a
  taken spare (R57);
- one surviving mutant of the top, the inverted clock of one RX FIFO
  entry's clock gate, is argued to change nothing at the ports: the entry
  then loads half a cycle early from a register that changes only on the
  rising edge, and is read only after the synchronized write pointer
  passes it. No test covers it;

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
| `capture-timing` | the receive capture's figures of specification section 10.2 at SS and FF in both modes: clock at the bank and the FIFO entries, data delay, the pins' setup and hold, hold from the bank to the FIFO's rows |
| `check-spares-lane`, `check-spares-top` | spare cells by master and region: inputs tied, outputs open, not moved or changed after placement, every region's mix within reach |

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
of REPLAY_FORCE, REPLAY_TIMEOUT 0, rx resets and a standing nak) beside the
flow: both levels at full
size through detailed routing and the final stage, with equivalence of the
synthesized and routed netlists, the floorplan, flow and routed gates and
`signoff run --early` at each level. The project's other checks (model
tests, vectors, latency, turnaround, four-state reset, clocks, TX window,
receive capture, cell census, flat timing, scan shift, spares, skew
reports, feed points, pin map, and the cases on which checks must fail) run
in `make signoff` after both sign-off runs (`make checks`). CI took 2,350 s
(39.2 min) on a fresh clone of commit `acf62a7` with an empty HOME, beside a
release run; the bench track (lane and top benches with coverage and
mutants) took 15 min of it beside the flow track (release 2.0's took 1,709 to
2,665 s). Stages rerun only when the content of their inputs changes. `make
model` runs the two Murphi models (outside CI, needs rumur).

Other targets:

| target | result |
|---|---|
| `make signoff` | every stage of both levels, the lane's and the top's whole sign-off runs (figures to `runs/signoff.csv`), then the project's own checks (`make checks`) |
| `make power-corners` | power of the sustained workload at SS and FF at both levels |
| `make hold-extraction` | the top's hold ends at FF on sign-off's extraction and on the router's |
| `make extraction-compare` | both levels' flow extraction against sign-off's, net by net, and each mode and corner timed on both |
| `make handoff` | the lane's and the top's GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of both modes in `build/handoff/`, with a manifest |
| `make skew-reports` | per-group capture and launch reports at SS and FF in `build/analysis/cfec_top/skew/` |
| `make pin-map`, `make picture-top`, `make picture-lane` | the generated pin map of the integration notes and the layout pictures, spare cells marked |
| `make hold-census` | hold buffers of both routed levels by stage and endpoint class, slack before each repair, estimate against routed, in `build/analysis/hold_census/` |

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels and the cell wrappers |
| `tb/` | lane and top testbenches |
| `sim/models/` | simulation models of the SRAM and the instantiated cells |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/cases/` | vectors generated by `model/gen_vectors.py`, and the inputs on which the project's checks must fail |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, spare cell and view scripts by level, and the functional ECO's layout session |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the test sequence |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and their records |
| `tools/` | everything specific to the team's tools |
