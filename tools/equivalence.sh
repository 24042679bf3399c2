#!/bin/bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

module=$1
sources=$2
blackboxes=$3
macros=$4
chains=$5
parameters=$6

# Work in the real folder, with the inputs one folder below
work=$(readlink -f build/$module)/equivalence
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=($lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
           $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
           $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
for macro in $macros; do
    libs+=($lib_dir/$macro.lib)
done

# Write the reference without the scan outputs
echo "equivalence: writing the reference of $module"
ref_args=(--top "$module" -o "$work/in/ref.v" --findings "$work/in/findings.txt" --remove-port scan_out)
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for box in $blackboxes; do
    ref_args+=(--blackbox "$box")
done
for parameter in $parameters; do
    ref_args+=(-G "$parameter")
done
gatesyn ref "${ref_args[@]}" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with its scan outputs made internal
python3 - build/$module/global_place.v "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\bscan_out\b", "scan_out_internal", text[header_end:])
body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+scan_out_internal\s*;", r"wire\1 scan_out_internal;", body)
if count != 1:
    sys.exit("equivalence: scan_out declaration not found in the netlist")
open(sys.argv[2], "w").write(header + body)
PYTHON
cp -r build/$module/hints "$work/in/hints"

# Take the keys that the hints ask for, such as clock_gates: as_enables for inferred gates
needed=$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec")

# Hold the design in mission mode
constants="scan_en: 0"
if grep -q '^ *input.*\btest_mode\b' "$work/in/net.v"; then
    constants="$constants, test_mode: 0"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
hints: ['in/hints']
${needed}
threads: ${THREADS:-4}
budget_wall_s: 1200
report_json: 'report.json'
YAML

echo "equivalence: proving build/$module/global_place.v against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
