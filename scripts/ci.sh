#!/bin/sh
# ==============================================================================
# ci.sh  Continuous integration steps and their tally
# ==============================================================================

cores=${CI_CORES:-12}
passed=0
failed=0
missed=""

mkdir -p build/ci
rm -f build/ci/function-run.status

step() {
    name=$1
    shift
    echo "=== $name: $*"
    start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        missed="$missed $name"
        verdict=FAIL
    fi
    tail -n 15 "build/ci/$name.log"
    echo "=== $name: $verdict in $(( $(date +%s) - start )) s"
}

# Sources
step cases    make --no-print-directory cases-check
step lint     make --no-print-directory lint

# Testbench, coverage and mutants beside the flow
# They use one or two cores for most of their time, so they run while the
# flow synthesizes and places, and their verdict is taken when the flow is done.
( signoff run signoff/fluting.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j 2 > build/ci/function-run.log 2>&1
  echo $? > build/ci/function-run.status ) &
function_job=$!
step fourstate make --no-print-directory fourstate

# Flow through global placement, with its own checks
step flow     make --no-print-directory flow-ci FLOW_CORES="$cores"
step scan     make --no-print-directory scan-check FLOW_CORES="$cores"
step early    signoff run signoff/fluting.toml --early build/flow/work/results/sky130hd/fluting/base/3_place.odb --out build/signoff/ci-early -j "$cores"

wait "$function_job"
step function sh -c 'cat build/ci/function-run.log; test "$(cat build/ci/function-run.status)" = 0'

echo
[ -n "$missed" ] && echo "failed steps:$missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
