#!/bin/bash
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit_ritzproj
simulator=${1:-icarus}
shift || true
lanes=${*:-1 2 3}

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp
python3 "$here/gen_vectors.py" "$out"

rtl=$root/rtl/partition
common="$rtl/prc_rsqrt.v $rtl/prc_multiplier.v $rtl/prc_round_clamp.v $rtl/prc_mac_lane.v
  $root/rtl/common/prc_icg.v $root/tests/unit/top/icg_cell.v"
ritz="$rtl/prc_ritz.v $common"
projector="$rtl/prc_projector.v $rtl/prc_output_stage.v $rtl/prc_wfile.v $common
  $root/rtl/common/sram_128x64.v $root/rtl/common/sram_256x128.v
  $root/rtl/models/fakeram7_128x64.v $root/rtl/models/fakeram_256x128.v"

build() {
    local top=$1
    local name=$2
    local lanes_value=$3
    shift 3
    local verilator_parameter=""
    local icarus_parameter=""
    if [ "$lanes_value" != none ]; then
        verilator_parameter="-GLANES=$lanes_value"
        icarus_parameter="-P$top.LANES=$lanes_value"
    fi
    if [ "$simulator" = verilator ]; then
        rm -rf "$out/obj_$name"
        verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-STMTDLY --top-module "$top" \
            $verilator_parameter -Mdir "$out/obj_$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1 || true
        echo "$out/obj_$name/$name"
    else
        iverilog -g2005 -s "$top" $icarus_parameter -o "$out/$name.vvp" "$@" >&2 || true
        echo "vvp -n $out/$name.vvp"
    fi
}

cd "$out"
status=0

command=$(build tb_rsqrt rsqrt none "$here/tb_rsqrt.v" $common)
$command | tee rsqrt.log | grep -E "PASS|FAIL|latency"
grep -q PASS rsqrt.log || status=1

for lane_count in $lanes; do
    command=$(build tb_ritz "ritz_$lane_count" "$lane_count" "$here/tb_ritz.v" $ritz)
    $command > "ritz_$lane_count.log"
    grep -E "PASS|FAIL|worst" "ritz_$lane_count.log"
    grep -q PASS "ritz_$lane_count.log" || status=1

    command=$(build tb_projector "projector_$lane_count" "$lane_count" "$here/tb_projector.v" $projector)
    $command > "projector_$lane_count.log"
    grep -E "PASS|FAIL|K 8 kept 1 layers 8" "projector_$lane_count.log" | sort -u
    grep -q PASS "projector_$lane_count.log" || status=1
done

exit $status
