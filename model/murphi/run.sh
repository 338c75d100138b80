#!/bin/sh
# Model check the link and barrier protocols; exits nonzero on any failure.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
limit=300
threads=4

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (install the Debian package rumur and a C compiler)"
        exit 1
    fi
done
mkdir -p "$out" || exit 1

failures=0

# run NAME MODEL EXPECT [SED-EXPRESSION...]
# EXPECT is "pass", or the message of the counterexample that must be found.
run() {
    name=$1
    model=$2
    expect=$3
    shift 3

    cp "$here/$model" "$out/$name.m" || return 1
    for change in "$@"; do
        sed -i "$change" "$out/$name.m"
        if cmp -s "$here/$model" "$out/$name.m"; then
            echo "FAIL: $name: '$change' changed nothing"
            failures=$((failures + 1))
            return
        fi
    done

    if ! rumur --deadlock-detection off --threads "$threads" \
            --output "$out/$name.c" "$out/$name.m" >"$out/$name.rumur.log" 2>&1; then
        echo "FAIL: $name: rumur could not translate the model"
        failures=$((failures + 1))
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            >"$out/$name.cc.log" 2>&1; then
        echo "FAIL: $name: the verifier did not compile"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL: $name: time-out after $limit s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "PASS: $name: $states in $seconds s"
        else
            echo "FAIL: $name: see $out/$name.log"
            grep -A2 'error trace for\|violated' "$out/$name.log" | head -4
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
            echo "PASS: $name: counterexample found as expected ($expect) in $seconds s"
        else
            echo "FAIL: $name: expected counterexample '$expect' not found (exit $status)"
            failures=$((failures + 1))
        fi
    fi
}

# Models with the rules as they must be built
run link link.m pass
run mesh mesh.m pass

# The rules as the plan states them: known counterexamples
run link_plan link.m 'liveness property "the barrier can always complete" violated' \
    's/^  FLAGS_AT_RESET: true;/  FLAGS_AT_RESET: false;/' \
    's/^  WAIT: 4;/  WAIT: 2;/'
run mesh_plan mesh.m 'invariant "bar_done of every group only when the step is delivered" failed' \
    's/^  DONE_GUARD: true;/  DONE_GUARD: false;/'

# Deliberately broken rules, to show that the checks catch them
run link_broken link.m 'credit returned to a full count' \
    's/^  BROKEN: 0;/  BROKEN: 1;/'
run mesh_broken mesh.m 'invariant "bar_done of every group only when the step is delivered" failed' \
    's/^  BROKEN: 0;/  BROKEN: 1;/'

if [ "$failures" -ne 0 ]; then
    echo "model check: $failures failed"
    exit 1
fi
echo "model check: all runs as expected"
