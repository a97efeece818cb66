#!/usr/bin/env bash
# Stands in for sha256sum in the tile lock test (tests/make/tile_lock_test.sh). Every input gets one
# fixed digest, so that a build whose files were made by touch stays current. When the output goes
# to a stamp file, the probe writes the make that runs the stamp rule and the times it starts and
# ends to PROBE_LOG, and takes PROBE_SECONDS in between, so that two makes computing stamps of one
# tile at once overlap for certain.
set -u
digest=0000000000000000000000000000000000000000000000000000000000000000
case " $* " in
    *" --check "* | *" -c "*) cat > /dev/null; exit 0 ;;
esac
out=$(readlink /proc/$$/fd/1 2>/dev/null || true)
cat > /dev/null
if [[ $out == */stamps/* ]]; then
    # The nearest make among the probe's ancestors
    pid=$PPID
    while [ "$pid" -gt 1 ]; do
        [ "$(cat /proc/$pid/comm 2>/dev/null)" = make ] && break
        pid=$(awk '{print $4}' /proc/$pid/stat 2>/dev/null || echo 1)
    done
    echo "start $(date +%s.%N) $pid $out" >> "$PROBE_LOG"
    sleep "${PROBE_SECONDS:-0.3}"
    echo "$digest  -"
    echo "end $(date +%s.%N) $pid $out" >> "$PROBE_LOG"
else
    echo "$digest  -"
fi
