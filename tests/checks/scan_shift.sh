#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : flush of every scan chain on a netlist
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
checks="$root/tests/checks"
source="$(realpath -m "${1:?usage: scan_shift.sh DATABASE.odb|NETLIST.v OUT_DIR}")"
out="$(realpath -m "${2:?usage: scan_shift.sh DATABASE.odb|NETLIST.v OUT_DIR}")"
shift 2

fail() {
    echo "check scan_shift     FAIL  $*"
    exit 1
}

for tool in openroad yosys iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
[ -f "$source" ] || fail "no input $source"
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Netlist and cell models
# ============================================================================
# Taps, fill and decap cells have no function and stay out of the netlist.
netlist="$source"
if [[ "$source" == *.odb ]]; then
    netlist="$out/final.v"
    cat >"$out/write_netlist.tcl" <<EOF
read_db $source
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
EOF
    timeout 600 openroad -no_splash -exit "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 \
        || fail "write_verilog failed, see $out/write_netlist.log"
fi
env OUTPUT="$out/cells.v" timeout 300 yosys -q -l "$out/cells.log" -c "$checks/cell_library.tcl" >/dev/null 2>&1 \
    || fail "cell models from Liberty failed, see $out/cells.log"

# ============================================================================
# Chains
# ============================================================================
# The trace gives each chain's length and inversion parity. Its balance
# verdict belongs to scan_chains and is not judged here.
timeout 600 python3 "$checks/scan_chains.py" "$netlist" --json "$out/chains.json" --hex "$out/chains.hex" \
    >"$out/chains.log" 2>&1
[ "$(grep -cv '^//' "$out/chains.hex" 2>/dev/null)" = 12 ] || fail "chain trace failed, see $out/chains.log"

# ============================================================================
# Simulation
# ============================================================================
timeout 1200 iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb "$checks/scan_shift_tb.sv" "$netlist" \
    "$out/cells.v" "$checks/clock_gate_cells.v" "$root"/tb/models/*.sv >"$out/compile.log" 2>&1 \
    || fail "iverilog failed, see $out/compile.log"
timeout 2400 vvp -n "$out/scan.vvp" +chains="$out/chains.hex" "$@" >"$out/sim.log" 2>&1
status=$?
grep -E '^chain |^mismatch' "$out/sim.log" | head -20

flops=$(grep -oE '^chain +[0-9]+: [0-9]+' "$out/sim.log" | awk '{sum += $3} END {print sum + 0}')
result=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || grep -qE 'ERROR|Error' "$out/sim.log" || [[ "$result" != "SCAN SHIFT PASS"* ]]; then
    fail "${result:-no result (exit $status)}, see $out/sim.log"
fi
echo "check scan_shift     PASS  ${result#SCAN SHIFT PASS: }, $flops flops; Icarus on the netlist of $source"
