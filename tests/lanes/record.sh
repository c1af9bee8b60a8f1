#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# record.sh : tile pin recordings from the four-tile testbench
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=${1:?usage: tests/lanes/record.sh OUTPUT_FOLDER}
WORK=${WORK:-build/lanes.work}
THREADS=${THREADS:-4}

fail() {
    echo "FAIL record: $*"
    exit 1
}

# Runs of the four-tile bench, and the recordings that the replay runs of
# the design file name (+test=RUN +tile=K)
TESTS="drains edges dense random reset workload"
KEEP=$(python3 -c '
import json, re
for plusargs in json.load(open("designs/jet_tile.json"))["bench"]["plusargs"]:
    run = re.fullmatch(r"\+test=(\w+) \+tile=([0-3])", plusargs)
    print(f"{run[1]}_tile{run[2]}")
') || fail "cannot read the replay runs of designs/jet_tile.json"

# The power run of signoff/jet_tile.toml
KEEP="$KEEP workload_tile1"

command -v verilator >/dev/null || fail "verilator is not installed"

rm -rf "$WORK"
mkdir -p "$WORK" "$OUT"

# Tile RTL as the design file lists it, the clock gate cell model, the
# four-tile bench and the recorder
rtl_files=$(python3 -c '
import json
print(" ".join(json.load(open("designs/jet_tile.json"))["files"]))
') || fail "cannot read designs/jet_tile.json"

if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module record_tb -Mdir "$WORK/obj" -o record \
        $rtl_files tests/scan/clock_gate_cell.v tb/jet_tile_tb.v tests/lanes/record_tb.v \
        > "$WORK/build.log" 2>&1; then
    tail -n 20 "$WORK/build.log"
    fail "verilator did not build the recorder (log $WORK/build.log)"
fi

# A run is kept only when the four-tile bench passed it
for test in $TESTS; do
    mkdir -p "$WORK/$test"
    "$WORK/obj/record" +test="$test" +record="$WORK/$test" +period_ns=7.142 > "$WORK/$test.log" 2>&1 \
        || fail "run $test ended with an error (log $WORK/$test.log)"
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$WORK/$test.log" | tail -n 1 || true)
    [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$WORK/$test.log" || fail "run $test did not pass the four-tile bench (log $WORK/$test.log)"
    echo "$test: $(grep -E "^test $test:" "$WORK/$test.log")"
done

rm -f "$OUT"/*_tile[0-3].hex
for name in $KEEP; do
    test=${name%_tile*}
    [ -s "$WORK/$test/$name.hex" ] || fail "no recording $name"
    cp "$WORK/$test/$name.hex" "$OUT/$name.hex"
done
echo "RECORD PASS: $(echo $KEEP | wc -w) recordings in $OUT"
