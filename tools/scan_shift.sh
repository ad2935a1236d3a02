#!/bin/bash
# Scan shift in poppy: tools/scan_shift.sh TOP OUT_DIR NETLIST..
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
out=$2
shift 2
python=${PYTHON:-python3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/sim.log" "$out/chains.json"

models=()
for model in "$root"/rtl/models/*.sv; do
    models+=(--model "$model")
done
$python "$root/scripts/scan_shift.py" prepare --top "$top" --out "$out" --cells "$cells" "${models[@]}" "$@" || exit 1

# The kit's RVT models are read in place; the netlist copies name every
# flavor's cell as its RVT twin.
{
    for model in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
        asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
        echo "-v $cells/$model"
    done
    for model in "$root"/rtl/models/*.sv; do
        echo "-v $model"
    done
    cat "$out/netlists.f"
    echo "-I $out"
    echo "$root/tests/scan/scan_tb.sv"
} > "$out/files.f"

chains=$(sed -n 's/^CHAINS=//p' "$out/parameters")
cycles=$(sed -n 's/^CYCLES=//p' "$out/parameters")
period=$(sed -n 's/^PERIOD_NS=//p' "$out/parameters")

cd "$out"
timeout ${SCAN_TIMEOUT_S:-3600} ${SIM:-poppy} sim -f "$out/files.f" --top scan_tb -nospecify \
    -G CHAINS=$chains -G CYCLES=$cycles -G PERIOD=$period.0 \
    --threads ${TOOL_THREADS:-4} > "$out/sim.log" 2>&1
status=$?

$python "$root/scripts/scan_shift.py" judge --out "$out" --sim-status $status
