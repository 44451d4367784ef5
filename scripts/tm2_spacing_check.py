#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Check TM2.bR on a GDS: lines wider than WIDTH that run "
                                     "beside another for over RUN keep at least SPACE from it.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    parser.add_argument("--inductor", default="27/0", help="inductor marker, whose lines the rule leaves out")
    parser.add_argument("--width", type=float, default=5.0, help="um")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--run", type=float, default=50.0, help="um")
    parser.add_argument("--limit", type=int, default=100, help="violations printed")
    args = parser.parse_args()

    # Read the layout
    print(f"tm2_spacing: reading {args.gds}", flush=True)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"tm2_spacing: FAIL cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"tm2_spacing: FAIL no cell {args.top}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"tm2_spacing: FAIL {len(tops)} top cells, name one with --top")
            return 1
        top = tops[0]
    dbu = layout.dbu

    # Collect TopMetal2, without the lines under an inductor marker
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"tm2_spacing: FAIL no TopMetal2 ({args.layer}) in {args.gds}")
        return 1
    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    layer, datatype = (int(part) for part in args.inductor.split("/"))
    marker_index = layout.find_layer(layer, datatype)
    if marker_index is not None:
        metal -= kdb.Region(top.begin_shapes_rec(marker_index))
    if metal.is_empty():
        print(f"tm2_spacing: FAIL TopMetal2 of {top.name} is empty")
        return 1

    # Keep the parts wider than the width: an opening by half the width removes a line of exactly that width
    half = int(round(args.width / 2.0 / dbu))
    wide = metal.sized(-half).sized(half)
    print(f"tm2_spacing: {top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} with parts wider than "
          f"{args.width:g} um", flush=True)

    # Find facing edges closer than the space over a run longer than the limit
    space = int(round(args.space / dbu))
    run = int(round(args.run / dbu))
    # Shielding is off, because each wide edge lies on a TopMetal2 edge, which would shield it. A pair of
    # wide lines is then found from both sides, and reported once.
    pairs = metal.separation_check(wide, space, metrics=kdb.Metrics.Projection, min_projection=run + 1,
                                   shielded=False)
    violations = {}
    for pair in pairs.each():
        violations.setdefault(pair.bbox().to_s(), pair)
    for count, pair in enumerate(violations.values()):
        if count >= args.limit:
            break
        box = pair.bbox()
        gap = pair.distance() * dbu
        length = max(pair.first.length(), pair.second.length()) * dbu
        print(f"tm2_spacing: FAIL gap {gap:.3f} um beside a wide line over {length:.1f} um, "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if violations:
        print(f"tm2_spacing: FAIL {len(violations)} violations of {args.space:g} um beside lines wider than "
              f"{args.width:g} um running over {args.run:g} um")
        return 1
    print("tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
