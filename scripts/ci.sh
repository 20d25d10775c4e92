#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - started)) s)" > "$out/$name.result"
    else
        {
            echo "FAIL  $name  ($((SECONDS - started)) s), last lines of $out/$name.log:"
            tail -n 25 "$out/$name.log" | sed 's/^/    /'
        } > "$out/$name.result"
    fi
}

# The two levels run side by side, each with half the cores
cores=$(( $(nproc) / 2 ))
corr_lane() {
    step corr_function signoff run signoff/cmc_corr.toml -j "$cores" --only "$CORR_CHECKS" --out "$out/corr_function"
    step corr_flow make NUM_THREADS="$NUM_THREADS" ci-flow
    step corr_early signoff run signoff/cmc_corr.toml --early build/cmc_corr/3_global.odb --out "$out/corr_early"
}
top_lane() {
    step top_function signoff run signoff/cmc_top.toml -j "$cores" --only "$TOP_CHECKS" --out "$out/top_function"
    step top_synth make NUM_THREADS="$NUM_THREADS" top-synth
    step top_early signoff run signoff/cmc_top.toml --early build/cmc_top/1_synth.v --out "$out/top_early"
    step four_state timeout 20m python3 scripts/four_state_sim.py
    step crossing timeout 30m python3 scripts/crossing_sim.py --jobs 2
}
corr_lane &
top_lane &
wait

passed=0
failed=0
for name in corr_function corr_flow corr_early top_function top_synth top_early four_state crossing; do
    if [ ! -f "$out/$name.result" ]; then
        echo "FAIL  $name  (no result)"
        failed=$((failed + 1))
        continue
    fi
    cat "$out/$name.result"
    if grep -q '^PASS' "$out/$name.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
