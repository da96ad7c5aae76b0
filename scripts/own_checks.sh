#!/usr/bin/env bash
# usage: scripts/own_checks.sh [--top-results DIR] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
results=build/flow
part=$results/gsel_part/results
top=$results/gsel_top/results
out=""
eco=0
while [ $# -gt 0 ]; do
  case $1 in
    --top-results) top=${2%/}; eco=1; shift 2 ;;
    --out) out=${2%/}; shift 2 ;;
    *) echo "usage: scripts/own_checks.sh [--top-results DIR] [--out DIR]"; exit 2 ;;
  esac
done

# A top taken from elsewhere is checked against the partition's own results, and its
# reports go to a folder of their own, build/checks/eco for build/flow/gsel_top_eco.
if [ -z "$out" ]; then
  out=build/checks
  if [ $eco = 1 ]; then
    name=$(basename "$(dirname "$top")")
    out=build/checks/${name#gsel_top_}
  fi
fi
scan=build/scan
[ "$out" != build/checks ] && scan=$out/scan
if [ $eco = 1 ]; then
  if [ "$out" = build/checks ]; then
    echo "own_checks: FAIL the reports of --top-results would overwrite those in build/checks"
    exit 2
  fi
  echo "reports of $top in $out"
  for file in 6_final.odb 6_final.gds; do
    [ -f "$top/$file" ] || { echo "own_checks: FAIL no $top/$file"; status=1; }
  done
  echo "gsel_part: scan shift alone and antenna deck left to the base run, results $part"
fi

# Flat timing reads the SPEF that the clock slew runs extract, so none may be left from
# an earlier run.
[ "$out" != build/checks ] && rm -f "$out"/spef/*.spef

# scan shift through every chain
if [ $eco = 0 ]; then
  scripts/scan_shift.sh gsel_part --db $part/6_final.odb --out $scan || status=1
fi
scripts/scan_shift.sh gsel_top --db $top/6_final.odb --part-db $part/6_final.odb --out $scan || status=1

# trunk segments and clock slew
for level in gsel_part gsel_top; do
  database=$part/6_final.odb
  [ $level = gsel_top ] && database=$top/6_final.odb
  CHECK_DB=$database CHECK_OUT=$out \
    openroad -exit -no_splash -threads 2 scripts/check_trunk.tcl || status=1
  for corner in slow fast typ; do
    for mode in func shift; do
      CHECK_DB=$database CHECK_OUT=$out CHECK_CORNER=$corner CHECK_MODE=$mode \
        openroad -exit -no_splash -threads 2 scripts/check_clock_slew.tcl || status=1
    done
  done
done

# flat timing, skew and insertion over both levels, on the parasitics extracted above
for corner in slow fast; do
  for mode in func shift; do
    if [ "$out" = build/checks ]; then
      FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_splash -exit -threads 2 scripts/flat_timing.tcl || status=1
    elif [ ! -f $out/spef/gsel_top_$corner.spef ] || [ ! -f $out/spef/gsel_part_$corner.spef ]; then
      echo "flat_timing: FAIL $mode $corner, no $corner SPEF of both levels in $out/spef"
      status=1
    else
      FLAT_TOP_RESULTS=$top FLAT_OUT=$out FLAT_CORNER=$corner FLAT_MODE=$mode \
        sta -no_splash -exit -threads 2 scripts/flat_timing.tcl || status=1
    fi
  done
done

# clock budget over both levels, from flat timing's arrivals in func mode
python3 scripts/clock_budget.py $out || status=1

# the kit's antenna deck on both levels' GDS, the top's with the partitions merged
if [ $eco = 0 ]; then
  scripts/antenna_deck.sh $part/6_final.gds gsel_part $out/antenna/gsel_part || status=1
fi
scripts/antenna_deck.sh $top/6_final.gds gsel_top $out/antenna/gsel_top || status=1

# TopMetal2 spacing
python3 scripts/check_tm2_spacing.py $top/6_final.gds --report $out/tm2_spacing.rpt || status=1

# Floorplan and scan targets. The ECO has no placement of its own, so its top is held to
# them on the routed database.
if [ $eco = 0 ]; then
  make --no-print-directory check-floorplan || status=1
else
  CHECK_DB=$top/6_final.odb CHECK_CONFIG=flow/gsel_top/config.mk \
    openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl || status=1
fi

exit $status
