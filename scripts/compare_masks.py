import argparse
import re
import sys

import klayout.db as db

# Routing layers that every layout of this block carries, by name in the technology's layer map.
ROUTING = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]


def layer_names(technology):
    """GDS layer and datatype to name, from the layer map of the technology file."""
    with open(technology) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"cannot read a layer map from {technology}")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    arguments = parser.parse_args()

    names = layer_names(arguments.tech)
    before = read(arguments.before)
    after = read(arguments.after)
    faults = []
    found = {}
    for label, layout in (("before", before), ("after", after)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.setdefault((info.layer, info.datatype), {})[label] = index
    by_name = {names.get(key, f"{key[0]}/{key[1]}"): key for key in found}
    for name in ROUTING:
        key = by_name.get(name)
        if key is None or len(found[key]) < 2:
            where = "either" if key is None else ("the first" if "before" not in found[key] else "the second")
            faults.append(f"layer {name} cannot be read from {where} layout")

    # Each layer is compared flat through the hierarchy, so a cell moved, swapped or redrawn shows on its layers.
    store = db.DeepShapeStore()
    rows = []
    changed = []
    for key in sorted(found):
        name = names.get(key, f"{key[0]}/{key[1]}")
        regions = []
        for label, layout in (("before", before), ("after", after)):
            index = found[key].get(label)
            if index is None:
                regions.append(db.Region())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        differs = not difference.is_empty()
        if differs:
            changed.append(name)
        rows.append((name, f"{key[0]}/{key[1]}", regions[0].count(), regions[1].count(), area, differs))

    print(f"{'layer':10} {'gds':8} {'shapes before':>14} {'shapes after':>13} {'xor um2':>10}  changed")
    for name, gds, count_before, count_after, area, differs in rows:
        print(f"{name:10} {gds:8} {count_before:14d} {count_after:13d} {area:10.4f}  {'yes' if differs else 'no'}")
    masks = [name for name in changed if name in ROUTING]
    print(f"changed layers: {' '.join(changed) or 'none'}")
    print(f"changed routing masks: {len(masks)} ({' '.join(masks) or 'none'})")
    for name in arguments.held:
        if name not in by_name:
            faults.append(f"held layer {name} is in neither layout")
        elif name in changed:
            faults.append(f"held layer {name} changed")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
