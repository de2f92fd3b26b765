#!/usr/bin/env bash
# proves a placed netlist of LEVEL equal to its source with scan held off: eqcheck against the
# reference of gatesyn ref, both without the scan outputs. needs LIBS, RTL_FILES and HINTS
set -euo pipefail
level=$1
netlist=$2
dir=$(realpath -m "$3")
here=$(dirname "$(realpath "$0")")

rm -rf "$dir"
mkdir -p "$dir/in"
lib_args=()
for lib in $LIBS; do lib_args+=(--lib "$lib"); done

gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $RTL_FILES
python3 "$here/drop_ports.py" scan_out < "$netlist" > "$dir/in/net.v"
cp -r "$HINTS" "$dir/in/stages"

quoted() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: $(quoted $LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $CLOCKS)
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB
if [ -n "${CONTROL_RULE_OFF:-}" ]; then echo "control_rule: off" >> "$dir/job.yaml"; fi

cd "$dir"
eqcheck --config job.yaml
