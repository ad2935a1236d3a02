#!/bin/bash
# Clock insertion and skew across the levels, timed in laypnr: tools/clock_tree.sh [OUT_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/clock}
pnr_dir=${PNR_DIR:-$root/build/pnr}
python=${PYTHON:-python3}
mkdir -p "$out"
cd "$root"

# The latest database with a clock tree, else the placed one (or the top's
# floorplan) with ideal clocks.
arrivals=()
for level in bf_slice bf_stitch bf_top; do
    database=""
    ideal=0
    for stage in route grt cts; do
        if [ -f "$pnr_dir/$level/$stage.odb" ]; then
            database=$pnr_dir/$level/$stage.odb
            break
        fi
    done
    if [ -z "$database" ]; then
        ideal=1
        for stage in place floorplan; do
            if [ -f "$pnr_dir/$level/$stage.odb" ]; then
                database=$pnr_dir/$level/$stage.odb
                break
            fi
        done
    fi
    if [ -z "$database" ]; then
        echo "clock: no database of $level"
        continue
    fi
    echo "clock: $level from $database$([ $ideal = 1 ] && echo ', ideal clocks')"
    rm -f "$out/$level.arrivals"
    env LEVEL=$level DATABASE="$database" SDC_FILE=constraints/$level.func.sdc OUT_FILE="$out/$level.arrivals" \
        IDEAL=$ideal PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 PARTITION_DIR="$pnr_dir" \
        timeout ${CLOCK_TIMEOUT_S:-1200} ${PNR:-laypnr} -no_init -no_splash -exit -threads ${TOOL_THREADS:-4} \
        scripts/clock_tree.tcl > "$out/$level.log" 2>&1 || {
        # A failed run can leave its arrivals behind. They are removed, so
        # the level counts as missing.
        tail -5 "$out/$level.log"
        echo "clock: timer failed on $level"
        rm -f "$out/$level.arrivals"
    }
    if [ $level = bf_top ]; then
        arrivals+=(--top "$out/$level.arrivals")
    else
        arrivals+=(--partition "$level=$out/$level.arrivals")
    fi
done

$python scripts/clock_tree.py "${arrivals[@]}"
