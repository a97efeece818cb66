#!/usr/bin/env bash
# check.sh BUILD_DIR MODEL.m [CONSTANT=VALUE [EXPECTED_ERROR]]
set -euo pipefail

build_dir=$1
source=$2
setting=${3:-}
expected=${4:-}

threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
memory_kb=${MODEL_MEMORY_KB:-8000000}

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi

name=$(basename "$source" .m)
mkdir -p "$build_dir"

# Variant. A variant with an expected error must fail with it, any other must pass.
if [ -n "$setting" ]; then
    constant=${setting%%=*}
    value=${setting#*=}
    name="${name}_$(echo "$constant" | tr 'A-Z' 'a-z')"
    model="$build_dir/$name.m"
    sed "s/^  $constant: .*;/  $constant: $value;/" "$source" > "$model"
    if cmp -s "$source" "$model"; then
        echo "model: $name: setting $setting changes nothing in $source" >&2
        exit 1
    fi
else
    model="$build_dir/$name.m"
    cp "$source" "$model"
fi
log="$build_dir/$name.log"

# Verifier
rumur --quiet --deadlock-detection stuck --pack-state off --threads "$threads" --output "$build_dir/$name.c" "$model"
gcc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

# Run
start=$(date +%s%N)
set +e
(ulimit -v "$memory_kb"; timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1)
status=$?
set -e
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL, no result within $time_limit s" >&2
    exit 1
fi
if [ -z "$explored" ]; then
    echo "model: $name: FAIL, verifier ended without a summary (exit $status), see $log" >&2
    exit 1
fi

if [ -z "$expected" ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "model: $name: FAIL after $explored, see $log" >&2
        awk '/property .* violated/ { print; exit } /error trace for the error/ { found = 1; next } found && NF { print; exit }' "$log" >&2
        exit 1
    fi
    echo "model: $name: pass, $explored in $milliseconds ms"
else
    if [ "$status" -eq 0 ] || ! grep -q "$expected" "$log"; then
        echo "model: $name: FAIL, expected the error \"$expected\", see $log" >&2
        exit 1
    fi
    echo "model: $name: fails as expected ($expected) after $explored in $milliseconds ms"
fi
