#!/usr/bin/env bash
# Landing checks: specification and bench, the flow through placement, equivalence, early sign-off
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci
rm -f build/ci/*.status

record() {
    local name=$1
    local status=$2
    local seconds=${3:-}
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed${seconds:+ in $seconds s}"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED (exit $status${seconds:+, $seconds s}); last lines of build/ci/$name.log:"
    fi
    tail -n 12 "build/ci/$name.log" 2>/dev/null
}

# A step writes its exit status and seconds to build/ci/NAME.status. Steps in the background are
# recorded once everything has ended, and one without a status counts as failed.
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

step() {
    echo "=== $1: ${*:2}"
    run_step "$@"
    record "$1" $(cat "build/ci/$1.status")
}

record_later() {
    local name status seconds
    for name in "$@"; do
        echo "=== $name"
        if read -r status seconds 2>/dev/null < "build/ci/$name.status"; then
            record "$name" "$status" "$seconds"
        else
            echo "$name: no exit status, so the step did not run or did not end" >> "build/ci/$name.log"
            record "$name" 255
        fi
    done
}

# Bench, mutants and coverage read a configuration's RTL, bench and design settings (the bench runs at
# the first clock's period) and the sign-off settings of those checks. A configuration that equals
# another in all of these runs lock and design alone and shares the other's run. This compares the
# two, and the copies with the files that the other's run read.
same_function_inputs() {
    python3 - "$@" <<'EOF'
import fnmatch
import hashlib
import json
import os
import sys
import tomllib

sharer, source, source_report = sys.argv[1:4]
problems = []


def load_configuration(name):
    with open(f"signoff/{name}.toml", "rb") as handle:
        settings = tomllib.load(handle)
    with open(settings["design"]) as handle:
        design = json.load(handle)
    includes = settings.get("include", [])
    bars = {}
    for path in [includes] if isinstance(includes, str) else includes:
        with open(path, "rb") as handle:
            bars.update(tomllib.load(handle).get("limits", {}))
    return settings, design, bars


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def split_sources(design):
    design = json.loads(json.dumps(design))
    files = design.pop("files") + design["bench"].pop("files")
    design["flow"].pop("config")
    folder = os.path.commonpath(files)
    return design, folder, [os.path.relpath(path, folder) for path in files]


sharer_settings, sharer_design, sharer_bars = load_configuration(sharer)
source_settings, source_design, source_bars = load_configuration(source)

# Design settings, apart from the folder of the copies and the layout's settings file
sharer_rest, sharer_folder, sharer_names = split_sources(sharer_design)
source_rest, source_folder, source_names = split_sources(source_design)
for key in sorted(set(sharer_rest) | set(source_rest)):
    if sharer_rest.get(key) != source_rest.get(key):
        problems.append(f"design setting {key} differs: {sharer_rest.get(key)} and {source_rest.get(key)}")
if sharer_names != source_names:
    problems.append(f"the RTL and bench files differ in name or order: {sharer_names} and {source_names}")

# Sign-off settings, apart from those of the layout and of naming
layout_keys = {"include", "design", "files", "frozen", "mode", "goal", "vars", "name"}
for key in sorted((set(sharer_settings) | set(source_settings)) - layout_keys):
    if sharer_settings.get(key) != source_settings.get(key):
        problems.append(f"sign-off setting {key} differs")
if sharer_bars != source_bars:
    problems.append(f"the limits' bars differ: {sharer_bars} and {source_bars}")

# Open items of either configuration would hide a failure of one behind the other's run
for pending in ("tb/pending", "signoff/pending"):
    if not os.path.exists(pending):
        continue
    for line in open(pending):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        parts = fields[0].split(":")
        if len(parts) > 1 and parts[1] in ("bench", "mutants", "coverage") \
                and any(fnmatch.fnmatch(name, parts[0]) for name in (sharer, source)):
            problems.append(f"{pending} holds {fields[0]}")

# The copies, byte for byte, and what the other run read
try:
    with open(source_report) as handle:
        read_by_source = json.load(handle)["inputs"]
except (OSError, ValueError, KeyError) as error:
    read_by_source = {}
    problems.append(f"cannot read the inputs of {source}'s run from {source_report}: {error}")
lines = []
for name in sharer_names if sharer_names == source_names else []:
    sharer_path = os.path.join(sharer_folder, name)
    source_path = os.path.join(source_folder, name)
    sharer_hash = digest(sharer_path)
    if digest(source_path) != sharer_hash:
        problems.append(f"{sharer_path} differs from {source_path}")
    if read_by_source and read_by_source.get(source_path) != sharer_hash:
        problems.append(f"{source}'s run read another {source_path}, or none")
    lines.append(f"{sharer_hash}  {name}\n")

if problems or not lines:
    for problem in problems or ["no RTL or bench file to compare"]:
        print(f"{sharer} against {source}: {problem}")
    sys.exit(1)
combined = hashlib.sha256("".join(lines).encode()).hexdigest()
print(f"{len(lines)} files equal in {sharer_folder} and {source_folder}, design and sign-off settings equal "
      f"but for the folder and layout")
print(f"{sharer}: lock, design here; bench, mutants, coverage shared with {source} "
      f"(same RTL and bench, sha256 {combined})")
EOF
}

# Sources of the tiles with the vertex count: release 1.1's RTL and bench with the patch applied,
# each in a copy of its own
step eco_source make TILE=pinto_gas_eco eco-source
step grade_source make TILE=pinto_gas_900 patched-source
step compact_source make TILE=pinto_gas_compact patched-source

# Function checks, beside everything else. The compact tile shares the 12-bin ECO's run. The grade
# has the same RTL and bench but a clock of 1.111 ns, which its bench runs at, so it has a run of
# its own.
run_step model python3 tests/model/test_model.py &
function_tiles="pinto_gas pinto_gas_16bin pinto_gas_eco pinto_gas_16bin_eco pinto_gas_900"
declare -A shared_with=([pinto_gas_compact]=pinto_gas_eco)
for tile in $function_tiles; do
    run_step function_$tile signoff run signoff/$tile.toml --only lock,design,bench,mutants,coverage -j 4 \
        --out build/signoff/ci-function-$tile &
done
for tile in "${!shared_with[@]}"; do
    run_step function_$tile signoff run signoff/$tile.toml --only lock,design --out build/signoff/ci-function-$tile &
done

# Layout through placement with its early checks
layout_checks() {
    local tile=$1
    shift
    local target
    for target in check-floorplan equivalence early; do
        run_step ${target//-/_}_$tile make "$@" TILE=$tile $target
    done
}

# 16-bin tile
(
    run_step place_pinto_gas_16bin make TILE=pinto_gas_16bin place
    layout_checks pinto_gas_16bin
) &

# The 12-bin tile, then the grade and the compact tile side by side after it, so that no more than
# three layouts run at once beside the function checks
(
    run_step place_pinto_gas make TILE=pinto_gas place
    layout_checks pinto_gas &
    for tile in pinto_gas_900 pinto_gas_compact; do
        (
            run_step place_$tile make TILE=$tile place
            layout_checks $tile
            if [ $tile = pinto_gas_compact ]; then
                run_step check_floorplan_test_$tile make TILE=$tile check-floorplan-test
            fi
        ) &
    done
    wait
) &

# The tile lock under make -j, and the same test on the make rules without it, beside the rest
run_step tile_lock make tile-lock-test &
run_step tile_lock_before make tile-lock-test-before &

step unit make unit
step refill_tile make -j4 tile-refill-stray
step release_judge make release-judge-test

wait
for tile in pinto_gas_16bin pinto_gas pinto_gas_900 pinto_gas_compact; do
    record_later place_$tile check_floorplan_$tile equivalence_$tile early_$tile
done
record_later check_floorplan_test_pinto_gas_compact
record_later tile_lock tile_lock_before

record_later model

for tile in $function_tiles "${!shared_with[@]}"; do
    record_later function_$tile
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/ci/function_$tile.log
done

for tile in "${!shared_with[@]}"; do
    source_tile=${shared_with[$tile]}
    step share_$tile same_function_inputs $tile $source_tile build/signoff/ci-function-$source_tile/report.json
done

# What the function checks covered
echo "function checks by configuration:"
for tile in $function_tiles; do
    echo "  $tile: lock, design, bench, mutants, coverage here"
done
for tile in "${!shared_with[@]}"; do
    if [ "$(cut -d' ' -f1 build/ci/share_$tile.status)" -eq 0 ]; then
        echo "  $(tail -n 1 build/ci/share_$tile.log)"
    else
        echo "  $tile: lock, design here; bench, mutants, coverage NOT covered, since its inputs differ from ${shared_with[$tile]}'s"
    fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
