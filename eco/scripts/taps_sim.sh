#!/bin/bash
# Patched bench at another feedforward size
#
#   eco/scripts/taps_sim.sh FF_TAPS
#
# make eco-taps-sim FF_TAPS=N runs it from the project's root, after make
# eco-sources.
set -euo pipefail
taps=$1
src=build/sdeq_eco/src
root=build/sdeq_eco/taps$taps
[ -f "$src/design.json" ] || { echo "taps_sim: run make eco-sources first" >&2; exit 1; }

# write every case of the patched model at this size
rm -rf "$root"
mkdir -p "$root/$src/tests/cases" "$root/rtl"
echo "taps_sim: cases at FF_TAPS $taps in $root/$src/tests/cases"
python3 -B "$src/model/gen_cases.py" --ff-taps "$taps" --out "$root/$src/tests/cases" > "$root/cases.log"

# The bench instantiates sdeq at its default size, so the copy of the RTL
# takes this size as its default.
cp "$src"/rtl/*.v "$root/rtl/"
sed -i -E "s/^(    parameter FF_TAPS = )4$/\1$taps/" "$root/rtl/sdeq.v"
grep -q "^    parameter FF_TAPS = $taps$" "$root/rtl/sdeq.v" || { echo "taps_sim: no FF_TAPS default in sdeq.v" >&2; exit 1; }

# build the bench
echo "taps_sim: building the bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module sdeq_tb \
  -j 2 --Mdir "$root/obj" "$src/tb/sdeq_tb.v" "$root"/rtl/*.v sim/*.v > "$root/build.log" 2>&1

# play the bench's runs from the copy's root, where the bench finds the cases
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$src/design.json")
failed=0
while read -r plusargs; do
  name=${plusargs%% *}
  name=${name#+test=}
  # shellcheck disable=SC2086
  (cd "$root" && ./obj/Vsdeq_tb $plusargs +period_ns=1.111 > "$name.log" 2>&1) || true
  if [ "$(grep -v '^- ' "$root/$name.log" | tail -1)" = "BENCH PASS" ]; then
    echo "taps_sim: $name passed: $(grep "sdeq_tb: $name:" "$root/$name.log" | tail -1)"
  else
    echo "taps_sim: $name FAILED: $(grep -m 3 'ERROR' "$root/$name.log" | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
done <<< "$runs"
echo "taps_sim: FF_TAPS $taps, $failed of $(wc -l <<< "$runs") runs failed"
[ "$failed" -eq 0 ]
