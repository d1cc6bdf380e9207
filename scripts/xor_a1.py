import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"a1-xor FAIL {message}")
    sys.exit(1)


# Metal and via layer numbers come from the layer map of the platform's
# KLayout technology, the one that streams the GDS. M1 counts as a routing
# layer, since the vias onto the cell pins draw their lower enclosure there;
# V0 and everything below it belong to the cells.
def routing_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no layer map: {error}")
    names = {}
    for name, layer in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/\d+'", text):
        match = re.fullmatch(r"([MV][1-9])(\.[A-Z]+)?", name)
        if match:
            names[match.group(1)] = int(layer)
    expected = {f"{kind}{level}" for kind in "MV" for level in range(1, 10)}
    if set(names) != expected:
        fail(f"layer map {path} lacks {' '.join(sorted(expected - set(names)))}")
    return {number: name for name, number in names.items()}


def load(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        cell = tops[0]
    return layout, cell


def texts(layout, cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--a1", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    routing = routing_layers(args.layer_map)
    start, start_top = load(args.a0, args.top)
    revised, revised_top = load(args.a1, args.top)
    if start_top.name != revised_top.name:
        fail(f"top cells differ: {start_top.name} and {revised_top.name}")

    # Both layouts are compared flat through one deep shape store, which
    # keeps the cells' own layers hierarchical while it works.
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    layers = {}
    for layout, key in ((start, 0), (revised, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[key] = index

    rows = []
    base = []
    for (layer, datatype), (start_index, revised_index) in sorted(layers.items()):
        regions = []
        labels = []
        for layout, cell, index in ((start, start_top, start_index), (revised, revised_top, revised_index)):
            if index is None:
                regions.append(kdb.Region())
                labels.append(set())
            else:
                regions.append(kdb.Region(cell.begin_shapes_rec(index), store))
                labels.append(texts(layout, cell, index))
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * start.dbu * start.dbu
        moved_labels = len(labels[0] ^ labels[1])
        if polygons == 0 and moved_labels == 0:
            continue
        name = routing.get(layer, "")
        rows.append((layer, datatype, name or "base", polygons, area, moved_labels))
        if not name:
            base.append(f"{layer}/{datatype}")

    with open(args.report, "w") as report:
        report.write(f"{args.a1} against {args.a0}, cell {start_top.name}, flat\n")
        report.write(f"{'layer':>8}  {'kind':<5} {'polygons':>9} {'area um2':>12} {'labels':>7}\n")
        for layer, datatype, kind, polygons, area, moved_labels in rows:
            report.write(f"{layer:>5}/{datatype:<3} {kind:<5} {polygons:>9} {area:>12.4f} {moved_labels:>7}\n")
        if not rows:
            report.write("no difference\n")
    with open(args.report) as report:
        print(report.read(), end="")

    if base:
        fail(f"differences on base layers {' '.join(base)}")
    print(f"a1-xor PASS {len(rows)} layers differ, all metal or via")


if __name__ == "__main__":
    main()
