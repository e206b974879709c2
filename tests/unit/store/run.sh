#!/bin/sh
# Store and pointer unit benches

set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/store}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAM="$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
      $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
RTL="rtl/clock_gate.sv rtl/rx_framer.sv rtl/vt_pointer_interp.sv rtl/vt_pointer_gen.sv rtl/elastic_store.sv
     rtl/store_arbiter.sv rtl/store_bank.sv rtl/sram_2p_1024x32.sv rtl/mbist_engine.sv"
BENCHES=${*:-"rx_framer_tb vt_pointer_interp_tb elastic_store_tb vt_pointer_gen_tb store_path_tb"}
failed=""
mkdir -p "$BUILD_DIR"

# Run one bench through the simulator's make include
# The log is printed with at most 10 error lines.
run_bench() {
    name=$1
    log=$BUILD_DIR/$name.log
    echo "== $name"
    [ -f "tests/unit/store/$name.sv" ] || { echo "$name: no such bench"; failed="$failed $name"; return; }
    printf '%s\n' $CELLS $RTL "tests/unit/store/$name.sv" $SRAM > "$BUILD_DIR/$name.f"
    rm -f "$log"
    start=$(date +%s.%N)
    make -s --no-print-directory -f tools/tools.mk -f tools/store.mk store-unit-sim \
        STORE_TOP="$name" STORE_FILES="$BUILD_DIR/$name.f" STORE_LOG="$log"
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    awk '/^ERROR/ && ++errors > 10 { next } { print }' "$log"
    if grep -q "^PASS $name" "$log"; then
        echo "$name: PASS in $seconds s"
    elif grep -q "^FAIL $name" "$log"; then
        echo "$name: FAIL in $seconds s, see $log"
        failed="$failed $name"
    else
        echo "$name: did not finish in $seconds s, see $log"
        failed="$failed $name"
    fi
}

for name in $BENCHES; do
    run_bench "$name"
done

if [ -n "$failed" ]; then
    echo "store benches: FAIL:$failed"
    exit 1
fi
echo "store benches: all passed"
