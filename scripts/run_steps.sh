#!/bin/bash
# run_steps.sh LOG_DIR LANE STEP... : each step in a make of its own, in order; a failed step does not stop the
# later ones, but the lane fails, unless signoff/pending lists the step by name as a known miss
log_dir=$1
lane=$2
shift 2
failed=""
for step in "$@"; do
  start=$(date +%s)
  if ${MAKE:-make} --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    result=pass
    if grep -q "^$step[[:space:]]" signoff/pending 2>/dev/null; then
      result="FAIL (passes, but signoff/pending still lists it)"
      failed="$failed $step"
    fi
  elif grep -q "^$step[[:space:]]" signoff/pending 2>/dev/null; then
    result=LISTED
    tail -n 20 "$log_dir/$step.log"
  else
    result=FAIL
    failed="$failed $step"
    tail -n 20 "$log_dir/$step.log"
  fi
  echo "$lane $step $result $(( $(date +%s) - start )) s" | tee -a "$log_dir/steps.txt"
done
if [ -n "$failed" ]; then
  echo "$lane: failed steps:$failed"
  exit 1
fi
