#!/bin/sh
# Store and pointer unit benches

set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/store}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT="$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
RTL="rtl/rx_framer.sv rtl/vt_pointer_interp.sv rtl/vt_pointer_gen.sv rtl/elastic_store.sv
     rtl/store_arbiter.sv rtl/store_bank.sv rtl/sram_2p_1024x32.sv rtl/mbist_engine.sv"
mkdir -p "$BUILD_DIR"

# Build and run one bench
run_bench() {
    name=$1
    echo "== $name"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -j 4 --top-module "$name" \
        -Mdir "$BUILD_DIR/$name" -o "$name" \
        $RTL "tests/unit/store/$name.sv" $KIT > "$BUILD_DIR/$name.build.log" 2>&1 \
        || { tail -30 "$BUILD_DIR/$name.build.log"; exit 1; }
    "$BUILD_DIR/$name/$name" | tee "$BUILD_DIR/$name.log"
    grep -q "^PASS" "$BUILD_DIR/$name.log"
}

if [ $# -gt 0 ]; then
    for name in "$@"; do
        run_bench "$name"
    done
    exit 0
fi

run_bench rx_framer_tb
run_bench vt_pointer_interp_tb
run_bench elastic_store_tb
run_bench vt_pointer_gen_tb
run_bench store_path_tb
