#!/bin/sh
# ============================================================================
# handoff_views.sh : hand-off views read back by their tools
# ============================================================================
# handoff_views.sh DIR [CHECK ...], CHECK one of gds lef liberty netlist
# power_netlist spef_ss spef_ff sdc; all of them by default.

dir=$1
shift
checks=${*:-gds lef liberty netlist power_netlist spef_ss spef_ff sdc}
top=${TOP:-ancud_ce}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
python=${PYTHON_EXE:-python3}
logs=$dir/checks
mkdir -p "$logs"
export PLATFORM_DIR=$platform TOP=$top

# A check passes only with its PASS line, a zero exit and, after the kit's
# own files are read, no warning or error in its log.
judge() {
    name=$1 status=$2 log=$3
    line=$(grep -E "^check +handoff_$name +(PASS|FAIL) " "$log" | tail -1)
    [ -n "$line" ] || line=$(printf "check %-14s FAIL  no verdict (exit %s), see %s" "handoff_$name" "$status" "$log")
    noise=$(awk '/^handoff-check: kit read/ { kit = 1; next } (kit || !seen) && /WARNING|ERROR|Warning|Error/ { print; n++ } END { exit n == 0 }' seen=$(grep -c "^handoff-check: kit read" "$log") "$log" | head -3)
    case "$line" in
        *" PASS "*)
            if [ "$status" -ne 0 ]; then
                line=$(printf "check %-14s FAIL  exit %s after a PASS line" "handoff_$name" "$status")
            elif [ -n "$noise" ]; then
                line=$(printf "check %-14s FAIL  tool messages: %s" "handoff_$name" "$(echo "$noise" | tr '\n' ' ')")
            fi;;
    esac
    echo "$line"
    case "$line" in *" PASS "*) return 0;; *) return 1;; esac
}

failed=0
for check in $checks; do
    log=$logs/$check.log
    case $check in
        gds)
            timeout 900 "$python" tests/checks/handoff_gds.py "$dir/$top.gds" "$top" > "$log" 2>&1;;
        lef)
            env TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" LEF="$dir/$top.lef" NETLIST="$dir/$top.v" \
                timeout 600 openroad -python -exit tests/checks/handoff_lef.py > "$log" 2>&1;;
        liberty)
            env TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" LEF="$dir/$top.lef" \
                LIBERTY="$(ls "$dir"/${top}_*.lib 2>/dev/null | tr '\n' ' ')" \
                timeout 600 openroad -no_splash -exit tests/checks/handoff_liberty.tcl > "$log" 2>&1;;
        netlist)
            env CHECK=netlist CORNER=ss NETLIST="$dir/$top.v" \
                timeout 900 sta -no_splash -exit tests/checks/handoff_netlist.tcl > "$log" 2>&1;;
        power_netlist)
            env NETLIST="$dir/$top.pg.v" \
                timeout 900 openroad -no_splash -exit tests/checks/handoff_power_netlist.tcl > "$log" 2>&1;;
        spef_ss|spef_ff)
            corner=${check#spef_}
            env CHECK=$check CORNER=$corner NETLIST="$dir/$top.v" SPEF="$dir/${top}_$corner.spef" \
                timeout 1800 sta -no_splash -exit tests/checks/handoff_netlist.tcl > "$log" 2>&1;;
        sdc)
            env CHECK=sdc CORNER=ss NETLIST="$dir/$top.v" \
                SDC="$dir/${top}_func.sdc $dir/${top}_mbist.sdc $dir/${top}_scan.sdc" \
                timeout 900 sta -no_splash -exit tests/checks/handoff_netlist.tcl > "$log" 2>&1;;
        *)
            echo "handoff_views: unknown check $check" > "$log"; false;;
    esac
    judge "$check" $? "$log" || failed=1
done
exit $failed
