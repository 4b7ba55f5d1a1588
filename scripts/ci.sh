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

# Run a chain of steps in the background
# Each step of the chain writes its verdict to a file, which the
# collection below reads once the chain has ended.
background() {
    local chain=$1
    shift
    echo "ci: $chain: started in the background"
    ( for name in "$@"; do
          local start=$SECONDS
          if "${name//-/_}" > "$out/$name.log" 2>&1; then
              echo "pass $((SECONDS - start))" > "$out/$name.verdict"
          else
              echo "FAIL $((SECONDS - start))" > "$out/$name.verdict"
          fi
      done ) &
    chain_pids="$chain_pids $!"
    chain_steps="$chain_steps $*"
}

# Collect the verdicts of the background steps
collect() {
    wait $chain_pids
    local name
    for name in $chain_steps; do
        local verdict=FAIL seconds=0
        [ -f "$out/$name.verdict" ] && read -r verdict seconds < "$out/$name.verdict"
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
            echo "ci: $name: pass ($seconds s, in the background)"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            echo "ci: $name: FAIL ($seconds s, in the background), last lines of $out/$name.log:"
            tail -n 25 "$out/$name.log" 2>/dev/null | sed 's/^/    /'
        fi
    done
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
chain_pids=""
chain_steps=""
step model python3 -m pytest -q -p no:cacheprovider model
step fill-fuzz make fill-fuzz
step fill-fuzz-12 make fill-fuzz FUZZ_SLOTS=12
step cell-cases make cell-cases
step lockstep make lockstep
step lockstep-cases make lockstep-cases

# Specification, bench, coverage and mutants
step function signoff_step "$out/function.out" \
    signoff run signoff/lowick_lb.toml -D build="$build" --only lock,design,bench,coverage,mutants --out "$out/function"

# Synthesis and the flow through global placement
step bench-probes make bench-probes
step bench-12 make bench-12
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

collect
echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
