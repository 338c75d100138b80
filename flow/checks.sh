#!/bin/bash
# Runs one set of checks and ends with a line that counts them. Each set
# first makes sure that the Debian packages it calls are installed
# (tools/packages.sh) and stops there if they can't be; after that every
# step runs, even after a failure. "ci": sign-off's function checks of both
# levels, every testbench run again with the engine's bound checks and their
# negative runs, the engine's layout through global placement with its
# checks, equivalence of that netlist, and the early constraint checks of
# each level, then the credit error ECO's function checks on its patched
# sources, its negative run on release 1.3's RTL and its committed views
# against release 1.3's. "signoff": both levels rebuilt to GDS with their
# hand-off views, the whole sign-off of each, and the project's own checks
# on the final layouts, then the credit error ECO on the rebuilt top with its
# sign-off and the same checks on its layout.

set -u
cd "$(dirname "$0")/.."
set_name=${1:-ci}
log_dir=build/$set_name
mkdir -p $log_dir
rm -f $log_dir/*.status $log_dir/steps.txt

# Each step prints one PASS or FAIL line as it ends and leaves its status in
# a file, so that steps running side by side are counted at the end.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo $name >> $log_dir/steps.txt
    if "$@" > $log_dir/$name.log 2>&1; then
        echo 0 > $log_dir/$name.status
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo 1 > $log_dir/$name.status
        printf '%s\n' "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:" \
            "$(tail -n 15 $log_dir/$name.log | sed 's/^/    /')"
    fi
}

# steps in a lane of their own, in the background
lane() {
    "$@" &
}

# The Debian packages that the set calls, installed where they are missing.
# Without them the set can't pass, so it stops here rather than at the
# first step that needs them.
packages() {
    step packages tools/packages.sh "$@"
    if [ "$(cat $log_dir/packages.status)" != 0 ]; then
        echo "failed: packages"
        echo "0 passed, 1 failed"
        exit 1
    fi
}

case $set_name in
ci)
    packages z3
    step engine_function signoff run signoff/smc_engine.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/so_engine_function -j 4
    step top_function signoff run signoff/tororo_smc.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/so_top_function -j 4
    step bound_checks make bench-engine bench-top engine-checks
    step bound_checks_verilator env WORK=build/ci/bound_checks tests/cases/engine_checks.sh
    step synthesis make synth-engine synth-top
    step engine_placement make engine-ci
    step engine_equivalence make equivalence-engine
    step engine_placed_equivalence make equivalence-engine-scan \
        ENGINE_PLACED_DB=$PWD/build/engine/ci/results/ihp-sg13g2/smc_engine/base/3_3_place_gp.odb \
        ENGINE_SCAN_NETLIST=$PWD/build/eq/smc_engine_ci.v
    step engine_early signoff run signoff/smc_engine.toml \
        --early build/engine/ci/results/ihp-sg13g2/smc_engine/base/3_3_place_gp.def \
        --out build/ci/so_engine_early -j 4
    step top_early signoff run signoff/tororo_smc.toml --early build/synth/tororo_smc/tororo_smc.v \
        --out build/ci/so_top_early -j 4

    # credit error ECO on its patched copy
    step eco_sources make eco-sources
    step eco_function signoff run signoff/tororo_smc_credit_error.toml \
        --only lock,design,bench,coverage,mutants --out build/ci/so_eco_function -j 4
    step eco_negative_rtl make eco-negative-rtl eco-negative-repair eco-negative-entry eco-negative-bist
    step eco_views_compare make views-compare-credit-error views-compare-negative
    ;;
signoff)
    packages z3 rumur cc
    # The engine's sign-off runs beside the top's layout, views and
    # simulations, and must end before the top's starts, because the top's
    # drc, lvs and levels read its finished report. The reports that read
    # sign-off's extraction of the top come after the top's sign-off.
    # The engine's views come with its layout, ahead of the top's: writing
    # them again rewrites the engine's abstract, which the top's layout
    # reads, and make would then take the top's layout as out of date.
    step engine_layout make synth-engine engine-final handoff-engine
    lane step engine_signoff signoff run signoff/smc_engine.toml --out build/signoff/smc_engine -j 8
    engine_signoff=$!

    step engine_layout_checks make engine-pins-final engine-pins-abstract engine-spares-negative

    step top_layout make synth-top top-final
    # The top's floorplan check counts each engine's chain, which the stitch
    # cuts to equal length, into the 10% balance of the top's chains.
    engine_flops=$(grep -Ec ' sg13g2_sdfrbpq?_[12] ' build/engine/final/smc_engine.v)
    step top_layout_checks make top-pins-final top-place-checks top-spares-negative pins-moved \
        top-check ENGINE_CHAIN_LENGTH=$(( (engine_flops + 3) / 4 ))
    step handoff make handoff-top
    step scan_engine make scan-engine
    step scan_top make scan-top
    step bist_netlist make bist-netlist
    step xcheck make xcheck
    wait $engine_signoff

    step top_signoff signoff run signoff/tororo_smc.toml --out build/signoff/tororo_smc -j 8

    lane step ir_report make -j 4 -O ir-report
    ir_report=$!
    step engine_model make engine-model-check
    step flat_timing make flat-timing
    step clock_report make clock-report
    step design_figures make design-figures
    wait $ir_report

    # credit error ECO on release 1.3's top, which the steps above rebuilt
    step eco_sources make eco-sources model-eco
    lane step eco_bench make bench-top-eco eco-negative-rtl eco-negative-repair eco-negative-entry eco-negative-bist eco-negative-netlist
    eco_bench=$!
    step eco_patch make eco-synth eco-route-spare-access eco-registers eco-patch
    step eco_route make eco-route-final
    step eco_route_checks make eco-route-checks
    step eco_route_negative make eco-route-negative
    step eco_handoff make handoff-top-credit-error eco-spares eco-pins-final eco-spares-negative
    step eco_timing_routed make eco-timing-routed
    step eco_views_compare make views-compare-credit-error views-compare-negative
    step eco_scan make scan-top-eco
    step eco_bist make bist-netlist-eco
    step eco_xcheck make xcheck-eco
    wait $eco_bench
    step eco_signoff signoff run signoff/tororo_smc_credit_error.toml --out build/signoff/tororo_smc_credit_error -j 8
    lane step eco_ir_report make -j 4 -O ir-report-eco
    eco_ir_report=$!
    step eco_engine_model make engine-model-check-eco
    step eco_flat_timing make flat-timing-eco
    step eco_clock_report make clock-report-eco
    step eco_design_figures make design-figures-eco
    step eco_extra_drc make eco-extra-drc
    step eco_strict_antenna make eco-strict-antenna
    wait $eco_ir_report
    ;;
*)
    echo "unknown set of checks: $set_name"
    exit 2
    ;;
esac
wait

passed=0
failed=0
failures=""
for name in $(cat $log_dir/steps.txt); do
    if [ "$(cat $log_dir/$name.status 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
