#!/bin/sh
# Lane unit benches

set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/lane}
SELECTED="$*"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
RTL="rtl/clock_gate.sv rtl/desync_lane.sv rtl/destuffer.sv rtl/destuffer_channel.sv rtl/lane_store_requester.sv rtl/ds1_out.sv rtl/mbist_engine.sv rtl/sram_2p_256x32.sv rtl/sram_2p_1024x32.sv"
BENCHES="tests/unit/lane/desync_lane_tb.sv tests/unit/lane/mbist_engine_tb.sv"
mkdir -p "$BUILD_DIR"

# Check whether a bench was asked for, or none was named
selected() {
    [ -z "$SELECTED" ] && return 0
    case " $SELECTED " in
        *" $1 "*) return 0 ;;
    esac
    return 1
}

# Build one bench
build_bench() {
    name=$1
    shift
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -DFUNCTIONAL -j 4 --top-module "$@" \
        -Mdir "$BUILD_DIR/$name" -o "$name" \
        $RTL $BENCHES $KIT > "$BUILD_DIR/$name.build.log" 2>&1 \
        || { tail -30 "$BUILD_DIR/$name.build.log"; exit 1; }
}

# Run a built bench with plusargs under a log name
run_built() {
    name=$1
    log=$2
    shift 2
    "$BUILD_DIR/$name/$name" "$@" > "$BUILD_DIR/$log.log" 2>&1 || true
    grep -v " mode .* -> " "$BUILD_DIR/$log.log" | grep -v "^- "
    grep -q "^PASS" "$BUILD_DIR/$log.log"
}

# Build and run one bench
run_bench() {
    name=$1
    shift
    selected "$name" || return 0
    echo "== $name $*"
    build_bench "$name" "$@"
    run_built "$name" "$name"
}

# Run the preset alone at every window from 12 to 24
sweep_windows() {
    selected lane_preset || return 0
    echo "== lane_preset, W from 12 to 24"
    build_bench lane_preset desync_lane_tb -GSCENARIO=1
    for window in 12 13 14 15 16 17 18 19 20 21 22 23 24; do
        cycles=$(( (2 << window) + 90000 ))
        echo "-- W=$window, $cycles cycles"
        run_built lane_preset "lane_preset_w$window" +window=$window +cycles=$cycles
    done
}

run_bench engine_context mbist_engine_tb -GADDR_BITS=8
run_bench engine_bank mbist_engine_tb -GADDR_BITS=10
run_bench lane_tracking desync_lane_tb
run_bench lane_ten_slots desync_lane_tb -GLANES=3
run_bench lane_six_lanes desync_lane_tb -GLANES=6
run_bench lane_gains desync_lane_tb -GSCENARIO=2 -GWINDOW=13 -GKP=12 -GKI=9 -GRUN_CYCLES=300000
sweep_windows
echo "all selected lane benches passed"
