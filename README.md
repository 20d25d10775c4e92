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

The design is **not signed off**. The partition is one check short: run T's
whole `signoff run signoff/cmc_corr.toml` ends SIGNOFF OPEN with 28 checks
passed and only `slack` open (setup -0.097 ns on 6 endpoints). The top is being
laid out again on the current netlists: top run D reached global route with no
overflow and met setup in the estimate, and its detailed route was running at
this landing. The top figures below are still those of top runs A and B, made
on an earlier netlist of both levels, and are marked so.

Partition figures come from run T (`runs/strobe_s_to_u.rst`, `runs/runs.rst`)
and its whole sign-off run (`runs/signoff_corr_t.txt`). Run T is run S's
layout, made with the flow of commit `28586c6` from synthesis to the second
ECO round, and a third ECO round with the flow of commit `3057d10`; its own
check figures come from `scripts/check_clock_rule.py` on its final database.
Top runs A and B are described in `runs/top_layout_a.rst` (sign-off excerpts
`runs/signoff_top_a.txt` and `runs/signoff_top_b.txt`), top run D in
`runs/top_layout_d.rst`. Bench, coverage and mutant figures come from run T's
sign-off run (partition) and from commit `5992a84` (top).

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup WNS -0.097 ns, TNS -0.20 ns, 6 endpoints, missed | sign-off, run T |
| same, fresh | 7.272 ns | met | sign-off, run T |
| core clock, `cmc_top` on the partition's views, aged | 7.272 ns | earlier netlist: setup WNS -1.67 ns, 679 endpoints, recovery -0.21 ns, missed; current netlist: +0.49 ns at global route (estimate) | sign-off, top run B; flow, top run D |
| same, flat over both levels | 7.272 ns | earlier netlist: setup WNS -1.81 ns, missed; not run on the current netlists | `flat_timing.py`, top run B |
| hold at the fast corner, aged and fresh | met | partition met, worst +0.065 ns; top met on the views (top run B); flat -0.016 ns on 3 scan-data endpoints (top run B), missed | sign-off, run T and top run B; `flat_timing.py` |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, workload run |
| four solves within one 1080i field blanking | 89,629 cycles | 23,373 | top bench, workload run |
| partition utilisation, outline | 52%, 1.5:1 wide | 52.0% at placement, die 1752.0 x 1168.0 um (1.500:1) | run H, `check_floorplan` |
| top die, channels | plain channels of at most 40 um | die 3732.96 x 2881.62 um, channels 39.84 um | `check_top_floorplan.py`, top run A |
| partition cells | planned 38,000 | 37,138 synthesised, cell area 840,160 um2 after layout | sign-off `size`, run T |
| top cells, partitions as black boxes | planned 26,000 | 21,450 synthesised (the flow's count) | flow, top run D |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 1.841 to 2.286 ns | run T, flow's extraction |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.445 ns, missed | run T |
| top insertion to the partition pins | 2.3 ns | 1.339 to 1.547 ns (estimate) | top run D, global route |
| flat skew over every `clk` register | 0.6 ns | 0.85 ns in top run D's estimate (top registers 2.67 to 3.25 ns, partition registers 2.88 to 3.51 ns), missed | top run D, global route |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | partition met; top 248 ps on 2 pins (top run B), missed | sign-off `clocks`, run T, top run B |
| signal transition | 1 ns | partition met; top 508 pins, worst 4.63 ns (top run B), missed; top run D has 1.70 ns on u_regs nets at global route | sign-off `electrical`; flow |
| SRAM input transition | 0.595 ns | met | sign-off `electrical`, run T |
| static IR drop | 2% partition, 1% top | 0.068% (partition, VDD), 0.46% (top run B, VDD), ideal supplies at the pins | sign-off `ir`, run T and top run B |
| power | none | partition 50.46 mW (run T), top 254.2 mW (top run B) on the workload | sign-off `power` |
| clock trunks on Metal4/Metal5 at double width, Metal5 only over the LUT band | every trunk net | 143 of 665 nets fail, missed | run T, `check_clock_rule.py` |
| routing, LVS, parasitics | clean | partition clean; top routing and parasitics clean (top run B), top LVS waits for the partition's sign-off | sign-off, run T and top run B |
| DRC, antennas | clean | partition clean; top `check_antennas` clean, and the kit's deck with no diode counted finds 30 items at ratios of 200.4 to 200.9 (up to 220 may stand); top DRC not finished | sign-off, run T and top run A; `strict_antenna.py` |
| scan shift, every chain of both levels | flushes | 8 of 8 (partition run P), 9 of 9 (top run B); not run on run T | `scan_shift_sim.py` on the final netlists |
| no control output unknown after reset | none | none on the RTL; final netlists of run P and top run B | `four_state_sim.py` |

What is closed:

- the specification, the interface contract and the review tables, including the
  six cases of the second review (S1 to S6 in `doc/design_review.rst`); the
  specification gives the partition outline at 52% utilisation and the top's die
  as laid out
- the RTL of both levels at full size, frozen at commit `9abf9b6`, with one
  change since, listed with its reason in `doc/spec.rst`: coefficient writes
  take effect one edge after the transfer, from a registered strobe, which took
  the `reg_valid` paths of run P out of the partition's setup misses
- synthesis that keeps register arrays one register a word and the RTL's FSM
  encodings: `rtl` and `equiv` pass on run T
- benches of both levels: partition 12 runs, top 9 runs, all passing on the RTL;
  partition coverage 100% of lines and 99.55% of branches, mutants 30 of 30 and
  18 of 20 (run T's sign-off); top mutants 29 of 30 and 18 of 20 (top run B).
  The top's gate-level bus run from random start 2 failed because the bench
  judged the power-on release more strictly than a later reset; the bench now
  gives it the same allowance, and the run passes from all four starts on the
  current synthesised netlist
- the partition's flow from synthesis to GDS and views in about 80 minutes on 8
  threads: floorplan, grid, scan, placement, clock tree with the gated branches
  balanced, global route with repair, detailed route, antennas, fill, three ECO
  rounds on extracted parasitics with an open-net stage after each (the third
  moves hold delay cells off failing setup paths), extraction per corner, GDS
  merge, LEF and one Liberty per corner, each written in a session of its own;
  `make early-views` writes the abstract and views from the tree database, so
  the top can start while the partition routes
- on run T, sign-off passes 28 checks, among them DRC, LVS, routing, parasitics,
  antennas, electrical, clocks, crossings, gatesim, equiv, rtl, power and IR
- the top's flow from synthesis to GDS, now with buffers at the corners of a way
  round the partitions after each repair (`flow/top_detour.tcl`), and an ECO
  stage that routes clock trunks anew and is followed by an open-net stage
  (`make top-eco`, in the chain to GDS)
- own scripts, each seen failing on a bad input (`runs/own_checks.rst`)

What is open, with the rows of `signoff/pending`:

- partition setup, -0.097 ns on 6 endpoints of run T: channel 2's segment search
  in `u_curves` (knot comparators and the ones count into `p4_segment`, and out
  of it), one `u_lut3d` product bit and one knot read-back bit. A fourth ECO
  round (run U) moved the miss back to `req_addr` and the knot gate enables
  (-0.066 ns on 19 endpoints) and was not kept
- the top on the current netlists: top run D's detailed route, the ECO on the
  extracted parasitics with run T's views, the open-net stage, the final
  database, GDS and sign-off are still to run. Until then the top's rows of
  `signoff/pending` describe top run B, on the earlier netlists
- `equiv` and `rtl` list the partitions' 32 `scan_in` pins as differing macro
  inputs, because `[[inserted]]` takes only the top's ports (a `tool:` row;
  `scan_shift_sim.py` shows the chains in its place)
- the partition's clock skew (0.445 ns), the flat skew (0.85 ns in top run D's
  estimate), the trunk rule (143 of 665 nets), the top's clock slew on two
  bus-stage pins and the flat hold miss of 16 ps (both top run B)
- the top's DRC: in top run A's whole run, the kernel stopped three parts of the
  deck for want of memory (each takes 10 to 15 GB, with other runs beside it);
  it is to run alone. The top's LVS and `levels` wait for the partition's
  SIGNOFF PASS
- the own checks `scan_shift_sim.py`, `four_state_sim.py` on netlists and
  `flat_timing.py` have not run on run T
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
