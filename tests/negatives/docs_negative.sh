#!/bin/bash
# The docs check on a README whose first list-table row has one item too many
set -uo pipefail
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON:-python3}

folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT

# control
cp README.rst "$folder/README.rst" || { echo "FAIL: README.rst cannot be copied"; exit 1; }
if ! "$PYTHON" scripts/check_docs.py "$folder/README.rst" > "$folder/control.log" 2>&1; then
    cat "$folder/control.log"
    echo "FAIL: the undamaged copy does not pass, so the damaged one proves nothing"
    exit 1
fi

# damage
awk '!done && /^   \* - / { print; print "     - one item too many"; done = 1; next } { print }' \
    README.rst > "$folder/README.rst"
if cmp -s README.rst "$folder/README.rst"; then
    echo "FAIL: README.rst has no list-table row to damage"
    exit 1
fi

"$PYTHON" scripts/check_docs.py "$folder/README.rst" > "$folder/check.log" 2>&1
code=$?
cat "$folder/check.log"

if [ "$code" -ne 1 ]; then
    echo "FAIL: the check exited $code on the damaged copy, not 1"
    exit 1
fi
if ! grep -q "^DOCS FAIL" "$folder/check.log"; then
    echo "FAIL: no DOCS FAIL line for the damaged copy"
    exit 1
fi
if ! grep -q "does not contain the same number of items" "$folder/check.log"; then
    echo "FAIL: the damaged copy failed for another reason"
    exit 1
fi
echo "PASS: the damaged copy fails the docs check"
