#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : placement picture of the block from DEF
# ============================================================================
"""Draw the die, rows, macros, cell density and pins of a DEF as a PNG."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN_UM = 5.0
IMAGE_WIDTH = 1000
TEXT_MAG = 6.0
PIN_MARK_UM = (1.0, 4.0)
LEFT_MARGIN_UM = 28.0
MARGIN_UM = 4.0
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
PLATFORM_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
)

MACRO_NAMES = (
    (re.compile(r"u_slice\\?\[(\d+)\\?\][./]u_pair[./]u_bank_(low|high)[./]u_macro$"),
     lambda match: f"bank {match[1]}\n{match[2]}"),
    (re.compile(r"u_bitmap_file[./]u_macro$"), lambda match: "bitmap\nfile"),
    (re.compile(r"u_state_file[./]u_macro$"), lambda match: "state\nfile"),
)

PIN_GROUPS = (
    ("in_", "in_*, west edge", 0x1a9850),
    ("out_", "out_*, notch floor", 0x2166ac),
    ("", "others, south edge", 0x7b3294),
)

# Yellow to dark red, one step per 10% of row area
DENSITY_COLOURS = (
    0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
    0xfc4e2a, 0xe31a1c, 0xc4001f, 0x9e0026, 0x6e001c,
)

ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
PLACE_WORD = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\b")
PIN = re.compile(r"-\s+(\S+)\s+(.*);$", re.S)
LAYER_RECT = re.compile(r"\+\s*LAYER\s+\S+(?:\s+\S+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError(f"{path}: no such LEF")
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "class": ""}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        masters[macro]["size"] = size
                    else:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and not masters[macro]["class"]:
                    masters[macro]["class"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = None
                    site = None
    if not masters:
        raise PictureError("no LEF macros read")
    return masters, sites


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_def(path):
    layout = {"path": path, "design": "", "unit": None, "die": None, "rows": [], "components": [], "pins": []}
    sections_done = set()
    section = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not statement and text.startswith("END "):
                if section:
                    sections_done.add(section)
                section = None
                if {"COMPONENTS", "PINS"} <= sections_done:
                    break
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                layout["components"].append(parse_component(path, number, statement))
            elif section == "PINS":
                pin = parse_pin(path, number, statement)
                if pin:
                    layout["pins"].append(pin)
            elif section is None:
                words = statement.split()
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["unit"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
                    if len(points) < 2:
                        raise PictureError(f"{path}:{number}: unparsed die area: {statement!r}")
                    layout["die"] = points
                elif words[0] == "ROW":
                    match = ROW.match(statement)
                    if not match:
                        raise PictureError(f"{path}:{number}: unparsed row: {statement!r}")
                    layout["rows"].append(match.groups())
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS",
                                  "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS", "PINPROPERTIES",
                                  "SCANCHAINS", "FILLS", "STYLES", "SLOTS"):
                    section = words[0]
            statement = ""
    if statement:
        raise PictureError(f"{path}: file ends inside a statement: {statement[:80]!r}")
    if layout["unit"] is None:
        raise PictureError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not layout["die"]:
        raise PictureError(f"{path}: no die area")
    if not layout["rows"]:
        raise PictureError(f"{path}: no rows")
    if "COMPONENTS" not in sections_done or "PINS" not in sections_done:
        raise PictureError(f"{path}: no complete COMPONENTS and PINS sections")
    return layout


def parse_component(path, number, statement):
    match = COMPONENT.match(statement)
    if not match:
        raise PictureError(f"{path}:{number}: unparsed component: {statement[:120]!r}")
    name, master, rest = match.groups()
    place = PLACEMENT.search(rest)
    if not place and PLACE_WORD.search(rest):
        raise PictureError(f"{path}:{number}: unparsed placement of {name}: {statement[:120]!r}")
    if not place:
        raise PictureError(f"{path}:{number}: component {name} is not placed")
    x, y, orient = place.groups()
    return name, master, int(x), int(y), orient


def parse_pin(path, number, statement):
    match = PIN.match(statement)
    if not match:
        raise PictureError(f"{path}:{number}: unparsed pin: {statement[:120]!r}")
    name, rest = match.groups()
    if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", rest):
        return None
    shapes = []
    for port in re.split(r"\+\s*PORT\b", rest):
        rect = LAYER_RECT.search(port)
        place = PLACEMENT.search(port)
        if (PLACE_WORD.search(port) and not place) or (re.search(r"\+\s*LAYER\b", port) and not rect):
            raise PictureError(f"{path}:{number}: unparsed pin {name}: {statement[:120]!r}")
        if rect and place:
            shapes.append((tuple(int(value) for value in rect.groups()),
                           (int(place[1]), int(place[2])), place[3]))
    if not shapes:
        raise PictureError(f"{path}:{number}: pin {name} has no placed shape")
    return name, shapes


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def to_nm(value, unit):
    return round(value * 1000 / unit)


def short_name(instance):
    for pattern, label in MACRO_NAMES:
        match = pattern.search(instance)
        if match:
            return label(match)
    raise PictureError(f"macro {instance} has no short label")


def pin_group(name):
    for index, (prefix, _, _) in enumerate(PIN_GROUPS):
        if name.startswith(prefix):
            return index
    return len(PIN_GROUPS) - 1


def pin_mark(rect, origin, orient, unit):
    # Lengthen the pin along its long side, which points into the die
    shape = db.Box(*rect).transformed(db.Trans(ORIENTATIONS[orient], db.Vector(*origin)))
    shape = db.Box(*(to_nm(value, unit) for value in (shape.left, shape.bottom, shape.right, shape.top)))
    across, along = (round(value * 1000) for value in PIN_MARK_UM)
    centre = shape.center()
    if shape.width() >= shape.height():
        return db.Box(centre.x - along // 2, centre.y - across // 2, centre.x + along // 2, centre.y + across // 2)
    return db.Box(centre.x - across // 2, centre.y - along // 2, centre.x + across // 2, centre.y + along // 2)


def text_region(text, x, y, align="centre"):
    generator = db.TextGenerator.default_generator()
    lines = text.split("\n")
    line_pitch = round(1000 * TEXT_MAG * generator.dheight() * 1.3)
    region = db.Region()
    for index, line in enumerate(lines):
        shape = generator.text(line, 0.001, TEXT_MAG)
        box = shape.bbox()
        if align == "centre":
            dx = -box.center().x
        elif align == "right":
            dx = -box.right
        else:
            dx = -box.left
        dy = round((len(lines) - 1) / 2 * line_pitch - index * line_pitch) - box.center().y
        region += shape.moved(dx, dy)
    return region.moved(x, y)


def density_bins(layout, masters, sites, die_box):
    unit = layout["unit"]
    step = round(BIN_UM * 1000)
    columns = -(-die_box.width() // step)
    rows = -(-die_box.height() // step)
    cell_area = [[0.0] * columns for _ in range(rows)]
    row_area = [[0.0] * columns for _ in range(rows)]

    def spread(grid, x0, y0, x1, y1):
        for j in range(max(0, (y0 - die_box.bottom) // step), min(rows, (y1 - 1 - die_box.bottom) // step + 1)):
            bottom = die_box.bottom + j * step
            height = min(y1, bottom + step) - max(y0, bottom)
            for i in range(max(0, (x0 - die_box.left) // step), min(columns, (x1 - 1 - die_box.left) // step + 1)):
                left = die_box.left + i * step
                width = min(x1, left + step) - max(x0, left)
                if width > 0 and height > 0:
                    grid[j][i] += width * height

    row_region = db.Region()
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise PictureError(f"{layout['path']}: site {site} of a row is in no LEF")
        site_width, site_height = (round(value * 1000) for value in sites[site])
        width = int(count_x) * to_nm(int(step_x or 0), unit) if int(count_x) > 1 else site_width
        height = int(count_y) * to_nm(int(step_y or 0), unit) if int(count_y) > 1 else site_height
        x0, y0 = to_nm(int(x), unit), to_nm(int(y), unit)
        spread(row_area, x0, y0, x0 + width, y0 + height)
        row_region.insert(db.Box(x0, y0, x0 + width, y0 + height))
    row_region.merge()

    counted = 0
    for name, master, x, y, orient in layout["components"]:
        if masters[master]["class"] == "BLOCK" or master.startswith(PHYSICAL_ONLY):
            continue
        width, height = (round(value * 1000) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = to_nm(x, unit), to_nm(y, unit)
        spread(cell_area, x0, y0, x0 + width, y0 + height)
        counted += 1
    if not counted:
        raise PictureError(f"{layout['path']}: no standard cells placed")

    levels = [db.Region() for _ in DENSITY_COLOURS]
    for j in range(rows):
        for i in range(columns):
            if row_area[j][i] < 0.25 * step * step or not cell_area[j][i]:
                continue
            level = min(int(10 * cell_area[j][i] / row_area[j][i]), len(DENSITY_COLOURS) - 1)
            left = die_box.left + i * step
            bottom = die_box.bottom + j * step
            levels[level].insert(db.Box(left, bottom, left + step, bottom + step))
    levels = [(level & row_region) for level in levels]
    return row_region, levels, counted


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def draw(layout, masters, sites, output, title):
    unit = layout["unit"]
    die = db.Polygon([db.Point(to_nm(x, unit), to_nm(y, unit)) for x, y in layout["die"]])
    if len(layout["die"]) == 2:
        die = db.Polygon(db.Box(die.bbox()))
    die_box = die.bbox()

    for name, master, *_ in layout["components"]:
        if master not in masters or not masters[master]["size"]:
            raise PictureError(f"{layout['path']}: master {master} of {name} is in no LEF")
    row_region, levels, cell_count = density_bins(layout, masters, sites, die_box)

    macros = []
    for name, master, x, y, orient in layout["components"]:
        if masters[master]["class"] != "BLOCK":
            continue
        width, height = (round(value * 1000) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = to_nm(x, unit), to_nm(y, unit)
        macros.append((short_name(name), db.Box(x0, y0, x0 + width, y0 + height)))
    if not macros:
        raise PictureError(f"{layout['path']}: no macros")

    pins = [db.Region() for _ in PIN_GROUPS]
    pin_counts = [0] * len(PIN_GROUPS)
    for name, shapes in layout["pins"]:
        group = pin_group(name)
        pin_counts[group] += 1
        for rect, origin, orient in shapes:
            pins[group].insert(pin_mark(rect, origin, orient, unit))

    # Macro labels
    labels = db.Region()
    for label, box in macros:
        size = text_region(label, 0, 0).bbox()
        if size.width() < box.width() - 2000 and size.height() < box.height() - 2000:
            labels += text_region(label, box.center().x, box.center().y)
        elif box.left <= die_box.left:
            labels += text_region(label, die_box.left - 3000, box.center().y, align="right")
        else:
            labels += text_region(label, box.right + 2000, box.center().y, align="left")

    # Legend in the notch, else under the die
    notch = (db.Region(die_box) - db.Region(die)).merged()
    space = max((polygon.bbox() for polygon in notch.each()), key=lambda box: box.area(), default=None)
    pitch = round(1000 * TEXT_MAG * 1.3)
    legend_height = pitch * (len(PIN_GROUPS) + 5)
    if space is None or space.height() < legend_height + 8000 or space.width() < 120000:
        space = db.Box(die_box.left, die_box.bottom - legend_height - 8000, die_box.right, die_box.bottom - 4000)
    x = space.left + 10000
    y = space.top - 6000
    legend_text = db.Region()
    legend_text += text_region(title, x, y, align="left")
    y -= round(1.5 * pitch)
    swatch = round(0.7 * 1000 * TEXT_MAG)
    for index, (_, description, _) in enumerate(PIN_GROUPS):
        pins[index].insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        legend_text += text_region(f"{description} ({pin_counts[index]} pins)", x + 2 * swatch, y, align="left")
        y -= pitch
    y -= pitch // 2
    legend_text += text_region(f"cell density in {BIN_UM:g} um bins ({cell_count} cells)", x, y, align="left")
    y -= pitch
    for index in range(len(DENSITY_COLOURS)):
        levels[index].insert(db.Box(x + index * swatch, y - swatch // 2, x + (index + 1) * swatch, y + swatch // 2))
    legend_text += text_region("0 to 100% of row area", x + (len(DENSITY_COLOURS) + 1) * swatch, y, align="left")
    legend_text += text_region("fillers, decaps and taps left out", x, y - pitch, align="left")

    # Layers, later ones drawn over earlier ones
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    drawing = [
        ("rows", row_region, 0xebebeb, 0xebebeb, 0, 0),
        *[(f"density {index}", region, colour, colour, 0, 0)
          for index, (region, colour) in enumerate(zip(levels, DENSITY_COLOURS))],
        ("macros", db.Region([box for _, box in macros]), 0x303a52, 0xd9dee8, 0, 2),
        ("die", db.Region(die), 0x000000, 0x000000, 1, 2),
        *[(f"pins {index}", region, colour, colour, 0, 1)
          for index, (region, (_, _, colour)) in enumerate(zip(pins, PIN_GROUPS))],
        ("labels", labels + legend_text, 0x202020, 0x202020, 0, 1),
    ]
    for number, (name, region, *_) in enumerate(drawing):
        top.shapes(picture.layer(db.LayerInfo(number + 1, 0, name))).insert(region)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (_, _, frame, fill, pattern, width) in enumerate(drawing):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    target = top.dbbox().enlarged(MARGIN_UM, MARGIN_UM)
    target = db.DBox(min(target.left, die_box.left / 1000 - LEFT_MARGIN_UM), target.bottom, target.right, target.top)
    height = round(IMAGE_WIDTH * target.height() / target.width())
    view.save_image_with_options(output, IMAGE_WIDTH, height, 0, 1, 0, target, False)
    return len(macros), pin_counts, cell_count


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise PictureError("FLOW_HOME is not set and no --lef given")
    return [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in PLATFORM_LEFS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    parser.add_argument("png_file", help="picture to write")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the platform's)")
    parser.add_argument("--title", help="legend title (default: design and DEF name)")
    arguments = parser.parse_args()
    try:
        masters, sites = read_lef(arguments.lef or default_lefs())
        layout = read_def(arguments.def_file)
        title = arguments.title or f"{layout['design']}, {os.path.basename(arguments.def_file)}"
        macro_count, pin_counts, cell_count = draw(layout, masters, sites, arguments.png_file, title)
    except (PictureError, OSError, RuntimeError) as error:
        print(f"FAIL layout picture: {error}", file=sys.stderr)
        return 1
    print(f"layout picture: {arguments.png_file}, {macro_count} macros, {sum(pin_counts)} pins, "
          f"{cell_count} cells in the density map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
