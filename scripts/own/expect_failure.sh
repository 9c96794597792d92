#!/bin/bash
# Expected failure of a check on a bad input

name=$1
log=$2
message=$3
shift 3

# Run the check on the bad input, which must fail with the given message
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "caught $name: $(grep -m1 -- "$message" "$log")"
    exit 0
fi
if [ $status -eq 0 ]; then
    echo "missed $name: the check passed the bad input, see $log"
else
    echo "missed $name: the check failed (exit $status) without \"$message\", see $log"
fi
exit 1
