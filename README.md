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

`cmc_top` from its GDS (top run L, on the partition of run Z), TopMetal1 and TopMetal2
left out: the four partitions in two rows with their 20 SRAMs, `u_corr1` and `u_corr3`
mirrored, the spine between the rows with the solver, the register ring station and the
bus stages, and margins at the die edges. The partition alone is in
`runs/cmc_corr_final.png`.

## Status

Not signed off. Both levels at `KNOTS` = 9 are rebuilt from a clean checkout (run Z
and top run L, `runs/rebuild_z_l.rst`): the partition ends SIGNOFF PASS, the top's
whole sign-off fails on one clock pin, and the rows of `signoff/pending` stay open. The
rebuild ran in a clean clone into an empty `build/`, from commit `1f9541e` to commit
`ed47473`, with four flow faults fixed on the way and only the stages that a fix changed
run again. Commits `67e03ba` (clock balance, run ZA) and `abb51f7` (the top's trunk-net
registers, trial L5) came after it and are not in the rebuild's figures.

What passes:

- The partition, run Z: its whole `signoff run` ends SIGNOFF PASS with 29 checks, DRC and
  LVS among them (`runs/signoff_corr_z.txt`). Its own checks pass except the clock trunk
  rule: floorplan, clock skew 0.174 ns and insertion 2.001 to 2.175 ns (budgets 0.25 and
  2.8 ns), every flop on a chain, the scan shift of all 8 chains, the `scan_en` tree and
  the four-state reset simulation (`runs/own_checks_z.txt`).
- The top, top run L on run Z's views: its whole `signoff run` passes 28 checks, DRC,
  LVS, antennas, timing on the views, IR and power among them, and fails `clocks` on one
  pin (below), so it ends SIGNOFF FAIL (`runs/signoff_top_l.txt`, `--record`). The
  top's detailed routing now converges, after its placement density was lowered.
- Flat timing over both levels (`flat_timing.py`, final netlists and SPEF of run Z and
  top run L): every mode and corner meets setup and hold, and the flat `clk` skew is
  0.517 ns over 20,327 sinks (budget 0.6 ns).
- The top's own checks: floorplan, every flop on a chain (20,474), the scan shift of all 9
  chains, four-state reset simulation of both netlists and the strict antenna deck
  (`runs/own_checks_l.txt`). The `scan_en` tree meets half the 40 ns shift period at both
  levels (`runs/scan_en_shift_zl.txt`); the earlier budget of half the functional period,
  given to the top's port and the partition's pin alike, could not be met by both.
- The hand-off of both rebuilt levels (`make handoff`): views, reports and manifest, with
  29 view checks passing (`runs/handoff_summary_zl.txt`).
- CI (`make ci`) on clean clones of commits `ec2d376`, `0862426` and `a57ebd9`: 7 of 7
  steps pass; the commit after the last changes only this README.

What does not pass, or was not run (rows of `signoff/pending`):

- The top's sign-off: `clocks` fails on one register clock pin, `u_regs/reg_valid[1]`,
  at 164.56 ps against 150 ps at the typical corner. The register hangs on a trunk net
  630 um from its driver. Commit `abb51f7` gives such registers a buffer of their own in
  the top's fifth ECO round; on a trial of that round on top run L (L5), `clocks`,
  `slack` and `electrical` pass, but it has no GDS or whole sign-off yet
  (`runs/signoff_top_l5_trial.txt`).
- The clock trunk rule fails on 586 of run Z's 919 trunk nets and on 225 of top run L's
  421. With commit `67e03ba` the partition's count falls to 336 of 829 (run ZA, not
  signed off); pieces of Metal2 and Metal3 away from a pin and Metal4 in the LUT band
  remain.
- `make signoff` has not yet run through from a clean checkout without a stop.

Partition figures come from run Z, top figures from top run L's whole sign-off
(`runs/signoff_top_l.txt`), flat figures from `flat_timing.py` on both. Both levels'
sign-off figures are in `runs/signoff.csv`, recorded by top run L's sign-off (`--record`)
and by run Y, which run Z matches within 2%.

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup +0.092 ns, met | sign-off, run Z |
| same, fresh | 7.272 ns | +0.263 ns, met | sign-off, run Z |
| core clock, `cmc_top` on the partition's views, aged | 7.272 ns | met: 0.000 ns at a lockup latch that borrows, no failing endpoint; fresh +0.118 ns | sign-off, top run L |
| same, flat over both levels | 7.272 ns | met in every mode and corner: 0.000 ns at a lockup latch that borrows, no failing endpoint (`func`, slow); +0.118 ns fresh | `flat_timing.py`, run Z with top run L |
| hold at the fast corner, aged and fresh | met | partition +0.035 ns (run Z), top +0.057 ns on the views (top run L); flat +0.035 ns | sign-off; `flat_timing.py` |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, sign-off of top run L |
| four solves within one 1080i field blanking | 89,629 cycles | 19,993 | top bench, sign-off of top run L |
| partition utilisation, outline | 52%, 1.5:1 wide | 51.9% at global placement (58.6% routed, fill left out), die 1647.36 x 1099.98 um (1.498:1) | `check_floorplan.py` and sign-off, run Z |
| top die, channels | plain channels of at most 40 um | die 3523.68 x 2847.60 um, channels 39.84 um | `check_top_floorplan.py`, top run L |
| partition cells | planned 33,000 | 32,545 synthesised | sign-off `size`, run Z |
| top cells, partitions as black boxes | planned 26,000 | 21,431 synthesised | sign-off `size`, top run L |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 2.001 to 2.175 ns | `check_corr_clock.tcl`, run Z |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.174 ns, met | `check_corr_clock.tcl`, run Z |
| top insertion to the partition pins | 2.3 ns | 1.473 to 1.692 ns | flow's extraction, top run L |
| flat insertion and skew over every `clk` register | 5.1 ns, 0.6 ns | 3.399 ns, 0.517 ns, met | `flat_timing.py`, run Z with top run L |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | partition met; top: 1 of 3,382 pins at 164.56 ps at typical, missed | sign-off `clocks`, run Z and top run L |
| signal transition | 1 ns | met | sign-off `electrical`, run Z and top run L |
| pin capacitance | Liberty's limits | met | sign-off `electrical`, run Z and top run L |
| static IR drop, sum of the levels | 3% (2% partition, 1% top) | partition 0.064% VDD, 0.162% VSS (run Z); top 0.48% VDD, 0.46% VSS (top run L); sum 0.54% VDD, 0.62% VSS; ideal supplies at each level's pins | sign-off `ir`, run Z and top run L |
| power | none | partition 54.0 mW (run Z), top 271.9 mW (top run L, each partition counted at its own 54.0 mW) on the workload | sign-off `power` |
| clock trunks on Metal4/Metal5 at double width, Metal5 only over the LUT band | every trunk net | 586 of 919 fail (run Z), 225 of 421 (top run L), missed | `check_clock_rule.py` |
| `scan_en` tree within half the shift period | 20 ns | setup +16.47 ns, hold +0.284 ns (run Z); setup +13.46 ns, hold +0.275 ns (top run L); met | `scan_en_timing.tcl` of commit `eac02c7` on run Z and top run L (`runs/scan_en_shift_zl.txt`) |
| routing, LVS, parasitics | clean | clean | sign-off, run Z and top run L |
| DRC, antennas | clean | clean (run Z, top run L); the top's strict antenna deck finds 18 ratios within the 220 that may stand and none over (top run L) | sign-off, run Z and top run L; `strict_antenna.py` |
| scan shift, every chain of both levels | flushes as stitched | 8 of 8 (run Z); 9 of 9 (top run L with run Z) | `scan_shift_sim.py` |
| every flop on a chain | all | 4,281 of 4,281 (run Z); 20,474 of 20,474 (top run L) | `check_scan_chains.py` |
| coverage, lines and branches | 90% each | partition 100% and 99.57% (run Z); top 99.07% and 97.69% (top run L) | sign-off `coverage` |
| mutants, all and control | 85% and 70% | partition 30 of 30 and 18 of 20 (run Z); top 28 of 30 and 18 of 20 (top run L) | sign-off `mutants` |
| no control output unknown after reset | none | none on the RTL and on the netlists of run Z and top run L | `four_state_sim.py` |

Proofs that sign-off leaves open: the partition's `rtl` check rests 258 of 14,001 compare
points (`u_curves.out_data`) on random cycles (run Z), and the top's rests 1 of 10,821
(`u_solver.u_sequencer.rows[3]`) on them (top run L).

What is closed:

- the specification, the interface contract and the review tables; `KNOTS` is 9 by the
  sizing rule, and the specification records the reason, the count and the outline
- the RTL of both levels at full size, frozen again at commit `fe73c25`, with each change
  since the first freeze listed with its reason in `doc/spec.rst`
- benches of both levels (partition 12 runs, top 9 runs) passing on the RTL
- the flow of both levels from synthesis to GDS, views and sign-off, rebuilt from a clean
  checkout (run Z and top run L), with the partition's Metal5 core straps in place
- the own checks, each seen failing on a bad input (`runs/own_checks.rst`,
  `runs/rebuild_y_k.rst`): floorplan, partition clock skew and insertion, clock rule at
  both levels, scan chains traced against the flush, four-state, flat timing, strict
  antennas, supply shorts, `scan_en` timing
- the hand-off views and reports and their checkers (`make handoff`), and
  `doc/integration.rst`

What is open besides the rows above:

- the top's clock pin and trunk rule, a run of `make signoff` without a
  stop, and release 1.0 with `doc/release.rst`
- known weaknesses: the benches take about 45 s under `signoff` against the 40 s aim; the
  short-segment stage of the top bench tests the re-arm of `STATUS` bit 3 on lane 3 alone; the top's Liberty view
  has no derate correction at its inputs (`doc/integration.rst`); the hand-off reports
  list a failing figure as an open item but do not fail on it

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

The rebuild of run Z and top run L took 4.4 hours on this 15-core machine from the
first synthesis to the end of the hand-off, stops and repeated stages included: 2.0
hours of stage time for the partition (detailed routing 21 minutes, five ECO rounds 62,
sign-off 24) and 2.8 for the top beside it (detailed routing 26 minutes, five ECO rounds
53, sign-off 40), with the stage times in `runs/rebuild_z_l_times.txt`. The own checks
are not in those times; the top's took about 40 minutes without the strict antenna deck.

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
