#!/bin/sh
# Search testbench against road_search, on a copy of search_core that
# instantiates it. Fails on a failing, silent or crashing run, and when the
# corrupted expectation passes.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lean/tb}
FULL=${FULL:-40}
cd "$ROOT" || exit 1
mkdir -p "$BUILD" || exit 1

sed 's/road_finder/road_search/g' rtl/engine/search_core.sv > "$BUILD/search_core.sv" || exit 1

python3 tb/engine/lean/search_cases.py --out "$BUILD/search.vec" --events 8 --full "$FULL" > "$BUILD/cases.log" || exit 1
python3 tb/engine/lean/search_cases.py --out "$BUILD/search_corrupt.vec" --events 3 --corrupt 2 > /dev/null || exit 1

verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert --Mdir "$BUILD/obj" --top-module tb_search \
  rtl/tsf_pkg.sv rtl/generated/tsf_tables_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/store_ebr.sv \
  rtl/engine/pattern_store.sv rtl/engine/layer2_list.sv rtl/engine/binner.sv rtl/engine/band_projection.sv \
  rtl/engine/road_search.sv "$BUILD/search_core.sv" tb/engine/lean/tb_search.sv > "$BUILD/verilator.log" 2>&1 \
  || { tail -20 "$BUILD/verilator.log"; exit 1; }

status=0
for stall in 0 20; do
  "$BUILD/obj/Vtb_search" +vectors="$BUILD/search.vec" +stall=$stall +verilator+error+limit+1000 \
    > "$BUILD/search_stall$stall.log" 2>&1 || status=1
  grep -q "^PASS" "$BUILD/search_stall$stall.log" || status=1
  grep -h "PASS\|FAIL\|Error\|budget" "$BUILD/search_stall$stall.log" | head -20
done

if "$BUILD/obj/Vtb_search" +vectors="$BUILD/search_corrupt.vec" +verilator+error+limit+1000 \
    > "$BUILD/search_corrupt.log" 2>&1; then
  echo "lean tb: the corrupted expectation passed"; status=1
elif ! grep -q "event 2 match 2" "$BUILD/search_corrupt.log"; then
  echo "lean tb: the corrupted run failed without naming event 2"; status=1
else
  echo "lean tb: the corrupted expectation failed as it should"
fi
# The extraction check must catch a work register that never runs out.
sed 's/work_single <= one_bit(work \& ~work_low);/work_single <= 1'"'"'b0;/' rtl/engine/road_search.sv > "$BUILD/road_search_mutant.sv"
if cmp -s rtl/engine/road_search.sv "$BUILD/road_search_mutant.sv"; then
  echo "lean tb: the extraction mutant did not apply"; status=1
else
  verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert --Mdir "$BUILD/mutant" --top-module tb_search \
    rtl/tsf_pkg.sv rtl/generated/tsf_tables_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/store_ebr.sv \
    rtl/engine/pattern_store.sv rtl/engine/layer2_list.sv rtl/engine/binner.sv rtl/engine/band_projection.sv \
    "$BUILD/road_search_mutant.sv" "$BUILD/search_core.sv" tb/engine/lean/tb_search.sv > "$BUILD/verilator_mutant.log" 2>&1 \
    || { tail -20 "$BUILD/verilator_mutant.log"; exit 1; }
  "$BUILD/mutant/Vtb_search" +vectors="$BUILD/search_corrupt.vec" +verilator+error+limit+1000 > "$BUILD/search_mutant.log" 2>&1
  if grep -q "match count and extraction disagree" "$BUILD/search_mutant.log"; then
    echo "lean tb: the extraction mutant was caught"
  else
    echo "lean tb: the extraction mutant was not caught"; status=1
  fi
fi
exit $status
