# Fleurus-CMC

Fleurus-CMC is the four-input camera matching corrector of an HD production
router, on IHP SG13G2 at a 15-year service grade. Each of four live camera feeds
(1080i or 1080p30, 74.25 Mpixel/s, 30-bit RGB) passes through its own correction
partition, `cmc_corr`, which applies a 3x3 matrix, per-channel curves of 9 knots
and a 9x9x9 tetrahedral 3D LUT, and sums the input over a colour chart. Once per
frame a solver in the top, `cmc_top`, fits each input's matrix and curves to the
chart in the vertical blanking and loads them for the next frame. The top also
holds the register ring station and the two stages of a 256-bit bus that passes
through. The core clock is 137.5 MHz.

![cmc_top as laid out](runs/cmc_top_final.png)

`cmc_top` from its GDS (top run M, on the partition of run ZB), TopMetal1 and TopMetal2
left out: the four partitions in two rows with their 20 SRAMs, `u_corr1` and `u_corr3`
mirrored, the spine between the rows with the solver, the register ring station and the
bus stages, and margins at the die edges. The partition alone is in
`runs/cmc_corr_final.png`.

## Status

Release 1.0 (`doc/release.rst`). Both levels at `KNOTS` = 9 end SIGNOFF PASS, in the
whole `signoff run` and in `signoff run --release`, on run ZB (partition) and top run M,
which `make signoff` rebuilt in one pass from a clean clone of commit `33f8a22` with
commit `88071dc` pulled in before any stage that it changes (`runs/rebuild_zb_m.rst`).
Every figure below comes from that rebuild unless its row names another run. One own
check fails on it: the clock trunk rule, the one row left in `signoff/pending`.

What passes:

- The partition, run ZB: `signoff run` SIGNOFF PASS with 28 checks and `--release` with
  29, DRC and LVS among them (`runs/signoff_corr_zb.txt`, `runs/signoff_corr_zb_release.txt`).
  Its own checks pass except the trunk rule: floorplan, clock skew 0.170 ns and insertion
  2.005 to 2.175 ns (budgets 0.25 and 2.8 ns), every flop on a chain, the scan shift of
  all 8 chains, the `scan_en` tree and the four-state reset simulation
  (`runs/own_checks_zb_m.txt`).
- The top, top run M on run ZB's views: `signoff run` SIGNOFF PASS with 29 checks and
  `--release` with 30, DRC, LVS, antennas, clocks, timing on the views, IR and power
  among them (`runs/signoff_top_m.txt`, `runs/signoff_top_m_release.txt`). The clock pin
  that failed top run L now has a buffer of its own, and the worst clock pin slew at the
  typical corner is 89.61 ps against 150 ps.
- Flat timing over both levels (`flat_timing.py`, final netlists and SPEF of run ZB and
  top run M): all 8 mode and corner sessions meet setup and hold, and the flat `clk` skew
  is 0.435 ns over 20,327 sinks (budget 0.6 ns).
- The top's own checks: floorplan, every flop on a chain (20,474), the scan shift of all 9
  chains, the strict antenna deck (18 ratios within the 220 that may stand, none over), the
  four-state reset simulation of both netlists and the `scan_en` tree, which is timed
  against half the 40 ns shift period at both levels (`doc/spec.rst`).
- The hand-off of both levels (`make handoff`, run by `make signoff`): views, reports and
  manifest, with 29 view checks passing (`runs/handoff_summary_zb_m.txt`).
- CI (`make ci`) on clean clones of commits `ddfbd40` and `1941ce1`, with an empty HOME:
  7 of 7 steps pass; the commit after the last changes only this README.

What does not pass (the row of `signoff/pending`):

- The clock trunk rule (Metal4 and Metal5 at double width above the leaf buffers, Metal5
  only over the LUT band) fails on 336 of run ZB's 829 trunk nets and on 218 of top run
  M's 419. Three attempts have each lowered the count: clipping the trunks' pin-access
  guides at the main route, giving the clock balance's stubs the rule, and clipping the
  guides again before every ECO reroute. The last is a trial (ZC) on run ZB's route,
  with 212 of 821 left, and is not in the release's flow. What remains is Metal2 and
  Metal3 more than 2 um from a pin on short nets, where the detailed router leaves its
  guides, Metal4 in the LUT band, and the top's hub nets, which are routed at default
  width (`runs/trunk_guides_zc.txt`).

Partition figures come from run ZB and top figures from top run M, in their whole
sign-off runs (`runs/signoff_corr_zb.txt`, `runs/signoff_top_m.txt`), and flat figures
from `flat_timing.py` on both. Both levels' sign-off figures are in `runs/signoff.csv`,
recorded by those runs (`--record`). The worst paths of each level and of flat timing
are in `runs/worst_paths.txt`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup +0.025 ns, met | sign-off, run ZB |
| same, fresh | 7.272 ns | +0.301 ns, met | sign-off, run ZB |
| core clock, `cmc_top` on the partition's views, aged | 7.272 ns | met: 0.000 ns at a lockup latch that borrows, no failing endpoint; fresh +0.126 ns | sign-off, top run M |
| same, flat over both levels | 7.272 ns | met in every mode and corner: 0.000 ns at a lockup latch that borrows, no failing endpoint (`func`, slow); +0.126 ns fresh | `flat_timing.py`, run ZB with top run M |
| hold at the fast corner, aged and fresh | met | partition +0.034 ns (run ZB), top +0.058 ns on the views (top run M); flat +0.034 ns | sign-off; `flat_timing.py` |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, sign-off of top run M |
| four solves within one 1080i field blanking | 89,629 cycles | 19,993 | top bench, sign-off of top run M |
| partition utilisation, outline | 52%, 1.5:1 wide | 51.9% at global placement (58.3% routed, fill left out), die 1647.36 x 1099.98 um (1.498:1) | `check_floorplan.py` and sign-off, run ZB |
| top die, channels | plain channels of at most 40 um | die 3523.68 x 2847.60 um, channels 39.84 um | `check_top_floorplan.py`, top run M |
| partition cells | planned 33,000 | 32,545 synthesised | sign-off `size`, run ZB |
| top cells, partitions as black boxes | planned 26,000 | 21,431 synthesised | sign-off `size`, top run M |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 2.005 to 2.175 ns | `check_corr_clock.tcl`, run ZB |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.170 ns, met | `check_corr_clock.tcl`, run ZB |
| top insertion to the partition pins | 2.3 ns | 1.475 to 1.692 ns | flow's final report, top run M |
| flat insertion and skew over every `clk` register | 5.1 ns, 0.6 ns | 3.397 ns, 0.435 ns, met | `flat_timing.py`, run ZB with top run M |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | partition 43.3 ps, top 89.6 ps at typical, met | sign-off `clocks`, run ZB and top run M |
| signal transition | 1 ns | met | sign-off `electrical`, run ZB and top run M |
| pin capacitance | Liberty's limits | met | sign-off `electrical`, run ZB and top run M |
| static IR drop, sum of the levels | 3% (2% partition, 1% top) | partition 0.065% VDD, 0.164% VSS (run ZB); top 0.482% VDD, 0.459% VSS (top run M); sum 0.547% VDD, 0.623% VSS; ideal supplies at each level's pins | sign-off `ir`, run ZB and top run M |
| power | none | partition 53.7 mW (run ZB), top 271.0 mW (top run M, each partition counted at its own 53.7 mW) on the workload | sign-off `power` |
| clock trunks on Metal4/Metal5 at double width, Metal5 only over the LUT band | every trunk net | 336 of 829 fail (run ZB), 218 of 419 (top run M), missed; 212 of 821 on trial ZC | `check_clock_rule.py` |
| `scan_en` tree within half the shift period | 20 ns | setup +16.434 ns, hold +0.280 ns (run ZB); setup +13.406 ns, hold +0.214 ns (top run M); met | `scan_en_timing.tcl`, run ZB and top run M |
| routing, LVS, parasitics | clean | clean | sign-off, run ZB and top run M |
| DRC, antennas | clean | clean (run ZB, top run M); the top's strict antenna deck finds 18 ratios within the 220 that may stand and none over (top run M) | sign-off, run ZB and top run M; `strict_antenna.py` |
| scan shift, every chain of both levels | flushes as stitched | 8 of 8 (run ZB); 9 of 9 (top run M with run ZB) | `scan_shift_sim.py` |
| every flop on a chain | all | 4,281 of 4,281 (run ZB); 20,474 of 20,474 (top run M) | `check_scan_chains.py` |
| coverage, lines and branches | 90% each | partition 100% and 99.57% (run ZB); top 99.07% and 97.69% (top run M) | sign-off `coverage` |
| mutants, all and control | 85% and 70% | partition 30 of 30 and 18 of 20 (run ZB); top 29 of 30 and 18 of 20 (top run M) | sign-off `mutants` |
| no control output unknown after reset | none | none on the RTL and on the netlists of run ZB and top run M | `four_state_sim.py` |

Proofs that sign-off leaves open: the partition's `rtl` check rests 258 of 14,001 compare
points (`u_curves.out_data`) on random cycles (run ZB), and the top's rests 1 of 10,821
(`u_solver.u_sequencer.rows[3]`) on them (top run M).

What is closed:

- the specification, the interface contract and the review tables; `KNOTS` is 9 by the
  sizing rule, and the specification records the reason, the count and the outline
- the RTL of both levels at full size, frozen again at commit `fe73c25`, with each change
  since the first freeze listed with its reason in `doc/spec.rst`
- benches of both levels (partition 12 runs, top 10 runs) passing on the RTL, the top's
  with short statistics segments since commit `88071dc` and with a solver busy period
  over 2^16 cycles since commit `2711f1c`
- the flow of both levels from synthesis to GDS, views and sign-off, run through by
  `make signoff` from a clean checkout without a stop (run ZB and top run M)
- the own checks, each seen failing on a bad input (`runs/own_checks.rst`,
  `runs/rebuild_y_k.rst`): floorplan, partition clock skew and insertion, clock rule at
  both levels, scan chains traced against the flush, four-state, flat timing, strict
  antennas, supply shorts, `scan_en` timing
- the hand-off views and reports and their checkers (`make handoff`), `doc/integration.rst`
  and `doc/release.rst`

What is open besides the row above:

- known weaknesses: the short-segment stage of the top bench tests the re-arm of
  `STATUS` bit 3 on lane 3 alone; top mutants 19 and 104 (the latter proved equivalent
  by `tests/formal/prove_sequencer.sh`) and partition mutants 90 and 95 survive, each
  with its reason in `runs/runs.rst`; the top's Liberty view has no
  derate correction at its inputs (`doc/integration.rst`); the hand-off reports list a
  failing figure as an open item but do not fail on it; no capture mode is constrained

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with the
flow platform folder in `$FLOW_HOME` (sign-off and the routed stages read its
copy of the cell Liberty). The proof in `tests/formal` needs SymbiYosys with Yices
and ABC.

The test command is `make ci`. It runs, with the two levels side by side, the
function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`),
the partition through global placement with `scripts/check_floorplan.py`, the
top's synthesis, `signoff run --early` on both levels and the four-state reset
simulation. It prints one line a step and a closing count.

Stages of the partition, each redone when the content of its inputs changes:
`make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`,
`route`, `eco` (five ECO rounds, each followed by the open-net stage), `final`,
`gds`, `views`; `make early-views` writes the partition's abstract and views from
its tree database. The top's are `top-floorplan`, `top-place`, `top-cts`,
`top-global-route`, `top-route` (placed and routed on the early views),
`top-eco` (five rounds on the final views, each followed by the open-net stage),
`top-final`, `top-gds`, `top-antenna` and `top-png`.

`make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 signoff` rebuilds both levels from the committed files,
runs the partition's sign-off beside the top's layout and the top's after it
(each into `build/signoff/`), then the own checks (`make check-own`) and the
hand-off views (`make handoff`, into `build/handoff/`). Every flow command logs its
wall time to `build/stage_times.txt`, and `scripts/stage_times.py` sums it by stage.
`build/` holds every result and is never committed.

`make signoff` ends with a non-zero status while an own check fails, which the
clock trunk rule does today. The release runs (`signoff run --release`) are listed in
`doc/release.rst`.

The rebuild of run ZB and top run M took 4.0 hours on this 15-core machine from the
first synthesis to the end of the hand-off, without a stop: 2.2 hours of stage time for
the partition (detailed routing 22 minutes, five ECO rounds 59, sign-off 24) and 2.9 for
the top beside it (detailed routing 33 minutes, five ECO rounds 54, sign-off 36), both
with the release runs, which ran outside `make` beside them, and 53 minutes of own
checks and hand-off at the end. The stage times are in `runs/rebuild_zb_m_times.txt`.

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
