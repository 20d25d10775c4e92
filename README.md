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

![cmc_corr after routing](runs/cmc_corr_final.png)

`cmc_corr` after routing and two ECO rounds (run N): the statistics SRAM in the
north-west corner, the four LUT banks in two rows facing a central band, video in
at the north edge and out at the south edge, Metal5 and TopMetal1 straps over
the whole block.

## Status

The design is **not signed off**. The partition reaches GDS, hand-off views and a
whole `signoff run` (run N). The top's layout is in the flow through its clock
tree and global route and was in detailed routing at this landing; it has no
final database, GDS or sign-off run yet.

Partition figures come from run N in `runs/runs.rst` and its whole
`signoff run signoff/cmc_corr.toml` (`runs/signoff_corr_n.txt`, figures recorded
in `runs/signoff.csv`). Run N is run J's detailed route (flow of commit
`ed9abed`), ECO round 1 with the flow of commit `b556e7a`, and the open-net
stage, ECO round 2, final database, GDS and views with the flow of commit
`009ef0a`. Later commits change the ECO stages (below) and have not produced a
finished layout. Bench, coverage and mutant figures come from commit `4fbe9c7`
and run N's sign-off.

| Target | Limit | Measured | Where |
|---|---|---|---|
| core clock, slow corner, aged, `cmc_corr` routed and extracted | 7.272 ns (137.5 MHz) | setup WNS -0.14 ns, TNS -0.35 ns, 7 endpoints, missed | sign-off, run N |
| same, fresh | 7.272 ns | met | sign-off, run N |
| hold at the fast corner, aged and fresh | met | met in every mode and corner, worst +0.068 ns | sign-off, run N |
| pixel latency, equal on all lanes | at most 16 cycles | 15 on every lane | top bench, workload run |
| four solves within one 1080i field blanking | 89,629 cycles | 23,373 | top bench, workload run |
| partition utilisation, outline | 52%, 1.5:1 wide | 52.0% at placement, die 1752.0 x 1168.0 um (1.500:1) | run H, `check_floorplan` |
| partition cells | planned 38,000 | 37,102 synthesised, cell area 836,954 um2 after layout | sign-off `size`, run N |
| top cells, partitions as black boxes | planned 26,000 | 21,421 | `make top-synth` |
| partition insertion delay (budget 2.8 of 5.1 ns) | 2.8 ns | 1.675 to 2.203 ns | run N, flow's extraction |
| partition skew (budget 0.25 of 0.6 ns) | 0.25 ns | 0.53 ns, missed | run N |
| clock transition at the pins | 0.5 ns, and 150 ps at typical in sign-off | met | sign-off `clocks`, run N |
| SRAM input transition | 0.595 ns | met | sign-off `electrical`, run N |
| static IR drop, partition | 2% | passes (0.08% on run K, ideal supplies at the TopMetal1 pins) | sign-off `ir` |
| power, partition | none | 49.96 mW | sign-off `power`, run N |
| clock trunks on Metal4/Metal5 at double width, Metal5 only over the LUT band | every trunk net | 134 of 647 nets fail, missed | run N, `scripts/check_clock_rule.py` |
| routing, LVS, parasitics | clean | 399 nets without wires, missed | sign-off, run N |
| DRC, antennas | clean | clean | sign-off, run N |
| port budgets, flat skew and insertion over both levels | met | not run on final data | needs the top's layout |
| top IR drop | 1% | not run | needs the top's layout |

What is closed:

- the specification, the interface contract and the review tables, including the
  six cases of the second review (S1 to S6 in `doc/design_review.rst`)
- the RTL of both levels at full size, frozen (`doc/spec.rst`): the host lock
  (`HOST_LOCK`, 0x4007) and the outcome-unknown ring response are its last changes
- benches of both levels: partition 12 runs, top 9 runs, all passing; coverage
  of lines and branches at least 97.5% on both levels; mutants 30 of 30 and 18 of
  20 (partition), 29 of 30 and 18 of 20 (top)
- the partition's flow from synthesis to GDS and views: floorplan, grid, scan,
  placement, clock tree with the gated branches balanced, global route with
  repair, detailed route, antennas, fill, two ECO rounds on extracted parasitics
  with an open-net stage after each, extraction per corner, GDS merge, LEF and
  one Liberty per corner
- on run N, sign-off passes design, size, structure, bench, coverage, mutants,
  gatesim, crossings, equivalence, placement, macros, grid, antenna, DRC, power,
  IR, corners, clocks, electrical, sdc, constrained and exceptions
- own scripts: `scripts/four_state_sim.py` (passes on the RTL, also in CI),
  `scripts/flat_timing.py`, `scripts/check_top_floorplan.py`,
  `scripts/scan_shift_sim.py`, `scripts/check_clock_rule.py`,
  `scripts/check_floorplan.py`, `scripts/open_nets.py`, each seen failing on a
  bad input (`runs/own_checks.rst`)

What is open, with the rows of `signoff/pending`:

- partition setup at the slow corner, -0.14 ns on 7 paths from the `reg_valid`
  port (3.6 ns input budget) to `u_regs`; a third ECO round was not run
- 399 signal nets without wires on run N, which fail routing, parasitics and LVS.
  Nets that the ECO created before the incremental global route started got no
  guides. The ECO and the open-net stage now make every changed net again within
  the incremental route, and `flow/extract.tcl` lists nets without wires, which
  `scripts/open_nets.py` counts as open (it missed them on run N). Run P
  applies this fix to run N's second round: every one of 47,964 nets is routed
  and none is open in the flow's extraction, and setup reads -0.21 ns on 45
  endpoints there. Run P has no sign-off run yet
- the `rtl` check pairs the registers of three `u_curves` arrays wrongly, because
  synthesis names each per-channel array as one register (`p5_one[0]` holds all
  18 bits); the naming is to be fixed with the next netlist, and gatesim passes
- the partition's clock skew (0.53 ns) and the trunk rule (134 of 647 nets)
- the top's detailed route, final database, GDS, sign-off, flat timing on final
  data and the top's IR drop; the top's layout scripts in `flow/top_*.tcl` and
  `mk/top.mk` reach global route with 0 overflow, setup +0.09 ns and hold
  +0.05 ns, and its detailed route was converging (483 markers after four
  passes) at this landing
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
`top-global-route`, `top-route`, `top-final`, `top-gds`. `make signoff` rebuilds every level to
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
