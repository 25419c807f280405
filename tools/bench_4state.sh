#!/bin/bash
# Usage: tools/bench_4state.sh [--root DIR] [NAME ...]
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
root=$project
if [[ $# -ge 2 && $1 == --root ]]; then
  root=$(cd "$2" && pwd)
  shift 2
fi
out=${BENCH_4STATE_DIR:-$project/build/bench_4state}
mkdir -p "$out"

# SOURCES
# design.json names the RTL, the bench and its runs; the bench reads tests/cases from the folder it runs in
design() {
  python3 -c "import json, sys; d = json.load(open('$project/design.json')); $1"
}
mapfile -t sources < <(design "[print('$project/' + f) for f in d['files'] + d['bench']['files']]")
top=$(design "print(d['bench']['top'])")
period_ns=$(design "print(d['clocks'][0]['period_ns'])")
macro_models=("$project"/tb/models/*.v)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [[ ${#sources[@]} -eq 0 || ! -f $cells/sky130_fd_sc_hd.v ]]; then
  echo "FAIL: no sources in design.json, or no cell models in $cells"
  exit 1
fi

if [[ $# -gt 0 ]]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
else
  mapfile -t runs < <(design "[print(e) for e in d['bench']['plusargs']]")
fi

# RUNS
# The clock gate is the kit's own cell model, which keeps its latch unknown until it is clocked.
# The bench's delays are in picoseconds, so the time precision must be 1 ps.
status=0
for entry in "${runs[@]}"; do
  read -r -a words <<< "$entry"
  name=$(printf '%s' "$entry" | tr -c 'A-Za-z0-9=.,_-' '_' | sed 's/^_*//')
  log=$out/$name.log
  (cd "$root" && poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --cache "$out/cache" \
      --threads 1 --build-threads 4 --seed 1 "${sources[@]}" "${macro_models[@]}" \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" --top "$top" \
      "${words[@]}" "+period_ns=$period_ns") > "$log" 2>&1
  code=$?
  if [[ $code -eq 0 ]] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $code, see $log)"
    grep -a -m 3 "BENCH FAIL\|ERROR\|rror:" "$log" | sed 's/^/  /'
    status=1
  fi
done
exit $status
