#!/usr/bin/env python3
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def binary(value):
    return format(value, "032b")


def main(source, target):
    with open(source) as handle:
        design = json.load(handle)

    top = next(name for name, module in design["modules"].items()
               if int(module.get("attributes", {}).get("top", "0"), 2))
    module = design["modules"][top]
    cells = module["cells"]

    used = [0]
    for cell in cells.values():
        for bits in cell["connections"].values():
            used += [bit for bit in bits if isinstance(bit, int)]
    for net in module["netnames"].values():
        used += [bit for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(used) + 1

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def logic_cell(kind, *inputs):
        y = new_bit()
        ports = dict(zip("AB", inputs))
        parameters = {"Y_WIDTH": binary(1)}
        for port in ports:
            parameters[port + "_SIGNED"] = binary(0)
            parameters[port + "_WIDTH"] = binary(1)
        cells["$survivors${}${}".format(kind[1:], y)] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": dict({port: "input" for port in ports}, Y="output"),
            "connections": dict({port: [bit] for port, bit in ports.items()}, Y=[y]),
        }
        return y

    # gated clock net: root clock, enable, test enable, gate cell
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            conn = cell["connections"]
            gates[conn["GCLK"][0]] = (conn["CLK"][0], conn["ENA"][0], conn["SE"][0], name)

    # The gate latches ENA | SE while CLK is low, so a flop behind it loads at
    # a rising edge exactly when ENA | SE is high in that cycle.
    resolved = {}

    def resolve(net):
        if net not in gates:
            return net, None
        if net not in resolved:
            clock, enable, test, _ = gates[net]
            own = logic_cell("$or", enable, test)
            root, outer = resolve(clock)
            if outer is not None:
                own = logic_cell("$and", own, outer)
            resolved[net] = (root, own)
        return resolved[net]

    moved = 0
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                if cell["type"] not in ("$dff", "$dffe") or port != "CLK":
                    sys.exit("{}: gated clock reaches {} of {} ({})".format(source, port, name, cell["type"]))
        if cell["type"] not in ("$dff", "$dffe") or cell["connections"]["CLK"][0] not in gates:
            continue
        root, enable = resolve(cell["connections"]["CLK"][0])
        if cell["type"] == "$dffe":
            own = cell["connections"]["EN"][0]
            if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                own = logic_cell("$not", own)
            enable = logic_cell("$and", own, enable)
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = binary(1)
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = [root]
        moved += 1

    for _, _, _, name in gates.values():
        del cells[name]
    for port, info in module["ports"].items():
        if any(bit in gates for bit in info["bits"]):
            sys.exit("{}: gated clock on port {}".format(source, port))

    with open(target, "w") as handle:
        json.dump(design, handle)
    print("{}: {} clock gates removed, {} flops moved to the root clock".format(top, len(gates), moved))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
