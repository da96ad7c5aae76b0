#!/usr/bin/env bash
# The project's own checks on the routed databases of both levels. Every check runs, and
# the script fails if any of them failed.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
results=build/flow

# scan shift through every chain
scripts/scan_shift.sh gsel_part --db $results/gsel_part/results/6_final.odb || status=1
scripts/scan_shift.sh gsel_top --db $results/gsel_top/results/6_final.odb \
  --part-db $results/gsel_part/results/6_final.odb || status=1

# trunk segments and clock slew
for level in gsel_part gsel_top; do
  CHECK_DB=$results/$level/results/6_final.odb \
    openroad -exit -no_splash -threads 2 scripts/check_trunk.tcl || status=1
  for corner in slow fast typ; do
    for mode in func shift; do
      CHECK_DB=$results/$level/results/6_final.odb CHECK_CORNER=$corner CHECK_MODE=$mode \
        openroad -exit -no_splash -threads 2 scripts/check_clock_slew.tcl || status=1
    done
  done
done

# flat timing, skew and insertion over both levels
for corner in slow fast; do
  for mode in func shift; do
    FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_splash -exit -threads 2 scripts/flat_timing.tcl || status=1
  done
done

# the kit's antenna deck on both levels' GDS, the top's with the partitions merged
for level in gsel_part gsel_top; do
  scripts/antenna_deck.sh $results/$level/results/6_final.gds $level build/checks/antenna/$level || status=1
done

# TopMetal2 spacing
python3 scripts/check_tm2_spacing.py $results/gsel_top/results/6_final.gds || status=1

# floorplan and scan targets
make --no-print-directory check-floorplan || status=1

exit $status
