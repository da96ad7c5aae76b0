#!/usr/bin/env bash
# usage: scripts/scan_shift.sh gsel_part|gsel_top [--db FILE] [--part-db FILE] [--netlist FILE] [--out DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

verdict() {
  echo "scan shift $level: $1"
  [ "$1" = PASS ]
  exit $?
}

level=${1:-}
shift || true
db=""
part_db=""
netlist=""
reports=build/scan
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --part-db) part_db=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) reports=$2; shift 2 ;;
    *) echo "unknown option $1"; level=${level:-?}; verdict FAIL ;;
  esac
done
case $level in
  gsel_part|gsel_top) ;;
  *) echo "usage: scripts/scan_shift.sh gsel_part|gsel_top [--db FILE] [--part-db FILE] [--netlist FILE] [--out DIR]"; exit 2 ;;
esac

# the latest database that a level has reached
latest() {
  for stage in 6_final 5_route 4_cts 3_5_place_dp 3_3_place_gp; do
    if [ -f "build/flow/$1/results/$stage.odb" ]; then
      echo "build/flow/$1/results/$stage.odb"
      return
    fi
  done
}

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; verdict FAIL; }
done
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "missing model: $model"; verdict FAIL; }
done

out=$reports/$level
rm -rf "$out"
mkdir -p "$out"

trace() {
  local database=$1 folder=$2 log=$3
  shift 3
  [ -f "$database" ] || { echo "missing database: ${database:-none}"; return 1; }
  echo "chains of $database"
  env SCAN_DB="$database" SCAN_OUT="$folder" "$@" \
    timeout 600 openroad -exit -no_splash -threads 1 scripts/scan_chains.tcl >"$log" 2>&1
  local status=$?
  grep -E '^(chain|scan chains)' "$log"
  [ $status -eq 0 ] || { echo "chain trace failed, see $log"; return 1; }
}

# The top holds the partitions as macros, so their netlist and chains come from the
# partition database that the top's abstract was made from.
sources=()
if [ $level = gsel_top ]; then
  part_db=${part_db:-$(latest gsel_part)}
  mkdir -p "$out/part"
  trace "$part_db" "$out/part" "$out/part/trace.log" || verdict FAIL
  sources+=("$out/part/netlist.v")
  db=${db:-$(latest gsel_top)}
  trace "$db" "$out" "$out/trace.log" SCAN_PART="$out/part" || verdict FAIL
else
  db=${db:-$(latest gsel_part)}
  trace "$db" "$out" "$out/trace.log" || verdict FAIL
fi
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "missing netlist: $netlist"; verdict FAIL; }
  echo "netlist $netlist"
  sources+=("$netlist")
else
  sources+=("$out/netlist.v")
fi

# simulation copies with a clock-to-Q delay on every flop
simulated=()
for source in "${sources[@]}"; do
  copy=$out/$(basename "$(dirname "$source")")_$(basename "$source")
  count=$(python3 scripts/scan_q_delay.py "$source" "$copy") || { echo "cannot copy $source"; verdict FAIL; }
  echo "$source: $count flops delayed"
  simulated+=("$copy")
done

read -r chains width longest < "$out/bench.txt"
if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb \
    -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.DATA_WIDTH=$width \
    tb/scan_shift_tb.sv "$out/harness.v" "${simulated[@]}" "${models[@]}" >"$out/compile.log" 2>&1; then
  echo "compile failed, see $out/compile.log"
  verdict FAIL
fi

timeout 1800 vvp -n "$out/scan.vvp" +chains="$out/bench.txt" ${SCAN_PLUSARGS:-} >"$out/sim.log" 2>&1
status=$?
grep -E '^(chain|capture|MISMATCH|PROTOCOL|reset protocol)' "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "simulation stopped with status $status, see $out/sim.log"
  verdict FAIL
fi
[ "$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -n 1)" = "SCAN PASS" ] && verdict PASS
verdict FAIL
