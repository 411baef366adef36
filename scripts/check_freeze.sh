#!/usr/bin/env bash
# Holds the RTL to the frozen list: every file in the list must be there with the same content, and every
# SystemVerilog file in the RTL folder must be in the list. The list is written by 'make rtl-freeze-list'.
# usage: scripts/check_freeze.sh [RTL_DIR] [LIST]
set -uo pipefail
dir=${1:-rtl}
list=${2:-rtl/freeze.sha256}
if [ ! -s "$list" ] || [ ! -d "$dir" ]; then
    echo "check_freeze could not run: no list $list or no folder $dir"
    exit 1
fi
failures=0
while read -r hash name; do
    [[ $hash == \#* ]] && continue
    file=$dir/$(basename "$name")
    if [ ! -f "$file" ]; then
        echo "FAIL missing $name: in the frozen list, not in $dir"
        failures=$((failures + 1))
    elif [ "$(sha256sum "$file" | cut -d' ' -f1)" != "$hash" ]; then
        echo "FAIL changed $name: content differs from the frozen list"
        failures=$((failures + 1))
    fi
done < "$list"
for file in "$dir"/*.sv; do
    if ! grep -q " rtl/$(basename "$file")\$" "$list"; then
        echo "FAIL added $(basename "$file"): in $dir, not in the frozen list"
        failures=$((failures + 1))
    fi
done
echo "check_freeze $dir ($(grep -vc '^#' "$list") frozen files): $failures failed"
[ $failures -eq 0 ]
