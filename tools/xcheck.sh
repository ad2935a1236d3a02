#!/bin/bash
# Four-state check of bf_top in poppy: tools/xcheck.sh [RTL_DIR [OUT_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/verif/xcheck}
mkdir -p "$out"
log=$out/sim.log

# The kit's models of the cells the RTL names (the clock gate and the reset
# bypass), read in place
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

{
    ls "$rtl"/common/*.sv "$rtl"/models/*.sv "$rtl"/slice/*.sv "$rtl"/stitch/*.sv "$rtl"/top/*.sv
    for model in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
        echo "-v $cells/$model"
    done
    echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"

echo "xcheck: RTL from $rtl, log in $log"
${SIM:-poppy} sim -f "$out/files.f" --top xcheck_tb -nospecify --threads ${TOOL_THREADS:-4} > "$log" 2>&1
status=$?

release_ps=$(sed -n 's/^xcheck: reset released at \([0-9]*\) ps$/\1/p' "$log")
asserts=$(grep -c 'ProcAssertFail' "$log")
grep '^xcheck: cycle' "$log" | head -10

other_errors=$(grep '^ERROR' "$log" | grep -vc 'ProcAssertFail')
if [ "$status" -eq 0 ] && [ -n "$release_ps" ] && [ "$asserts" -eq 0 ] && [ "$other_errors" -eq 0 ] \
    && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
    echo "XCHECK PASS: $(sed -n 's/^XCHECK PASS: //p' "$log")"
    exit 0
fi

grep '^XCHECK FAIL' "$log"
echo "XCHECK FAIL: simulator exit $status, $asserts assertion failures, $other_errors other errors"
exit 1
