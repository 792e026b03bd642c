"""Writes the DEF for the ECO round's route: the shapes of every routed net outside the list of nets
to route (wires, vias and patches) are added as routing blockages, so that the detailed router
routes the listed nets around them. The session marks those nets special, which keeps the router off
them, but the router does not see a special net's regular wires: on lane-14 the routed nets crossed
them in 28 shorts that the router did not report. Written as special wiring instead, the held nets
stopped the router's reading of the design (signal 11 in drt::io::Parser::updateNetRouting).

usage: eco_hold_def.py IN.def NETS_FILE TECH.lef OUT.def
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def tech(tech_lef, dbu):
    """Default routing width of each metal layer and the shapes of each fixed via, in DEF units."""
    text = open(tech_lef).read()
    widths = {}
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if "TYPE ROUTING" in body and width:
            widths[name] = int(round(float(width.group(1)) * dbu))
    vias = {}
    for block in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        layer = None
        for line in block.group(2).split("\n"):
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+)", line)
            if found and layer:
                shapes.append((layer, *(int(round(float(v) * dbu)) for v in found.groups())))
        vias[block.group(1)] = shapes
    return widths, vias


def ndr_widths(lines):
    """{rule: {layer: width}} from the NONDEFAULTRULES section."""
    rules = {}
    rule = None
    inside = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        found = re.match(r"\s*- (\S+)", line)
        if found:
            rule = found.group(1)
            rules[rule] = {}
        found = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
        if found and rule:
            rules[rule][found.group(1)] = int(found.group(2))
    return rules


def shapes(entry, widths, vias, rules):
    """(layer, x0, y0, x1, y1) of every shape in one net entry of NETS."""
    head, _, wiring = entry.partition("+ ROUTED")
    if not wiring:
        return []
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = rules.get(rule.group(1), {}) if rule else {}
    found = []
    for statement in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        taper = "TAPER" in tokens
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        body = statement.split(None, 1)[1].replace("TAPER", "", 1)
        points = POINT.findall(body)
        rest = POINT.sub(" ", body).split()
        if len(points) == 1 and len(rest) == 1:
            x, y = int(points[0][0]), int(points[0][1])
            if rest[0] not in vias:
                raise SystemExit(f"eco_hold_def: via {rest[0]} not in the technology LEF")
            for via_layer, x0, y0, x1, y1 in vias[rest[0]]:
                found.append((via_layer, x + x0, y + y0, x + x1, y + y1))
        elif len(points) == 1 and rest and rest[0] == "RECT":
            x, y = int(points[0][0]), int(points[0][1])
            dx0, dy0, dx1, dy1 = (int(v) for v in re.findall(r"-?\d+", body.split("RECT", 1)[1])[:4])
            found.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
        elif len(points) >= 2 and not rest:
            half = width // 2
            px = py = None
            resolved = []
            for x, y, ext in points:
                px = px if x == "*" else int(x)
                py = py if y == "*" else int(y)
                resolved.append((px, py, int(ext) if ext else half))
            for (x0, y0, e0), (x1, y1, e1) in zip(resolved, resolved[1:]):
                if y0 == y1:
                    lo, hi = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                    found.append((layer, lo, y0 - half, hi, y0 + half))
                elif x0 == x1:
                    lo, hi = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                    found.append((layer, x0 - half, lo, x0 + half, hi))
                else:
                    raise SystemExit(f"eco_hold_def: diagonal wire: {statement.strip()}")
        else:
            raise SystemExit(f"eco_hold_def: wiring not understood: {statement.strip()}")
    return found


def main():
    source, nets_file, tech_lef, target = sys.argv[1:5]
    free = {name.strip() for name in open(nets_file) if name.strip()}
    lines = open(source).read().split("\n")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    widths, vias = tech(tech_lef, dbu)
    rules = ndr_widths(lines)

    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = []
    held = 0
    entry = []
    for line in lines[start + 1:end] + ["    - "]:
        if re.match(r"^\s*- ", line) and entry:
            text = "\n".join(entry)
            if text.split()[1] not in free:
                found = shapes(text, widths, vias, rules)
                held += bool(found)
                blocks.extend(found)
            entry = []
        entry.append(line)

    statements = [f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for layer, x0, y0, x1, y1 in blocks]
    out = []
    inserted = False
    for line in lines:
        found = re.match(r"^BLOCKAGES (\d+)", line)
        if found:
            out.append(f"BLOCKAGES {int(found.group(1)) + len(statements)} ;")
            continue
        if line.startswith("END BLOCKAGES"):
            out.extend(statements)
            inserted = True
        if re.match(r"^SPECIALNETS \d+", line) and not inserted:
            out.append(f"BLOCKAGES {len(statements)} ;")
            out.extend(statements)
            out.append("END BLOCKAGES")
            inserted = True
        out.append(line)
    open(target, "w").write("\n".join(out))
    print(f"eco_hold_def: {len(statements)} blockages from the wiring of {held} held nets")


if __name__ == "__main__":
    main()
