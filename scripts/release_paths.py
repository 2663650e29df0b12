# Worst paths and clock figures of a release

import argparse
import json
import re
import sys
from pathlib import Path

SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
SLEW_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
COUNT = 5

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(
    rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\(([^)]+)\)$")
SUMMARY_LINE = re.compile(
    rf"^\s*(?:{NUMBER}\s+)?({NUMBER})\s+(?:[v^]\s+)?"
    r"(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:propagated|ideal)\)"
    r"|input external delay|output external delay|data arrival time|data required time"
    r"|clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism"
    r"|library (?:setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint"
    r"|time given to startpoint|slack \((?:MET|VIOLATED)\))$")
# The block that report_checks prints after a path into a latch
BORROW_HEADER = "Time Borrowing Information"
BORROW_LINE = re.compile(
    rf"^(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference"
    rf"|max time borrow|actual time borrow)\s+({NUMBER})$")
HEADER_LINE = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
NOTE_LINE = re.compile(r"^\s+\((.+)\)$")
SKEW_TEXT = re.compile(
    rf"^({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); (\d+) of (\d+) port registers over$")
SLEW_TEXT = re.compile(rf"^({NUMBER}) ps \(at most ({NUMBER})\), (\S+); (\d+) of (\d+) pins over$")


class Failure(Exception):
    pass


def progress(message):
    print(f"release paths: {message}", file=sys.stderr)


def need(path):
    if not path.is_file():
        raise Failure(f"no report {path}")
    return path


def cell_kind(cell):
    if cell in ("in", "out"):
        return "port"
    if cell.startswith("sky130_sram_"):
        return "macro"
    if "dlclkp" in cell:
        return "clock gate"
    if re.search(r"__(?:s|e|se)?df", cell):
        return "register"
    if re.search(r"__(?:s)?dl(?:x|r)", cell):
        return "latch"
    return "logic"


def read_paths(path, path_type):
    """Every path of a report_checks report, with its lines parsed."""
    paths = []
    current = None
    pending_note = None
    borrow = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = line.rstrip()
        if not text.strip() or set(text.strip()) == {"-"} or HEADER_LINE.match(text):
            continue
        if text.startswith("[WARNING "):
            continue
        if text.strip() == BORROW_HEADER:
            if current is not None or not paths:
                raise Failure(f"{where}: time borrowing block inside or before a path")
            borrow = paths[-1]
            continue
        if borrow is not None and not POINT_LINE.match(text):
            item = BORROW_LINE.match(text.strip())
            if not item:
                raise Failure(f"{where}: cannot parse line in the time borrowing block: {text.strip()}")
            if item.group(1) == "actual time borrow":
                borrow["borrow"] = float(item.group(2))
            continue
        borrow = None
        point = POINT_LINE.match(text)
        if point:
            kind, name, note = point.groups()
            if kind == "Startpoint":
                if current is not None:
                    raise Failure(f"{where}: path at line {current['line']} ends before its slack line")
                current = {"line": number, "start": name, "start_note": note, "pins": [], "section": "arrival"}
                paths.append(current)
            elif current is None or "end" in current:
                raise Failure(f"{where}: endpoint outside a path")
            else:
                current["end"] = name
                current["end_note"] = note
            pending_note = kind if note is None else None
            continue
        note = NOTE_LINE.match(text)
        if note and pending_note:
            current["start_note" if pending_note == "Startpoint" else "end_note"] = note.group(1)
            pending_note = None
            continue
        if current is None:
            raise Failure(f"{where}: cannot parse line outside a path: {text.strip()}")
        if text.startswith("Path Group: "):
            current["group"] = text[len("Path Group: "):]
            continue
        if text.startswith("Path Type: "):
            if text[len("Path Type: "):] != path_type:
                raise Failure(f"{where}: path type is not {path_type}")
            current["type"] = path_type
            continue
        pin = PIN_LINE.match(text)
        if pin:
            if current["section"] == "arrival":
                current["pins"].append({"name": pin.group(7), "cell": pin.group(8), "time": float(pin.group(5))})
            continue
        summary = SUMMARY_LINE.match(text)
        if not summary:
            raise Failure(f"{where}: cannot parse line: {text.strip()}")
        label = summary.group(2)
        if label == "data arrival time":
            current["section"] = "required"
        elif label.startswith("slack"):
            current["slack"] = float(summary.group(1))
            for key in ("end", "group", "type"):
                if key not in current:
                    raise Failure(f"{where}: path at line {current['line']} has no {key}")
            current = None
    if current is not None:
        raise Failure(f"{path}: path at line {current['line']} ends before its slack line")
    if not paths:
        raise Failure(f"{path}: no paths")
    return paths


def describe(path, report):
    """Start pin, end pin, class and cell count of one path."""
    pins = path["pins"]
    start = path["start"]
    at = next((index for index, pin in enumerate(pins)
               if pin["name"] == start or pin["name"].startswith(start + "/")), None)
    if at is None:
        raise Failure(f"{report}:{path['line']}: startpoint {start} is not on its path")
    data = pins[at:]
    if len(data) > 1 and data[1]["name"].startswith(start + "/"):
        data = data[1:]
    first, last = data[0], data[-1]
    start_kind = cell_kind(first["cell"])
    end_kind = cell_kind(last["cell"])
    end_pin = last["name"].rsplit("/", 1)[-1]
    if end_kind == "port":
        end_text = "port"
    elif end_pin in ("SCD", "SCE"):
        end_text = f"{end_kind} scan input {end_pin}"
    else:
        end_text = f"{end_kind} {end_pin}"
    role = re.match(r"(\w+) check", path["end_note"] or "")
    cells = data[1:-1]
    delays = sum(1 for pin in cells if re.search(r"__(?:dlygate|dlymetal|clkdlybuf)", pin["cell"]))
    return {
        "start": first["name"],
        "end": last["name"],
        "slack": path["slack"],
        "check": role.group(1) if role else ("setup" if path["type"] == "max" else "hold"),
        "group": path["group"],
        "class": f"{start_kind} to {end_text}",
        "cells": f"{len(cells)}, {delays} delay" if delays else f"{len(cells)}",
    }


def read_worst(tsv, side):
    """The endpoints of sta.tsv, worst first, for a cross-check."""
    rows = []
    worst = None
    for number, line in enumerate(need(tsv).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            if len(fields) != 7:
                raise Failure(f"{tsv}:{number}: slack line with {len(fields)} fields")
            rows.append((float(fields[4]), fields[5]))
        elif fields[0] == "worst" and fields[1] == side:
            worst = float(fields[2])
    if worst is None or not rows:
        raise Failure(f"{tsv}: no {side} slacks")
    rows.sort()
    if abs(rows[0][0] - worst) > 1e-6:
        raise Failure(f"{tsv}: worst {side} slack {worst} is not that of its endpoints ({rows[0][0]})")
    seen = set()
    unique = []
    for slack, end in rows:
        if end not in seen:
            seen.add(end)
            unique.append((slack, end))
    return unique


def worst_endpoints(folder, mode, corner, kind, count):
    base = folder / "timing" / mode / corner
    report = base / f"{kind}.rpt"
    paths = read_paths(report, "max" if kind == "setup" else "min")
    rows = []
    for path in sorted(paths, key=lambda item: item["slack"]):
        row = describe(path, report)
        if row["end"] not in {other["end"] for other in rows}:
            rows.append(row)
    if len(rows) < count:
        raise Failure(f"{report}: {len(rows)} distinct endpoints, {count} wanted")
    rows = rows[:count]

    # The report holds a few paths of each group, so hold them to the
    # whole list of endpoints that the same session wrote
    listed = read_worst(base / "sta.tsv", "max" if kind == "setup" else "min")[:count]
    for row, (slack, end) in zip(rows, listed):
        if row["end"] != end and abs(row["slack"] - slack) > 1e-4:
            raise Failure(f"{report}: endpoint {row['end']} at {row['slack']:.4f} ns, "
                          f"where sta.tsv has {end} at {slack:.4f} ns")
        if abs(row["slack"] - slack) > 1e-4:
            raise Failure(f"{report}: slack of {row['end']} is {row['slack']:.4f} ns, sta.tsv has {slack:.6f}")
    progress(f"{report}: {len(paths)} paths, worst {rows[0]['slack']:+.4f} ns at {rows[0]['end']}")
    return rows


def read_clock_items(folder):
    report = need(folder / "report.json")
    try:
        data = json.loads(report.read_text())
        items = data["checks"]["clocks"]["items"]
        verdict = data["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report}: cannot read the clocks check ({error})")
    skews = []
    slews = []
    for item in items:
        name = item.get("name", "")
        if name.startswith("port_skew/"):
            parts = name.split("/")
            found = SKEW_TEXT.match(item.get("text", ""))
            if len(parts) != 4 or not found:
                raise Failure(f"{report}: cannot parse clocks item {name}: {item.get('text')}")
            skews.append({"mode": parts[1], "corner": parts[2], "clock": parts[3], "status": item["status"],
                          "skew": float(found.group(1)), "limit": float(found.group(2)),
                          "register": found.group(3), "arrival": float(found.group(4)),
                          "mean": float(found.group(5)), "over": int(found.group(6)),
                          "registers": int(found.group(7))})
        elif name.startswith("slew/"):
            found = SLEW_TEXT.match(item.get("text", ""))
            if not found:
                raise Failure(f"{report}: cannot parse clocks item {name}: {item.get('text')}")
            slews.append({"name": name, "slew": float(found.group(1)), "limit": float(found.group(2)),
                          "pin": found.group(3), "status": item["status"]})
        elif not name.startswith("tree/"):
            raise Failure(f"{report}: unknown clocks item {name}")
    if not skews or not slews:
        raise Failure(f"{report}: clocks check has {len(skews)} port skew and {len(slews)} slew items")
    progress(f"{report}: verdict {verdict}, {len(skews)} port skew items")
    return skews, slews


def read_slew(folder, corner):
    report = need(folder / f"clock_slew_{corner}.tsv")
    header = {}
    rows = []
    ended = False
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            raise Failure(f"{report}:{number}: line after the end")
        if fields == ["end"]:
            ended = True
        elif fields[0] in ("all", "register", "macro", "gate"):
            if len(fields) != 10:
                raise Failure(f"{report}:{number}: pin line with {len(fields)} fields")
            rows.append({"group": fields[0], "rank": int(fields[1]), "pin": fields[2], "kind": fields[3],
                         "rise": float(fields[4]) * 1e3, "fall": float(fields[5]) * 1e3, "net": fields[6],
                         "driver": fields[7], "cell": fields[8], "fanout": int(fields[9])})
        elif len(fields) >= 2 and fields[0] in ("corner", "mode", "layout", "parasitics", "pins", "unclocked",
                                                 "columns"):
            header[fields[0]] = fields[1:]
        else:
            raise Failure(f"{report}:{number}: cannot parse line: {line}")
    if not ended:
        raise Failure(f"{report}: ends before its end line")
    if header.get("corner") != [corner]:
        raise Failure(f"{report}: corner {header.get('corner')} where {corner} is wanted")
    worst = {}
    for row in rows:
        if row["rank"] == 1 and row["group"] != "all":
            worst[row["group"]] = row
    if set(worst) != {"register", "macro", "gate"}:
        raise Failure(f"{report}: worst pin missing for {sorted({'register', 'macro', 'gate'} - set(worst))}")
    progress(f"{report}: {header['pins'][0]} clock pins, worst register {worst['register']['rise']:.2f} ps")
    return header, worst


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser(description="Worst paths and clock figures of a sign-off run")
    parser.add_argument("signoff", nargs="?", default="build/signoff/tile_binner")
    parser.add_argument("--slew", required=True, help="folder of clock_slew_CORNER.tsv")
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--output", help="file for the tables (default: standard output)")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    run = f" ({arguments.run})" if arguments.run else ""
    if not folder.is_dir():
        raise Failure(f"no sign-off folder {folder}")
    progress(f"reading {folder}")

    # Worst endpoints
    out = []
    header = ["", "Start", "End", "Slack (ns)", "Check", "Class", "Cells"]

    def endpoint_rows(rows):
        return [[rank, literal(row["start"]), literal(row["end"]), f"{row['slack']:+.4f}",
                 f"{row['check']}, {literal(row['group']) if '_' in row['group'] else row['group']}",
                 row["class"], row["cells"]] for rank, row in enumerate(rows, 1)]

    rows = worst_endpoints(folder, "func", SETUP_CORNER, "setup", COUNT)
    out.append(table(f"Worst setup endpoints, func at {SETUP_CORNER}{run}", header, endpoint_rows(rows)))
    for mode in ("func", "shift"):
        rows = worst_endpoints(folder, mode, HOLD_CORNER, "hold", COUNT)
        out.append(table(f"Worst hold endpoints, {mode} at {HOLD_CORNER}{run}", header, endpoint_rows(rows)))

    # Clock pin slew
    skews, slews = read_clock_items(folder)
    slew_rows = []
    for corner in SLEW_CORNERS:
        _, worst = read_slew(Path(arguments.slew), corner)
        for kind in ("register", "macro", "gate"):
            row = worst[kind]
            slew_rows.append([corner, kind, literal(row["pin"]), f"{row['rise']:.2f}", f"{row['fall']:.2f}",
                              literal(row["net"]), literal(row["cell"]), row["fanout"]])
    out.append(table(f"Worst clock pin slew, func{run}",
                     ["Corner", "Pin kind", "Pin", "Rise (ps)", "Fall (ps)", "Net", "Driver", "Fanout"], slew_rows))
    out.append("Sign-off's own clock slew items: " + "; ".join(
        f"{item['name']} {item['slew']:.2f} ps at ``{item['pin']}`` (at most {item['limit']:g}, {item['status']})"
        for item in slews) + ".\n")

    # Port-register skew
    skew_rows = [[item["mode"], item["corner"], literal(item["clock"]), f"{item['skew']:.5f}", f"{item['limit']:g}",
                  literal(item["register"]), f"{item['mean']:.3f}", f"{item['over']} of {item['registers']}", item["status"]]
                 for item in skews]
    out.append(table(f"Port-register skew from the clocks check{run}",
                     ["Mode", "Corner", "Clock", "Skew (ns)", "Limit (ns)", "Farthest register", "Mean (ns)",
                      "Over", "Status"], skew_rows))

    text = "\n".join(out)
    if arguments.output:
        Path(arguments.output).write_text(text)
        progress(f"tables written to {arguments.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"release paths: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
