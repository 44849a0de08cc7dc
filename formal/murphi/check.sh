#!/bin/sh
# Usage: check.sh MODEL OUTDIR [EXPECTED_ERROR]
set -eu

model=$1
out=$2
expected=${3:-}
name=$(basename "$model" .m)
limit=${MURPHI_TIMEOUT:-300}

case $name in
  queue_messages*) deadlock=off ;;
  *) deadlock=stuttering ;;
esac

mkdir -p "$out"
rumur --deadlock-detection "$deadlock" --pack-state off --threads 2 \
  --value-type int32_t --output "$out/$name.c" "$model"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: timed out after $limit s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAILED, see $out/$name.log"
    exit 1
  fi
  echo "$name: passed, $states states in $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -qF "$expected" "$out/$name.log"; then
    echo "$name: did not stop on \"$expected\", see $out/$name.log"
    exit 1
  fi
  echo "$name: stopped on \"$expected\" after $states states in $seconds s"
fi
