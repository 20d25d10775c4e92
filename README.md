# Fleurus-CMC

Fleurus-CMC is the four-input camera matching corrector of an HD production
router, on IHP SG13G2 at a 15-year service grade. Each of four live camera feeds
(1080i or 1080p30, 74.25 Mpixel/s, 30-bit RGB) passes through its own correction
partition, `cmc_corr`, which applies a 3x3 matrix, per-channel curves of 17 knots
and a 9x9x9 tetrahedral 3D LUT, and sums the input over a colour chart. Once per
frame a solver in the top, `cmc_top`, fits each input's matrix and curves to the
chart in the vertical blanking and loads them for the next frame. The top also
holds the register ring station and the two stages of a 256-bit bus that passes
through. The core clock is 137.5 MHz.

![cmc_top as laid out](runs/cmc_top_final.png)

`cmc_top` from its GDS (top run A), TopMetal1 and TopMetal2 left out: the four
partitions in two rows with their 20 SRAMs, `u_corr1` and `u_corr3` mirrored,
the spine between the rows with the solver, the register ring station and the
bus stages, and margins at the die edges. The partition alone after routing is
in `runs/cmc_corr_final.png`.

## Status

The design is **not signed off**. Both levels have been laid out again on the
current netlists and through `signoff run`.

- The partition, run V, ends its whole `signoff run signoff/cmc_corr.toml`
  SIGNOFF FAIL: 26 checks pass, among them DRC, LVS, routing, rtl, equiv and
  gatesim, and two are open: setup misses by 0.053 ns on one endpoint, and two
  LUT bank output pins exceed the SRAM's 64 fF load limit. `record` fails because
  `runs/signoff.csv` holds only 9 of run V's 14 figures: they were written by a
  partial run with `--record` after the first whole run failed `record` against
  run P's figures. A whole run with `--record` is still to be made.
- The top, top run D, is routed to GDS with the partitions merged. Its sign-off
  run, every check but DRC (and bench, coverage and mutants, which CI runs),
  passes 17 checks, among them routing, LVS, antennas, gatesim, clocks, power
  and IR. Setup misses by 3.43 ns in the solver after the top's ECO, and 133
  pins miss slew.

Partition figures come from run V (`runs/strobe_s_to_v.rst`, `runs/runs.rst`),
laid out with the flow of commit `66edc50` from synthesis to its views, and its
whole sign-off run (`runs/signoff_corr_v.txt`). Top figures come from top run D
(`runs/top_layout_d.rst`, `runs/signoff_top_d.txt`), laid out with the flow of
commit `3057d10` through detailed routing on run S's views and finished with
that of commit `66edc50` on run T's views and GDS (run T's abstract equals run
V's). Top bench, coverage and mutant figures come from CI on commit `66edc50`.
Own checks ran on run V and top run D (`runs/own_checks_v.txt`).

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup WNS -0.053 ns, 1 endpoint, missed | sign-off, run V |
| same, fresh | 7.272 ns | met | sign-off, run V |
| core clock, `cmc_top` on the partition's views, aged | 7.272 ns | setup WNS -3.43 ns, 888 endpoints, missed; recovery met | sign-off, top run D |
| same, flat over both levels | 7.272 ns | not run on the current netlists (top run B: -1.81 ns) | `flat_timing.py` |
| hold at the fast corner, aged and fresh | met | partition +0.066 ns, top +0.046 ns on the views | sign-off, run V and top run D |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, workload run |
| four solves within one 1080i field blanking | 89,629 cycles | 23,373 | top bench, workload run |
| partition utilisation, outline | 52%, 1.5:1 wide | 52.0% at placement, die 1752.0 x 1168.0 um (1.500:1) | `check_floorplan.py`, run V |
| top die, channels | plain channels of at most 40 um | die 3732.96 x 2881.62 um, channels 39.84 um, spine 400.68 um | `check_top_floorplan.py`, top run D |
| partition cells | planned 38,000 | 37,138 synthesised | sign-off `size`, run V |
| top cells, partitions as black boxes | planned 26,000 | 21,431 synthesised | sign-off `size`, top run D |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 1.821 to 2.252 ns | run V, flow's extraction |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.431 ns, missed | run V |
| top insertion to the partition pins | 2.3 ns | 1.384 to 1.609 ns | top run D, flow's extraction |
| flat skew over every `clk` register | 0.6 ns | 0.645 ns in the flow's figure after the ECO, missed | top run D |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | met at both levels | sign-off `clocks`, run V and top run D |
| signal transition | 1 ns | partition met; top 133 pins, worst 3.87 ns, missed | sign-off `electrical` |
| pin capacitance | Liberty's limits | partition 2 SRAM output pins at 74.7 and 67.9 fF against 64 fF, missed | sign-off `electrical`, run V |
| static IR drop | 2% partition, 1% top | partition 0.14% (VDD), top 0.47% (VDD); ideal supplies at the pins | sign-off `ir`, run V and top run D |
| power | none | partition 50.40 mW, top 256 mW on the workload | sign-off `power`, run V and top run D |
| clock trunks on Metal4/Metal5 at double width, Metal5 only over the LUT band | every trunk net | 115 of 665 nets fail, missed | run V, `check_clock_rule.py` |
| routing, LVS, parasitics | clean | clean at both levels | sign-off, run V and top run D |
| DRC, antennas | clean | partition clean; top `check_antennas` clean; top DRC and the strict antenna deck not run on top run D | sign-off, run V and top run D |
| scan shift, every chain of both levels | flushes | 8 of 8 (run V), 9 of 9 (top run D with run V) | `scan_shift_sim.py` |
| no control output unknown after reset | none | none, on the RTL and on the final netlists of top run D with run V | `four_state_sim.py` |

What is closed:

- the specification, the interface contract and the review tables, including the
  six cases of the second review (S1 to S6 in `doc/design_review.rst`); the
  specification gives the partition outline at 52% utilisation and the top's die
  as laid out
- the RTL of both levels at full size, frozen at commit `9abf9b6`, with one
  change since, listed with its reason in `doc/spec.rst`: coefficient writes
  take effect one edge after the transfer, from a registered strobe, which took
  run P's `reg_valid` paths out of the partition's setup misses
- synthesis that keeps register arrays one register a word and the RTL's FSM
  encodings: `rtl` and `equiv` pass on run V, and the top's FSM registers pair
- benches of both levels: partition 12 runs, top 9 runs, all passing on the RTL;
  partition coverage 100% of lines and 99.55% of branches, mutants 30 of 30 and
  18 of 20; top mutants 29 of 30 and 18 of 20 (CI). The top's gate-level bus run
  from random start 2 had failed because the bench judged the power-on release
  more strictly than a later reset; with the bench fixed, `gatesim` passes on
  both of top run D's netlists
- the partition's flow from synthesis to GDS and views in about 85 minutes on 8
  threads: floorplan, grid, scan in eight balanced chains, placement, clock tree
  with the gated branches balanced, global route with repair, detailed route,
  antennas, fill, three ECO rounds on extracted parasitics with an open-net stage
  after each (the third moves hold delay cells off failing setup paths),
  extraction per corner, GDS merge, LEF and one Liberty per corner, each written
  in a session of its own; `make early-views` writes the abstract and views from
  the tree database, so that the top can start while the partition routes
- the top's flow from synthesis to GDS: buffers at the corners of a way round the
  partitions after each repair (`flow/top_detour.tcl`), which took the global
  route from no convergence to no overflow, and an ECO stage that routes the
  clock trunks anew and is followed by an open-net stage, now in the chain
- own scripts, each seen failing on a bad input (`runs/own_checks.rst`);
  `check_floorplan.py`, `check_top_floorplan.py`, `four_state_sim.py` and
  `scan_shift_sim.py` pass on run V and top run D

What is open, with the rows of `signoff/pending`:

- partition setup, -0.053 ns on one endpoint of run V (`req_addr` bit 1 to the
  knot read-back), and two LUT bank output pins over the SRAM's 64 fF: the ECO
  buffers SRAM inputs but not outputs. Run T, the same netlist with another chain
  order, met capacitance and missed setup by 0.097 ns on six endpoints (its
  sign-off is in `runs/signoff_corr_t.txt`)
- top setup, -3.43 ns on 888 endpoints in the solver after the ECO (-1.53 ns
  before it), and 133 slew misses, worst 3.87 ns on a register-port net that also
  carries four antenna diodes at partition pins. The ECO's route left long nets in
  the solver's multiplier; its guides are to be measured before the next detailed
  route
- the top's `rtl` check leaves one register undecided
  (`u_solver.u_sequencer.rows[3]`), traced through the 32 lockup latches that the
  layout adds; `equiv` and `rtl` list the partitions' 32 `scan_in` pins as
  differing macro inputs, because `[[inserted]]` takes only the top's ports (a
  `tool:` row, tried again on top run D; `scan_shift_sim.py` stands in)
- the partition's clock skew (0.431 ns against 0.25 ns), the flat skew (0.645 ns
  against 0.6 ns) and the trunk rule (115 of 665 nets)
- the top's DRC and the strict antenna deck were not run on top run D: in top run
  A's whole run the kernel stopped three parts of the deck for want of memory
  (10 to 15 GB each, with other runs beside it), so it is to run alone.
  `flat_timing.py` has not run on the current netlists. The top's `levels` waits
  for the partition's SIGNOFF PASS
- top run D was finished on run T's views and GDS, not run V's; their abstracts
  are equal, but the timing views differ slightly
- known weaknesses: the benches take about 45 s under `signoff` against the 40 s
  aim (the Verilator build takes most of it); the top bench's port-sharing tie is
  found at one measured offset and moves if the crossing's timing changes; the
  statistics unit needs 8 pixels in every patch segment (a rule in
  `doc/interface.rst`, not enforced); the top's case generator applies shadow
  writes in program order, without the one-edge delay of the contract; the
  sign-off run's list of inputs names `tb/cmc_corr_tb.sv` but not the
  `tb/corr_tests.sv` that it includes; surviving mutants are listed in
  `runs/runs.rst`

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with the
flow platform folder in `$FLOW_HOME` (sign-off and the routed stages read its
copy of the cell Liberty).

The test command is `make ci`. It runs, with the two levels side by side, the
function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`),
the partition through global placement with `scripts/check_floorplan.py`, the
top's synthesis, `signoff run --early` on both levels and the four-state reset
simulation. It prints one line a step and a closing count.

Stages of the partition, each redone when the content of its inputs changes:
`make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`,
`route`, `eco` (three ECO rounds, each followed by the open-net stage), `final`,
`gds`, `views`; the top's are `top-floorplan`, `top-place`, `top-cts`,
`top-global-route`, `top-route`, `top-eco` (the ECO and its open-net stage),
`top-final`, `top-gds`, `top-antenna` and `top-png`. `make early-views` writes the
partition's abstract and views from its tree database. `make signoff` rebuilds every level to
GDS and runs sign-off on both and the own checks; `make check-own` runs the own
checks on the results that exist. `build/` holds every result and is never
committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact Python models of the pixel pipeline, statistics and solver |
| `tb/`, `tests/cases/` | self-checking benches and their generated inputs, with generators |
| `constraints/` | SDC by level and mode, and the generated grade file |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts by stage, and the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | specification, interface, solver, design review, integration notes |
| `runs/` | run table, run records, layout picture |
