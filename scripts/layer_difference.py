#!/usr/bin/env python3
# ==============================================================================
# layer_difference.py : GDS layers that differ between two layouts
# ==============================================================================
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

BACK_END = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------
# The kit's layer properties file names every layer and purpose; the
# stream map, where given instead, only the routing layers.
def layer_names(path):
    names = {}
    if path.endswith(".lyp"):
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            name = properties.findtext("name") or ""
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.split(" ")[0])
    else:
        with open(path) as table:
            for line in table:
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                    names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]}.{fields[1]}")
    if not names:
        raise ValueError(f"no layers in {path}")
    return names


def mask(name):
    return name.split(".")[0]


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: unreadable ({str(error).splitlines()[0]})")
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, not one")
    return layout, layout.cell(tops[0])


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_text():
        return ("text", shape.text.string, shape.text.trans)
    return ("polygon", shape.polygon)


def instance_key(instance):
    return (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))


def own_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# Cells below the top whose own shapes or instances differ between the two
# layouts, with every cell above them
def changed_cells(base, eco, layers, tops):
    changed = set()
    base_cells = {cell.name: cell for cell in base.each_cell()}
    eco_cells = {cell.name: cell for cell in eco.each_cell()}
    for name in (set(base_cells) | set(eco_cells)) - tops:
        if name not in base_cells or name not in eco_cells:
            changed.add(name)
            continue
        first, second = base_cells[name], eco_cells[name]
        if collections.Counter(map(instance_key, first.each_inst())) != \
                collections.Counter(map(instance_key, second.each_inst())):
            changed.add(name)
            continue
        if any(own_shapes(base, first, layer) != own_shapes(eco, second, layer) for layer in layers):
            changed.add(name)
    for layout in (base, eco):
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            if any(layout.cell(child).name in changed for child in cell.each_child_cell()):
                changed.add(cell.name)
    return changed - tops


# ------------------------------------------------------------------------------
# XOR by layer
# ------------------------------------------------------------------------------
# Shapes and instances of the top cell that stand unchanged in both layouts
# cancel; the flat XOR is then taken only inside the merged boxes of what is
# left, since the layouts are equal outside them.
def residual_instances(base_top, eco_top, changed):
    base_count = collections.Counter(map(instance_key, base_top.each_inst()))
    eco_count = collections.Counter(map(instance_key, eco_top.each_inst()))
    residual = []
    for top, own, other in ((base_top, base_count, eco_count), (eco_top, eco_count, base_count)):
        surplus = own - other
        residual.append([instance for instance in top.each_inst()
                         if instance.cell.name in changed or surplus[instance_key(instance)] > 0])
    return residual


def layer_xor(base, base_top, eco, eco_top, layer, residual):
    base_index = base.find_layer(*layer)
    eco_index = eco.find_layer(*layer)
    base_own = own_shapes(base, base_top, layer)
    eco_own = own_shapes(eco, eco_top, layer)
    texts = sum(count for key, count in ((base_own - eco_own) + (eco_own - base_own)).items() if key[0] == "text")

    boxes = db.Region()
    for top, index, surplus, instances in ((base_top, base_index, base_own - eco_own, residual[0]),
                                           (eco_top, eco_index, eco_own - base_own, residual[1])):
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if surplus[shape_key(shape)] > 0:
                boxes.insert(shape.bbox())
        for instance in instances:
            box = instance.bbox(index)
            if not box.empty():
                boxes.insert(box)
    if boxes.is_empty():
        return 0, 0.0, texts

    difference = db.Region()
    for area in boxes.merged().each():
        window = db.Region(area)
        near = []
        for layout, top, index in ((base, base_top, base_index), (eco, eco_top, eco_index)):
            shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, area.bbox()))
            near.append(shapes & window)
        difference += near[0] ^ near[1]
    difference.merge()
    return difference.count(), difference.area() * base.dbu * base.dbu, texts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between a base and an ECO layout")
    parser.add_argument("base")
    parser.add_argument("eco")
    default_table = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp")
    parser.add_argument("--layers", default=default_table, help="layer properties (.lyp) or stream map (.map)")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        fail(f"layer table: {error}")
    base, base_top = read_layout(arguments.base)
    eco, eco_top = read_layout(arguments.eco)
    if base_top.name != eco_top.name:
        print(f"note: top cells {base_top.name} and {eco_top.name} are compared")
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {eco.dbu}")

    layers = sorted(layer_keys(base) | layer_keys(eco))
    changed = changed_cells(base, eco, layers, {base_top.name, eco_top.name})
    residual = residual_instances(base_top, eco_top, changed)
    if changed:
        print(f"cells that differ: {', '.join(sorted(changed)[:10])}")

    print(f"{'layer':<24} {'gds':>7} {'status':<8} {'polygons':>9} {'area_um2':>12} {'texts':>6}")
    differing = []
    for layer in layers:
        name = names.get(layer, "unknown")
        polygons, area, texts = layer_xor(base, base_top, eco, eco_top, layer, residual)
        status = "differs" if polygons or texts else "same"
        print(f"{name:<24} {layer[0]:>3}/{layer[1]:<3} {status:<8} {polygons:>9} {area:>12.3f} {texts:>6}")
        if status == "differs":
            differing.append((layer, name))

    masks = sorted({mask(name) for layer, name in differing})
    print(f"masks that differ: {', '.join(masks) if masks else 'none'}")
    front = [f"{name} ({layer[0]}/{layer[1]})" for layer, name in differing if not BACK_END.match(mask(name))]
    if front:
        fail(f"layers other than metal and via differ: {', '.join(front)}")
    print("PASS only metal and via layers differ")


if __name__ == "__main__":
    main()
