# simulator hook of tests/run_bench.sh: the bench in Poppy, four-state, compiled at each run
bench_build() {
  {
    echo "+define+FUNCTIONAL"
    echo "+incdir+tb"
    printf '%s\n' "${rtl[@]}" "${models[@]}" "${bench[@]}"
  } >"$build/files.f"
}
bench_run() {
  poppy sim --timescale 1ns/1ps -f "$build/files.f" --top lqg_slice_tb "$@"
}
