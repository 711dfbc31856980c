#!/usr/bin/env bash
# ==========================================================================
# scripts/ci.sh
# Checks run on every landing
# ==========================================================================
set -euo pipefail
export TMPDIR=/tmp

failed=0
passed=0

run_step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        echo "*** $name failed"
        failed=$((failed + 1))
    fi
}

# Reference model
run_step model-selftest python3 -m unittest model/test_model.py
run_step model-cases bash -c 'python3 model/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases'

# Long-life set
run_step longlife-record python3 flow/longlife.py --check
run_step longlife-build python3 flow/longlife.py build/longlife

# Sign-off function checks
for level in xpi_part xpi_top; do
    run_step "signoff-$level" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/$level -j 8
done
run_step bench-faults python3 tb/bench_runs.py faults --out build/ci/bench_faults
run_step bench-lanes python3 tb/bench_runs.py lanes --out build/ci/bench_lanes
run_step bench-counter python3 tb/bench_runs.py counter --out build/ci/bench_counter

# Partition through placement, top through synthesis
run_step flow-part make -j1 place-part
run_step floorplan-part make check-floorplan LEVEL=xpi_part
run_step floorplan-selftest make check-floorplan-selftest LEVEL=xpi_part
run_step flow-selftest make check-flow-selftest
run_step flow-top-synth make -j1 synth-top

# Own sign-off checks, each on a bad input and on the placed design
run_step own-checks-selftest make -j1 own-checks-selftest
run_step abstract-selftest make check-abstract-selftest
run_step longlife-selftest make check-longlife-selftest
run_step drc-extra-selftest make check-drc-extra-selftest
run_step excerpts-selftest python3 scripts/report_excerpts.py --selftest build/ci/excerpts_selftest
run_step power-breakdown-selftest make check-power-breakdown-selftest

# Constraints and taps before routing
run_step early-xpi_part signoff run signoff/xpi_part.toml --early build/xpi_part/place.odb \
    --out build/ci/early_xpi_part -j 4
run_step early-xpi_top signoff run signoff/xpi_top.toml --early build/xpi_top/synth.v \
    --out build/ci/early_xpi_top -j 4

echo "$passed passed, $failed failed"
test "$failed" -eq 0
