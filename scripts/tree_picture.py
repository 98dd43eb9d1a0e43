#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
import tempfile
from pathlib import Path

DUMMY_PREFIX = "clkload"
PICTURE_WIDTH = 900
MARGIN = 10
LEGEND_ROW = 20
FONT = "DejaVu-Sans"

BRANCH_COLOURS = [
    "#1f77b4", "#2ca02c", "#9467bd", "#8c564b", "#17becf", "#7fa7ff",
    "#7fd37f", "#393b79", "#637939", "#2f8f8f", "#b9a3e3", "#9edae5",
]
UNGATED_COLOUR = "#a0a0a0"
LEVEL_COLOURS = [
    "#000000", "#2b0040", "#4b0060", "#6a0080", "#87009a", "#a3009f", "#bd0090",
    "#d1007a", "#e0205e", "#ea4a3c", "#f07a1a", "#f0a800", "#d8d000",
]
WIRE_COLOURS = {"clk_core": "#b0b0b0", "clk_cfg": "#0040ff"}


def fail(message):
    print(f"tree_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, width):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != width:
            fail(f"{path}:{number}: expected {width} fields, cannot parse '{line}'")
        try:
            values = [float(fields[index]) for index in (6, 7)] if width == 10 \
                else [float(fields[index]) for index in (3, 4, 5)]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        rows.append((fields, values))
    if not rows:
        fail(f"{path} is empty")
    return rows


def read_tree(folder):
    sinks = []
    for fields, (x, y) in read_rows(Path(folder) / "sinks.txt", 10):
        clock, pin, kind, _, _, gate = fields[:6]
        if pin.startswith(DUMMY_PREFIX):
            continue
        if kind not in ("gated", "ungated", "sram"):
            fail(f"unknown sink kind '{kind}' on {pin}")
        sinks.append({"clock": clock, "kind": kind, "gate": gate, "x": x, "y": y})
    nodes = {}
    for fields, (level, x, y) in read_rows(Path(folder) / "nodes.txt", 9):
        clock, instance, cell = fields[:3]
        if instance.startswith(DUMMY_PREFIX):
            continue
        nodes[instance] = {"clock": clock, "cell": cell, "level": int(level), "x": x, "y": y,
                           "driver": fields[8]}
    if not sinks or not nodes:
        fail(f"{folder} holds no sinks or no tree cells")
    return sinks, nodes


def ring_radius(level, top_level):
    return 2.0 + 4.0 * (top_level - level) / max(1, top_level - 1)


def branch_colours(sinks):
    # Neighbouring branches would often share a colour if the palette were simply cycled in
    # name order, so each ICG takes the colour whose nearest earlier user is furthest away.
    centres = {}
    for sink in sinks:
        if sink["kind"] == "gated":
            centres.setdefault(sink["gate"], []).append((sink["x"], sink["y"]))
    order = sorted(centres, key=lambda gate: (-len(centres[gate]), gate))
    placed = {}
    colours = {}
    for gate in order:
        points = centres[gate]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        best = None
        for index, colour in enumerate(BRANCH_COLOURS):
            users = placed.get(colour, [])
            nearest = min((math.hypot(x - ux, y - uy) for ux, uy in users), default=math.inf)
            score = (nearest, -len(users), -index)
            if best is None or score > best[0]:
                best = (score, colour)
        colours[gate] = best[1]
        placed.setdefault(best[1], []).append((x, y))
    return colours


def main():
    parser = argparse.ArgumentParser(description="clock-tree picture from tree_report.tcl output")
    parser.add_argument("folder")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, default=[231.228, 153.9],
                        metavar=("WIDTH", "HEIGHT"), help="die size in um")
    arguments = parser.parse_args()
    die_width, die_height = arguments.die
    if die_width <= 0 or die_height <= 0:
        fail("the die size must be positive")
    sinks, nodes = read_tree(arguments.folder)
    colours = branch_colours(sinks)

    # geometry
    scale = (PICTURE_WIDTH - 2 * MARGIN) / die_width
    die_pixels = math.ceil(die_height * scale)
    top_level = max(node["level"] for node in nodes.values())
    if top_level > len(LEVEL_COLOURS):
        fail(f"the tree has {top_level} levels, the picture has colours for {len(LEVEL_COLOURS)}")
    height = die_pixels + 2 * MARGIN + 3 * LEGEND_ROW + 8

    def to_x(x):
        return MARGIN + x * scale

    def to_y(y):
        return MARGIN + (die_height - y) * scale

    draw = [f"viewbox 0 0 {PICTURE_WIDTH} {height}", f"font '{FONT}'"]
    draw.append("fill '#ffffff' stroke none")
    draw.append(f"rectangle 0,0 {PICTURE_WIDTH},{height}")
    draw.append("fill none stroke '#000000' stroke-width 1")
    draw.append(f"rectangle {MARGIN},{MARGIN} {to_x(die_width):.1f},{to_y(0):.1f}")

    # wires from each tree cell to its driver
    draw.append("stroke-width 0.7 fill none")
    for clock in sorted(WIRE_COLOURS):
        draw.append(f"stroke '{WIRE_COLOURS[clock]}'")
        for node in nodes.values():
            driver = nodes.get(node["driver"])
            if node["clock"] != clock or driver is None:
                continue
            draw.append(f"line {to_x(node['x']):.1f},{to_y(node['y']):.1f} "
                        f"{to_x(driver['x']):.1f},{to_y(driver['y']):.1f}")

    # register sinks
    draw.append("stroke none")
    for kind in ("ungated", "gated"):
        for sink in sinks:
            if sink["kind"] != kind:
                continue
            colour = colours[sink["gate"]] if kind == "gated" else UNGATED_COLOUR
            x, y = to_x(sink["x"]), to_y(sink["y"])
            draw.append(f"fill '{colour}' rectangle {x - 1:.1f},{y - 1:.1f} {x + 1:.1f},{y + 1:.1f}")

    # buffers, ICGs and SRAM clock pins
    draw.append("fill none stroke-width 1.3")
    for node in sorted(nodes.values(), key=lambda node: -node["level"]):
        if node["cell"].startswith("ICG"):
            continue
        x, y = to_x(node["x"]), to_y(node["y"])
        radius = ring_radius(node["level"], top_level)
        draw.append(f"stroke '{LEVEL_COLOURS[node['level'] - 1]}' "
                    f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")
    draw.append("stroke '#000000' stroke-width 1.2")
    for name, node in nodes.items():
        if not node["cell"].startswith("ICG"):
            continue
        x, y = to_x(node["x"]), to_y(node["y"])
        colour = colours.get(name, "#ffffff")
        draw.append(f"fill '{colour}' polygon {x:.1f},{y - 6:.1f} {x + 6:.1f},{y:.1f} "
                    f"{x:.1f},{y + 6:.1f} {x - 6:.1f},{y:.1f}")
    draw.append("fill '#000000' stroke '#ffffff' stroke-width 1")
    for sink in sinks:
        if sink["kind"] == "sram":
            x, y = to_x(sink["x"]), to_y(sink["y"])
            draw.append(f"rectangle {x - 4:.1f},{y - 4:.1f} {x + 4:.1f},{y + 4:.1f}")

    # legend
    legend_top = to_y(0) + 8
    draw.append("fill '#000000' stroke none font-size 12 text-anchor start")
    draw.append(f"text {MARGIN},{legend_top + 12:.0f} 'tree level'")
    for level in range(1, top_level + 1):
        x = MARGIN + 80 + (level - 1) * 34
        y = legend_top + 8
        radius = ring_radius(level, top_level)
        draw.append(f"fill none stroke '{LEVEL_COLOURS[level - 1]}' stroke-width 1.3 "
                    f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")
        draw.append(f"fill '#000000' stroke none text {x + 7:.0f},{y + 4:.0f} '{level}'")

    row = legend_top + LEGEND_ROW + 8
    column = MARGIN
    for index, colour in enumerate(BRANCH_COLOURS[:4]):
        draw.append(f"fill '{colour}' stroke none rectangle {column + index * 5},{row - 1} "
                    f"{column + index * 5 + 2},{row + 1}")
    draw.append(f"fill '#000000' text {column + 26},{row + 4} 'sink behind an ICG (colour of its ICG)'")
    column += 270
    draw.append(f"fill '{UNGATED_COLOUR}' rectangle {column},{row - 1} {column + 2},{row + 1}")
    draw.append(f"fill '#000000' text {column + 10},{row + 4} 'ungated sink'")
    column += 105
    draw.append(f"fill '#000000' stroke '#ffffff' stroke-width 1 "
                f"rectangle {column - 4},{row - 4} {column + 4},{row + 4}")
    draw.append(f"fill '#000000' stroke none text {column + 10},{row + 4} 'SRAM clock pin'")
    column += 125
    draw.append(f"fill '{BRANCH_COLOURS[0]}' stroke '#000000' stroke-width 1.2 polygon "
                f"{column},{row - 6} {column + 6},{row} {column},{row + 6} {column - 6},{row}")
    draw.append(f"fill '#000000' stroke none text {column + 10},{row + 4} 'ICG'")

    row += LEGEND_ROW
    column = MARGIN
    draw.append(f"fill none stroke '{LEVEL_COLOURS[5]}' stroke-width 1.3 "
                f"circle {column + 4},{row} {column + 8},{row}")
    draw.append(f"fill '#000000' stroke none text {column + 14},{row + 4} "
                f"'clock buffer (colour and size by level)'")
    column += 270
    for clock in sorted(WIRE_COLOURS):
        draw.append(f"fill none stroke '{WIRE_COLOURS[clock]}' stroke-width 2 "
                    f"line {column},{row} {column + 18},{row}")
        draw.append(f"fill '#000000' stroke none text {column + 24},{row + 4} "
                    f"'{clock} cell to its driver'")
        column += 220

    # The policy of the installed ImageMagick refuses -draw @file, so the drawing is read
    # as an MVG image.
    with tempfile.TemporaryDirectory() as folder:
        drawing = Path(folder) / "tree.mvg"
        drawing.write_text("\n".join(draw) + "\n")
        command = ["magick", "-background", "white", f"mvg:{drawing}", "-flatten",
                   "+dither", "-colors", "128", f"PNG8:{arguments.png}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            fail("magick is not on PATH")
        if result.returncode != 0:
            fail(f"magick failed with exit {result.returncode}: {result.stderr.strip()}")

    gates = sum(1 for node in nodes.values() if node["cell"].startswith("ICG"))
    print(f"tree_picture: {len(sinks)} sinks, {len(nodes) - gates} buffers and {gates} ICGs drawn, "
          f"{PICTURE_WIDTH}x{height} pixels, {Path(arguments.png).stat().st_size} bytes "
          f"in {arguments.png}")


if __name__ == "__main__":
    main()
