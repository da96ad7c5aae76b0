#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent

# TM2.bR of the kit
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
# pairs closer than this are listed, so that the report shows the nearest neighbours even when clean
LISTED_UM = 20.0

DUMP = r"""
read_db $::env(TM2_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set out [open $::env(TM2_BOXES) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
proc emit {out kind box} { puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          puts $out "[$net getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        emit $out [$net getName] $sbox
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { if {[$box getTechLayer] eq $layer} { emit $out [$bterm getName] $box } }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] { foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] } }
  set transform [$inst getTransform]
  foreach box $shapes {
    if {[$box getTechLayer] ne $layer} continue
    set lower [odb::new_Point [$box xMin] [$box yMin]]
    set upper [odb::new_Point [$box xMax] [$box yMax]]
    $transform apply $lower
    $transform apply $upper
    puts $out "[$inst getName] [expr {min([$lower getX], [$upper getX])}] [expr {min([$lower getY], [$upper getY])}] \
      [expr {max([$lower getX], [$upper getX])}] [expr {max([$lower getY], [$upper getY])}]"
  }
}
close $out
"""


def fail(message):
    print(f"check_tm2_spacing: FAIL {message}")
    sys.exit(1)


def from_gds(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{path} has {len(top)} top cells")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        return kdb.Region(), layout.dbu, top[0].name
    # merged here, because a region read straight from a layout is lost with the layout
    return kdb.Region(top[0].begin_shapes_rec(index)).merged(), layout.dbu, top[0].name


def from_odb(path):
    with tempfile.TemporaryDirectory() as folder:
        boxes = pathlib.Path(folder) / "boxes.txt"
        script = pathlib.Path(folder) / "dump.tcl"
        script.write_text(DUMP)
        environment = {"TM2_DB": str(path), "TM2_BOXES": str(boxes)}
        run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                             env={**os.environ, **environment}, capture_output=True, text=True)
        if run.returncode != 0 or not boxes.exists():
            fail(f"openroad could not read {path}: {run.stdout[-400:]}{run.stderr[-400:]}")
        lines = boxes.read_text().split("\n")
    dbu = 1.0 / float(lines[0].split()[1])
    region = kdb.Region()
    for line in lines[1:]:
        if line.strip():
            x0, y0, x1, y1 = (int(value) for value in line.split()[-4:])
            region.insert(kdb.Box(x0, y0, x1, y1))
    return region, dbu, path.stem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", default=ROOT / "build/flow/gsel_top/results/6_final.gds",
                        help="GDS, or an OpenROAD database (.odb)")
    parser.add_argument("--report", default=ROOT / "build/checks/tm2_spacing.rpt")
    arguments = parser.parse_args()
    path = pathlib.Path(arguments.layout).absolute()
    report = pathlib.Path(arguments.report).absolute()

    if not path.exists():
        fail(f"no layout {path}")
    region, dbu, name = from_odb(path) if path.suffix == ".odb" else from_gds(path)
    region.merge()
    if region.is_empty():
        fail(f"no TopMetal2 in {path}")

    def units(value):
        return round(value / dbu)

    # The parts of lines wider than 5 um survive an opening by half that width, as in the kit's deck.
    wide = region.sized(-units(WIDE_UM / 2)).sized(units(WIDE_UM / 2)) & region
    run = units(RUN_UM) + 1
    near = region.separation_check(wide, units(LISTED_UM), min_projection=run)
    pairs = []
    for pair in near.each():
        distance = pair.distance() * dbu
        box = pair.bbox()
        pairs.append((distance, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    pairs.sort()
    parallel = [pair.distance() * dbu for pair in region.space_check(units(LISTED_UM), min_projection=run).each()]
    violations = [pair for pair in pairs if pair[0] < SPACE_UM - dbu / 2]

    report.parent.mkdir(parents=True, exist_ok=True)
    with report.open("w") as out:
        out.write(f"layout {path} ({name})\n")
        out.write(f"TopMetal2: {region.count()} merged polygons, {wide.count()} parts wider than {WIDE_UM} um\n")
        out.write(f"rule: {SPACE_UM} um between lines where one is wider than {WIDE_UM} um and the run "
                  f"exceeds {RUN_UM} um\n\n")
        out.write(f"{'space_um':>9} {'x0':>10} {'y0':>10} {'x1':>10} {'y1':>10}  verdict\n")
        for distance, x0, y0, x1, y1 in pairs[:200]:
            verdict = "FAIL" if distance < SPACE_UM - dbu / 2 else "ok"
            out.write(f"{distance:9.3f} {x0:10.3f} {y0:10.3f} {x1:10.3f} {y1:10.3f}  {verdict}\n")

    nearest = f"nearest to a wide line {pairs[0][0]:.3f} um" if pairs else f"no wide line within {LISTED_UM} um"
    if parallel:
        nearest += f", nearest parallel pair of any width {min(parallel):.3f} um"
    summary = (f"{name}: {region.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um, "
               f"{nearest}, report {report}")
    if violations:
        distance, x0, y0, x1, y1 = violations[0]
        fail(f"{summary}, {len(violations)} pairs under {SPACE_UM} um, first {distance:.3f} um at "
             f"({x0:.2f}, {y0:.2f})")
    print(f"check_tm2_spacing: PASS {summary}")


if __name__ == "__main__":
    main()
