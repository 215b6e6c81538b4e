#!/usr/bin/env python3
"""Places of the spare groups, derived from a finished layout's placement."""
import argparse
import fnmatch
import hashlib
import re
import sys

import numpy as np

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"spare_grid: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


# Placed components of a DEF as (name, master, x, y) in um, lower left corner.
# Only N, S, FN and FS occur in rows, and the macros use them too, so the
# width and height never swap.
def components(def_path):
    with open(def_path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{def_path}: no units or components")
    scale = float(units.group(1))
    placed = []
    for match in re.finditer(r"- (\S+) (\S+)([^;]*);", text[start:end]):
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not where:
            fail(f"{def_path}: {match.group(1)} is not placed")
        if where.group(3) not in ("N", "S", "FN", "FS"):
            fail(f"{def_path}: {match.group(1)} turned {where.group(3)}")
        placed.append((match.group(1).replace("\\", ""), match.group(2),
                       int(where.group(1)) / scale, int(where.group(2)) / scale))
    return placed


# Places and clocks of a table written earlier
def read_table(path):
    places = []
    domains = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[3] not in ("clk", "apb_clk"):
                fail(f"{path}: line not understood: {line.strip()}")
            places.append(np.array((float(fields[1]), float(fields[2]))))
            domains.append(fields[3])
    return places, domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the reference layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--halo", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--groups", type=int, required=True, help="groups that the utilization room holds")
    parser.add_argument("--group-cells", nargs="+", required=True, help="masters of one group")
    parser.add_argument("--control", nargs="+", required=True, help="name patterns of the control logic")
    parser.add_argument("--control-distance", type=float, required=True)
    parser.add_argument("--distance", type=float, required=True, help="distance for the other logic, widened if needed")
    parser.add_argument("--margin", type=float, default=0.0, help="distance kept in hand for cells that move")
    parser.add_argument("--apb", nargs="+", required=True, help="name patterns of the APB registers")
    parser.add_argument("--apb-groups", type=int, required=True)
    parser.add_argument("--reference", required=True, help="name of the reference layout for the table's header")
    parser.add_argument("--start", help="a table whose groups are moved, rather than placed anew")
    parser.add_argument("--start-name", help="name of that table for the header")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    missing = [master for master in args.group_cells if master not in sizes]
    if missing:
        fail(f"no LEF size for {missing}")
    group_width = sum(sizes[master][0] for master in args.group_cells)
    cells = []
    macros = []
    for name, master, x, y in components(args.def_path):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fake"):
            macros.append((x - args.halo[0], y - args.halo[1], x + width + args.halo[0], y + height + args.halo[1]))
        elif not PHYSICAL.match(master) and not name.startswith("spare_"):
            cells.append((name, x + width / 2, y + height / 2))
    if not cells or not macros:
        fail("no standard cells or no macros")
    names = [name for name, _, _ in cells]
    points = np.array([(x, y) for _, x, y in cells])
    control = np.array([any(fnmatch.fnmatchcase(name, pattern) for pattern in args.control) for name in names])
    apb = np.array([any(fnmatch.fnmatchcase(name, pattern) for pattern in args.apb) for name in names])

    # CANDIDATE PLACES
    # Every tenth row and every fiftieth site, where a whole group fits inside
    # the core and clear of every macro's keep-out.
    x0, y0, x1, y1 = args.core
    candidates = []
    for y in np.arange(y0, y1 - ROW_HEIGHT, 10 * ROW_HEIGHT):
        for x in np.arange(x0, x1 - group_width, 50 * SITE_WIDTH):
            if any(x < bx1 and x + group_width > bx0 and y < by1 and y + ROW_HEIGHT > by0
                   for bx0, by0, bx1, by1 in macros):
                continue
            candidates.append((x + group_width / 2, y + ROW_HEIGHT / 2))
    candidates = np.array(candidates)

    def distances(place, subset=slice(None)):
        return np.abs(points[subset, 0] - place[0]) + np.abs(points[subset, 1] - place[1])

    # Greedy cover: each group goes where it serves the most cells still
    # farther than their distance from every group.
    def cover(general):
        need = np.where(control, args.control_distance, general) - args.margin
        open_cells = np.ones(len(points), bool)
        chosen = []
        while open_cells.any():
            if len(chosen) > args.groups:
                return None
            index = np.flatnonzero(open_cells)
            served = np.zeros(len(candidates), int)
            for start in range(0, len(index), 4000):
                part = index[start:start + 4000]
                reach = (np.abs(candidates[:, None, 0] - points[None, part, 0])
                         + np.abs(candidates[:, None, 1] - points[None, part, 1]))
                served += (reach <= need[None, part]).sum(1)
            best = served.argmax()
            if served[best] == 0:
                fail("cells out of reach of every candidate place")
            chosen.append(candidates[best])
            open_cells &= distances(candidates[best]) > need
        return chosen

    def legal(x, y):
        left = x - group_width / 2
        return (x0 <= left and left + group_width <= x1 and y0 <= y - ROW_HEIGHT / 2 and y + ROW_HEIGHT / 2 <= y1
                and not any(left < bx1 and left + group_width > bx0 and y - ROW_HEIGHT / 2 < by1
                            and y + ROW_HEIGHT / 2 > by0 for bx0, by0, bx1, by1 in macros))

    # The other logic's distance widens in 1 um steps until the room holds
    # the groups.
    general = args.distance
    if args.start:
        chosen, start_domains = read_table(args.start)
        if len(chosen) != args.groups:
            fail(f"{args.start} holds {len(chosen)} groups, not {args.groups}")
    else:
        chosen = cover(general)
        while chosen is None or len(chosen) > args.groups:
            general += 1.0
            chosen = cover(general)

    # MOVES
    # The cell farthest beyond its distance draws its nearest group by up to
    # 4 um, onto the spot that leaves the least distance beyond, as long as
    # that total falls. The cells of a new placement move around the groups,
    # so a table derived once can leave a few cells out of reach.
    if args.start:
        need = np.where(control, args.control_distance, general) - args.margin
        steps = [(dx * 10 * SITE_WIDTH, dy * ROW_HEIGHT) for dx in range(-8, 9) for dy in range(-15, 16)]
        reach = np.array([distances(place) for place in chosen])
        for _ in range(2000):
            excess = np.maximum(reach.min(0) - need, 0)
            if excess.sum() == 0:
                break
            far = excess.argmax()
            moved = False
            for group in np.argsort(reach[:, far])[:3]:
                others = np.delete(reach, group, axis=0).min(0)
                best = (np.maximum(reach.min(0) - need, 0).sum(), None)
                for dx, dy in steps:
                    place = (chosen[group][0] + dx, chosen[group][1] + dy)
                    if not legal(*place):
                        continue
                    total = np.maximum(np.minimum(others, distances(place)) - need, 0).sum()
                    if total < best[0] - 1e-9:
                        best = (total, place)
                if best[1] is not None:
                    chosen[group] = np.array(best[1])
                    reach[group] = distances(best[1])
                    moved = True
                    break
            if not moved:
                break

    # Groups left over go to the other logic's farthest cell.
    nearest = np.min([distances(place) for place in chosen], axis=0)
    while len(chosen) < args.groups:
        far = np.where(control, -1.0, nearest).argmax()
        place = candidates[np.argmin(np.abs(candidates[:, 0] - points[far, 0]) + np.abs(candidates[:, 1] - points[far, 1]))]
        chosen.append(place)
        nearest = np.minimum(nearest, distances(place))

    # APB CLOCK
    # The groups with the most APB registers within the control distance.
    apb_served = [int((distances(place, apb) <= args.control_distance).sum()) for place in chosen]
    apb_order = sorted(range(len(chosen)), key=lambda index: -apb_served[index])[:args.apb_groups]
    # A moved table keeps its groups' clocks while they still reach the APB
    # registers, since a flop that changes clock changes the tree.
    if args.start:
        kept = [index for index, domain in enumerate(start_domains) if domain == "apb_clk"]
        if all(apb_served[index] > 0 for index in kept):
            apb_order = kept
    if any(apb_served[index] == 0 for index in apb_order):
        fail(f"fewer than {args.apb_groups} groups reach an APB register")

    # Groups in rows from south to north, west to east
    order = sorted(range(len(chosen)), key=lambda index: (round(chosen[index][1], 3), chosen[index][0]))
    with open(args.def_path, "rb") as def_file:
        digest = hashlib.sha256(def_file.read()).hexdigest()
    worst_control = float(np.max(np.where(control, nearest, 0)))
    worst_other = float(np.max(np.where(control, 0, nearest)))
    print(f"# Spare groups, written by scripts/spare_grid.py from {args.reference} (DEF sha256 {digest[:16]})")
    print(f"# {len(chosen)} groups for {len(points)} cells, {int(control.sum())} of them control logic within "
          f"{args.control_distance:g} um and the rest within {general:g} um, less {args.margin:g} um kept in hand")
    if args.start:
        print(f"# groups moved from the places of {args.start_name or args.start}")
    print(f"# worst distance on the reference placement: control {worst_control:.1f} um, other {worst_other:.1f} um")
    print("# group\tx_um\ty_um\tdomain\tapb_registers")
    for number, index in enumerate(order):
        domain = "apb_clk" if index in apb_order else "clk"
        print(f"{number:02d}\t{chosen[index][0]:.3f}\t{chosen[index][1]:.3f}\t{domain}\t{apb_served[index]}")


if __name__ == "__main__":
    main()
