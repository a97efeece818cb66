#!/usr/bin/env bash
# Release run of every configuration in this checkout, in streams side by side
#   release_run.sh OUT_DIR [SIGNOFF_FLAGS]
#   release_run.sh --judge STATUS_FILE
# Each configuration's make final and make signoff keep their exit status, time and the sign-off
# command's verdict line in OUT_DIR/status.tsv; any step that fails or has no verdict fails the run.
set -u
cd "$(dirname "$0")/.."

judge() {
    local status_file=$1 expected=$((2 + 2 * 6)) rows failed
    [ -f "$status_file" ] || { echo "release run: FAIL, no $status_file"; return 1; }
    column -t -s $'\t' "$status_file"
    rows=$(($(wc -l < "$status_file") - 1))
    failed=$(awk -F'\t' 'NR > 1 && ($3 != 0 || ($2 == "signoff" && $6 !~ /^SIGNOFF PASS/))' "$status_file" | wc -l)
    if [ "$rows" -ne "$expected" ] || [ "$failed" -ne 0 ]; then
        echo "release run: FAIL, $failed of $rows steps failed or have no pass verdict ($expected expected)"
        return 1
    fi
    echo "release run: PASS, $rows steps, every sign-off SIGNOFF PASS"
}
if [ "${1:-}" = --judge ]; then
    judge "$2"
    exit
fi

out=$(realpath -m "$1")
flags=${2:---release -j 5}
mkdir -p "$out"
status_file=$out/status.tsv
printf 'configuration\tstep\texit\tseconds\tended\tverdict\n' > "$status_file"

step() {
    local tile=$1 target=$2
    shift 2
    local log=$out/${tile}_$target.log start end code verdict
    start=$(date +%s)
    make TILE="$tile" "$target" "$@" > "$log" 2>&1
    code=$?
    end=$(date +%s)
    verdict=-
    if [ "$target" = signoff ]; then
        verdict=$(grep -E '^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)' "$log" | tail -1)
        verdict=${verdict:-no verdict line}
    fi
    flock "$status_file" printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$tile" "$target" "$code" "$((end - start))" \
        "$(date -u +%H:%M:%S)" "$verdict" >> "$status_file"
    return $code
}

stream() {
    local tile
    for tile in "$@"; do
        step "$tile" final
        step "$tile" signoff SIGNOFF_FLAGS="$flags"
    done
}

# The 12-bin tile's final layout and the 12-bin ECO's views feed the ECO tile, the grade and the
# compact tile, so they are built once before the streams, which would otherwise wait for each
# other's lock of those tiles
step pinto_gas final
step pinto_gas_eco views

# Two streams, since a sign-off run takes up to 12 GB and three side by side with drc draws ran
# the machine out of memory
stream pinto_gas pinto_gas_eco pinto_gas_900 > "$out/stream_first.log" 2>&1 &
first=$!
stream pinto_gas_16bin pinto_gas_16bin_eco pinto_gas_compact > "$out/stream_second.log" 2>&1 &
second=$!
wait $first $second

judge "$status_file"
