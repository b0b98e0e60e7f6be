#!/usr/bin/env bash
# Bad-case runner
# Runs a check on a deliberately bad input. It passes only when the check fails and prints the
# message that names the fault, so a crash or a missing tool does not count as a catch.
set -u
name=$1
says=$2
shift 2
log=$(mktemp)
echo "bad case $name: running $*"
if "$@" > "$log" 2>&1; then
  tail -5 "$log"
  rm -f "$log"
  echo "bad case $name: FAIL, the check passed on a bad input"
  exit 1
fi
if ! grep -qF -- "$says" "$log"; then
  tail -10 "$log"
  rm -f "$log"
  echo "bad case $name: FAIL, the check failed without saying '$says'"
  exit 1
fi
grep -F -- "$says" "$log" | head -3
rm -f "$log"
echo "bad case $name: caught, as it must be"
