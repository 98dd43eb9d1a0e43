#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

NAME = "lunella_rsp"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBS = FLOW_HOME / "platforms/asap7/lib/NLDM"
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
ROOT = Path(__file__).resolve().parent.parent

# write_timing_model times the ports on the same extracted network with the same timer, so
# setup and hold differ from the flat paths only by the five decimals of the Liberty text.
CONSTRAINT_TOLERANCE_PS = 1.0
# The model keeps clock-to-output as the driver's own table shifted by the internal delay,
# with the internal net lumped onto the driver. The flat path sees that net as RC, so a long
# port net reads later (fault, with 17 fF of wire, by 4.2 ps at SS on run r10).
DELAY_TOLERANCE_PS = 5.0

SHOWN_PORTS = set()

CHECKED_ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
INSERTION_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}


class ViewError(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: can't read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = tokenize(path.read_text(), path)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != word:
            found, line = tokens[index] if index < len(tokens) else ("end of file", tokens[-1][1])
            raise ViewError(f"{path}:{line}: expected {word!r}, found {found!r}")
        index += 1

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statement(parent):
        nonlocal index
        name, line = tokens[index]
        index += 1
        if tokens[index][0] == ":":
            index += 1
            parent.attributes[name] = value(tokens[index][0])
            index += 1
            # OpenSTA ends some simple attributes with the line instead of a semicolon
            if tokens[index][0] == ";":
                index += 1
            elif tokens[index][1] == tokens[index - 1][1]:
                expect(";")
            return
        expect("(")
        args = []
        while tokens[index][0] != ")":
            args.append(value(tokens[index][0]))
            index += 1
            if tokens[index][0] == ",":
                index += 1
        expect(")")
        if tokens[index][0] == "{":
            index += 1
            group = Group(name, args, line)
            while tokens[index][0] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            expect(";")
            parent.attributes[name] = args

    top = Group("file", [], 1)
    try:
        while index < len(tokens):
            statement(top)
    except IndexError:
        raise ViewError(f"{path}: ends inside a statement")
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or len(top.groups) != 1:
        raise ViewError(f"{path}: expected one library group and nothing else")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace(",", " ").split()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            x0, x1 = axis[i], axis[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def liberty_model(path, corner):
    library = parse_liberty(path)
    if library.args != [f"{NAME}_{corner}"]:
        raise ViewError(f"{path}: library is {library.args}, expected {NAME}_{corner}")
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ViewError(f"{path}: units are not ps and fF")
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = template
    cells = library.children("cell")
    if [cell.args for cell in cells] != [[NAME]]:
        raise ViewError(f"{path}: expected the one cell {NAME}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
        else:
            raise ViewError(f"{path}:{group.line}: unexpected group {group.kind}")

    ports = {}
    arcs = {}
    notes = []
    for pin in pins:
        name = pin.args[0]
        ports[name] = {"direction": pin.attributes["direction"], "capacitance": float(pin.attributes["capacitance"])}
        for timing in pin.groups:
            if timing.kind != "timing":
                raise ViewError(f"{path}:{timing.line}: unexpected group {timing.kind} in pin {name}")
            kind = timing.attributes.get("timing_type")
            if kind in INSERTION_ARCS:
                notes.append(f"{kind} of {name} not compared")
                continue
            if kind not in CHECKED_ARCS:
                raise ViewError(f"{path}:{timing.line}: arc type {kind} of {name} is not checked")
            clock = timing.attributes["related_pin"]
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
                if table.kind in ("rise_transition", "fall_transition"):
                    continue
                if table.kind not in edge:
                    raise ViewError(f"{path}:{table.line}: unexpected table {table.kind}")
                values = numbers(table.attributes["values"][0])
                if table.args == ["scalar"]:
                    axis = [0.0]
                else:
                    template = templates[table.args[0]]
                    if "variable_2" in template.attributes or template.attributes["variable_1"] != "total_output_net_capacitance":
                        raise ViewError(f"{path}:{table.line}: table is not one-dimensional in load")
                    axis = numbers((table.attributes.get("index_1") or template.attributes["index_1"])[0])
                if len(axis) != len(values):
                    raise ViewError(f"{path}:{table.line}: {len(values)} values on an axis of {len(axis)}")
                arcs[(CHECKED_ARCS[kind], name, edge[table.kind], clock)] = (axis, values, table.line)
    return ports, arcs, notes


# lef

def parse_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    pin_name = None
    layer = None
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "PIN":
            pin_name = words[1]
            pin = pins.setdefault(pin_name, {"direction": None, "use": None, "shapes": set()})
            section = "pin"
        elif keyword == "END" and section == "pin" and words[1:] == [pin_name]:
            pin = None
            section = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            box = tuple(round(float(word) * 1000) for word in words[1:])
            if section == "pin":
                pin["shapes"].add((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, set()).add(box)
            else:
                raise ViewError(f"{path}:{number}: RECT outside a pin or OBS")
        elif keyword == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO",
                         "FOREIGN", "CLASS", "PORT", "SITE", "SYMMETRY", "ORIGIN") or line in ("END", "END UNITS", "END LIBRARY"):
            pass
        elif keyword == "END" and words[1:] == [NAME]:
            pass
        else:
            raise ViewError(f"{path}:{number}: can't read {line!r}")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    return size, pins, obstructions


def side(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    sides = [name for name, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                         ("north", y1 == height)) if touches]
    return "+".join(sides) or "inside"


# tool sessions

DATABASE_TCL = """
read_db {odb}
set block [ord::get_db_block]
set out [open {tsv} w]
set die [$block getDieArea]
puts $out "die\\t[$die xMin]\\t[$die yMin]\\t[$die xMax]\\t[$die yMax]"
set box [$block getBBox]
puts $out "bbox\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
puts $out "dbu\\t[$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {{
  puts $out "pin\\t[$bterm getName]\\t[$bterm getIoType]\\t[$bterm getSigType]"
  foreach bpin [$bterm getBPins] {{
    foreach shape [$bpin getBoxes] {{
      puts $out "shape\\t[$bterm getName]\\t[[$shape getTechLayer] getName]\\t[$shape xMin]\\t[$shape yMin]\\t[$shape xMax]\\t[$shape yMax]"
    }}
  }}
}}
puts $out done
close $out
"""

# Port paths as write_timing_model measures them: setup is the data delay less the capture
# clock delay plus the check's margin, hold the reverse, both the worst over the endpoints,
# and clock-to-output the latest arrival from a register.
FLAT_TCL = """
foreach file {{{libs}}} {{ read_liberty $file }}
read_verilog {netlist}
link_design {name}
read_spef {spef}
read_sdc {sdc}
read_spef {spef}

set out [open {tsv} w]
proc ps {{seconds}} {{ format %.4f [sta::time_sta_ui $seconds] }}

# parasitics
# A driver without parasitics is accepted only where its net has no load, as on the dummy
# loads of the clock tree and the unused SRAM outputs.
report_parasitic_annotation -report_unannotated > {annotation}
set report [open {annotation}]
set drivers 0
while {{[gets $report line] >= 0}} {{
  if {{[string match "Found *" $line] || [string trim $line] eq ""}} continue
  incr drivers
  set pins [get_pins -quiet [string trim $line]]
  if {{[llength $pins] != 1}} {{
    puts $out "unannotated\\t[string trim $line]\\tnot found"
    continue
  }}
  set net [[lindex $pins 0] net]
  if {{$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}} {{
    puts $out "unannotated\\t[get_full_name [lindex $pins 0]]\\t[get_full_name $net]"
  }}
}}
close $report
puts $out "annotation\\t$drivers"

foreach port [get_ports *] {{
  puts $out "port\\t[get_full_name $port]\\t[get_property $port direction]"
}}

set clock_ports {{}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{ lappend clock_ports [get_full_name $source] }}
}}

foreach port [all_inputs] {{
  if {{[get_full_name $port] in $clock_ports}} continue
  foreach {{edge option}} {{rise -rise_from fall -fall_from}} {{
    foreach end [sta::find_timing_paths $option $port -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {{
      if {{[$end is_unconstrained] || [$end is_output_delay] || [$end target_clk_edge] eq "NULL"}} continue
      set path [$end path]
      set data [expr {{[$path arrival] - [[$path start_path] arrival]}}]
      set capture [$end target_clk_delay]
      if {{[$end min_max] eq "max"}} {{
        set kind setup
        set margin [expr {{$data - $capture + [$end margin]}}]
      }} else {{
        set kind hold
        set margin [expr {{$capture - $data + [$end margin]}}]
      }}
      puts $out "$kind\\t[get_full_name $port]\\t$edge\\t[sta::get_name [$end target_clk]]\\t[ps $margin]\\t[get_full_name [$end pin]]"
    }}
  }}
}}

foreach {{edge option}} {{rise -rise_to fall -fall_to}} {{
  foreach end [sta::find_timing_paths $option [all_outputs] -path_delay min_max -group_path_count 10000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {{
    if {{[$end is_unconstrained]}} continue
    set start [[$end path] start_path]
    if {{[[$start pin] is_top_level_port]}} {{
      puts $out "through\\t[get_full_name [$start pin]]\\t$edge\\t-\\t0\\t[get_full_name [$end pin]]"
      continue
    }}
    set kind [expr {{[$end min_max] eq "max" ? "clock_to_output" : "clock_to_output_min"}}]
    set clock [sta::get_name [get_property $end startpoint_clock]]
    puts $out "$kind\\t[get_full_name [$end pin]]\\t$edge\\t$clock\\t[ps [[$end path] arrival]]\\t[get_full_name [$start pin]]"
  }}
}}
puts $out done
close $out
"""


def run_tool(command, script, log):
    with open(log, "w") as stream:
        result = subprocess.run(command + [str(script)], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if result.returncode or errors:
        raise ViewError(f"{command[0]} failed (exit {result.returncode}), see {log}: {' '.join(errors[:3])}")
    return text


def read_tsv(path):
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["done"]:
        raise ViewError(f"{path}: incomplete")
    return rows[:-1]


def database_session(odb, work):
    script = work / "database.tcl"
    tsv = work / "database.tsv"
    script.write_text(DATABASE_TCL.format(odb=odb, tsv=tsv))
    run_tool(["openroad", "-no_init", "-no_splash", "-exit"], script, work / "database.log")
    return read_tsv(tsv)


def corner_libs(corner):
    process = corner.upper()
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        libs += [KIT_LIBS / f"asap7sc7p5t_AO_{vt}_{process}_nldm_211120.lib.gz",
                 KIT_LIBS / f"asap7sc7p5t_INVBUF_{vt}_{process}_nldm_220122.lib.gz",
                 KIT_LIBS / f"asap7sc7p5t_OA_{vt}_{process}_nldm_211120.lib.gz",
                 KIT_LIBS / f"asap7sc7p5t_SEQ_{vt}_{process}_nldm_220123.lib",
                 KIT_LIBS / f"asap7sc7p5t_SIMPLE_{vt}_{process}_nldm_211120.lib.gz"]
    libs += [KIT_LIBS / f"{sram}.lib" for sram in SRAMS]
    for lib in libs:
        if not lib.is_file():
            raise ViewError(f"kit library {lib} is missing")
    return libs


def flat_session(views, work, corner):
    # The model is characterized without derates and without the ports' driving cell, so the
    # flat paths are timed without both. Every other line of the delivered SDC stands.
    sdc = work / f"flat_{corner}.sdc"
    kept = [line for line in (views / f"{NAME}_func_{corner}.sdc").read_text().splitlines()
            if not line.startswith(("set_timing_derate", "set_driving_cell"))]
    sdc.write_text("\n".join(kept) + "\n")
    script = work / f"flat_{corner}.tcl"
    tsv = work / f"flat_{corner}.tsv"
    script.write_text(FLAT_TCL.format(libs=" ".join(str(lib) for lib in corner_libs(corner)), netlist=views / f"{NAME}.v",
                                      name=NAME, spef=views / f"{NAME}_{corner}.spef", sdc=sdc, tsv=tsv,
                                      annotation=work / f"annotation_{corner}.txt"))
    run_tool(["sta", "-no_splash", "-exit"], script, work / f"flat_{corner}.log")
    return read_tsv(tsv)


# comparisons

def read_sdc(path):
    text = path.read_text().replace("\\\n", " ")
    loads = {}
    for load, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", text, re.M):
        loads[port] = float(load)
    input_clocks = {}
    for clock, port in re.findall(r"^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$", text, re.M):
        input_clocks[port] = clock
    no_hold = set(re.findall(r"^set_false_path -hold\s+-from \[get_clocks \{(\S+)\}\]\s+-to \[get_clocks \{(\S+)\}\]$", text, re.M))
    return loads, input_clocks, no_hold


def compare_corner(views, corner, rows, ports, arcs, notes, supplies, failures):
    annotated = False
    flat = {}
    flat_ports = {}
    early = {}
    through = []
    for row in rows:
        kind = row[0]
        if kind == "port":
            flat_ports[row[1]] = row[2]
            continue
        if kind == "through":
            through.append(f"{row[1]} -> {row[5]}")
            continue
        if kind == "unannotated":
            failures.append(f"{corner}: driver {row[1]} of net {row[2]} has no parasitics in the SPEF")
            continue
        if kind == "annotation":
            annotated = True
            continue
        value = float(row[4])
        if kind == "clock_to_output_min":
            key = ("clock_to_output", row[1], row[2], row[3])
            if key not in early or value < early[key][0]:
                early[key] = (value, row[5])
            continue
        key = (kind, row[1], row[2], row[3])
        if key not in flat or value > flat[key][0]:
            flat[key] = (value, row[5])

    if not annotated:
        failures.append(f"{corner}: the parasitic annotation was not reported")
    if through:
        failures.append(f"{corner}: paths from an input port to an output port, which the check does not model: {through[:3]}")
    for port, direction in sorted(flat_ports.items()):
        if port not in ports:
            failures.append(f"{corner}: netlist port {port} is not in the Liberty model")
        elif ports[port]["direction"] != direction:
            failures.append(f"{corner}: {port} is {direction} in the netlist and {ports[port]['direction']} in the Liberty model")
    for port in sorted(set(ports) - set(flat_ports)):
        if port in supplies:
            if any(key[1] == port for key in arcs):
                failures.append(f"{corner}: supply pin {port} has timing arcs")
        else:
            failures.append(f"{corner}: Liberty pin {port} is not a netlist port")

    loads, input_clocks, no_hold = read_sdc(views / f"{NAME}_func_{corner}.sdc")
    worst = {}
    compared = 0
    for key in sorted(set(arcs) | set(flat)):
        kind, port, edge, clock = key
        label = f"{corner} {kind} {port} {edge} to {clock}"
        if key not in flat and kind == "hold" and (input_clocks.get(port), clock) in no_hold:
            notes.append(f"hold arc {port} {edge} to {clock} stands in the model, while the constraints "
                         f"give {input_clocks[port]} to {clock} no hold relation")
            continue
        if key not in flat:
            failures.append(f"{label}: in the Liberty model (line {arcs[key][2]}) but no such flat path")
            continue
        if key not in arcs:
            failures.append(f"{label}: flat path to {flat[key][1]} but no Liberty arc")
            continue
        axis, values, line = arcs[key]
        if kind == "clock_to_output":
            load = loads.get(port, 0.0) + ports[port]["capacitance"]
            model = interpolate(axis, values, load)
            tolerance = DELAY_TOLERANCE_PS
        else:
            model = values[0]
            tolerance = CONSTRAINT_TOLERANCE_PS
        difference = model - flat[key][0]
        compared += 1
        if port in SHOWN_PORTS:
            print(f"  {kind} {port} {edge}: Liberty {model:.2f} ps, flat {flat[key][0]:.2f} ps, "
                  f"flat later by {-difference:+.2f} ps")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge)
        if abs(difference) > tolerance:
            failures.append(f"{label}: Liberty {model:.2f} ps (line {line}), flat {flat[key][0]:.2f} ps "
                            f"through {flat[key][1]}, {difference:+.2f} ps against {tolerance} ps")

    spread = max((flat[key][0] - early[key][0], key[1]) for key in early if key in flat)
    print(f"{corner}: {compared} arcs compared, setup and hold within {CONSTRAINT_TOLERANCE_PS} ps, "
          f"clock-to-output within {DELAY_TOLERANCE_PS} ps")
    for kind, (difference, port, edge) in sorted(worst.items()):
        print(f"  {kind:16s} largest difference {difference:+7.2f} ps ({port} {edge})")
    print(f"  clock_to_output  earliest arrival up to {spread[0]:.1f} ps before the model's ({spread[1]})")
    for note in sorted(set(notes)):
        print(f"  note: {note}")


def compare_lef(lef, liberty_ports, database, failures):
    size, pins, obstructions = lef
    die = bbox = None
    db_pins = {}
    for row in database:
        if row[0] == "die":
            die = [int(value) for value in row[1:]]
        elif row[0] == "bbox":
            bbox = tuple(int(value) for value in row[1:])
        elif row[0] == "dbu" and row[1] != "1000":
            failures.append(f"database has {row[1]} units per micron, the LEF 1000")
        elif row[0] == "pin":
            db_pins[row[1]] = {"direction": row[2], "use": row[3], "shapes": set()}
        elif row[0] == "shape":
            db_pins[row[1]]["shapes"].add((row[2], tuple(int(value) for value in row[3:])))
    if die[:2] != [0, 0] or (die[2], die[3]) != size:
        failures.append(f"LEF SIZE {size} against the die {die}")
    for layer, boxes in sorted(obstructions.items()):
        if boxes != {bbox}:
            failures.append(f"LEF OBS on {layer} is {sorted(boxes)}, the database's extent is {bbox}")

    sides = {}
    for name in sorted(set(pins) | set(db_pins)):
        if name not in db_pins:
            failures.append(f"LEF pin {name} is not in the database")
            continue
        if name not in pins:
            failures.append(f"database pin {name} is not in the LEF")
            continue
        lef_pin, db_pin = pins[name], db_pins[name]
        if lef_pin["direction"] != db_pin["direction"]:
            failures.append(f"LEF pin {name} is {lef_pin['direction']}, the database's {db_pin['direction']}")
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        db_layers = sorted({layer for layer, _ in db_pin["shapes"]})
        if lef_layers != db_layers:
            failures.append(f"LEF pin {name} is on {lef_layers}, in the database on {db_layers}")
        lef_sides = sorted({side(box, size) for _, box in lef_pin["shapes"]})
        db_sides = sorted({side(box, size) for _, box in db_pin["shapes"]})
        if lef_sides != db_sides:
            failures.append(f"LEF pin {name} is on the {'/'.join(lef_sides)} side, in the database on the {'/'.join(db_sides)}")
        elif lef_pin["shapes"] != db_pin["shapes"]:
            failures.append(f"LEF pin {name} shapes differ from the database's")
        if db_pin["use"] not in ("POWER", "GROUND"):
            key = (lef_sides[0] if len(lef_sides) == 1 else "several", "+".join(lef_layers))
            sides[key] = sides.get(key, 0) + 1
            if name not in liberty_ports:
                failures.append(f"LEF pin {name} is not in the Liberty model")
    for name in sorted(set(liberty_ports) - set(pins)):
        failures.append(f"Liberty pin {name} is not in the LEF")
    print("LEF: " + ", ".join(f"{count} signal pins {where} on {layers}" for (where, layers), count in sorted(sides.items())))


def check_sdc(path, failures):
    text = path.read_text()
    for pattern, what in ((r"^\s*source\s", "sources a file"), (r"/opt/signoff", "names the sign-off installation"),
                          (r"reference_pin", "names a register of the layout"), (re.escape(str(ROOT)), "names this checkout")):
        if re.search(pattern, text, re.M):
            failures.append(f"{path.name} {what}")
    if not re.search(r"^create_clock ", text, re.M) or not re.search(r"^set_input_delay ", text, re.M):
        failures.append(f"{path.name} has no clock or no input delay")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed database.")
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--odb", type=Path, default=Path(f"build/flow/results/asap7/{NAME}/eco/6_final.odb"))
    parser.add_argument("--work", type=Path, help="scripts and logs (default: VIEWS/check)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--show", nargs="*", default=[], help="ports whose arcs are printed")
    args = parser.parse_args()
    SHOWN_PORTS.update(args.show)
    views = args.views.resolve() if args.views.exists() else args.views
    work = (args.work or args.views / "check").resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    expected = [f"{NAME}.gds", f"{NAME}.lef", f"{NAME}.v"]
    expected += [f"{NAME}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
    expected += [f"{NAME}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not (args.views / name).is_file()]
    missing += [str(args.odb)] if not args.odb.is_file() else []
    if missing:
        print("FAIL: missing " + ", ".join(missing))
        return 1

    for mode in MODES:
        for corner in CORNERS:
            check_sdc(args.views / f"{NAME}_{mode}_{corner}.sdc", failures)

    try:
        lef = parse_lef(views / f"{NAME}.lef")
        models = {corner: liberty_model(views / f"{NAME}_{corner}.lib", corner) for corner in args.corners}
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            database = pool.submit(database_session, args.odb.resolve(), work)
            flat = {corner: pool.submit(flat_session, views, work, corner) for corner in args.corners}
            compare_lef(lef, models[args.corners[0]][0], database.result(), failures)
            for corner in args.corners:
                ports, arcs, notes = models[corner]
                supplies = {name for name, pin in lef[1].items() if pin["use"] in ("POWER", "GROUND")}
                compare_corner(views, corner, flat[corner].result(), ports, arcs, notes, supplies, failures)
    except (ViewError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} differences)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
