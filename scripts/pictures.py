#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).parent))
import clock_ir

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
                0x393b79, 0xad494a, 0x637939]
OTHER_COLOUR = 0xb0b0b0
BLOCK_TINTS = [0xa9c8e8, 0xf7c08a, 0xa8dca0, 0xcdbfe3, 0xe6b8b0, 0xb8e0e6]
INK = 0x202020
RAMP = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
RAMP_STEPS = 48
SMALL_UNIT = 20       # cells; a unit below this is drawn with the top level
FRAME_PIXELS = 820    # pixels along the longer side of the die
METALS = [("M2", 20, 0x3b6fd9), ("M3", 30, 0x2ca02c), ("M4", 40, 0xe08a1e),
          ("M5", 50, 0xd62728), ("M6", 60, 0x9467bd), ("M7", 70, 0x17becf)]


# LAYOUT DATA

class Design:
    """One database as written by layout_data.tcl."""

    def __init__(self, path):
        self.die = None
        self.cells = {}
        self.macros = {}
        self.orientation = {}
        self.clock_cells = set()
        self.ports = []
        self.nets = []
        self.clocks = []
        self.regions = []
        with open(path) as stream:
            for line in stream:
                field = line.split()
                if field[0] == "die":
                    self.die = tuple(float(value) for value in field[1:5])
                elif field[0] == "inst":
                    box = tuple(float(value) for value in field[3:7])
                    flags = field[8] if len(field) > 8 else ""
                    if "m" in flags:
                        self.macros[field[1]] = (field[2], box)
                        self.orientation[field[1]] = field[7]
                    else:
                        self.cells[field[1]] = box
                    if "c" in flags:
                        self.clock_cells.add(field[1])
                elif field[0] == "region":
                    self.regions.append((field[1], tuple(float(value) for value in field[2:6])))
                elif field[0] == "port":
                    self.ports.append((field[1], float(field[2]), float(field[3]), field[4], field[5:]))
                elif field[0] == "net":
                    self.nets.append((field[1], field[2:]))
                elif field[0] == "clock":
                    points = field[2:]
                    driver = (points[0], float(points[1]), float(points[2]))
                    sinks = [(points[index], float(points[index + 1]), float(points[index + 2]))
                             for index in range(3, len(points) - 2, 3)]
                    self.clocks.append((field[1], driver, sinks))
        if self.die is None or not self.cells:
            sys.exit(f"{path}: no outline or no cells")


def name_unit(name):
    """The top module's instance that a hierarchical name lies in, without its index."""
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def generated(name):
    return re.fullmatch(r"_\d+_|[A-Za-z_]*\d+|clk(buf|net)_\S+|delay(buf|net)_\S+", name) is not None


def assign_units(design):
    """The unit of every cell, and the units in legend order with their colours."""
    unit = {}
    for name in design.cells:
        if name_unit(name):
            unit[name] = name_unit(name)
        elif not generated(name):
            unit[name] = "top"

    # Renamed cells take the unit most of their neighbours have, through nets of few pins.
    neighbours = defaultdict(list)
    for net, members in design.nets:
        net_unit = name_unit(net) or (None if generated(net) else "top")
        for member in members:
            if member in design.cells:
                neighbours[member].append((net_unit, members))
    for _ in range(30):
        changed = {}
        for name in design.cells:
            if name in unit:
                continue
            votes = Counter()
            for net_unit, members in neighbours[name]:
                if net_unit:
                    votes[net_unit] += 2
                votes.update(unit[member] for member in members if member in unit)
            if votes:
                changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        unit.update(changed)
    for name in design.cells:
        unit.setdefault(name, "top")

    counts = Counter(unit.values())
    kept = sorted(name for name, count in counts.items() if name != "top" and count >= SMALL_UNIT)
    if len(kept) > len(UNIT_COLOURS):
        sys.exit(f"{len(kept)} units, colours for {len(UNIT_COLOURS)}")
    small = sorted(name for name in counts if name != "top" and name not in kept)
    colours = {name: colour for name, colour in zip(kept, UNIT_COLOURS)}
    legend = [(name, colours[name], counts[name]) for name in kept]
    other = "top level" + (", " + ", ".join(small) if small else "")
    legend.append((other, OTHER_COLOUR, sum(counts[name] for name in counts if name not in kept)))
    for name in unit:
        if unit[name] not in colours:
            unit[name] = None
    return unit, colours, legend


# CANVAS

class Canvas:
    """Shapes in microns on a white page, one layer a style, drawn by KLayout."""

    def __init__(self, die, legend_pixels=350):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = {}
        self.order = []
        x0, y0, x1, y1 = die
        self.pixel = max(x1 - x0, y1 - y0) / FRAME_PIXELS
        margin = 14 * self.pixel
        self.die_top = y1 + margin
        self.area = db.DBox(x0 - margin, y0 - margin, x1 + margin + legend_pixels * self.pixel, self.die_top)
        self.title_at = (x0, self.die_top)
        self.legend_at = (x1 + margin + 10 * self.pixel, y1)

    def style(self, fill=None, frame=None, width=1, text=False):
        key = (fill, frame, width, text)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
            self.order.append(key)
        return self.cell.shapes(self.styles[key])

    def box(self, box, fill, frame=None):
        self.style(fill, frame if frame is not None else fill).insert(db.DBox(*box))

    def outline(self, box, colour, width=1):
        self.style(None, colour, width).insert(db.DBox(*box))

    def line(self, points, colour, pixels=1.0):
        self.style(colour, colour).insert(db.DPath([db.DPoint(x, y) for x, y in points], pixels * self.pixel))

    def text(self, x, y, string, pixels=13, colour=INK, align="left", vertical="bottom", rotate=False):
        text = db.DText(string, db.DTrans(1 if rotate else 0, False, x, y))
        text.size = pixels * self.pixel
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[vertical]
        self.style(None, colour, 1, True).insert(text)

    def title(self, heading, caption):
        """A heading and a caption over the die, wrapped to the width of the picture, which grows to hold them."""
        pixels = self.area.width() / self.pixel
        headings = textwrap.wrap(heading, round(pixels / 13))
        captions = textwrap.wrap(caption, round(pixels / 11))
        self.area.top = self.die_top + (20 + 20 * len(headings) + 18 * len(captions)) * self.pixel
        x, y = self.title_at[0], self.area.top - 8 * self.pixel
        for line in headings:
            self.text(x, y, line, 15, vertical="top")
            y -= 20 * self.pixel
        for line in captions:
            self.text(x, y, line, 13, vertical="top")
            y -= 18 * self.pixel

    def legend(self, entries, heading=None):
        """Swatches with labels down the right-hand column; returns the y below the last."""
        x, y = self.legend_at
        if heading:
            self.text(x, y, heading, 13, vertical="top")
            y -= 22 * self.pixel
        for label, colour in entries:
            lines = textwrap.wrap(label, 30)
            self.box((x, y - 11 * self.pixel, x + 16 * self.pixel, y), colour, INK)
            for line in lines:
                self.text(x + 22 * self.pixel, y - 5.5 * self.pixel, line, 12, vertical="center")
                y -= 16 * self.pixel
            y -= 3 * self.pixel
        return y

    def notes(self, lines, y):
        """Plain lines in the right-hand column, wrapped to its width."""
        for line in textwrap.wrap(" ".join(lines), 36):
            self.text(self.legend_at[0], y, line, 11, vertical="top")
            y -= 15 * self.pixel
        return y

    def save(self, path, background=None):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                            ("text-lazy-rendering", "false"), ("apply-text-trans", "true"), ("text-font", "2"),
                            ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
            view.set_config(name, value)
        layers = background(view) if background else []
        index = view.show_layout(self.layout, True)
        view.clear_layers()
        for source, colour in layers:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        for key in sorted(self.order, key=lambda key: key[3]):
            fill, frame, width, text = key
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.styles[key]).layer}/0@{index + 1}"
            node.frame_color = frame if frame is not None else fill
            node.fill_color = fill if fill is not None else 0xffffff
            node.dither_pattern = 1 if fill is None else 0
            node.width = width
            if text:
                node.text_color = frame
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        pixels = self.area.width() / self.pixel
        view.save_image_with_options(str(path), round(pixels), round(self.area.height() / self.pixel), 0, 1, 0,
                                     self.area, False)


def ramp(fraction):
    level = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(level), len(RAMP) - 2)
    part = level - low
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))
    return (red << 16) | (green << 8) | blue


def wrap(name, width=24):
    """A hierarchical name broken after its dots into lines of about the given width."""
    lines = [""]
    for part in re.findall(r"[^.]+\.?", name):
        if lines[-1] and len(lines[-1]) + len(part) > width:
            lines.append("")
        lines[-1] += part
    return lines


def label_block(canvas, name, master, box, colour, pixels=11, top=False):
    """A block's instance and master written inside it along its longer side, in the middle or at the top."""
    lines = wrap(name) + [f"({master})"]
    width, height = (box[2] - box[0]) / canvas.pixel, (box[3] - box[1]) / canvas.pixel
    along, across = max(width, height), min(width, height)
    size = min(pixels, 0.85 * across / (1.3 * len(lines)), 0.9 * along / (0.8 * max(len(line) for line in lines)))
    rotate = height > 1.3 * width
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if not top:
        canvas.text(x, y, "\n".join(lines), size, colour, "center", "center", rotate)
    elif rotate:
        canvas.text(x, box[3] - 6 * canvas.pixel, "\n".join(lines), size, colour, "right", "center", rotate)
    else:
        canvas.text(x, box[3] - 6 * canvas.pixel, "\n".join(lines), size, colour, "center", "top")


def draw_macros(canvas, design, fill=0xffffff, colour=INK, hollow=()):
    for name, (master, box) in sorted(design.macros.items()):
        if name not in hollow:
            canvas.box(box, fill, colour)
        canvas.outline(box, colour, 2)
        label_block(canvas, name, master, box, colour)


def placed_boxes(die, boxes, box, orientation):
    """Boxes of a block's own layout, moved to where an instance of it is placed."""
    width, height = die[2] - die[0], die[3] - die[1]
    for x0, y0, x1, y1 in boxes:
        if orientation in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orientation in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        yield box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1


def read_rail(folder, rail):
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.exists():
        sys.exit(f"no drop analysis at {path}")
    with open(path) as stream:
        return [(row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                 float(row["Voltage"])) for row in csv.DictReader(stream)]


def analysis_figure(folder, rail, label):
    text = (Path(folder) / f"{rail}.log").read_text()
    found = re.search(label + r"\s*:\s*(\S+)", text)
    if not found:
        sys.exit(f"{folder}/{rail}.log has no line '{label}'")
    return float(found[1].rstrip("%"))


def scale_bar(canvas, top, span_mv, supply, ticks, marks=()):
    """A vertical colour bar in the legend column, 0 at the bottom, in mV and percent of the supply."""
    x = canvas.legend_at[0] + 40 * canvas.pixel
    y = top
    height = 300 * canvas.pixel
    width = 22 * canvas.pixel
    for step in range(RAMP_STEPS):
        low = y - height + step * height / RAMP_STEPS
        canvas.box((x, low, x + width, low + height / RAMP_STEPS), ramp((step + 0.5) / RAMP_STEPS))
    canvas.outline((x, y - height, x + width, y), INK)
    for tick in range(ticks + 1):
        value = span_mv * tick / ticks
        level = y - height + height * tick / ticks
        canvas.line([(x + width, level), (x + width + 5 * canvas.pixel, level)], INK)
        canvas.text(x + width + 8 * canvas.pixel, level, f"{value:.1f} mV  {100 * value / 1000 / supply:.2f} %",
                    12, vertical="center")
    for value, label in marks:
        level = y - height + height * min(value / span_mv, 1.0)
        canvas.line([(x - 4 * canvas.pixel, level), (x + width, level)], INK, 2)
        canvas.text(x - 6 * canvas.pixel, level, label, 11, align="right", vertical="center")
    return y - height - 24 * canvas.pixel


def marker(canvas, x, y, colour=INK):
    arm = 7 * canvas.pixel
    canvas.line([(x - arm, y - arm), (x + arm, y + arm)], colour, 2)
    canvas.line([(x - arm, y + arm), (x + arm, y - arm)], colour, 2)


# PICTURES

def placement(args):
    design = Design(args.layout)
    unit, colours, legend = assign_units(design)
    canvas = Canvas(design.die)
    canvas.box(design.die, 0xf4f4f4, INK)
    for name, box in design.cells.items():
        canvas.box(box, colours.get(unit[name], OTHER_COLOUR))

    # Blocks with a layout of their own show its cells, one tint an instance
    blocks = {}
    for option in args.block or []:
        master, path = option.split("=", 1)
        blocks[master] = Design(path)
    shown = [name for name, (master, _) in sorted(design.macros.items()) if master in blocks]
    if len(shown) > len(BLOCK_TINTS):
        sys.exit(f"{len(shown)} blocks to fill, tints for {len(BLOCK_TINTS)}")
    tints = dict(zip(shown, BLOCK_TINTS))
    for name in shown:
        master, box = design.macros[name]
        block = blocks[master]
        for cell in placed_boxes(block.die, block.cells.values(), box, design.orientation[name]):
            canvas.box(cell, tints[name])
        inner = [inner_box for _, inner_box in block.macros.values()]
        for inner_box in placed_boxes(block.die, inner, box, design.orientation[name]):
            canvas.outline(inner_box, 0x707070)
    draw_macros(canvas, design, hollow=shown)
    for name, box in design.regions:
        canvas.outline(box, INK, 1)
        canvas.text(box[0] + 3 * canvas.pixel, box[3] - 3 * canvas.pixel, f"region {name}", 11, vertical="top")

    # Ports in the colour of the unit that their cells mostly belong to
    for name, x, y, direction, members in design.ports:
        votes = Counter(unit.get(member) for member in members if member in unit)
        colour = colours.get(votes.most_common(1)[0][0], OTHER_COLOUR) if votes else OTHER_COLOUR
        x0, y0, x1, y1 = design.die
        depth, half = 9 * canvas.pixel, 0.1
        if y <= y0 + 0.5:
            canvas.box((x - half, y0 - depth, x + half, y0), colour)
        elif y >= y1 - 0.5:
            canvas.box((x - half, y1, x + half, y1 + depth), colour)
        elif x <= x0 + 0.5:
            canvas.box((x0 - depth, y - half, x0, y + half), colour)
        else:
            canvas.box((x1, y - half, x1 + depth, y + half), colour)

    canvas.title(args.title, f"{len(design.cells):,} cells coloured by unit, {len(design.macros)} blocks, "
                  f"{len(design.ports):,} signal ports at the edges in the colour of the unit they feed")
    entries = [(f"{label} ({count:,})", colour) for label, colour, count in legend]
    entries += [(f"{name} ({len(blocks[design.macros[name][0]].cells):,} of its own)", tints[name]) for name in shown]
    below = canvas.legend(entries, "unit (cells)")
    canvas.notes(["A cell that synthesis or buffering renamed takes the unit of most of its neighbours.",
                  f"Units under {SMALL_UNIT} cells are drawn with the top level."], below - 8 * canvas.pixel)
    canvas.save(args.out)


def clock_tree(args):
    design = Design(args.layout)
    if not design.clocks:
        sys.exit(f"{args.layout}: no clock net")
    canvas = Canvas(design.die)
    canvas.box(design.die, 0xfafafa, INK)
    for name, box in design.cells.items():
        canvas.box(box, 0xe2e2e2)
    draw_macros(canvas, design, 0xf0f0f0, 0x707070)
    for name, box in design.regions:
        canvas.outline(box, 0x707070)
        canvas.text(box[0] + 3 * canvas.pixel, box[1] + 3 * canvas.pixel, f"region {name}", 11, 0x505050)

    # Depth of each net from the clock port, through buffers and gates
    input_net = {}
    for net, driver, sinks in design.clocks:
        for sink in sinks:
            input_net[sink[0]] = net
    driver_of = {net: driver[0] for net, driver, _ in design.clocks}
    depth = {}
    for net in driver_of:
        chain, current = [], net
        while current not in depth and current not in chain:
            chain.append(current)
            upper = input_net.get(driver_of[current])
            if upper is None:
                break
            current = upper
        base = depth.get(current, 0) if current not in chain else 0
        for offset, member in enumerate(reversed(chain)):
            depth[member] = base + offset + 1
    deepest = max(depth.values())
    colour = {level: ramp((level - 1) / max(deepest - 1, 1)) for level in range(1, deepest + 1)}
    for net, driver, sinks in sorted(design.clocks, key=lambda clock: depth[clock[0]]):
        for sink in sinks:
            canvas.line([driver[1:], sink[1:]], colour[depth[net]], 1.2)
    for name in design.clock_cells:
        if name in design.cells:
            x0, y0, x1, y1 = design.cells[name]
            grow = max(0.0, 3 * canvas.pixel - (x1 - x0)) / 2
            canvas.box((x0 - grow, y0 - grow, x1 + grow, y1 + grow), INK)

    roots = sorted({driver[0].removeprefix("port:") for net, driver, _ in design.clocks if driver[0].startswith("port:")})
    canvas.title(args.title, f"{len(design.clocks):,} clock nets drawn from driver to each sink, "
                  f"{len(design.clock_cells):,} clock buffers and gates in black, roots {', '.join(roots)}")
    canvas.legend([(f"level {level}" + (" (port)" if level == 1 else ""), colour[level])
                   for level in range(1, deepest + 1)], "net level")
    canvas.save(args.out)


def routed(args):
    design = Design(args.layout)
    canvas = Canvas(design.die)
    canvas.outline(design.die, INK, 2)
    for name, (master, box) in sorted(design.macros.items()):
        canvas.outline(box, INK, 2)
        label_block(canvas, name, master, box, INK)
    canvas.title(args.title, "M2 to M7 of the GDS, the supply included, with the blocks outlined")
    canvas.legend([(name, colour) for name, _, colour in METALS], "layer")

    def background(view):
        view.load_layout(args.gds, False)
        return [(f"{number}/0@1", colour) for name, number, colour in METALS]

    canvas.save(args.out, background)


def bumps(args):
    design = Design(args.layout)
    with open(args.bumps) as stream:
        sites = list(csv.DictReader(stream))
    if not sites:
        sys.exit(f"{args.bumps}: no bump")
    canvas = Canvas(design.die)
    canvas.box(design.die, 0xf4f4f4, INK)
    draw_macros(canvas, design, 0xffffff, 0x505050)
    rail_colour = {"VDD": 0xd62728, "VSS": 0x1f77b4}
    for site in sites:
        x, y, half = float(site["x_um"]), float(site["y_um"]), float(site["pad_um"]) / 2
        canvas.box((x - half, y - half, x + half, y + half), rail_colour[site["net"]], INK)
        canvas.text(x, y, site["bump"], 10, 0xffffff, "center", "center")
    count = Counter(site["net"] for site in sites)
    pad = float(sites[0]["pad_um"])
    columns = sorted({float(site["x_um"]) for site in sites})
    pitch = min((b - a for a, b in zip(columns, columns[1:])), default=0.0)
    canvas.title(args.title, f"{len(sites)} bump sites from {Path(args.bumps).name}, {pad:g} um pads at "
                 f"{pitch:g} um pitch, over the die and the blocks")
    canvas.legend([(f"{net} ({count[net]})", colour) for net, colour in rail_colour.items()], "net (sites)")
    canvas.save(args.out)


def ir_map(args):
    design = Design(args.layout)
    supply = analysis_figure(args.ir, "VDD", "Supply voltage")
    nodes = read_rail(args.ir, args.rail)
    drops = [(name, x, y, 1000 * (supply - volts if args.rail == "VDD" else volts)) for name, x, y, volts in nodes]
    worst = max(drops, key=lambda node: node[3])
    solver_pct = analysis_figure(args.ir, args.rail, "Percentage drop")
    limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    limit_mv = limit / 100 * supply * 1000
    span = worst[3]

    # Tiles, each the worst node in it
    canvas = Canvas(design.die)
    x0, y0, x1, y1 = design.die
    step = max(x1 - x0, y1 - y0) / args.tiles
    tiles = {}
    for _, x, y, drop in drops:
        key = (int((x - x0) / step), int((y - y0) / step))
        tiles[key] = max(tiles.get(key, 0.0), drop)
    canvas.box(design.die, 0x606060, INK)
    for (column, row), drop in tiles.items():
        level = min(int(drop / span * RAMP_STEPS), RAMP_STEPS - 1)
        box = (x0 + column * step, y0 + row * step, min(x0 + (column + 1) * step, x1), min(y0 + (row + 1) * step, y1))
        canvas.box(box, ramp((level + 0.5) / RAMP_STEPS))

    # Blocks, each with the nodes that the solver writes for it
    for name, (master, box) in sorted(design.macros.items()):
        canvas.outline(box, 0xffffff, 2)
        label_block(canvas, name, master, box, 0xffffff, 10, top=True)
    half = 5 * canvas.pixel
    for name, x, y, drop in drops:
        if name in design.macros:
            level = min(int(drop / span * RAMP_STEPS), RAMP_STEPS - 1)
            canvas.box((x - half, y - half, x + half, y + half), ramp((level + 0.5) / RAMP_STEPS), 0xffffff)
    marker(canvas, worst[1], worst[2], 0xffffff if worst[0] not in design.macros else INK)

    percent = 100 * worst[3] / 1000 / supply
    canvas.title(args.title, f"worst {worst[3]:.2f} mV ({percent:.2f} % of {supply:g} V) at {worst[0]} "
                  f"({worst[1]:.1f}, {worst[2]:.1f}) um, marked x")
    marks = [(limit_mv, "limit")] if limit_mv <= span else []
    below = scale_bar(canvas, canvas.legend_at[1], span, supply, 5, marks)
    notes = [f"The drop at {len(drops):,} pin nodes, each tile of {step:.2f} um the worst node in it, gray where"
             f" none lies. The solver reports {solver_pct:g} % for the rail."]
    if not marks:
        notes.append(f"The limit of {limit:g} % ({limit_mv:.1f} mV) lies above the scale.")
    if design.macros:
        notes.append("A block is drawn at the nodes that the solver writes for it, framed in white.")
    canvas.notes(notes, below)
    canvas.save(args.out)


def clock_drop(args):
    design = Design(args.layout)
    with open(args.cells) as stream:
        rows = [row for row in csv.DictReader(stream) if row["rail"] == args.rail]
    if not rows:
        sys.exit(f"{args.cells}: no {args.rail} row")
    worst = max(rows, key=lambda row: float(row["total_pct"]))
    worst_pct = float(worst["total_pct"])
    span = max(worst_pct, clock_ir.CLOCK_LIMIT)
    supply = analysis_figure(args.ir, "VDD", "Supply voltage")

    canvas = Canvas(design.die)
    canvas.box(design.die, 0xf4f4f4, INK)
    draw_macros(canvas, design, 0xffffff, 0x505050)
    half = 2 * canvas.pixel
    for row in sorted(rows, key=lambda row: float(row["total_pct"])):
        x, y = float(row["x_um"]), float(row["y_um"])
        canvas.box((x - half, y - half, x + half, y + half), ramp(float(row["total_pct"]) / span))
    marker(canvas, float(worst["x_um"]), float(worst["y_um"]))

    where = "" if worst["where"] == "engine" else f"{worst['where']}."
    canvas.title(args.title, f"worst {worst_pct:.2f} % ({worst_pct * supply * 10:.1f} mV) at {where}{worst['cell']} "
                  f"({float(worst['x_um']):.1f}, {float(worst['y_um']):.1f}) um, marked x")
    below = scale_bar(canvas, canvas.legend_at[1], span * supply * 10, supply, 5,
                      [(clock_ir.CLOCK_LIMIT * supply * 10, "limit")])
    count = Counter("engine" if row["where"] == "engine" else "lanes" for row in rows)
    canvas.notes([f"{count['lanes']:,} clock cells in the four lanes and {count['engine']:,} in the engine's own"
                  " logic. A lane cell carries the lane's drop plus the engine's drop at the lane node nearest"
                  f" above it. Both are scaled by {clock_ir.SCALE:g} from virus power."], below)
    canvas.save(args.out)


def main():
    parser = argparse.ArgumentParser(description="Layout, bump and drop pictures.")
    kinds = parser.add_subparsers(dest="kind", required=True)
    for kind, action in (("placement", placement), ("clock", clock_tree), ("routed", routed), ("bumps", bumps),
                         ("ir", ir_map), ("clock-ir", clock_drop)):
        sub = kinds.add_parser(kind)
        sub.set_defaults(action=action)
        sub.add_argument("--layout", required=True, help="the database's outline and cells, from layout_data.tcl")
        sub.add_argument("--title", required=True)
        sub.add_argument("--out", required=True)
        if kind == "placement":
            sub.add_argument("--block", action="append", help="MASTER=FILE, a block's own layout data to draw inside it")
        if kind == "routed":
            sub.add_argument("--gds", required=True)
        if kind == "bumps":
            sub.add_argument("--bumps", required=True)
        if kind in ("ir", "clock-ir"):
            sub.add_argument("--rail", choices=("VDD", "VSS"), required=True)
            sub.add_argument("--ir", required=True, help="the folder of signoff's drop analysis, for the supply")
        if kind == "ir":
            sub.add_argument("--limits", required=True, help="the level's locked limits")
            sub.add_argument("--tiles", type=int, default=160)
        if kind == "clock-ir":
            sub.add_argument("--cells", required=True, help="the cell table of clock_ir.py")
    args = parser.parse_args()
    args.action(args)
    size = Path(args.out).stat().st_size
    print(f"{args.out}: {size / 1024:.0f} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
