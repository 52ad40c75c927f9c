#!/usr/bin/env bash
# usage: tests/scan/run_scan.sh shift|xcheck [DEF [PLUSARG ...]]
# NETLIST, CHAINS and DESIGN put another gate netlist, chain table or design
# description in place of those from the DEF and of design.json, and SCAN_BUILD
# another folder in place of build/scan. SIM_HOOK names the script that defines
# sim_run for the simulator.
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "run_scan: $*" >&2
  exit 1
}

mode=${1:-}
[[ $mode == shift || $mode == xcheck ]] || fail "usage: tests/scan/run_scan.sh shift|xcheck [DEF [PLUSARG ...]]"
def=${2:-build/flow/3_place.def}
plusargs=("${@:3}")
design=${DESIGN:-design.json}
hook=${SIM_HOOK:?SIM_HOOK names no simulator hook}
threads=${THREADS:-4}
time_limit=${SIM_TIMEOUT:-1200}
build=${SCAN_BUILD:-build/scan}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

[[ -f $def ]] || fail "$def not found"
[[ -f $hook ]] || fail "$hook not found"
source "$hook"
declare -F sim_run >/dev/null || fail "$hook defines no sim_run"
export threads
export -f sim_run
mkdir -p "$build"

# gate netlist and chain table of the DEF
name=$(basename "$def" .def)
netlist_log=$build/$name.netlist.log
outputs=(NETLIST_DEF="$def" NETLIST_VERILOG="$build/$name.v")
[[ $mode == shift ]] && outputs+=(NETLIST_CHAINS="$build/$name.chains")
start=$(date +%s.%N)
if ! env "${outputs[@]}" openroad -no_splash -threads "$threads" -exit scripts/netlist_from_def.tcl >"$netlist_log" 2>&1; then
  grep -E "^chain|Error" "$netlist_log" | tail -20 >&2 || true
  fail "no netlist from $def, see $netlist_log"
fi
grep -q "^netlist:" "$netlist_log" || fail "netlist script ended early, see $netlist_log"
printf 'netlist of %s in %.1f s\n' "$def" "$(echo "$(date +%s.%N) - $start" | bc)"
netlist=${NETLIST:-$build/$name.v}
chains=${CHAINS:-$build/$name.chains}
[[ -s $netlist ]] || fail "$netlist not found"

cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
)

# one simulation: file list, run under a time limit, and the closing word of the testbench
simulate() {
  local label=$1 top=$2 word=$3
  shift 3
  local list=$build/$label.f log=$build/$label.log status=0
  printf '%s\n' "${sources[@]}" >"$list"
  local begin
  begin=$(date +%s.%N)
  timeout "$time_limit" bash -c 'sim_run "$@"' sim_run "$log" "$top" "$list" "$@" || status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [[ $status -eq 0 ]] && grep -q "^$word PASS" "$log" && ! grep -qE "$word FAIL|ERROR|Error|FATAL|Fatal" "$log"; then
    result=PASS
  else
    result=FAIL
    if [[ $status -eq 124 ]]; then
      echo "$label: time limit of $time_limit s reached" >>"$log"
    fi
    # a run that stopped before the testbench's verdict shows its last lines
    if ! grep -q "$word FAIL" "$log"; then
      tail -n 3 "$log" | sed 's/^/    /'
    fi
  fi
}

case $mode in
shift)
  [[ -s $chains ]] || fail "$chains not found"
  chain_args=()
  declare -A flops clock
  while read -r chain count falling source inverted latency extra; do
    [[ $chain == \#* || -z $chain ]] && continue
    [[ -z ${extra:-} && $chain =~ ^[0-9]+$ && $count =~ ^[0-9]+$ && $falling =~ ^[0-9]+$ \
      && $inverted =~ ^[01]$ && $latency =~ ^[0-9]+$ ]] || fail "$chains: unparsed line: $chain $count $falling $source $inverted $latency ${extra:-}"
    flops[$chain]=$count
    clock[$chain]=$source
    chain_args+=("+latency_$chain=$latency" "+inverted_$chain=$inverted")
  done <"$chains"
  [[ ${#flops[@]} -gt 0 ]] || fail "$chains lists no chain"

  sources=("${cells[@]}" "$netlist" tests/scan/scan_shift_tb.sv)
  simulate shift scan_shift_tb SCAN "${chain_args[@]}" "+margin=${MARGIN:-100}" "+seed=${SEED:-1}" "${plusargs[@]}"

  # unknown: cycles in which the chain still shifted out its unknown start state
  printf '%-6s %-8s %6s %8s %8s %9s %11s\n' chain clock flops latency unknown compared mismatches
  while read -r _ chain _ latency _ compared _ mismatches _ unknown; do
    printf '%-6s %-8s %6s %8s %8s %9s %11s\n' "$chain" "${clock[$chain]:-?}" "${flops[$chain]:-?}" "$latency" "$unknown" "$compared" "$mismatches"
  done < <(grep '^CHAIN ' "$build/shift.log")
  grep -m 5 -E "^chain [0-9]+ cycle|FAIL|rror|atal" "$build/shift.log" | sed 's/^/    /' || true
  printf 'shift %s in %.1f s (%s)\n' "$result" "$seconds" "$build/shift.log"
  [[ $result == PASS ]] || exit 1
  ;;

xcheck)
  [[ -f $design ]] || fail "$design not found"
  mapfile -t rtl < <(python3 -c 'import json,sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
  [[ ${#rtl[@]} -gt 0 ]] || fail "$design lists no RTL files"
  failed=0
  for view in gate rtl; do
    if [[ $view == gate ]]; then
      sources=("${cells[@]}" "$netlist" tests/scan/reset_x_tb.sv)
    else
      sources=("${cells[@]}" "${rtl[@]}" tests/scan/reset_x_tb.sv)
    fi
    simulate "xcheck_$view" reset_x_tb XCHECK "${plusargs[@]}"
    log=$build/xcheck_$view.log
    grep -E "^unknown control|is [xzXZ]+$|idle outputs|XCHECK|rror|atal" "$log" | head -12 | sed 's/^/    /' || true
    printf '%s %s in %.1f s (%s)\n' "$view" "$result" "$seconds" "$log"
    [[ $result == PASS ]] || failed=1
  done
  [[ $failed -eq 0 ]] || exit 1
  ;;
esac
