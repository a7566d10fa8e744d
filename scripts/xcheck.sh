#!/bin/sh
# Four-state Icarus run of the RTL: no control output unknown after reset.
# Extra arguments go to the simulation (+no_reset shows the check failing).
set -eu
out=build/xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -o "$out/xcheck" -s xcheck_tb tb/xcheck_tb.v rtl/*.v tb/macros/*.v tb/result_bank_check.v \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" >"$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XCHECK FAIL build"; exit 1; }
vvp -n "$out/xcheck" "$@" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
