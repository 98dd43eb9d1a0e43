#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/lunella_rsp/base"

SLVT_SHARE_MAX = 0.32
UTILIZATION = 0.54
ASPECT = 1.5
CELL_ESTIMATE = 50000
MACROS = {"fakeram_256x128": 5, "fakeram_256x64": 1, "fakeregfile_64x64": 2}

# One line per instance, then the core and die, then the clock source of every flop and the
# test enable of every clock gate, each traced back through buffers and inverters.
DUMP = r"""
read_db {odb}
set block [ord::get_db_block]
proc area {box} { return [expr {[$box dx] * [$box dy] / 1e6}] }
proc driver_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return none }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} { return "cell:$master" }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set net [$pin getNet] }
    }
  }
  return none
}
set out [open {dump} w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "INST [$master getName] [$master getType] [expr {[$master getWidth] * [$master getHeight] / 1e6}] [$inst isPlaced]"
  set name [$master getName]
  if {[regexp {^(SDFH|DFF)} $name]} {
    puts $out "FLOP [list [$inst getName]] [driver_of [[$inst findITerm CLK] getNet]]"
  } elseif {[regexp {^ICG} $name]} {
    puts $out "GATE [list [$inst getName]] [driver_of [[$inst findITerm SE] getNet]]"
  }
}
puts $out "CORE [area [$block getCoreArea]] [[$block getCoreArea] dx] [[$block getCoreArea] dy]"
puts $out "DIE [[$block getDieArea] dx] [[$block getDieArea] dy]"
close $out
"""


def fail(message):
    print(f"check_cells: FAIL: {message}")
    sys.exit(1)


def dump(odb, work):
    if not odb.exists():
        fail(f"no database {odb}")
    target = work / (odb.stem + ".txt")
    script = work / (odb.stem + ".tcl")
    script.write_text(DUMP.replace("{odb}", str(odb)).replace("{dump}", str(target)))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out on {odb}")
    if result.returncode != 0 or not target.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not read {odb}")
    figures = {"masters": [], "flops": [], "gates": []}
    for number, line in enumerate(target.read_text().splitlines(), 1):
        fields = line.split()
        if fields[0] == "INST" and len(fields) == 5:
            figures["masters"].append((fields[1], fields[2], float(fields[3]), fields[4] == "1"))
        elif fields[0] == "FLOP" and len(fields) >= 3:
            figures["flops"].append((" ".join(fields[1:-1]).strip("{}"), fields[-1]))
        elif fields[0] == "GATE" and len(fields) >= 3:
            figures["gates"].append((" ".join(fields[1:-1]).strip("{}"), fields[-1]))
        elif fields[0] == "CORE" and len(fields) == 4:
            figures["core"] = float(fields[1])
        elif fields[0] == "DIE" and len(fields) == 3:
            figures["die"] = (int(fields[1]), int(fields[2]))
        else:
            fail(f"{target}:{number}: unparsed line: {line}")
    if "core" not in figures or "die" not in figures:
        fail(f"{target} has no core or die")
    return figures


def logic(masters):
    """Standard cells that are not taps, fill or decap."""
    return [entry for entry in masters if entry[1] == "CORE" and not re.match(r"(TAPCELL|FILLER|DECAP)", entry[0])]


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match[1] if match else None


def main():
    parser = argparse.ArgumentParser(description="Cell figures of the requirements that sign-off does not measure.")
    parser.add_argument("--floorplan", default=str(RESULTS / "2_floorplan.odb"))
    parser.add_argument("--placed", default=str(RESULTS / "3_place.odb"))
    parser.add_argument("--final", default=str(RESULTS / "6_final.odb"))
    parser.add_argument("--until-place", action="store_true", help="judge the floorplan and placement only")
    parser.add_argument("--slvt-max", type=float, default=SLVT_SHARE_MAX)
    parser.add_argument("--cell-band", type=float, default=0.2,
                        help="largest deviation of the placed cells from the estimate of 50,000")
    arguments = parser.parse_args()

    misses = []
    rows = []

    def judge(name, value, text, passed):
        rows.append((name, text, "pass" if passed else "FAIL"))
        if not passed:
            misses.append(name)

    with tempfile.TemporaryDirectory() as directory:
        work = Path(directory)
        floorplan = dump(Path(arguments.floorplan), work)
        placed = dump(Path(arguments.placed), work)
        final = None if arguments.until_place else dump(Path(arguments.final), work)

    # floorplan
    occupied = sum(area for master, kind, area, _ in floorplan["masters"] if kind != "CORE_SPACER")
    utilization = occupied / floorplan["core"]
    judge("starting utilization", utilization, f"{100 * utilization:.1f}% (54% within 1 point)",
          abs(utilization - UTILIZATION) <= 0.01)
    width, height = floorplan["die"]
    aspect = width / height
    judge("die aspect", aspect, f"{aspect:.3f}:1 (1.5:1 within 1%)", abs(aspect / ASPECT - 1) <= 0.01)

    macros = Counter(master for master, kind, _, _ in floorplan["masters"] if kind.startswith("BLOCK"))
    judge("macros", sum(macros.values()),
          ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none",
          dict(macros) == MACROS)

    # placement
    cells = logic(placed["masters"])
    unplaced = sum(1 for entry in cells if not entry[3])
    count = len(cells)
    low, high = CELL_ESTIMATE * (1 - arguments.cell_band), CELL_ESTIMATE * (1 + arguments.cell_band)
    judge("placed cells", count, f"{count} ({low:.0f} to {high:.0f}), {unplaced} unplaced",
          low <= count <= high and unplaced == 0)
    repeaters = sum(1 for entry in cells if re.match(r"(BUF|INV|HB)", entry[0]))
    rows.append(("  of them buffers and inverters", f"{repeaters}", ""))
    placed_occupied = sum(area for master, kind, area, _ in placed["masters"] if kind != "CORE_SPACER")
    rows.append(("utilization after placement", f"{100 * placed_occupied / placed['core']:.1f}%", ""))

    # scan and clock gating
    scan_masters = [master for master, kind, _, _ in placed["masters"] if master.startswith("SDFH")]
    other_masters = [master for master, kind, _, _ in placed["masters"] if master.startswith("DFF")]
    synchronizer_flops = len(other_masters)
    judge("flops without scan", synchronizer_flops, f"{synchronizer_flops} of {len(scan_masters) + len(other_masters)} "
          "(the 4 reset synchronizer stages)", synchronizer_flops == 4)
    gated = sum(1 for _, source in placed["flops"] if source.startswith("cell:ICG"))
    rows.append(("flops behind a clock gate", f"{gated} of {len(placed['flops'])} "
                 f"({100 * gated / max(1, len(placed['flops'])):.0f}%)", ""))
    loose = [name for name, source in placed["gates"] if source != "port:scan_en"]
    judge("clock gates with test enable on scan_en", len(placed["gates"]) - len(loose),
          f"{len(placed['gates']) - len(loose)} of {len(placed['gates'])}" + (f", first miss {loose[0]}" if loose else ""),
          not loose and placed["gates"])

    # threshold voltage
    judged = final or placed
    stage = "final" if final else "placed"
    cells = logic(judged["masters"])
    kinds = Counter(flavour(master) for master, _, _, _ in cells)
    if kinds[None]:
        fail(f"{kinds[None]} cells have no threshold flavour in their name")
    share = kinds["SL"] / len(cells)
    area = sum(entry[2] for entry in cells)
    slvt_area = sum(entry[2] for entry in cells if flavour(entry[0]) == "SL")
    judge(f"SLVT share ({stage})", share, f"{100 * share:.1f}% of {len(cells)} cells, {100 * slvt_area / area:.1f}% "
          f"of cell area (at most {100 * arguments.slvt_max:.0f}%)", share <= arguments.slvt_max)
    rows.append((f"  LVT, RVT ({stage})", f"{100 * kinds['L'] / len(cells):.1f}%, {100 * kinds['R'] / len(cells):.1f}%", ""))
    if final:
        final_occupied = sum(area for master, kind, area, _ in final["masters"]
                             if kind != "CORE_SPACER" and not re.match(r"(FILLER|DECAP)", master))
        rows.append(("final cells, utilization", f"{len(cells)}, {100 * final_occupied / final['core']:.1f}%", ""))

    width = max(len(row[0]) for row in rows)
    for name, text, verdict in rows:
        print(f"  {name:{width}s}  {text}  {verdict}".rstrip())
    # a miss that signoff/pending lists by its name keeps the verdict open, as sign-off does
    pending = set()
    pending_file = Path(__file__).resolve().parent.parent / "signoff" / "pending"
    if pending_file.exists():
        pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip()}
    unlisted = [name for name in misses if name.replace(" ", "_") not in pending]
    if unlisted:
        fail(", ".join(unlisted))
    if misses:
        print(f"check_cells: OPEN: {', '.join(misses)} (listed in signoff/pending)")
        return
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
