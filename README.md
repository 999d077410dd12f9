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

![Routed lane, metal 3 to metal 6: the M6 supply straps run east to west,
the receive region in the west is dense with the decoders' wiring, the
transmit region lies in the east](doc/images/cfec_lane_routed.png)

The picture is the routed lane of run L3, made by `make picture-lane`
(`doc/images/cfec_lane_placed.png` shows the placed lane by unit).

## Status

The design is **not signed off** and RTL freeze has **not** been declared.
The lane is routed to GDS with its hand-off views and has had a whole
sign-off run, which fails one item (the TX window's hold side by 3.4 ps).
The top is placed at 1.48 GHz with its clock tree built, but its global
route overflows, so it has no routed layout and no whole sign-off run.

The figures below come from the test sequence (`make test`) at commit
`832f4a8` and from the runs named in the last column: the lane's whole
sign-off run L3 (the lane of commit `6ab2fe6`), the top's placement T13
(`5fc9d5a`) and its clock tree runs C1 to C6 (`a01d840`). `runs/` holds
their records and `runs/signoff.csv` the lane's recorded figures.

| target | limit | measured | source |
|---|---|---|---|
| payload throughput, receive | at least 448 Gb/s | 448.0 Gb/s | top bench, workload run |
| payload throughput, transmit | at least 448 Gb/s | 448.0 Gb/s | top bench, workload run |
| RX latency, four codec pairs | 13 core + 1 rx_fclk cycle (9.78 ns) | 8.755 ns | lane bench latency run, `make check-latency` |
| retry turnaround | at most 8 core cycles | 7 to the lane's staging slot (6 to its input register) | `make check-turnaround` |
| lane cells | planned 38,000 | 16,015 at CODEC_PAIRS = 4 | run L3 |
| top cells | planned 30,000 | 41,943 | run T13 synthesis |
| lane outline and utilization | 5:2, 72% routed | 115.452 x 46.170 um, 71.6% (sign-off), 72.0% (own count with taps) | run L3, `make check-utilization-lane` |
| core_clk setup, placed | within 5% (-34 ps) | lane +11.0 ps; top +43.3 ps (T13), +29.9 ps placed again on the lane of L3, both in the router's estimate; -358.3 ps in the flow gate's OpenROAD estimate | runs L1 and T13, `make report-place-top`, `make check-flow-top` (pending) |
| lane setup, routed, SS | not negative | +11.1 ps (core_clk +83.9 ps) | run L3 |
| lane hold, routed | not negative | -3.4 ps at SS, TX window; others +6.7 ps or more | run L3, open |
| TX window, lane | 50 ps | setup +13.6 ps, hold -3.4 ps at SS | `make check-tx-window-lane`, open |
| core_clk insertion and skew, lane | 250 ps share, 30 ps aim | 149.4 ps, 5.6 ps at SS | `make check-clocks-lane` |
| rx_fclk insertion and capture skew | 380 ps, 60 ps | 132.5 ps, 2.0 ps at SS | `make check-clocks-lane` |
| core_clk insertion to lane flops, top | 650 ps, 120 ps across the block | 472 to 478 ps, 55 ps over all sinks, estimated | run C6, no routed top |
| IR drop, lane | 1% | 0.58% | run L3 |
| DRC, LVS, antenna, lane | clean | clean (the kit has no antenna rules) | run L3 |
| SLVT share | at most 32% | lane 8.7% of area, top 21.4% (placed) | `make check-vt` |
| lane coverage | 90% lines and branches | 96.4% and 100% | run L3 |
| lane mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | run L3 |
| top coverage | 90% lines and branches | 98.6% and 99.3% | `make bench-top` |
| top mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `make bench-top` |
| flat timing, IR drop, DRC and LVS of the top | specification | not measured | no routed top |

Closed: the specification, interface and integration documents and the
review table (`doc/design_review.rst`); the reference model, its vectors and
the two Murphi models; the RTL of both levels; both benches (lane 11 of 11
runs, top 10 of 10); the constraints of both modes; the lane through clock
trees, routing, GDS and its views for SS, TT and FF; the top through
placement and its clock tree; the project's own checks listed below.

Open, each listed in `signoff/pending`:
- the lane's TX window misses its hold side by 3.4 ps at SS, because the
  forwarded clock's delay buffers are matched on placement estimates in
  steps of about 15 ps and routing moved the window by 8 ps (`runs/lane-02.rst`);
- the flow gate's own estimate of the placed top (OpenROAD's placement
  parasitics) reads core_clk -358.3 ps where the router's reads +29.9 ps;
  global routing will settle which is nearer;
- the top's global route overflows by 26%: east-west tracks are short
  where the NoC and register buses cross lanes and SRAMs
  (`runs/top-03.rst`), so the top has no detailed route, GDS, views, flat
  timing, final equivalence or whole sign-off run. Signals on M8 brought
  the overflow to 11% in a trial; the rest needs fewer east-west nets,
  which may change how the streams reach their groups, so RTL freeze waits
  for it;
- the TX multicycle paths (setup 0, hold -1 against the forwarded clock's
  falling edge) have their reason in the constraints but no proof or
  testbench assertion yet;
- surviving mutants within the bars: one in the lane (a framer discard flag
  whose effect the loss bound of specification section 8.4 allows) and three
  in the top (a framer judge count, a clock gate's clock in an RX FIFO
  entry and a reset synchronizer's first flop), which no port shows in
  zero-delay simulation;
- the retry relies on each lane presenting `rxf_valid` at most once in two
  core cycles, which the framer ensures; no assertion checks it yet, since
  the bench may not reach inside the design.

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
| `check-utilization-lane`, `check-vt` | routed utilization of the lane, SLVT share of each level |
| `check-flow-*`, `check-route-gate-*` | the placed and routed flow gates: constraints, endpoints, macros, supplies, routing, DRC and slack |
| `equivalence-*`, `equivalence-final-*` | the synthesized and routed netlists against the RTL |
| `check-flat-timing` | the top with the eight routed lanes under it, both modes, SS and FF (waits for a routed top) |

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
above, and the top's flow through placement and its clock tree, with
equivalence, the floorplan and flow checks and `signoff run --early` at each
level. The top's routing is left out while its global route overflows. Stages rerun only when the content of their inputs
changes. `make model` runs the two Murphi models (outside CI, needs rumur).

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
