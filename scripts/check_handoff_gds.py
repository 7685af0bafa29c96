import argparse
import re
import sys

import klayout.db as kdb

# ASAP7 drawing layers of the metals
METAL_LAYERS = {f"M{level}": (number, 0) for level, number in
                zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}


def parse_lef(path, top):
    """Size, pin rectangles by layer and obstruction rectangles by layer of one macro."""
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", open(path).read()))
    size = None
    pins = {}
    obstructions = {}
    in_macro = False
    section = None
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            in_macro = tokens[index + 1] == top
            index += 2
            continue
        if not in_macro:
            index += 1
            continue
        if token == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif token == "PIN":
            section, pin = "pin", tokens[index + 1]
            pins[pin] = {}
            index += 2
        elif token == "OBS":
            section = "obs"
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif token == "RECT":
            box = tuple(float(value) for value in tokens[index + 1:index + 5])
            target = pins[pin] if section == "pin" else obstructions
            target.setdefault(layer, []).append(box)
            index += 5
        elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == top:
            break
        else:
            index += 1
    return size, pins, obstructions


def parse_def_blockages(path):
    """Placement blockage rectangles of a DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    boxes = []
    if section:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            boxes.append(tuple(int(value) / units for value in match.groups()))
    return boxes


def region(boxes, dbu):
    result = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--keepout-layers", required=True)
    parser.add_argument("--obstruction-layers", required=True)
    parser.add_argument("--supply-layers", required=True)
    options = parser.parse_args()
    misses = []

    layout = kdb.Layout()
    layout.read(options.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS {options.gds}: top cells {tops}, {layout.cells()} cells, database unit {dbu} um")
    if tops != [options.top]:
        misses.append(f"the GDS has top cells {tops}, not {options.top} alone")
        top = None
    else:
        top = layout.top_cell()

    size, pins, obstructions = parse_lef(options.lef, options.top)
    if size is None:
        misses.append(f"the LEF has no macro {options.top} with a size")
        size = (0.0, 0.0)
    die = region([(0.0, 0.0, size[0], size[1])], dbu)
    print(f"LEF {options.lef}: size {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {sorted(obstructions)}")

    def metal(name, area=None):
        number, datatype = METAL_LAYERS[name]
        index = layout.find_layer(number, datatype)
        if index is None or top is None:
            return kdb.Region()
        if area is None:
            shapes = kdb.Region(top.begin_shapes_rec(index))
        else:
            shapes = kdb.Region(top.begin_shapes_rec_overlapping(index, area.bbox())) & area
        shapes.merge()
        return shapes

    # OUTLINE
    if top is not None:
        box = top.dbbox()
        print(f"GDS outline: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        if box.left < -dbu or box.bottom < -dbu or box.right > size[0] + dbu or box.top > size[1] + dbu:
            misses.append(f"the GDS reaches beyond the LEF outline 0 0 {size[0]} {size[1]}")

    # FREE AREAS
    # Where the LEF leaves a layer free, the GDS must hold nothing of the block but the pins.
    blockages = parse_def_blockages(options.reference_def)
    keepout = region(blockages, dbu)
    print(f"DEF {options.reference_def}: placement blockages {blockages}")
    if keepout.is_empty():
        misses.append("the reference DEF has no placement blockage for the keep-out")
    keepout_layers = options.keepout_layers.split()
    obstruction_layers = options.obstruction_layers.split()
    supply_layers = options.supply_layers.split()
    for name in obstruction_layers + supply_layers:
        free = die - region(obstructions.get(name, []), dbu)
        pin_area = region([box for shapes in pins.values() for box in shapes.get(name, [])], dbu)
        if name in keepout_layers:
            if not (free ^ keepout).is_empty():
                misses.append(f"the LEF leaves {name} free over {[str(p) for p in free.each()]}, not exactly over the keep-out")
        elif name in obstruction_layers:
            if not free.is_empty():
                misses.append(f"the LEF leaves {name} free over {free.area() * dbu * dbu:.3f} um2, where the block has wires")
        elif obstructions.get(name):
            misses.append(f"the LEF blocks {name}, which only the supply straps use")
        stray = metal(name, free) - pin_area if not free.is_empty() else kdb.Region()
        print(f"Layer {name}: free area {free.area() * dbu * dbu:.3f} um2, GDS metal there outside pins {stray.area() * dbu * dbu:.3f} um2")
        if not stray.is_empty():
            sample = next(stray.each()).bbox().to_dtype(dbu)
            misses.append(f"the GDS has {stray.count()} shapes on {name} where the LEF leaves it free, first at {sample}")

    # SUPPLY PINS
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, {})
        print(f"Supply pin {net}: " + ", ".join(f"{len(boxes)} shapes on {name}" for name, boxes in sorted(shapes.items())))
        for name in supply_layers:
            if not shapes.get(name):
                misses.append(f"supply pin {net} has no shape on {name}")
                continue
            uncovered = region(shapes[name], dbu) - metal(name)
            if not uncovered.is_empty():
                misses.append(f"supply pin {net} on {name} has {uncovered.area() * dbu * dbu:.3f} um2 without GDS metal")

    # SIGNAL PINS
    # Each signal pin of the LEF must have a pin shape of its layer in the GDS under it, with a
    # label of its name.
    labels = {}
    if top is not None:
        for name, (number, datatype) in METAL_LAYERS.items():
            index = layout.find_layer(number, 2)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((name, shape.text.string), []).append(shape.text.trans.disp.to_dtype(dbu))
    checked = 0
    for name, shapes in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        for layer, boxes in shapes.items():
            number, datatype = METAL_LAYERS.get(layer, (None, None))
            index = layout.find_layer(number, 251) if number is not None else None
            area = region(boxes, dbu)
            drawn = kdb.Region(top.begin_shapes_rec_overlapping(index, area.bbox())) if index is not None and top else kdb.Region()
            if not (area - drawn).is_empty():
                misses.append(f"pin {name} on {layer} has no GDS pin shape under it")
            elif not any(kdb.DBox(*box).enlarged(dbu, dbu).contains(point)
                         for box in boxes for point in labels.get((layer, name), [])):
                misses.append(f"pin {name} on {layer} has no GDS label of its name")
        checked += 1
    print(f"Signal pins with a GDS pin shape and label: {checked} checked")

    for miss in misses:
        print(f"MISS: {miss}")
    print("GDS CHECK PASSED" if not misses else "GDS CHECK FAILED")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
