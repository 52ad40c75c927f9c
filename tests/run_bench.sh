#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...], with DESIGN, THREADS and BENCH_BUILD in place of design.json, 4 build
# threads and build/bench, SIM_HOOK naming a script that defines bench_build and bench_run for another simulator,
# and BENCH_TIMESCALE (such as 1ns/1fs) putting a finer time precision on every file. The description's
# bench "defines" (such as ["BENCH_MODES=16"]) are defined for every file.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
threads=${THREADS:-4}
build=${BENCH_BUILD:-build/bench}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
default_runs=(
  "+test=workload"
  "+test=frames128"
  "+test=host"
  "+test=core_reset"
  "+test=row"
  "+test=resets"
  "+test=malformed"
  "+test=staging"
  "+test=enable"
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+22"
)

if [[ ! -f $design ]]; then
  echo "run_bench: $design not found" >&2
  exit 1
fi

# design description
mapfile -t rtl < <(python3 -c 'import json,sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t runs < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
for entry in bench.get("plusargs") or []:
    print(entry)' "$design")
mapfile -t defines < <(python3 -c '
import json, sys
defines = (json.load(open(sys.argv[1])).get("bench") or {}).get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
for entry in defines:
    print(entry)' "$design")
bench_dir=$(python3 -c 'import json,os,sys; print(os.path.dirname(json.load(open(sys.argv[1]))["bench"]["files"][-1]))' "$design")
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=("${default_runs[@]}")
fi
if [[ $# -gt 0 ]]; then
  selected=()
  for run in "${runs[@]}"; do
    for wanted in "$@"; do
      if [[ " $run " == *" +test=$wanted "* ]]; then
        selected+=("$run")
      fi
    done
  done
  if [[ ${#selected[@]} -ne $# ]]; then
    echo "run_bench: no such run among: ${runs[*]}" >&2
    exit 1
  fi
  runs=("${selected[@]}")
fi
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "run_bench: $design lists no RTL files" >&2
  exit 1
fi

# build
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$bench_dir/sg13g2_slgcp_1.sv"
  "$bench_dir/sg13g2_mux2_1.sv"
)
# the measurement load check is bound into the RTL's banks, so it is built here and not by sign-off
bench=("$bench_dir/lqg_bench_pkg.sv" "$bench_dir/bank_load_check.sv" "$bench_dir/lqg_slice_tb.sv")

# the simulator: Verilator here, or the functions of the hook named by SIM_HOOK
bench_build() {
  local precision=()
  if [[ -n ${BENCH_TIMESCALE:-} ]]; then
    precision=(--timescale-override "$BENCH_TIMESCALE")
  fi
  if ! verilator --binary --timing -j "$threads" --top-module lqg_slice_tb --x-initial unique "${precision[@]}" \
      -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL "${defines[@]/#/+define+}" "-I$bench_dir" \
      "${rtl[@]}" "${models[@]}" "${bench[@]}" \
      --Mdir "$build/obj" -o lqg_slice_tb >"$build/verilator.log" 2>&1; then
    grep -E '%Error' "$build/verilator.log" | head -20 >&2
    echo "run_bench: build failed, see $build/verilator.log" >&2
    return 1
  fi
}
bench_run() {
  "$build/obj/lqg_slice_tb" "$@"
}
if [[ -n ${SIM_HOOK:-} ]]; then
  build=$build/${SIM_HOOK##*/}
  build=${build%.sh}
  source "$SIM_HOOK"
fi

mkdir -p "$build"
bench_build
export build
export -f bench_run

# runs
failed=0
total_start=$(date +%s.%N)
printf '%-16s %-6s %9s %8s  %s\n' run result cycles seconds figures
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  status=0
  read -r -a arguments <<<"$run"
  timeout 300 bash -c 'bench_run "$@"' bench_run "${arguments[@]}" "+period_ns=$period" >"$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=PASS
  if [[ $last != "BENCH PASS" ]] || grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || [[ $status -ne 0 ]]; then
    result=FAIL
    failed=1
  fi
  if [[ $result == PASS ]] && ! grep -qE '^FIGURE load_check_cycles [1-9]' "$log"; then
    echo "run_bench: the measurement load check did not run" >>"$log"
    result=FAIL
    failed=1
  fi
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  last=${last:-}
  figures=$(sed -n '/^FIGURE cycles /d; s/^FIGURE \([a-z_]*\) \(.*\)/\1=\2/p' "$log" | tr '\n' ' ')
  printf '%-16s %-6s %9s %8.1f  %s\n' "$name" "$result" "${cycles:--}" "$seconds" "$figures"
  if [[ $result == FAIL ]]; then
    { grep -m 1 'BENCH FAIL' "$log" || tail -n 3 "$log"; } | sed 's/^/    /'
  fi
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [[ $failed -ne 0 ]]; then
  echo "run_bench: FAILED"
  exit 1
fi
echo "run_bench: all runs passed"
