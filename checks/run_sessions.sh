#!/bin/bash
# Yecla-LRR layout check sessions

script=$1
out=$2
shift 2
mkdir -p "$out"
: "${CHECK_OPENROAD:?CHECK_OPENROAD is not set}"

# Run one timer session for each mode and corner, as the sign-off does, and keep going after a failure.
failed=0
for pair in "$@"; do
    mode=${pair%%:*}
    corner=${pair##*:}
    log=$out/$mode.$corner.log
    spef=none
    [ -n "${CHECK_SPEF_DIR:-}" ] && spef=$CHECK_SPEF_DIR/$corner.spef
    echo "$(basename "$script" .tcl): $mode at $corner"
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SPEF=$spef CHECK_SDC=${CHECK_SDC:-constraints/$mode.sdc} \
        CHECK_REPORT=$out/$mode.$corner.rpt $CHECK_OPENROAD "$script" 2>&1 | tee "$log" \
        | grep --line-buffered -E '^(PASS|FAIL) |^[a-z ]+: '
    status=${PIPESTATUS[0]}
    if [ $status -ne 0 ]; then
        failed=1
        grep -q FAIL "$log" || { tail -5 "$log"; echo "$(basename "$script" .tcl): session stopped, see $log"; }
    fi
done
exit $failed
