#!/bin/bash
# Equivalence of a gate netlist of one level with its RTL
# tools/equiv.sh TOP NETLIST STAGES WORK RTL..
set -euo pipefail

top=$1 netlist=$2 stages=$3 work=$4
shift 4
root=$PWD
lib_dir=${SYNTH_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
threads=${TOOL_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_256x32.lib" "$lib_dir/fakeregfile_128x64.lib")

# Scan chains are not in the RTL, so the scan outputs are compared by
# neither design.
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
"${SYNTH:-gatesyn}" ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@"
python3 "$root/scripts/strip_outputs.py" "$netlist" "$work/in/net.v" --top "$top" --port scan_out
cp -r "$stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1500}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
"${EQUIV:-eqcheck}" --config job.yaml
