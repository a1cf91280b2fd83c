#!/bin/bash
expected=$1
shift
output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  echo "$output" | tail -5
  echo "expect_fail: passed where it must fail: $*"
  exit 1
fi
if ! grep -qF -- "$expected" <<< "$output"; then
  echo "$output" | tail -10
  echo "expect_fail: failed (exit $status) without '$expected': $*"
  exit 1
fi
echo "failed as expected: $expected"
