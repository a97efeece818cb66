#!/usr/bin/env bash
# Landing checks: specification and bench, the flow through placement, equivalence, early sign-off
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED (exit $status); last lines of build/ci/$name.log:"
    fi
    tail -n 12 "build/ci/$name.log"
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    "$@" > "build/ci/$name.log" 2>&1
    record "$name" $?
}

# Function checks run beside the flow, which needs no bench
python3 tests/model/test_model.py > build/ci/model.log 2>&1 &
model_job=$!
signoff run signoff/pinto_gas.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function \
    > build/ci/function.log 2>&1 &
function_job=$!

step unit make unit
step place make place
step check_floorplan make check-floorplan
step equivalence make equivalence
step early make early

wait $model_job
record model $?
wait $function_job
record function $?
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/function.log

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
