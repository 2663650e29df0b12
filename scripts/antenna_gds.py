# Antenna check on the final GDS

# The kit's cell and macro layouts are read with the design, so the gates,
# diodes and metal inside the macros count, and a diode is diffusion, not a
# gate. A driver or diode protects a gate on a layer only where that layer
# or one below joins them.

import argparse
import math
import os
import re
import sys
import tempfile
import time

import klayout.db as kdb

POLY = [(66, 20), (66, 16)]
DIFFUSION = [(65, 20), (65, 16)]
LICON = [(66, 44)]
LABEL = 5

# Steps in the order of manufacture: name, kind, GDS layers
STEPS = [
    ("li1", "metal", [(67, 20), (67, 16)]),
    ("mcon", "cut", [(67, 44)]),
    ("met1", "metal", [(68, 20), (68, 16)]),
    ("via", "cut", [(68, 44)]),
    ("met2", "metal", [(69, 20), (69, 16)]),
    ("via2", "cut", [(69, 44)]),
    ("met3", "metal", [(70, 20), (70, 16)]),
    ("via3", "cut", [(70, 44)]),
    ("met4", "metal", [(71, 20), (71, 16)]),
    ("via4", "cut", [(71, 44)]),
    ("met5", "metal", [(72, 20), (72, 16)]),
]
SUPPORTED_ORIENTATIONS = ("N", "S", "FN", "FS")

# Nets over this fraction of their limit come back for the worst-margin figure
WATCH = 0.5


def say(message):
    print(f"antenna gds: {message}", flush=True)


def stop(message):
    print(f"antenna gds: ERROR {message}", flush=True)
    sys.exit(2)


def seconds(start):
    return f"{time.time() - start:.1f} s"


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        stop(f"can't read {path}: {error}")


# Technology LEF

def read_curve(block, keyword):
    """A PWL or single value after keyword, as a list of (area, ratio)."""
    found = re.search(rf"^\s*{keyword}\s+PWL\s*\((.*?)\)\s*;", block, re.M | re.S)
    if found:
        points = re.findall(r"\(\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s*\)", found.group(1))
        curve = [(float(x), float(y)) for x, y in points]
        if len(curve) < 2 or any(b[0] < a[0] for a, b in zip(curve, curve[1:])):
            stop(f"{keyword} has an unusable PWL: {found.group(0).strip()}")
        return curve
    found = re.search(rf"^\s*{keyword}\s+([-\d.eE+]+)\s*;", block, re.M)
    if found:
        return [(0.0, float(found.group(1)))]
    return None


def read_rules(path):
    text = read_text(path)
    blocks = {name: body for name, body in
              re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S)}
    rules = {}
    for name, kind, _ in STEPS:
        body = blocks.get(name)
        if body is None:
            stop(f"{path} has no layer {name}")
        if kind == "metal":
            thickness = re.search(r"^\s*THICKNESS\s+([\d.eE+-]+)\s*;", body, re.M)
            curve = read_curve(body, "ANTENNADIFFSIDEAREARATIO")
            if thickness is None or curve is None:
                stop(f"{path} gives {name} no THICKNESS or ANTENNADIFFSIDEAREARATIO")
            rules[name] = (float(thickness.group(1)), curve)
        else:
            curve = read_curve(body, "ANTENNADIFFAREARATIO")
            if curve is None:
                stop(f"{path} gives {name} no ANTENNADIFFAREARATIO")
            rules[name] = (None, curve)
    return rules


def curve_expression(curve, variable):
    """The ratio limit at diffusion area variable, extrapolating the last segment."""
    if len(curve) == 1:
        return repr(curve[0][1])
    segments = [(a, b) for a, b in zip(curve, curve[1:]) if b[0] > a[0]]
    if not segments:
        return repr(curve[-1][1])

    def line(a, b):
        slope = (b[1] - a[1]) / (b[0] - a[0])
        return f"({a[1]!r} + {slope!r} * ({variable} - {a[0]!r}))"

    text = line(*segments[-1])
    for a, b in reversed(segments[:-1]):
        text = f"({variable} <= {b[0]!r} ? {line(a, b)} : {text})"
    return f"({variable} <= {curve[0][0]!r} ? {curve[0][1]!r} : {text})"


# Cell LEFs and DEF

def read_macros(paths):
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path))
        tokens = text.split()
        macro = pin = None
        in_port = in_obs = False
        layer = None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "MACRO":
                macro = {"size": None, "pins": {}, "origin": (0.0, 0.0)}
                macros[tokens[i + 1]] = macro
                name = tokens[i + 1]
                i += 2
            elif macro is None:
                i += 1
            elif token == "SIZE":
                macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                i += 4
            elif token == "ORIGIN":
                macro["origin"] = (float(tokens[i + 1]), float(tokens[i + 2]))
                i += 3
            elif token == "PIN" and pin is None:
                pin = {"name": tokens[i + 1], "use": "SIGNAL", "shapes": []}
                macro["pins"][tokens[i + 1]] = pin
                i += 2
            elif token == "USE" and pin is not None:
                pin["use"] = tokens[i + 1]
                i += 2
            elif token == "PORT":
                in_port = True
                i += 1
            elif token == "OBS":
                in_obs = True
                i += 1
            elif token == "LAYER" and (in_port or in_obs):
                layer = tokens[i + 1]
                i += 2
            elif token in ("RECT", "POLYGON") and in_port:
                end = tokens.index(";", i)
                values = [float(value) for value in tokens[i + 1:end] if value != "MASK"]
                if tokens[i + 1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                i = end + 1
            elif token == "END":
                following = tokens[i + 1] if i + 1 < len(tokens) else ""
                if in_port or in_obs:
                    in_port = in_obs = False
                    i += 1
                elif pin is not None and following == pin["name"]:
                    pin = None
                    i += 2
                elif following == name:
                    macro = None
                    i += 2
                else:
                    i += 2
            else:
                i += 1
    return macros


def def_section(text, name):
    """The statements of a DEF section, which must number what its header says."""
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if start is None or end is None:
        stop(f"the DEF has no {name} section")
    statements = [s for s in text[start.end():end.start()].split(";") if re.match(r"\s*-\s", s)]
    if len(statements) != int(start.group(1)):
        stop(f"the DEF's {name} section holds {len(statements)} statements, not {start.group(1)}")
    return statements


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if design is None or units is None:
        stop(f"{path} has no DESIGN or UNITS line")
    scale = float(units.group(1))

    components = []
    for statement in def_section(text, "COMPONENTS"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place is None:
            stop(f"component {found.group(1)} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        components.append((found.group(1), found.group(2), x, y, place.group(3)))

    pin_nets = {}
    for statement in def_section(text, "NETS"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        head = statement[found.end():].split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_nets[(instance, pin)] = found.group(1)
    return design.group(1), components, pin_nets


class Placement:
    """The DEF's components with their placed outlines and pins."""

    BIN = 20.0

    def __init__(self, components, macros):
        self.items = []
        self.bins = {}
        missing = sorted({master for _, master, _, _, _ in components if master not in macros})
        if missing:
            stop(f"{len(missing)} masters have no LEF: {' '.join(missing[:8])}")
        for name, master, x, y, orientation in components:
            macro = macros[master]
            if macro["size"] is None or macro["origin"] != (0.0, 0.0):
                stop(f"{master} has no SIZE or a non-zero ORIGIN")
            if orientation not in SUPPORTED_ORIENTATIONS:
                stop(f"{name} is placed {orientation}, which this check does not handle")
            width, height = macro["size"]
            index = len(self.items)
            self.items.append((name, master, x, y, orientation, width, height))
            for i in range(int(x // self.BIN), int((x + width) // self.BIN) + 1):
                for j in range(int(y // self.BIN), int((y + height) // self.BIN) + 1):
                    self.bins.setdefault((i, j), []).append(index)
        self.macros = macros

    def at(self, x, y):
        """The smallest placed outline that holds the point, or None."""
        best = None
        for index in self.bins.get((int(x // self.BIN), int(y // self.BIN)), []):
            name, master, left, bottom, orientation, width, height = self.items[index]
            if left <= x <= left + width and bottom <= y <= bottom + height:
                if best is None or width * height < best[5] * best[6]:
                    best = self.items[index]
        return best

    def pins(self, item):
        """Each signal pin of a placed component as (pin, layer, box in um)."""
        name, master, x, y, orientation, width, height = item
        for pin in self.macros[master]["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if orientation in ("S", "FN"):
                    x1, x2 = width - x2, width - x1
                if orientation in ("S", "FS"):
                    y1, y2 = height - y2, height - y1
                yield pin["name"], layer, kdb.DBox(x + x1, y + y1, x + x2, y + y2)


# Layout

def read_layout(path, top_name):
    if not os.path.isfile(path):
        stop(f"no GDS at {path}")
    start = time.time()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    say(f"read {path} in {seconds(start)}, {layout.cells()} cells, top cell {top_name}")
    return layout, top


def evaluate(l2n, primary, secondaries, expression, variables):
    """evaluate_nets with the tool's messages caught, since it reports a bad expression only as a warning."""
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {stream: os.dup(stream) for stream in (1, 2)}
    with tempfile.TemporaryFile() as sink:
        for stream in saved:
            os.dup2(sink.fileno(), stream)
        try:
            result = l2n.evaluate_nets(primary, secondaries, expression, variables)
        finally:
            for stream, copy in saved.items():
                os.dup2(copy, stream)
                os.close(copy)
        sink.seek(0)
        messages = sink.read().decode(errors="replace").strip()
    if messages:
        print(messages)
        stop("the net evaluation reported a problem")
    return result


def group_gates(result, placement, design, dbu, layer):
    """Violating gates by net and instance, with the worst ratio to limit and the count watched."""
    groups = {}
    worst = (0.0, None)
    watched = 0
    for polygon in result.each():
        properties = polygon.properties()
        if not {"ratio", "limit", "gate_area", "diffusion_area", "net"} <= properties.keys():
            stop(f"{layer}: a gate came back without its figures")
        if not all(math.isfinite(properties[key]) for key in ("ratio", "limit", "gate_area")):
            stop(f"{layer}: a gate's ratio or limit is not a number")
        watched += 1
        center = polygon.bbox().center()
        x, y = center.x * dbu, center.y * dbu
        item = placement.at(x, y)
        owner = item[0] if item else None
        fraction = properties["ratio"] / properties["limit"]
        if fraction > worst[0]:
            worst = (fraction, f"{owner or '(top)'} {x:.2f} {y:.2f}".replace("\\", ""))
        if fraction <= 1.0:
            continue

        # Nets inside a cell repeat in every placement, so the instance is part of the key
        circuit = properties["net"].split(":", 1)[0]
        key = (properties["net"], None if circuit == design else owner)
        group = groups.setdefault(key, {"properties": properties, "instances": {}})
        entry = group["instances"].setdefault(owner, {"item": item, "gates": 0, "where": (x, y)})
        entry["gates"] += 1
    return groups, worst, watched


def pin_layers(groups, placement, joined):
    """The joined layers that carry a pin of an instance with a violating gate."""
    layers = set()
    for group in groups.values():
        for entry in group["instances"].values():
            if entry["item"]:
                layers |= {layer for _, layer, _ in placement.pins(entry["item"]) if layer in joined}
    return layers


def name_pins(groups, net_shapes, placement, pin_nets, layer, dbu):
    """One violation for each instance of each violating net, named by the pins that the net's shapes overlap."""
    violations = []
    for key, group in groups.items():
        properties = group["properties"]
        for owner, entry in group["instances"].items():
            pins = []
            for pin, pin_layer, box in placement.pins(entry["item"]) if entry["item"] else []:
                shapes = net_shapes.get((key[0], pin_layer))
                if shapes is not None and pin not in pins and not (shapes & kdb.Region(box.to_itype(dbu))).is_empty():
                    pins.append(pin)
            if owner is None:
                label = "(top)"
            else:
                label = f"{owner}/{'+'.join(pins) if pins else '(inside)'}"
            nets = {pin_nets.get((owner, pin)) for pin in pins} - {None}
            violations.append({
                "pin": label.replace("\\", ""),
                "net": ",".join(sorted(nets)).replace("\\", "") or "-",
                "layer": layer,
                "ratio": properties["ratio"],
                "limit": properties["limit"],
                "gate_area": properties["gate_area"],
                "diffusion_area": properties["diffusion_area"],
                "gates": entry["gates"],
                "where": entry["where"],
                "group": (layer,) + key,
            })
    return violations


def main():
    kit = os.environ.get("PDK_ROOT", "")
    cells = f"{kit}/sky130A/libs.ref/sky130_fd_sc_hd"
    sram = f"{kit}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tech-lef", default=f"{cells}/techlef/sky130_fd_sc_hd__nom.tlef")
    parser.add_argument("--lef", action="append", default=None,
                        help="cell LEF, repeated; the kit's cell and SRAM LEFs if not given")
    arguments = parser.parse_args()
    lefs = arguments.lef or [f"{cells}/lef/sky130_fd_sc_hd.lef", sram]
    started = time.time()

    # Read the rules, the placement and the layout
    rules = read_rules(arguments.tech_lef)
    for name, (thickness, curve) in rules.items():
        points = " ".join(f"({x:g} {y:g})" for x, y in curve)
        say(f"rule {name}: " + (f"thickness {thickness:g} um, " if thickness else "") + f"limit {points}")
    macros = read_macros(lefs)
    design, components, pin_nets = read_def(arguments.def_path)
    placement = Placement(components, macros)
    say(f"read {arguments.def_path}: {len(components)} components, {len(pin_nets)} pin connections, "
        f"{len(macros)} LEF masters")
    layout, top = read_layout(arguments.gds, design)
    dbu = layout.dbu

    # Load the conducting layers
    start = time.time()
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    l2n.threads = arguments.threads
    l2n.dss().threads = arguments.threads
    present = {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}

    def load(name, pairs):
        region = None
        for pair in pairs:
            if pair in present:
                part = l2n.make_layer(present[pair], f"{name}_{pair[0]}_{pair[1]}")
                region = part if region is None else region + part
        if region is None or region.is_empty():
            stop(f"the layout has no shapes on {name} ({' '.join(f'{a}/{b}' for a, b in pairs)})")
        if len(pairs) > 1 and sum(pair in present for pair in pairs) > 1:
            l2n.register(region, name)
        return region

    poly = load("poly", POLY)
    diffusion = load("diff", DIFFUSION)
    licon = load("licon", LICON)
    conductors = {name: load(name, pairs) for name, _, pairs in STEPS}
    # A net owns the diffusion outside poly that licon joins to its li1
    gate = poly & diffusion
    junction = diffusion - poly
    l2n.register(gate, "gate")
    l2n.register(junction, "junction")
    if gate.is_empty():
        stop("the layout has no gates (poly over diffusion)")

    # Stop on label polygons outside the drawing, which would be metal left out
    for name, kind, pairs in STEPS:
        label = (pairs[0][0], LABEL)
        if kind == "metal" and label in present:
            loose = kdb.Region(top.begin_shapes_rec(present[label]), l2n.dss()) - conductors[name]
            if not loose.is_empty():
                stop(f"{loose.count()} label polygons on {label[0]}/{label[1]} lie outside {name}")
    used = set(POLY + DIFFUSION + LICON) | {pair for _, _, pairs in STEPS for pair in pairs}
    left_out = sorted(pair for pair in present if 65 <= pair[0] <= 72 and pair not in used and pair[1] != LABEL)
    say(f"loaded the layers in {seconds(start)}; left out as no conductor: "
        + (" ".join(f"{a}/{b}" for a, b in left_out) or "none"))

    # Join gates, diffusion and li1 first
    for region in (gate, poly, junction, licon, conductors["li1"]):
        l2n.connect(region)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(junction, licon)
    l2n.connect(licon, conductors["li1"])

    violations = []
    summary = []
    for step, (name, kind, _) in enumerate(STEPS):
        start = time.time()

        # Extract once for each metal, with the cut above it hanging from
        # it. A cut joins no two nets before the next metal lands, so the
        # cut's step shares the metal's extraction.
        conductor = conductors[name]
        if kind == "metal":
            if step > 0:
                l2n.reset_extracted()
                l2n.connect(conductor)
                l2n.connect(conductors[STEPS[step - 1][0]], conductor)
            if step + 1 < len(STEPS):
                above = conductors[STEPS[step + 1][0]]
                l2n.connect(above)
                l2n.connect(conductor, above)
            l2n.extract_netlist()
        extracted = time.time() - start

        # Compute each gate net's ratio and limit, keeping those near or over it
        thickness, curve = rules[name]
        amount = "perimeter(conductor) * thickness" if kind == "metal" else "area(conductor)"
        expression = (f"var gate_area = area; var diffusion_area = area(junction); "
                      f"var ratio = {amount} / gate_area; "
                      f"var limit = {curve_expression(curve, 'diffusion_area')}; "
                      f"put('ratio', ratio); put('limit', limit); put('gate_area', gate_area); "
                      f"put('diffusion_area', diffusion_area); put('net', net.qname); "
                      f"skip(ratio <= limit * watch)")
        variables = {"thickness": thickness or 0.0, "watch": WATCH}
        result = evaluate(l2n, gate, {"conductor": conductor, "junction": junction}, expression, variables)
        groups, worst, watched = group_gates(result, placement, design, dbu, name)

        # Name the pins through which each violating net enters an instance
        if groups:
            joined = [n for n, k, _ in STEPS[:step + 1] if k == "metal"]
            copy = expression + "; ratio > limit && copy(layer=pins)"
            net_shapes = {}
            for layer in sorted(pin_layers(groups, placement, joined)):
                secondaries = {"conductor": conductor, "junction": junction, "pins": conductors[layer]}
                for polygon in evaluate(l2n, gate, secondaries, copy, variables).each():
                    net_shapes.setdefault((polygon.properties()["net"], layer), kdb.Region()).insert(polygon)
            violations += name_pins(groups, net_shapes, placement, pin_nets, name, dbu)

        found = sum(len(group["instances"]) for group in groups.values())
        summary.append((name, found, len(groups), watched, worst))
        margin = f"worst {worst[0]:.2f} of the limit at {worst[1]}" if worst[1] else f"none over {WATCH:g} of the limit"
        say(f"{name}: {found} violating gate pins on {len(groups)} nets, {margin} "
            f"(extracted in {extracted:.1f} s, checked in {time.time() - start - extracted:.1f} s)")

    # Write the report, worst first
    violations.sort(key=lambda v: (-v["ratio"] / v["limit"], v["pin"], v["layer"]))
    nets = len({v["group"] for v in violations})
    with open(arguments.report, "w") as report:
        report.write(f"Antenna check of {arguments.gds}\n")
        report.write(f"Rules from {arguments.tech_lef}, partial model on each layer\n\n")
        report.write(f"{'pin':<48} {'net':<24} {'layer':<6} {'ratio':>10} {'limit':>10} "
                     f"{'gate um2':>10} {'diff um2':>10} {'gates':>6}  location um\n")
        for v in violations:
            x, y = v["where"]
            report.write(f"{v['pin']:<48} {v['net']:<24} {v['layer']:<6} {v['ratio']:>10.1f} {v['limit']:>10.1f} "
                         f"{v['gate_area']:>10.4f} {v['diffusion_area']:>10.4f} {v['gates']:>6}  {x:.3f} {y:.3f}\n")
        report.write(f"\n{'layer':<6} {'pins':>6} {'nets':>6} {'over ' + format(WATCH, 'g'):>9} {'worst':>6}  where\n")
        for name, found, groups, watched, worst in summary:
            fraction = f"{worst[0]:.2f}" if worst[1] else f"<{WATCH:g}"
            report.write(f"{name:<6} {found:>6} {groups:>6} {watched:>9} {fraction:>6}  {worst[1] or '-'}\n")
        verdict = "FAIL" if violations else "PASS"
        report.write(f"\nantenna gds: {verdict} {len(violations)} violating gate pins on {nets} nets\n")

    say(f"wrote {arguments.report} in {seconds(started)} overall")
    for v in violations[:10]:
        say(f"  {v['pin']} ({v['net']}): {v['ratio']:.0f} on {v['layer']}, against {v['limit']:.0f}")
    if violations:
        say(f"FAIL {len(violations)} violating gate pins on {nets} nets")
        sys.exit(1)
    say("PASS, no antenna violation")


main()
