#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
ENGINE=${ENGINE:-real}
OUT=${OUT:-$ROOT/build/unit_partition/$ENGINE}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

SHELL_FILES="precoder_partition prc_input_link prc_ingress prc_snapshot_register prc_frame_queue prc_scheduler prc_egress"

# The stand-in engine is a local file outside the repository, used only when asked for.
if [ "$ENGINE" = standin ]; then
  ENGINE_FILES=${STANDIN:-$ROOT/build/unit_partition/standin/prc_engine.v}
  test -f "$ENGINE_FILES" || { echo "FAIL no stand-in engine at $ENGINE_FILES"; exit 1; }
  PARTITION_FILES=""
  for name in $SHELL_FILES; do
    PARTITION_FILES="$PARTITION_FILES $ROOT/rtl/partition/$name.v"
  done
  CHECK_FLAGS=--standin
else
  ENGINE_FILES=""
  PARTITION_FILES=$(ls "$ROOT"/rtl/partition/*.v)
  CHECK_FLAGS=""
fi

iverilog -g2005 -Wall -Wno-timescale -o "$OUT/sim" \
  "$ROOT/tests/unit/partition/tb_partition.v" \
  $PARTITION_FILES $ENGINE_FILES \
  "$ROOT"/rtl/common/*.v "$ROOT"/rtl/models/*.v \
  -l "$CELLS" 2>&1 | grep -v "sorry: ifnone" || true
test -f "$OUT/sim"

# Two seeds by default, any others by argument, for example run.sh 1 2 3 4 5 6 7 8.
SEEDS=${*:-"1 2"}
status=0
cover="0 0 0 0 0"
for seed in $SEEDS; do
  result=pass
  dir=$OUT/seed_$seed
  mkdir -p "$dir"
  burst=""
  ready=70
  case $seed in
    *[02468]) burst=--burst; ready=95 ;;
  esac
  frames=$(python3 "$ROOT/tests/unit/partition/partition_case.py" generate --dir "$dir" --seed "$seed" $burst)
  cd "$dir"
  vvp -n "$OUT/sim" +seed="$seed" +ready=$ready +frames="$frames" > sim.log
  cd "$ROOT"
  grep -E "^ERROR|^FRAMES|^COVER" "$dir/sim.log" || true
  if grep -q "^ERROR" "$dir/sim.log" || ! grep -q "ERRORS 0" "$dir/sim.log"; then
    result=FAIL
  fi
  if ! python3 "$ROOT/tests/unit/partition/partition_case.py" check --dir "$dir" $CHECK_FLAGS; then
    result=FAIL
  fi
  cover=$(echo "$cover $(grep "^COVER" "$dir/sim.log" | cut -d" " -f2-)" | awk '{print $1+$6, $2+$7, $3+$8, $4+$9, $5+$10}')
  echo "seed $seed: $result"
  [ $result = pass ] || status=1
done

# Contention that the seeds must reach together: engine and ingress, engine and egress,
# egress and ingress on one bank, a third frame of a PRG, a window end behind a snapshot.
echo "contention cycles: $cover"
for count in $cover; do
  [ "$count" -gt 0 ] || { echo "FAIL a contention case was never reached"; status=1; }
done
exit $status
