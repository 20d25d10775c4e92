Solver cycles in blanking
=========================

The cycle budget in ``doc/solver.rst`` is measured here at the top level, on the
RTL of the commit that adds this record, with the real partitions and 9 knots.
Each measurement is the top bench's ``workload`` run on a scratch program: the
generator below replaces
``main()`` of ``tests/cases/gen_top_cases.py`` and writes its scenario under the
name ``workload``. Every input has the 8 x 6 grid of the workload's lane 0 (48
patches) and the generator's usual chart, whose grey ramp is flagged neutral (16 of
48 patches), or the same chart with every patch flagged neutral. All inputs end
their frames together, and two frames are solved. The bench checks every result
against the model, as in its own runs.

Commands, in a copy of the tree with this patch and with the bench's run list cut
to ``+test=workload +seed=1`` (budget 300 s)::

    cd tests/cases && ALL_NEUTRAL=0 SOLVER_MASK=15 python3 gen_top_cases.py
    signoff run signoff/cmc_top.toml -j 1 --only bench --out OUT

with ``ALL_NEUTRAL`` 0 or 1 and ``SOLVER_MASK`` 15 (four inputs) or 1 (input 0).

.. list-table::
   :header-rows: 1

   * - Inputs solved
     - Neutral patches of each chart
     - ``SOLVER_CYCLES``, frame 1
     - frame 2
   * - one
     - 16 of 48
     - 7,185
     - 7,410
   * - one
     - 48 of 48
     - 9,267
     - 9,492
   * - four
     - 16 of 48
     - 28,716
     - 29,616
   * - four
     - 48 of 48
     - 37,044
     - 37,944

Every run passed the bench. The worst, 37,944 cycles, is 42% of the 89,629 cycles
of one 1080i field's vertical blanking. The bench's own ``workload`` program (mixed
grids of 48, 12, 12 and 6 patches) gives 19,993.

Not measured: 25 knots (the partition holds 9) and interlaced charts.

Generator patch::

    --- tests/cases/gen_top_cases.py	2026-12-26 16:20:42.146189262 +0000
    +++ tests/cases/gen_top_cases.py	2026-12-26 16:42:26.488132112 +0000
    @@ -1212,14 +1212,32 @@
         end_frame()
     
     
    +BLANKING_GEOMETRY = [(64, 8, (0, 1, 8, 1, 0x03, 0x68))] * 4
    +
    +
    +def blanking(all_neutral):
    +    import os
    +    scenario = Scenario("workload", build_lanes(BLANKING_GEOMETRY), seed=303)
    +    cameras, charts = setup(scenario)
    +    if all_neutral:
    +        for lane, chart in zip(scenario.lanes, charts):
    +            for patch in chart:
    +                chart[patch] |= 1 << 31
    +                scenario.write_target(lane, patch, chart[patch])
    +    scenario.write(SOLVER_CTRL, int(os.environ.get("SOLVER_MASK", "15")))
    +    for frame in range(2):
    +        scenario.field(frame_rasters(scenario, cameras, charts))
    +        scenario.command(OP_WAIT_VIDEO)
    +        scenario.solve_all()
    +        check_status(scenario)
    +    return scenario
    +
    +
     def main():
    -    for build in (workload, guard, lam, interlaced):
    -        scenario = build()
    -        scenario.save()
    -        unknown = sum(lane.unknown for lane in scenario.lanes)
    -        estimate = max(scenario.solve_estimates) if scenario.solve_estimates else 0
    -        print(f"{scenario.name}: {len(scenario.commands)} commands, {scenario.frames} frames, "
    -              f"{unknown} pixels unchecked, solve estimate up to {estimate} cycles an input")
    +    import os
    +    scenario = blanking(os.environ.get("ALL_NEUTRAL") == "1")
    +    scenario.save()
    +    print(scenario.name, max(scenario.solve_estimates))
     
     
     if __name__ == "__main__":
