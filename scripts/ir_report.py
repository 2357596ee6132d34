#!/usr/bin/env python3
# ============================================================================
# ir_report.py : static drop per macro and row at 1.25x power
# ============================================================================
"""Worst static drop at each macro and standard cell row, both rails."""
import argparse
import csv
import math
import os
import re
import sys

SCALE = 1.25
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


# A missing input, an unparsed line, or a macro or row without a point
# stops the report with exit status 1.
class ReportError(Exception):
    pass


def read_lef(paths):
    """Sites and macro sizes in um, and the names of the block masters."""
    sites = {}
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"no LEF {path}")
        kind = None
        name = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and len(words) == 2:
                    kind, name = words
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif words[0] == "CLASS" and kind == "MACRO" and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "SIZE" and kind is not None:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ReportError(f"{path} line {number} does not parse: {line.strip()}")
                    (sites if kind == "SITE" else sizes)[name] = size
    return sites, sizes, blocks


def read_def(path, sizes, blocks):
    """Component origins, macro boxes and row boxes, in um."""
    if not os.path.isfile(path):
        raise ReportError(f"no layout {path}")
    row_pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+) ;")
    component_pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    dbu = None
    rows = []
    origins = {}
    macros = []
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("ROW "):
                match = row_pattern.match(line)
                if not match or dbu is None:
                    raise ReportError(f"{path} line {number} does not parse: {line.strip()}")
                name, site, x, y, _, across, up, step_x, _ = match.groups()
                if int(up) != 1:
                    raise ReportError(f"{path} line {number}: row {name} is not a single row")
                rows.append({"name": name, "site": site, "x": int(x) / dbu, "y": int(y) / dbu,
                             "width": int(across) * int(step_x) / dbu})
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                match = component_pattern.match(line)
                if not match:
                    # Unplaced components carry no location, and every instance here must have one.
                    raise ReportError(f"{path} line {number} does not parse: {line.strip()}")
                name, master, x, y, orient = match.groups()
                origins[name] = (int(x) / dbu, int(y) / dbu)
                if master in blocks:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = origins[name]
                    macros.append({"name": name, "master": master, "box": (x0, y0, x0 + width, y0 + height)})
    if dbu is None or not rows or not origins:
        raise ReportError(f"{path} holds no units, rows or components")
    return origins, macros, rows


def read_supply(log):
    if not os.path.isfile(log):
        raise ReportError(f"no IR log {log}")
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^Supply voltage\s*:\s*(\S+) V", line)
            if match:
                return float(match.group(1))
    raise ReportError(f"{log} gives no supply voltage")


def read_voltages(path):
    """(instance, x, y, volts) for every line of an instance voltage file."""
    if not os.path.isfile(path):
        raise ReportError(f"no voltage file {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ReportError(f"{path}: header {header} is not {VOLTAGE_HEADER}")
        for fields in reader:
            try:
                if len(fields) != len(VOLTAGE_HEADER):
                    raise ValueError
                values = [float(field) for field in fields[3:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path} line {reader.line_num} does not parse: {','.join(fields)}")
            points.append((fields[0], *values))
    if not points:
        raise ReportError(f"{path} holds no points")
    return points


def worst_drops(points, supply, origins, macros, rows):
    """Worst drop in volts at each macro and row, and the points found there."""
    macro_of = {macro["name"]: index for index, macro in enumerate(macros)}
    row_at = {}
    for index, row in enumerate(rows):
        row_at.setdefault(round(row["y"] * 1000), []).append(index)
    macro_worst = [None] * len(macros)
    macro_count = [0] * len(macros)
    row_worst = [None] * len(rows)
    row_count = [0] * len(rows)

    for instance, x, y, volts in points:
        drop = abs(supply - volts)
        name = instance
        if name not in origins:
            raise ReportError(f"instance {instance} of the IR run is not in the layout")
        found = macro_of.get(name)
        if found is None:
            for index, macro in enumerate(macros):
                x0, y0, x1, y1 = macro["box"]
                if x0 <= x <= x1 and y0 <= y <= y1:
                    found = index
                    break
        if found is not None:
            macro_count[found] += 1
            macro_worst[found] = max(drop, macro_worst[found] or 0.0)
            continue
        origin_x, origin_y = origins[name]
        for index in row_at.get(round(origin_y * 1000), []):
            row = rows[index]
            if row["x"] <= origin_x < row["x"] + row["width"]:
                row_count[index] += 1
                row_worst[index] = max(drop, row_worst[index] or 0.0)
                break
        else:
            raise ReportError(f"instance {instance} at ({origin_x:.3f}, {origin_y:.3f}) sits in no row")

    empty = [macro["name"] for macro, count in zip(macros, macro_count) if count == 0]
    empty += [row["name"] for row, count in zip(rows, row_count) if count == 0]
    if empty:
        raise ReportError(f"{len(empty)} macros or rows have no point: {' '.join(empty[:10])}")
    return macro_worst, macro_count, row_worst, row_count


def command_line():
    """This run's command, with paths from the project root and the kit's under $FLOW_HOME."""
    flow_home = os.environ.get("FLOW_HOME", "")
    words = []
    for word in ["scripts/ir_report.py"] + sys.argv[1:]:
        if flow_home and word.startswith(flow_home.rstrip("/") + "/"):
            word = "$FLOW_HOME" + word[len(flow_home.rstrip("/")):]
        elif os.path.isabs(word) and os.path.commonpath([os.getcwd(), word]) == os.getcwd():
            word = os.path.relpath(word)
        if not word or re.search(r"[^\w@%+=:,./$-]", word):
            word = "'" + word.replace("'", "'\\''") + "'"
        words.append(word)
    groups = []
    for word in words:
        if word.startswith("--") or not groups:
            groups.append([word])
        else:
            groups[-1].append(word)
    lines = []
    for group in groups:
        if lines and not lines[-1].startswith(" ") and len(lines[-1]) + len(" ".join(group)) < 96:
            lines[-1] += " " + " ".join(group)
            continue
        lines.append(group[0])
        for word in group[1:]:
            if len(lines[-1]) + len(word) < 96:
                lines[-1] += " " + word
            else:
                lines.append("  " + word)
    return ["  " + line + " \\" for line in lines[:-1]] + ["  " + lines[-1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the run analysed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the row site and the macros")
    parser.add_argument("--worst-rows", type=int, default=0, help="list only the N worst rows of each rail")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--rows-out", help="write the table of every row here")
    parser.add_argument("--run", default="", help="run name for the header")
    options = parser.parse_args()

    try:
        sites, sizes, blocks = read_lef(options.lef)
        origins, macros, rows = read_def(options.layout, sizes, blocks)
        if not macros:
            raise ReportError(f"{options.layout} holds no macro")
        for row in rows:
            if row["site"] not in sites:
                raise ReportError(f"row {row['name']} has site {row['site']}, which no LEF defines")
        supply_volts = read_supply(os.path.join(options.ir, "VDD.log"))
        results = {}
        for rail in RAILS:
            supply = read_supply(os.path.join(options.ir, f"{rail}.log"))
            points = read_voltages(os.path.join(options.ir, f"{rail}.voltage.csv"))
            results[rail] = worst_drops(points, supply, origins, macros, rows) + (len(points),)
    except ReportError as error:
        print(f"FAIL IR report: {error}")
        return 1

    def figure(drop):
        scaled = SCALE * drop
        return f"{1000 * scaled:7.2f} {100 * scaled / supply_volts:6.2f}"

    run = f", run {options.run}" if options.run else ""
    command = command_line()
    voltages = (f"Voltages: {os.path.relpath(options.ir)} ({results['VDD'][4]} VDD and "
                f"{results['VSS'][4]} VSS points)")
    scaling = [
        f"Static drop is linear in the load current, so each drop below is {SCALE} times the drop that",
        f"the sign-off run found at the workload power. Percentages are of the {supply_volts:.2f} V supply.",
    ]
    row_heading = (f"{'Row':14} {'y um':>8} {'x from':>8} {'x to':>8} {'VDD mV':>7} {'%':>6} "
                   f"{'VSS mV':>7} {'%':>6} {'Points':>6}")

    def row_line(index):
        row = rows[index]
        return (f"{row['name']:14} {row['y']:8.3f} {row['x']:8.3f} {row['x'] + row['width']:8.3f} "
                f"{figure(results['VDD'][2][index])} {figure(results['VSS'][2][index])} "
                f"{results['VDD'][3][index]:6d}")

    # Summary
    lines = [
        f"Static IR drop at {SCALE} times the peak workload power{run}",
        "Generated by scripts/ir_report.py from the sign-off run's instance voltages, with",
        *command,
        voltages,
        f"Layout: {os.path.relpath(options.layout)} ({len(macros)} macros, {len(rows)} rows)",
        *scaling,
        "This is a report. The sign-off run's ir check judges the limit.",
        "",
        "Macros (worst point of each; drop in mV and %)",
        f"{'Instance':44} {'Master':18} {'VDD mV':>7} {'%':>6} {'VSS mV':>7} {'%':>6} {'Points':>6}",
    ]
    for index, macro in enumerate(macros):
        lines.append(f"{macro['name']:44} {macro['master']:18} {figure(results['VDD'][0][index])} "
                     f"{figure(results['VSS'][0][index])} {results['VDD'][1][index]:6d}")

    order = list(range(len(rows)))
    if options.worst_rows:
        worst = set()
        for rail in RAILS:
            ranked = sorted(order, key=lambda index: -results[rail][2][index])
            worst.update(ranked[:options.worst_rows])
        order = sorted(worst, key=lambda index: -max(results[rail][2][index] for rail in RAILS))
        lines += ["", f"Rows: the {options.worst_rows} worst of each rail, of {len(rows)} (drop in mV and %)"]
    else:
        lines += ["", f"Rows: all {len(rows)} (drop in mV and %)"]
    if options.rows_out:
        lines.append(f"Every row is listed in {os.path.relpath(options.rows_out)}.")
    lines.append(row_heading)
    lines += [row_line(index) for index in order]

    lines += ["", "Worst of each rail"]
    for rail in RAILS:
        macro_index = max(range(len(macros)), key=lambda index: results[rail][0][index])
        row_index = max(range(len(rows)), key=lambda index: results[rail][2][index])
        lines.append(f"{rail} macro {macros[macro_index]['name']:44} {figure(results[rail][0][macro_index])}")
        lines.append(f"{rail} row   {rows[row_index]['name']:44} {figure(results[rail][2][row_index])}")

    # Every row
    # Rows keep the DEF's order, so that two runs of one floorplan compare
    # line by line.
    row_lines = [
        f"Static IR drop of every standard cell row at {SCALE} times the peak workload power{run}",
        "Generated by scripts/ir_report.py from the sign-off run's instance voltages, with",
        *command,
        voltages,
        f"Layout: {os.path.relpath(options.layout)} ({len(rows)} rows)",
        *scaling,
        "Each row gives the worst point of its cells on each rail. Points counts its VDD points.",
        "",
        row_heading,
    ]
    row_lines += [row_line(index) for index in range(len(rows))]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    if options.rows_out:
        with open(options.rows_out, "w") as handle:
            handle.write("\n".join(row_lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
