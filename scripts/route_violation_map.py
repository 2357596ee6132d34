#!/usr/bin/env python3
# ============================================================================
# route_violation_map.py : detailed-route markers by floorplan area
# ============================================================================
"""Bin the router's DRC markers by floorplan area and by 10 um square."""

import argparse
import csv
import math
import os
import re
import struct
import subprocess
import sys
import zlib
from collections import Counter, defaultdict

GRID_UM = 10.0
PIN_EDGE_UM = 10.0
HALO_UM = 2.0
CORNER_UM = 20.0
PORT_REACH_UM = 10.0
RASTER_UM = 0.5
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
GLOBAL_ROUTE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
AREAS = (
    "over a macro",
    "bank pin edge",
    "register file pin edge",
    "inner corner",
    "macro halo",
    "slice channel centre",
    "notch floor output pins",
    "west edge input pins",
    "south edge pins",
    "open core, west strip",
    "open core, south corridor",
    "open core, multiply array",
)

MARKER_TYPE = re.compile(r"^violation type: (\S.*?)\s*$")
MARKER_SOURCES = re.compile(r"^\s+srcs:(.*)$")
MARKER_COMMENT = re.compile(r"^\s+comment: (.*)$")
MARKER_BOX = re.compile(
    r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)\s*$")
COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
PIN_NAME = re.compile(r"^\s*- (\S+) \+ NET")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


GLOBAL_ROUTE_DUMP = """
read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set bin   [expr {10 * [$block getDbUnitsPerMicron]}]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set out   [open $::env(MAP_CSV) w]
puts $out "layer,column,row,capacity,usage"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  array unset capacity
  array unset usage
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set column [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2 / $bin}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set key $column,[expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2 / $bin}]
      if {![info exists capacity($key)]} { set capacity($key) 0; set usage($key) 0 }
      set capacity($key) [expr {$capacity($key) + [$grid getCapacity $layer $i $j]}]
      set usage($key) [expr {$usage($key) + [$grid getUsage $layer $i $j]}]
    }
  }
  foreach key [lsort [array names capacity]] {
    puts $out "$name,$key,[format %.0f $capacity($key)],[format %.0f $usage($key)]"
  }
}
close $out
"""


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Router report
# ----------------------------------------------------------------------------
def read_markers(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = MARKER_TYPE.match(line)
            if match:
                if current is not None:
                    raise MapError(f"{path}:{number}: marker of line {current['line']} has no bbox")
                current = {"type": match.group(1), "sources": [], "line": number}
                continue
            if current is None:
                raise MapError(f"{path}:{number}: unparsed line outside a marker: {line.rstrip()!r}")
            match = MARKER_SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue
            if MARKER_COMMENT.match(line):
                continue
            match = MARKER_BOX.match(line)
            if not match:
                raise MapError(f"{path}:{number}: unparsed marker line: {line.rstrip()!r}")
            x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
            current.update(box=(x1, y1, x2, y2), layer=match.group(5),
                           x=(x1 + x2) / 2, y=(y1 + y2) / 2)
            markers.append(current)
            current = None
    if current is not None:
        raise MapError(f"{path}: marker of line {current['line']} is cut off before its bbox")
    if not markers:
        raise MapError(f"{path}: no markers")
    return markers


# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "signals": 0, "pin_x": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = {"use": "SIGNAL"}
                    masters[name]["signals"] += 1
                elif name and pin is not None and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["signals"] -= 1
                    pin = None
                elif name and pin is not None and words[0] == "RECT":
                    masters[name]["pin_x"].append(float(words[1]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
    if not masters:
        raise MapError("no LEF macros read")
    return masters


def read_def(path, masters):
    die = []
    unit = None
    instances = []
    ports = {}
    section = None
    port_name = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    if line.lstrip().startswith("-"):
                        raise MapError(f"{path}: unparsed component: {line.rstrip()!r}")
                    continue
                name, master, x, y, orient = match.groups()
                if master not in masters:
                    raise MapError(f"{path}: master {master} of {name} is in no LEF")
                instances.append((name, master, int(x), int(y), orient))
            else:
                match = PIN_NAME.match(line)
                if match:
                    port_name = match.group(1)
                match = PIN_PLACE.search(line)
                if match and port_name:
                    ports[port_name] = (int(match.group(1)), int(match.group(2)))
    if unit is None or len(die) < 4 or not instances:
        raise MapError(f"{path}: no units, die area or components")
    scale = 1.0 / unit
    die = [(x * scale, y * scale) for x, y in die]
    instances = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in instances]
    ports = {name: (x * scale, y * scale) for name, (x, y) in ports.items()}
    return die, instances, ports


def inside_polygon(x, y, polygon):
    inside = False
    count = len(polygon)
    for index in range(count):
        x1, y1 = polygon[index]
        x2, y2 = polygon[(index + 1) % count]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


# ----------------------------------------------------------------------------
# Floorplan areas
# ----------------------------------------------------------------------------
class Floorplan:
    def __init__(self, die, instances, ports, masters):
        self.die = die
        self.width = max(x for x, _ in die)
        self.height = max(y for _, y in die)
        self.macros = []
        for name, master, x, y, orient in instances:
            if not master.startswith(("fakeram", "fakeregfile")):
                continue
            width, height = masters[master]["size"]
            pin_x = masters[master]["pin_x"]
            west_in_lef = sum(value < width / 2 for value in pin_x) > len(pin_x) / 2
            if orient in ("N", "S"):
                pin_west = west_in_lef
            elif orient in ("FN", "FS"):
                pin_west = not west_in_lef
            else:
                raise MapError(f"macro {name} is rotated ({orient}); pin sides assume N or FN")
            self.macros.append({
                "name": name, "master": master, "orient": orient,
                "box": (x, y, x + width, y + height),
                "pin_x": x if pin_west else x + width,
                "pin_west": pin_west,
                "bank": master.startswith("fakeram"),
            })
        if not self.macros:
            raise MapError("no macros in the layout")
        self.corner = self.find_corner()
        self.channels = self.find_channels()
        self.port_rows = self.find_port_rows(ports)
        block = [macro["box"] for macro in self.macros if macro["bank"] and macro["box"][2] <= self.corner[0] + 1.0]
        self.bank_block = (min(box[0] for box in block), min(box[1] for box in block),
                           max(box[2] for box in block), max(box[3] for box in block))

    def find_corner(self):
        for x, y in self.die:
            if 0 < x < self.width and 0 < y < self.height:
                return (x, y)
        raise MapError("the die has no inner corner")

    def find_channels(self):
        channels = []
        banks = [macro for macro in self.macros if macro["bank"]]
        for west in banks:
            for east in banks:
                if west["pin_west"] or not east["pin_west"]:
                    continue
                if abs(west["box"][1] - east["box"][1]) > 1.0 or east["pin_x"] <= west["pin_x"]:
                    continue
                if east["pin_x"] - west["pin_x"] > 60.0:
                    continue
                channels.append((west["pin_x"], west["box"][1], east["pin_x"], west["box"][3]))
        return channels

    def find_port_rows(self, ports):
        rows = {}
        for area, prefix in (("notch floor output pins", "out_"), ("west edge input pins", "in_")):
            points = [point for name, point in ports.items() if name.startswith(prefix)]
            if not points:
                raise MapError(f"no {prefix}* ports in the layout")
            rows[area] = points
        rows["south edge pins"] = [point for point in ports.values() if point[1] < 1.0]
        boxes = {}
        for area, points in rows.items():
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes[area] = (min(xs) - PORT_REACH_UM / 2, min(ys) - PORT_REACH_UM,
                           max(xs) + PORT_REACH_UM / 2, max(ys) + PORT_REACH_UM)
        return boxes

    def area_of(self, x, y):
        for macro in self.macros:
            x1, y1, x2, y2 = macro["box"]
            if x1 <= x <= x2 and y1 <= y <= y2:
                return "over a macro"
        for macro in self.macros:
            x1, y1, x2, y2 = macro["box"]
            if not y1 <= y <= y2:
                continue
            reach = macro["pin_x"] - x if macro["pin_west"] else x - macro["pin_x"]
            if 0 <= reach <= PIN_EDGE_UM:
                return "bank pin edge" if macro["bank"] else "register file pin edge"
        cx, cy = self.corner
        if abs(x - cx) <= CORNER_UM and abs(y - cy) <= CORNER_UM:
            return "inner corner"
        for macro in self.macros:
            x1, y1, x2, y2 = macro["box"]
            if x1 - HALO_UM <= x <= x2 + HALO_UM and y1 - HALO_UM <= y <= y2 + HALO_UM:
                return "macro halo"
        for x1, y1, x2, y2 in self.channels:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return "slice channel centre"
        for area in ("notch floor output pins", "west edge input pins", "south edge pins"):
            x1, y1, x2, y2 = self.port_rows[area]
            if x1 <= x <= x2 and y1 <= y <= y2:
                return area
        if x < self.bank_block[0]:
            return "open core, west strip"
        if x < self.corner[0]:
            return "open core, south corridor"
        return "open core, multiply array"


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_picture(path, plan, markers):
    scale = 2
    cell_um = 2.0
    width = int(math.ceil(plan.width * scale))
    height = int(math.ceil(plan.height * scale))
    pixels = bytearray(b"\xff" * width * height * 3)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for py in range(height):
        for px in range(width):
            if not inside_polygon((px + 0.5) / scale, (py + 0.5) / scale, plan.die):
                put(px, py, (200, 200, 200))

    density = Counter((int(marker["x"] // cell_um), int(marker["y"] // cell_um)) for marker in markers)
    peak = max(density.values())
    for (column, row), count in density.items():
        level = math.log1p(count) / math.log1p(peak)
        colour = (255, int(230 * (1 - level)), int(120 * (1 - level))) if level < 0.5 else \
                 (int(255 - 150 * (level - 0.5) * 2), 0, 0)
        for px in range(int(column * cell_um * scale), int((column + 1) * cell_um * scale)):
            for py in range(int(row * cell_um * scale), int((row + 1) * cell_um * scale)):
                put(px, py, colour)

    for macro in plan.macros:
        x1, y1, x2, y2 = (int(round(value * scale)) for value in macro["box"])
        for px in range(x1, x2 + 1):
            put(px, y1, (0, 70, 200))
            put(px, y2, (0, 70, 200))
        for py in range(y1, y2 + 1):
            put(x1, py, (0, 70, 200))
            put(x2, py, (0, 70, 200))
        pin_px = int(round(macro["pin_x"] * scale))
        for py in range(y1, y2 + 1):
            for offset in (-1, 0, 1):
                put(pin_px + offset, py, (0, 150, 0))
    write_png(path, width, height, pixels)
    return peak


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------
def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    index = 0
    while index < len(order):
        end = index
        while end + 1 < len(order) and values[order[end + 1]] == values[order[index]]:
            end += 1
        for position in range(index, end + 1):
            result[order[position]] = (index + end) / 2
        index = end + 1
    return result


def pearson(first, second):
    count = len(first)
    mean_first = sum(first) / count
    mean_second = sum(second) / count
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread_first = math.sqrt(sum((a - mean_first) ** 2 for a in first))
    spread_second = math.sqrt(sum((b - mean_second) ** 2 for b in second))
    return covariance / (spread_first * spread_second) if spread_first and spread_second else 0.0


def master_family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="detailed router DRC report")
    parser.add_argument("--def", dest="def_file", required=True, help="placed and routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--global-route", dest="global_route",
                        help="global route database (.odb), or its capacity and usage CSV")
    parser.add_argument("--congestion", help="global route congestion report, binned as well")
    parser.add_argument("--out", required=True, help="folder for the CSV files")
    parser.add_argument("--picture", help="PNG of the marker density")
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    masters = read_lef(arguments.lef)
    die, instances, ports = read_def(arguments.def_file, masters)
    plan = Floorplan(die, instances, ports, masters)
    os.makedirs(arguments.out, exist_ok=True)

    # Areas
    area_um2 = Counter()
    steps_x = int(plan.width / RASTER_UM)
    steps_y = int(plan.height / RASTER_UM)
    for step_x in range(steps_x):
        for step_y in range(steps_y):
            x = (step_x + 0.5) * RASTER_UM
            y = (step_y + 0.5) * RASTER_UM
            if inside_polygon(x, y, die):
                area_um2[plan.area_of(x, y)] += RASTER_UM * RASTER_UM

    by_area = defaultdict(Counter)
    for marker in markers:
        marker["area"] = plan.area_of(marker["x"], marker["y"])
        by_area[marker["area"]][(marker["type"], marker["layer"])] += 1

    with open(os.path.join(arguments.out, "areas.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["area", "type", "layer", "markers"])
        for area in AREAS:
            for (kind, layer), count in sorted(by_area[area].items()):
                writer.writerow([area, kind, layer, count])

    types = sorted({marker["type"] for marker in markers})
    layers = sorted({marker["layer"] for marker in markers}, key=lambda name: (name[1:], name[0]))
    print(f"{len(markers)} markers from {arguments.report}")
    print(f"{'area':26s} {'um2':>8s} {'markers':>8s} {'per 1000 um2':>12s}  "
          + " ".join(f"{kind[:12]:>12s}" for kind in types))
    for area in AREAS:
        counts = by_area[area]
        total = sum(counts.values())
        density = 1000 * total / area_um2[area] if area_um2[area] else 0.0
        per_type = Counter()
        for (kind, _), count in counts.items():
            per_type[kind] += count
        print(f"{area:26s} {area_um2[area]:8.0f} {total:8d} {density:12.1f}  "
              + " ".join(f"{per_type[kind]:12d}" for kind in types))
    print(f"{'area':26s} " + " ".join(f"{layer:>6s}" for layer in layers))
    for area in AREAS:
        per_layer = Counter()
        for (_, layer), count in by_area[area].items():
            per_layer[layer] += count
        print(f"{area:26s} " + " ".join(f"{per_layer[layer]:6d}" for layer in layers))

    for area in AREAS:
        pairs = by_area[area].most_common(3)
        if pairs:
            print(f"  top in {area}: " + ", ".join(f"{kind} {layer} {count}" for (kind, layer), count in pairs))

    # Per-bank pin edges
    per_macro = Counter()
    for marker in markers:
        if marker["area"] not in ("bank pin edge", "register file pin edge"):
            continue
        for macro in plan.macros:
            x1, y1, x2, y2 = macro["box"]
            reach = macro["pin_x"] - marker["x"] if macro["pin_west"] else marker["x"] - macro["pin_x"]
            if y1 <= marker["y"] <= y2 and 0 <= reach <= PIN_EDGE_UM:
                per_macro[macro["name"]] += 1
                break
    print("pin edge markers by macro:")
    for macro in plan.macros:
        side = "west" if macro["pin_west"] else "east"
        print(f"  {macro['name']:45s} {macro['orient']:3s} pins {side} at x {macro['pin_x']:8.3f}: "
              f"{per_macro[macro['name']]}")

    # Congestion edges
    if arguments.congestion:
        edges = read_markers(arguments.congestion)
        edge_areas = Counter(plan.area_of(edge["x"], edge["y"]) for edge in edges)
        print(f"global route overflow edges ({len(edges)}): "
              + ", ".join(f"{area} {count}" for area, count in edge_areas.most_common()))

    # Cells, pins and masters by 10 um square
    grid_cells = defaultdict(float)
    grid_pins = Counter()
    grid_instances = defaultdict(list)
    design_families = Counter()
    for name, master, x, y, orient in instances:
        width, height = masters[master]["size"]
        column = int((x + width / 2) // GRID_UM)
        row = int((y + height / 2) // GRID_UM)
        if master.startswith(("fakeram", "fakeregfile")):
            for macro in plan.macros:
                if macro["name"] != name:
                    continue
                edge_x = macro["pin_x"] - 0.01 if macro["pin_west"] else macro["pin_x"] + 0.01
                rows = range(int(macro["box"][1] // GRID_UM), int(math.ceil(macro["box"][3] / GRID_UM)))
                for pin_row in rows:
                    grid_pins[(int(edge_x // GRID_UM), pin_row)] += masters[master]["signals"] / len(rows)
            continue
        if master.startswith(PHYSICAL_ONLY) or master.split("_")[0].startswith(PHYSICAL_ONLY):
            continue
        grid_cells[(column, row)] += width * height
        grid_pins[(column, row)] += masters[master]["signals"]
        grid_instances[(int(x // GRID_UM), int(y // GRID_UM))].append((x, y, x + width, y + height, master))
        design_families[master_family(master)] += 1

    free_area = Counter()
    for step_x in range(int(plan.width / RASTER_UM)):
        for step_y in range(int(plan.height / RASTER_UM)):
            x = (step_x + 0.5) * RASTER_UM
            y = (step_y + 0.5) * RASTER_UM
            if not inside_polygon(x, y, die):
                continue
            blocked = any(macro["box"][0] - HALO_UM <= x <= macro["box"][2] + HALO_UM
                          and macro["box"][1] - HALO_UM <= y <= macro["box"][3] + HALO_UM
                          for macro in plan.macros)
            if not blocked:
                free_area[(int(x // GRID_UM), int(y // GRID_UM))] += RASTER_UM * RASTER_UM

    capacity = Counter()
    usage = Counter()
    if arguments.global_route:
        if arguments.global_route.endswith(".odb"):
            table = os.path.join(arguments.out, "global_route_usage.csv")
            script = os.path.join(arguments.out, "global_route_usage.tcl")
            with open(script, "w") as handle:
                handle.write(GLOBAL_ROUTE_DUMP)
            result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                                    env=dict(os.environ, MAP_ODB=arguments.global_route, MAP_CSV=table))
            if result.returncode:
                raise MapError(f"openroad on {arguments.global_route} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
            arguments.global_route = table
        with open(arguments.global_route, newline="") as handle:
            for row in csv.DictReader(handle):
                key = (row["layer"], int(row["column"]), int(row["row"]))
                capacity[key] += float(row["capacity"])
                usage[key] += float(row["usage"])
        if not capacity:
            raise MapError(f"{arguments.global_route}: no rows")

    grid_markers = Counter()
    grid_layer_markers = Counter()
    for marker in markers:
        key = (int(marker["x"] // GRID_UM), int(marker["y"] // GRID_UM))
        grid_markers[key] += 1
        grid_layer_markers[(marker["layer"],) + key] += 1

    with open(os.path.join(arguments.out, "grid.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["column", "row", "x_um", "y_um", "area", "free_um2", "utilization", "pins",
                         "markers", "markers_M2", "markers_M3"]
                        + [f"gr_{layer}" for layer in GLOBAL_ROUTE_LAYERS])
        squares = []
        for column in range(int(math.ceil(plan.width / GRID_UM))):
            for row in range(int(math.ceil(plan.height / GRID_UM))):
                x = (column + 0.5) * GRID_UM
                y = (row + 0.5) * GRID_UM
                free = free_area[(column, row)]
                utilization = grid_cells[(column, row)] / free if free else 0.0
                load = []
                for layer in GLOBAL_ROUTE_LAYERS:
                    key = (layer, column, row)
                    load.append(usage[key] / capacity[key] if capacity[key] else 0.0)
                record = [column, row, x, y, plan.area_of(x, y), round(free, 1), round(utilization, 3),
                          round(grid_pins[(column, row)], 1), grid_markers[(column, row)],
                          grid_layer_markers[("M2", column, row)], grid_layer_markers[("M3", column, row)]] \
                    + [round(value, 3) for value in load]
                writer.writerow(record)
                if free >= 50.0:
                    squares.append(record)

    print(f"10 um squares with at least 50 um2 of free area: {len(squares)}")
    measures = {"utilization": 6, "pins": 7}
    if arguments.global_route:
        for index, layer in enumerate(GLOBAL_ROUTE_LAYERS):
            measures[f"gr_{layer}"] = 11 + index
    counts = [record[8] for record in squares]
    for label, index in measures.items():
        values = [record[index] for record in squares]
        print(f"  markers against {label:12s}: pearson {pearson(values, counts):+.2f}, "
              f"spearman {pearson(ranks(values), ranks(counts)):+.2f}")

    hottest = sorted(squares, key=lambda record: -record[8])[:15]
    print("hottest 10 um squares (x, y, area, utilization, pins, markers, M2, M3"
          + (", global route usage over capacity M2 to M7" if arguments.global_route else "") + "):")
    for record in hottest:
        print(f"  {record[2]:6.0f} {record[3]:6.0f} {record[4]:24s} {record[6]:5.2f} {record[7]:6.0f} "
              f"{record[8]:5d} {record[9]:5d} {record[10]:5d}"
              + ("  " + " ".join(f"{value:5.2f}" for value in record[11:]) if arguments.global_route else ""))

    for label, lower, upper in (("utilization under 0.4", 0.0, 0.4), ("0.4 to 0.5", 0.4, 0.5),
                                ("0.5 to 0.6", 0.5, 0.6), ("0.6 to 0.7", 0.6, 0.7), ("0.7 and over", 0.7, 9.0)):
        chosen = [record for record in squares if lower <= record[6] < upper]
        if chosen:
            print(f"  squares at {label:22s}: {len(chosen):4d}, markers {sum(r[8] for r in chosen):5d}, "
                  f"mean {sum(r[8] for r in chosen) / len(chosen):6.1f}")

    if arguments.global_route:
        for index, layer in ((11, "M2"), (12, "M3"), (13, "M4")):
            print(f"  by global route {layer} usage over capacity:")
            for lower, upper in ((0.0, 0.5), (0.5, 0.7), (0.7, 0.85), (0.85, 1.0), (1.0, 9.0)):
                chosen = [record for record in squares if lower <= record[index] < upper]
                if chosen:
                    print(f"    {lower:4.2f} to {min(upper, 9.99):4.2f}: {len(chosen):4d} squares, "
                          f"markers {sum(r[8] for r in chosen):5d}, mean {sum(r[8] for r in chosen) / len(chosen):6.1f}, "
                          f"mean utilization {sum(r[6] for r in chosen) / len(chosen):4.2f}, "
                          f"mean pins {sum(r[7] for r in chosen) / len(chosen):6.0f}")
        print("  by area (squares by centre): squares, markers, mean utilization, pins, global route M2 M3 M4")
        for area in AREAS:
            chosen = [record for record in squares if record[4] == area]
            if chosen:
                count = len(chosen)
                print(f"    {area:26s} {count:4d} {sum(r[8] for r in chosen):5d} "
                      f"{sum(r[6] for r in chosen) / count:5.2f} {sum(r[7] for r in chosen) / count:6.0f} "
                      + " ".join(f"{sum(r[i] for r in chosen) / count:5.2f}" for i in (11, 12, 13)))

    # Masters under the markers
    touched = Counter()
    touched_instances = Counter()
    for marker in markers:
        key = (int(marker["x"] // GRID_UM), int(marker["y"] // GRID_UM))
        found = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for x1, y1, x2, y2, master in grid_instances[(key[0] + dx, key[1] + dy)]:
                    if x1 <= marker["x"] <= x2 and y1 <= marker["y"] <= y2:
                        found.add(master_family(master))
        for family in found:
            touched[family] += 1
        for source in marker["sources"]:
            if source.startswith("inst:"):
                touched_instances[source[5:]] += 1
    total_cells = sum(design_families.values())
    total_touched = sum(touched.values())
    with open(os.path.join(arguments.out, "masters.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["family", "markers_over", "share_of_markers", "cells", "share_of_cells"])
        for family, count in touched.most_common():
            writer.writerow([family, count, round(count / total_touched, 4), design_families[family],
                             round(design_families[family] / total_cells, 4)])
    print(f"markers over a logic cell: {total_touched} cell hits; families by hits (share of hits, share of cells):")
    for family, count in touched.most_common(12):
        print(f"  {family:16s} {count:5d} {100 * count / total_touched:5.1f}%  "
              f"{100 * design_families[family] / total_cells:5.1f}%")
    print("instances named as sources: " + ", ".join(f"{name} {count}" for name, count in touched_instances.most_common(8)))
    net_classes = Counter()
    for marker in markers:
        for source in marker["sources"]:
            if not source.startswith("net:"):
                continue
            net = source[4:]
            if net in ("VDD", "VSS"):
                net_classes["supply"] += 1
            elif "read_data" in net or "write_data" in net or "u_bank" in net:
                net_classes["bank pin nets"] += 1
            elif net.startswith("clknet") or "clock" in net:
                net_classes["clock nets"] += 1
            else:
                net_classes["other signal nets"] += 1
    print("net sources: " + ", ".join(f"{kind} {count}" for kind, count in net_classes.most_common()))

    if arguments.picture:
        peak = draw_picture(arguments.picture, plan, markers)
        print(f"picture {arguments.picture}: peak {peak} markers in a 2 um square")


if __name__ == "__main__":
    try:
        main()
    except (MapError, OSError) as error:
        sys.exit(f"route_violation_map.py: {error}")
