"""Gaps at short edges in a GDS, by the ASAP7 rules that depend on edge length.

The kit's KLayout deck, which the sign-off command runs, writes these rules so that most gaps facing a
short edge are never measured (M1-M3 S.2 to S.5 keep only the gaps that touch no edge of the named
length; M8 and M9 S.2 the same). This script measures every gap on M1, M2, M3, M8 and M9 of the whole
die between facing edges (KLayout's projection metric, whole edges, notches included) and holds it to
the spacing that the rule text gives for the two edges' lengths:

  M1-M3  one edge over 36 nm, the other at most 36                 S.2    25 nm
         both edges 24 to 36 nm                                     S.3    27 nm
         both edges at most 24 nm                                   S.4-5  31 nm
         one edge under 24 nm, the other over 24 and at most 36     S.3    27 nm (the rules give no value;
                                                                           this takes the nearer one)
  M8-M9  one edge under 80 nm, the other 80 nm or longer            S.2    43 nm
         both edges under 80 nm                                     S.3    46 nm

Gaps between two edges of a kit cell's own layout (its M1, with no wire or via of the design on either
edge) are counted and listed apart, not judged: they are the kit's. Every other gap under its rule fails.

    python3 tools/check_short_gaps.py GDS [--top CELL] [--list N]

Exit 0 with no judged gap, 1 with any, 2 when the check cannot run (no file, no top cell, a layer with
no shapes at all).
"""

import argparse
import sys

import klayout.db as kdb

# layer: GDS layer (datatype 0, as the kit's deck reads it)
LAYERS = {
    "M1": 19,
    "M2": 20,
    "M3": 30,
    "M8": 80,
    "M9": 90,
}

# Layers that the kit's cells draw on; gaps wholly inside their layout are the kit's
CELL_LAYERS = {"M1", "M2", "M3"}


def low_rule(a, b):
    """(rule, spacing in nm) for two edge lengths in nm on M1-M3, or None for two long edges."""
    short_a, short_b = a <= 24, b <= 24
    long_a, long_b = a > 36, b > 36
    if long_a and long_b:
        return None
    if long_a or long_b:
        return "S.2", 25
    if short_a and short_b:
        return "S.4-5", 31
    return "S.3", 27


def high_rule(a, b):
    """(rule, spacing in nm) for two edge lengths in nm on M8 and M9, or None for two long edges."""
    short_a, short_b = a < 80, b < 80
    if short_a and short_b:
        return "S.3", 46
    if short_a or short_b:
        return "S.2", 43
    return None


def is_kit_cell(cell, device_layers):
    """A cell that draws device layers itself is a standard cell of the kit; via cells and the top draw none."""
    return any(not cell.shapes(index).is_empty() for index in device_layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the file's only top cell)")
    parser.add_argument("--list", type=int, default=20, help="places to print for each rule (default 20)")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"ERROR cannot read {args.gds}: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"ERROR no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"ERROR {len(tops)} top cells in {args.gds}: name one with --top")
            return 2
        top = tops[0]
    dbu_nm = layout.dbu * 1000.0

    device_layers = [layout.find_layer(number, 0) for number in (1, 7, 11)]
    device_layers = [index for index in device_layers if index is not None]
    kit_cells = {cell.cell_index() for cell in layout.each_cell() if is_kit_cell(cell, device_layers)}
    print(f"{args.gds}: top {top.name}, {len(kit_cells)} kit cells with device layers, dbu {dbu_nm:g} nm")

    judged_total = 0
    kit_total = 0
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"ERROR no shapes on {name} ({number}/0)")
            return 2
        metal = kdb.Region(top.begin_shapes_rec(index))
        if metal.is_empty():
            print(f"ERROR no shapes on {name} ({number}/0)")
            return 2
        metal.merge()
        rule_of = low_rule if name in CELL_LAYERS else high_rule
        reach = 31 if name in CELL_LAYERS else 46
        pairs = metal.space_check(int(round(reach / dbu_nm)), True, kdb.Metrics.Projection)
        measured = pairs.count()
        # only gaps with an edge of at most 36 nm (M1-M3) or under 80 nm (M8, M9) have a rule here
        longest = int(36 / dbu_nm) + 1 if name in CELL_LAYERS else int(round(80 / dbu_nm))
        pairs = pairs.with_length(0, longest, False)

        own_edges = set()
        if name in CELL_LAYERS:
            own = metal
            if kit_cells:
                iterator = top.begin_shapes_rec(index)
                iterator.unselect_all_cells()
                iterator.select_cells(sorted(kit_cells))
                own = metal - kdb.Region(iterator)
            candidates = kdb.Edges()
            for pair in pairs.each():
                candidates.insert(pair.first)
                candidates.insert(pair.second)
            own_edges = {(edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y)
                         for edge in candidates.interacting(own).each()}

        def is_own(edge):
            if name not in CELL_LAYERS:
                return True
            return (edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y) in own_edges or \
                (edge.p2.x, edge.p2.y, edge.p1.x, edge.p1.y) in own_edges

        judged = {}
        kit = {}
        for pair in pairs.each():
            a = pair.first.length() * dbu_nm
            b = pair.second.length() * dbu_nm
            rule = rule_of(a, b)
            if rule is None:
                continue
            gap = pair.distance() * dbu_nm
            if gap >= rule[1] - 1e-6:
                continue
            key = f"{name}.{rule[0]}"
            target = judged if (is_own(pair.first) or is_own(pair.second)) else kit
            target.setdefault(key, []).append((gap, rule[1], a, b, pair.bbox().center()))

        for key in sorted(set(judged) | set(kit)):
            for label, found in (("FAIL", judged.get(key, [])), ("kit", kit.get(key, []))):
                if not found:
                    continue
                print(f"{label} {key}: {len(found)} gaps" + (" inside the kit's cells, not judged" if label == "kit" else ""))
                if label == "FAIL":
                    for gap, spacing, a, b, centre in sorted(found, key=lambda item: item[0])[:args.list]:
                        print(f"     {gap:.1f} nm < {spacing} nm between edges of {a:.1f} and {b:.1f} nm"
                              f" at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")
        count = sum(len(found) for found in judged.values())
        print(f"{name}: {metal.count()} merged shapes, {measured} gaps under {reach} nm measured,"
              f" {count} under their rule, {sum(len(found) for found in kit.values())} inside the kit's cells")
        judged_total += count
        kit_total += sum(len(found) for found in kit.values())

    verdict = "PASS" if judged_total == 0 else "FAIL"
    print(f"{verdict} short-edge gaps: {judged_total} under their rule, {kit_total} inside the kit's cells (not judged)")
    return 0 if judged_total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
