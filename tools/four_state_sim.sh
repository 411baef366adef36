#!/usr/bin/env bash
# Four-state simulation in Poppy: FILE_LIST TOP WORK_DIR
set -uo pipefail
file_list=$(realpath "$1")
top=$2
work=$(realpath -m "$3")
command -v poppy > /dev/null || { echo "poppy is not on PATH"; exit 1; }
mkdir -p "$work/cache"
cd "$work" && exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads 4 --cache "$work/cache"
