#!/bin/bash
# Flat timing across the levels in OpenSTA, every corner and mode: tools/flat_timing.sh [OUT_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/flat}
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
pnr_dir=${PNR_DIR:-$root/build/pnr}
top=${TOP:-bf_top}
suffix=${SIGNOFF_SUFFIX:-}
signoff_top=${SIGNOFF_TOP:-$top$suffix}
python=${PYTHON:-python3}
cd "$root"
rm -rf "$out"
mkdir -p "$out"

# Sign-off's final netlists and parasitics of every level, else a dry run
# on the latest netlists without parasitics. TOP and SIGNOFF_TOP name the
# top's run folders, which for the second revision differ from bf_top.
dry=0
for level in $signoff_top bf_slice$suffix bf_stitch$suffix; do
    for corner in SS FF; do
        [ -f "$signoff_dir/$level/layout/final.v" ] && [ -f "$signoff_dir/$level/parasitics/$corner.spef" ] || dry=1
    done
done

# netlist_of SIGNOFF_FOLDER PNR_FOLDER
netlist_of() {
    if [ $dry = 0 ]; then
        echo "$signoff_dir/$1/layout/final.v"
        return
    fi
    for candidate in "$pnr_dir/$2/routed.v" "$pnr_dir/$2/placed.v" "$root/build/synth/$2/synth.v"; do
        if [ -f "$candidate" ]; then
            echo "$candidate"
            return
        fi
    done
}

top_netlist=$(netlist_of $signoff_top $top)
partitions="bf_slice=$(netlist_of bf_slice$suffix bf_slice) bf_stitch=$(netlist_of bf_stitch$suffix bf_stitch)"
echo "flat: top $top_netlist, $partitions$([ $dry = 1 ] && echo ', no parasitics (dry run)')"
echo "dry $dry" > "$out/inputs"
echo "top $top_netlist" >> "$out/inputs"
echo "partitions $partitions" >> "$out/inputs"

for corner in SS FF; do
    if [ $dry = 0 ]; then
        top_spef=$signoff_dir/$signoff_top/parasitics/$corner.spef
        spefs="bf_slice=$signoff_dir/bf_slice$suffix/parasitics/$corner.spef bf_stitch=$signoff_dir/bf_stitch$suffix/parasitics/$corner.spef"
    else
        top_spef=""
        spefs=""
    fi
    # laypnr's timer gave an FAx1 SN arc inside the slice -6.4 ps where
    # sign-off's OpenSTA gives +9.0 ps on the same netlist and parasitics,
    # so flat timing runs in OpenSTA, the three modes of a corner side by side.
    for mode in func shift capture; do
        run=$out/$mode/$corner
        mkdir -p "$run"
        (
            env CORNER=$corner MODE=$mode OUT_DIR="$run" PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
                TOP_NETLIST="$top_netlist" PARTITION_NETLISTS="$partitions" TOP_SPEF="$top_spef" PARTITION_SPEFS="$spefs" \
                timeout ${FLAT_TIMEOUT_S:-1800} ${FLAT_TIMER:-sta} -no_init -no_splash -exit -threads ${TOOL_THREADS:-4} \
                scripts/flat_timing.tcl > "$run/timing.log" 2>&1 || {
                # The slacks are written before the reports, so a run that
                # fails later can leave them behind. They are removed and the
                # run counts as not run.
                echo "flat: timer failed in $mode $corner"
                rm -f "$run/slack.txt"
            }
        ) &
    done
    wait
done

$python scripts/flat_timing.py "$out"
