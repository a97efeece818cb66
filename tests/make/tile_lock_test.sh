#!/usr/bin/env bash
# Tile lock test: no two makes of one tile compute its stamps at the same time under make -j.
#   tile_lock_test.sh WORK [PATCH]
# A copy of the checkout's files (with PATCH applied, if given) gets a build in which every file is
# current: made by make -t, with every stamp holding one fixed digest. The design tools are stand-ins
# that fail if called, and sha256sum is a probe that records which make computes each stamp and
# when (stamp_probe.sh). Then, on that build:
#   make -j4 TILE=pinto_gas_16bin_eco views, make -j4 TILE=pinto_gas_eco views, make -j6 views
# Each must exit 0 and call no tool, and per tile, the stretches in which different makes compute
# stamps must not overlap. Each ECO run must have started at least two makes of its start tile,
# or the case was not tried. Exit 0 only if all of it holds.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(realpath -m "$1")
patch_file=${2:+$(realpath "$2")}

rm -rf "$work"
mkdir -p "$work/tree" "$work/bin"
cd "$root"
git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$work/tree" \
    || { echo "FAIL tile lock test: cannot copy the checkout"; exit 1; }
if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$work/tree" < "$patch_file" || { echo "FAIL tile lock test: $patch_file does not apply"; exit 1; }
fi

cp "$here/stamp_probe.sh" "$work/bin/sha256sum"
for tool in tool_stub openroad sta signoff klayout; do
    cp "$here/tool_stub.sh" "$work/bin/$tool"
done
export PATH="$work/bin:$PATH"
export PROBE_LOG=$work/probe.log STUB_LOG=$work/stub.log PROBE_SECONDS=0.3
tools="SYNTH=tool_stub PNR=tool_stub SIM=tool_stub EQCHECK=tool_stub PYTHON_EXE=tool_stub"
cd "$work/tree"

# A current build: the folders that the recipes make, as make -n prints them, then every file made by
# touch, every stamp given the probe's digest, and every file touched again so that each is newer
# than its stamp
make -n $tools views > "$work/dry_run.log" 2>&1 || { echo "FAIL tile lock test: make -n failed"; tail -5 "$work/dry_run.log"; exit 1; }
python3 - "$work/dry_run.log" <<'PYEOF' || { echo "FAIL tile lock test: no folder made from make -n"; exit 1; }
import os
import re
import sys

folders = set()
for line in open(sys.argv[1]):
    for match in re.finditer(r"mkdir -p ((?:[^\s;&|'\\]+\s*)+)", line):
        folders.update(word for word in match.group(1).split() if word.startswith("build"))
for folder in folders:
    os.makedirs(folder, exist_ok=True)
sys.exit(0 if folders else 1)
PYEOF
# Folders that only a tool's run would make (a copy's rtl/, a stage's own output folder) come from
# the messages of touch, a few passes over
touched=no
for pass in 1 2 3 4 5 6; do
    echo "touch pass $pass $(date +%T)" >> "$work/times.log"
    make -k -t $tools views > "$work/touch_1.log" 2>&1
    missing=$(sed -n 's/.*touch: open: \(.*\): No such file or directory$/\1/p' "$work/touch_1.log")
    if [ -z "$missing" ]; then
        touched=yes
        break
    fi
    for file in $missing; do mkdir -p "$(dirname "$file")"; done
done
if [ $touched = no ] || grep -q 'Error' "$work/touch_1.log"; then
    echo "FAIL tile lock test: make -t failed"; grep -m5 'Error\|touch: ' "$work/touch_1.log"; exit 1
fi
stamps=$(find build -path '*/stamps/*.sha' | wc -l)
[ "$stamps" -gt 0 ] || { echo "FAIL tile lock test: make -t wrote no stamp"; exit 1; }
find build -path '*/stamps/*.sha' -exec sh -c 'echo "0000000000000000000000000000000000000000000000000000000000000000  -" > "$1"' _ {} \;
make -t $tools views > "$work/touch_2.log" 2>&1 && ! grep -q 'Error' "$work/touch_2.log" \
    || { echo "FAIL tile lock test: second make -t failed"; grep -m5 'Error' "$work/touch_2.log"; exit 1; }
rm -f "$PROBE_LOG" "$STUB_LOG"
echo "current $(date +%T)" >> "$work/times.log"
make $tools views > "$work/current.log" 2>&1 && ! grep -q 'Error' "$work/current.log" || { echo "FAIL tile lock test: make views on the current build failed"; tail -5 "$work/current.log"; exit 1; }
[ ! -s "$STUB_LOG" ] || { echo "FAIL tile lock test: the current build called a tool: $(head -1 "$STUB_LOG")"; exit 1; }

status=0
run_case() {
    local name=$1 start_stamps=$2
    shift 2
    rm -f "$PROBE_LOG" "$STUB_LOG"
    echo "$name $(date +%T)" >> "$work/times.log"
    if ! "$@" $tools > "$work/$name.log" 2>&1; then
        echo "FAIL tile lock test $name: make failed"; grep -m3 -E 'Error|cannot|No such' "$work/$name.log"; status=1
    fi
    if [ -s "$STUB_LOG" ]; then
        echo "FAIL tile lock test $name: a tool was called: $(head -1 "$STUB_LOG")"; status=1
    fi
    python3 - "$PROBE_LOG" "$name" "$start_stamps" <<'PYEOF' || status=1
import collections
import os
import sys

log, name, start_stamps = sys.argv[1:4]
if not os.path.exists(log):
    print(f"FAIL tile lock test {name}: no stamp was computed")
    sys.exit(1)
spans = collections.defaultdict(dict)
for number, line in enumerate(open(log), 1):
    fields = line.split()
    if len(fields) != 4 or fields[0] not in ("start", "end"):
        print(f"FAIL tile lock test {name}: unparsed probe line {number}: {line.strip()}")
        sys.exit(1)
    kind, time, make, path = fields[0], float(fields[1]), fields[2], fields[3]
    tile = os.path.relpath(path.split("/stamps/")[0])
    first, last = spans[tile].get(make, (time, time))
    spans[tile][make] = (min(first, time), max(last, time))
failed = False
for tile, makes in sorted(spans.items()):
    ordered = sorted(makes.items(), key=lambda item: item[1][0])
    for (make_a, (_, end_a)), (make_b, (start_b, _)) in zip(ordered, ordered[1:]):
        if start_b < end_a:
            print(f"FAIL tile lock test {name}: makes {make_a} and {make_b} computed stamps of "
                  f"{tile} at once ({end_a - start_b:.2f} s)")
            failed = True
tried = len(spans.get(start_stamps, {})) if start_stamps != "-" else None
if tried is not None and tried < 2:
    print(f"FAIL tile lock test {name}: {tried} make(s) of {start_stamps}, so the case was not tried")
    failed = True
if not failed:
    counts = ", ".join(f"{tile}: {len(makes)}" for tile, makes in sorted(spans.items()))
    print(f"PASS tile lock test {name}: makes computing stamps, one at a time per tile ({counts})")
sys.exit(1 if failed else 0)
PYEOF
}

run_case eco_16bin_views build/pinto_gas_16bin make -j4 TILE=pinto_gas_16bin_eco views
run_case eco_views build make -j4 TILE=pinto_gas_eco views
run_case all_views - make -j6 views
exit $status
