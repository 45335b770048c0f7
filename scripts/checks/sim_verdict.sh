#!/bin/bash
name=$1
log=$2
status=$3
passed=$4

figures=$(sed -n 's/^FIGURE //p' "$log" 2>/dev/null | paste -sd, - | sed 's/,/, /g')
if [ ! -s "$log" ]; then
    echo "FAIL $name: no log at $log"
    exit 1
elif [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out; see $log"
    exit 1
elif [ "$status" -ne 0 ] || ! grep -q "^$passed" "$log"; then
    echo "FAIL $name: ${figures:-no figures} (status $status); see $log"
    grep -m 5 -i "error" "$log" | sed 's/^/    /'
    exit 1
fi
echo "PASS $name: $figures"
