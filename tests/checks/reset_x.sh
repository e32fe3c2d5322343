#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation of the synthesized netlist
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
checks="$root/tests/checks"
netlist="$(realpath -m "${1:?usage: reset_x.sh NETLIST.v OUT_DIR}")"
out="$(realpath -m "${2:?usage: reset_x.sh NETLIST.v OUT_DIR}")"
orders=(together core_first axi_first)

fail() {
    echo "check reset_x        FAIL  $*"
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Build
# ============================================================================
env OUTPUT="$out/cells.v" timeout 300 yosys -q -l "$out/cells.log" -c "$checks/cell_library.tcl" >/dev/null 2>&1 \
    || fail "cell models from Liberty failed, see $out/cells.log"
timeout 1200 iverilog -g2012 -o "$out/reset.vvp" -s reset_x_tb "$checks/reset_x_tb.sv" "$netlist" \
    "$out/cells.v" "$checks/clock_gate_cells.v" "$root"/tb/models/*.sv >"$out/compile.log" 2>&1 \
    || fail "iverilog failed, see $out/compile.log"

# ============================================================================
# Runs
# ============================================================================
# Every one-bit output of the RTL top must be among those that the bench
# checks.
outputs=$(grep -E '^\s*output\s+logic\s+[a-z_]+\s*,?\s*$' "$root/rtl/ancud_ce.sv" | awk '{print $3}' | tr -d ',')
[ -n "$outputs" ] || fail "no one-bit outputs found in rtl/ancud_ce.sv"
failures=()
for order in "${orders[@]}"; do
    log="$out/$order.log"
    timeout 600 vvp -n "$out/reset.vvp" +order="$order" >"$log" 2>&1
    status=$?
    for name in $outputs; do
        grep -qx "checked $name" "$log" || failures+=("$order: $name not checked")
    done
    result=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -1)
    grep -E '^cycle |^note' "$log" | head -8
    if [ $status -ne 0 ] || grep -qE 'ERROR|Error' "$log" || [[ "$result" != "RESET X PASS"* ]]; then
        failures+=("${result:-$order: no result (exit $status)}")
    fi
done

count=$(echo "$outputs" | wc -w)
if [ ${#failures[@]} -ne 0 ]; then
    fail "$(printf '%s; ' "${failures[@]}")see $out"
fi
echo "check reset_x        PASS  $count one-bit outputs known in each of 32 cycles after rst_n (4 cycles) and" \
     "axi_rst_n (6 cycles) in ${#orders[@]} orders from unknown flops; Icarus on $netlist"
