#!/usr/bin/env bash
# ============================================================================
# run_bist_faults.sh : March C- fault runs on every macro
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BIST_BUILD_DIR:-$root/build/bist}"
threads="${BIST_THREADS:-4}"

# ============================================================================
# Tools and files
# ============================================================================
fail() {
    echo "run_bist_faults: $*" >&2
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v timeout   >/dev/null || fail "timeout not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || fail "missing $cells"

sources=("$root/rtl/ancud_ce_pkg.sv")
for file in "$root"/rtl/*.sv; do
    [ "$file" = "$root/rtl/ancud_ce_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/tb/models/fakeram*.sv "$root/tests/bist/bist_fault_tb.sv" "$cells")

# ============================================================================
# Build
# ============================================================================
# The kit's cell file brings a timescale and specify blocks. The default
# timescale is set here and its specify warnings are dropped. An array whose
# elements sit behind different clock gates, one element in each generate
# branch, reads to Verilator as one signal with several drivers
# (MULTIDRIVEN), though each element has one.
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j "$threads" --top-module bist_fault_tb \
    --timescale 1ps/1ps -Wno-SPECIFYIGN -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Mdir "$build/obj" -o bist_fault_tb "${sources[@]}" \
    >"$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build failed, see $build/build.log"; }
binary="$build/obj/bist_fault_tb"

# ============================================================================
# Fault table
# ============================================================================
# Macro index, wrapper instance of the macro, width, fault address, bit and
# stuck value. Addresses cover both ends of the array and the stuck value
# alternates.
faults=(
    "0  u_hist_a0_s0 128  17   3 1"
    "1  u_hist_a0_s1 128  40  57 0"
    "2  u_hist_a0_s2 128  63 111 1"
    "3  u_hist_a0_s3 128  86  37 0"
    "4  u_hist_a1_s0 128 109  91 1"
    "5  u_hist_a1_s1 128 132  17 0"
    "6  u_hist_a1_s2 128 155  71 1"
    "7  u_hist_a1_s3 128 178 125 0"
    "8  u_hist_a2_s0 128 201  51 1"
    "9  u_hist_a2_s1 128 224 105 0"
    "10 u_hist_a2_s2 128 247  31 1"
    "11 u_hist_a2_s3 128  14  85 0"
    "12 u_hist_a3_s0 128  37 127 1"
    "13 u_hist_a3_s1 128  60  65 0"
    "14 u_hist_a3_s2 128  83 119 1"
    "15 u_hist_a3_s3 128 106   0 0"
    "16 u_coef_b0     64   0  13 1"
    "17 u_coef_b1     64 129  63 0"
    "18 u_coef_b2     64 152  27 1"
    "19 u_coef_b3     64 255  45 0"
    "20 u_eesm_map    32 198   9 1"
    "21 u_bler_map    32 221  31 0"
)

# ============================================================================
# Runs
# ============================================================================
failures=0

run() {
    local name="$1"
    local expect_macro="$2"
    local expect_address="$3"
    shift 3
    local log="$build/$name.log"
    timeout 300 "$binary" +expect_macro="$expect_macro" +expect_addr="$expect_address" "$@" >"$log" 2>&1
    local status=$?
    local injected
    local expected_injections=1
    [ "$expect_macro" -ge 0 ] || expected_injections=0
    injected=$(grep -c '^mem_fault:' "$log")
    local result
    result=$(grep -E '^RESULT MBIST_ADDR|^RUN' "$log" | sed 's/^RESULT //' | paste -sd ';' -)
    if [ $status -eq 0 ] && grep -q '^BIST CHECK PASS' "$log" && [ "$injected" -eq $expected_injections ]; then
        printf '%-12s PASS  %s\n' "$name" "$result"
    else
        printf '%-12s FAIL  exit %d, %d fault(s) injected, see %s\n' "$name" "$status" "$injected" "$log"
        grep -E '^MISMATCH|Fatal|FATAL' "$log" | head -5
        failures=$((failures + 1))
    fi
}

run fault_free -1 0

for line in "${faults[@]}"; do
    read -r macro wrapper width address bit value <<<"$line"
    [ "$bit" -lt "$width" ] || fail "bit $bit outside macro $macro"
    run "macro_$macro" "$macro" "$address" +mem_fault="$wrapper.u_ram:$address:$bit:$value"
done

if [ $failures -ne 0 ]; then
    echo "run_bist_faults: $failures of $((${#faults[@]} + 1)) runs failed"
    exit 1
fi
echo "run_bist_faults: all $((${#faults[@]} + 1)) runs passed"
