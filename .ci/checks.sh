#!/bin/bash
# CI checks of both levels: sign-off's function checks, the engine's layout
# through global placement with its checks, equivalence of that netlist, and
# the early constraint checks of each level. Every step runs, and the summary
# line counts them.

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 build/ci/$name.log | sed 's/^/    /'
    fi
}


step engine_function signoff run signoff/smc_engine.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/so_engine_function -j 4
step top_function signoff run signoff/tororo_smc.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/so_top_function -j 4
step synthesis make synth-engine synth-top
step engine_placement make engine-ci
step engine_equivalence make eqcheck-engine
step engine_placed_equivalence make eqcheck-engine-scan \
    ENGINE_PLACED_DB=$PWD/build/engine/ci/results/ihp-sg13g2/smc_engine/base/3_3_place_gp.odb \
    ENGINE_SCAN_NETLIST=$PWD/build/eq/smc_engine_ci.v
step engine_early signoff run signoff/smc_engine.toml \
    --early build/engine/ci/results/ihp-sg13g2/smc_engine/base/3_3_place_gp.def \
    --out build/ci/so_engine_early -j 4
step top_early signoff run signoff/tororo_smc.toml --early build/synth/tororo_smc/tororo_smc.v \
    --out build/ci/so_top_early -j 4

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
