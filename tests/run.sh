#!/usr/bin/env bash
# Project test command
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "ci: ---- $name: $*"
    local start=$(date +%s)
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Check a sign-off report for a verdict line
verdict() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    [ $status -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step model      python3 -m model.test_model
step cases      python3 -m model.gen_cases --check
step rtl-points python3 scripts/rtl_points.py --selftest
step docs       make docs
step function   verdict build/ci/function.verdict \
                signoff run signoff/frc_sampler.toml -j 8 --only lock,design,bench,coverage,mutants \
                --out build/ci/signoff_function
step bench-runs  make bench-sim NUM_THREADS=8
step bench-sim   make bench-sim-selftest
step fourstate  make check-fourstate
step settings   make settings-selftest
step place      make place
step equiv      make equiv
step early      verdict build/ci/early.verdict make early
step floorplan  make check-floorplan
step place-compact     make place PART=compact
step equiv-compact     make equiv PART=compact
step early-compact     verdict build/ci/early-compact.verdict make early PART=compact
step floorplan-compact make check-floorplan PART=compact

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
