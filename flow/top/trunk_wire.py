# Trunk wire reading and writing

import re

import odb

RULE_NAME = "clock_trunk"


class WireError(Exception):
    pass


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|\S+")


def read_items(name, text, tech, rule):
    """The net's routing from its DEF statements: segments, vias and rectangles."""
    items = []
    body = re.split(r"\+ (?:ROUTED|FIXED)\b", text, maxsplit=1)
    if len(body) != 2:
        raise WireError(f"net {name} has no routing in the DEF")
    body = re.split(r"\+ (?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b", body[1])[0]
    for statement in re.split(r"\bNEW\b", body):
        tokens = TOKEN.findall(statement.strip().rstrip(";"))
        if not tokens:
            continue
        layer = tech.findLayer(tokens[0])
        if layer is None:
            raise WireError(f"net {name}: unknown layer in '{statement.strip()}'")
        taper = False
        last = None
        for token in tokens[1:]:
            if token == "TAPER":
                taper = True
            elif token.startswith("("):
                x, y, ext = POINT.match(token).groups()
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                point = (x, y, int(ext) if ext else None)
                if last is not None:
                    layer_rule = None if taper else rule.getLayerRule(layer)
                    items.append({"kind": "segment", "layer": layer, "rule": layer_rule, "from": last, "to": point})
                last = point
            elif token.startswith("RECT"):
                values = [int(v) for v in re.findall(r"-?\d+", token)]
                if len(values) != 4 or last is None:
                    raise WireError(f"net {name}: cannot read '{statement.strip()}'")
                items.append({"kind": "rect", "layer": layer, "at": (last[0], last[1]), "rect": values})
            else:
                via = tech.findVia(token)
                if via is None or last is None:
                    raise WireError(f"net {name}: cannot read '{token}' in '{statement.strip()}'")
                layer_rule = None if taper else rule.getLayerRule(layer)
                items.append({"kind": "via", "layer": layer, "rule": layer_rule, "at": (last[0], last[1]), "via": via})
                bottom = via.getBottomLayer()
                layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
                last = (last[0], last[1], None)
    return items


def write_items(net, items, wire_type="ROUTED"):
    wire = net.getWire()
    odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        if item["kind"] == "segment":
            if item["rule"] is not None:
                encoder.newPath(item["layer"], wire_type, item["rule"])
            else:
                encoder.newPath(item["layer"], wire_type)
            for x, y, ext in (item["from"], item["to"]):
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
        elif item["kind"] == "via":
            if item["rule"] is not None:
                encoder.newPath(item["layer"], wire_type, item["rule"])
            else:
                encoder.newPath(item["layer"], wire_type)
            encoder.addPoint(*item["at"])
            encoder.addTechVia(item["via"])
        else:
            encoder.newPath(item["layer"], wire_type)
            encoder.addPoint(*item["at"])
            encoder.addRect(*item["rect"])
    encoder.end()


def guard_items(items):
    """A rectangle over each of the trunk's wide segments, with its extensions.

    The detailed router reads a wire's path segments from the database at the layer's
    default width: it passes over the rule that the wire was written under (OpenROAD's
    detailed router, io::Parser::updateNetRouting). Against a trunk wire that it did not
    route itself, a 0.16 um segment then counts as 0.032 um wide, and the router places
    other nets' wires at the default spacing from that thin line, 32 nm from the wire's
    real edge, where sign-off's routing check reads the wide wire's spacing. A rectangle
    in a wire it reads as drawn. Each guard is its segment's own shape, so it adds no metal.
    """
    guards = []
    for item in items:
        if item["kind"] != "segment" or item["rule"] is None:
            continue
        width = item["rule"].getWidth()
        if width <= item["layer"].getWidth():
            continue
        half = width // 2
        start, end = sorted((item["from"], item["to"]), key=lambda point: (point[0], point[1]))
        start_ext = half if start[2] is None else start[2]
        end_ext = half if end[2] is None else end[2]
        if start[0] == end[0] and start[1] != end[1]:
            box = (start[0] - half, start[1] - start_ext, end[0] + half, end[1] + end_ext)
        elif start[1] == end[1]:
            box = (start[0] - start_ext, start[1] - half, end[0] + end_ext, end[1] + half)
        else:
            raise WireError(f"a segment from {start[:2]} to {end[:2]} is neither horizontal nor vertical")
        offsets = [box[0] - start[0], box[1] - start[1], box[2] - start[0], box[3] - start[1]]
        guards.append({"kind": "rect", "layer": item["layer"], "at": (start[0], start[1]), "rect": offsets})
    return guards


def trunk_nets(block):
    """The nets under the trunk's rule."""
    return [net for net in block.getNets() if net.getNonDefaultRule() is not None
            and net.getNonDefaultRule().getName() == RULE_NAME]


def net_statements(def_file, names):
    """The NETS statements of the named nets in a DEF, one string a net."""
    texts = {}
    inside = False
    net = None
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS"):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = text.split()[1]
            if net in names:
                texts[net] = texts.get(net, "") + " " + text
    return texts


def item_key(item):
    """An item as a comparable tuple, with a segment's ends in order."""
    layer = item["layer"].getName()
    if item["kind"] == "segment":
        ends = tuple(sorted((item["from"], item["to"]), key=lambda point: (point[0], point[1])))
        return ("segment", layer, item["rule"] is not None, ends)
    if item["kind"] == "via":
        return ("via", layer, item["via"].getName(), item["at"])
    return ("rect", layer, item["at"], tuple(item["rect"]))


def describe(key, dbu):
    """An item key in microns, for a report."""
    def point(value):
        return "(" + " ".join(f"{v / dbu:.3f}" for v in value[:2]) + ")"
    if key[0] == "segment":
        return f"{key[1]} segment {point(key[3][0])} to {point(key[3][1])}"
    if key[0] == "via":
        return f"via {key[2]} at {point(key[3])}"
    return f"{key[1]} rectangle at {point(key[2])}"
