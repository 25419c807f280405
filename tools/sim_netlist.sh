#!/bin/bash
# Usage: tools/sim_netlist.sh FILE_LIST TOP LOG [+PLUSARG ...]
set -uo pipefail

file_list=$1
top=$2
log=$3
shift 3

# Gate netlists run without specify blocks, four-state from an unknown start
poppy sim -f "$file_list" --top "$top" -nospecify --seed 1 --threads 4 --build-threads 4 "$@" > "$log" 2>&1
