#!/bin/bash
# ----------------------------------------------------------------------------
# retry_access.sh    run a routing stage again on the router's DRT-1231
# ----------------------------------------------------------------------------
# Usage: flow/retry_access.sh LOG COMMAND...
#
# The detailed router can end the whole process on a pin without an access
# point (DRT-1231), so the stage's own retry never runs (run record of the
# route, section 9). When COMMAND fails and LOG names such pins, the stage
# runs again with them added to ACCESS_PINS, whose nets flow/incremental.tcl
# then reroutes from the start. Two retries at most; each attempt's log is
# kept beside LOG. Any other failure fails at once.
set -uo pipefail

log=$1
shift
pins=${ACCESS_PINS:-}
for attempt in 1 2 3; do
    ACCESS_PINS=$pins "$@" && exit 0
    status=$?
    [[ -f $log ]] || exit $status
    cp "$log" "$log.attempt$attempt"
    new=$(grep -oE 'DRT-1231\] Pin \S+ does not have access point' "$log" \
        | awk '{print $3}' | tr -d '\\' | sort -u | tr '\n' ' ')
    if [[ -z $new || $attempt == 3 ]]; then
        exit $status
    fi
    for pin in $new; do
        if [[ " $pins " == *" $pin "* ]]; then
            echo "retry_access: $pin had no access point again after its net was rerouted" >&2
            exit $status
        fi
    done
    pins="$pins $new"
    echo "retry_access: attempt $attempt ended on DRT-1231 at:$new; running again" >&2
done
exit 1
