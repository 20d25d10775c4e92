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

`cmc_top` from its GDS (top run S, on the partition of run ZF), TopMetal1 and TopMetal2
left out: the four partitions in two rows with their 20 SRAMs, `u_corr1` and `u_corr3`
mirrored, the spine between the rows with the solver, the register ring station and the
bus stages, and margins at the die edges. The partition alone is in
`runs/cmc_corr_final.png`.

## Status

Release 1.2 (`doc/release.rst`) is the rebuild of both levels after the reset change of the
ring-to-core crossing (commit `c22e6c1`), made in the working copy from an empty `build/`,
its last make command at commit `e7aef94` (`runs/rebuild_zf_s.rst`). Its partition is run ZF again, whose
sign-off figures it repeats, and its top is top run S. Every figure below comes from that
rebuild unless its row names another run.

**The design is not signed off.** The statement of work counts it signed off when one
clean `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass.
Both levels give SIGNOFF PASS, and every own check passes but the clock trunk rule, which
fails at both levels. That rule is the one row of `signoff/pending`. The rebuild was not
one pass in a clean clone: the partition and the top's route ran as two make commands
beside the documents' work, then `make signoff` did the rest, and the top's sign-off was
run again with `--record` after its `record` check found the figures of top run R in
`runs/signoff.csv` (below).

What passes:

- The partition, run ZF: `signoff run` SIGNOFF PASS with 30 checks, DRC and LVS among
  them, setup +0.022 ns and hold +0.039 ns as in release 1.1, and `--release` with 30
  (`runs/signoff_corr_zf_rebuild_s.txt`, `runs/signoff_corr_zf_rebuild_s_release.txt`). Its own checks pass except the trunk rule:
  floorplan, clock skew and insertion, every flop on a chain, the scan shift of all 8
  chains, the `scan_en` tree, the four-state reset simulation, the crossing check and the
  clock rule check's own failing input (`runs/own_checks_zf_s.txt`).
- The top, top run S on run ZF's views: `signoff run --record` SIGNOFF PASS with 30
  checks, DRC, LVS, antennas (with the partition's antenna areas), crossings, clocks, IR and
  power among them, setup +0.112 ns and hold +0.031 ns (`runs/signoff_top_s.txt`); its
  `record` check wrote the figures to `runs/signoff.csv` instead of comparing them.
  `--release` then passes 31 checks, `record` among them (`runs/signoff_top_s_release.txt`).
- The top's own checks: floorplan, every flop on a chain (20,475), the scan shift of all 9
  chains, the `scan_en` tree, flat timing over both levels (8 of 8 sessions), the strict
  antenna deck (18 ratios within the 220 that may stand, none over) and the four-state
  reset simulation of both netlists (`runs/own_checks_zf_s.txt`).
- The hand-off (`make handoff`): every view written and `check_views.py` passing 31
  checks (`runs/handoff_summary_zf_s.txt`). Its summary gives the top's verdict as FAIL,
  from the first top sign-off in `build/signoff/cmc_top`, and `make signoff` ended with a
  non-zero status for that reason and the trunk rule.
- CI (`make ci`) on a clean clone with an empty HOME, commit `496be22`, which adds the quiet
  solve check of the top bench after release 1.2: 8 of 8 steps pass (`runs/ci_runs.txt`).

What does not pass (the row of `signoff/pending`):

- The clock trunk rule fails on 158 of run ZF's 821 trunk nets and on 188 of top run S's
  377. The rule is the plan's revised one: clock nets above the leaf buffers on Metal4 and
  Metal5 at double width, Metal4 allowed in the LUT band, and only wire within 2 um of a
  pin shape off those layers or narrow. Eight attempts have moved the count, three of them
  in the flow (the guides clipped before every ECO reroute, the top's hub nets at double
  width, and the rule on nets that the fifth top round leaves driving tree cells only) and
  five as trials that were not kept (`runs/trunk_census_zf.txt`, `runs/tree_trial_ze.rst`,
  `runs/trunk_reroute_zg.rst`, `runs/top_fix_q.rst`, `runs/trunk_access_zh.rst`). The
  nets that fail reach their Metal4 track from a pin with a Metal2 or Metal3 jog past the
  2 um reach, and some short nets between neighbouring cells run on Metal2 and Metal3
  alone, off their Metal4 and Metal5 guides, which the detailed router treats as soft.
- The flow's trunk stage (`flow/trunk_stage.sh`, `flow/trunk_hold.tcl`, `make trunks` and
  `make top-trunks`), off by default (`TRUNK_STAGE ?= 0`), routes the trunks on Metal4 and
  Metal5 alone, holds them as fixed metal while the other nets in the checker's markers are
  routed around them, and routes the trunks still in a marker on every layer as a last
  resort. Run ZL, which is run ZF's database
  through `make TRUNK_STAGE=1 trunks` in one pass and then `final`, `gds`, `views` and
  `corr-signoff`, passes the partition's sign-off (29 checks, `lock` not applicable outside
  the working copy; setup +0.019 ns, hold +0.032 ns) with 24 of 821 trunk nets failing
  (`runs/trunk_hold_zj.rst`, `runs/signoff_corr_zl.txt`). Its first attempt stopped at a
  placement check in the stage's hold step, which commit `932a3d1` moved. No top has been
  built on run ZL's views, and on top run R's database the stage's last resort left 2
  markers within one trunk (trial RK), so the stage stays off and release 1.2 does not use
  it.

The worst paths of each level and of flat timing for release 1.0 are in
`runs/worst_paths.txt`; those of release 1.2 are in the sign-off records and the flat
timing logs, with the named paths of the statement of work below.

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup +0.022 ns, met | sign-off, run ZF |
| same, fresh | 7.272 ns | +0.275 ns, met | sign-off, run ZF |
| core clock, `cmc_top` on the partition's views, aged | 7.272 ns | +0.112 ns, met; fresh +0.388 ns | sign-off, top run S |
| same, flat over both levels | 7.272 ns | +0.022 ns (`func`, slow, in the partition), met; 8 of 8 sessions | `flat_timing.py`, run ZF with top run S |
| hold at the fast corner, aged and fresh | met | partition +0.039 ns (run ZF), top +0.031 ns (sign-off, top run S); flat +0.031 ns | sign-off; `flat_timing.py` |
| paths that set the clock, flat, `func` slow | met | solver accumulate +0.377 ns, conditioning shift +0.673 ns into the term and +0.390 ns into the accumulator, LUT interpolator +0.022 ns, matrix multipliers +0.159 ns, top to partitions +0.258 ns, partitions to top +1.053 ns | `flat_timing.py`, run ZF with top run S |
| same, with the kit's own cell Liberty | met | +0.151, +0.524 and +0.171, -0.231, -0.114, +0.167 and +0.843 ns; the LUT interpolator and the matrix multipliers miss, worst -0.231 ns on 298 endpoints | `flat_timing.py --cell-liberty kit`, run ZF with top run S (`runs/flat_timing_kit_s.txt`) |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, sign-off of top run S |
| four solves within one 1080i field blanking | 89,629 cycles | 37,944 for four 48-patch charts with every patch neutral, the worst measured; 19,993 on the bench's `workload` program | `runs/solver_cycles.rst`; top bench, sign-off of top run S |
| partition die area | 1,812,100 um2 | 1,812,063 um2, die 1647.36 x 1099.98 um | sign-off `goals`, run ZF |
| partition utilisation | 52% | 51.9% at global placement, 58.3% routed (fill left out) | `check_floorplan.py` and sign-off, run ZF |
| top die area | 10,034,100 um2 | 10,034,031 um2, die 3523.68 x 2847.60 um | sign-off `goals`, top run S |
| partition cells | planned 33,000 | 32,545 synthesised | sign-off `size`, run ZF |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 2.002 to 2.175 ns | `check_corr_clock.tcl`, run ZF |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.173 ns, met | `check_corr_clock.tcl`, run ZF |
| top insertion to the partition pins | 2.3 ns | 1.372 to 1.602 ns | flow's final report, top run S |
| flat insertion and skew over every `clk` register | 5.1 ns, 0.6 ns | 3.323 ns, 0.431 ns, met | `flat_timing.py`, run ZF with top run S |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | partition 43.3 ps (run ZF), top 51.9 ps (top run S) at typical, met | sign-off `clocks` |
| fanout | Liberty's limit of 8 | met at both levels | sign-off `electrical`, run ZF and top run S |
| static IR drop, sum of the levels | 3% (2% partition, 1% top) | partition 0.065% VDD, 0.164% VSS (run ZF); top 0.50% VDD, 0.47% VSS (top run S); ideal supplies at each level's pins | sign-off `ir` |
| power | none | partition 53.5 mW (run ZF), top 260.1 mW (top run S, each partition at its own 53.5 mW) on the workload | sign-off `power` |
| clock trunks on Metal4/Metal5 at double width | every trunk net | 158 of 821 fail (run ZF), 188 of 377 (top run S), missed | `check_clock_rule.py` |
| trunks' Metal4 in the LUT band | reported | 3,844 um, beside 55,411 um of every net's Metal4 in the band (7.0% of its tracks; global route 36.9%) | `check_clock_rule.py`, run ZF |
| `scan_en` tree within half the shift period | 20 ns | met at both levels | `scan_en_timing.tcl`, run ZF and top run S |
| routing, LVS, parasitics | clean | clean | sign-off, run ZF and top run S |
| DRC, antennas | clean | clean (run ZF); top clean, and the strict antenna deck finds 18 ratios within the 220 that may stand and none over (top run S) | sign-off; `strict_antenna.py` |
| scan shift, every chain of both levels | flushes as stitched | 8 of 8 (run ZF); 9 of 9 (top run S with run ZF) | `scan_shift_sim.py` |
| every flop on a chain | all | 4,281 of 4,281 (run ZF); 20,475 of 20,475 (top run S) | `check_scan_chains.py` |
| coverage, lines and branches | 90% each | partition 100% and 99.57% (run ZF); top 99.08% and 97.71% (top run S) | sign-off `coverage` |
| mutants, all and control | 85% and 70% | partition 30 of 30 and 18 of 20 (run ZF); top 29 of 30 and 19 of 20 (top run S) | sign-off `mutants` |
| no control output unknown after reset | none | none on the RTL and on the netlists of run ZF and top run S | `four_state_sim.py` |

Proofs that sign-off leaves open: the partition's `rtl` check rests 258 of 14,001 compare
points (`u_curves.out_data`) on random cycles (run ZF), and the top's one of 10,824
(`u_solver.u_sequencer.rows[3]`, top run S).

What is closed:

- the specification, the interface contract and the review tables; `KNOTS` is 9 by the
  sizing rule, and the specification records the reason, the count and the outline
- the RTL of both levels at full size, frozen again at commit `fe73c25`, with each change
  since the first freeze listed with its reason in `doc/spec.rst`, the last the reset
  handling of the ring-to-core crossing (commit `c22e6c1`, `runs/reset_crossing.rst`)
- benches of both levels (partition 12 runs, top 11 runs) passing on the RTL, the top's
  with short statistics segments, a core-reset release sweep, a solver busy period
  over 2^16 cycles (commit `7ae93bb`), each reset alone cut into reads and writes at
  13 offsets a `ring_clk` cycle (run `reset_cross`), and two quiet one-patch solves whose
  `SOLVER_CYCLES` must equal the counts in `doc/solver.rst` (run `foreign`, added after
  release 1.2; `runs/solver_fault_400.txt`)
- the flow of both levels from synthesis to GDS, views and sign-off; `make signoff` ran
  through release 1.0 (run ZB and top run M) and release 1.1 (run ZF and top run R)
  without a stop, and built release 1.2 (run ZF and top run S) in three make commands
- the own checks, each seen failing on a bad input (`runs/own_checks.rst`): floorplan,
  partition clock skew and insertion, clock rule at both levels (its failing input runs
  with the partition's own checks), scan chains traced against the flush, four-state,
  flat timing and its named paths, strict antennas, supply shorts, `scan_en` timing, the
  views' input derate cross-check, the crossing check
- the hand-off views and reports and their checkers (`make handoff`), with antenna areas in
  both abstracts and the input derate correction in both levels' Liberty views;
  `doc/integration.rst` and `doc/release.rst`

What is open besides the rows above:

- known weaknesses: the short-segment stage of the top bench tests the re-arm of
  `STATUS` bit 3 on lane 3 alone; top mutant 19 survives (it bypasses partition 0's reset
  synchroniser, `runs/runs.rst`), top mutant 104 is proved equivalent by
  `tests/formal/prove_sequencer.sh` and still counts as a survivor in sign-off, and
  partition mutants 90 and 95 survive, each with its reason in `runs/runs.rst`; the
  hand-off reports list a failing figure as an open item but do not fail on it; no
  capture mode is constrained; the top's timing model gives `scan_out[0]` to `scan_out[7]`
  a clock-to-output that changes between sessions on the same inputs (at the slow corner
  `scan_out[7]` reads -2.002 ns in most sessions and -0.008 ns in some,
  `runs/top_views_derate.rst`)
- the quiet solve check of run `foreign` compares counts measured on the RTL (616 and 841
  cycles), so it shows that a solve's timing moved, not which request moved it; it passes
  on the RTL in `signoff run --only design,bench` and in CI, and has not yet run in
  `gatesim`, since release 1.2's sign-off ran the bench before the check was added
- the reset tests of the crossing (`runs/reset_crossing.rst`): they run without delays, so
  neither a torn word nor metastability is simulated, and the crossing check finds the
  asynchronous change itself; run `core_reset` accepts the response header two or three
  edges after the acknowledge's first synchroniser stage, where the contract now gives
  three; the `ring_reset` case behind survivor 21 drives its dense video line from the
  runs file beside the bench's video driver and does not check the held `LUT_B` data; the
  contract's lower bound of 6 edges for a top register's response is never seen (7 in
  every bench run)
- `flow/top_eco.tcl` and `flow/top_fix.tcl` read the router's marker nets as a Tcl list,
  which drops the backslashes of escaped names, so a cleanup pass would miss such nets
  (found in trial ZI); no cleanup pass ran in top runs N, Q, R or S
- the trunk stage (off by default): run ZL passes the partition's sign-off, but the two
  Metal4 spacings of run ZK that were not traced one by one stay untraced, the patch
  reader's guard (FLW-76) has not been seen failing, run ZL's 24 failing trunks are all
  among those that the last resort routed on every layer, no top has been built on run
  ZL's views, and on
  top run R's database (trial RK) one trunk kept 2 Metal4 markers within itself through
  three last resorts (`runs/trunk_hold_zj.rst`)
- the ECO rounds: each of the partition's five and the top's first five still repairs
  something (`runs/eco_rounds_zf.rst`), and the work that could move ahead of routing has
  not been moved; the top's sixth round buffers stages that the earlier rounds may only
  resize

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
top's synthesis, `signoff run --early` on both levels, the four-state reset
simulation and the crossing check (`scripts/crossing_sim.py`, the top bench's reset runs
with a checker that every output of the ring-to-core crossing changes only at its
reader's clock edge or under its reader's reset). It prints one line a step and a closing
count.

Stages of the partition, each redone when the content of its inputs changes:
`make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`,
`route`, `eco` (five ECO rounds, each followed by the open-net stage), `final`,
`gds`, `views`; `make early-views` writes the partition's abstract and views from
its tree database. The top's are `top-floorplan`, `top-place`, `top-cts`,
`top-global-route`, `top-route` (placed and routed on the early views),
`top-eco` (six rounds on the final views, each followed by the open-net stage),
`top-final`, `top-gds`, `top-antenna` and `top-png`. With `TRUNK_STAGE=1` the clock trunk
stage (`make trunks`, `make top-trunks`) runs between the last open-net stage and `final`
at both levels; it is off by default because no top has been built with it (above).

`make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 signoff` rebuilds both levels from the committed files,
runs the partition's sign-off beside the top's layout and the top's after it
(each into `build/signoff/`), then the own checks (`make check-own`) and the
hand-off views (`make handoff`, into `build/handoff/`). Every flow command logs its
wall time to `build/stage_times.txt`, and `scripts/stage_times.py` sums it by stage.
`build/` holds every result and is never committed.

`make signoff` ends with a non-zero status while an own check fails, which the
clock trunk rule does today. The release runs (`signoff run --release`) are listed in
`doc/release.rst`.

The wall time of a rebuild on this 15-core machine, from the first synthesis, has ranged
as follows over the recorded rebuilds:

| Rebuild | Span | Wall time | Record |
|---|---|---|---|
| run Z and top run L | first synthesis to the end of the top's sign-off | 4.4 h | `runs/rebuild_z_l_times.txt` |
| run ZB and top run M (release 1.0) | first synthesis to the end of the hand-off, no stop | 4.0 h | `runs/rebuild_zb_m_times.txt` |
| run ZF and top run N | first synthesis to the top's GDS, one stop of 23 minutes | 2.7 h | `runs/rebuild_zf_n_times.txt` |
| run ZF and top run R (release 1.1) | first synthesis to the end of the hand-off, no stop (top's GDS after 2.3 h) | 3.5 h | `runs/rebuild_zf_r_times.txt` |
| run ZF and top run S (release 1.2) | first synthesis to the end of the top's first sign-off, in three make commands beside other work | 2.9 h | `runs/rebuild_zf_s_times.txt` |

The partition's five ECO rounds took 54 to 58 minutes of stage time in these rebuilds and
the top's five 37 to 49 minutes, and the top's sixth round 6.5 minutes in top run R and 13 in top run S
(`runs/eco_rounds_zf.rst`, `runs/rebuild_zf_r_times.txt`).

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
