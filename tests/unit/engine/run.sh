#!/bin/sh
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_engine}
LANES=${LANES:-2}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
HERE=$ROOT/tests/unit/engine
VECTORS=$OUT/vectors

mkdir -p "$OUT"
CASES=$(python3 "$HERE/engine_vectors.py" generate "$VECTORS")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mac_lane -Mdir "$OUT/obj_mac" \
  "$HERE/tb_mac_lane.sv" "$ROOT/rtl/partition/prc_mac_lane.v" > "$OUT/build_mac.log" 2>&1 \
  || { echo "FAIL build of tb_mac_lane, see $OUT/build_mac.log"; exit 1; }
"$OUT/obj_mac/Vtb_mac_lane" +dir="$VECTORS" > "$OUT/sim_mac.log"
STATUS=0
if grep -q FAIL "$OUT/sim_mac.log"; then
  STATUS=1
fi
python3 "$HERE/engine_vectors.py" check "$VECTORS" mac || STATUS=1

# Icarus (SIM=icarus) runs the same cases four-state.
if [ "${SIM:-verilator}" = icarus ]; then
  mkdir -p "$OUT/icarus_$LANES"
  iverilog -g2012 -Wno-timescale -P tb_engine.LANES="$LANES" -s tb_engine -o "$OUT/icarus_$LANES/sim" \
    -y "$ROOT/rtl/partition" -y "$ROOT/rtl/common" -y "$ROOT/rtl/models" -l "$CELLS" \
    "$HERE/tb_engine.sv" > "$OUT/build_engine_$LANES.log" 2>&1
  test -f "$OUT/icarus_$LANES/sim" || { echo "FAIL build of tb_engine, see $OUT/build_engine_$LANES.log"; exit 1; }
  SIMULATE="vvp -n $OUT/icarus_$LANES/sim"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tb_engine -GLANES="$LANES" -Mdir "$OUT/obj_engine_$LANES" \
    -y "$ROOT/rtl/partition" -y "$ROOT/rtl/common" -y "$ROOT/rtl/models" -v "$CELLS" \
    "$HERE/tb_engine.sv" > "$OUT/build_engine_$LANES.log" 2>&1 \
    || { echo "FAIL build of tb_engine, see $OUT/build_engine_$LANES.log"; exit 1; }
  SIMULATE="$OUT/obj_engine_$LANES/Vtb_engine"
fi

for CASE in $CASES; do
  echo "== $CASE"
  $SIMULATE +dir="$VECTORS/$CASE" > "$VECTORS/$CASE/sim_$LANES.log"
  grep -v "^- " "$VECTORS/$CASE/sim_$LANES.log"
  if grep -q FAIL "$VECTORS/$CASE/sim_$LANES.log"; then
    STATUS=1
  fi
  python3 "$HERE/engine_vectors.py" check "$VECTORS" "$CASE" || STATUS=1
done
exit $STATUS
