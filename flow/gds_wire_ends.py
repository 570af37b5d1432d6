# Wire ends that the GDS stream loses, drawn again from the final DEF

import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def fail(message):
    print("gds_wire_ends: " + message)
    sys.exit(1)


def lef_rules(paths):
    """Routing layer widths and the routing layers of each via, from LEF."""
    widths = {}
    via_layers = {}
    for path in paths:
        layer = None
        layer_type = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer, layer_type = words[1], None
                elif words[0] == "TYPE" and layer is not None:
                    layer_type = words[1]
                elif words[0] == "WIDTH" and layer is not None and layer_type == "ROUTING" \
                        and layer not in widths and len(words) >= 2:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_layers[via] = []
                elif words[0] == "LAYER" and via is not None:
                    via_layers[via].append(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None
    for name in list(via_layers):
        via_layers[name] = [l for l in via_layers[name] if l in widths]
    return widths, via_layers


def def_sections(path):
    """The DEF's units, vias, nondefault rules and nets, as token lists."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no UNITS in " + path)

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    nets = section("NETS")
    if not nets:
        fail("no NETS section in " + path)
    return int(units.group(1)), section("VIAS"), section("NONDEFAULTRULES"), nets


def def_vias(text, widths):
    layers = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = []
        if "+ LAYERS" in statement:
            index = words.index("LAYERS")
            found = words[index + 1:index + 4]
        else:
            for i, word in enumerate(words):
                if word == "RECT":
                    found.append(words[i + 1])
        layers[words[1]] = sorted({l for l in found if l in widths})
    return layers


def def_rules(text):
    rules = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rule = {}
        for i, word in enumerate(words):
            if word == "LAYER" and i + 3 < len(words) and words[i + 2] == "WIDTH":
                rule[words[i + 1]] = int(words[i + 3])
        rules[words[1]] = rule
    return rules


def segment_box(a, b, half, ext_a, ext_b):
    (ax, ay), (bx, by) = a, b
    if ay == by:
        if ax <= bx:
            return (ax - ext_a, ay - half, bx + ext_b, ay + half)
        return (bx - ext_b, ay - half, ax + ext_a, ay + half)
    if ax == bx:
        if ay <= by:
            return (ax - half, ay - ext_a, ax + half, by + ext_b)
        return (ax - half, by - ext_b, ax + half, ay + ext_a)
    fail("a diagonal segment from %s to %s" % (a, b))


# KLayout's DEF reader (0.30.8) joins a routed path whose first or last segment
# is shorter than half the wire's width into one path, which then ends at its
# last point without the extension of the point before it. The detailed router
# writes such ends, for example
#   ( 132705 35685 ) VIA23 ( 132810 * ) ( 132813 * 0 )
# where the wire ends half a width past 132810, beyond the 3 nm stub. Sign-off's
# LVS missed 20 such M2 ends in run 8's GDS. Every run of two or more segments
# on one layer whose first or last segment is shorter than the layer's width,
# and ends on a point with less than the default extension, has each segment
# drawn again as the DEF defines it. The rectangles repeat the database's own
# shapes, so nothing is added that the routed database does not hold.
def main(def_file, lef_files, lyt_file, gds_in, gds_out, top):
    widths, vias = lef_rules(lef_files.split())
    if not widths or not vias:
        fail("no routing layers or vias in " + lef_files)
    units, via_text, rule_text, nets = def_sections(def_file)
    vias.update(def_vias(via_text, widths))
    rules = def_rules(rule_text)

    lyt = open(lyt_file).read()
    stream = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", lyt):
        stream[name] = (int(layer), int(datatype))

    shapes = []          # (layer, (x0, y0, x1, y1)) in DEF units
    runs = 0
    for statement in nets.split(";"):
        if "+ ROUTED" not in statement and "+ FIXED" not in statement:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        net = tokens[1] if len(tokens) > 1 else "?"
        rule = {}
        if "NONDEFAULTRULE" in tokens:
            name = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if name not in rules:
                fail("net %s: nondefault rule %s not defined" % (net, name))
            rule = rules[name]
        start = min(i for i, t in enumerate(tokens) if t in ("ROUTED", "FIXED"))
        i = start + 1
        paths = []
        current = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("+",):
                break
            if token == "NEW":
                i += 1
                continue
            if token in widths and (i == start + 1 or tokens[i - 1] == "NEW"):
                current = {"layer": token, "taper": False, "items": []}
                paths.append(current)
                i += 1
                continue
            if current is None:
                fail("net %s: routing before a layer" % net)
            if token == "TAPER":
                current["taper"] = True
                i += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                fail("net %s: %s is not handled" % (net, token))
            elif token == "RECT":
                # A patch rectangle beside the last point: drawn as it is by
                # the reader, and no part of the path.
                if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    fail("net %s: unreadable RECT" % net)
                i += 7
            elif token == "VIRTUAL":
                fail("net %s: %s is not handled" % (net, token))
            elif token == "(":
                end = tokens.index(")", i)
                current["items"].append(("point", tokens[i + 1:end]))
                i = end + 1
            elif token in vias:
                current["items"].append(("via", token))
                i += 1
            elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                i += 1  # a via's orientation
            else:
                fail("net %s: unknown routing token %s" % (net, token))
        for path in paths:
            layer = path["layer"]
            x = y = None
            group = []   # points (x, y, ext) on one layer
            groups = []
            for kind, value in path["items"]:
                if kind == "point":
                    if len(value) not in (2, 3):
                        fail("net %s: point %s" % (net, value))
                    x = x if value[0] == "*" else int(value[0])
                    y = y if value[1] == "*" else int(value[1])
                    if x is None or y is None:
                        fail("net %s: a starred first point" % net)
                    ext = int(value[2]) if len(value) == 3 else None
                    group.append((x, y, ext, ext is not None))
                else:
                    groups.append((layer, group))
                    pair = vias[value]
                    if len(pair) != 2 or layer not in pair:
                        fail("net %s: via %s does not leave %s (%s)" % (net, value, layer, pair))
                    layer = pair[1] if pair[0] == layer else pair[0]
                    # The segment that leaves a via is drawn without an
                    # extension there: the via's own metal covers that end,
                    # and the rectangles stay within the database's shapes.
                    group = [(x, y, 0, False)] if x is not None else []
            groups.append((layer, group))
            for layer, points in groups:
                segments = [(p, q) for p, q in zip(points, points[1:]) if (p[0], p[1]) != (q[0], q[1])]
                if not segments:
                    continue
                if path["taper"] or layer not in rule:
                    width = round(widths[layer] * units)
                else:
                    width = rule[layer]
                half = width // 2 if width % 2 == 0 else width / 2.0

                def length(segment):
                    p, q = segment
                    return abs(p[0] - q[0]) + abs(p[1] - q[1])

                # A lone segment is streamed as it is, and a joined run loses
                # nothing where its end point keeps the default extension:
                # only a short end segment whose end point has a smaller
                # extension of its own loses metal.
                def loses(segment, end):
                    return length(segment) < width and end[3] and end[2] < half

                if len(segments) < 2 or not (loses(segments[0], segments[0][0]) or
                                             loses(segments[-1], segments[-1][1])):
                    continue
                runs += 1
                for p, q in segments:
                    ext_p = half if p[2] is None else p[2]
                    ext_q = half if q[2] is None else q[2]
                    shapes.append((layer, segment_box(p[:2], q[:2], half, ext_p, ext_q)))

    layout = db.Layout()
    layout.read(gds_in)
    cell = layout.cell(top)
    if cell is None:
        fail("no cell %s in %s" % (top, gds_in))
    scale = 1.0 / units
    added = {}
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in stream:
            fail("layer %s has no stream number in %s" % (layer, lyt_file))
        index = layout.layer(*stream[layer])
        cell.shapes(index).insert(db.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
        added[layer] = added.get(layer, 0) + 1
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(gds_out, options)
    print("gds_wire_ends: %d runs with a short end segment, %d rectangles added (%s), %s written"
          % (runs, len(shapes), ", ".join("%s %d" % item for item in sorted(added.items())) or "none",
             gds_out))


if __name__ == "__main__" or "def_file" in globals():
    try:
        arguments = [def_file, lef_files, lyt_file, gds_in, gds_out, top]  # noqa: F821
    except NameError:
        if len(sys.argv) != 7:
            fail("usage: def_file lef_files lyt_file gds_in gds_out top")
        arguments = sys.argv[1:]
    main(*arguments)
