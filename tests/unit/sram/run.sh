#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/unit_shell
mkdir -p "$OUT"

SOURCES="$ROOT/tests/unit/sram/tb_sram.v $ROOT/tests/unit/sram/sram_exercise.v
  $ROOT/rtl/common/sram_256x128.v $ROOT/rtl/common/sram_128x64.v
  $ROOT/rtl/models/fakeram_256x128.v $ROOT/rtl/models/fakeram7_128x64.v"

iverilog -g2005 -Wall -Wno-timescale -o "$OUT/sram_icarus" $SOURCES
vvp -n "$OUT/sram_icarus" > "$OUT/sram_icarus.log"
tail -2 "$OUT/sram_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram \
  -Mdir "$OUT/sram_verilator" -j 4 $SOURCES > "$OUT/sram_verilator_build.log" 2>&1
"$OUT/sram_verilator/Vtb_sram" > "$OUT/sram_verilator.log"
grep -E "errors|PASS|FAIL" "$OUT/sram_verilator.log"

grep -q "^PASS" "$OUT/sram_icarus.log"
grep -q "^PASS" "$OUT/sram_verilator.log"
