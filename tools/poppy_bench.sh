#!/bin/sh
# ============================================================================
# poppy_bench.sh   testbench runs in the four-state simulator
# ============================================================================

# Usage: tools/poppy_bench.sh [--random SEED] ["+test=NAME +more" ...]
# BENCH_TOP and BENCH_EXTRA name another testbench top and its file.

set -euf
cd "$(dirname "$0")/.."

# Random two-state start of the design in place of X
start=""
if [ "${1:-}" = "--random" ]; then
  start="--two-state=random:$2 --two-state-module cedrela_fg"
  shift 2
fi

work=build/poppy_bench
mkdir -p "$work"
rm -f "$work/.failed"

# Kit cells that the RTL instantiates, read as libraries
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# The grade's design file names its RTL and core clock
design=${DESIGN:-design.json}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
bench="$(cat tb/files.f) ${BENCH_EXTRA:-}"
top=${BENCH_TOP:-cedrela_fg_tb}
macros="tb/fakeram_256x128.sv tb/fakeram_256x64.sv"

# One run per argument, else every run of design.json
if [ $# -eq 0 ]; then
  runs=$(python3 -c "import json; print('\\n'.join(json.load(open('$design'))['bench']['plusargs']))")
else
  runs=$(printf '%s\n' "$@")
fi
if [ -z "$runs" ]; then
  echo "no runs given and none listed in $design"
  exit 1
fi

echo "$runs" | while IFS= read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=' | tr -c 'A-Za-z0-9,=_.\n' '_')
  log=$work/$name.log
  begin=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  poppy sim $bench $macros $rtl $cells -nospecify --top $top --threads 1 $start \
    $run +period_ns=$period >"$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $begin" | bc)
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run  ($seconds s)"
  else
    echo "FAIL  $run  ($seconds s, exit $status, $log)"
    echo 1 >"$work/.failed"
  fi
done

if [ -f "$work/.failed" ]; then
  rm -f "$work/.failed"
  exit 1
fi
