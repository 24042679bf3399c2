#!/usr/bin/env bash
# Bad case of the reset check

set -u

level=$1
patch_file=$2
case_name=$(basename "$patch_file" .patch)
work=build/reset/$case_name

# Copy the RTL and leave one control output without reset
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < "$patch_file" || { echo "reset-x-bad: $case_name does not apply"; exit 1; }

# The check must fail on the copy, and for the unknown output alone
if RTL=$(pwd)/$work/rtl OUT=$work/sim tools/run_reset_x.sh "$level" > "$work/run.log" 2>&1; then
    cat "$work/run.log"
    echo "reset-x-bad: $case_name passed the check"
    exit 1
fi
cat "$work/run.log"
grep -q 'with an unknown control output' "$work/run.log" && ! grep -q ' 0 with an unknown control output' "$work/run.log" \
    || { echo "reset-x-bad: $case_name failed for another reason"; exit 1; }
echo "reset-x-bad: $case_name fails as it should"
