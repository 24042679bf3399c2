#!/usr/bin/env bash
# Top layout against the signed-off one
#
# Usage: same_layout.sh SIGNED_DIR CHANGED_DIR
# The late change keeps the top's own cells, wires and clock tree, so the
# top's DEF and netlist written again on the changed slice must equal the
# signed-off ones byte for byte. A missing or empty file fails.

set -u
signed=$1
changed=$2
status=0

# Compare the DEF and the netlist
for file in final.def final.v; do
    echo "top: comparing $changed/$file with $signed/$file"
    if [ ! -s "$signed/$file" ] || [ ! -s "$changed/$file" ]; then
        echo "top: FAIL: $file is missing or empty"
        status=1
    elif cmp -s "$signed/$file" "$changed/$file"; then
        echo "top: $file equal to the signed-off top's"
    else
        diff "$signed/$file" "$changed/$file" | head -20
        echo "top: FAIL: $file differs from the signed-off top's"
        status=1
    fi
done
exit $status
