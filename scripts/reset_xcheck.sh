#!/bin/bash
# Runs the four-state reset check (the simulator's command line is the argument list) and judges its log

log=${XCHECK_LOG:-build/xcheck/xcheck.log}
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

grep -E '^(xcheck:|XCHECK )' "$log" | head -12
verdict=$(grep '^XCHECK ' "$log" | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = "XCHECK PASS" ] && ! grep -q 'XCHECK FAIL' "$log"; then
    echo "reset check: pass"
    exit 0
fi
echo "reset check: FAIL (exit $status), see $log"
exit 1
