#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist

RAILS = ("VDD", "VSS")
SCALE = 1.25          # the limits hold at 1.25 times the power of the virus workload
CLOCK_LIMIT = 2.0     # % of the supply at any clock buffer or clock gate, both levels together
SUPPLY = 0.70         # V at the typical corner, at which signoff runs its power and drop analysis
MAP_TILES = 120       # tiles along the longer side of a map, each the worst node in it
MAP_ZOOM = 4          # pixels a tile


def voltages(folder, rail):
    """{instance: [(x, y, volts), ...]} from the drop analysis of one rail."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        sys.exit(f"no drop analysis at {path}")
    found = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            found.setdefault(name, []).append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    return found


def drop_pct(rail, volts):
    return 100.0 * (SUPPLY - volts if rail == "VDD" else volts) / SUPPLY


def clock_cells(folder, top):
    module = netlist.read([folder / "layout" / "final.v"])[top]
    wiring = netlist.Connectivity(module, netlist.kit_outputs(module))
    cells = []
    for port, (direction, _) in module.ports.items():
        if direction == "input" and re.fullmatch(r"\w*clk", port):
            cells += wiring.clock_cells(port)
    if not cells:
        sys.exit(f"{top}: no clock buffer or clock gate found")
    return cells


def read_def(folder):
    """The DEF text of a level's final layout, and its distance unit in um."""
    text = (folder / "layout" / "final.def").read_text()
    return text, 1.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])


def lane_placements(engine_folder, lane_folder):
    """{instance: (x, y, orientation)} of the lanes in the engine, and the lane's height, in um."""
    text, unit = read_def(engine_folder)
    found = {name: (int(x) * unit, int(y) * unit, orientation)
             for name, x, y, orientation in re.findall(r"-\s+(\S+)\s+gcm_lane\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)}
    if not found:
        sys.exit("no lane placed in the engine's DEF")
    text, unit = read_def(lane_folder)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return found, (int(die[4]) - int(die[2])) * unit


def draw_map(path, points, limit):
    """A map of the drop, blue at none and red at the limit, north up. Gray where no node lies."""
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    left, bottom = min(xs), min(ys)
    step = max(max(xs) - left, max(ys) - bottom) / MAP_TILES or 1.0
    width = int((max(xs) - left) / step) + 1
    height = int((max(ys) - bottom) / step) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int((x - left) / step)
        row = height - 1 - int((y - bottom) / step)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    def colour(drop):
        if drop is None:
            return (96, 96, 96)
        level = min(max(drop / limit, 0.0), 1.0) * 4
        ramp = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
        low = ramp[min(int(level), 3)]
        high = ramp[min(int(level), 3) + 1]
        part = level - min(int(level), 3)
        return tuple(int(a + (b - a) * part) for a, b in zip(low, high))

    lines = [b"\x00" + bytes(value for drop in line for value in colour(drop) * MAP_ZOOM) for line in worst]
    raw = b"".join(line for line in lines for _ in range(MAP_ZOOM))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * MAP_ZOOM, height * MAP_ZOOM, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Drop at the clock cells through both levels, and drop maps of each rail.")
    parser.add_argument("--lane", default="build/signoff/gcm_lane", help="the lane's sign-off output")
    parser.add_argument("--engine", default="build/signoff/gcm_engine", help="the engine's sign-off output")
    parser.add_argument("--maps", default="build/checks/ir_maps")
    parser.add_argument("--cells", help="a CSV of every clock cell's drop, in the engine's coordinates")
    args = parser.parse_args()
    lane_folder = Path(args.lane)
    engine_folder = Path(args.engine)
    maps = Path(args.maps)
    maps.mkdir(parents=True, exist_ok=True)
    failures = []

    # MAPS
    # At virus power, as signoff computes it, with red at the level's locked limit.
    found = {}
    for level, folder in (("gcm_lane", lane_folder), ("gcm_engine", engine_folder)):
        limit = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["limits"]["ir_drop_pct"]
        for rail in RAILS:
            found[level, rail] = voltages(folder, rail)
            points = [(x, y, drop_pct(rail, volts)) for nodes in found[level, rail].values() for x, y, volts in nodes]
            draw_map(maps / f"{level}_{rail}.png", points, limit)
            print(f"{level} {rail}: worst {max(drop for _, _, drop in points):.3f}% at virus power, map {maps / f'{level}_{rail}.png'} "
                  f"(red at {limit}%)")

    # LANE CLOCK CELLS
    # The lane's own drop at the cell, plus the engine's drop at the node of that lane nearest above it.
    # The solver may write a single node for a lane, which then stands for the whole lane. A mirrored
    # lane (DEF orientation FS) has its y axis turned over.
    lanes, lane_height = lane_placements(engine_folder, lane_folder)
    lane_cells = clock_cells(lane_folder, "gcm_lane")
    engine_cells = clock_cells(engine_folder, "gcm_engine")
    print(f"\nclock buffers and gates: {len(lane_cells)} in the lane, {len(engine_cells)} in the engine's own logic")
    worst = {}
    rows = []
    for cell in lane_cells:
        for rail in RAILS:
            nodes = found["gcm_lane", rail].get(cell.name)
            if not nodes:
                failures.append(f"gcm_lane {cell.name} has no {rail} node")
                continue
            x, y, volts = max(nodes, key=lambda node: drop_pct(rail, node[2]))
            for lane, (origin_x, origin_y, orientation) in lanes.items():
                pins = found["gcm_engine", rail].get(lane)
                if not pins:
                    failures.append(f"gcm_engine {lane} has no {rail} node")
                    continue
                top_y = origin_y + (lane_height - y if orientation == "FS" else y)
                above = min(pins, key=lambda pin: (pin[0] - origin_x - x) ** 2 + (pin[1] - top_y) ** 2)
                total = SCALE * (drop_pct(rail, volts) + drop_pct(rail, above[2]))
                rows.append((lane, cell.name, rail, origin_x + x, top_y, SCALE * drop_pct(rail, volts), total))
                if total > worst.get((lane, rail), (-1.0,))[0]:
                    worst[lane, rail] = (total, cell.name, SCALE * drop_pct(rail, volts))

    # ENGINE CLOCK CELLS
    for cell in engine_cells:
        for rail in RAILS:
            nodes = found["gcm_engine", rail].get(cell.name)
            if not nodes:
                failures.append(f"gcm_engine {cell.name} has no {rail} node")
                continue
            x, y, volts = max(nodes, key=lambda node: drop_pct(rail, node[2]))
            total = SCALE * drop_pct(rail, volts)
            rows.append(("engine", cell.name, rail, x, y, 0.0, total))
            if total > worst.get(("engine", rail), (-1.0,))[0]:
                worst["engine", rail] = (total, cell.name, 0.0)

    # CELL TABLE
    # Written whole or not at all, since a picture drawn from part of the cells would look complete.
    if args.cells:
        partial = Path(args.cells + ".partial")
        with open(partial, "w", newline="") as stream:
            table = csv.writer(stream)
            table.writerow(["where", "cell", "rail", "x_um", "y_um", "lane_pct", "total_pct"])
            table.writerows((where, name, rail, f"{x:.3f}", f"{y:.3f}", f"{own:.4f}", f"{total:.4f}")
                            for where, name, rail, x, y, own, total in rows)
        partial.replace(args.cells)

    print(f"clock cell drop at {SCALE} times virus power (limit {CLOCK_LIMIT}% of {SUPPLY} V)")
    print(f"{'where':8} {'rail':4} {'total %':>8} {'lane %':>7}  cell")
    for (where, rail), (total, name, own) in sorted(worst.items()):
        print(f"{where:8} {rail:4} {total:8.3f} {own:7.3f}  {name}")
        if total > CLOCK_LIMIT:
            failures.append(f"{where} {rail}: {total:.3f}% at {name}")
    for failure in failures[:20]:
        print("FAIL", failure)
    print("CLOCK CELL IR", "FAILED" if failures else "PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
