import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# TEXT
# Only the view's fixed font has lower case, and its size is set in pixels by the image resolution. Labels are
# therefore laid out in pixels and turned into microns by the scale of the picture.
RESOLUTION = 0.5
CHAR = 7.5 / RESOLUTION
LINE = 30
GAP = 12

# COLOURS
UNIT_COLORS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0xaec7e8,
               0x98df8a, 0xc5b0d5, 0xffbb78]
OTHER_COLOR = 0xb0b0b0
MACRO_COLORS = [0x404040, 0x4f6a80, 0x7a6f4f, 0x6a4f6a]
PARTITION_FILL = 0xdfe5ee
PARTITION_LINE = 0x1f3a60
TEXT_COLOR = 0x000000
PIN_COLORS = [0xc00000, 0x006400, 0x0000a0, 0x8b4500, 0x6a0dad, 0x007b7b, 0x9b0070, 0x556b2f, 0x4b4b4b,
              0xb8860b, 0x800000, 0x2f4f8f]
SUPPLY_PIN_COLORS = {"VDD": 0xf09a9a, "VSS": 0x96bdf0}
SUPPLY_STRAP_COLORS = {"VDD": [0xe03020, 0x7a0000], "VSS": [0x2070d0, 0x0a2a6a]}
GRID_PARTITION_LINE = 0x00a000
SPARE_MARK = 0xff00ff
SPARE_TEXT = 0xa000a0
REROUTED_WIRE = 0x00c8ff

# Buffer classes by the names that the resizer, the clock tree builder and the ECO stage give their cells. HB
# delay cells count as hold buffers whatever their name.
BUFFER_CLASSES = [
    ("clock tree", r"(^|/)(clkbuf|clkload|clkinv|delaybuf)", 0xe6a800),
    ("hold buffers", r"(^|/)(hold\d+|eco_partition_hold_\d+|eco_port_hold_\d+|c0_port_pin_hold_\d+)$", 0xd62728),
    ("port buffers", r"(^|/)(input|output)\d+$", 0x99005c),
    ("repeaters", r"(^|/)(wire|place|rebuffer|split|load_slew|eco_port_repeater_)\d+$", 0x000000),
]


def count(number):
    return f"{number:,}"


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = {}
        self.scale = 1.0
        self.title = ""
        self.bar = 10

    def shapes(self, key, color, depth):
        if key not in self.styles:
            self.styles[key] = (self.layout.layer(len(self.styles), 0), color, depth)
        return self.cell.shapes(self.styles[key][0])

    def um(self, pixels):
        return pixels / self.scale

    def box(self, key, color, depth, x0, y0, x1, y1):
        self.shapes(key, color, depth).insert(db.DBox(x0, y0, x1, y1))

    def line(self, key, color, depth, points, pixels):
        path = db.DPath([db.DPoint(x, y) for x, y in points], self.um(pixels))
        self.shapes(key, color, depth).insert(path)

    def outline(self, key, color, depth, x0, y0, x1, y1, pixels):
        self.line(key, color, depth, [(x0, y0), (x0, y1), (x1, y1), (x1, y0), (x0, y0)], pixels)

    def text(self, string, x, y, color=TEXT_COLOR, halign="left", valign="center", backing=False, ground=0xffffff):
        width = self.um(len(string) * CHAR)
        left = {"left": x, "center": x - width / 2, "right": x - width}[halign]
        middle = {"center": y, "bottom": y + self.um(LINE / 2), "top": y - self.um(LINE / 2)}[valign]
        text = db.DText(string, db.DTrans(left, middle))
        text.valign = db.DText.VAlignCenter
        self.shapes(("text", color), color, 90).insert(text)
        # The view marks every text origin with a dot, two pixels left of the first glyph. A white square hides it.
        dot = self.um(1.5)
        self.box(("origin", ground), ground, 95, left - dot, middle - dot, left + dot, middle + dot)
        if backing:
            pad = self.um(4)
            self.box("backing", 0xffffff, 80, left - pad, middle - self.um(LINE / 2 - 2), left + width + pad,
                     middle + self.um(LINE / 2 - 2))

    def save(self, picture, box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        for key, (layer, color, depth) in sorted(self.styles.items(), key=lambda item: item[1][2]):
            props = lay.LayerPropertiesNode()
            props.source = f"{self.layout.get_info(layer).layer}/0@1"
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 0
            props.width = 1
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        view.save_image_with_options(picture, width, height, 1, 1, RESOLUTION, box, False)


# DUMP
def read_dump(path):
    dump = defaultdict(list)
    with open(path) as handle:
        fields = handle.readline().split()
        if fields[:1] != ["die"]:
            sys.exit(f"{path} does not begin with its die")
        dbu = int(fields[2])
        dump["die"] = [fields[1], [int(value) / dbu for value in fields[3:]]]
        for line in handle:
            fields = line.split()
            dump[fields[0]].append((fields[1:-4], [int(value) / dbu for value in fields[-4:]]))
    return dump


# ECO LISTS
# A list that can't be read, or a line in it that isn't understood, stops the picture.
def read_rows(path, what):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"cannot read the {what} {path}: {error}")
    rows = [(number, line.split()) for number, line in enumerate(lines, 1)
            if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit(f"the {what} {path} is empty")
    return rows


def read_spares(path):
    used = {}
    for number, fields in read_rows(path, "spare list"):
        if len(fields) not in (5, 7) or (len(fields) == 7 and fields[5] != "used"):
            sys.exit(f"{path} line {number} is not a spare: {' '.join(fields)}")
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            sys.exit(f"{path} line {number} has no corner: {' '.join(fields)}")
        if len(fields) == 7:
            used[fields[0]] = (fields[1], x, y, fields[6])
    if not used:
        sys.exit(f"{path} marks no spare in use")
    return used


def read_edits(path):
    served = {}
    for number, fields in read_rows(path, "edit list"):
        if len(fields) < 2:
            sys.exit(f"{path} line {number} names no spare: {' '.join(fields)}")
        for spare in fields[1:]:
            if spare in served:
                sys.exit(f"{path} line {number} uses {spare} a second time")
            served[spare] = fields[0]
    return served


def read_nets(path):
    nets = []
    for number, fields in read_rows(path, "net list"):
        if len(fields) != 1:
            sys.exit(f"{path} line {number} is not one net: {' '.join(fields)}")
        nets.append(fields[0])
    return nets


def eco_marks(args, dump):
    spares = []
    if args.spares:
        used = read_spares(args.spares)
        served = read_edits(args.edits) if args.edits else {}
        if served and set(served) != set(used):
            sys.exit(f"{args.edits} and {args.spares} disagree on the spares in use: "
                     f"{sorted(set(served) ^ set(used))}")
        placed = {name: (master, box) for (name, master), box in dump["cell"] if name in used}
        for name, (master, x, y, net) in sorted(used.items()):
            if name not in placed:
                sys.exit(f"the spare {name} of {args.spares} is not in the dump")
            box = placed[name][1]
            if placed[name][0] != master or abs(box[0] - x) > 0.0015 or abs(box[1] - y) > 0.0015:
                sys.exit(f"the spare {name} of {args.spares} is a {master} at {x:.3f} {y:.3f}, but the dump has a "
                         f"{placed[name][0]} at {box[0]:.3f} {box[1]:.3f}")
            spares.append((name, box, f"{name} for {served[name]}" if served else f"{name} drives {net}"))
    wires = {}
    if args.rerouted:
        for net in read_nets(args.rerouted):
            wires[net] = [box for (name, _), box in dump["wire"] if name == net]
            if not wires[net]:
                sys.exit(f"the dump has no wire of the rerouted net {net}")
    return spares, wires


# Spares closer than 24 pixels share one mark. Each mark gets a label block on the side towards the middle of
# the die, and the blocks on one side are stacked downwards from the highest, so that they do not overlap while
# the die has room for them.
def draw_spares(canvas, spares, die):
    um = canvas.um
    reach = um(24)
    groups = []
    for name, box, label in sorted(spares, key=lambda spare: (spare[1][0], spare[1][1])):
        for group in groups:
            gx0, gy0, gx1, gy1 = group["box"]
            if box[0] < gx1 + reach and box[2] > gx0 - reach and box[1] < gy1 + reach and box[3] > gy0 - reach:
                group["box"] = [min(gx0, box[0]), min(gy0, box[1]), max(gx1, box[2]), max(gy1, box[3])]
                group["labels"].append(label)
                break
        else:
            groups.append({"box": list(box), "labels": [label]})

    middle = (die[0] + die[2]) / 2
    for side in ("east", "west"):
        members = [group for group in groups if ((group["box"][0] + group["box"][2]) / 2 < middle) == (side == "east")]
        members.sort(key=lambda group: -(group["box"][1] + group["box"][3]) / 2)
        ceiling = die[3] - um(GAP)
        for group in members:
            gx0, gy0, gx1, gy1 = group["box"]
            pad = um(10)
            mark = (gx0 - pad, gy0 - pad, gx1 + pad, gy1 + pad)
            canvas.outline("spare halo", 0xffffff, 74, *mark, 7)
            canvas.outline("spare mark", SPARE_MARK, 75, *mark, 3)
            height = um(len(group["labels"]) * LINE)
            top = min((gy0 + gy1) / 2 + height / 2, ceiling)
            top = max(top, die[1] + um(GAP) + height)
            ceiling = top - height - um(GAP)
            edge = mark[2] if side == "east" else mark[0]
            start = edge + um(40) if side == "east" else edge - um(40)
            canvas.line("spare leader", SPARE_MARK, 75, [(edge, (gy0 + gy1) / 2), (start, top - height / 2)], 2)
            for index, label in enumerate(group["labels"]):
                canvas.text(label, start + (um(6) if side == "east" else -um(6)), top - um((index + 0.5) * LINE),
                            SPARE_TEXT, "left" if side == "east" else "right", backing=True)


# Wires are drawn 3 pixels wide at least, over a black edge one pixel wide that sets them off from cells of a
# similar colour.
def draw_wires(canvas, wires):
    least = canvas.um(3)
    edge = canvas.um(1)
    for boxes in wires.values():
        for bx0, by0, bx1, by1 in boxes:
            grow_x, grow_y = max(0, least - (bx1 - bx0)) / 2, max(0, least - (by1 - by0)) / 2
            box = (bx0 - grow_x, by0 - grow_y, bx1 + grow_x, by1 + grow_y)
            canvas.box("rerouted edge", 0x000000, 29, box[0] - edge, box[1] - edge, box[2] + edge, box[3] + edge)
            canvas.box("rerouted wire", REROUTED_WIRE, 30, *box)


# PORTS
# Pins are drawn as ticks on the die edge that they sit on, and each group of ports (the name up to its first
# underscore) gets one label on each edge that it uses. Its bracket is thick where pins stand less than 4 um apart.
def pin_side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                 "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def port_group(name):
    return re.split(r"[_\[]", name)[0]


def port_groups(pins, die):
    members = defaultdict(list)
    for (name, _), box in pins:
        side = pin_side(box, die)
        along = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
        members[(side, port_group(name))].append((along, name))
    groups = []
    for (side, group), spans in sorted(members.items()):
        spans.sort()
        segments = [list(spans[0][0])]
        for (low, high), _ in spans[1:]:
            if low - segments[-1][1] > 4.0:
                segments.append([low, high])
            segments[-1][1] = max(segments[-1][1], high)
        label = group_label(group, [name for _, name in spans])
        groups.append({"side": side, "group": group, "segments": segments, "label": label,
                       "middle": (segments[0][0] + segments[-1][1]) / 2})
    return groups


def group_label(group, names):
    ports = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
    if len(ports) == 1 and len(names) > 1:
        return f"{ports[0]} ({len(names)})"
    if len(names) <= 2:
        return ", ".join(sorted(names))
    return f"{group}_* ({len(names)})"


def spread(items, spacing, low, high):
    items.sort(key=lambda item: item[0])
    placed = []
    for ideal, payload in items:
        placed.append([max(ideal, placed[-1][0] + spacing if placed else low), payload])
    upper = high
    for item in reversed(placed):
        item[0] = min(item[0], upper)
        upper = item[0] - spacing
    return placed


def draw_bracket(canvas, group, color, edge, sign, vertical):
    offset = edge + sign * canvas.um(20)
    first, last = group["segments"][0][0], group["segments"][-1][1]
    if vertical:
        canvas.line(("bracket", color), color, 60, [(offset, first), (offset, last)], 1.5)
        for low, high in group["segments"]:
            canvas.line(("bracket", color), color, 60, [(offset, low), (offset, high)], 5)
    else:
        canvas.line(("bracket", color), color, 60, [(first, offset), (last, offset)], 1.5)
        for low, high in group["segments"]:
            canvas.line(("bracket", color), color, 60, [(low, offset), (high, offset)], 5)
    return offset


def draw_ports(canvas, groups, die, group_colors):
    x0, y0, x1, y1 = die
    um = canvas.um
    label = um(40)
    for side in ("west", "east"):
        items = [(group["middle"], index) for index, group in enumerate(groups) if group["side"] == side]
        for position, index in spread(items, um(LINE), y0 + um(LINE / 2), y1 - um(LINE / 2)):
            group = groups[index]
            color = group_colors[group["group"]]
            sign = -1 if side == "west" else 1
            edge = x0 if side == "west" else x1
            offset = draw_bracket(canvas, group, color, edge, sign, True)
            canvas.line(("bracket", color), color, 60,
                        [(offset, group["middle"]), (edge + sign * (label - um(6)), position)], 1.5)
            canvas.text(group["label"], edge + sign * label, position, color, "right" if side == "west" else "left")
    rows_used = {"south": 0, "north": 0}
    for side in ("south", "north"):
        items = sorted((group["middle"], index) for index, group in enumerate(groups) if group["side"] == side)
        rows = []
        for middle, index in items:
            group = groups[index]
            color = group_colors[group["group"]]
            width = um(len(group["label"]) * CHAR + GAP)
            start = max(middle - width / 2, x0 - um(40))
            row = next((number for number, end in enumerate(rows) if end <= start), None)
            if row is None:
                row = len(rows)
                rows.append(start)
            start = max(start, rows[row])
            rows[row] = start + width
            sign = -1 if side == "south" else 1
            edge = y0 if side == "south" else y1
            level = edge + sign * (label + um(row * LINE))
            offset = draw_bracket(canvas, group, color, edge, sign, False)
            reach = min(max(group["middle"], start + um(GAP)), start + width - um(2 * GAP))
            canvas.line(("bracket", color), color, 60,
                        [(group["middle"], offset), (reach, level - sign * um(LINE / 2 - 2))], 1.5)
            canvas.text(group["label"], start + width / 2, level, color, "center", backing=True)
        rows_used[side] = len(rows)
    return rows_used


def draw_pin_ticks(canvas, pins, die, group_colors):
    x0, y0, x1, y1 = die
    tick = canvas.um(12)
    least = canvas.um(2)
    for (name, _), box in pins:
        side = pin_side(box, die)
        px0, py0, px1, py1 = box
        if side in ("west", "east"):
            middle, half = (py0 + py1) / 2, max(py1 - py0, least) / 2
            edge = x0 if side == "west" else x1
            outer = edge - tick if side == "west" else edge + tick
            box = (min(edge, outer), middle - half, max(edge, outer), middle + half)
        else:
            middle, half = (px0 + px1) / 2, max(px1 - px0, least) / 2
            edge = y0 if side == "south" else y1
            outer = edge - tick if side == "south" else edge + tick
            box = (middle - half, min(edge, outer), middle + half, max(edge, outer))
        group = port_group(name)
        canvas.box(("pin", group), group_colors[group], 50, *box)


# LEGEND
# A section is a title and its entries. Each entry is a swatch kind, its colour and its text. The scale bar is
# between 80 and 200 pixels long, and its entry is sized for the longest.
def entry_width(entry):
    if entry[0] == "bar":
        return 200 + 24 + 6 * CHAR
    return 48 + len(entry[2]) * CHAR


def legend_size(sections, columns_below):
    if not columns_below:
        width = max(max(entry_width(entry) for entry in entries) for _, entries in sections)
        height = sum((len(entries) + 1) * LINE + GAP for _, entries in sections)
        return width, height, None
    columns = []
    for title, entries in sections:
        for start in range(0, len(entries), 6):
            chunk = entries[start:start + 6]
            width = max([entry_width(entry) for entry in chunk] + [len(title) * CHAR])
            columns.append((title if start == 0 else "", chunk, width))
    height = 7 * LINE + GAP
    return sum(column[2] + 2 * GAP for column in columns), height, columns


def draw_swatch(canvas, kind, color, x, y):
    um = canvas.um
    if kind == "fill":
        canvas.box(("swatch", color), color, 70, x, y - um(8), x + um(28), y + um(8))
    elif kind in ("partition", "outline"):
        if kind == "partition":
            canvas.box(("swatch", PARTITION_FILL), PARTITION_FILL, 69, x, y - um(9), x + um(28), y + um(9))
        canvas.outline(("swatch outline", color), color, 70, x, y - um(9), x + um(28), y + um(9), 3)
    elif kind == "wire":
        canvas.box(("swatch", color), color, 70, x, y - um(1.5), x + um(28), y + um(1.5))
    elif kind == "tick":
        for step in range(4):
            left = x + um(4 + step * 6)
            canvas.box(("swatch", color), color, 70, left, y - um(8), left + um(2), y + um(8))
    elif kind == "bar":
        length = canvas.bar
        canvas.box(("swatch", 0), 0, 70, x, y - um(2), x + length, y + um(2))
        for end in (x, x + length):
            canvas.box(("swatch", 0), 0, 70, end - um(1), y - um(8), end + um(1), y + um(8))


def draw_legend(canvas, sections, columns, left, top):
    um = canvas.um
    if columns is None:
        y = top
        for title, entries in sections:
            canvas.text(title, left, y - um(LINE / 2))
            y -= um(LINE)
            for kind, color, string in entries:
                y = draw_entry(canvas, kind, color, string, left, y)
            y -= um(GAP)
        return
    x = left
    for title, entries, width in columns:
        y = top
        if title:
            canvas.text(title, x, y - um(LINE / 2))
        y -= um(LINE)
        for kind, color, string in entries:
            y = draw_entry(canvas, kind, color, string, x, y)
        x += um(width + 2 * GAP)


def draw_entry(canvas, kind, color, string, x, y):
    um = canvas.um
    middle = y - um(LINE / 2)
    draw_swatch(canvas, kind, color, x + um(8), middle)
    if kind == "bar":
        canvas.text(f"{canvas.bar} um", x + canvas.bar + um(24), middle)
    else:
        canvas.text(string, x + um(48), middle)
    return y - um(LINE)


def scale_bar(scale):
    for length in (1, 2, 5, 10, 20, 50, 100, 200, 500):
        if length * scale >= 80:
            return length
    return 500


# PICTURE
# The die is scaled to fill the width left by its margins, or the height where it stands upright. A portrait die
# keeps its legend on the right, and any other has it below in columns.
def render(picture, die, sections, args, draw, margins, legend_right):
    x0, y0, x1, y1 = die
    canvas = Canvas()
    left, right, top, bottom = margins
    legend_width, legend_height, columns = legend_size(sections, not legend_right)
    free_width = args.width - left - right - (legend_width + 3 * GAP if legend_right else 0)
    free_height = args.height - top - bottom - (0 if legend_right else legend_height + GAP)
    canvas.scale = min(free_width / (x1 - x0), free_height / (y1 - y0))
    um = canvas.um
    canvas.bar = scale_bar(canvas.scale)
    bottom = draw(canvas)
    die_width = (x1 - x0) * canvas.scale
    die_height = (y1 - y0) * canvas.scale
    if legend_right:
        image_width = left + die_width + right + legend_width + 3 * GAP
        image_height = top + max(die_height, legend_height) + bottom
        draw_legend(canvas, sections, columns, x1 + um(right + 2 * GAP), y1)
    else:
        image_width = max(left + die_width + right, legend_width + 2 * GAP)
        image_height = top + die_height + bottom + legend_height + GAP
        draw_legend(canvas, sections, columns, x0 - um(left - GAP), y0 - um(bottom + GAP))
    canvas.text(canvas.title, x0 - um(left - GAP), y1 + um(top - LINE / 2 - 6))
    box = db.DBox(x0 - um(left), y1 + um(top - image_height), x0 + um(image_width - left), y1 + um(top))
    canvas.save(picture, box, int(round(image_width)), int(round(image_height)))


def cells_picture(args, dump):
    top_name, die = dump["die"]
    x0, y0, x1, y1 = die
    partitions = [(name, master, box) for (name, master), box in dump["block"] if master in args.partitions]
    macros = [(name, master, box) for (name, master), box in dump["block"] if master not in args.partitions]
    masters = Counter(master for _, master, _ in macros)
    macro_colors = {master: MACRO_COLORS[index % len(MACRO_COLORS)] for index, master in enumerate(sorted(masters))}
    missing = set(args.partitions) - {master for _, master, _ in partitions}
    if missing:
        sys.exit(f"no instance of the partitions {sorted(missing)}")

    # CELL CLASSES
    if not dump["cell"]:
        sys.exit("the dump holds no standard cell")
    classes = defaultdict(list)
    for (name, master), box in dump["cell"]:
        group = None
        if args.buffers:
            group = next((label for label, pattern, _ in BUFFER_CLASSES if re.search(pattern, name)), None)
            if master.startswith("HB"):
                group = "hold buffers"
        if group is None:
            group = next((unit for unit in args.units if name.startswith(unit)), "other cells")
        classes[group].append(box)
    empty = [unit for unit in args.units if unit not in classes]
    if empty:
        sys.exit(f"no cell in the units {empty}")
    unit_colors = {unit: UNIT_COLORS[index % len(UNIT_COLORS)] for index, unit in enumerate(args.units)}

    pins = dump["pin"]
    names = sorted({port_group(name) for (name, _), _ in pins})
    group_colors = {group: PIN_COLORS[index % len(PIN_COLORS)] for index, group in enumerate(names)}
    groups = port_groups(pins, die)
    spares, wires = eco_marks(args, dump)

    # LEGEND
    sections = []
    if macros:
        sections.append(("Macros", [("fill", macro_colors[master], f"{master} ({masters[master]})")
                                    for master in sorted(masters)]))
    title = "Logic cells by unit" if args.buffers else "Cells by unit"
    sections.append((title, [("fill", unit_colors[unit], f"{unit} ({count(len(classes[unit]))})")
                             for unit in args.units]
                     + [("fill", OTHER_COLOR, f"other ({count(len(classes['other cells']))})")]))
    if args.buffers:
        sections.append(("Buffers", [("fill", color, f"{label} ({count(len(classes[label]))})")
                                     for label, _, color in BUFFER_CLASSES]))
    key = [("partition", PARTITION_LINE, "partition: instance (master)")] if partitions else []
    key += [("tick", PIN_COLORS[0], "signal pins: group_* (pins)"), ("bar", None, "")]
    sections.append(("Partitions, pins and scale" if partitions else "Pins and scale", key))
    eco = [("outline", SPARE_MARK, f"spares in use ({len(spares)})")] if spares else []
    eco += [("wire", REROUTED_WIRE, f"rerouted nets ({len(wires)})")] if wires else []
    if eco:
        sections.append(("ECO", eco))

    # MARGINS
    def label_chars(side):
        return max([len(group["label"]) for group in groups if group["side"] == side] + [0])

    left = label_chars("west") * CHAR + 50 if label_chars("west") else GAP * 2
    right = label_chars("east") * CHAR + 50 if label_chars("east") else GAP * 2
    top = LINE + GAP + (40 + 3 * LINE if label_chars("north") else GAP)
    bottom = 40 + 3 * LINE + GAP if label_chars("south") else GAP * 2

    def draw(canvas):
        canvas.title = f"{top_name}, {args.stage}, die {x1 - x0:.2f} x {y1 - y0:.2f} um"
        for name, master, box in partitions:
            canvas.box("partition", PARTITION_FILL, 10, *box)
            canvas.outline("partition outline", PARTITION_LINE, 40, *box, 3)
            middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            canvas.text(name, middle_x, middle_y + canvas.um(LINE / 2), PARTITION_LINE, "center",
                        ground=PARTITION_FILL)
            canvas.text(f"({master})", middle_x, middle_y - canvas.um(LINE / 2), PARTITION_LINE, "center",
                        ground=PARTITION_FILL)
        for _, master, box in macros:
            canvas.box(("macro", master), macro_colors[master], 15, *box)
        for group, boxes in classes.items():
            if group in unit_colors:
                color, depth = unit_colors[group], 21
            elif group == "other cells":
                color, depth = OTHER_COLOR, 20
            else:
                color = next(color for label, _, color in BUFFER_CLASSES if label == group)
                depth = 22 + [label for label, _, _ in BUFFER_CLASSES].index(group)
            # Buffers are drawn at least 3 pixels square, so that a lone repeater in a channel stays visible.
            least = canvas.um(3) if depth >= 22 else 0
            for bx0, by0, bx1, by1 in boxes:
                grow_x, grow_y = max(0, least - (bx1 - bx0)) / 2, max(0, least - (by1 - by0)) / 2
                canvas.box(("cell", group), color, depth, bx0 - grow_x, by0 - grow_y, bx1 + grow_x, by1 + grow_y)
        draw_wires(canvas, wires)
        canvas.outline("die", 0x000000, 45, x0, y0, x1, y1, 2)
        draw_spares(canvas, spares, die)
        draw_pin_ticks(canvas, pins, die, group_colors)
        rows = draw_ports(canvas, groups, die, group_colors)
        return 40 + rows["south"] * LINE + GAP if rows["south"] else bottom

    portrait = (y1 - y0) > (x1 - x0)
    render(args.picture, die, sections, args, draw, (left, right, top, bottom), portrait)


def grid_picture(args, dump):
    top_name, die = dump["die"]
    args.grid.sort(key=lambda layer: int(re.sub(r"\D", "", layer)))
    x0, y0, x1, y1 = die
    partitions = [(name, master, box) for (name, master), box in dump["block"] if master in args.partitions]
    if not partitions:
        sys.exit("the grid picture needs the partitions")

    # STRAPS AND PINS
    straps = defaultdict(list)
    for (net, layer), box in dump["strap"]:
        if layer in args.grid:
            straps[(layer, net)].append(box)
    block_pins = defaultdict(list)
    names = {name for name, _, _ in partitions}
    for (inst, net, layer), box in dump["block_pin"]:
        if layer == args.block_pins and inst in names:
            block_pins[net].append(box)
    for layer in args.grid:
        for net in SUPPLY_PIN_COLORS:
            if not straps[(layer, net)]:
                sys.exit(f"no {net} strap on {layer}")
    for net in SUPPLY_PIN_COLORS:
        if not block_pins[net]:
            sys.exit(f"no {net} partition pin on {args.block_pins}")
    unknown = {net for (_, net) in straps} - set(SUPPLY_PIN_COLORS)
    if unknown:
        sys.exit(f"no colour for the supply nets {sorted(unknown)}")

    def describe(boxes):
        widths = Counter(round(min(bx1 - bx0, by1 - by0), 3) for bx0, by0, bx1, by1 in boxes)
        vertical = sum(1 for bx0, by0, bx1, by1 in boxes if by1 - by0 > bx1 - bx0) > len(boxes) / 2
        centers = sorted({round((bx0 + bx1) / 2 if vertical else (by0 + by1) / 2, 3)
                          for bx0, by0, bx1, by1 in boxes})
        steps = Counter(round(b - a, 3) for a, b in zip(centers, centers[1:]))
        pitch = f", {steps.most_common(1)[0][0]:g} um pitch" if steps else ""
        return f"{widths.most_common(1)[0][0]:g} um wide{pitch} ({len(boxes)})"

    # LEGEND
    # Straps darken from the lowest layer up, which is also the order in which they are drawn.
    if len(args.grid) > len(SUPPLY_STRAP_COLORS["VDD"]):
        sys.exit(f"no shade for more than {len(SUPPLY_STRAP_COLORS['VDD'])} grid layers")
    strap_colors = {(layer, net): SUPPLY_STRAP_COLORS[net][index] for index, layer in enumerate(args.grid)
                    for net in SUPPLY_STRAP_COLORS}
    top_entries = [("fill", strap_colors[(layer, net)], f"{layer} {net}, {describe(straps[(layer, net)])}")
                   for layer in reversed(args.grid) for net in SUPPLY_STRAP_COLORS]
    pin_entries = [("fill", SUPPLY_PIN_COLORS[net], f"{args.block_pins} {net} ({len(block_pins[net])} shapes)")
                   for net in SUPPLY_PIN_COLORS]
    sections = [("Top straps", top_entries),
                ("Partition supply pins", pin_entries),
                ("Partitions and scale", [("outline", GRID_PARTITION_LINE, "instance (master)"), ("bar", None, "")])]

    def draw(canvas):
        canvas.title = f"{top_name}, {args.stage}, power grid over the partitions' {args.block_pins} pins"
        for net, boxes in block_pins.items():
            for box in boxes:
                canvas.box(("pin", net), SUPPLY_PIN_COLORS[net], 20, *box)
        for depth, layer in enumerate(args.grid):
            for net in SUPPLY_STRAP_COLORS:
                for box in straps[(layer, net)]:
                    canvas.box(("strap", layer, net), strap_colors[(layer, net)], 30 + depth, *box)
        for name, master, box in partitions:
            canvas.outline("partition outline", GRID_PARTITION_LINE, 45, *box, 4)
            middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            canvas.text(f"{name} ({master})", middle_x, middle_y, TEXT_COLOR, "center", backing=True)
        canvas.outline("die", 0x000000, 46, x0, y0, x1, y1, 2)
        return GAP * 2

    margins = (GAP * 2, GAP * 2, LINE + 2 * GAP, GAP * 2)
    render(args.picture, die, sections, args, draw, margins, (y1 - y0) > (x1 - x0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("picture")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--units", nargs="*", default=[])
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--buffers", action="store_true")
    parser.add_argument("--grid", nargs="*", default=[])
    parser.add_argument("--block-pins", default="M6")
    parser.add_argument("--spares")
    parser.add_argument("--edits")
    parser.add_argument("--rerouted")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--height", type=int, default=2000)
    args = parser.parse_args()
    if args.edits and not args.spares:
        parser.error("--edits needs --spares")
    if args.grid and (args.spares or args.rerouted):
        parser.error("the grid picture takes no spares or rerouted nets")
    dump = read_dump(args.dump)
    if args.grid:
        grid_picture(args, dump)
    else:
        cells_picture(args, dump)


main()
