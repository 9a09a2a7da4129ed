#!/bin/sh
set -u
model=$1
fault=$2
out=$3
here=$(dirname "$0")
limit=${MURPHI_TIMEOUT:-300}

mkdir -p "$out" || exit 1
name=${model}_f${fault}

# One thread for planted faults keeps their traces the same from run to run
flags=""
if [ "$fault" -ne 0 ]; then
  flags="--threads 1"
fi

# Stuck-state check for the host model, whose host idles on purpose when done
if [ "$model" = host ]; then
  flags="$flags --deadlock-detection stuck"
fi

sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$here/$model.m" > "$out/$name.m" || exit 1
if ! grep -q "^  FAULT: $fault;" "$out/$name.m"; then
  echo "$model: no FAULT constant to set"
  exit 1
fi
rumur --quiet $flags --output "$out/$name.c" "$out/$name.m" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s.%N)
timeout "$limit" "$out/$name" --colour off > "$out/$name.log" 2>&1
status=$?
seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")
finding=$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;s/^Assertion failed: [^ ]* /assertion: /;p;q}' "$out/$name.log")
[ -n "$finding" ] || finding=$(sed -n 's/^[[:space:]]*\(liveness property .* violated\).*/\1/p' "$out/$name.log")

if [ "$status" -eq 124 ]; then
  printf '%-9s fault %s  TIME-OUT after %s s\n' "$model" "$fault" "$limit"
  exit 1
fi
if [ -z "$states" ]; then
  printf '%-9s fault %s  NO RESULT, see %s\n' "$model" "$fault" "$out/$name.log"
  exit 1
fi

if [ "$fault" -eq 0 ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    printf '%-9s pass     %10s states  %6.2f s\n' "$model" "$states" "$seconds"
    exit 0
  fi
  printf '%-9s FAIL     %10s states  %6.2f s  %s\n' "$model" "$states" "$seconds" "$finding"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q "error(s) found" "$out/$name.log"; then
  printf '%-9s fault %s  caught  %6s states  %s\n' "$model" "$fault" "$states" "$finding"
  exit 0
fi
printf '%-9s fault %s  MISSED  %6s states\n' "$model" "$fault" "$states"
exit 1
