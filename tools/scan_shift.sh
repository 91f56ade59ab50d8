#!/bin/sh
# ============================================================================
# scan_shift.sh   scan shift simulation of a layout netlist
# ============================================================================

# Usage: tools/scan_shift.sh NETLIST WORK_DIR

set -eu
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tools/scan_shift.sh NETLIST WORK_DIR"
  exit 2
fi
netlist=$1
work=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
if [ ! -s "$netlist" ]; then
  echo "FAIL no netlist at $netlist"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/chain_order.txt" "$work/simulation.log"

# Chains traced through the netlist
lefs=""
for flavour in L R SL; do lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"; done
for macro in fakeram_256x128 fakeram_256x64; do lefs="$lefs $platform/lef/$macro.lef"; done
LEFS="$lefs" NETLIST="$netlist" CHAIN_REPORT="$work/chains.txt" CHAIN_ORDER="$work/chain_order.txt" \
  tclsh scripts/scan_chains.tcl

# Cell models
# The kit models only the RVT cells, so each flavour gets a renamed copy. The
# flops get 10 ps from clock to output, because in a zero-delay run a flop
# behind a deeper clock branch would take its neighbour's new value.
models=$work/cells
mkdir -p "$models"
cells=$platform/verilog/stdcell
for flavour in R L SL; do
  {
    cat "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
        "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    sed -e 's/^\([[:space:]]*\)buf (\(QN*\), /\1buf #(0.01) (\2, /' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  } | sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" > "$models/asap7_$flavour.v"
done
if [ "$(grep -c 'buf #(0.01)' "$models/asap7_R.v")" -lt 20 ]; then
  echo "FAIL the flop models were not given their output delay"
  exit 1
fi

# Shift through every chain at once
chains=$(grep -c '^chain ' "$work/chains.txt" || true)
if [ "$chains" -ne 16 ]; then
  echo "FAIL $chains chains traced, 16 expected"
  exit 1
fi
lengths=$(awk '$1 == "chain" { printf "+chain%s_length=%s +chain%s_inverted=%s ", $2, $4, $2, $6 }' "$work/chains.txt")
status=0
# shellcheck disable=SC2086
"${SIM_EXE:-poppy}" sim tb/fg_sram_pkg.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv tests/scan/scan_shift_tb.sv "$netlist" \
  -v "$models/asap7_R.v" -v "$models/asap7_L.v" -v "$models/asap7_SL.v" -nospecify \
  --top scan_shift_tb --threads 1 $lengths >"$work/simulation.log" 2>&1 || status=$?
grep -E "^chain|^ERROR|error" "$work/simulation.log" | head -60
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/simulation.log")" != "SCAN SHIFT PASS" ]; then
  echo "FAIL scan shift simulation (exit $status, $work/simulation.log)"
  exit 1
fi
echo "Scan shift passed on $chains chains"
