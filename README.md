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

The design is **not signed off**. Both levels are laid out to GDS and have been
through `signoff run`: the partition in a whole run (run P), the top in a whole
run (top run A) and again in its layout and timing checks after a rename of
eight scan-out buffers (top run B). The project's own scripts have run on the
final data of both levels. Setup misses at both levels.

Partition figures come from run P (`runs/runs.rst`, `runs/route_eco_m.rst`) and
its whole `signoff run signoff/cmc_corr.toml` (`runs/signoff_corr_p.txt`,
figures recorded in `runs/signoff.csv`). Run P is run J's detailed route with
the flow of commit `ed9abed`, ECO round 1 with that of `b556e7a`, the open-net
stage and ECO round 2 with that of `009ef0a`, and the open-net stage, final
database, GDS and views with that of `67688a3`. Top figures come from top runs A
and B (`runs/top_layout_a.rst`, `runs/signoff_top_a.txt`,
`runs/signoff_top_b.txt`), laid out with the flow of this landing on run L's
views (whose LEF equals run P's) and finished on run P's views and GDS. The own
checks ran on run P and top run B (`runs/own_checks_final.txt`). Bench,
coverage and mutant figures come from commit `4fbe9c7` and the sign-off runs.

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup WNS -0.21 ns, TNS -3.3 ns, 45 endpoints, missed | sign-off, run P |
| same, fresh | 7.272 ns | WNS -0.047 ns, 3 endpoints, missed | sign-off, run P |
| core clock, `cmc_top` on the partition's views, aged | 7.272 ns | setup WNS -1.67 ns, 679 endpoints; recovery -0.21 ns, missed | sign-off, top run B |
| same, flat over both levels | 7.272 ns | setup WNS -1.81 ns, 1,398 endpoints, missed | `flat_timing.py`, top run B |
| hold at the fast corner, aged and fresh | met | partition met, worst +0.064 ns; top met on the views; flat -0.016 ns on 3 scan-data endpoints, missed | sign-off, run P and top run B; `flat_timing.py` |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, workload run |
| four solves within one 1080i field blanking | 89,629 cycles | 23,373 | top bench, workload run |
| partition utilisation, outline | 52%, 1.5:1 wide | 52.0% at placement, die 1752.0 x 1168.0 um (1.500:1) | run H, `check_floorplan` |
| top die, channels | plain channels of at most 40 um | die 3732.96 x 2881.62 um, channels 39.84 um | `check_top_floorplan.py`, top run A |
| partition cells | planned 38,000 | 37,102 synthesised, cell area 837,035 um2 after layout | sign-off `size`, run P |
| top cells, partitions as black boxes | planned 26,000 | 21,433 synthesised | sign-off `size`, top run B |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 1.674 to 2.208 ns | run P, flow's extraction |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.53 ns, missed | run P |
| top insertion to the partition pins | 2.3 ns | 1.369 to 1.575 ns | top run B, flow's extraction |
| flat skew over every `clk` register | 0.6 ns | 0.78 ns (insertion up to 3.46 ns), missed | `flat_timing.py`, top run B |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | partition met; top 248 ps on 2 pins, missed | sign-off `clocks`, run P, top run B |
| signal transition | 1 ns | partition 5 pins at 1.014 ns; top 508 pins, worst 4.63 ns; missed | sign-off `electrical` |
| SRAM input transition | 0.595 ns | met | sign-off `electrical`, run P |
| static IR drop | 2% partition, 1% top | 0.080% and 0.46% (VDD), ideal supplies at the pins | sign-off `ir`, run P and top run B |
| power | none | partition 50.07 mW, top 254.2 mW on the workload | sign-off `power` |
| clock trunks on Metal4/Metal5 at double width, Metal5 only over the LUT band | every trunk net | 135 of 647 nets fail, missed | run P, `check_clock_rule.py` |
| routing, LVS, parasitics | clean | partition clean; top routing and parasitics clean, top LVS waits for the partition's sign-off | sign-off, run P and top run B |
| DRC, antennas | clean | partition clean; top `check_antennas` clean, and the kit's deck with no diode counted finds 30 items at ratios of 200.4 to 200.9 (up to 220 may stand); top DRC not finished | sign-off, run P and top run A; `strict_antenna.py` |
| scan shift, every chain of both levels | flushes | 8 of 8 (partition), 9 of 9 (top) | `scan_shift_sim.py` on the final netlists |
| no control output unknown after reset | none | none | `four_state_sim.py` on the RTL and the final netlists |

What is closed:

- the specification, the interface contract and the review tables, including the
  six cases of the second review (S1 to S6 in `doc/design_review.rst`); the
  specification gives the partition outline at 52% utilisation and the top's die
  as laid out
- the RTL of both levels at full size, frozen at commit `9abf9b6`
  (`doc/spec.rst`): the host lock (`HOST_LOCK`, 0x4007) and the outcome-unknown
  ring response are its last changes, and no change has been made since
- benches of both levels: partition 12 runs, top 9 runs, all passing on the RTL;
  coverage of lines and branches at least 97.5% on both levels; mutants 30 of 30
  and 18 of 20 (partition), 29 of 30 and 18 of 20 (top)
- the partition's flow from synthesis to GDS and views: floorplan, grid, scan,
  placement, clock tree with the gated branches balanced, global route with
  repair, detailed route, antennas, fill, two ECO rounds on extracted parasitics
  with an open-net stage after each, extraction per corner, GDS merge, LEF and
  one Liberty per corner, each written in a session of its own
- the top's flow from synthesis to GDS: floorplan with fences, grid, scan with
  lockup latches, placement, a clock tree from the spine centre, global route
  with repair, detailed route with antenna rounds and fill, final database,
  extraction per corner, GDS with the partitions merged and checked
- on run P, sign-off passes 22 checks, among them routing, parasitics, LVS, DRC,
  antennas, gatesim, equivalence, crossings, clocks, power and IR; on the top,
  placement, macros, grid, routing, antennas, parasitics, crossings, structure,
  power, IR, corners, sdc, constrained and exceptions pass
- own scripts, each seen failing on a bad input (`runs/own_checks.rst`), all run
  on the final data: `four_state_sim.py` and `scan_shift_sim.py` pass on both
  levels' final netlists, `check_top_floorplan.py` passes on the top's final
  database, `strict_antenna.py` passes on the top's GDS, `flat_timing.py` and
  `check_clock_rule.py` run and fail (below)

What is open, with the rows of `signoff/pending`:

- partition setup, -0.21 ns on 45 paths from the `reg_valid` port. The write
  strobe `reg_valid & reg_ready` reaches the 162 coefficient clock-gate enables
  in the same cycle, and those gates are clocked about 0.5 ns before the
  registers from which the 3.6 ns port budget counts. A third ECO round (run R)
  gained nothing. The enables need a registered term, an RTL change with a full
  layout run after it
- top setup, -1.67 ns on 679 paths, and 508 slew misses: register-port nets that
  detour round a partition where the channel mouths are full, and weak drivers on
  long solver nets. The top's ECO stage (`make top-eco`) repairs them on the
  extracted parasitics (-0.04 ns in its own estimate). Its first runs routed the
  changed nets with stale guides, which left Metal1 shorts through two
  partitions; every changed net is now made again within the incremental route,
  and `flow/top_guides.tcl` stops the stage when a pin lies outside its net's
  guides. Its last run (top run C) routed the changes to 0 markers, but 89 clock
  nets came out open, as on the partition before its trunks were routed anew in
  each later route; the top's ECO needs that step and the open-net stage, so the
  chain to GDS still leaves it out
- the `rtl` check: on the partition, synthesis names each per-channel array of
  `u_curves` as one register; on the top, synthesis recodes the solver
  sequencer's state machines, so 491 registers do not pair. Both need a new
  netlist with the synthesis fixed, and a layout run
- top gatesim: the top bench judged the video outputs from the first clock edge,
  before the reset had acted, which a random gate-level start broke (3 errors a
  run on top run B). The video checker now waits for the first reset, and 17 of
  18 gate-level runs pass; on the synthesised netlist, the `bus` run from one
  random start loses a pixel of lane 2 just after the power-on release (not yet
  diagnosed, the final netlist passes every run)
- `equiv` and `rtl` list the partitions' 32 `scan_in` pins as differing macro
  inputs, because `[[inserted]]` takes only the top's ports (a `tool:` row;
  `scan_shift_sim.py` shows the chains in its place)
- the partition's clock skew (0.53 ns), the flat skew (0.78 ns), the trunk rule
  (135 of 647 nets), the top's clock slew on two bus-stage pins, the flat hold
  miss of 16 ps on three scan-data endpoints
- the top's DRC: in top run A's whole run, the kernel stopped three parts of the
  deck for want of memory (each takes 10 to 15 GB, with other runs beside it),
  and a DRC-only run on top run B was still going at this landing; the top's LVS
  and `levels` wait for the partition's sign-off
- known weaknesses: the benches take about 45 s under `signoff` against the 40 s
  aim (the Verilator build takes most of it); the top bench's port-sharing tie is
  found at one measured offset and moves if the crossing's timing changes; the
  statistics unit needs 8 pixels in every patch segment (a rule in
  `doc/interface.rst`, not enforced); surviving mutants are listed in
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
`route`, `eco` (two ECO rounds, each followed by the open-net stage), `final`,
`gds`, `views`; the top's are `top-floorplan`, `top-place`, `top-cts`,
`top-global-route`, `top-route`, `top-final`, `top-gds`, `top-antenna` and `top-png`, with
`top-eco` beside the chain. `make signoff` rebuilds every level to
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
