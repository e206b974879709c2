#!/bin/sh
# Destuffer unit bench

set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/destuffer}
BENCH=tests/unit/lane/destuffer_tb.sv
FIXED=rtl/destuffer.sv
OLD_COMMIT=c44a9f2
mkdir -p "$BUILD_DIR"

# Run the bench on one destuffer source with the given defines into a log
simulate() {
    name=$1
    source=$2
    defines=$3
    for file in "$BENCH" "$source"; do
        [ -f "$file" ] || { echo "destuffer: FAIL: $file is missing"; exit 1; }
    done
    printf '%s\n%s\n' "$BENCH" "$source" > "$BUILD_DIR/$name.f"
    rm -f "$BUILD_DIR/$name.log"
    make -s --no-print-directory -f tools/tools.mk -f tools/destuffer.mk destuffer-unit-sim \
        DESTUFFER_TOP=destuffer_tb DESTUFFER_FILES="$BUILD_DIR/$name.f" \
        DESTUFFER_LOG="$BUILD_DIR/$name.log" DESTUFFER_DEFINES="$defines"
    [ -f "$BUILD_DIR/$name.log" ] || { echo "destuffer: FAIL: $name left no log"; exit 1; }
}

# Tell a finished run by its count line
finished() {
    grep -q '^destuffer_tb: [0-9]* checks, [0-9]* errors' "$BUILD_DIR/$1.log"
}

# The fix must pass
echo "== destuffer: the re-centre rule on $FIXED"
simulate fixed "$FIXED" ""
grep -E '^(ok|ERROR)' "$BUILD_DIR/fixed.log" || true
finished fixed || { tail -20 "$BUILD_DIR/fixed.log"; echo "destuffer: FAIL: the run did not finish"; exit 1; }
grep -q '^PASS destuffer_tb' "$BUILD_DIR/fixed.log" || { echo "destuffer: FAIL: see $BUILD_DIR/fixed.log"; exit 1; }
grep '^destuffer_tb:' "$BUILD_DIR/fixed.log" | tail -1

# Bad input: release 1.2.1's destuffer, which must fail row Q1's case
# It has no passed-V5 state, so the bench leaves those ports off.
echo "== destuffer: bad input, release 1.2.1's destuffer"
git show "$OLD_COMMIT:rtl/destuffer.sv" > "$BUILD_DIR/destuffer_1_2_1.sv" \
    || { echo "destuffer: FAIL: no release 1.2.1 destuffer at $OLD_COMMIT"; exit 1; }
simulate old "$BUILD_DIR/destuffer_1_2_1.sv" NO_PASSED_STATE
finished old || { tail -20 "$BUILD_DIR/old.log"; echo "destuffer: FAIL: the run on 1.2.1 did not finish"; exit 1; }
if grep -q '^PASS' "$BUILD_DIR/old.log"; then
    echo "destuffer: FAIL: the bench passed on release 1.2.1's destuffer"
    exit 1
fi
grep -q '^ERROR fill 270, k = 100:' "$BUILD_DIR/old.log" \
    || { echo "destuffer: FAIL: release 1.2.1 did not fail row Q1's case"; exit 1; }
grep '^ERROR fill 270, k = 100:' "$BUILD_DIR/old.log"
grep '^destuffer_tb:' "$BUILD_DIR/old.log" | tail -1
echo "destuffer: the fix passes, release 1.2.1 fails as it must"
