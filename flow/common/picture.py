"""Layout picture of a placed database"""

import json
import os
import subprocess
import sys

COLOURS = {
    "die": "#404040",
    "halo": "#f4d7a1",
    "sram": "#5b7fb8",
    "flop": "#d1495b",
    "clock_gate": "#2e933c",
    "buffer": "#edae49",
    "logic": "#8d99ae",
    "tap": "#c0c0c0",
    "pin": "#000000",
    "strap": "#66a3c9",
}


def say(text):
    print(f"picture: {text}", flush=True)


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


def dump(odb_file, json_file):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    # collect shapes by kind
    shapes = {kind: [] for kind in COLOURS}
    shapes["die"].append(box(block.getDieArea()))
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        kind = kind_of(inst.getMaster())
        shapes[kind].append(box(inst.getBBox()))
    for blockage in block.getBlockages():
        shapes["halo"].append(box(blockage.getBBox()))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                shapes["pin"].append(box(shape))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M5":
                    shapes["strap"].append(box(shape))
    with open(json_file, "w") as handle:
        json.dump(shapes, handle)
    say(f"{sum(len(value) for value in shapes.values())} shapes from {odb_file}")


def draw(json_file, png_file):
    import klayout.db as db
    import klayout.lay as lay

    with open(json_file) as handle:
        shapes = json.load(handle)

    # draw each kind on a layer of its own, lowest first
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    order = ["halo", "strap", "logic", "buffer", "tap", "flop", "clock_gate", "sram", "pin", "die"]
    numbers = {}
    for number, kind in enumerate(order):
        numbers[kind] = layout.layer(number + 1, 0)
        for x1, y1, x2, y2 in shapes.get(kind, []):
            if kind == "die":
                top.shapes(numbers[kind]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                           db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.3))
            elif kind == "pin":
                top.shapes(numbers[kind]).insert(db.DBox(x1 - 0.1, y1 - 0.6, x2 + 0.1, y2))
            else:
                top.shapes(numbers[kind]).insert(db.DBox(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for kind in order:
        props = lay.LayerPropertiesNode()
        props.source = f"{order.index(kind) + 1}/0@1"
        props.fill_color = int(COLOURS[kind][1:], 16)
        props.frame_color = int(COLOURS[kind][1:], 16)
        props.dither_pattern = 0
        props.width = 0 if kind != "die" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 960, 600)
    say(f"wrote {png_file}")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        odb_file, png_file = os.environ["IN_ODB"], os.environ["OUT_PNG"]
        json_file = png_file + ".json"
        dump(odb_file, json_file)
        python = os.environ.get("PYTHON_EXE", "python3")
        subprocess.run([python, os.path.abspath(__file__), "--draw", json_file, png_file], check=True)
