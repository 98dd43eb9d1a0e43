#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import stopped

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("SURVIVORS_BUILD", ROOT / "build" / "survivors")).absolute()

MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v", "sim/ICGx1_ASAP7_75t_R.v"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]

# mutants as drawn by the sign-off run (build/signoff/function_r1/mutants)
MUTANTS = {
    "cfar_start": {
        "number": 1,
        "change": "u_checker_cfar.start inverted in 'active <= 1'b1;'",
        "file": "rtl/cfar_detector.sv", "line": 78,
        "old": "if (start) begin", "new": "if (~start) begin",
        "module": "cfar_detector",
        "instance": ("rtl/lunella_rsp.sv", 669, "cfar_detector u_checker_cfar ("),
        "checks": ["checker_cfar", "checker_cfar_after_pass"],
    },
    "issue_stage": {
        "number": 25,
        "change": "u_checker.issue_stage[2] stuck at 0 in 'issue_valid <= 1'b0;'",
        "file": "rtl/fft_engine.sv", "line": 229,
        "old": "issue_valid <= 1'b0;", "new": "issue_valid <= 1'b0;\n            issue_stage[2] <= 1'b0;",
        "module": "fft_engine",
        "instance": ("rtl/lunella_rsp.sv", 354, "fft_engine #("),
        "checks": ["checker_engine"],
    },
    "engines_idle": {
        "number": 97,
        "change": "u_lockstep_control.engines_idle stuck at 1 in '~run & engines_idle'",
        "file": "rtl/lockstep_control.sv", "line": 343,
        "old": "~run & engines_idle &", "new": "~run & 1'b1 &",
        # proved on the original: the term never decides the next value
        "checks": ["stopped_primary", "stopped_checker"],
    },
    # killed by the framing run, to show that the checks can fail
    "sample_ready": {
        "number": 110,
        "change": "u_sample_input.mismatch stuck at 0 in '~mismatch', in the logic of u_sample_input.ready",
        "file": "rtl/sample_input.sv", "line": 120,
        "old": "ready <= ~mismatch & ~discard", "new": "ready <= ~1'b0 & ~discard",
        "checks": ["top"],
    },
    # planted, not drawn: frees the slot of a pair that is about to replay
    "release_early": {
        "number": None,
        "change": "u_lockstep_control.release_valid loaded from last_beat instead of pair_done",
        "file": "rtl/lockstep_control.sv", "line": 117,
        "old": "release_valid <= pair_done;", "new": "release_valid <= last_beat;",
        "prove_on": "mutant",
        "checks": ["stopped_primary"],
    },
    # planted, not drawn: the checker sees the last-stage permit a cycle early
    "permit_early": {
        "number": None,
        "change": "u_lockstep_control.checker_last_permit loaded from permit instead of permit_lag",
        "file": "rtl/lockstep_control.sv", "line": 239,
        "old": "checker_last_permit <= permit_lag;", "new": "checker_last_permit <= permit;",
        "prove_on": "mutant",
        "checks": ["stopped_checker"],
    },
}

SCOPES = {
    "top": {
        "top": "lunella_rsp", "params": [], "blackbox": [], "shared": ["butterfly_lane"],
        "clock": "clk_core",
        # clk_cfg steps with clk_core, and both resets hold from power-up
        "reset": {"rst_core_n": 0, "rst_cfg_n": 0}, "reset_steps": 3,
        "init": {"u_core_reset.first_stage": 0, "u_core_reset.second_stage": 0,
                 "u_cfg_reset.first_stage": 0, "u_cfg_reset.second_stage": 0},
        "hold": {"scan_en": 0, "test_mode": 0},
        "ignore": ["scan_out"],
    },
    "checker_engine": {
        "top": "fft_engine", "params": ["INVERT=1"], "blackbox": [], "shared": ["butterfly_lane"],
        "clock": "clk",
        "reset": {"core_reset": 1}, "reset_steps": 1,
        "hold": {"scan_en": 0},
        "compare": ["conflict", "beat_valid", "beat_data", "beat_position", "idle"],
    },
    "checker_cfar": {
        "top": "cfar_detector", "params": [], "blackbox": [],
        "clock": "clk",
        "reset": {"core_reset": 1}, "reset_steps": 1,
        "hold": {"scan_en": 0},
        "compare": ["cfar_read", "cfar_read_address", "beat_valid", "beat_data", "beat_last"],
        # the sums port and the comparator look at these only when they are valid
        "qualify": {"cfar_read_address": "cfar_read", "beat_data": "beat_valid", "beat_last": "beat_valid"},
    },
    "lane": {"top": "butterfly_lane", "params": [], "blackbox": []},
}

# A lane loads its inputs only under these enables, so one lane driven by the
# gold copy stands for both copies while the enables agree and every input
# agrees whenever its enable is high.
LANE_INPUTS = {
    "enable_operand": ["window", "halve", "point_a", "point_b"],
    "enable_partial": ["coefficient"],
    "enable_product": [], "enable_sum": [], "enable_result": [],
}

# Data reach the control only through comparisons and detections, and the
# register port only through its clk_core outputs, so these are cut to free
# values. A cut can only add behaviour.
DATA_CUTS = ["access_request", "access_write", "access_address", "access_write_data",
             "u_primary.beat_data", "u_checker.beat_data",
             "u_spectrum_compare.compare_mismatch", "u_detection_compare.beat_mismatch"]
for copy in ("u_primary_cfar", "u_checker_cfar"):
    DATA_CUTS += [copy + "." + reg for reg in ("product", "product_cell", "product_local_max", "beat_data")]

CHECKS = {
    "checker_cfar": {"scope": "checker_cfar", "depth": 40, "induction": 8},
    # every pass ends with the read count at 74, so this starts the detector
    # as any finished pass leaves it rather than from any power-up state
    "checker_cfar_after_pass": {
        "scope": "checker_cfar", "depth": 40, "induction": 8, "init": {"read_count": 74},
        # as in the slice: a pass starts only when the detector is idle, and
        # never in the first advancing cycles after a core reset
        "assume": ["advance && (cfar_start || rerun_start) |-> !{active} && since_reset >= 8"],
    },
    "checker_engine": {
        "scope": "checker_engine", "depth": 20, "seconds": 150, "induction": 1,
        # the checker leaves its coefficient read outputs open
        "lemmas": {"exclude": ["state_coefficient_read_address", "state_coefficient_read_high"],
                   "valid": {"issue_stage": "issue_valid", "macro_stage": "macro_valid",
                             "capture_stage": "capture_valid"}},
    },
    "top": {"scope": "top", "depth": 200, "seconds": 180, "induction": 0},
    # The engines_idle mutant differs from the original only in the next
    # value of stopped, so the two agree at the ports exactly when the
    # original never has every other term of stopped true while an engine is
    # busy. The first part proves that of the primary and of its idle flag two
    # advancing cycles back, the second that the checker is idle whenever
    # that flag is.
    "stopped_primary": {"kind": "proof", "part": "primary", "depth": 24, "seconds": 300, "induction": 2},
    "stopped_checker": {"kind": "proof", "part": "checker", "depth": 24, "seconds": 300, "induction": 16,
                        "unique": True},
}

PDR_SECONDS = 300


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout"
    if result.returncode:
        sys.exit("{} failed, see {}".format(command[0], log))
    return "done"


def design_files():
    with open(ROOT / "design.json") as handle:
        return json.load(handle)["files"]


def patch(lines, number, old, new, path):
    if lines[number - 1].count(old) != 1:
        sys.exit("{}:{} does not hold '{}' once".format(path, number, old))
    lines = list(lines)
    lines[number - 1] = lines[number - 1].replace(old, new)
    return lines


def mutate(name):
    mutant = MUTANTS[name]
    target = BUILD / name / "rtl"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for path in design_files():
        lines = (ROOT / path).read_text().split("\n")
        copy = target / Path(path).name
        if path == mutant["file"]:
            changed = patch(lines, mutant["line"], mutant["old"], mutant["new"], path)
            if "module" in mutant:
                # only one instance carries the mutant, so it gets a module of its own
                module = mutant["module"]
                changed = patch(changed, 1, "module " + module, "module " + module + "_mutant", path)
                extra = target / (module + "_mutant.sv")
                extra.write_text("\n".join(changed))
                files.append(str(extra))
            else:
                lines = changed
        if "instance" in mutant and path == mutant["instance"][0]:
            _, number, old = mutant["instance"]
            lines = patch(lines, number, old, old.replace(mutant["module"], mutant["module"] + "_mutant", 1), path)
        copy.write_text("\n".join(lines))
        files.append(str(copy))
    (BUILD / name / "files.txt").write_text("\n".join(files) + "\n")


# flattened model of one design at one scope

def prepare(variant, scope_name):
    scope = SCOPES[scope_name]
    side = "lane" if scope_name == "lane" else ("gold" if variant == "gold" else "gate")
    out = BUILD / "models" / "{}_{}".format(variant, scope_name)
    out.mkdir(parents=True, exist_ok=True)
    top = scope["top"]
    if variant == "gold":
        files = [str(ROOT / path) for path in design_files()]
    else:
        files = (BUILD / variant / "files.txt").read_text().split()
        if MUTANTS[variant].get("module") == top:
            top += "_mutant"

    options = ["--top", top, "--ignore-assertions", "--compat", "vcs"]
    for param in scope["params"]:
        options += ["-G", param]
    for box in scope["blackbox"] + scope.get("shared", []):
        options += ["--blackboxed-module", box]
    script = [
        "read_verilog -lib " + " ".join(str(ROOT / model) for model in MODELS),
        "read_slang " + " ".join(options + files),
        "hierarchy -top " + top,
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        # an index past the end of a vector reads as x, which the solver
        # would leave free in each copy apart, so both read it as zero
        "techmap -map +/techmap.v t:$shiftx t:$bmux t:$demux",
        "setundef -zero",
        "opt_clean",
        "write_json raw.json",
    ]
    (out / "raw.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "raw.ys"], out / "raw.log", cwd=out)
    run([sys.executable, str(HERE / "clock_gates.py"), "raw.json", "ungated.json"], out / "gates.log", cwd=out)

    with open(out / "ungated.json") as handle:
        module = json.load(handle)["modules"][top]
    boxes = MACROS + scope["blackbox"] + scope.get("shared", [])
    everted = {name: cell["type"] for name, cell in module["cells"].items() if cell["type"] in boxes}
    original = {name for name in module["ports"]}

    script = [
        "read_json ungated.json",
        "hierarchy -top " + top,
        "expose -evert " + " ".join("t:" + kind for kind in boxes),
        "expose -dff",
        "rename {} {}".format(top, side),
        "write_json exposed.json",
    ]
    (out / "exposed.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "exposed.ys"], out / "exposed.log", cwd=out)

    with open(out / "exposed.json") as handle:
        design = json.load(handle)
    module = design["modules"][side]
    design["modules"] = {side: module}
    ports = module["ports"]
    nets = module["netnames"]
    cells = module["cells"]
    flops = [cell for cell in cells.values() if cell["type"] in ("$dff", "$dffe")]

    # every flop bit gets a state port, registered outputs included
    covered = set()
    for port, info in ports.items():
        if info["direction"] == "output" and port not in original:
            covered.update(bit for bit in info["bits"] if isinstance(bit, int))
    for cell in flops:
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int) and bit not in covered]
        if bits:
            name = "state_" + re.sub(r"[^A-Za-z0-9_]", "_", net_name(nets, bits))
            ports[name] = {"direction": "output", "bits": bits}
            nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
            covered.update(bits)
    state = {port: info for port, info in ports.items()
             if info["direction"] == "output" and port not in original}

    # Both copies take their first state from shared inputs. The flops behind
    # the multiplexers start at zero, which the first cycle never sees, so the
    # solver finds gold and gate flops equal from the first frame on.
    last = max([0] + [bit for cell in cells.values() for bits in cell["connections"].values()
                      for bit in bits if isinstance(bit, int)]
               + [bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)])

    def fresh(count):
        nonlocal last
        last += count
        return list(range(last - count + 1, last + 1))

    first = fresh(1)
    ports["first_cycle"] = {"direction": "input", "bits": first}
    nets["first_cycle"] = {"hide_name": 0, "bits": first, "attributes": {}}
    source = {}
    for port in sorted(state):
        bits = fresh(len(state[port]["bits"]))
        ports["init." + port] = {"direction": "input", "bits": bits}
        nets["init." + port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        for bit, init in zip(state[port]["bits"], bits):
            source.setdefault(bit, init)
    for number, cell in enumerate(flops):
        q = cell["connections"]["Q"]
        raw = fresh(len(q))
        width = format(len(q), "032b")
        cell["connections"]["Q"] = raw
        nets["$survivors$raw{}".format(number)] = {
            "hide_name": 1, "bits": raw, "attributes": {"init": "0" * len(raw)}}
        cells["$survivors$init{}".format(number)] = {
            "hide_name": 1, "type": "$mux",
            "parameters": {"WIDTH": width}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": raw, "B": [source[bit] for bit in q], "S": first, "Y": q},
        }
        # a flop that does not load in the first cycle must keep the shared
        # value, not its own zero
        if cell["type"] == "$dffe":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                sys.exit("{}: flop with a low enable".format(out))
            hold = fresh(len(q))
            cells["$survivors$hold{}".format(number)] = {
                "hide_name": 1, "type": "$mux",
                "parameters": {"WIDTH": width}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": q, "B": cell["connections"]["D"], "S": cell["connections"]["EN"], "Y": hold},
            }
            cell["type"] = "$dff"
            cell["connections"]["D"] = hold
            del cell["connections"]["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
    with open(out / "model.json", "w") as handle:
        json.dump(design, handle)

    classes = {"inputs": {}, "outputs": {}, "state": {}, "everted": {}}
    for port, info in ports.items():
        width = len(info["bits"])
        owner = port.rsplit(".", 1)[0] if "." in port else None
        if owner in everted:
            pins = classes["everted"].setdefault(owner, {"type": everted[owner], "pins": {}})["pins"]
            pins[port.rsplit(".", 1)[1]] = [info["direction"], width]
            if info["direction"] == "input":
                classes["inputs"][port] = width
        elif info["direction"] == "input":
            classes["inputs"][port] = width
        elif port in original:
            classes["outputs"][port] = width
        else:
            classes["state"][port] = width
    (out / "ports.json").write_text(json.dumps(classes, indent=1))


def net_name(nets, bits):
    for net, info in sorted(nets.items()):
        if set(bits) <= set(info["bits"]):
            return net
    return "q{}".format(bits[0])


# miter of gold and gate on shared inputs

def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def label(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


def miter(check_name, mutant_name):
    check = CHECKS[check_name]
    scope = SCOPES[check["scope"]]
    gold = json.loads((BUILD / "models" / "gold_{}".format(check["scope"]) / "ports.json").read_text())
    gate = json.loads((BUILD / "models" / "{}_{}".format(mutant_name, check["scope"]) / "ports.json").read_text())
    for kind in ("inputs", "outputs", "state", "everted"):
        if gold[kind] != gate[kind]:
            difference = sorted(set(gold[kind]) ^ set(gate[kind]))
            sys.exit("{}: gold and gate differ in {}: {}".format(check_name, kind, difference[:8]))
    shared = {owner: info for owner, info in gold["everted"].items() if info["type"] in scope.get("shared", [])}
    lane = json.loads((BUILD / "models" / "gold_lane" / "ports.json").read_text()) if shared else None

    clock = scope["clock"]
    first = "step == 8'd0"
    driven = {owner + "." + pin for owner, info in shared.items()
              for pin, (direction, _) in info["pins"].items() if direction == "input"}
    inputs = {port: width for port, width in gold["inputs"].items()
              if port not in (clock, "first_cycle") and port not in driven}
    for owner in shared:
        for port, width in lane["inputs"].items():
            if port.startswith("init."):
                inputs["{}.{}".format(owner, port)] = width
    lines = ["module miter (", "    input " + clock + ","]
    lines.append(",\n".join("    input [{}:0] {}".format(width - 1, escape(port)) for port, width in inputs.items()))
    lines += [");", "    reg [7:0] step = 8'd0;",
              "    always @(posedge {}) if (step != 8'hff) step <= step + 8'd1;".format(clock)]

    widths = dict(gold["outputs"], **gold["state"])
    observed = list(gold["outputs"]) + list(gold["state"])
    for owner, info in gold["everted"].items():
        for pin, (direction, width) in info["pins"].items():
            if direction == "output":
                observed.append(owner + "." + pin)
                widths[owner + "." + pin] = width

    nets = {}
    for number, port in enumerate(sorted(driven)):
        owner, pin = port.rsplit(".", 1)
        nets[("shared", port)] = "shared_{}".format(number)
        lines.append("    wire [{}:0] {};".format(shared[owner]["pins"][pin][1] - 1, nets[("shared", port)]))
    for side in ("gold", "gate"):
        connections = [".{}({})".format(escape(clock), clock), ".first_cycle({})".format(first)]
        connections += [".{}({})".format(escape(port), escape(port)) for port in gold["inputs"]
                        if port in inputs]
        connections += [".{}({})".format(escape(port), nets[("shared", port)]) for port in sorted(driven)]
        for number, port in enumerate(observed):
            nets[(side, port)] = "{}_{}".format(side, number)
            lines.append("    wire [{}:0] {};".format(widths[port] - 1, nets[(side, port)]))
            connections.append(".{}({})".format(escape(port), nets[(side, port)]))
        lines.append("    {0} u_{0} (\n        {1}\n    );".format(side, ",\n        ".join(connections)))

    def pair(port):
        return nets[("gold", port)], nets[("gate", port)]

    for number, (owner, info) in enumerate(shared.items()):
        connections = [".{}({})".format(escape(lane_clock), clock) for lane_clock in ("clk",)]
        connections.append(".first_cycle({})".format(first))
        for port in lane["inputs"]:
            if port.startswith("init."):
                connections.append(".{}({})".format(escape(port), escape(owner + "." + port)))
            elif port not in ("clk", "first_cycle"):
                connections.append(".{}({})".format(escape(port), pair(owner + "." + port)[0]))
        for port in lane["outputs"]:
            connections.append(".{}({})".format(escape(port), nets[("shared", owner + "." + port)]))
        lines.append("    lane u_shared_{} (\n        {}\n    );".format(number, ",\n        ".join(connections)))

    body = []
    for port, value in scope["reset"].items():
        body.append("if (step < {}) assume ({} == {});".format(scope["reset_steps"], escape(port), value))
    for port, value in scope["hold"].items():
        body.append("assume ({} == {});".format(escape(port), value))
    if "core_reset" in scope["reset"]:
        # advancing cycles since the last core reset
        lines += ["    reg [7:0] since_reset = 8'd0;",
                  "    always @(posedge {}) begin".format(clock),
                  "        if (core_reset) since_reset <= 8'd0;",
                  "        else if (advance && since_reset != 8'hff) since_reset <= since_reset + 8'd1;",
                  "    end"]
    for text in check.get("assume", []):
        condition, consequence = text.split("|->")
        consequence = re.sub(r"\{(\w+)\}", lambda match: pair(match.group(1))[0], consequence)
        condition = re.sub(r"\{(\w+)\}", lambda match: pair(match.group(1))[0], condition)
        body.append("if ({}) assume ({});".format(condition.strip(), consequence.strip()))
    for port, value in dict(scope.get("init", {}), **check.get("init", {})).items():
        if port not in gold["state"]:
            sys.exit("{}: no state {}".format(check_name, port))
        body.append("if ({}) assume ({} == {});".format(first, escape("init." + port), value))

    asserts = []
    if "compare" in scope:
        compared = scope["compare"]
    else:
        compared = [port for port in gold["outputs"] if port not in scope["ignore"]]
    for port in compared:
        term = "{} == {}".format(*pair(port))
        if port in scope.get("qualify", {}):
            term = "{} ? ({}) : 1'b1".format(pair(scope["qualify"][port])[0], term)
        asserts.append((label("port", port), term))

    # Macro read data are shared inputs, so the macro pins must agree for
    # the contents and the data read to agree.
    for owner, info in gold["everted"].items():
        if info["type"] not in MACROS:
            continue
        pins = {pin: pair(owner + "." + pin) for pin, (direction, _) in info["pins"].items() if direction == "output"}

        def same(*names):
            return " && ".join("{} == {}".format(*pins[name]) for name in names)

        name = label("macro", owner.replace(".u_macro", ""))
        if info["type"].startswith("fakeram"):
            gold_write = "({} && {})".format(pins["ce_in"][0], pins["we_in"][0])
            gate_write = "({} && {})".format(pins["ce_in"][1], pins["we_in"][1])
            asserts.append((name + "_write", "({} || {}) ? ({}) : 1'b1".format(
                gold_write, gate_write, same("ce_in", "we_in", "addr_in", "wd_in"))))
            asserts.append((name + "_read", "{} && ({} ? ({}) : 1'b1)".format(
                same("ce_in"), pins["ce_in"][0], same("we_in", "addr_in"))))
        else:
            gold_data, gate_data = pins["wdata_in"]
            gold_mask, gate_mask = pins["wmask_in"]
            asserts.append((name + "_write", "({} || {}) ? ({} && ({} & {}) == ({} & {})) : 1'b1".format(
                pins["wen_in"][0], pins["wen_in"][1], same("wen_in", "waddr_in", "wmask_in"),
                gold_data, gold_mask, gate_data, gate_mask)))
            asserts.append((name + "_read", "{} && ({} ? ({}) : 1'b1)".format(
                same("ren_in"), pins["ren_in"][0], same("raddr_in"))))

    for owner in shared:
        name = label("lane", owner)
        for enable, loaded in LANE_INPUTS.items():
            gold_enable, gate_enable = pair(owner + "." + enable)
            asserts.append((name + "_" + enable, "{} == {}".format(gold_enable, gate_enable)))
            if loaded:
                asserts.append((name + "_" + enable + "_inputs", "{} ? ({}) : 1'b1".format(
                    gold_enable, " && ".join("{} == {}".format(*pair(owner + "." + port)) for port in loaded))))

    lemmas = check.get("lemmas")
    if lemmas is not None:
        for port in gold["state"]:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in lemmas["exclude"]):
                continue
            condition = lemmas["valid"].get(port)
            term = "{} == {}".format(*pair(port))
            if condition:
                term = "{} ? ({}) : 1'b1".format(pair(condition)[0], term)
            asserts.append((label("lemma", port), term))

    checking = "step >= {}".format(scope["reset_steps"])
    for name, term in asserts:
        body.append("if ({}) {}: assert ({});".format(checking, name, term))
    lines.append("    always @* begin\n        " + "\n        ".join(body) + "\n    end")
    lines.append("endmodule")
    names = {net: port for (side, port), net in nets.items()}
    (BUILD / mutant_name / check_name / "nets.json").write_text(json.dumps(names, indent=1))
    return "\n".join(lines) + "\n"


def module_ports(path, name):
    with open(path) as handle:
        module = json.load(handle)["modules"][name]
    return {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}


# flattened original for the stopped proofs, every memory word a register of
# its own so that the helper invariants can name it

def proof_model(variant):
    out = BUILD / "models" / "{}_proof".format(variant)
    out.mkdir(parents=True, exist_ok=True)
    if variant == "gold":
        files = [str(ROOT / path) for path in design_files()]
    else:
        files = (BUILD / variant / "files.txt").read_text().split()
    options = ["--top", "lunella_rsp", "--ignore-assertions", "--compat", "vcs", "--blackboxed-module", "butterfly_lane"]
    script = [
        "read_verilog -lib " + " ".join(str(ROOT / model) for model in MODELS),
        "read_slang " + " ".join(options + files),
        "hierarchy -top lunella_rsp",
        "proc",
        "flatten",
        "memory -nomap -nowiden -nordff",
        "memory_map",
        "techmap -map +/techmap.v t:$shiftx t:$bmux t:$demux",
        "opt_clean",
        "write_json raw.json",
    ]
    (out / "raw.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "raw.ys"], out / "raw.log", cwd=out)
    run([sys.executable, str(HERE / "clock_gates.py"), "raw.json", "ungated.json"], out / "gates.log", cwd=out)


def proof(job, check, variant):
    part = stopped.primary_part() if check["part"] == "primary" else stopped.checker_part()
    text = "\n".join(part["ghost"] + part["assume"] + list(part["lemmas"].values()) + [part["goal"], "{core_reset}"])
    reference = r"\{([A-Za-z_][A-Za-z0-9_.\[\]]*)\}"
    names = sorted(set(re.findall(reference, text)))

    # every net that the invariants name becomes an output of its own
    with open(BUILD / "models" / "{}_proof".format(variant) / "ungated.json") as handle:
        design = json.load(handle)
    module = design["modules"]["lunella_rsp"]
    probes = {}
    for number, name in enumerate(names):
        if name not in module["netnames"]:
            sys.exit("{}: no net {}".format(job, name))
        port = "probe_{}".format(number)
        module["ports"][port] = {"direction": "output", "bits": module["netnames"][name]["bits"]}
        probes[name] = port
    with open(job / "probed.json", "w") as handle:
        json.dump(design, handle)
    (job / "probes.json").write_text(json.dumps({port: name for name, port in probes.items()}, indent=1) + "\n")

    boxes = MACROS + SCOPES["top"]["blackbox"] + SCOPES["top"]["shared"]
    script = [
        "read_json probed.json",
        "hierarchy -top lunella_rsp",
        "expose -evert " + " ".join("t:" + kind for kind in boxes),
        "cutpoint " + " ".join("w:" + escape(net).strip() for net in DATA_CUTS + part["cuts"]),
        # an index past the end of a vector may read anything
        "setundef -anyseq",
        "opt_clean",
        "rename lunella_rsp original",
        "write_json original.json",
    ]
    (job / "original.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "original.ys"], job / "original.log", cwd=job)

    ports = module_ports(job / "original.json", "original")
    inputs = {port: width for port, (direction, width) in ports.items() if direction == "input" and port != "clk_core"}

    def expand(line):
        return re.sub(reference, lambda match: probes[match.group(1)], line)

    lines = ["module proof (", "    input clk_core,"]
    lines.append(",\n".join("    input [{}:0] {}".format(width - 1, escape(port)) for port, width in inputs.items()))
    lines.append(");")
    lines += ["    wire [{}:0] {};".format(ports[port][1] - 1, port) for port in probes.values()]
    connections = [".clk_core(clk_core)"] + [".{}({})".format(escape(port), escape(port)) for port in inputs]
    connections += [".{0}({0})".format(port) for port in probes.values()]
    lines.append("    original u_original (\n        {}\n    );".format(",\n        ".join(connections)))
    lines += ["    reg initialised = 1'b0;", "    always @(posedge clk_core) initialised <= 1'b1;"]
    lines += ["    " + expand(line) for line in part["ghost"]]
    body = ["assume (scan_en == 1'b0);", "assume (test_mode == 1'b0);", "if (!initialised) assume ({core_reset});"]
    body += ["if (initialised) assume ({});".format(term) for term in part["assume"]]
    body += ["if (initialised) {}: assert ({});".format(name, term) for name, term in part["lemmas"].items()]
    body.append("if (initialised) goal: assert ({});".format(part["goal"]))
    lines.append("    always @* begin\n        " + "\n        ".join(expand(line) for line in body) + "\n    end")
    lines.append("endmodule")
    (job / "miter.sv").write_text("\n".join(lines) + "\n")
    return ["read_json original.json", "read_verilog -formal -sv miter.sv", "prep -flatten -top proof"]


# bounded check, then induction on the same model

def check(mutant_name, check_name):
    check = CHECKS[check_name]
    job = BUILD / mutant_name / check_name
    job.mkdir(parents=True, exist_ok=True)
    models = BUILD / "models"
    if check.get("kind") == "proof":
        script = proof(job, check, proof_variant(mutant_name))
    else:
        (job / "miter.sv").write_text(miter(check_name, mutant_name))
        script = [
            "read_json " + str(models / "gold_{}".format(check["scope"]) / "model.json"),
            "read_json " + str(models / "{}_{}".format(mutant_name, check["scope"]) / "model.json"),
            "read_json " + str(models / "gold_lane" / "model.json"),
            "read_verilog -formal -sv miter.sv",
            "prep -flatten -top miter",
        ]
    script += [
        "hierarchy -smtcheck",
        "rename -witness",
        "scc -select",
        "simplemap",
        "select -clear",
        "async2sync",
        "chformal -assume -early",
        "opt_clean",
        "formalff -setundef -clk2ff -ff2anyinit -hierarchy",
        "chformal -live -fair -cover -remove",
        "opt_clean",
        "setundef -undriven -anyseq",
        "opt -fast",
        "rename -witness",
        "opt_clean",
        "write_rtlil miter.il",
        "formalff -assume",
        "flatten",
        "setundef -undriven -anyseq",
        "setattr -unset keep",
        "delete -output",
        "opt -full",
        "techmap",
        "opt -fast",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -I -B -zinit -no-startoffset -map miter.aim -ywmap miter.ywa miter.aig",
    ]
    (job / "model.ys").write_text("\n".join(script) + "\n")
    record = {"mutant": mutant_name, "check": check_name, "depth": check["depth"]}
    start = time.time()
    run(["yosys", "-q", "-s", "model.ys"], job / "model.log", cwd=job)
    record["model_seconds"] = round(time.time() - start, 1)
    asserts = json.loads((job / "miter.ywa").read_text())["asserts"]

    # plain bounded check, to the depth or the time limit
    abc = "read_aiger miter.aig; fold; strash; print_stats; bmc3 -F {} -T {} -v; write_cex -a trace.aiw".format(
        check["depth"], check.get("seconds", 300))
    start = time.time()
    state = run(["yosys-abc", "-c", abc], job / "bmc.log", cwd=job, timeout=check.get("seconds", 300) + 120)
    record["bmc_seconds"] = round(time.time() - start, 1)
    text = (job / "bmc.log").read_text()
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    reached = re.search(r"No output asserted in (\d+) frames", text)
    if found:
        record["bmc"] = "counterexample"
        record["frame"] = int(found.group(2))
        record["failed"] = [".".join(asserts[int(found.group(1))]).split(".")[-1].lstrip("\\")]
        replay(job, record)
    elif reached:
        record["depth"] = int(reached.group(1))
        record["bmc"] = "no violation" if check.get("kind") == "proof" else "no difference"
        if "Resource limit" in text and record["depth"] < check["depth"]:
            record["bmc_limit"] = "time"
    else:
        record["bmc"] = "error"

    if record["bmc"] == "no violation":
        record.update(induct(job, check["induction"], check.get("unique", False)))
        # the bounded check is the base case of the induction
        if record["depth"] < check["induction"]:
            record["induction"] = "open"
    elif record["bmc"] == "no difference" and check["induction"]:
        record.update(prove(job, check["induction"]))
    record["outcome"] = outcome(record)
    (job.parent / (check_name + ".json")).write_text(json.dumps(record, indent=1) + "\n")
    print(line(record))


def replay(job, record):
    run(["yosys-witness", "aiw2yw", "trace.aiw", "miter.ywa", "trace.yw"], job / "witness.log", cwd=job)
    script = "read_rtlil miter.il; sim -r trace.yw -scope miter -vcd trace.vcd"
    run(["yosys", "-q", "-p", script], job / "replay.log", cwd=job)
    if (job / "trace.vcd").exists():
        record["trace"] = str((job / "trace.vcd").relative_to(ROOT))


def prove(job, frames):
    # scorr is k-step induction over the gold and gate signals that simulation
    # finds equal, the miter outputs among them. What it cannot merge goes on
    # to ind and then pdr.
    abc = ("read_aiger miter.aig; strash; scorr -F {0}; fold; strash; orpos; print_stats; "
           "ind -F {0} -v; print_stats").format(frames)
    start = time.time()
    state = run(["yosys-abc", "-c", abc], job / "induction.log", cwd=job, timeout=PDR_SECONDS)
    result = {"induction_seconds": round(time.time() - start, 1), "induction_frames": frames}
    text = (job / "induction.log").read_text()
    sizes = re.findall(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", text)
    if sizes:
        result["left_flops"], result["left_gates"] = int(sizes[0][0]), int(sizes[0][1])
    if state == "timeout":
        result["induction"] = "time-out"
    elif sizes and sizes[0] == ("0", "0") or re.search(r"Property proved|Networks are equivalent", text):
        result["induction"] = "closed"
    else:
        result["induction"] = "open"
    if result["induction"] != "closed":
        abc = "read_aiger miter.aig; strash; scorr -F {}; fold; strash; orpos; pdr -T {}".format(frames, PDR_SECONDS)
        start = time.time()
        state = run(["yosys-abc", "-c", abc], job / "pdr.log", cwd=job, timeout=PDR_SECONDS + 120)
        result["pdr_seconds"] = round(time.time() - start, 1)
        text = (job / "pdr.log").read_text()
        if state == "timeout" or re.search(r"UNDECIDED|[Tt]imeout", text):
            result["pdr"] = "undecided"
        elif re.search(r"Property proved", text):
            result["pdr"] = "proved"
        elif re.search(r"was asserted|Counter-example", text):
            result["pdr"] = "counterexample"
        else:
            result["pdr"] = "undecided"
    return result


def induct(job, frames, unique):
    # k-step induction over every helper invariant and the goal together;
    # with -u no two frames of the step may hold the same state
    abc = "read_aiger miter.aig; fold; strash; orpos; print_stats; ind {}-F {} -v".format("-u " if unique else "", frames)
    start = time.time()
    state = run(["yosys-abc", "-c", abc], job / "induction.log", cwd=job, timeout=PDR_SECONDS)
    result = {"induction_seconds": round(time.time() - start, 1), "induction_frames": frames}
    text = (job / "induction.log").read_text()
    if state == "timeout":
        result["induction"] = "time-out"
    elif re.search(r"Networks are equivalent", text):
        result["induction"] = "closed"
    else:
        result["induction"] = "open"
    return result


def proof_variant(mutant_name):
    return mutant_name if MUTANTS[mutant_name].get("prove_on") == "mutant" else "gold"


def outcome(record):
    if record["bmc"] == "counterexample":
        return "counterexample"
    if record["bmc"] == "error":
        return "error"
    if record.get("induction") == "closed" or record.get("pdr") == "proved":
        return "proved"
    if record.get("pdr") == "counterexample":
        return "counterexample"
    return "undecided"


def line(record):
    if record["bmc"] == "counterexample":
        text = "BMC counterexample in frame {} ({}, {} s)".format(
            record["frame"], ", ".join(record["failed"]), record["bmc_seconds"])
    else:
        text = "BMC {} to frame {}{} ({} s)".format(
            record["bmc"], record["depth"], " at the time limit" if record.get("bmc_limit") else "",
            record["bmc_seconds"])
    if "induction" in record:
        text += "; induction {} at {} frames ({} s)".format(
            record["induction"], record["induction_frames"], record["induction_seconds"])
    if "pdr" in record:
        text += "; pdr {} ({} s)".format(record["pdr"], record["pdr_seconds"])
    return "{:16} {:24} {}".format(record["mutant"], record["check"], text)


def verdict(names):
    failed = False
    lines = []
    for name in names:
        records = []
        for check_name in MUTANTS[name]["checks"]:
            path = BUILD / name / (check_name + ".json")
            records.append(json.loads(path.read_text()) if path.exists() else
                           {"mutant": name, "check": check_name, "outcome": "error", "bmc": "missing",
                            "depth": "-", "bmc_seconds": "-"})
        outcomes = [record["outcome"] for record in records]
        if "counterexample" in outcomes:
            result = "counterexample"
        elif "error" in outcomes:
            result = "error"
        elif all(outcome == "proved" for outcome in outcomes):
            result = "proved equivalent"
        else:
            result = "undecided"
        failed |= result != "proved equivalent"
        number = MUTANTS[name]["number"]
        lines.append("{}{}: {}".format(name, " (sign-off mutant {})".format(number) if number else "", result))
        lines += ["    " + line(record) for record in records]
    text = "\n".join(lines) + "\n"
    (BUILD / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


def run_all(names):
    for name in names:
        mutate(name)
    models = []
    for name in names:
        for check_name in MUTANTS[name]["checks"]:
            if CHECKS[check_name].get("kind") == "proof":
                wanted = [(proof_variant(name), "proof")]
            else:
                scope = CHECKS[check_name]["scope"]
                wanted = [("gold", scope), (name, scope)]
                if SCOPES[scope].get("shared"):
                    wanted.insert(0, ("gold", "lane"))
            models += [model for model in wanted if model not in models]
    for variant, scope in models:
        start = time.time()
        if scope == "proof":
            proof_model(variant)
        else:
            prepare(variant, scope)
        print("{:16} model of {} ({:.0f} s)".format(variant, scope, time.time() - start))
    for name in names:
        for check_name in MUTANTS[name]["checks"]:
            check(name, check_name)
    return verdict(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["run", "mutate", "prepare", "check", "verdict"])
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    if arguments.step == "run":
        sys.exit(run_all(arguments.names))
    elif arguments.step == "mutate":
        for name in arguments.names:
            mutate(name)
    elif arguments.step == "prepare":
        prepare(*arguments.names)
    elif arguments.step == "check":
        check(*arguments.names)
    else:
        sys.exit(verdict(arguments.names))


if __name__ == "__main__":
    main()
