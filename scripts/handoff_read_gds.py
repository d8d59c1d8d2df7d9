# ============================================================================
# handoff_read_gds.py : hand-off GDS against its LEF abstract
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# The reader takes the statements that write_abstract_lef emits and stops on
# any other, so that nothing in the abstract goes unchecked.
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"input {path} is missing ({error.strerror})")

    macro = None
    units = None
    pin = None
    obstruction = False
    layer = None
    in_port = False
    in_units = False

    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]

        if in_units:
            if key == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif key == "END" and words[1:] == ["UNITS"]:
                in_units = False
            else:
                raise Unreadable(f"{path} line {number}: unparsed: {line}")
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            pass
        elif key == "UNITS":
            in_units = True
        elif key == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path} line {number}: a second macro {words[1]}")
            macro = {"name": words[1], "pins": {}, "size": None, "class": None}
        elif macro is None:
            raise Unreadable(f"{path} line {number}: unparsed outside a macro: {line}")
        elif key == "END" and len(words) == 1:
            if in_port:
                in_port = False
                layer = None
            elif obstruction:
                obstruction = False
                layer = None
            else:
                raise Unreadable(f"{path} line {number}: END without a section")
        elif key == "END" and pin is not None and words[1] == pin["name"]:
            pin = None
        elif key == "END" and words[1] == macro["name"]:
            macro["closed"] = True
        elif key == "END" and words[1:] == ["LIBRARY"]:
            pass
        elif pin is None and not obstruction:
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "FOREIGN":
                if len(words) not in (2, 4) or (len(words) == 4 and words[2:] != ["0", "0"]):
                    raise Unreadable(f"{path} line {number}: FOREIGN with an offset: {line}")
            elif key == "ORIGIN":
                if words[1:] != ["0", "0"]:
                    raise Unreadable(f"{path} line {number}: ORIGIN other than 0 0: {line}")
            elif key == "SIZE" and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "SYMMETRY":
                pass
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                obstruction = True
            else:
                raise Unreadable(f"{path} line {number}: unparsed: {line}")
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and layer is not None and (in_port or obstruction):
            coordinates = tuple(float(value) for value in words[1:5])
            if len(words) != 5:
                raise Unreadable(f"{path} line {number}: unparsed rectangle: {line}")
            if in_port:
                pin["rects"].append((layer, coordinates))
        elif obstruction:
            raise Unreadable(f"{path} line {number}: unparsed in OBS: {line}")
        elif key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "SHAPE":
            pass
        elif key == "PORT":
            in_port = True
        else:
            raise Unreadable(f"{path} line {number}: unparsed in pin {pin['name']}: {line}")

    if macro is None or units is None or macro["size"] is None or not macro.get("closed"):
        raise Unreadable(f"{path}: no complete macro with units and size")
    for name, item in macro["pins"].items():
        if not item["rects"] or item["direction"] is None:
            raise Unreadable(f"{path}: pin {name} has no shape or no direction")
    return macro


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# The stream-out takes its layer numbers from the kit's KLayout technology,
# so the same map is read here.
def read_layer_map(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"input {path} is missing ({error.strerror})")
    pairs = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    if not pairs:
        raise Unreadable(f"{path} holds no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.failures = 0

    def say(self, ok, item, detail):
        print(f"{'pass' if ok else 'fail'} {item:<36} {detail}")
        if not ok:
            self.failures += 1


def layer_index(layout, layer_map, name):
    if name not in layer_map:
        raise Unreadable(f"layer {name} is not in the layer map")
    layer, datatype = layer_map[name]
    return layout.find_layer(layer, datatype)


def to_box(coordinates, dbu):
    return db.Box(*(round(value / dbu) for value in coordinates))


# Placements of the slice copies as GDS transformations, from the copy lines
# of the pin order (orientation and lower-left corner, as in the DEF).
def placed_copies(path, size, dbu):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"input {path} is missing ({error.strerror})")
    width, height = size
    rotation = {"R0": (db.Trans.R0, 0, 0), "MY": (db.Trans.M90, width, 0),
                "MX": (db.Trans.M0, 0, height), "R180": (db.Trans.R180, width, height)}
    placements = []
    for line in text.splitlines():
        match = re.fullmatch(r"copy (\S+) (\S+) at (\S+) (\S+) um", line)
        if not match:
            continue
        orient, x, y = match.group(2), float(match.group(3)), float(match.group(4))
        if orient not in rotation:
            raise Unreadable(f"{path}: copy {match.group(1)} has orientation {orient}")
        code, dx, dy = rotation[orient]
        placements.append(db.Trans(round((x + dx) / dbu), round((y + dy) / dbu)) * code)
    if not placements:
        raise Unreadable(f"{path} lists no placed copy")
    return placements


def compare(gds_path, lef_path, layer_map, verdicts, slice_gds=None, slice_lef=None, pins_path=None):
    macro = read_lef(lef_path)
    name = macro["name"]
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise Unreadable(f"{gds_path} does not read: {error}")
    dbu = layout.dbu

    tops = [cell.name for cell in layout.top_cells()]
    verdicts.say(tops == [name], f"gds {name} top cell", f"{', '.join(tops)}")
    if tops != [name]:
        return
    cell = layout.cell(name)

    # Outline
    width, height = macro["size"]
    outline = to_box((0.0, 0.0, width, height), dbu)
    outline_layer = layer_index(layout, layer_map, "DIEAREA")
    if outline_layer is None:
        raise Unreadable(f"{gds_path} has no DIEAREA layer")
    boxes = [shape.bbox() for shape in cell.shapes(outline_layer).each()]
    verdicts.say(boxes == [outline], f"gds {name} outline",
                 f"{[str(box) for box in boxes]} against the LEF's {width} x {height} um ({outline})")
    verdicts.say(outline.contains(cell.bbox().p1) and outline.contains(cell.bbox().p2),
                 f"gds {name} extent", f"{cell.bbox()} within the outline")
    verdicts.say(macro["class"] == "BLOCK", f"lef {name} class", f"{macro['class']}")

    # Pin shapes and labels
    expected = {}
    for pin in macro["pins"].values():
        for layer, coordinates in pin["rects"]:
            expected.setdefault(layer, []).append((to_box(coordinates, dbu), pin["name"]))

    moved = []
    unlabelled = []
    extra = 0
    for layer, items in sorted(expected.items()):
        pin_layer = layer_index(layout, layer_map, f"{layer}.PIN")
        label_layer = layer_index(layout, layer_map, f"{layer}.LABEL")
        drawn = {}
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each():
                if shape.is_box() or shape.is_polygon():
                    drawn[shape.bbox()] = drawn.get(shape.bbox(), 0) + 1
        labels = {}
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append(shape.text.trans.disp)
        for box, pin_name in items:
            if drawn.get(box, 0) > 0:
                drawn[box] -= 1
            else:
                moved.append(f"{pin_name} on {layer} at {box}")
        extra += sum(drawn.values())
        for pin_name in sorted({pin_name for _, pin_name in items}):
            shapes = [box for box, owner in items if owner == pin_name]
            points = labels.get(pin_name, [])
            if not any(box.contains(db.Point(point.x, point.y)) for box in shapes for point in points):
                unlabelled.append(pin_name)

    count = sum(len(items) for items in expected.values())
    verdicts.say(not moved, f"gds {name} pin shapes",
                 f"{count - len(moved)} of {count} LEF pin rectangles drawn on their pin layers"
                 + (f", missing: {'; '.join(moved[:5])}" if moved else ""))
    verdicts.say(extra == 0, f"gds {name} extra pin shapes", f"{extra} pin-layer shapes not in the LEF")
    verdicts.say(not unlabelled, f"gds {name} pin labels",
                 f"{len(macro['pins']) - len(set(unlabelled))} of {len(macro['pins'])} pins labelled inside a shape"
                 + (f", unlabelled: {', '.join(sorted(set(unlabelled))[:5])}" if unlabelled else ""))

    # Slice cell inside the top
    if slice_gds is None:
        return
    if slice_lef is None or pins_path is None:
        raise Unreadable("a slice GDS needs the slice LEF and the pin order beside it")
    slice_macro = read_lef(slice_lef)
    slice_name = slice_macro["name"]
    inner = layout.cell(slice_name)
    verdicts.say(inner is not None, f"gds {name} holds {slice_name}", "cell present" if inner else "cell missing")
    if inner is None:
        return
    copies = sorted(str(instance.trans) for instance in cell.each_inst() if instance.cell.name == slice_name)
    expected = sorted(str(trans) for trans in placed_copies(pins_path, slice_macro["size"], dbu))
    verdicts.say(copies == expected, f"gds {name} {slice_name} copies",
                 f"{len(copies)} placed at {', '.join(copies)}; the database places {', '.join(expected)}")

    own = db.Layout()
    own.read(slice_gds)
    reference = own.cell(slice_name)
    if reference is None:
        verdicts.say(False, f"gds {slice_name} in its own GDS", "cell missing")
        return

    def fingerprint(layout, cell):
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            total = cell.shapes(index).size()
            if total:
                counts[(info.layer, info.datatype)] = total
        children = sorted((instance.cell.name, str(instance.trans)) for instance in cell.each_inst())
        return counts, children, cell.bbox()

    same = fingerprint(layout, inner) == fingerprint(own, reference)
    verdicts.say(same, f"gds {name} {slice_name} cell",
                 "shapes by layer, placed cells and extent equal the slice's own GDS" if same
                 else "differs from the slice's own GDS")
    slice_outline = to_box((0.0, 0.0) + slice_macro["size"], dbu)
    inner_boundary = [shape.bbox() for shape in inner.shapes(outline_layer).each()]
    verdicts.say(inner_boundary == [slice_outline], f"gds {name} {slice_name} outline",
                 f"{[str(box) for box in inner_boundary]} against its LEF ({slice_outline})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--slice-gds", help="slice GDS, for a top whose GDS holds the slice cell")
    parser.add_argument("--slice-lef")
    parser.add_argument("--pins", help="slice pin order, whose copy lines give the placements")
    arguments = parser.parse_args()

    verdicts = Verdicts()
    try:
        layer_map = read_layer_map(arguments.tech)
        compare(arguments.gds, arguments.lef, layer_map, verdicts, arguments.slice_gds, arguments.slice_lef,
                arguments.pins)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"fail {error}")
        print("handoff_read_gds FAIL (input not read)")
        return 1

    if verdicts.failures:
        print(f"handoff_read_gds FAIL ({verdicts.failures} misses)")
        return 1
    print("handoff_read_gds PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
