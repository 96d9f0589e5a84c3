#!/usr/bin/env bash
# Reads the verdict of an equivalence job that tools.mk's equivalence ran and
# passes only where it is the one expected:
#   equiv_verdict.sh JOB_FOLDER equivalent|different
# "equivalent" needs eqcheck's EQUIVALENT (exit 0), "different" its
# NOT-EQUIVALENT (exit 1). No answer (exit 2), a crash, a missing log or a log
# without a verdict fails either way.
set -uo pipefail
folder=${1:?job folder}
want=${2:?equivalent or different}
log=$folder/equiv.log
case $want in
  equivalent) pattern="Verdict: EQUIVALENT (exit 0)" ;;
  different)  pattern="Verdict: NOT-EQUIVALENT (exit 1)" ;;
  *) echo "equiv_verdict: expected 'equivalent' or 'different', not '$want'"; exit 1 ;;
esac
[ -f "$log" ] || { echo "equiv_verdict: FAIL, no log $log"; exit 1; }
line=$(grep -h "Verdict:" "$log" | tail -n 1)
[ -n "$line" ] || { echo "equiv_verdict: FAIL, no verdict in $log"; exit 1; }
echo "equiv_verdict: $folder: ${line#*Verdict: }" | cut -c1-160
if [[ $line == *"$pattern"* ]]; then
  echo "equiv_verdict: $want, as expected"
else
  echo "equiv_verdict: FAIL, not $want"
  exit 1
fi
