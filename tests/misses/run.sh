#!/bin/sh
# Listed misses of the chip bench

set -e
cd "$(dirname "$0")/../.."
BUILD_DIR=${BUILD_DIR:-build/misses}
LIST=${LIST:-tests/misses/list}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD_DIR"

# Write the file list: the chip RTL, the kit's models of the cells that it places, and the bench
python3 -c "
import json
design = json.load(open('design.json'))
print('\n'.join(design['files'] + design['bench']['files']))" > "$BUILD_DIR/files.f"
printf '%s\n' "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" >> "$BUILD_DIR/files.f"

# Run each listed case
# A line holds a name, the run's plusargs and the error that the miss must still
# show, separated by bars. A case that passes, or fails without that error, fails
# the script, so that the list stays true. A list with no case passes and says so.
listed=0
wrong=0
while IFS='|' read -r name args expected; do
    case "$name" in ''|'#'*) continue ;; esac
    log="$BUILD_DIR/$name.log"
    echo "miss $name: running $args"
    make -s --no-print-directory -f tools/tools.mk -f tools/bench.mk bench-run \
        BENCH_FILES="$BUILD_DIR/files.f" BENCH_ARGS="$args +period_ns=10" BENCH_LOG="$log" 2> "$log.make" || true
    if tail -n 1 "$log" | grep -q '^BENCH PASS$'; then
        echo "miss $name: FAIL, the run passes, so the miss is gone; take it off the list"
        wrong=$((wrong + 1))
    elif ! grep -q '^BENCH FAIL$' "$log"; then
        echo "miss $name: FAIL, the run did not finish (see $log)"
        wrong=$((wrong + 1))
    elif ! grep -qF "$expected" "$log"; then
        echo "miss $name: FAIL, the run fails, but without: $expected"
        wrong=$((wrong + 1))
    else
        echo "miss $name: listed miss, still failing with: $expected"
        listed=$((listed + 1))
    fi
done < "$LIST"
if [ $((listed + wrong)) -eq 0 ]; then
    echo "listed misses: none, $LIST names no case"
    exit 0
fi
echo "listed misses: $listed still failing as listed, $wrong not as listed"
[ "$wrong" -eq 0 ]
