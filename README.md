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

![Routed lane, metal 3 to metal 6: the M6 supply straps run east to west,
the receive region in the west is dense with the decoders' wiring, the
transmit region lies in the east](doc/images/cfec_lane_routed.png)

The pictures are the routed top of commit `45aaca5` (`make picture-top`)
and the routed lane of run L3 (`make picture-lane`).

## Status

**RTL freeze** is declared at commit `0e434c2`, the last commit that
changed `rtl/`: the routed runs since then called for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test.

The lane is **signed off**: its whole sign-off run L11 (commit `686b74d`)
gave SIGNOFF PASS with 27 checks passed. The top is routed with zero
global-route overflow and no DRC, with its GDS, views, routed gate and final
equivalence. Its first whole sign-off run S1 (commit `45aaca5`) gave
SIGNOFF FAIL with 20 checks passed, among them slack, DRC, LVS, IR drop,
routing, bench, coverage and mutants; the misses are listed below and in
`signoff/pending`.

The figures below come from the test sequence (`make test`) at commit
`fb976ef` (the bench and the own checks), from the lane's run L11 and from
the routed top of commit `45aaca5` (runs G9, F11 and their successor in
`runs/`). `runs/signoff.csv` holds the figures of the whole sign-off runs.

| target | limit | measured | source |
|---|---|---|---|
| payload throughput, each way | at least 448 Gb/s | 448.0 Gb/s | top bench, workload run |
| RX latency, four codec pairs | 13 core + 1 rx_fclk cycle (9.78 ns) | 8.755 ns | `make check-latency`, run L11 |
| retry turnaround | at most 8 core cycles | 7 to the staging slot (6 to the lane's input register) | `make check-turnaround` |
| lane cells | planned 38,000 | 16,015 at CODEC_PAIRS = 4 | run L11 |
| top cells | at most 60,000 synthesized | 54,776 (84,461 after routing, 13,212 um2) | synthesis, routed top |
| lane outline | at most 5,340 um2, 5:2, 72% | 115.452 x 46.170 um, 72.3% | run L11 |
| top outline | specification section 9.3 | 981.828 x 137.160 um, band 123 rows | routed top |
| global-route overflow, top | none | 0 | routed top |
| setup, SS | not negative | lane +6.0 ps (TX window), top +1.3 ps (sign-off slack check), flat +6.6 ps | L11, `signoff run --only slack`, `make check-flat-timing` |
| hold, SS and FF | not negative | lane +5.8 / +9.4 ps; top +7.5 ps (sign-off), flat core_clk +17.2 / +7.1 ps | L11, as above |
| TX window, every group at the top's pins | 50 ps | setup and hold met at SS and FF (lane +6.0 / +5.8 ps at SS) | `make check-tx-window-top` |
| core_clk insertion to lane flops | 650 ps | at most 579 ps at SS | `make check-clocks-top` |
| core_clk skew over the block | 120 ps | 155.8 ps at SS (SRAMs clocked early for their hold) | `make check-clocks-top`, open |
| core_clk skew in each partition | 60 ps | lane 12.9 ps | L11, `make check-clocks-top` |
| rx_fclk insertion and capture skew | 380 ps, 60 ps | about 152 ps, 3 ps at SS | `make check-clocks-top` |
| IR drop | lane 1%, top 2% | both pass at sign-off | L11, S1 |
| DRC, LVS | clean | clean at both levels | L11, S1 |
| SLVT share | below 32% of cells | lane 4.8%, top 3.9% | `make check-vt` |
| coverage, lane and top | 90% lines and branches | 96.4% / 100%, 98.6% / 99.3% | bench runs |
| mutants, lane and top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; 27 of 30, 17 of 20 | bench runs |

Closed: the specification, interface and integration documents and the
review table (`doc/design_review.rst`, rows R1 to R36); the reference
model, its vectors and the two Murphi models; the RTL of both levels; both
benches (lane 11 runs, top 12); the constraints of both modes; the lane to
its sign-off; the top through routing, GDS, views, the routed gate, final
equivalence, flat timing and scan shift; the project's own checks listed
below.

Open, each listed in `signoff/pending` with its figure:
- the top's gate-level runs in S1 failed on a stray flit in the first
  edges of core reset from a random start, which the bench took as a
  transfer; the bench is corrected and not yet judged again;
- four checks of the top (sdc, exceptions, clocks, constrained) were not
  judged in S1, because their audit session did not finish within 60
  minutes beside the test sequence;
- the top's 1,400 PHY nets have no wire to extract (their ports lie on the
  lanes' pins), which the parasitics check reads as unrouted, a row whose
  reason starts with 'tool:';
- the core_clk skew over the block is 155.8 ps at SS against 120 ps,
  because the SRAMs and the skid buffers are clocked early to meet their
  hold at the cause;
- the 1,384 PHY ports of the top are drawn on the lanes' own pins and have
  no buffer at the top, which sign-off's port buffer check cannot accept; a
  row whose reason starts with 'tool:' keeps it open, and the stand-in is the
  lane's own passing port buffer check;
- the flow gate's estimate of the placed top (OpenROAD's placement
  parasitics) reads far below zero where the router's own estimate and the
  routed top meet setup;
- surviving mutants within the bars: a framer discard flag in the lane; in
  the top a framer judge count, a clock gate's clock in an RX FIFO entry, a
  reset synchronizer's first flop, a retry issue-free compare, a receive
  buffer's reset of its valid flag and the condition of a group's register
  contribution.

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
