#!/usr/bin/env bash
# Compares two builds of the flow stage by stage: every database, netlist,
# GDS, SPEF, Liberty, LEF, SDC and DEF under the stage folders of each
# revision. Bytes must agree, except a SPEF's *DATE line and a GDS's own
# dates (strmcmp compares the GDS's shapes and cells). A file that is
# missing from either build fails it; so does a build with no stage file.
# usage: scripts/compare_builds.sh BUILD_A BUILD_B
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 BUILD_A BUILD_B"; exit 2; }
a=$1 b=$2
command -v strmcmp > /dev/null || { echo "FAIL strmcmp (KLayout) not found"; exit 1; }
same=0 differ=0
for design in mosaicker mosaicker_lm; do
    for side in "$a" "$b"; do
        [ -d "$side/$design" ] || { echo "FAIL $side/$design missing"; differ=$((differ + 1)); }
    done
    [ -d "$a/$design" ] && [ -d "$b/$design" ] || continue
    files=$( { (cd "$a/$design" && find synth floorplan place cts grt route eco eco2 eco3 eco4 spare_clock final handoff -type f 2>/dev/null || true)
               (cd "$b/$design" && find synth floorplan place cts grt route eco eco2 eco3 eco4 spare_clock final handoff -type f 2>/dev/null || true); } |
             grep -E '\.(odb|v|gds|spef|lib|lef|sdc|def)$' | sort -u || true)
    for file in $files; do
        left=$a/$design/$file right=$b/$design/$file
        if [ ! -f "$left" ] || [ ! -f "$right" ]; then
            echo "FAIL $design/$file in one build only"; differ=$((differ + 1)); continue
        fi
        case $file in
            *.spef) cmp -s <(grep -v '^\*DATE' "$left") <(grep -v '^\*DATE' "$right") && result=same || result=differs ;;
            *.gds) strmcmp "$left" "$right" > /dev/null 2>&1 && result=same || result=differs ;;
            *) cmp -s "$left" "$right" && result=same || result=differs ;;
        esac
        echo "$result $design/$file"
        if [ $result = same ]; then same=$((same + 1)); else differ=$((differ + 1)); fi
    done
done
if [ $same -eq 0 ] || [ $differ -ne 0 ]; then
    echo "FAIL $same files the same, $differ differ or are missing"; exit 1
fi
echo "PASS $same files the same"
