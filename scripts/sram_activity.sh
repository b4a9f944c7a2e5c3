#!/usr/bin/env bash
set -euo pipefail

# usage: sram_activity.sh [--rtl DIR] [build]; --rtl runs a copy of rtl/
rtl_dir=rtl
if [[ ${1:-} == --rtl ]]; then
    rtl_dir=$(realpath "${2:?usage: $0 [--rtl DIR] [build]}")
    shift 2
fi
build=$(realpath -m "${1:-build/mosaicker/sram-activity}")

cd "$(dirname "$0")/.."

fail() {
    echo "sram-activity: FAIL, $*"
    exit 1
}

for tool in python3 verilator timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
macro=RM_IHPSG13_1P_512x64_c2_bm_bist
models=("$kit/sg13g2_sram/verilog/$macro.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
# DESIGN_JSON names the revision's design file (eco/design_lm.json for the
# final revision), whose bench files, defines and runs are taken
design_json=${DESIGN_JSON:-design.json}
for file in "${models[@]}" "$design_json" tb/sram_activity_tb.sv; do
    [[ -f $file ]] || fail "$file not found"
done

mkdir -p "$build"
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) for f in json.load(open('$design_json'))['files']))")"
read -r -a bench <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")"
read -r -a defines <<< "$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design_json")"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL "${defines[@]}" -j 8 --top-module sram_activity_tb --Mdir "$build/obj" -o activity \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" tb/sram_activity_tb.sv > "$build/compile.log" 2>&1 \
    || { grep -m 20 -i error "$build/compile.log"; fail "compilation failed, see $build/compile.log"; }

failed=0
for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' ' ',')
    log=$build/$name.log
    read -r -a args <<< "$run"
    status=0
    timeout 300 "$build/obj/activity" "${args[@]}" +period_ns=8.695 > "$log" 2>&1 || status=$?
    grep '^ERROR' "$log" | head -n 3 || true
    if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^SRAM ACTIVITY PASS' "$log"; then
        echo "run $name: FAIL, status $status, $(grep -m 1 '^SRAM ACTIVITY' "$log" || echo 'no activity result'), see $log"
        failed=$((failed + 1))
    else
        echo "run $name: PASS, $(grep -m 1 '^sram activity:' "$log" | cut -d: -f2- | sed 's/^ *//')"
    fi
done
[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs"
echo "sram-activity: PASS, ${#runs[@]} runs"
