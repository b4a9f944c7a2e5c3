#!/usr/bin/env bash
set -euo pipefail

# --fault breaks chains 1 to 6 of the given netlist and chain file, each in
# its own way, and runs the check on the result, which must fail
fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
if [[ $# -ne 3 ]]; then
    echo "usage: $0 [--fault] NETLIST CHAIN_FILE BUILD"
    exit 2
fi
netlist=$1
chains=$2
build=$3
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

# tools and models
for tool in python3 yosys iverilog vvp timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
macro=RM_IHPSG13_1P_512x64_c2_bm_bist
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cells=$kit/sg13g2_stdcell/verilog
srams=("$kit/sg13g2_sram/verilog/$macro.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$netlist" "$chains" "$liberty" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${srams[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done
mkdir -p "$build"

if [[ $fault -eq 1 ]]; then
    python3 "$root/scripts/break_scan.py" "$netlist" "$chains" "$build/fault" || fail "the broken netlist was not built"
    netlist=$build/fault/mosaicker.v
    chains=$build/fault/scan_chains.txt
    build=$build/fault
fi

python3 "$root/scripts/scan_chains.py" "$netlist" "$chains" "$build"

# Cell models come from the Liberty functions, whose flops update with
# nonblocking assignments. The kit's own models change Q in the same step as
# the clock, so a flop behind a deeper branch of the clock tree takes its
# predecessor's new value: on a clock-tree netlist they lost up to 13 bits
# in a chain.
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "
    read_liberty -ignore_miss_func $liberty
    write_verilog -noattr $build/cells.v
" > /dev/null 2>&1 || fail "no cell models from $liberty, see $build/cells.log"

# Liberty has no function for the clock gate, so the kit's model is used
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/clock_gate_cell.v"
[[ -s $build/clock_gate_cell.v ]] || fail "sg13g2_slgcp_1 not found in $cells/sg13g2_stdcell.v"

log=$build/scan_shift.log
rm -f "$build/scan_shift.vvp" "$log"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
    "$root/tb/scan_shift_tb.sv" "$netlist" "$build/cells.v" "$build/clock_gate_cell.v" "$cells/sg13g2_udp.v" \
    "${srams[@]}" > "$build/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -n 20; fail "compilation failed, see $build/compile.log"; }
compiled=$(date +%s)

status=0
mapfile -t plusargs < "$build/plusargs"
timeout 1800 vvp -n "$build/scan_shift.vvp" "${plusargs[@]}" > "$log" 2>&1 || status=$?
finished=$(date +%s)

grep -E '^chain ' "$log" || true
times="compile $((compiled - start)) s, shift $((finished - compiled)) s"
if [[ $status -ne 0 ]]; then
    fail "vvp ended with status $status ($times), see $log"
fi
grep -q '^SCAN-SHIFT PASS' "$log" || fail "$(grep -m 1 '^SCAN-SHIFT' "$log" || echo 'no result line'), $times, see $log"
echo "scan-shift: PASS, $(grep -m 1 '^SCAN-SHIFT PASS' "$log" | cut -d: -f2- | sed 's/^ *//'), $times"
