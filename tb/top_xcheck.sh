#!/usr/bin/env bash
# Four-state run of gsel_top in Icarus: no control output may be unknown once reset has acted.
# Extra arguments go to vvp, for example +skip_reset, which must make the check fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/verif_top/xcheck
mkdir -p "$out"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"
cells="$kit/sg13g2_stdcell/verilog"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/gsel_top.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -s gsel_top_xcheck_tb -o "$out/xcheck.vvp" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" \
  -l "$cells/sg13g2_stdcell.v" \
  $files tb/gsel_top_xcheck_tb.v

timeout 600 vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"

if ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  echo "top_xcheck: FAIL (see $out/xcheck.log)" >&2
  exit 1
fi
echo "top_xcheck: PASS"
