#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh   eqcheck of a gate netlist against the RTL
# ----------------------------------------------------------------------

set -euo pipefail

netlist=$1
synth_dir=$2
out_dir=$3
threads=$4
budget=$5
design=${6:-design.json}

top=$(jq -r .top "$design")
mapfile -t rtl_files < <(jq -r '.files[]' "$design")
mapfile -t libraries < "$synth_dir/libraries.txt"

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------

# Scan outputs are tied low in the RTL and driven by the chains in a
# stitched netlist, so both sides lose them and scan_en is held at 0.
lib_words=()
for lib in "${libraries[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" --threads "$threads" \
    -o "$work/in/reference.v" "${rtl_files[@]}"

python3 "$(dirname "$0")/equiv_netlist.py" "$netlist" "$work/in/netlist.v" scan_out

cp -r "$synth_dir/stages" "$work/in/hints"

# An x or a free case in the RTL lets either value pass there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equivalence: exit $status (golden_x $golden_x) in $work"
exit $status
