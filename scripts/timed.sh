#!/usr/bin/env bash
# ============================================================================
# timed.sh  Run one flow step with its log and wall time
# ============================================================================
#
# timed.sh NAME LOG_DIR COMMAND..
#
# The step's output goes to LOG_DIR/NAME.log and its wall time to
# LOG_DIR/times.txt. On failure the end of the log is printed.

set -uo pipefail

name=$1
logs=$2
shift 2
mkdir -p "$logs"

start=$(date +%s)
"$@" > "$logs/$name.log" 2>&1
status=$?
end=$(date +%s)

printf '%-16s %6d s  exit %d  %s\n' "$name" $((end - start)) "$status" "$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$logs/times.txt"
if [ "$status" -ne 0 ]; then
  tail -40 "$logs/$name.log" >&2
  echo "timed.sh: $name failed with exit $status, log in $logs/$name.log" >&2
else
  echo "$name: $((end - start)) s"
fi
exit "$status"
