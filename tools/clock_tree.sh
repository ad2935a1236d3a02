#!/bin/bash
# Clock insertion and skew across the levels, timed in laypnr: tools/clock_tree.sh [OUT_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/clock}
pnr_dir=${PNR_DIR:-$root/build/pnr}
top=${TOP:-bf_top}
python=${PYTHON:-python3}
mkdir -p "$out"
cd "$root"

# The latest database with a clock tree, else the placed one (or the top's
# floorplan) with ideal clocks. TOP names the top's run folder, which for
# the second revision differs from its design's name.
arrivals=()
for level in bf_slice bf_stitch bf_top; do
    folder=$level
    [ $level = bf_top ] && folder=$top
    database=""
    ideal=0
    for stage in route grt cts; do
        if [ -f "$pnr_dir/$folder/$stage.odb" ]; then
            database=$pnr_dir/$folder/$stage.odb
            break
        fi
    done
    if [ -z "$database" ]; then
        ideal=1
        for stage in place floorplan; do
            if [ -f "$pnr_dir/$folder/$stage.odb" ]; then
                database=$pnr_dir/$folder/$stage.odb
                break
            fi
        done
    fi
    if [ -z "$database" ]; then
        echo "clock: no database of $folder"
        continue
    fi
    echo "clock: $level from $database$([ $ideal = 1 ] && echo ', ideal clocks')"
    rm -f "$out/$folder.arrivals"
    env LEVEL=$level DATABASE="$database" SDC_FILE=constraints/$level.func.sdc OUT_FILE="$out/$folder.arrivals" \
        IDEAL=$ideal PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 PARTITION_DIR="$pnr_dir" \
        timeout ${CLOCK_TIMEOUT_S:-1200} ${PNR:-laypnr} -no_init -no_splash -exit -threads ${TOOL_THREADS:-4} \
        scripts/clock_tree.tcl > "$out/$folder.log" 2>&1 || {
        # A failed run can leave its arrivals behind. They are removed, so
        # the level counts as missing.
        tail -5 "$out/$folder.log"
        echo "clock: timer failed on $level"
        rm -f "$out/$folder.arrivals"
    }
    if [ $level = bf_top ]; then
        arrivals+=(--top "$out/$folder.arrivals")
    else
        arrivals+=(--partition "$level=$out/$level.arrivals")
    fi
done

$python scripts/clock_tree.py "${arrivals[@]}"
