#!/usr/bin/env bash
# Every level's whole sign-off, the project's own checks, the late change with
# its own sign-off configurations, and the hand-off sets
#
# make signoff builds every level to GDS first, then runs this script. The
# sign-off runs go one at a time, at SIGNOFF_THREADS cores. The checks that
# read layouts alone run beside them in a second lane at LANE_THREADS: the
# patched sources, the late change's build and proofs, flat timing before and
# after it, scan shift, the reset check, the SLVT share and the floorplan
# check, each with its bad case. That lane must end before the late change's
# runs start, since they read the patched sources and the layouts it builds. The IR checks read the runs' reports, so they follow the runs.
# Every step runs whatever failed before it, so one pass lists every miss; the
# exit status is 1 when any step failed.
#
# The script runs make for the checks itself, so that 'make -n signoff'
# prints this command and runs nothing.

set -u
signoff_threads=${SIGNOFF_THREADS:-10}
signoff_args=${SIGNOFF_ARGS:---record}
threads=${THREADS:-4}
lane_threads=${LANE_THREADS:-2}
partitions_and_top="impairment_slice release_scheduler impairment_engine"
late_change_runs="impairment_slice_eco impairment_engine_eco"
lane_checks="eco-sources late-change late-change-checks flat-timing flat-timing-bad scan-shift scan-shift-bad reset-x reset-x-bad
             vt-share check-floorplan-final flat-timing-eco"
report_checks="ir-sum ir-sum-bad ir-spread ir-spread-bad"
final_checks="ir-spread-eco views views-eco"
status=0

say() {
    echo "signoff: $* $(date -u +%H:%M:%S)"
}

check() {
    say "$1 started"
    if ! make --no-print-directory THREADS="${2:-$threads}" "$1"; then
        say "$1 FAILED"
        return 1
    fi
}

whole_run() {
    say "$1 started"
    signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "$signoff_threads" $signoff_args \
        > "build/signoff-$1.log" 2>&1 || status=1
    tail -2 "build/signoff-$1.log"
}

check bump-sources || status=1

# Checks on the layouts, beside the runs
(
    lane=0
    for name in $lane_checks; do
        check "$name" "$lane_threads" || lane=1
    done
    say "lane ended with status $lane"
    exit $lane
) > build/signoff-lane.log 2>&1 &
lane_pid=$!

# Each level's whole run, then the checks that read their reports
for config in $partitions_and_top; do
    whole_run "$config"
done
for name in $report_checks; do
    check "$name" || status=1
done

# The late change's runs, once the lane has built it
wait "$lane_pid" || status=1
say "the checks' lane, from build/signoff-lane.log"
cat build/signoff-lane.log
for config in $late_change_runs; do
    whole_run "$config"
done
for name in $final_checks; do
    check "$name" || status=1
done

say "ended with status $status"
exit $status
