# Reset domain crossings

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

YOSYS_SECONDS = 300
FLOP_TYPE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_$")
GATE_TYPES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
    "$_MUX4_", "$_MUX8_", "$_MUX16_",
}
PASS_TYPES = {"$_BUF_", "$_NOT_"}
TEST_PORTS = ("scan_mode", "scan_en")

# Gates that can join two resets. Each gives the level that inputs A and B
# have while their resets are asserted, and the level of the output then.
JOINING_GATES = {
    "$_AND_": ((0, 0), 0),
    "$_NAND_": ((0, 0), 1),
    "$_OR_": ((1, 1), 1),
    "$_NOR_": ((1, 1), 0),
    "$_ANDNOT_": ((0, 1), 0),
    "$_ORNOT_": ((1, 0), 1),
}


class Failure(Exception):
    pass


def progress(message):
    print(f"reset-crossings: {message}", flush=True)


def synthesize(design, design_path, replace, out):
    top = design["top"]
    files = [replace.get(path, path) for path in design["files"]]
    for path in files:
        if not Path(path).is_file():
            raise Failure(f"no RTL file {path}")
    for path in replace:
        if path not in design["files"]:
            raise Failure(f"{path} is not among the RTL files of {design_path}")

    yosys = shutil.which("yosys")
    if yosys is None:
        raise Failure("yosys is not on the path")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    libraries = [kit / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
    libraries += [kit / "sky130_sram_macros/lib" / f"{macro}_TT_1p8V_25C.lib" for macro in design.get("macros") or []]
    for library in libraries:
        if not library.is_file():
            raise Failure(f"no Liberty file {library}")

    # Tie the test inputs low so that the reset synchronisers' outputs are
    # their second stages, as in functional mode. ABC is left out, because
    # only the connections are read and it makes the run half as long again.
    netlist = out / f"{top}.json"
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        "read_verilog -defer " + " ".join(files),
        f"hierarchy -check -top {top}",
        "setattr -mod -unset keep_hierarchy *",
        "proc",
        "delete -port " + " ".join(f"{top}/{port}" for port in TEST_PORTS),
        "setundef -zero -undriven " + " ".join(f"{top}/w:{port}" for port in TEST_PORTS),
        f"synth -flatten -noabc -nofsm -top {top}",
        "splitnets",
        "rename -wire -suffix _reg t:$_*FF*",
        f"write_verilog -noattr -noexpr {out / top}.v",
        f"write_json {netlist}",
    ]
    script_path = out / "synth.ys"
    script_path.write_text("\n".join(script) + "\n")
    if netlist.exists():
        netlist.unlink()

    progress(f"synthesizing {len(files)} RTL files of {top} with Yosys into {out}")
    started = time.monotonic()
    try:
        result = subprocess.run([yosys, "-q", "-l", str(out / "synth.log"), "-s", str(script_path)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"yosys ran past {YOSYS_SECONDS} s")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        raise Failure(f"yosys failed (exit {result.returncode}, log {out / 'synth.log'})")
    progress(f"synthesis took {time.monotonic() - started:.1f} s")
    return top, netlist


def register_name(cell_name):
    name = cell_name[:-4] if cell_name.endswith("_reg") else cell_name
    return name.lstrip("\\")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def label(resets):
    return " ".join(sorted(resets))


def verb(resets):
    return "is" if len(resets) == 1 else "are"


class Netlist:
    def __init__(self, path, top, resets):
        try:
            with open(path) as source:
                modules = json.load(source)["modules"]
            module = modules[top]
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"cannot read netlist {path}: {error}")

        self.resets = resets
        self.net_names = {}
        for net, entry in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for bit in entry["bits"]:
                self.net_names.setdefault(bit, net)

        self.driver = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                for bit in entry["bits"]:
                    self.driver[bit] = ("port", port)

        self.flops = {}
        self.cells = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                continue
            if kind in modules and "blackbox" not in modules[kind].get("attributes", {}):
                raise Failure(f"netlist is not flat: {name} is an instance of {kind}")
            match = FLOP_TYPE.match(kind)
            if match:
                family, polarity = match.groups()
                reset_value = None
                if (family, len(polarity)) in (("DFF", 3), ("DFFE", 4)):
                    asynchronous = ["R"]
                    active = polarity[1]
                    reset_value = int(polarity[2])
                elif family.startswith("DFFSR"):
                    asynchronous = ["S", "R"]
                    active = polarity[1:3]
                else:
                    asynchronous = []
                    active = ""
            elif kind.startswith("$") and kind not in GATE_TYPES:
                raise Failure(f"cell type {kind} ({name}) is not handled")
            directions = cell["port_directions"]
            connections = cell["connections"]
            for pin, bits in connections.items():
                if directions[pin] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
            self.cells[name] = cell
            if match:
                self.flops[name] = {
                    "name": register_name(name),
                    "clock_bit": connections["C"][0],
                    "reset_bits": [connections[pin][0] for pin in asynchronous],
                    "reset_levels": [1 if level == "P" else 0 for level in active],
                    "reset_value": reset_value,
                    "data_bits": [connections[pin][0] for pin in connections
                                  if directions[pin] == "input" and pin != "C" and pin not in asynchronous],
                }
        if not self.flops:
            raise Failure(f"netlist {path} has no flip-flops")

    def trace_clock(self, bit):
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            source, pin = self.driver.get(bit, (None, None))
            if source == "port":
                return pin
            cell = self.cells.get(source)
            if cell is None:
                break
            if cell["type"] in PASS_TYPES:
                bit = cell["connections"]["A"][0]
            elif "GCLK" in cell["connections"] and pin == "GCLK":
                bit = cell["connections"]["CLK"][0]
            else:
                raise Failure(f"clock net through {source} ({cell['type']}) is not traced")
        raise Failure(f"clock net {bit} has no source")

    # Follow a reset net back to the reset ports that assert it, and give the
    # level of the net while they are asserted (None for a port that is not
    # a reset of the design)
    def trace_reset(self, bit, depth=0):
        inverted = False
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            source, pin = self.driver.get(bit, (None, None))
            if source == "port":
                resets, level = frozenset([pin]), self.resets.get(pin)
                break
            cell = self.cells.get(source)
            if cell is None:
                raise Failure(f"reset net {bit} has no source")
            if cell["type"] in PASS_TYPES:
                inverted ^= cell["type"] == "$_NOT_"
                bit = cell["connections"]["A"][0]
            elif source in self.flops and depth < 8:
                resets, level = self.synchroniser_domain(source, depth + 1)
                break
            elif cell["type"] in JOINING_GATES and depth < 8:
                resets, level = self.joined_resets(source, bit, depth + 1)
                break
            else:
                raise Failure(f"reset net through {source} ({cell['type']}) is not traced")
        else:
            raise Failure(f"reset net {bit} has no source")
        if level is not None and inverted:
            level = 1 - level
        return resets, level

    # Trace each asynchronous pin of a register, and refuse a pin that is
    # held active while its resets are released
    def register_resets(self, name, depth=0):
        flop = self.flops[name]
        found = []
        for bit, active in zip(flop["reset_bits"], flop["reset_levels"]):
            resets, level = self.trace_reset(bit, depth)
            if level is not None and level != active:
                raise Failure(f"{flop['name']} is held in reset while {label(resets)} {verb(resets)} released")
            found.append(resets)
        return found

    # Accept a register as a reset source only when it is a stage of a reset
    # synchroniser. Its D input must lead back through stages of the same
    # reset to the released level, which also refuses the output of a data
    # synchroniser that shares that reset.
    def synchroniser_domain(self, name, depth):
        flop = self.flops[name]
        refused = Failure(f"reset comes from register {flop['name']}, which is not a reset synchroniser stage")
        stage = flop
        for _ in range(8):
            if (len(stage["reset_bits"]) != 1 or len(stage["data_bits"]) != 1
                    or stage["reset_bits"] != flop["reset_bits"] or stage["reset_value"] != flop["reset_value"]):
                raise refused
            data = stage["data_bits"][0]
            if not isinstance(data, int):
                if data != str(1 - flop["reset_value"]):
                    raise refused
                break
            source, _ = self.driver.get(data, (None, None))
            if source not in self.flops:
                raise refused
            stage = self.flops[source]
        else:
            raise refused
        resets = self.register_resets(name, depth)[0]
        level = flop["reset_value"] if all(port in self.resets for port in resets) else None
        return resets, level

    # Join the resets on the two inputs of a gate, which must assert its
    # output whenever either of them is asserted
    def joined_resets(self, name, bit, depth):
        kind = self.cells[name]["type"]
        wanted, output = JOINING_GATES[kind]
        net = f"reset net {self.net_names.get(bit, bit)} through {name} ({kind})"
        inputs = [self.trace_reset(self.cells[name]["connections"][pin][0], depth) for pin in ("A", "B")]
        for resets, level in inputs:
            if level is None:
                raise Failure(f"{net} takes {label(resets)}, which is not a reset of the design")
        released = [resets for (resets, level), want in zip(inputs, wanted) if level != want]
        if len(released) == 2:
            raise Failure(f"{net} is asserted only while {label(released[0])} and {label(released[1])} "
                          f"are asserted together")
        if released:
            raise Failure(f"{net} is asserted while {label(released[0])} {verb(released[0])} released")
        return inputs[0][0] | inputs[1][0], output

    def sources(self, name):
        found = set()
        stack = [bit for bit in self.flops[name]["data_bits"] if isinstance(bit, int)]
        seen = set(stack)
        while stack:
            bit = stack.pop()
            source, _ = self.driver.get(bit, (None, None))
            if source in self.flops:
                found.add(source)
                continue
            cell = self.cells.get(source)
            if cell is None or cell["type"] not in GATE_TYPES:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for next_bit in bits:
                        if isinstance(next_bit, int) and next_bit not in seen:
                            seen.add(next_bit)
                            stack.append(next_bit)
        return found


# Read the allow list: one or more lines SOURCE -> DESTINATION of register
# patterns, then their shared reason on indented lines
def read_allowed(path):
    entries = []
    block = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read allow list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0].isspace():
            if not block:
                raise Failure(f"{path}:{number}: reason with no entry")
            for entry in block:
                entry["reason"] += " " + line.strip()
            continue
        if block and block[-1]["reason"]:
            block = []
        fields = line.split()
        if len(fields) != 3 or fields[1] != "->":
            raise Failure(f"{path}:{number}: expected 'SOURCE -> DESTINATION'")
        entry = {"line": number, "source": fields[0], "destination": fields[2], "reason": "", "used": 0}
        entries.append(entry)
        block.append(entry)
    for entry in entries:
        if not entry["reason"]:
            raise Failure(f"{path}:{entry['line']}: entry has no reason")
    return entries


def main():
    parser = argparse.ArgumentParser(description="List registers of one reset domain that feed registers of another on the same clock.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="read FILE in place of one of the design's RTL files")
    parser.add_argument("--allowed", default="scripts/reset_crossings_allowed.txt")
    parser.add_argument("--out", default="build/rdc")
    arguments = parser.parse_args()

    started = time.monotonic()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if any("=" not in item for item in arguments.replace):
        raise Failure("--replace takes RTL=FILE")
    replace = dict(item.split("=", 1) for item in arguments.replace)
    allowed = read_allowed(arguments.allowed)
    try:
        with open(arguments.design) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {arguments.design}: {error}")
    top, netlist_path = synthesize(design, arguments.design, replace, out)
    resets = [entry for entry in [design.get("reset")] + (design.get("more_resets") or []) if entry]

    # Read the netlist
    netlist = Netlist(netlist_path, top, {entry["port"]: 0 if entry.get("active", "low") == "low" else 1
                                          for entry in resets})
    flops = netlist.flops
    progress(f"read {netlist_path}: {len(netlist.cells)} cells, {len(flops)} flip-flops")

    # Trace every register's clock and resets. A register whose reset net
    # joins several resets is in the domain of each.
    for name, flop in flops.items():
        flop["clock"] = netlist.trace_clock(flop["clock_bit"])
        domains = set(netlist.register_resets(name))
        if len(domains) > 1:
            raise Failure(f"{flop['name']} is set and cleared by different resets: "
                          f"{' '.join(sorted(label(domain) for domain in domains))}")
        flop["domain"] = domains.pop() if domains else frozenset()
    for port in [entry["port"] for entry in resets]:
        if not any(port in flop["domain"] for flop in flops.values()):
            raise Failure(f"no register is cleared or set by {port}")
    groups = defaultdict(int)
    for flop in flops.values():
        groups[(flop["clock"], label(flop["domain"]) or "none")] += 1
    progress("registers by clock and reset:")
    for (clock, domain), count in sorted(groups.items()):
        print(f"    {clock:10s} {domain:12s} {count:6d}")
    with open(out / "registers.txt", "w") as listing:
        for flop in sorted(flops.values(), key=lambda item: item["name"]):
            listing.write(f"{flop['name']} {flop['clock']} {label(flop['domain']) or 'none'}\n")

    # Find each register's sources on its own clock
    progress("tracing data cones")
    feeds = {}
    for name, flop in flops.items():
        feeds[name] = [source for source in netlist.sources(name) if flops[source]["clock"] == flop["clock"]]

    # A register with no reset carries the resets of the registers that
    # load it on its clock, since its value can change one edge after one
    # of theirs does
    carried = {name: set(flop["domain"]) for name, flop in flops.items()}
    changed = True
    while changed:
        changed = False
        for name, flop in flops.items():
            if flop["domain"]:
                continue
            for source in feeds[name]:
                if not carried[source] <= carried[name]:
                    carried[name] |= carried[source]
                    changed = True

    held = defaultdict(int)
    for name, flop in flops.items():
        if not flop["domain"]:
            held[(flop["clock"], " ".join(sorted(carried[name])) or "nothing")] += 1
    progress("registers with no reset, by the resets that they carry:")
    for (clock, domains), count in sorted(held.items()):
        print(f"    {clock:10s} {domains:12s} {count:6d}")

    # Collect crossings by register. A source crosses when it carries a
    # reset that does not also clear the register that it feeds.
    crossings = defaultdict(lambda: {"bits": set()})
    for name, flop in flops.items():
        if not flop["domain"]:
            continue
        for source in feeds[name]:
            others = carried[source] - flop["domain"]
            if not others:
                continue
            key = (base_name(flops[source]["name"]), base_name(flop["name"]))
            crossing = crossings[key]
            crossing["bits"].add((source, name))
            crossing["clock"] = flop["clock"]
            crossing["from"] = label(flops[source]["domain"]) or "none, carries " + label(others)
            crossing["to"] = label(flop["domain"])

    with open(out / "crossings.txt", "w") as listing:
        for key in sorted(crossings):
            for source, destination in sorted(crossings[key]["bits"]):
                listing.write(f"{flops[source]['name']} {flops[destination]['name']} {crossings[key]['clock']}\n")

    # Judge them against the allow list
    progress(f"{len(crossings)} crossings between reset domains on one clock:")
    refused = 0
    for (source, destination), crossing in sorted(crossings.items()):
        entry = next((entry for entry in allowed
                      if fnmatch.fnmatchcase(source, entry["source"])
                      and fnmatch.fnmatchcase(destination, entry["destination"])), None)
        if entry:
            entry["used"] += 1
            verdict = f"allowed ({arguments.allowed}:{entry['line']})"
        else:
            verdict = "NOT ALLOWED"
            refused += 1
        print(f"    {source} ({crossing['from']}) -> {destination} ({crossing['to']}) on {crossing['clock']}, "
              f"{len(crossing['bits'])} bit pairs: {verdict}")
    unused = [entry for entry in allowed if not entry["used"]]
    for entry in unused:
        print(f"reset-crossings: FAIL allow entry {arguments.allowed}:{entry['line']} "
              f"({entry['source']} -> {entry['destination']}) matches no crossing")
    progress(f"done in {time.monotonic() - started:.1f} s")
    if refused or unused:
        print(f"reset-crossings: FAIL, {refused} crossings not allowed, {len(unused)} allow entries unused")
        return 1
    print(f"reset-crossings: every crossing is allowed ({len(crossings)} crossings, {len(allowed)} allow entries)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"reset-crossings: FAIL {failure}")
        sys.exit(1)
