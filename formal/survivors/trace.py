#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def read_vcd(path):
    codes = {}
    values = {}
    steps = []
    time = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$var":
            codes.setdefault(words[3], []).append(words[4])
        elif line.startswith("#"):
            if time is not None:
                steps.append((time, dict(values)))
            time = int(line[1:])
        elif line[0] in "01xz" and len(words) == 1:
            for name in codes.get(line[1:], []):
                values[name] = line[0]
        elif line[0] == "b":
            for name in codes.get(words[1], []):
                values[name] = words[0][1:]
    steps.append((time, dict(values)))
    # yosys sim writes each cycle at 10 k and applies its inputs at 10 k + 5,
    # so the second sample shows a cycle's inputs beside its state
    return [values for time, values in steps if time % 10 == 5]


def show(value):
    if value is not None and re.fullmatch(r"[01]+", value):
        number = int(value, 2)
        return str(number) if number < 10 else hex(number)
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--inputs", nargs="*", default=[], help="miter inputs to print, as regular expressions")
    parser.add_argument("--state", nargs="*", default=[], help="gold and gate signals to print side by side")
    parser.add_argument("--differ", type=int, default=8, help="differing gold and gate signals to list")
    arguments = parser.parse_args()
    steps = read_vcd(arguments.vcd)
    names = sorted(steps[-1])
    inputs = [name for name in names if "." not in name or name.startswith("init.")]
    paired = sorted({name[7:] for name in names if name.startswith("u_gold.")})

    for index, values in enumerate(steps):
        shown = []
        for pattern in arguments.inputs:
            shown += ["{}={}".format(name, show(values.get(name))) for name in inputs if re.fullmatch(pattern, name)]
        for pattern in arguments.state:
            for name in paired:
                if re.fullmatch(pattern, name):
                    gold, gate = values.get("u_gold." + name), values.get("u_gate." + name)
                    shown.append("{}={}".format(name, show(gold) if gold == gate else show(gold) + "/" + show(gate)))
        differing = [name for name in paired if values.get("u_gold." + name) != values.get("u_gate." + name)]
        text = "step {:3}  {}".format(index, " ".join(shown))
        if differing and arguments.differ:
            text += "  differ: " + " ".join(differing[:arguments.differ]) + (" ..." if len(differing) > arguments.differ else "")
        print(text)


if __name__ == "__main__":
    main()
