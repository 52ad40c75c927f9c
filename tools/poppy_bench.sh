# simulator hook of tests/run_bench.sh: the bench in Poppy, four-state, compiled at each run
bench_build() {
  local define
  {
    echo "+define+FUNCTIONAL"
    for define in ${defines[@]+"${defines[@]}"}; do
      echo "+define+$define"
    done
    echo "+incdir+$bench_dir"
    printf '%s\n' "${rtl[@]}" "${models[@]}" "${bench[@]}"
  } >"$build/files.f"
}

# A run that asks Verilator for a random or all-ones start gets the same start of the design here,
# in two states, with the last seed given.
bench_run() {
  local argument
  local reset=0
  local seed=1
  local start=()
  for argument in "$@"; do
    case $argument in
      +verilator+rand+reset+*) reset=${argument##*+} ;;
      +verilator+seed+*) seed=${argument##*+} ;;
    esac
  done
  case $reset in
    1) start=(--two-state=1 --two-state-module lqg_slice) ;;
    2) start=(--two-state=random:$seed --two-state-module lqg_slice) ;;
  esac
  local precision=()
  if [[ -n ${BENCH_TIMESCALE:-} ]]; then
    precision=(--timescale-override "$BENCH_TIMESCALE")
  fi
  poppy sim --timescale 1ns/1ps "${precision[@]}" -f "$build/files.f" --top lqg_slice_tb "${start[@]}" "$@"
}
