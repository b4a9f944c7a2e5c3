#!/usr/bin/env bash
set -euo pipefail

# --fault noreset|xinput runs a broken variant that must fail
fault=none
if [[ ${1:-} == --fault ]]; then
    fault=${2:-}
    [[ $fault == noreset || $fault == xinput ]] || { echo "usage: $0 [--fault noreset|xinput] [build]"; exit 2; }
    shift 2
fi
build=${1:-build/mosaicker/four-state}

cd "$(dirname "$0")/.."

fail() {
    echo "four-state: FAIL, $*"
    exit 1
}

# tools and models
for tool in python3 yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
macro=RM_IHPSG13_1P_512x64_c2_bm_bist
liberty=("$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$platform/lib/${macro}_typ_1p20V_25C.lib")
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/$macro.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
# DESIGN_JSON names the revision's design file (eco/design_lm.json for the
# final revision); its bench defines are passed to the elaboration
design_json=${DESIGN_JSON:-design.json}
for file in "${liberty[@]}" "${models[@]}" "$design_json" tb/four_state_tb.sv; do
    [[ -f $file ]] || fail "$file not found"
done

mkdir -p "$build"
read -r -a rtl <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")"
read -r -a defines <<< "$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design_json")"

# Icarus cannot parse the RTL itself (packed array parameters and named
# assignment patterns), so Yosys elaborates it first. Only proc runs, whose
# constant folding keeps x, so no unknown is optimized away.
TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "
    read_liberty -lib ${liberty[*]}
    read_slang --top mosaicker ${defines[*]} ${rtl[*]}
    hierarchy -check -top mosaicker
    proc
    simplemap t:\$bwmux
    opt_clean
    write_verilog -noattr $build/mosaicker_rtl.v
" > /dev/null 2>&1 || { tail -n 20 "$build/elaborate.log"; fail "elaboration failed, see $build/elaborate.log"; }

# the cell models draw many "sorry" notes on their specify blocks
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
    tb/four_state_tb.sv "$build/mosaicker_rtl.v" "${models[@]}" > "$build/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -n 20; fail "compilation failed, see $build/compile.log"; }

log=$build/four_state_$fault.log
start=$(date +%s)
status=0
timeout 600 vvp -n "$build/four_state.vvp" "+fault=$fault" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(checking|words|ERROR)' "$log" || true
if [[ $status -ne 0 ]]; then
    fail "vvp ended with status $status after $seconds s, see $log"
fi
grep -q '^FOUR-STATE PASS' "$log" || fail "fault $fault, $(grep -m 1 '^FOUR-STATE' "$log" || echo 'no result line'), see $log"
echo "four-state: PASS, fault $fault, $(grep -m 1 '^FOUR-STATE PASS' "$log" | cut -d: -f2- | sed "s/^ *//"), $seconds s"
