# simulator hook of tests/scan/run_scan.sh: Poppy, four-state, compiled at each run
# sim_run LOG TOP FILE_LIST [PLUSARG ...]
sim_run() {
  local log=$1 top=$2 list=$3
  shift 3
  poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    --threads "$threads" --build-threads "$threads" \
    -f "$list" --top "$top" "$@" >"$log" 2>&1
}
