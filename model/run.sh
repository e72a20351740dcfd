#!/bin/sh
# Build and run one Murphi model, with constants changed if given.
# usage: run.sh OUTDIR NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a text that the failing run must print. BOUND limits the depth.
set -u
out=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$out"
src=$out/$name.m
cp "$model" "$src" || exit 1
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key: .*;/  $key: $value;/" "$src"
  grep -q "^  $key: $value;" "$src" || { echo "$name: no constant $key in $model"; exit 1; }
done

command -v rumur > /dev/null || { echo "$name: rumur not found"; exit 1; }
rumur --threads 4 ${BOUND:+--bound $BOUND} --output "$out/$name.c" "$src" > "$out/$name.rumur.log" 2>&1 || { echo "$name: rumur failed"; exit 1; }
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

# run, five minutes at most
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ "$expect" = pass ]; then
  if [ $rc -eq 0 ] && grep -aq "No error found" "$out/$name.log"; then result=pass; else result=FAIL; fi
else
  if [ $rc -ne 0 ] && [ $rc -ne 124 ] && grep -aqF "$expect" "$out/$name.log"; then result=pass; else result=FAIL; fi
fi
[ $rc -eq 124 ] && states="time-out"
printf '%-20s %-4s %4ss  %s\n' "$name" "$result" "$seconds" "$states" | tee -a "$out/summary.txt"
[ $result = pass ]
