#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db

# Layer numbers of the kit's stream, as the flow's layer map writes them.
NAMES = {
    (19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5",
    (60, 0): "M6", (70, 0): "M7", (80, 0): "M8", (90, 0): "M9",
    (18, 0): "V1", (21, 0): "V2", (25, 0): "V3", (35, 0): "V4", (45, 0): "V5",
    (55, 0): "V6", (65, 0): "V7", (75, 0): "V8", (85, 0): "V9",
}


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def top_cell(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_digests(layout, cell):
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digests[(info.layer, info.datatype)] = (len(shapes), hashlib.sha256("\n".join(shapes).encode()).hexdigest())
    return digests


# Via cells of the routing are placed as cells too, and are counted with the
# via layers, apart from the placements of library cells.
def instances(layout, cell):
    cells, vias = [], {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            vias.setdefault(name, []).append(str(instance.trans))
        else:
            cells.append(f"{name} {instance.trans}")
    return sorted(cells), {name: sorted(places) for name, places in vias.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before_layout, before = top_cell(arguments.before)
    after_layout, after = top_cell(arguments.after)

    # Cell placements are the base layers of a metal-only change.
    cells_old, vias_old = instances(before_layout, before)
    cells_new, vias_new = instances(after_layout, after)
    placements = "equal" if cells_old == cells_new else "differ"
    print(f"gds_layers: {len(cells_old)} and {len(cells_new)} library cell placements, {placements}")
    for name in sorted(set(vias_old) | set(vias_new)):
        state = "same" if vias_old.get(name) == vias_new.get(name) else "changed"
        print(f"  {name:12} {len(vias_old.get(name, [])):9d} {len(vias_new.get(name, [])):9d}  {state}")

    # Shapes drawn in the top cell, layer by layer.
    old, new = layer_digests(before_layout, before), layer_digests(after_layout, after)
    changed = []
    for key in sorted(set(old) | set(new)):
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        count_old, digest_old = old.get(key, (0, ""))
        count_new, digest_new = new.get(key, (0, ""))
        state = "same" if digest_old == digest_new else "changed"
        if state == "changed":
            changed.append(name)
        print(f"  {name:8} {count_old:9d} {count_new:9d}  {state}")
    print(f"gds_layers: layers changed: {' '.join(changed) if changed else 'none'}")
    sys.exit(0 if placements == "equal" else 1)


if __name__ == "__main__":
    main()
