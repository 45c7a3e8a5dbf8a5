#!/usr/bin/env python3
# ==============================================================================
# release_picture.py : routed top with slice macros and clock trees
# ==============================================================================
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEIGHT = 1000
MARGIN = 2.0

# odb orientations as quarter turns after an optional mirror about the x axis
ORIENTS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MYR90": (3, True), "MY": (2, True), "MXR90": (1, True),
}

# Picture layers: name, fill, frame, frame width in pixels, solid fill
STYLES = [
    ("spine_routing", 0x222c38, 0x222c38, 1, True),
    ("slice_cells",   0x1f2832, 0x1f2832, 1, True),
    ("spine_cells",   0x3b4857, 0x3b4857, 1, True),
    ("slice",         0x121920, 0xaab4bf, 1, False),
    ("die",           0x000000, 0x6e7a87, 1, False),
    ("regfile",       0x2f6fb8, 0x7fb2ee, 1, True),
    ("ram",           0x2f9a72, 0x82dcb8, 1, True),
    ("macro_pins",    0xe8eef4, 0xe8eef4, 2, True),
    ("ring_tree",     0xe24fd0, 0xe24fd0, 2, True),
    ("core_tree",     0xffa626, 0xffa626, 3, True),
]


def fail(message):
    print(f"FAIL  release_picture: {message}")
    sys.exit(1)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def placement(inst):
    transform = inst.getTransform()
    x, y = transform.getOffset()
    turns, mirror = ORIENTS[transform.getOrient()]
    trans = kdb.Trans(turns, mirror, x, y)
    master = inst.getMaster()
    if trans * kdb.Box(0, 0, master.getWidth(), master.getHeight()) != box(inst.getBBox()):
        fail(f"the placement of {inst.getName()} does not give its bounding box")
    return trans


def wire_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            if not step.shape.isVia():
                boxes.append(box(step.shape.getBox()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Release picture of the routed top.")
    parser.add_argument("--top", default=os.path.join(ROOT, "build/rqs_top/final.odb"))
    parser.add_argument("--slice", default=os.path.join(ROOT, "build/rqs_slice/final.odb"))
    parser.add_argument("--output", default=os.path.join(ROOT, "doc/images/rqs_top_release.png"))
    arguments = parser.parse_args()

    for path in (arguments.top, arguments.slice):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(arguments.output))):
        fail(f"no directory for {arguments.output}")

    top_block = read_block(arguments.top)
    slice_block = read_block(arguments.slice)
    units = top_block.getDbUnitsPerMicron()
    if slice_block.getDbUnitsPerMicron() != units:
        fail("the top and slice databases differ in units")

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    layers = {name: layout.layer(number + 1, 0, name) for number, (name, *_) in enumerate(STYLES)}

    # Slice cell
    slice_name = slice_block.getName()
    slice_cell = layout.create_cell(slice_name)
    slice_die = box(slice_block.getDieArea())
    slice_cell.shapes(layers["slice"]).insert(slice_die)

    masters = {}
    macros = 0
    for inst in slice_block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE":
            slice_cell.shapes(layers["slice_cells"]).insert(box(inst.getBBox()))
        if not master.isBlock():
            continue
        if master.getName() not in masters:
            # One cell per macro master, with its pins, so that the
            # orientation shows as the side that carries them
            cell = layout.create_cell(master.getName())
            kind = "regfile" if "regfile" in master.getName() else "ram"
            cell.shapes(layers[kind]).insert(kdb.Box(0, 0, master.getWidth(), master.getHeight()))
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for pin_box in mpin.getGeometry():
                        cell.shapes(layers["macro_pins"]).insert(box(pin_box))
            masters[master.getName()] = cell
        slice_cell.insert(kdb.CellInstArray(masters[master.getName()].cell_index(), placement(inst)))
        macros += 1
    if macros == 0:
        fail(f"{arguments.slice} places no macro")

    # Top cell
    top_cell = layout.create_cell(top_block.getName())
    die = box(top_block.getDieArea())
    top_cell.shapes(layers["die"]).insert(die)

    slices = []
    for inst in top_block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE":
            top_cell.shapes(layers["spine_cells"]).insert(box(inst.getBBox()))
        if not master.isBlock():
            continue
        if master.getName() != slice_name:
            fail(f"{inst.getName()} is a {master.getName()}, not the {slice_name} of {arguments.slice}")
        if (master.getWidth(), master.getHeight()) != (slice_die.width(), slice_die.height()):
            fail(f"{master.getName()} is {master.getWidth()} by {master.getHeight()} in the top, "
                 f"{slice_die.width()} by {slice_die.height()} in {arguments.slice}")
        top_cell.insert(kdb.CellInstArray(slice_cell.cell_index(), placement(inst)))
        slices.append(inst)
    if not slices:
        fail(f"{arguments.top} places no {slice_name}")
    mirrored = sum(1 for inst in slices if inst.getOrient() != "R0")
    print(f"INFO  {len(slices)} slices ({mirrored} mirrored), {macros} macros in each")

    # Clock trees
    # Every tree is traced from a slice clock pin on a net with a non-default
    # rule back through its buffers to the top port.
    trees = {}
    for inst in slices:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getNonDefaultRule() is None:
                continue
            chain = []
            while net is not None and not net.getBTerms() and len(chain) < 64:
                chain.append(net)
                sources = [item.getInst() for item in net.getITerms() if item.isOutputSignal()]
                net = None
                for item in sources[0].getITerms() if sources else []:
                    if item.isInputSignal() and item.getNet() is not None and item.getNet().getSigType() == "CLOCK":
                        net = item.getNet()
            if net is None or not net.getBTerms():
                fail(f"the clock tree from {inst.getName()}/{iterm.getMTerm().getName()} reaches no port")
            chain.append(net)
            port = net.getBTerms()[0].getName()
            trees.setdefault(port, {"taps": 0, "nets": {}})
            trees[port]["taps"] += 1
            for tree_net in chain:
                trees[port]["nets"][tree_net.getName()] = tree_net
    if "clk" not in trees:
        fail("no slice clock pin is driven by a tree from the port clk")

    for port, tree in sorted(trees.items()):
        layer = layers["core_tree" if port == "clk" else "ring_tree"]
        count = 0
        for net in tree["nets"].values():
            for wire in wire_boxes(net):
                top_cell.shapes(layer).insert(wire)
                count += 1
        if count == 0:
            fail(f"the tree of {port} has no routed wire")
        print(f"INFO  tree of {port}: {tree['taps']} taps, {len(tree['nets'])} nets, {count} wire segments")

    # Spine routing
    tree_nets = {name for tree in trees.values() for name in tree["nets"]}
    for net in top_block.getNets():
        if net.getSigType() in ("SIGNAL", "CLOCK") and net.getName() not in tree_nets:
            for wire in wire_boxes(net):
                top_cell.shapes(layers["spine_routing"]).insert(wire)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#0d1117")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "2")
    view.show_layout(layout, False)
    view.select_cell(top_cell.cell_index(), 0)
    view.clear_layers()
    for number, (name, fill, frame, width, solid) in enumerate(STYLES):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.width = width
        props.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()

    target = die.to_dtype(layout.dbu).enlarged(MARGIN, MARGIN)
    width = round(HEIGHT * target.width() / target.height())
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    view.save_image_with_options(arguments.output, width, HEIGHT, 0, 2, 0, target, False)
    if not os.path.isfile(arguments.output):
        fail(f"no picture written to {arguments.output}")
    print(f"INFO  {arguments.output}: {width} by {HEIGHT} pixels")


if __name__ == "__main__":
    main()
