#!/usr/bin/env bash
# Build and check the Murphi protocol models
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"
limit=300
threads=3
failed=0

# check one model; extra sed expressions derive a variant of it
check() {
  local name=$1
  local source=$2
  shift 2
  local model=$out/$name.m
  sed "$@" "$source" > "$model"
  echo "== $name: generating the verifier"
  if ! rumur --threads $threads --deadlock-detection off --output "$out/$name.c" "$model"; then
    echo "== $name: FAIL (rumur)"
    failed=1
    return
  fi
  echo "== $name: compiling"
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "== $name: FAIL (compiler)"
    failed=1
    return
  fi
  echo "== $name: checking, at most $limit s"
  local start=$SECONDS
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1 &
  local pid=$!
  local tick=0
  while kill -0 $pid 2> /dev/null; do
    sleep 1
    tick=$((tick + 1))
    if [ $((tick % 20)) -eq 0 ] && kill -0 $pid 2> /dev/null; then
      echo "   $((SECONDS - start)) s: $(grep -a 'states explored\|constraints' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    fi
  done
  wait $pid
  local status=$?
  grep -a 'rules fired in' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*/   /'
  if [ $status -eq 124 ]; then
    echo "== $name: FAIL (over $limit s)"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    grep -a -m3 'failed\|violated\|error' "$out/$name.log" | sed 's/^[[:space:]]*/   /'
    echo "== $name: FAIL, trace in $out/$name.log"
    failed=1
  else
    echo "== $name: PASS in $((SECONDS - start)) s"
  fi
}

# messages, every property
check messages "$root/model/murphi/messages.m" -e ''

# pipeline at full size, safety only; its liveness proof would take too long
check pipeline "$root/model/murphi/pipeline.m" -e '/^liveness/,$d'

# pipeline liveness with one snoop and short fetches
check pipeline_liveness "$root/model/murphi/pipeline.m" \
  -e 's/^  SNOOPS: 2;/  SNOOPS: 1;/' -e 's/^  FETCH_DONE_DELAY: 5;/  FETCH_DONE_DELAY: 2;/'

# pipeline with two queue entries, so that two write-back jobs meet in the engine's hand-off
check pipeline_queue "$root/model/murphi/pipeline.m" \
  -e 's/^  QUEUE: 1;/  QUEUE: 2;/' -e 's/^  WRITES: 3;/  WRITES: 2;/' -e 's/^  SNOOPS: 2;/  SNOOPS: 1;/'

if [ $failed -ne 0 ]; then
  echo "MODELS FAIL"
  exit 1
fi
echo "MODELS PASS"
