#!/usr/bin/env python3
# Drawn metal around each marker of the router's checker, from a DEF of the database

import argparse
import collections
import re
import sys

import klayout.db as db

# Default wire widths, and the spacing rules of the technology LEF in nm as
# the database holds them. Its 1 nm grid rounds the keep-out sides of 12.5,
# 24.25 and 32.25 nm to 13, 24 and 32.
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
SPACING = {"M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
CORNER = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}
END_OF_LINE_WIDTH = {"M2": 25, "M3": 25, "M4": 25, "M5": 25, "M6": 50, "M7": 50}

# End-of-line keep-out: backward, side and forward extension
KEEP_OUT = {"M2": (0, 13, 31), "M3": (0, 13, 31), "M4": (48, 24, 48), "M5": (48, 24, 48),
            "M6": (48, 32, 48), "M7": (48, 32, 48)}

# What the drawn metal at a marker may show without a fault
SETTLED = ("inside the net's own metal", "at or above the rule", "own pieces at or above the rule")

# Shapes within this distance of a marker are read (nm)
REACH = 300
BIN = 2000

# Distances are measured on a grid ten times finer than the database's
SCALE = 10


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_markers(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        markers = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream]
    for marker in markers:
        marker["box"] = tuple(round(float(marker[key]) * 1000) for key in ("x1", "y1", "x2", "y2"))
        marker["named"] = []
        for item in marker["objects"].split():
            kind, name = item.split(":", 1)
            marker["named"].append((kind, plain(name)))
    return markers


def read_tech_vias(path):
    vias = {}
    text = open(path).read()
    for match in re.finditer(r"^VIA (\S+) Default(.*?)^END \1", text, re.S | re.M):
        boxes = []
        layer = None
        for line in match.group(2).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                boxes.append((layer, *[round(float(value) * 1000) for value in rect.groups()]))
        vias[match.group(1)] = boxes
    return vias


def def_section(text, name):
    """Text of a DEF section from its keyword to its END line, or None when absent."""
    if f"\n{name}" not in text:
        return None
    return text[text.index(f"\n{name}"):text.index(f"\nEND {name}")]


def read_def_vias(text):
    vias = {}
    section = def_section(text, "VIAS")
    if section is None:
        return vias
    for body in section.split(";")[1:]:
        if "- " not in body:
            continue
        body = body[body.index("- "):]
        name = body.split()[1]
        boxes = []
        for rect in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            boxes.append((rect.group(1), *[int(value) for value in rect.groups()[1:]]))
        # Metal below and above the cut array of a via made by a via rule
        rule = re.search(r"CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                         r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", body)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
            rows, columns = int(rows), int(columns)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                enclosure_x, enclosure_y = int(enclosure_x), int(enclosure_y)
                boxes.append((layer, -width // 2 - enclosure_x, -height // 2 - enclosure_y,
                              width // 2 + enclosure_x, height // 2 + enclosure_y))
        vias[name] = boxes
    return vias


def read_cell_geometry(paths):
    """Pin and obstruction rectangles of every cell and macro, in nm, by master."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
            if not size or (origin and (float(origin.group(1)) or float(origin.group(2)))):
                raise SystemExit(f"route_markers: {path} gives {match.group(1)} no size or an origin off zero")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pins[pin.group(1)] = lef_rectangles(pin.group(2))
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
            cells[match.group(1)] = {
                "size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                "pins": pins,
                "obstructions": lef_rectangles(obstruction.group(1)) if obstruction else [],
            }
    return cells


def lef_rectangles(body):
    boxes = []
    layer = None
    for line in body.splitlines():
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            boxes.append((layer, *[round(float(value) * 1000) for value in rect.groups()]))
        elif re.match(r"\s*POLYGON", line):
            raise SystemExit("route_markers: a cell LEF holds a polygon, which is not read")
    return boxes


def placed(box, origin, orientation, size):
    """A master's box in the block, for the orientations that rows use."""
    x1, y1, x2, y2 = box
    x, y = origin
    width, height = size
    if orientation == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orientation == "FS":
        return x + x1, y + height - y2, x + x2, y + height - y1
    if orientation == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    if orientation == "S":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    raise SystemExit(f"route_markers: orientation {orientation} of a placed cell is not read")


def read_connections(text):
    """Net of every cell pin, from the DEF's NETS section."""
    connections = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";"):
        head = statement.split("+", 1)[0]
        name = re.search(r"- (\S+)", head)
        if not name:
            continue
        net = plain(name.group(1))
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst != "PIN":
                connections[(plain(inst), pin)] = net
    return connections


def read_cells(text, cells, shapes):
    """Cell pins go with their nets, and obstructions and open pins with the cell."""
    section = def_section(text, "COMPONENTS")
    if section is None:
        return
    connections = read_connections(text)
    for statement in section.split(";")[1:]:
        head = re.match(r"\s*- (\S+) (\S+)", statement)
        if not head:
            continue
        inst, master = plain(head.group(1)), head.group(2)
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not where:
            if "UNPLACED" in statement:
                continue
            raise SystemExit(f"route_markers: no placement read for {inst}")
        x, y, orientation = where.groups()
        if master not in cells:
            raise SystemExit(f"route_markers: no LEF gives the master {master} of {inst}")
        cell = cells[master]
        outline = placed((0, 0, *cell["size"]), (int(x), int(y)), orientation, cell["size"])
        if not shapes.near(outline):
            continue
        for pin, boxes in cell["pins"].items():
            owner = connections.get((inst, pin), "inst:" + inst)
            for layer, *box in boxes:
                shapes.add(layer, owner, placed(box, (int(x), int(y)), orientation, cell["size"]))
        for layer, *box in cell["obstructions"]:
            shapes.add(layer, "inst:" + inst, placed(box, (int(x), int(y)), orientation, cell["size"]))


def read_block_pins(text, shapes):
    section = def_section(text, "PINS")
    if section is None:
        return
    for statement in section.split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net:
            continue
        for port in re.split(r"\+ PORT", statement):
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not where:
                continue
            if where.group(3) != "N":
                raise SystemExit(f"route_markers: orientation {where.group(3)} of a block pin is not read")
            x, y = int(where.group(1)), int(where.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add(layer, plain(net.group(1)), (x + int(x1), y + int(y1), x + int(x2), y + int(y2)))


def read_fills(text, shapes):
    section = def_section(text, "FILLS")
    if section is None:
        return
    for statement in section.split(";"):
        layer = re.search(r"- LAYER (\S+)", statement)
        if not layer:
            continue
        for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.add(layer.group(1), "fill", (int(x1), int(y1), int(x2), int(y2)))


class Shapes:
    """Metal of every net near a marker, by layer."""

    def __init__(self, markers):
        self.markers = markers
        self.bins = collections.defaultdict(list)
        for index, marker in enumerate(markers):
            for key in self.keys(marker["box"], REACH):
                self.bins[key].append(index)
        self.by_layer = collections.defaultdict(list)

    @staticmethod
    def keys(box, reach):
        x1, y1, x2, y2 = box
        for column in range((x1 - reach) // BIN, (x2 + reach) // BIN + 1):
            for row in range((y1 - reach) // BIN, (y2 + reach) // BIN + 1):
                yield column, row

    def near(self, box):
        x1, y1, x2, y2 = box
        for key in self.keys(box, 0):
            for index in self.bins.get(key, ()):
                left, bottom, right, top = self.markers[index]["box"]
                if x1 <= right + REACH and x2 >= left - REACH and y1 <= top + REACH and y2 >= bottom - REACH:
                    return True
        return False

    def add(self, layer, net, box):
        if layer in WIDTH and self.near(box):
            self.by_layer[layer].append((net, box))


def read_routing(text, vias, shapes):
    start = text.index("\nSPECIALNETS") if "\nSPECIALNETS" in text else text.index("\nNETS")
    section = text[start:text.index("\nEND NETS")]
    for statement in section.split(";"):
        statement = statement.strip()
        name = re.match(r"- (\S+)", statement)
        if not name:
            continue
        net = plain(name.group(1))
        special = "+ SHAPE" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            position = 1
            width = WIDTH.get(layer, 18)
            if special and position < len(tokens) and tokens[position].isdigit():
                width = int(tokens[position])
                position += 1
            points = []
            x = y = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    points.append((x, y, extension))
                    position = end + 1
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = [int(value) for value in tokens[position + 2:position + 6]]
                    shapes.add(layer, net, (x + dx1, y + dy1, x + dx2, y + dy2))
                    position += 7
                elif token in vias:
                    for via_layer, left, bottom, right, top in vias[token]:
                        shapes.add(via_layer, net, (x + left, y + bottom, x + right, y + top))
                    position += 1
                else:
                    position += 1

            # Signal wires extend by half their width unless the DEF gives an
            # extension, and special wires do not extend
            half = width // 2
            for (xa, ya, extension_a), (xb, yb, extension_b) in zip(points, points[1:]):
                default = 0 if special else half
                extension_a = default if extension_a is None else extension_a
                extension_b = default if extension_b is None else extension_b
                if ya == yb:
                    if xa > xb:
                        xa, xb, extension_a, extension_b = xb, xa, extension_b, extension_a
                    shapes.add(layer, net, (xa - extension_a, ya - half, xb + extension_b, ya + half))
                elif xa == xb:
                    if ya > yb:
                        ya, yb, extension_a, extension_b = yb, ya, extension_b, extension_a
                    shapes.add(layer, net, (xa - half, ya - extension_a, xa + half, yb + extension_b))


def finer(region):
    result = db.Region()
    for polygon in region.each():
        result.insert(polygon.transformed(db.ICplxTrans(SCALE)))
    result.merge()
    return result


def first_distance(first, second, metric, **limits):
    """Smallest distance between two regions in nm, or None beyond 70 nm."""
    for distance in range(1, 70 * SCALE):
        pairs = first.separation_check(second, distance, False, metric, None,
                                       limits.get("min_projection"), limits.get("max_projection"))
        if pairs.count():
            return (distance - 1) / SCALE
    return None


def convex(polygon):
    hull = list(polygon.each_point_hull())
    count = len(hull)
    flags = []
    for index in range(count):
        a, b, c = hull[index - 1], hull[index], hull[(index + 1) % count]
        flags.append((b.x - a.x) * (c.y - b.y) - (b.y - a.y) * (c.x - b.x) < 0)
    return hull, flags


def keep_out_corners(ends, others, layer):
    """Convex corners of one region inside the end-of-line keep-out of the other."""
    backward, side, forward = [value * SCALE for value in KEEP_OUT[layer]]
    corners = []
    for polygon in others.each():
        hull, flags = convex(polygon)
        corners += [point for point, flag in zip(hull, flags) if flag]
    found = 0
    for polygon in ends.each():
        hull, flags = convex(polygon)
        count = len(hull)
        for index in range(count):
            p, q = hull[index], hull[(index + 1) % count]
            if not (flags[index] and flags[(index + 1) % count]):
                continue
            if abs(q.x - p.x) + abs(q.y - p.y) >= END_OF_LINE_WIDTH[layer] * SCALE:
                continue
            # Hulls run clockwise, so the outside of edge p-q is on its left
            if p.y == q.y:
                low, high = sorted((p.x, q.x))
                box = ((low - side, p.y - backward, high + side, p.y + forward) if q.x > p.x
                       else (low - side, p.y - forward, high + side, p.y + backward))
            else:
                low, high = sorted((p.y, q.y))
                box = ((p.x - forward, low - side, p.x + backward, high + side) if q.y > p.y
                       else (p.x - backward, low - side, p.x + forward, high + side))
            found += sum(1 for c in corners if box[0] < c.x < box[2] and box[1] < c.y < box[3])
    return found


def compare(first, second, layer):
    """Spacing between two regions against the layer's rules."""
    first = finer(first)
    second = finer(second)
    if first.interacting(second).count():
        return True, "touching or overlapping"
    parallel = first_distance(first, second, db.Metrics.Projection, min_projection=1)
    corner = first_distance(first, second, db.Metrics.Euclidian, max_projection=1)
    inside = 0
    if layer in KEEP_OUT:
        inside = keep_out_corners(first, second, layer) + keep_out_corners(second, first, layer)
    below = ((parallel is not None and parallel < SPACING[layer]) or
             (corner is not None and layer in CORNER and corner < CORNER[layer]) or inside > 0)
    detail = f"parallel {parallel} nm, corner {corner} nm, {inside} corners in an end-of-line keep-out"
    return below, detail


def measure(marker, shapes):
    layer = marker["layer"]
    x1, y1, x2, y2 = marker["box"]
    window = db.Box(x1 - REACH, y1 - REACH, x2 + REACH, y2 + REACH)
    metal = collections.defaultdict(db.Region)
    for net, box in shapes.by_layer.get(layer, ()):
        shape = db.Box(*box)
        if shape.overlaps(window) or shape.touches(window):
            metal[net].insert(shape)
    for region in metal.values():
        region.merge()

    # A marker that names a cell or macro besides a net is first held to the
    # net's own metal, pins included, as the checker names the instance of a
    # pin that the net's wire runs into
    nets = [name for kind, name in marker["named"] if kind in ("net", "clock", "ndr", "supply")]
    instances = [name for kind, name in marker["named"] if kind in ("cell", "macro")]
    if not nets or layer not in SPACING or len(instances) + len(nets) < len(marker["named"]):
        return "not measured", ""
    probe = db.Region(db.Box(x1 - 1, y1 - 1, x2 + 1, y2 + 1))
    near = db.Region(db.Box(x1 - 60, y1 - 60, x2 + 60, y2 + 60))

    if len(nets) == 1:
        own = metal[nets[0]].interacting(probe)
        area = (x2 - x1) * (y2 - y1)
        covered = area == 0 or (own & db.Region(db.Box(x1, y1, x2, y2))).area() == area
        narrow = own.width_check(WIDTH[layer]).count()
        if own.count() == 1 and covered and not narrow:
            return "inside the net's own metal", f"{own.bbox()}"
        if instances:
            others = db.Region()
            for name in instances:
                others += metal["inst:" + name]
            others = others.interacting(near)
            if others.count():
                below, detail = compare(metal[nets[0]].interacting(near), others, layer)
                return ("below the rule" if below else "at or above the rule"), detail
            return "own metal broken", f"{own.count()} pieces, covered {covered}, {narrow} narrow edges"
        if own.count() > 1:
            pieces = list(own.each())
            below, detail = compare(db.Region(pieces[0]), db.Region(pieces[1:]), layer)
            boxes = " ".join(str(piece.bbox()) for piece in pieces)
            return ("own pieces below the rule" if below else "own pieces at or above the rule"), f"{detail}, pieces {boxes}"
        return "own metal broken", f"{own.count()} pieces, covered {covered}, {narrow} narrow edges"

    if len(nets) == 2 and not instances:
        below, detail = compare(metal[nets[0]].interacting(near), metal[nets[1]].interacting(near), layer)
        return ("below the rule" if below else "at or above the rule"), detail
    return "not measured", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers", help="route_markers.tsv of scripts/route_markers.tcl")
    parser.add_argument("def_file", help="DEF of the same database")
    parser.add_argument("lef", help="technology LEF")
    parser.add_argument("output", help="table to write; the markers go beside it as .tsv")
    parser.add_argument("--cells", nargs="+", default=[], metavar="LEF",
                        help="cell and macro LEFs, whose pins join their nets and whose obstructions join the cell")
    parser.add_argument("--check", action="store_true",
                        help="fail on a marker that is a fault in the drawn metal or is not settled")
    arguments = parser.parse_args()

    markers = read_markers(arguments.markers)
    text = open(arguments.def_file).read()
    vias = read_tech_vias(arguments.lef)
    vias.update(read_def_vias(text))
    shapes = Shapes(markers)
    read_routing(text, vias, shapes)
    if arguments.cells:
        read_cells(text, read_cell_geometry(arguments.cells), shapes)
    read_block_pins(text, shapes)
    read_fills(text, shapes)

    count = collections.Counter()
    faults = []
    with open(arguments.output.rsplit(".", 1)[0] + ".tsv", "w") as stream:
        stream.write("type\tlayer\tx1\ty1\tx2\ty2\tclass\tobjects\tdrawn\tdetail\n")
        for marker in markers:
            drawn, detail = measure(marker, shapes)
            count[(marker["type"], marker["layer"], marker["class"], drawn)] += 1
            if drawn not in SETTLED:
                faults.append(f"{marker['type']} {marker['layer']} ({marker['x1']}, {marker['y1']}) - "
                              f"({marker['x2']}, {marker['y2']}) {marker['objects']}: {drawn}, {detail}")
            stream.write("\t".join([marker[key] for key in ("type", "layer", "x1", "y1", "x2", "y2", "class", "objects")]
                                   + [drawn, detail]) + "\n")

    with open(arguments.output, "w") as stream:
        stream.write(f"Drawn metal at the markers of {arguments.markers}\n\n")
        stream.write(f"{'Rule':<24} {'Layer':<6} {'Objects':<16} {'Drawn':<28} {'Markers':>7}\n")
        for key in sorted(count):
            stream.write(f"{key[0]:<24} {key[1]:<6} {key[2]:<16} {key[3]:<28} {count[key]:>7}\n")
        totals = collections.Counter()
        for key, value in count.items():
            totals[key[3]] += value
        stream.write("\n")
        for drawn in sorted(totals):
            stream.write(f"{drawn:<76} {totals[drawn]:>7}\n")
    print(f"route_markers: {len(markers)} markers, " +
          ", ".join(f"{value} {drawn}" for drawn, value in sorted(totals.items())))
    if arguments.check:
        for fault in faults:
            print(f"FAIL route_markers: {fault}")
        if faults:
            print(f"FAIL route_markers: {len(faults)} of {len(markers)} markers are faults in the drawn metal or not settled")
            return 1
        print(f"PASS route_markers: the drawn metal meets the rules at all {len(markers)} markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
