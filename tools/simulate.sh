#!/bin/bash
set -u
if [ $# -lt 5 ]; then
  echo "usage: simulate.sh gate|rtl FILES.f TOP LOG TIMEOUT_SECONDS [PLUSARGS...]" >&2
  exit 2
fi
mode=$1 files=$2 top=$3 log=$4 limit=$5
shift 5

simulator=${SIMULATOR:-poppy}
threads=${CHECK_THREADS:-4}
seed=${CHECK_SEED:-1}

# Both modes run in four states from X. The netlist's cell models have no
# specify blocks, and -nospecify keeps any that a macro model brings inert.
case $mode in
  gate) options=(-nospecify) ;;
  rtl)  options=() ;;
  *)    echo "simulate.sh: unknown mode $mode" >&2; exit 2 ;;
esac

command -v "$simulator" > /dev/null || { echo "simulate.sh: $simulator not found" > "$log"; exit 127; }

# One simulation thread keeps the runs identical, and the build may use the rest.
# The exit is the simulator's own, or 124 on a time-out.
timeout --kill-after=10 "$limit" \
  "$simulator" sim -f "$files" --top "$top" --seed "$seed" --threads 1 --build-threads "$threads" \
  --error-exit 1 "${options[@]}" "$@" > "$log" 2>&1
