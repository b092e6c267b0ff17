#!/bin/bash
# The top's delivered functional constraints, read as chip integration reads them: with the
# delivered netlist and timing models in OpenSTA alone, and with no variable of the flow or
# of the sign-off in the environment. The file must load to its end and hold scan_en at 0.
# It prints PASS or FAIL and exits 0 only on PASS.
#
# usage: scripts/handoff_constraints.sh [VIEWS [SDC]]
#   VIEWS  the views folder (build/views), with tcspc_top/ and tcspc_slice/
#   SDC    the constraints read (VIEWS/tcspc_top/tcspc_top.sdc, the delivered copy)
set -u

views=${1:-build/views}
sdc=${2:-$views/tcspc_top/tcspc_top.sdc}

fail() {
    echo "FAIL handoff_constraints: $*"
    exit 1
}

command -v sta >/dev/null || fail "no sta on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
slice=$views/tcspc_slice/tcspc_slice_slow.lib
netlist=$views/tcspc_top/tcspc_top.v
for path in "$cells" "$slice" "$netlist" "$sdc"; do
    [ -f "$path" ] || fail "no $path"
done

script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat >"$script" <<EOF
read_liberty {$(realpath "$cells")}
read_liberty {$(realpath "$slice")}
read_verilog {$(realpath "$netlist")}
link_design tcspc_top
if {[catch {read_sdc {$(realpath "$sdc")}} message]} {
    puts "FAIL handoff_constraints: read_sdc stopped: \$message"
    exit 1
}
puts "handoff_constraints: read_sdc read {$sdc} to its end"
set port [sta::find_pin scan_en]
if {\$port eq "NULL" || \$port eq ""} {
    puts "FAIL handoff_constraints: the netlist has no port scan_en"
    exit 1
}
set value [sta::pin_case_logic_value \$port]
puts "handoff_constraints: scan_en logic value \$value"
if {\$value ne "0"} {
    puts "FAIL handoff_constraints: scan_en is not held at 0"
    exit 1
}
puts "PASS handoff_constraints: {$sdc} loads to its end with {$netlist} and holds scan_en at 0"
EOF

# an empty environment apart from PATH, so that no SIGNOFF_MODE or SCAN_ENABLE_FREE is seen
output=$(env -i PATH="$PATH" timeout 900 sta -no_init -no_splash -exit "$script" 2>&1)
status=$?
echo "$output" | grep -E "handoff_constraints|^Error|^\[ERROR" | head -20
[ $status -eq 0 ] || fail "sta exited with status $status"
grep -q "^PASS handoff_constraints" <<<"$output" || fail "no PASS line from sta"
exit 0
