#!/usr/bin/env bash
# usage: tests/xprop/run.sh [--bad | --netlist NETLIST.v] OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

bad=0
netlist=""
case "${1:-}" in
  --bad) bad=1; shift ;;
  --netlist) netlist=$2; shift 2 ;;
esac
out=$1
num_dict=${NUM_DICT:-3}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ -z "$netlist" ]; then
  mkdir -p "$out/rtl"
  cp rtl/*.v "$out/rtl/"
  echo "module xprop_parameters; defparam xprop_tb.dut.NUM_DICT = $num_dict; endmodule" > "$out/parameters.v"
  design=("$out"/rtl/*.v "$out/parameters.v")
  tops=(-s xprop_tb -s xprop_parameters)
  models=(-l "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
else
  # every flavour simulated as RVT, the flops through the delay shells
  sed -E -e 's/\b(DFFHQNx1|SDFHx1|DLLx1)_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
    -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
  design=("$out/netlist.v" tests/scan/cells.v)
  tops=(-s xprop_tb)
  models=()
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    models+=("$cells/asap7sc7p5t_$file.v")
  done
  models+=("$cells/empty.v")
fi

# the broken case drops the reset term from the enable of one register file clock gate
if [ $bad = 1 ]; then
  sed -i 's/\.enable((map_lo_write & write_strobe\[b\]) | lite_reset),/.enable(map_lo_write \& write_strobe[b]),/' "$out/rtl/hce_regfile.v"
  grep -q "\.enable(map_lo_write & write_strobe\[b\])," "$out/rtl/hce_regfile.v"
fi

iverilog -g2005 -o "$out/xprop.vvp" "${tops[@]}" -P xprop_tb.NUM_DICT="$num_dict" \
  tests/xprop/xprop_tb.v "${design[@]}" tb/models/fakeram7_256x34.v tb/models/fakeram_256x128.v "${models[@]}" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XPROP FAIL: the design did not compile"; exit 1; }

vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || true
grep -E "XPROP|records accepted" "$out/xprop.log" || true
! grep -q "^XPROP FAIL" "$out/xprop.log" && grep "^XPROP " "$out/xprop.log" | tail -n 1 | grep -q "^XPROP PASS" || { grep -q "^XPROP" "$out/xprop.log" || echo "XPROP FAIL: the simulation ended without a result"; exit 1; }
