#!/bin/bash
# Usage: scripts/run_bench.sh [--depth N] [--keep-going] [--all | --unit | NAME [+PLUSARG ...]]
set -euo pipefail

cd "$(dirname "$0")/.."

depth=""
keep_going=0
run_all=0
run_unit=0
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --depth) depth=$2; shift 2 ;;
    --keep-going) keep_going=1; shift ;;
    --all) run_all=1; shift ;;
    --unit) run_unit=1; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $run_all -eq 0 && $run_unit -eq 0 && $# -lt 1 ]]; then
  echo "usage: scripts/run_bench.sh [--depth N] [--keep-going] [--all | --unit | NAME [+PLUSARG ...]]" >&2
  exit 2
fi

jobs=${BENCH_JOBS:-4}
period_ns=13.333

# SOURCES
# design.json names the design and bench files once it exists, and the sources are listed by hand until then
if [[ -f design.json ]]; then
  mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
else
  rtl_files=(rtl/xc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/xc_pkg.sv$'))
  bench_files=(tb/dargaville_xc_tb.sv)
fi
model_files=(tb/models/*.v)

# The clock gate cell gets a behavioural stand-in, since the kit's own model is built on primitives
mkdir -p build/bench/cells
cell_model=build/bench/cells/sky130_fd_sc_hd__sdlclkp_2.sv
cat > $cell_model.new <<'EOF_CELL'
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF_CELL
if cmp -s $cell_model.new $cell_model; then
  rm $cell_model.new
else
  mv $cell_model.new $cell_model
fi
model_files+=($cell_model)

verilator_options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
  --x-initial unique --x-assign unique -Irtl)

# UNIT BENCHES
# Each bench in tests/unit is its own top over the RTL and the same cell models. Up to $jobs
# benches build and run side by side, each build on one job
unit_bench() {
  local name=$1
  local dir=build/bench/unit/$name
  local log=$dir/run.log
  local sources=("${rtl_files[@]}" "${model_files[@]}" "tests/unit/$name.sv")
  local started=$SECONDS
  mkdir -p "$dir"

  # A bench is rebuilt when the sum of its sources changes, since a restored file can be older than the program
  local sum
  sum=$({ echo "${verilator_options[*]}"; cat "${sources[@]}" 2>/dev/null; } | sha256sum) || true
  if [[ ! -x $dir/bench || ! -f $dir/sources.sum || $(cat "$dir/sources.sum") != "$sum" ]]; then
    rm -f "$dir/sources.sum"
    if ! verilator "${verilator_options[@]}" --top-module "$name" --Mdir "$dir/obj" -o ../bench -j 1 \
        "${sources[@]}" > "$dir/build.log" 2>&1; then
      echo "FAIL $name: the bench does not build, see $dir/build.log"
      grep -m 5 "%Error" "$dir/build.log" | sed 's/^/  /' || true
      return 1
    fi
    echo "$sum" > "$dir/sources.sum"
  fi
  local built=$SECONDS
  local code=0
  timeout "${UNIT_TIMEOUT:-600}" "$dir/bench" +verilator+seed+1 > "$log" 2>&1 || code=$?
  local timing="build $((built - started)) s, run $((SECONDS - built)) s"
  if [[ $code -eq 0 ]] && grep -qE "^(BENCH|TEST) PASS$" "$log" && ! grep -q "FAIL\|%Error" "$log"; then
    echo "PASS $name ($timing)"
    return 0
  fi
  echo "FAIL $name (exit $code, $timing, see $log)"
  grep -qE "^(BENCH|TEST) PASS$" "$log" || echo "  no PASS line"
  grep -m 5 "FAIL\|%Error\|ERROR" "$log" | sed 's/^/  /' || true
  return 1
}

if [[ $run_unit -eq 1 ]]; then
  names=()
  for file in tests/unit/*.sv; do
    [[ -f $file ]] && names+=("$(basename "$file" .sv)")
  done
  if [[ ${#names[@]} -eq 0 ]]; then
    echo "FAIL: no bench in tests/unit" >&2
    exit 1
  fi
  rm -f build/bench/unit/*.result
  mkdir -p build/bench/unit
  for name in "${names[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n || true
    done
    unit_bench "$name" > "build/bench/unit/$name.result" 2>&1 &
  done
  wait || true

  # A bench whose job left no result line has failed too
  status=0
  for name in "${names[@]}"; do
    result=build/bench/unit/$name.result
    if [[ -s $result ]]; then
      cat "$result"
    else
      echo "FAIL $name: no result"
    fi
    grep -q "^PASS " "$result" 2>/dev/null || status=1
  done
  exit $status
fi

# The depth variant builds from a copy of the top with another default, since the bench never overrides parameters
build_dir=build/bench/obj
if [[ -n $depth ]]; then
  build_dir=build/bench/depth$depth
  mkdir -p "$build_dir"
  top_copy=$build_dir/dargaville_xc.sv
  sed -E "s/(parameter int READ_AHEAD_DEPTH = )[0-9]+/\1$depth/" rtl/dargaville_xc.sv > "$top_copy"
  if ! grep -q "parameter int READ_AHEAD_DEPTH = $depth\b" "$top_copy"; then
    echo "BENCH FAIL: READ_AHEAD_DEPTH not found in rtl/dargaville_xc.sv" >&2
    exit 1
  fi
  for i in "${!rtl_files[@]}"; do
    [[ ${rtl_files[$i]} == rtl/dargaville_xc.sv ]] && rtl_files[$i]=$top_copy
  done
fi

# BUILD
program=$build_dir/bench
mkdir -p "$build_dir"
sources=("${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}")
if [[ ! -x $program ]] || [[ -n $(find "${sources[@]}" -newer "$program" 2>/dev/null) ]]; then
  echo "building $program"
  verilator "${verilator_options[@]}" --top-module dargaville_xc_tb \
    --Mdir "$build_dir/obj" -o ../bench -j "$jobs" "${sources[@]}" > "$build_dir/build.log" 2>&1 || {
      grep -m 20 "%Error" "$build_dir/build.log" >&2
      echo "BENCH FAIL: the bench does not build, see $build_dir/build.log" >&2
      exit 1
    }
fi

# RUNS
extra=()
if [[ $keep_going -eq 1 ]]; then
  extra+=(+verilator+error+limit+1000)
fi

run_one() {
  local name=$1
  shift
  local log=$build_dir/run.$name.log
  "$program" +verilator+seed+1 "${extra[@]}" "$@" +period_ns=$period_ns > "$log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $name"
    grep "^FIGURE" "$log" | sed 's/^/  /'
    return 0
  fi
  echo "FAIL $name (see $log)"
  grep -m 5 "BENCH FAIL\|%Error" "$log" | sed 's/^/  /'
  return 1
}

status=0
if [[ $run_all -eq 1 ]]; then
  if [[ ! -f design.json ]]; then
    echo "--all reads the runs from design.json, which is not there" >&2
    exit 2
  fi
  mapfile -t entries < <(python3 -c 'import json; [print(e) for e in json.load(open("design.json"))["bench"]["plusargs"]]')
  for entry in "${entries[@]}"; do
    read -r -a words <<< "$entry"
    name=$(printf '%s' "$entry" | tr -c 'A-Za-z0-9=.,_-' '_' | sed 's/^_*//')
    run_one "$name" "${words[@]}" || status=1
  done
else
  name=$1
  shift
  run_one "$name" "+test=$name" "$@" || status=1
fi
exit $status
