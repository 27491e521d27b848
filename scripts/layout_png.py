# Floorplan picture of one level from its final DEF, for the README and the run records

import argparse
import math
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Placed macros that each level must have
EXPECTED_MACROS = {"evm_top": 6, "evm_slice": 4}

# What the team calls the gaps between macros, as (east-west gap, north-south gap)
GAP_NAMES = {"evm_top": ("channel", "spine"), "evm_slice": ("gap", "gap")}

# colours
BACKGROUND = "#ffffff"
DIE_FILL = "#f4f3ef"
INK = "#262626"
PIN_COLOUR = "#b22222"
DENSITY_COLOURS = ["#dde8f3", "#bcd2e8", "#96b8da", "#6f9bc9", "#4a7fb6"]

# Memories are green and hard partitions orange in every picture, as (fill, edge).
MEMORY_COLOURS = [("#a9d6a0", "#3d7a34"), ("#9fd3cf", "#2f7a74")]
BLOCK_COLOURS = [("#f3c48b", "#9a5b1c"), ("#cdb8e8", "#5e3f8f")]
MEMORY_PREFIXES = ("fakeram", "fakeregfile")

# capital heights in pixels
TITLE_SIZE = 14
NAME_SIZE = 14
NOTE_SIZE = 11

# DEF orientation as a KLayout transformation
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class PictureError(Exception):
    pass


# LEF masters

def read_lef(path, masters):
    name = None
    with open(path, errors="replace") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def lef_files(def_path, extra):
    # Kit views first, then the level's own and its neighbours' views (the slice
    # abstract, the banks' run-time copy), so that the flow's copies win.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise PictureError("FLOW_HOME is not set, so the kit's cell LEFs cannot be found")
    files = sorted((Path(flow_home) / "platforms" / "asap7" / "lef").glob("*.lef"))
    level_dir = def_path.resolve().parent
    files += sorted(level_dir.glob("*.lef"))
    files += sorted(path for path in level_dir.parent.glob("*/*.lef") if path.parent != level_dir)
    files += [Path(path) for path in extra]
    return files


# DEF statements

def statements(lines):
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield words + [";"]
            words = []


def read_def(path):
    design = None
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    block = []

    with open(path, errors="replace") as text:
        for line in text:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section:
                if head == "END":
                    if section == "COMPONENTS":
                        components = [parse_component(words) for words in statements(block)]
                    elif section == "PINS":
                        pins = [parse_pin(words) for words in statements(block)]
                    section = None
                    block = []
                elif section in ("COMPONENTS", "PINS"):
                    block.append(line)
                continue
            words = line.split()
            if head == "DESIGN":
                design = words[1]
            elif head == "UNITS":
                units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS",
                          "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "PROPERTYDEFINITIONS"):
                section = head

    if die is None:
        raise PictureError(f"{path}: no DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    components = [dict(item, x=item["x"] * scale, y=item["y"] * scale)
                  for item in components if item]
    pins = [dict(item, box=[value * scale for value in item["box"]]) for item in pins if item]
    return design, die, components, pins


def parse_component(words):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return {"name": name.replace("\\", ""), "master": master,
                    "x": float(words[index + 2]), "y": float(words[index + 3]),
                    "orient": words[index + 5]}
    return None


def parse_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "special": "SPECIAL" in words}
    rect = None
    origin = None
    orient = "N"
    for index, word in enumerate(words):
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER" and rect is None:
            numbers = [float(value) for value in words[index + 2:index + 10]
                       if value not in ("(", ")")]
            rect = numbers[:4]
        elif word in ("PLACED", "FIXED", "COVER") and origin is None:
            origin = (float(words[index + 2]), float(words[index + 3]))
            orient = words[index + 5]
    if rect is None or origin is None:
        return None
    shape = db.DBox(rect[0], rect[1], rect[2], rect[3])
    shape = db.DTrans(ORIENTATIONS.get(orient, db.Trans.R0), db.DVector(*origin)) * shape
    pin["box"] = [shape.left, shape.bottom, shape.right, shape.top]
    return pin


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# standard-cell density

def density_bins(cells, origin, step, count):
    area = [[0.0] * count[0] for _ in range(count[1])]
    for left, bottom, right, top in cells:
        first_column = max(0, int((left - origin[0]) / step[0]))
        last_column = min(count[0] - 1, int((right - origin[0]) / step[0]))
        first_row = max(0, int((bottom - origin[1]) / step[1]))
        last_row = min(count[1] - 1, int((top - origin[1]) / step[1]))
        for row in range(first_row, last_row + 1):
            low = origin[1] + row * step[1]
            height = min(top, low + step[1]) - max(bottom, low)
            for column in range(first_column, last_column + 1):
                start = origin[0] + column * step[0]
                width = min(right, start + step[0]) - max(left, start)
                if width > 0 and height > 0:
                    area[row][column] += width * height
    return area


def row_grid(cells):
    heights = {}
    for cell in cells:
        height = round(cell[3] - cell[1], 4)
        heights[height] = heights.get(height, 0) + 1
    row = max(heights, key=heights.get)
    return row, min(cell[1] for cell in cells if round(cell[3] - cell[1], 4) == row)


# gaps between macros

def macro_gaps(boxes):
    gaps = []
    for first in boxes:
        for second in boxes:
            span_y = (max(first[1], second[1]), min(first[3], second[3]))
            span_x = (max(first[0], second[0]), min(first[2], second[2]))
            if second[0] > first[2] and span_y[1] > span_y[0]:
                gaps.append(("east", (first[2], span_y[0], second[0], span_y[1])))
            if second[1] > first[3] and span_x[1] > span_x[0]:
                gaps.append(("north", (span_x[0], first[3], span_x[1], second[1])))

    # A gap counts only when no other macro sits in it and it is at least twice as
    # long as it is wide, which keeps open floor such as the band centre unlabelled.
    kept = []
    for direction, gap in gaps:
        if any(overlaps(gap, box) for box in boxes):
            continue
        width = gap[2] - gap[0] if direction == "east" else gap[3] - gap[1]
        length = gap[3] - gap[1] if direction == "east" else gap[2] - gap[0]
        if length >= 2 * width:
            kept.append((direction, gap))

    # Gaps of one width in one line (the spine under four slices) are labelled once.
    merged = {}
    for direction, gap in kept:
        key = (direction, round(gap[0], 3), round(gap[2], 3)) if direction == "east" else \
            (direction, round(gap[1], 3), round(gap[3], 3))
        if key in merged:
            old = merged[key]
            gap = (min(old[0], gap[0]), min(old[1], gap[1]), max(old[2], gap[2]), max(old[3], gap[3]))
        merged[key] = gap
    return [(key[0], gap) for key, gap in merged.items()]


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


# drawing

class Canvas:
    def __init__(self, um_per_pixel):
        self.view = lay.LayoutView()
        settings = {"background-color": BACKGROUND, "grid-visible": "false", "text-visible": "true",
                    "text-color": INK, "text-font": "3", "apply-text-trans": "true",
                    "text-lazy-rendering": "false"}
        for key, value in settings.items():
            self.view.set_config(key, value)
        index = self.view.create_layout(True)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.view.select_cell(self.cell.cell_index(), index)
        self.pixel = um_per_pixel
        self.layers = {}

    def layer(self, key, fill, frame=None, width=1):
        if key not in self.layers:
            number = len(self.layers) + 1
            self.layers[key] = self.layout.layer(number, 0)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int((frame or fill)[1:], 16)
            properties.dither_pattern = 0
            properties.width = width
            properties.name = key
            self.view.insert_layer(self.view.end_layers(), properties)
        return self.layers[key]

    def box(self, key, box):
        self.cell.shapes(self.layers[key]).insert(db.DBox(*box))

    def text_width(self, text, pixels):
        return text_pixels(text, pixels) * self.pixel

    def text(self, background, text, pixels, x, y, anchor="centre", angle=0):
        # KLayout marks a text's origin with a dot in the layer's frame colour, so
        # every text goes on a layer framed in the colour it is written on.
        layer = self.layer(f"text on {background}", background)
        halign = {"centre": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft,
                  "right": db.HAlign.HAlignRight}[anchor]
        rotation = 1 if angle == 90 else 0

        # The stroke font is one pixel thin, so each text is written several times a
        # third of a pixel apart, which renders bold under 3x oversampling.
        step = self.pixel / 3
        copies = max(3, round(pixels / 5))
        for dx in range(copies):
            for dy in range(copies):
                place = db.DVector(x + dx * step, y + dy * step)
                label = db.DText(text, db.DTrans(rotation, False, place))
                label.size = pixels * self.pixel
                label.halign = halign
                label.valign = db.VAlign.VAlignCenter
                self.cell.shapes(layer).insert(label)

    def save(self, path, width, height, frame):
        self.view.max_hier()
        self.view.save_image_with_options(str(path), width, height, 0, 3, 0, db.DBox(*frame), False)


# Advance of KLayout's stroke font per character, in units of the text size
# (its capital height), measured from rendered strings. Other characters take 0.92.
ADVANCE = {"i": 0.38, "l": 0.38, ".": 0.38, ",": 0.38, "j": 0.48, "f": 0.57, "t": 0.57,
           "r": 0.62, "(": 0.67, ")": 0.67, "v": 0.76, "y": 0.76, " ": 0.76, "k": 0.81,
           "s": 0.81, "x": 0.81, "z": 0.81, "c": 0.86, "e": 0.86, "_": 0.86, "w": 1.05,
           "%": 1.14, "m": 1.43}


def text_pixels(text, pixels):
    return sum(ADVANCE.get(character, 0.92) for character in text) * pixels


def round_length(target):
    for length in (1, 2, 5, 10, 20, 50, 100, 200, 500):
        if length >= target:
            return length
    return 1000


def draw(design, die, macros, cells, pins, png, width):
    margin = 16
    tick = 7
    title_band = 36
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    um = die_width / (width - 2 * (margin + tick))

    # legend on one line, or on two when the picture is narrow
    bar = round_length(die_width / 6)
    bar_label = f"{bar} um"
    swatch = 18
    key_label = "standard-cell area per bin, 0"
    bar_pixels = bar / um + 8 + text_pixels(bar_label, NOTE_SIZE)
    key_pixels = (text_pixels(key_label, NOTE_SIZE) + 8 + swatch * len(DENSITY_COLOURS) + 14
                  + text_pixels("100%", NOTE_SIZE))
    two_lines = bar_pixels + key_pixels + 40 > die_width / um
    legend_band = 66 if two_lines else 40
    height = int(round(die_height / um)) + title_band + legend_band + 2 * tick
    frame = (die[0] - (margin + tick) * um, die[1] - (legend_band + tick) * um,
             die[2] + (margin + tick) * um, die[3] + (title_band + tick) * um)
    canvas = Canvas(um)

    # layers, bottom first
    canvas.layer("die", DIE_FILL, INK, 2)
    for level, colour in enumerate(DENSITY_COLOURS):
        canvas.layer(f"density{level}", colour)
    fills = {}
    names = {macro["master"] for macro in macros}
    memories = sorted(name for name in names if name.startswith(MEMORY_PREFIXES))
    blocks = sorted(names - set(memories))
    for masters, colours in ((memories, MEMORY_COLOURS), (blocks, BLOCK_COLOURS)):
        for index, master in enumerate(masters):
            fill, edge = colours[index % len(colours)]
            canvas.layer(master, fill, edge, 2)
            fills[master] = fill
    canvas.layer("note", BACKGROUND)
    canvas.layer("ink", INK)
    canvas.layer("pin", PIN_COLOUR)

    canvas.box("die", die)

    # cell density per bin
    # Bins hold a whole number of rows and start on a row boundary. Otherwise bins of
    # two and three rows alternate and the shading comes out striped.
    if cells:
        row, first_row = row_grid(cells)
        bin_height = max(1, round(6 * um / row)) * row
        bin_width = bin_height
        low = first_row - math.ceil((first_row - die[1]) / bin_height) * bin_height
        count = (math.ceil(die_width / bin_width), math.ceil((die[3] - low) / bin_height))
        area = density_bins(cells, (die[0], low), (bin_width, bin_height), count)
        for index, values in enumerate(area):
            for column, value in enumerate(values):
                if value <= 0:
                    continue
                level = min(len(DENSITY_COLOURS) - 1,
                            int(value / (bin_width * bin_height) * len(DENSITY_COLOURS)))
                left = die[0] + column * bin_width
                bottom = low + index * bin_height
                canvas.box(f"density{level}", (left, max(bottom, die[1]), min(left + bin_width, die[2]),
                                               min(bottom + bin_height, die[3])))

    # macros and their names
    for macro in macros:
        canvas.box(macro["master"], macro["box"])
        label_macro(canvas, fills[macro["master"]], macro["name"], macro["master"], macro["box"])

    # gaps between macros
    east_name, north_name = GAP_NAMES.get(design, ("", ""))
    for direction, gap in macro_gaps([macro["box"] for macro in macros]):
        across = gap[2] - gap[0] if direction == "east" else gap[3] - gap[1]
        word = east_name if direction == "east" else north_name
        label_gap(canvas, f"{word} {across:.2f} um".strip(), direction, gap)

    # signal pins as ticks outside the die
    for pin in pins:
        left, bottom, right, top = pin["box"]
        x, y = (left + right) / 2, (bottom + top) / 2
        half = max(right - left, top - bottom, um) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            canvas.box("pin", (die[0] - tick * um, y - half, die[0], y + half))
        elif edge == "east":
            canvas.box("pin", (die[2], y - half, die[2] + tick * um, y + half))
        elif edge == "south":
            canvas.box("pin", (x - half, die[1] - tick * um, x + half, die[1]))
        else:
            canvas.box("pin", (x - half, die[3], x + half, die[3] + tick * um))

    # title
    canvas.text(BACKGROUND, f"{design} ({die_width:.2f} x {die_height:.2f} um)", TITLE_SIZE,
                die[0], die[3] + (tick + title_band / 2) * um, anchor="left")

    # scale bar
    base = die[1] - (tick + (22 if two_lines else legend_band / 2)) * um
    canvas.box("ink", (die[0], base - 1 * um, die[0] + bar, base + 1 * um))
    canvas.box("ink", (die[0], base - 5 * um, die[0] + 2 * um, base + 5 * um))
    canvas.box("ink", (die[0] + bar - 2 * um, base - 5 * um, die[0] + bar, base + 5 * um))
    canvas.text(BACKGROUND, bar_label, NOTE_SIZE, die[0] + bar + 8 * um, base, anchor="left")

    # density key
    if two_lines:
        base -= 26 * um
    right = die[2]
    canvas.text(BACKGROUND, "100%", NOTE_SIZE, right, base, anchor="right")
    right -= (text_pixels("100%", NOTE_SIZE) + 14) * um
    for level in reversed(range(len(DENSITY_COLOURS))):
        canvas.box(f"density{level}", (right - swatch * um, base - 6 * um, right, base + 6 * um))
        right -= swatch * um
    canvas.text(BACKGROUND, key_label, NOTE_SIZE, right - 8 * um, base, anchor="right")

    canvas.save(png, width, height, frame)
    return height


def label_macro(canvas, fill, name, master, box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    upright = height > 1.5 * width
    along, across = (height, width) if upright else (width, height)
    pixels = NAME_SIZE
    while pixels > 8 and canvas.text_width(name, pixels) > 0.9 * along:
        pixels -= 1
    small = min(NOTE_SIZE, pixels - 3)
    angle = 90 if upright else 0

    # name alone when the macro is too thin for a second line
    if (pixels + small) * 1.8 * canvas.pixel > across:
        canvas.text(fill, name, pixels, *centre, angle=angle)
        return
    offset = (pixels + small) * 0.55 * canvas.pixel
    if upright:
        canvas.text(fill, name, pixels, centre[0] - offset, centre[1], angle=angle)
        canvas.text(fill, master, small, centre[0] + offset, centre[1], angle=angle)
    else:
        canvas.text(fill, name, pixels, centre[0], centre[1] + offset)
        canvas.text(fill, master, small, centre[0], centre[1] - offset)


def label_gap(canvas, label, direction, gap):
    across = (gap[2] - gap[0] if direction == "east" else gap[3] - gap[1]) / canvas.pixel
    along = (gap[3] - gap[1] if direction == "east" else gap[2] - gap[0]) / canvas.pixel
    pixels = min(NOTE_SIZE, int(across * 0.5))
    if pixels < 7:
        return
    length = canvas.text_width(label, pixels)
    if length / canvas.pixel + 12 > along:
        return
    centre = ((gap[0] + gap[2]) / 2, (gap[1] + gap[3]) / 2)
    half_long = length / 2 + 4 * canvas.pixel
    half_short = (pixels / 2 + 3) * canvas.pixel
    if direction == "east":
        canvas.box("note", (centre[0] - half_short, centre[1] - half_long,
                            centre[0] + half_short, centre[1] + half_long))
        canvas.text(BACKGROUND, label, pixels, *centre, angle=90)
    else:
        canvas.box("note", (centre[0] - half_long, centre[1] - half_short,
                            centre[0] + half_long, centre[1] + half_short))
        canvas.text(BACKGROUND, label, pixels, *centre)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of one level from its DEF.")
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the level (6_final.def)")
    parser.add_argument("png", metavar="PNG", help="picture to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF with macro sizes, read last")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_file)
    if not def_path.is_file():
        raise PictureError(f"{def_path}: no such DEF")
    design, die, components, pins = read_def(def_path)
    if not components:
        raise PictureError(f"{def_path}: no placed components")

    masters = {}
    for path in lef_files(def_path, arguments.lef):
        read_lef(path, masters)
    unknown = sorted({item["master"] for item in components
                      if item["master"] not in masters or masters[item["master"]]["size"] is None})
    if unknown:
        raise PictureError(f"{def_path}: no LEF size for {', '.join(unknown[:5])} (add --lef)")

    macros = []
    cells = []
    for item in components:
        kind = masters[item["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros.append(dict(item, box=footprint(item, masters)))
        elif kind.startswith("CORE") and not kind.endswith(("SPACER", "WELLTAP")):
            cells.append(footprint(item, masters))

    expected = EXPECTED_MACROS.get(design)
    if expected is not None and len(macros) != expected:
        raise PictureError(f"{def_path}: {design} should place {expected} macros, found {len(macros)}")

    signal_pins = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    Path(arguments.png).parent.mkdir(parents=True, exist_ok=True)
    height = draw(design, die, macros, cells, signal_pins, arguments.png, arguments.width)
    print(f"{arguments.png}: {design}, {arguments.width} x {height} px, {len(macros)} macros, "
          f"{len(cells)} cells, {len(signal_pins)} pins")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        print(f"layout_png: {error}", file=sys.stderr)
        sys.exit(1)
