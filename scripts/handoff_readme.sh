#!/usr/bin/env bash
# Prints the README of a hand-off folder: scripts/handoff_readme.sh REVISION SOURCE FOLDER
set -euo pipefail
revision=$1
source=$2
folder=$3

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- rtl constraints flow scripts eco Makefile)" ]; then
    commit="$commit with local changes"
fi

describe() {
    local level=$1 name=$2
    case $name in
    *.gds)
        if [ "$level" = chasm_asrc ]; then
            echo "layout with the eight lanes merged in, SRAMs as empty cells"
        else
            echo "layout, the SRAM as an empty cell"
        fi ;;
    *.lef) echo "abstract: outline, pins, obstructions" ;;
    *_slow.lib) echo "timing model, func mode, SS 0.63 V 100 C" ;;
    *_typical.lib) echo "timing model, func mode, TT 0.70 V 25 C" ;;
    *_fast.lib) echo "timing model, func mode, FF 0.77 V 0 C" ;;
    *.v) echo "final netlist with scan, no filler, decap or tap cells" ;;
    *.spef) echo "parasitics of this level's own nets" ;;
    *.func.sdc) echo "constraints, func mode, propagated clocks" ;;
    *.shift.sdc) echo "constraints, shift mode, propagated clocks" ;;
    *) echo "" ;;
    esac
}

echo "Chasm-ASRC hand-off views, revision $revision"
echo
echo "Made by make handoff from $source/ at $commit."
echo "ASAP7 has one set of extraction rules, so the three SPEF files of a"
echo "level are the same extraction under each corner's name. The lane's"
echo "SPEF is read for each of its eight instances in the top."
echo
for level in chasm_asrc asrc_lane; do
    echo "$level/"
    for path in "$folder/$level"/*; do
        name=$(basename "$path")
        printf '  %-26s %11s  %s\n' "$name" "$(stat -c %s "$path")" "$(describe "$level" "$name")"
    done
    echo
done

echo "SHA-256"
(cd "$folder" && sha256sum chasm_asrc/* asrc_lane/*)
