#!/usr/bin/env python3
import math
import subprocess
import sys
import tempfile
from pathlib import Path

GROUPS = [
    ("primary", "primary engine", (240, 160, 150)),
    ("checker", "checker engine", (146, 197, 222)),
    ("input", "sample input", (27, 158, 119)),
    ("spectrum", "spectrum output", (217, 95, 2)),
    ("detection", "detection output", (117, 112, 179)),
    ("compare", "comparators", (231, 41, 138)),
    ("memory", "retained, coefficients", (230, 171, 2)),
    ("registers", "register port", (120, 90, 30)),
    ("other", "clock tree, buffers", (200, 200, 200)),
]
GROUP_INDEX = {key: index for index, (key, _, _) in enumerate(GROUPS)}

DIE_WIDTH = 640
MARGIN = 10
LEGEND_COLUMNS = 3
LEGEND_ROW = 18
FONT = "DejaVu-Sans"


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_data(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not any(line.strip() for line in lines):
        fail(f"{path} is empty")
    die = None
    macros = []
    cells = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            box = [float(value) for value in fields[1:5]]
        except ValueError:
            box = []
        if len(box) != 4 or box[2] < box[0] or box[3] < box[1]:
            fail(f"{path}:{number}: cannot parse '{line}'")
        if kind in ("die", "core") and len(fields) == 5:
            if kind == "die":
                die = box
        elif kind == "macro" and len(fields) == 6:
            macros.append((box, fields[5]))
        elif kind == "cell" and len(fields) == 6 and fields[5] in GROUP_INDEX:
            cells.append((box, GROUP_INDEX[fields[5]]))
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{path} has no die box")
    if not cells:
        fail(f"{path} has no cells")
    return die, macros, cells


def box_filter(values, columns, rows):
    across = [0.0] * len(values)
    for row in range(rows):
        start = row * columns
        line = values[start:start + columns]
        for column in range(columns):
            across[start + column] = sum(line[max(0, column - 1):column + 2])
    result = [0.0] * len(values)
    for index in range(len(values)):
        result[index] = across[index]
        if index >= columns:
            result[index] += across[index - columns]
        if index + columns < len(values):
            result[index] += across[index + columns]
    return result


def macro_label(name):
    parts = name.replace(".", "/").split("/")
    if len(parts) > 1:
        parts = parts[:-1]
    words = []
    for part in parts:
        words += part.removeprefix("u_").split("_")
    if len(words[-1]) == 1:
        words[-1] = words[-1].upper()
    return " ".join(words)


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_picture.py DATA PNG")
    data_path, png_path = sys.argv[1:]
    die, macros, cells = read_data(data_path)

    # geometry
    scale = DIE_WIDTH / (die[2] - die[0])
    die_height = math.ceil((die[3] - die[1]) * scale)
    legend_rows = math.ceil(len(GROUPS) / LEGEND_COLUMNS)
    width = DIE_WIDTH + 2 * MARGIN
    height = die_height + 2 * MARGIN + legend_rows * LEGEND_ROW + 6

    def to_x(x):
        return MARGIN + (x - die[0]) * scale

    def to_y(y):
        return MARGIN + (die[3] - y) * scale

    # cell coverage per pixel
    cover = [[0.0] * (DIE_WIDTH * die_height) for _ in GROUPS]
    for box, group in cells:
        left = (box[0] - die[0]) * scale
        right = (box[2] - die[0]) * scale
        top = (die[3] - box[3]) * scale
        bottom = (die[3] - box[1]) * scale
        column_range = range(max(0, int(left)), min(DIE_WIDTH, math.ceil(right)))
        for row in range(max(0, int(top)), min(die_height, math.ceil(bottom))):
            share_y = min(bottom, row + 1) - max(top, row)
            for column in column_range:
                share_x = min(right, column + 1) - max(left, column)
                cover[group][row * DIE_WIDTH + column] += share_x * share_y

    # Each pixel takes the colour of the group with the most cell area within one pixel of
    # it, faded toward white where the placement is sparse. The rows are finer than a pixel,
    # so the raw coverage shows moire stripes without the 3x3 window.
    pixels = bytearray(b"\xff" * (width * height * 3))
    smooth = [box_filter(plane, DIE_WIDTH, die_height) for plane in cover]
    for row in range(die_height):
        for column in range(DIE_WIDTH):
            index = row * DIE_WIDTH + column
            shares = [plane[index] for plane in smooth]
            density = sum(shares) / 9
            if density < 0.05:
                continue
            colour = GROUPS[shares.index(max(shares))][2]
            weight = min(1.0, 0.4 + round(2 * density) / 2)
            offset = ((row + MARGIN) * width + column + MARGIN) * 3
            for channel in range(3):
                pixels[offset + channel] = round(255 - weight * (255 - colour[channel]))

    # outlines, macros and legend
    draw = [f"viewbox 0 0 {width} {height}", f"font '{FONT}'", "stroke-antialias 0"]
    draw.append("fill none stroke '#000000' stroke-width 1")
    draw.append(f"rectangle {MARGIN - 1},{MARGIN - 1} {MARGIN + DIE_WIDTH},{MARGIN + die_height}")
    for box, name in macros:
        left, top, right, bottom = to_x(box[0]), to_y(box[3]), to_x(box[2]), to_y(box[1])
        draw.append("fill '#4a4a4a' stroke '#1a1a1a' stroke-width 1")
        draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
        label = macro_label(name)
        size = max(7, min(12, int((bottom - top - 6) / (0.6 * len(label)))))
        draw.append("push graphic-context")
        draw.append(f"translate {(left + right) / 2:.1f},{(top + bottom) / 2:.1f}")
        draw.append("rotate -90")
        draw.append(f"fill '#ffffff' stroke none font-size {size} text-anchor middle")
        draw.append(f"text 0,{size * 0.35:.1f} '{label}'")
        draw.append("pop graphic-context")
    column_width = DIE_WIDTH / LEGEND_COLUMNS
    for index, (_, legend, colour) in enumerate(GROUPS):
        x = MARGIN + (index % LEGEND_COLUMNS) * column_width
        y = MARGIN + die_height + 8 + (index // LEGEND_COLUMNS) * LEGEND_ROW
        draw.append("fill '#{:02x}{:02x}{:02x}' stroke '#606060' stroke-width 1".format(*colour))
        draw.append(f"rectangle {x:.0f},{y:.0f} {x + 12:.0f},{y + 12:.0f}")
        draw.append("fill '#000000' stroke none font-size 12 text-anchor start")
        draw.append(f"text {x + 18:.0f},{y + 11:.0f} '{legend}'")

    # The policy of the installed ImageMagick refuses -draw @file, so the drawing is read
    # as an MVG image and laid over the cell raster.
    with tempfile.TemporaryDirectory() as folder:
        raster = Path(folder) / "cells.ppm"
        raster.write_bytes(f"P6 {width} {height} 255\n".encode() + pixels)
        drawing = Path(folder) / "drawing.mvg"
        drawing.write_text("\n".join(draw) + "\n")
        command = ["magick", str(raster), "(", "-background", "none", f"mvg:{drawing}", ")",
                   "-composite", "+dither", "-colors", "64", f"PNG8:{png_path}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            fail("magick is not on PATH")
        if result.returncode != 0:
            fail(f"magick failed with exit {result.returncode}: {result.stderr.strip()}")

    print(f"layout_picture: {len(cells)} cells and {len(macros)} macros drawn, "
          f"{width}x{height} pixels, {Path(png_path).stat().st_size} bytes in {png_path}")


if __name__ == "__main__":
    main()
