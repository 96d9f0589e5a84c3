#!/bin/bash
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_OUT:-$here/../../build/murphi}
threads=4
limit=300
mkdir -p "$out"

models=${*:-"messages lstage"}
failed=0

for model in $models; do
  for pair in false true; do
    name=$model.pair_$pair
    sed -e "s/^  PAIR: false;/  PAIR: $pair;/" "$here/$model.m" > "$out/$name.m"
    grep -q "^  PAIR: $pair;" "$out/$name.m"

    rumur --quiet --threads $threads --pack-state off --output "$out/$name.c" "$out/$name.m"
    cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"

    start=$(date +%s)
    status=0
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)

    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: ${states} states in ${seconds} s"
    elif [ $status -eq 124 ]; then
      echo "FAIL $name: time-out after $limit s"
      failed=1
    else
      echo "FAIL $name: exit $status, see $out/$name.log"
      grep -A2 "error trace for" "$out/$name.log" || tail -5 "$out/$name.log"
      failed=1
    fi
  done
done

exit $failed
