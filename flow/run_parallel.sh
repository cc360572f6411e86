#!/bin/bash
# ============================================================================
# run_parallel.sh : make targets side by side, each with a log of its own
# ============================================================================
# Usage: run_parallel.sh LOG_DIR JOBS TARGET...
#
# Runs 'make TARGET' for each target, at most JOBS at once, each into
# LOG_DIR/TARGET.log, and appends its start, end, duration and exit status to
# LOG_DIR/times.txt. Once every target has ended, prints each log in the
# order given and exits 1 if any target failed, naming it. MAKE gives the
# make command (default make).

set -u
if [ $# -lt 3 ]; then
  echo "usage: run_parallel.sh LOG_DIR JOBS TARGET..." >&2
  exit 2
fi
log_dir=$1
jobs=$2
shift 2
make_command=${MAKE:-make}
mkdir -p "$log_dir"

run_one() {
  local target=$1 start end status
  start=$(date +%s)
  $make_command --no-print-directory "$target" > "$log_dir/$target.log" 2>&1
  status=$?
  end=$(date +%s)
  printf '%s %s %s %4d s  status %d\n' "$target" "$(date -d @"$start" +%T)" "$(date -d @"$end" +%T)" \
    $((end - start)) $status >> "$log_dir/times.txt"
  return $status
}

declare -A pid_of
for target in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$target" &
  pid_of[$target]=$!
done

failed=()
for target in "$@"; do
  wait "${pid_of[$target]}" || failed+=("$target")
done
for target in "$@"; do
  echo "---- $target ($log_dir/$target.log)"
  cat "$log_dir/$target.log"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "run_parallel: failed: ${failed[*]}"
  exit 1
fi
echo "run_parallel: $# targets passed"
