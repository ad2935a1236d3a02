#!/bin/bash
# Stands in for the simulator or the timer: leaves a good run's output behind and exits 1

if [ -n "${OUT_FILE:-}" ]; then
    cp "$CRASH_SOURCE/$LEVEL.arrivals" "$OUT_FILE"
elif [ -n "${OUT_DIR:-}" ]; then
    cp "$CRASH_SOURCE/$MODE/$CORNER/slack.txt" "$OUT_DIR/slack.txt"
else
    cat "$CRASH_SOURCE"
fi
exit 1
