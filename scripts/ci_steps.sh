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

# Function checks of the five tiles run beside the flows, which need no bench. The tiles with the
# vertex count take their RTL and bench from the patches, applied to a copy first.
python3 tests/model/test_model.py > build/ci/model.log 2>&1 &
model_job=$!
step eco_source make TILE=pinto_gas_eco eco-source
step grade_source make TILE=pinto_gas_900 patched-source
function_tiles="pinto_gas pinto_gas_16bin pinto_gas_eco pinto_gas_16bin_eco pinto_gas_900"
declare -A function_jobs
for tile in $function_tiles; do
    signoff run signoff/$tile.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-function-$tile \
        > build/ci/function_$tile.log 2>&1 &
    function_jobs[$tile]=$!
done

step unit make unit

# Layout through placement with its early checks, in two streams side by side: the 16-bin tile, and
# the 12-bin tile and then the speed grade, whose pins come from the 12-bin tile's final layout.
# Each stream's steps are recorded once both have ended.
layout_chain() {
    for tile in "$@"; do
        for target in place check-floorplan equivalence early; do
            name=${target//-/_}_$tile
            make TILE=$tile $target > build/ci/$name.log 2>&1
            echo "$name $?" >> build/ci/layout_steps.$1
        done
    done
}
rm -f build/ci/layout_steps.*
layout_chain pinto_gas_16bin &
chain_16=$!
layout_chain pinto_gas pinto_gas_900 &
chain_12=$!
wait $chain_16 $chain_12
for stream in pinto_gas_16bin pinto_gas; do
    while read -r name status; do
        echo "=== $name"
        record "$name" "$status"
    done < build/ci/layout_steps.$stream
done

wait $model_job
record model $?
for tile in $function_tiles; do
    wait ${function_jobs[$tile]}
    record function_$tile $?
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/function_$tile.log
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
