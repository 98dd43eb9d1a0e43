#!/usr/bin/env python3
"""Hold endpoints by path class, and the drop from the flow's estimate to extraction.

Reads the files of scripts/hold_endpoints.tcl for one database (PREFIX_MODE_RC.txt, with RC
placement, grt, SS, TT and FF) and the sinks of scripts/tree_report.tcl, which name each
register's leaf and gate. Writes, per mode and class, the endpoint count, the flow's slack
and the drop (flow's slack, worst over its slow and fast corner, minus the extracted slack at
each corner), as quantiles, in ps.

  hold_classes.py FOLDER PREFIX SINKS [LOW HIGH]

LOW and HIGH (ps, default 20 and 25) limit the drop statistics to endpoints whose flow slack
(global route) lies in [LOW, HIGH): the endpoints that the repair left at its margin of LOW
or just above it. An endpoint with more flow slack than that has more room than its drop:
its extracted slack is listed as well.
"""
import collections
import os
import sys

# The second column of the last table: the worst drop over endpoints with global-route slack
# below this, for classes with no endpoint in the band.
WIDE = 40.0

CLASSES = [
    ("si_leaf", "scan-in, launch and capture on one leaf"),
    ("si_branch", "scan-in, one gate, different leaves"),
    ("si_gates", "scan-in, between gates (or ungated)"),
    ("d", "register D inputs"),
    ("enable", "clock-gate enables (ENA)"),
    ("sram", "SRAM inputs"),
    ("reset_port", "reset synchronizers and inputs from ports"),
    ("cfg_core", "clk_cfg to clk_core links"),
    ("output", "output ports"),
    ("scan_enable", "scan-enable pins (timed only by the flow's shift repair)"),
]


def fail(message):
    print(f"hold_classes: FAIL: {message}")
    sys.exit(1)


def read_endpoints(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line")
            end, start, launch, capture, slack = fields
            rows[end] = (start, launch, capture, float(slack))
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def read_sinks(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    leaf_of, gate_of = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 10:
                fail(f"{path}:{number}: unparsed line")
            pin = fields[1].replace("\\", "")
            inst = pin.rsplit("/", 1)[0]
            leaf_of[inst] = fields[9]
            gate_of[inst] = fields[5]
    return leaf_of, gate_of


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(end, start, launch, capture, leaf_of, gate_of):
    end_inst = instance(end)
    start_inst = instance(start)
    pin = end.rsplit("/", 1)[-1] if end_inst else None
    if end_inst is None:
        return "output"
    if launch != capture and launch != "-" and capture != "-":
        return "cfg_core"
    if pin == "SE":
        return "scan_enable"
    if start_inst is None or "_reset." in end_inst:
        return "reset_port"
    if pin == "ENA":
        return "enable"
    if pin not in ("D", "SI"):
        return "sram"
    if pin == "SI":
        if leaf_of.get(start_inst) is not None and leaf_of.get(start_inst) == leaf_of.get(end_inst):
            return "si_leaf"
        gate = gate_of.get(end_inst)
        if gate not in (None, "-") and gate == gate_of.get(start_inst):
            return "si_branch"
        return "si_gates"
    return "d"


def quantiles(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return f"{pick(0.5):.1f} / {pick(0.99):.1f} / {values[-1]:.1f}"


def main():
    if len(sys.argv) not in (4, 6):
        fail("usage: hold_classes.py FOLDER PREFIX SINKS [LOW HIGH]")
    folder, prefix, sinks = sys.argv[1:4]
    low, high = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else (20.0, 25.0)
    leaf_of, gate_of = read_sinks(sinks)
    names = dict(CLASSES)
    print(f"Hold endpoints of {prefix} by class (ps). Flow slack is the worst of the slow and the")
    print("fast corner with the estimate named; drop is flow slack minus extracted slack at the")
    print(f"corner, median / 99th percentile / worst, over endpoints whose global-route slack lies")
    print(f"in [{low:g}, {high:g}) ps.")
    print()
    margins = collections.defaultdict(float)
    worst_all = collections.defaultdict(float)
    for mode in ("func", "shift"):
        flow = {rc: read_endpoints(os.path.join(folder, f"{prefix}_{mode}_{rc}.txt")) for rc in ("placement", "grt")}
        ext = {corner: read_endpoints(os.path.join(folder, f"{prefix}_{mode}_{corner}.txt")) for corner in ("SS", "TT", "FF")}
        table = collections.defaultdict(lambda: collections.defaultdict(list))
        for end, (start, launch, capture, slack) in flow["placement"].items():
            kind = classify(end, start, launch, capture, leaf_of, gate_of)
            row = table[kind]
            row["count"].append(1)
            row["placement"].append(slack)
            below = {}
            for corner in ("SS", "TT", "FF"):
                if end in ext[corner]:
                    row[f"ext_{corner}"].append(ext[corner][end][3])
            for rc in ("placement", "grt"):
                if end not in flow[rc]:
                    continue
                estimate = flow[rc][end][3]
                if rc == "grt":
                    row["grt"].append(estimate)
                if rc == "grt" and kind != "scan_enable" and estimate < WIDE:
                    for corner in ("SS", "TT", "FF"):
                        if end in ext[corner]:
                            worst_all[kind] = max(worst_all[kind], estimate - ext[corner][end][3])
                if not low <= flow["grt"].get(end, (0, 0, 0, -1e9))[3] < high:
                    continue
                for corner in ("SS", "TT", "FF"):
                    if end in ext[corner]:
                        drop = estimate - ext[corner][end][3]
                        row[f"drop_{rc}_{corner}"].append(drop)
                        if rc == "grt" and kind != "scan_enable":
                            margins[kind] = max(margins[kind], drop)
        print(f"{mode}")
        print("~" * len(mode))
        print()
        print("::")
        print()
        print(f"  {'class':<11} {'ends':>6}  {'below 5/10/15/20 (grt)':<22}  {'drop, placement SS | TT | FF':<60}  drop, global route SS | TT | FF")
        for kind, _ in CLASSES:
            if kind not in table:
                continue
            row = table[kind]
            grt = row["grt"]
            below = "/".join(str(sum(1 for value in grt if value < limit)) for limit in (5, 10, 15, 20))
            place = " | ".join(quantiles(row[f"drop_placement_{corner}"]) for corner in ("SS", "TT", "FF"))
            route = " | ".join(quantiles(row[f"drop_grt_{corner}"]) for corner in ("SS", "TT", "FF"))
            print(f"  {kind:<11} {len(row['count']):>6}  {below:<22}  {place:<60}  {route}")
        print()
        print("  extracted slack, worst at SS / TT / FF:")
        for kind, _ in CLASSES:
            if kind not in table:
                continue
            row = table[kind]
            worst = " / ".join(f"{min(row[f'ext_{corner}']):.1f}" if row[f"ext_{corner}"] else "-" for corner in ("SS", "TT", "FF"))
            print(f"  {kind:<11} {worst}")
        print()
    print(f"Worst drop from the global-route estimate to extraction, both modes, every corner, over")
    print(f"endpoints with global-route slack in [{low:g}, {high:g}) ps (scan-enable pins are not timed by")
    print("sign-off):")
    print()
    print(f"  {'class':<11} {'band':>8}  {'below ' + str(int(WIDE)) + ' ps':>8}")
    for kind, text in CLASSES:
        if kind in margins or kind in worst_all:
            print(f"  {kind:<11} {margins.get(kind, 0.0):6.1f} ps {worst_all.get(kind, 0.0):6.1f} ps  {text}")


if __name__ == "__main__":
    main()
