#!/bin/sh
# Four-state run of the gsel_part testbench in Icarus. The bench fails a run when
# lane0_valid, lane1_valid or cfg_rdata is unknown at any edge after reset has acted.
# Usage: tb/part_xcheck.sh [test ...], default latency and reset.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/verif_part/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- latency reset
fi

# the kit models are compiled from the PDK, never copied
if ! iverilog -g2012 -o "$out/gsel_part_tb.vvp" -s gsel_part_tb -y "$root/rtl" -Y .v \
    "$root/tb/gsel_part_tb.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" >"$out/compile.log" 2>&1; then
  echo "xcheck: compile failed, see $out/compile.log"
  exit 1
fi

status=0
for test in "$@"; do
  log=$out/$test.log
  if (cd "$root" && timeout 600 vvp -n "$out/gsel_part_tb.vvp" "+test=$test" +period_ns=7.352) >"$log" 2>&1; then
    :
  fi
  last=$(tail -n 1 "$log")
  if [ "$last" = "BENCH PASS" ]; then
    echo "xcheck $test: pass"
  else
    echo "xcheck $test: fail ($last)"
    status=1
  fi
done
exit $status
