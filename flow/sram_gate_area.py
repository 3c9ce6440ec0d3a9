"""Gate area behind each input pin of an SRAM macro, from the kit's SPICE netlist.

Prints one line per input pin: the pin name and the summed gate area (W x L, um2) of every transistor gate that the
pin's net reaches through the subcircuit hierarchy.
"""
import re
import sys


def read_subcircuits(path):
    lines = []
    for raw in open(path):
        raw = raw.rstrip("\n")
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)

    subcircuits = {}
    current = None
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("*"):
            continue
        keyword = fields[0].upper()
        if keyword == ".SUBCKT":
            current = fields[1]
            subcircuits[current] = {"pins": [f for f in fields[2:] if "=" not in f], "instances": []}
        elif keyword == ".ENDS":
            current = None
        elif current and fields[0][0] in "XxMm":
            nodes = [f for f in fields[1:] if "=" not in f]
            parameters = dict(f.lower().split("=", 1) for f in fields[1:] if "=" in f)
            subcircuits[current]["instances"].append((nodes[-1], nodes[:-1], parameters))
    return subcircuits


def microns(text):
    scale = {"u": 1.0, "n": 1e-3}
    if text[-1] in scale:
        return float(text[:-1]) * scale[text[-1]]
    return float(text)


def gate_area(subcircuits, name, index, memo):
    key = (name, index)
    if key not in memo:
        circuit = subcircuits[name]
        net = circuit["pins"][index]
        area = 0.0
        for model, nodes, parameters in circuit["instances"]:
            if model in subcircuits:
                for position, node in enumerate(nodes):
                    if node == net:
                        area += gate_area(subcircuits, model, position, memo)
            elif "fet" in model and len(nodes) > 1 and nodes[1] == net:
                area += microns(parameters["w"]) * microns(parameters["l"]) * float(parameters.get("m", 1))
        memo[key] = area
    return memo[key]


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    subcircuits = read_subcircuits(netlist)
    if top not in subcircuits:
        sys.exit(f"{top} not found in {netlist}")
    inputs = re.findall(r"(\S+):I\b", open(netlist).read().split(f".SUBCKT {top} ", 1)[1].split("\n", 2)[1])
    if not inputs:
        sys.exit(f"no input pins listed for {top}")
    memo = {}
    for pin in inputs:
        area = gate_area(subcircuits, top, subcircuits[top]["pins"].index(pin), memo)
        if area <= 0.0:
            sys.exit(f"{top} {pin} reaches no transistor gate")
        print(f"{pin} {area:.4f}")


if __name__ == "__main__":
    main()
