#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one step and keep its log
step() {
    local name=$1
    shift
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# Model and own checks
step model python3 -m pytest -q -p no:cacheprovider model
step fill-fuzz make fill-fuzz
step cell-cases make cell-cases
step lockstep make lockstep
step lockstep-cases make lockstep-cases

# Specification, bench, coverage and mutants
step function signoff_step "$out/function.out" \
    signoff run signoff/lowick_lb.toml -D build="$build" --only lock,design,bench,coverage,mutants --out "$out/function"

# Synthesis and the flow through global placement
step bench-probes make bench-probes
step synth make synth
step place-global make place-global
step floorplan-check make floorplan-check
step floorplan-check-cases make floorplan-check-cases
step chain-budget-cases make chain-budget-cases
step spare-cells-cases make spare-cells-cases
step early signoff_step "$out/early.out" \
    signoff run signoff/lowick_lb.toml -D build="$build" \
    --early "$build/flow/results/asap7/lowick_lb/base/3_3_place_gp.def" --out "$out/early"
step equiv make equiv-placed

# Netlist simulations
step scan-shift make scan-shift
step reset-xcheck make reset-xcheck

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
