#!/usr/bin/env python3
import argparse
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

DUMMY_PREFIX = "clkload"


def fail(message):
    print(f"tree_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, width, short=None):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if short and len(fields) == width - 1:
            fail(f"{path}:{number}: {short} in '{line}'")
        if len(fields) != width:
            fail(f"{path}:{number}: expected {width} fields, cannot parse '{line}'")
        rows.append((number, fields))
    if not rows:
        fail(f"{path} is empty")
    return rows


def number_of(path, number, text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{number}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{number}: {what} '{text}' is not a number")
    return value


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return plain(pin).rsplit("/", 1)[0]


def read_sinks(folder):
    path = Path(folder) / "sinks.txt"
    sinks = {}
    dummies = 0
    for number, fields in read_rows(path, 10, "a sink with no arrival"):
        clock, pin, kind, level, buffers, gate, x, y, arrival, driver = fields
        if kind not in ("gated", "ungated", "sram"):
            fail(f"{path}:{number}: unknown kind '{kind}'")
        if (kind == "gated") == (gate == "-"):
            fail(f"{path}:{number}: kind {kind} does not agree with gate '{gate}'")
        if pin.startswith(DUMMY_PREFIX):
            dummies += 1
            continue
        if pin in sinks:
            fail(f"{path}:{number}: pin {pin} is listed twice")
        sinks[pin] = {
            "clock": clock,
            "kind": kind,
            "level": int(number_of(path, number, level, "level")),
            "buffers": int(number_of(path, number, buffers, "buffer count")),
            "gate": gate,
            "x": number_of(path, number, x, "x"),
            "y": number_of(path, number, y, "y"),
            "arrival": number_of(path, number, arrival, "arrival"),
            "driver": driver,
        }
    return sinks, dummies


def read_nodes(folder):
    path = Path(folder) / "nodes.txt"
    nodes = {}
    for number, fields in read_rows(path, 9, "a tree cell with no arrival"):
        clock, instance, cell, level, x, y, arrival, gate, driver = fields
        if instance in nodes:
            fail(f"{path}:{number}: instance {instance} is listed twice")
        nodes[instance] = {
            "clock": clock,
            "cell": cell,
            "level": int(number_of(path, number, level, "level")),
            "x": number_of(path, number, x, "x"),
            "y": number_of(path, number, y, "y"),
            "arrival": number_of(path, number, arrival, "arrival"),
            "gate": gate,
            "driver": driver,
        }
    return nodes


def read_holds(folder):
    path = Path(folder) / "hold_endpoints.txt"
    holds = {}
    for number, (endpoint, launch) in read_rows(path, 2):
        if endpoint in holds:
            fail(f"{path}:{number}: endpoint {endpoint} is listed twice")
        holds[endpoint] = launch
    return holds


def read_port_registers(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 1:
            fail(f"{path}:{number}: expected one instance name, cannot parse '{line}'")
        names.add(plain(fields[0]))
    if not names:
        fail(f"{path} lists no register")
    return names


def literal(text):
    return f"``{text}``"


def table(headers, rows):
    cells = [list(headers)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    out = [rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out.append(rule)
    return "\n".join(out)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def span(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low}-{high}"


def spread(values):
    return f"{min(values):.1f} / {sum(values) / len(values):.1f} / {max(values):.1f}"


def branch_rows(label, pins, slow, fast):
    return [
        label,
        len(pins),
        span([slow[pin]["level"] for pin in pins]),
        span([slow[pin]["buffers"] for pin in pins]),
        spread([slow[pin]["arrival"] for pin in pins]),
        spread([fast[pin]["arrival"] for pin in pins]),
    ]


def compare_corners(slow, fast, slow_nodes, fast_nodes):
    if set(slow) != set(fast):
        only = sorted(set(slow) ^ set(fast))
        fail(f"the corners list different sinks, for example {only[0]}")
    for pin, row in slow.items():
        for key in ("clock", "kind", "level", "buffers", "gate", "driver"):
            if fast[pin][key] != row[key]:
                fail(f"sink {pin} has {key} {row[key]} at slow and {fast[pin][key]} at fast")
    if set(slow_nodes) != set(fast_nodes):
        only = sorted(set(slow_nodes) ^ set(fast_nodes))
        fail(f"the corners list different tree cells, for example {only[0]}")


def branch_of(register, clock):
    if register["kind"] == "gated":
        return register["gate"]
    if register["kind"] == "sram":
        return "sram"
    return "ungated" if clock == "clk_core" else f"ungated {clock}"


def main():
    parser = argparse.ArgumentParser(description="clock-tree tables from tree_report.tcl output")
    parser.add_argument("slow_dir")
    parser.add_argument("fast_dir")
    parser.add_argument("--port-registers", metavar="FILE",
                        help="register instance names at ports, one per line")
    arguments = parser.parse_args()

    slow, slow_dummies = read_sinks(arguments.slow_dir)
    fast, _ = read_sinks(arguments.fast_dir)
    slow_nodes = read_nodes(arguments.slow_dir)
    fast_nodes = read_nodes(arguments.fast_dir)
    compare_corners(slow, fast, slow_nodes, fast_nodes)
    holds = read_holds(arguments.fast_dir)
    slow_holds = read_holds(arguments.slow_dir)
    if set(holds) != set(slow_holds):
        fail("the corners list different hold endpoints")
    port_registers = None
    if arguments.port_registers:
        port_registers = read_port_registers(arguments.port_registers)
        missing = port_registers - {instance_of(pin) for pin in slow}
        if missing:
            fail(f"{len(missing)} listed port registers have no clock pin in the report, "
                 f"for example {sorted(missing)[0]}")

    output = []

    # sinks per branch
    by_clock = defaultdict(list)
    for pin, row in slow.items():
        by_clock[row["clock"]].append(pin)
    rows = []
    for clock in sorted(by_clock, key=lambda name: (name != "clk_core", name)):
        pins = by_clock[clock]
        ungated = [pin for pin in pins if slow[pin]["kind"] == "ungated"]
        sram = [pin for pin in pins if slow[pin]["kind"] == "sram"]
        gates = defaultdict(list)
        for pin in pins:
            if slow[pin]["kind"] == "gated":
                gates[slow[pin]["gate"]].append(pin)
        rows.append(branch_rows(f"{clock}, whole tree", pins, slow, fast))
        if ungated:
            rows.append(branch_rows(f"{clock}, ungated registers", ungated, slow, fast))
        if sram:
            rows.append(branch_rows(f"{clock}, SRAM clock pins", sram, slow, fast))
        if port_registers is not None:
            at_port = [pin for pin in pins if instance_of(pin) in port_registers]
            if at_port:
                rows.append(branch_rows(f"{clock}, port registers", at_port, slow, fast))
        for gate in sorted(gates, key=lambda name: (-len(gates[name]), name)):
            rows.append(branch_rows(literal(gate), gates[gate], slow, fast))
    output.append(heading("Clock sinks by branch", "-"))
    output.append("")
    output.append(
        f"Levels count every buffer and ICG above the sink, buffers count only the buffers. "
        f"Insertion is the latest arrival at the clock pin in ps (min / mean / max) with "
        f"placement parasitics. The {slow_dummies} dummy loads of the tree builder are left "
        f"out. Gated branches follow their clock's rows, largest first.")
    if port_registers is None:
        output.append("")
        output.append("No list of port registers was given, so the table has no port-register row.")
    else:
        output.append("")
        output.append(f"The port-register row covers the {len(port_registers)} registers "
                      f"of {arguments.port_registers}.")
    output.append("")
    output.append(table(["branch", "sinks", "levels", "buffers", "SS insertion (ps)",
                         "FF insertion (ps)"], rows))

    # ICG placement
    gate_sinks = defaultdict(list)
    for pin, row in slow.items():
        if row["kind"] == "gated":
            gate_sinks[row["gate"]].append(pin)
    rows = []
    for gate in sorted(gate_sinks, key=lambda name: (-len(gate_sinks[name]), name)):
        if gate not in slow_nodes:
            fail(f"ICG {gate} has sinks but no row in nodes.txt")
        node = slow_nodes[gate]
        xs = [slow[pin]["x"] for pin in gate_sinks[gate]]
        ys = [slow[pin]["y"] for pin in gate_sinks[gate]]
        centre_x = sum(xs) / len(xs)
        centre_y = sum(ys) / len(ys)
        distance = abs(node["x"] - centre_x) + abs(node["y"] - centre_y)
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        rows.append([literal(gate), node["clock"], len(gate_sinks[gate]), node["level"],
                     f"{node['arrival']:.1f}", f"{distance:.1f}", f"{half_perimeter:.1f}"])
    output.append("")
    output.append(heading("Clock gates", "-"))
    output.append("")
    output.append(
        "Level and arrival are those of the ICG clock input at SS. The distance runs from the "
        "ICG to the centroid of its sinks along x plus y, and the half-perimeter is that of the "
        "box around its sinks, both in um.")
    output.append("")
    output.append(table(["ICG", "clock", "sinks", "level", "SS arrival (ps)",
                         "to centroid (um)", "half-perimeter (um)"], rows))

    # hold endpoints by branch pair
    register_of = {}
    for pin, row in slow.items():
        register_of[instance_of(pin)] = row

    def side(pin):
        if "/" not in pin:
            return "port", "port", None
        register = register_of.get(instance_of(pin))
        if register is None:
            return None, None, None
        kind = register["kind"]
        return branch_of(register, register["clock"]), kind, register["gate"]

    pairs = Counter()
    kinds = Counter()
    unresolved = Counter()
    launch_changed = 0
    for endpoint, launch in holds.items():
        if slow_holds[endpoint] != launch:
            launch_changed += 1
        capture_branch, capture_kind, capture_gate = side(endpoint)
        if capture_branch is None:
            unresolved["input of a logic cell, not of a register"] += 1
            continue
        if launch == "-":
            unresolved["register input with no hold path in func"] += 1
            continue
        launch_branch, launch_kind, launch_gate = side(launch)
        if launch_branch is None:
            unresolved["startpoint is not on a clock sink"] += 1
            continue
        pairs[(launch_branch, capture_branch)] += 1
        if launch_kind == "gated" and capture_kind == "gated":
            launch_kind = capture_kind = "gated, same ICG" if launch_gate == capture_gate \
                else "gated, other ICG"
        kinds[(launch_kind, capture_kind)] += 1
    resolved = sum(pairs.values())

    output.append("")
    output.append(heading("Hold endpoints by branch", "-"))
    output.append("")
    output.append(
        f"The report lists {len(holds)} pins that a hold cell drives directly, each with the "
        f"startpoint of its worst hold path at FF in func. {resolved} of them are register or "
        f"SRAM inputs with a startpoint and are counted here. A register's branch is its ICG, "
        f"``ungated`` (``ungated clk_cfg`` on clk_cfg), ``sram`` or ``port``. The startpoint "
        f"differs between SS and FF on "
        f"{launch_changed} endpoints.")
    output.append("")
    rows = [[literal(launch), literal(capture), count]
            for (launch, capture), count in sorted(pairs.items(),
                                                   key=lambda item: (-item[1], item[0]))[:20]]
    output.append(table(["launch branch", "capture branch", "endpoints"], rows))
    output.append("")
    rows = [[launch, capture, count]
            for (launch, capture), count in sorted(kinds.items(),
                                                   key=lambda item: (-item[1], item[0]))]
    rows.append(["total", "", resolved])
    output.append(table(["launch kind", "capture kind", "endpoints"], rows))
    output.append("")
    rows = [[reason, count] for reason, count in sorted(unresolved.items())]
    rows.append(["total", sum(unresolved.values())])
    output.append("Pins that were not counted above:")
    output.append("")
    output.append(table(["pin", "endpoints"], rows))

    print("\n".join(output))


if __name__ == "__main__":
    main()
