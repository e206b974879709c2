#!/bin/sh
# Reset unit benches

set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/reset}
SEEDS=${SEEDS:-"1 2 3 4"}
SELECTED="$*"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
MACROS="$KIT/sg13g2_io/verilog/sg13g2_io.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
BUS_RTL="rtl/sync_2ff.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/test_ctrl.sv rtl/rx_bus_if.sv rtl/tx_bus_if.sv"
BUS_PART="test_ctrl rx_bus_if tx_bus_if"
passed=0
failed=0
missed=0
MISSES=tests/unit/reset/misses
mkdir -p "$BUILD_DIR"

# Check whether a bench was asked for, or none was named
selected() {
    [ -z "$SELECTED" ] && return 0
    case " $SELECTED " in
        *" $1 "*) return 0 ;;
    esac
    return 1
}

# Write a file list
file_list() {
    list=$1
    shift
    printf '%s\n' "$@" > "$list"
}

# Run one bench through the simulator's make include
# Arguments: log, top, file list, start state, modules of that state, plusargs.
simulate() {
    log=$1
    top=$2
    files=$3
    start=$4
    part=$5
    shift 5
    make -s --no-print-directory -f tools/tools.mk -f tools/reset.mk reset-unit-sim \
        RESET_TOP="$top" RESET_FILES="$files" RESET_START="$start" RESET_PART="$part" \
        RESET_ARGS="$*" RESET_LOG="$log" 2> "$log.make" || true
}

# Count a listed miss
# A case in the misses file still runs. Its failure is printed and counted apart,
# and a listed case that passes fails the run, so that the list stays true.
listed() {
    grep -qx "$1" "$MISSES" 2>/dev/null
}

miss() {
    if listed "$1"; then
        missed=$((missed + 1))
        echo "-- MISS (listed in $MISSES): $2"
    else
        result fail "$2"
    fi
}

# Count a result
result() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "-- pass: $2"
    else
        failed=$((failed + 1))
        echo "-- FAIL: $2"
    fi
}

# Bus FIFOs, from four states and from random two-state starts
bus_reset() {
    selected bus_reset || return 0
    echo "== bus_reset: every reset alone and together, in mid-traffic and in each cycle of a transfer"
    files=$BUILD_DIR/bus_reset.f
    file_list "$files" $BUS_RTL $CELLS tests/unit/reset/bus_reset_tb.sv
    for start in x $(for seed in $SEEDS; do echo "random:$seed"; done); do
        log=$BUILD_DIR/bus_reset_$(echo "$start" | tr ':' '_').log
        simulate "$log" bus_reset_tb "$files" "$start" "$BUS_PART"
        grep -E "^(resets|receive|transmit):|ERROR" "$log" | head -8
        if grep -q "^PASS bus_reset_tb" "$log"; then
            result pass "bus_reset from start $start"
        else
            result fail "bus_reset from start $start, see $log"
        fi
    done

    # Bad input: a core-side reset shorter than a bus clock period leaves stale pointers
    echo "== bus_reset bad input: resets of 30 ns"
    log=$BUILD_DIR/bus_reset_short.log
    simulate "$log" bus_reset_tb "$files" x "" +reset_ns=30
    grep "ERROR" "$log" | head -3
    if grep -q "^FAIL bus_reset_tb" "$log"; then
        result pass "bus_reset failed on resets of 30 ns, as it must"
    else
        result fail "bus_reset did not fail on resets of 30 ns, see $log"
    fi
}

# Trace of a start state against the trace from a zero start
same_trace() {
    zero_trace=$(sed -n 's/^TRACE //p' "$1")
    start_trace=$(sed -n 's/^TRACE //p' "$2")
    [ -n "$start_trace" ] && [ "$start_trace" = "$zero_trace" ]
}

first_difference() {
    grep "^WINDOW" "$1" > "$1.windows" || true
    grep "^WINDOW" "$2" > "$2.windows" || true
    diff "$1.windows" "$2.windows" > "$2.diff" || true
    grep -m 1 '^<' "$2.diff" | sed 's/^</zero start:/' || true
    grep -m 1 '^>' "$2.diff" | sed 's/^>/this start:/' || true
}

# Chip from a zero start, four states and random starts
# Argument: the bench name, its log prefix and its extra plusargs
# start_state resets the chip by rst_n; start_state_core stops clk through the pin
# reset, so that the core alone stays in reset for three frame times with both bus
# clocks and the stream running.
chip_start() {
    name=$1
    shift
    selected "$name" || return 0
    echo "== $name: chip reset of 1 us from a start state, traced for 5 ms $*"
    files=$BUILD_DIR/start_state.f
    rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    file_list "$files" $rtl $CELLS $MACROS tests/unit/reset/start_state_tb.sv
    args="+case=tests/cases/workload +run_ns=5000000 $*"
    reference=$BUILD_DIR/${name}_zero.log
    simulate "$reference" start_state_tb "$files" 0 flatiron_vtm $args +start=0
    grep -E "^(TRACE|PASS|FAIL)|ERROR" "$reference" | head -4
    if grep -q "^PASS start_state_tb" "$reference"; then
        result pass "$name from a zero start"
    else
        result fail "$name from a zero start, see $reference"
    fi

    for start in x $(for seed in $SEEDS; do echo "random:$seed"; done); do
        log=$BUILD_DIR/${name}_$(echo "$start" | tr ':' '_').log
        simulate "$log" start_state_tb "$files" "$start" flatiron_vtm $args +start="$start"
        grep -E "^(TRACE|PASS|FAIL)|ERROR" "$log" | head -4
        if ! grep -q "^PASS start_state_tb" "$log"; then
            result fail "$name from start $start, see $log"
        elif ! same_trace "$reference" "$log"; then
            first_difference "$reference" "$log"
            miss "$name $start" "$name from start $start: the pins differ from the zero start"
        elif listed "$name $start"; then
            result fail "$name from start $start is listed as a miss but has the pins of the zero start"
        else
            result pass "$name from start $start, same pins as from the zero start"
        fi
    done

    # Bad input: no reset, so the random start state runs on
    echo "== $name bad input: rst_n never low"
    log=$BUILD_DIR/${name}_unreset.log
    simulate "$log" start_state_tb "$files" random:1 flatiron_vtm $args +start=random:1 +reset_ns=0
    grep -E "^(TRACE|PASS|FAIL)" "$log" | head -2
    if ! grep -q "^TRACE " "$log" && ! grep -q "^FAIL start_state_tb" "$log"; then
        result fail "$name without a reset did not run to its end, see $log"
    elif grep -q "^PASS start_state_tb" "$log" && same_trace "$reference" "$log"; then
        result fail "$name without a reset matched the zero start, see $log"
    else
        first_difference "$reference" "$log"
        result pass "$name without a reset differs from the zero start, as it must"
    fi
}

bus_reset
chip_start start_state
chip_start start_state_core +core_alone
echo "reset benches: $passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
