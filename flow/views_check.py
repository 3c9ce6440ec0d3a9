import re
import sys
from pathlib import Path

import klayout.db as kdb

CORNERS = {"ss": (1.60, 100.0), "tt": (1.80, 25.0), "ff": (1.95, -40.0)}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYER = "met5"
MET5_GDS = [(72, 20), (72, 16)]    # drawing, pin

EDGES = [
    (r"clk_core|scan_clk|rst_core_n|adc_.*", "west"),
    (r"sw_sel.*", "north"),
    (r"clk_host|rst_host_n|res_.*", "east"),
    (r"clk_cfg|rst_cfg_n|cfg_.*|scan_mode|scan_en|scan_in.*|scan_out.*", "south"),
]

# Functional mode: the clock that each port is timed to, or None where the SDC holds the port or leaves it untimed.
DOMAINS = [
    (r"adc_.*|scan_in.*|rst_core_n|sw_sel.*", "clk_core"),
    (r"cfg_bresp\[0\]|cfg_rresp\[0\]", None),    # tied low
    (r"cfg_.*|rst_cfg_n", "clk_cfg"),
    (r"res_.*|rst_host_n", "clk_host"),
    (r"scan_mode|scan_en|scan_clk|scan_out.*", None),
]
CLOCKS = ["clk_core", "clk_cfg", "clk_host"]
RESETS = ["rst_core_n", "rst_cfg_n", "rst_host_n"]

failures = 0


def report(ok, label, detail=""):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {label}" + (f": {detail}" if detail else ""))
    if not ok:
        failures += 1


def first(pattern_table, name):
    for pattern, value in pattern_table:
        if re.fullmatch(pattern, name):
            return (True, value)
    return (False, None)


# NETLIST PORTS
def netlist_ports(path):
    ports = {}
    header = True
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            header = False
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif not header:
            break
    return ports


# LEF
def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None}
    pin = None
    section = None
    layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] in lef["pins"]:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    return lef


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    touched = [side for side, hit in
               (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)) if hit]
    return touched


def check_lef(lef, ports, sources, gds_path):
    width, height = lef["size"]
    pins = lef["pins"]

    signal_pins = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    report(signal_pins == set(ports), "LEF signal pins are the netlist's ports",
           f"{len(signal_pins)} pins, {len(ports)} ports; missing {sorted(set(ports) - signal_pins)[:5]}, "
           f"extra {sorted(signal_pins - set(ports))[:5]}")
    wrong_direction = [name for name in signal_pins & set(ports) if pins[name]["direction"] != ports[name]]
    report(not wrong_direction, "LEF pin directions", f"{len(wrong_direction)} differ {wrong_direction[:5]}")

    misplaced = []
    layers_by_edge = {}
    for name in sorted(signal_pins):
        known, planned = first(EDGES, name)
        layers = {layer for layer, _ in pins[name]["rects"]}
        edges = {side for _, rect in pins[name]["rects"] for side in edge_of(rect, width, height)}
        if not known or edges != {planned} or not layers <= SIGNAL_LAYERS or not layers:
            misplaced.append(f"{name} on {sorted(edges)} {sorted(layers)}, planned {planned}")
        for side in edges:
            layers_by_edge.setdefault(side, {})
            for layer in layers:
                layers_by_edge[side][layer] = layers_by_edge[side].get(layer, 0) + 1
    report(not misplaced, "signal pins on their planned edges, met1 to met4",
           "; ".join(misplaced[:5]) if misplaced else
           ", ".join(f"{side} {layers}" for side, layers in sorted(layers_by_edge.items())))

    straps = {}
    for net, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            report(False, f"{net} pin", "missing")
            continue
        bad = [rect for layer, rect in pin["rects"]
               if layer != SUPPLY_LAYER or rect[0] != 0 or rect[2] != width]
        report(pin["use"] == use and pin["rects"] and not bad, f"{net} pin: whole-width {SUPPLY_LAYER} straps",
               f"USE {pin['use']}, {len(pin['rects'])} straps, {len(bad)} not on {SUPPLY_LAYER} across the block")
        straps[net] = [rect for _, rect in pin["rects"]]

    for net, points in sources.items():
        rects = straps.get(net, [])
        outside = [point for point in points
                   if not any(r[0] <= point[0] <= r[2] and r[1] <= point[1] <= r[3] for r in rects)]
        fed = {index for index, r in enumerate(rects)
               for point in points if r[0] <= point[0] <= r[2] and r[1] <= point[1] <= r[3]}
        report(not outside and len(fed) == len(rects),
               f"{net} feed points lie on its straps, every strap fed",
               f"{len(points)} points, {len(outside)} off the pins, {len(fed)} of {len(rects)} straps fed")

    outline = (0.0, 0.0, width, height)
    closed = [layer for layer in sorted(SIGNAL_LAYERS) if outline in lef["obs"].get(layer, [])]
    report(closed == sorted(SIGNAL_LAYERS), "met1 to met4 obstructed over the whole outline", f"closed {closed}")
    report(SUPPLY_LAYER not in lef["obs"], f"no {SUPPLY_LAYER} obstruction",
           f"{len(lef['obs'].get(SUPPLY_LAYER, []))} rectangles")

    # Every met5 shape in the GDS must lie on a supply pin, and every supply pin on met5 metal.
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    unit = layout.dbu
    metal = kdb.Region()
    for number, datatype in MET5_GDS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    pin_region = kdb.Region()
    for rects in straps.values():
        for x1, y1, x2, y2 in rects:
            pin_region.insert(kdb.Box(round(x1 / unit), round(y1 / unit), round(x2 / unit), round(y2 / unit)))
    pin_region.merge()
    uncovered = metal - pin_region
    unbacked = pin_region - metal
    report(not metal.is_empty() and uncovered.is_empty() and unbacked.is_empty(),
           f"GDS {SUPPLY_LAYER} equals the supply pins",
           f"{metal.area() * unit * unit:.0f} um2 of metal, {uncovered.area() * unit * unit:.1f} um2 off the pins, "
           f"{unbacked.area() * unit * unit:.1f} um2 of pin without metal")


# LIBERTY
def parse_liberty(text):
    """Nested groups as (name, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", "")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[key] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(values)
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {key!r}")
        return (name, args, attributes, children)

    top = group("file", [])
    return top[3][0]


def liberty_pins(cell, kind="pin"):
    pins = {}
    for child in cell[3]:
        if child[0] == kind:
            pins[child[1][0]] = child
        elif child[0] == "bus" and kind == "pin":
            for member in child[3]:
                if member[0] == "pin":
                    pins[member[1][0]] = member
    return pins


def arcs_of(pin):
    found = []
    for child in pin[3]:
        if child[0] != "timing":
            continue
        attributes = child[2]
        values = {}
        for table in child[3]:
            numbers = [float(value) for row in table[2].get("values", [[]])[0] for value in row.split(",")]
            values[table[0]] = numbers
        found.append((attributes.get("timing_type"), attributes.get("related_pin"), values))
    return found


def check_liberty(views, ports):
    models = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = views / f"limpet_{corner}.lib"
        try:
            library = parse_liberty(path.read_text())
        except (OSError, ValueError, IndexError) as error:
            report(False, f"{path.name} read", str(error))
            continue
        attributes = library[2]
        cells = [child for child in library[3] if child[0] == "cell"]
        report(library[1] == [f"limpet_{corner}"] and len(cells) == 1 and cells[0][1] == ["limpet"],
               f"{path.name}: library limpet_{corner}, one cell limpet",
               f"library {library[1]}, cells {[cell[1] for cell in cells]}")
        report(float(attributes.get("nom_voltage", "nan")) == voltage
               and float(attributes.get("nom_temperature", "nan")) == temperature,
               f"{path.name}: corner {voltage} V, {temperature} C",
               f"{attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C")
        if len(cells) != 1:
            continue
        pins = liberty_pins(cells[0])
        models[corner] = pins

        report(set(pins) == set(ports), f"{path.name}: pins are the netlist's ports",
               f"{len(pins)} pins; missing {sorted(set(ports) - set(pins))[:5]}, extra {sorted(set(pins) - set(ports))[:5]}")
        wrong_direction = [name for name in set(pins) & set(ports) if pins[name][2].get("direction") != ports[name]]
        report(not wrong_direction, f"{path.name}: pin directions", f"{len(wrong_direction)} differ {wrong_direction[:5]}")
        supplies = {name: pin[2].get("pg_type") for name, pin in liberty_pins(cells[0], "pg_pin").items()}
        levels = {values[0]: float(values[1]) for values in attributes.get("voltage_map", [])}
        report(supplies == {"VPWR": "primary_power", "VGND": "primary_ground"}
               and levels == {"VPWR": voltage, "VGND": 0.0},
               f"{path.name}: supply pins and voltages", f"{supplies}, {levels}")

        problems = []
        counts = {}
        for name in sorted(set(pins) & set(ports)):
            arcs = arcs_of(pins[name])
            for kind, _, _ in arcs:
                counts[kind] = counts.get(kind, 0) + 1
            kinds = {(kind, related) for kind, related, _ in arcs}
            if name in CLOCKS:
                expected = {("min_clock_tree_path", None), ("max_clock_tree_path", None)}
                if pins[name][2].get("clock") != "true":
                    problems.append(f"{name} not a clock")
            else:
                known, clock = first(DOMAINS, name)
                if not known:
                    problems.append(f"{name} in no domain")
                    continue
                if clock is None:
                    expected = set()
                elif ports[name] == "output":
                    expected = {("rising_edge", clock)}
                elif name in RESETS:
                    expected = {("setup_rising", clock)}
                else:
                    expected = {("setup_rising", clock), ("hold_rising", clock)}
            if kinds != expected:
                problems.append(f"{name} has {sorted(kinds, key=str)}, expected {sorted(expected, key=str)}")
        report(not problems, f"{path.name}: functional-mode arcs on every port",
               "; ".join(problems[:4]) if problems else ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # The fast corner's clock-to-output and clock tree figures must lie below the typical's, and those below the
    # slow corner's, which a model written with several corners loaded would break.
    if len(models) == len(CORNERS):
        unordered = []
        compared = 0
        for name in sorted(models["ss"]):
            arcs = {corner: {(kind, related): values for kind, related, values in arcs_of(models[corner][name])}
                    for corner in CORNERS}
            for key, values in arcs["ss"].items():
                if key[0] not in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    series = [arcs[corner].get(key, {}).get(table) for corner in ("ff", "tt", "ss")]
                    if None in series or not series[0]:
                        unordered.append(f"{name} {key[0]} {table} missing at a corner")
                        continue
                    compared += 1
                    if not all(fast < slow for fast, slow in zip(series[0], series[1])) or \
                            not all(fast < slow for fast, slow in zip(series[1], series[2])):
                        unordered.append(f"{name} {key[0]} {table} ff {series[0][0]:.3f} tt {series[1][0]:.3f} "
                                         f"ss {series[2][0]:.3f}")
        report(compared > 0 and not unordered, "clock-to-output and clock tree delays rise from ff to tt to ss",
               "; ".join(unordered[:4]) if unordered else f"{compared} tables")


# OTHER VIEWS
def check_others(views, ports):
    for corner in ("ss", "tt", "ff"):
        spef = views / f"limpet_{corner}.spef"
        design, listed, nets = None, set(), 0
        section = None
        with open(spef) as lines:
            for line in lines:
                if line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = None
                    nets += 1
                elif section == "ports" and line.strip() and not line.startswith("*"):
                    listed.add(line.split()[0])
                elif section == "ports" and line.startswith("*") and not line.startswith("*PORTS"):
                    section = None
        report(design == "limpet" and listed == set(ports) and nets > 0,
               f"SPEF {corner}: design limpet, every port, nets",
               f"design {design}, {len(listed)} ports, {nets} nets")

    counts = {}
    for name in ("limpet.v", "limpet_power.v"):
        text = (views / name).read_text()
        counts[name] = len(re.findall(r"^\s*sky130_\S+\s+\S+\s*\(", text, flags=re.M))
    power_ports = netlist_ports(views / "limpet_power.v")
    report(counts["limpet.v"] == counts["limpet_power.v"] > 0
           and power_ports.get("VPWR") == "inout" and power_ports.get("VGND") == "inout",
           "netlists: same instances, supplies in the power netlist",
           f"{counts['limpet.v']} and {counts['limpet_power.v']} instances")

    for mode in ("func", "shift"):
        copy = views / f"{mode}.sdc"
        source = Path("constraints") / f"{mode}.sdc"
        report(copy.exists() and copy.read_bytes() == source.read_bytes(), f"{mode}.sdc is {source}")
        clock = views / f"clock_{mode}.rpt"
        verdict = [line for line in clock.read_text().splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line)] \
            if clock.exists() else []
        report(len(verdict) == 1, f"clock_{mode}.rpt complete", verdict[0] if verdict else "no count line")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_check.py VIEWS_DIR POWER_SOURCES")
    views = Path(sys.argv[1])
    sources = {}
    for line in open(sys.argv[2]):
        net, layer, x, y = line.split()
        sources.setdefault(net, []).append((float(x), float(y)))
    ports = netlist_ports(views / "limpet.v")
    report(len(ports) > 0, "netlist ports", f"{len(ports)} port bits")

    check_lef(read_lef(views / "limpet.lef"), ports, sources, views / "limpet.gds")
    check_liberty(views, ports)
    check_others(views, ports)

    print(f"{'FAIL' if failures else 'PASS'}  views: {failures} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
