#!/usr/bin/env bash
# Build the testbench with Verilator and run it: scripts/bench.sh [RUN ...], where a
# run is "test=NAME", or "extra test=NAME" for sign-off's extra bench
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
# BENCH_BUILD moves the build and logs elsewhere under build/, BENCH_JOBS caps the
# build's threads and the runs at once on a shared machine. BENCH_RTL takes the RTL
# files of design.json from another folder by name, and BENCH_DEFINES adds
# Verilator defines (NAME=VALUE, space separated).
build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-8}
rtl_folder=${BENCH_RTL:-}
logs=$build/logs
mkdir -p "$logs"

runs=(
  "test=workload"
  "test=ppdu_full"
  "test=ppdu_half"
  "test=sums_order"
  "test=decl_boundary"
  "test=silent"
  "test=wideband"
  "test=core_reset"
  "test=fe_reset"
  "test=rate_switch"
  "test=apb"
  "test=protocol"
  "extra test=wideband"
  "extra test=protocol"
  "extra test=rate_switch"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# RTL from design.json, else every rtl/*.sv with the package first
rtl_files=$(python3 - <<'EOF'
import json, pathlib
files = []
path = pathlib.Path("design.json")
if path.exists():
    files = json.loads(path.read_text()).get("files") or []
if len(files) < 2:
    others = sorted(str(p) for p in pathlib.Path("rtl").glob("*.sv") if p.name != "marsabit_pkg.sv")
    files = ["rtl/marsabit_pkg.sv"] + others
print("\n".join(files))
EOF
) || { echo "bench: cannot read the RTL file list" >&2; exit 1; }

sources=()
for file in $rtl_files; do
  if [ -n "$rtl_folder" ]; then
    file=$rtl_folder/$(basename "$file")
  fi
  if [ ! -f "$file" ]; then
    echo "bench: missing RTL file $file" >&2
    exit 1
  fi
  sources+=("$file")
done

# SRAM models and kit cell models
models=(tb/models/*.v)
if [ ! -f "${models[0]}" ]; then
  echo "bench: no SRAM models in tb/models" >&2
  exit 1
fi
scripts/kit_cell_models.sh "$build/kit_cells" > "$build/kit_cells.log" 2>&1 || {
  echo "bench: kit_cell_models.sh failed, see $build/kit_cells.log" >&2
  exit 1
}

# The main bench as design.json gives it, and the extra bench of the sign-off
# configuration, which adds the clock gate watches and the RTL probes
bench_files=(
  tb/marsabit_tb_pkg.sv
  tb/marsabit_bench_if.sv
  tb/marsabit_agents_pkg.sv
  tb/marsabit_bench_pkg.sv
  tb/marsabit_tb.sv
)
extra_files=(
  tests/lane_gates/lane_gate_watch.sv
  tests/sram_gates/sram_gate_watch.sv
  "${bench_files[@]}"
  tests/probes/rtl_probes.sv
)
defines=()
for define in ${BENCH_DEFINES:-}; do
  defines+=("+define+$define")
done

build_bench() {
  local objects=$1
  shift
  local start
  start=$(date +%s)
  mkdir -p "$objects"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module marsabit_tb -Mdir "$objects" -o marsabit_tb "${defines[@]}" \
      -f "$build/kit_cells/cells.f" "${models[@]}" "${sources[@]}" "$@" \
      > "$objects.log" 2>&1; then
    grep -m 20 '%Error' "$objects.log" >&2
    echo "bench: Verilator build failed, see $objects.log" >&2
    return 1
  fi
  echo "bench: $(basename "$objects") built in $(( $(date +%s) - start )) s"
}

need_main=0
need_extra=0
for run in "${runs[@]}"; do
  case $run in
    extra\ *) need_extra=1 ;;
    *) need_main=1 ;;
  esac
done
if { [ $need_main -eq 1 ] && ! build_bench "$build/obj" "${bench_files[@]}"; } \
    || { [ $need_extra -eq 1 ] && ! build_bench "$build/obj_extra" "${extra_files[@]}"; }; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs in parallel, one log each
pids=()
names=()
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/ /,/g')
  binary=$build/obj/marsabit_tb
  plusargs=()
  for argument in $run; do
    if [ "$argument" = extra ]; then
      binary=$build/obj_extra/marsabit_tb
    else
      plusargs+=("+${argument#+}")
    fi
  done
  rm -f "$logs/$name.status"
  ( /usr/bin/time -f "%e" -o "$logs/$name.time" \
      "$binary" "${plusargs[@]}" +period_ns=0.8889 > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.status" ) &
  pids+=($!)
  names+=("$name")
done

passed=0
failed=0
for i in "${!pids[@]}"; do
  wait "${pids[$i]}"
  name=${names[$i]}
  # A run reaped early by the cap above left its status in a file
  status=$(cat "$logs/$name.status" 2>/dev/null || echo 1)
  log=$logs/$name.log
  # The clock gate watches print their totals after BENCH PASS, at the run's end
  if [[ $name == extra,* ]]; then
    last=$(grep -x -m 1 'BENCH PASS' "$log")
  else
    last=$(grep -v '^- ' "$log" | tail -n 1)
  fi
  seconds=$(tail -n 1 "$logs/$name.time" 2>/dev/null || echo "?")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds} s, exit $status), see $log"
    grep -m 8 -e '^ERROR' -e '%Error' "$log" | sed 's/^/  /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
