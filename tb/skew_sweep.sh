#!/usr/bin/env bash
# usage: tb/skew_sweep.sh [folder] [reader wait]
# runs +test=skew_point over skews, clock phases, seeds and marker gaps, and counts the outcomes
# per core period of skew. a reader wait other than the built one is set in a copy of the reader,
# so that skews past the limit can align
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${1:-/tmp/bellis_skew_sweep}")
wait_cycles=${2:-}
blocks=${SWEEP_BLOCKS:-$(seq -s ' ' 398 2 452)}
phases=${SWEEP_PHASES:-"-2.24 -1.60 -0.96 -0.32 0.32 0.96 1.60 2.24"}
seeds=${SWEEP_SEEDS:-"3 7"}
jobs=4

mkdir -p "$out/rtl" "$out/runs"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cp $files "$out/rtl/"
if [ -n "$wait_cycles" ]; then
  sed -i "s/localparam int TOLERATED_SKEW = [0-9]*;/localparam int TOLERATED_SKEW = $wait_cycles;/" "$out/rtl/deskew_reader.sv"
fi
grep -h "localparam int TOLERATED_SKEW" "$out/rtl/deskew_reader.sv"

sources=""
for file in $files; do
  sources="$sources $out/rtl/$(basename "$file")"
done
verilator --binary --timing -j $jobs --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 \
  --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top bellis_gmp_tb -Mdir "$out/obj" $sources macros/fakeregfile_128x64.sv tests/reset_x/icg_model.sv \
  tb/cell_models.sv tb/bellis_gmp_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

for seed in $seeds; do
  for gaps in 0 1; do
    for block in $blocks; do
      for phase in $phases; do
        log="$out/runs/b$block.p$phase.g$gaps.s$seed.log"
        "$out/obj/Vbellis_gmp_tb" +test=skew_point +seed=$seed +skew_blocks=$block +skew_phase=$phase \
          +skew_gaps=$gaps > "$log" 2>&1 &
        while [ "$(jobs -r | wc -l)" -ge $jobs ]; do sleep 0.2; done
      done
    done
  done
done
wait

# outcome by events: bit 0 skew alarm, bit 2 realignment, which only a deskew overflow causes here
cat "$out"/runs/*.log | awk '
  /^skew point:/ {
    for (i = 1; i <= NF; i++) {
      if ($i == "gaps") gaps = $(i + 1)
      if ($i == "skew") skew = $(i + 1)
      if ($i == "aligned") aligned = $(i + 1)
      if ($i == "events") events = $(i + 1)
    }
    key = sprintf("%4d %d", int(skew + 0.5), gaps)
    runs[key]++
    if (substr(events, 6, 1) == "1") overflow[key]++
    else if (aligned == 1 && substr(events, 8, 1) == "0") clean[key]++
    else if (aligned == 1) late[key]++
    else never[key]++
    seen++
  }
  END {
    print "skew  gaps  runs  aligned  aligned after alarm  never aligned  realigned"
    for (key in runs) {
      split(key, part, " ")
      printf "%4d  %4d  %4d  %7d  %19d  %13d  %9d\n", part[1], part[2], runs[key], clean[key], late[key], never[key], overflow[key]
    }
    if (seen == 0) exit 1
  }' | sort -n -k1 -k2
total=$(ls "$out"/runs/*.log | wc -l)
found=$(grep -l "^skew point:" "$out"/runs/*.log | wc -l)
echo "$found of $total runs reported"
test "$found" -eq "$total"
