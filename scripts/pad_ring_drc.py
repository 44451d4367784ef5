#!/usr/bin/env python3
# Design rules inside and between the pad cells.
#
# Sign-off's drc takes the kit's pad cells as black boxes, so a rule broken across two abutting
# pads, or between a pad's shapes and the chip's, is not seen there. This script cuts the pad
# ring out of the final GDS, runs the kit's KLayout rule decks on the cut (the main deck and its
# extra rules, sg13g2_maximal; density is left to sign-off, which judges the whole die), and
# judges every marker.
#
#   pad_ring_drc.py cut   GDS --out RING.gds [--top NAME] --band UM --halo UM
#   pad_ring_drc.py judge RING.gds --run-dir DIR --band UM [--rule PREFIX ...]
#
# The cut keeps the band of BAND um from the die's edge (seal ring, bond pads, pad cells,
# corners, fillers and the core margin) and HALO um more inside it, so that no rule on the band
# meets the cut's own edge. Markers that lie wholly inside the halo are counted and printed, not
# judged: the cut makes them, and sign-off's drc judges that area on the whole die. Any other
# marker fails, and so does a missing, empty or unreadable report. With --rule, only the rules
# whose names start with a given prefix are judged, and the markers of the others are counted
# and printed as not judged by that run.

import argparse
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def die_box(layout, top):
    # The die is the top cell's extent: the seal ring on the chip, the drawn outline on a test input
    box = top.dbbox()
    if box.empty():
        raise RuntimeError("the top cell is empty")
    return box


def inner_box(die, band):
    return kdb.DBox(die.left + band, die.bottom + band, die.right - band, die.top - band)


def cut(args):
    layout = kdb.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"pad_ring_drc: FAIL no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"pad_ring_drc: FAIL {len(tops)} top cells in {args.gds}; name one with --top")
            return 1
        top = tops[0]
    die = die_box(layout, top)
    reach = args.band + args.halo
    if 2 * reach >= min(die.width(), die.height()):
        print(f"pad_ring_drc: FAIL the band and halo ({reach} um) cover the whole die")
        return 1
    strips = [
        ("south", kdb.DBox(die.left, die.bottom, die.right, die.bottom + reach)),
        ("north", kdb.DBox(die.left, die.top - reach, die.right, die.top)),
        ("west", kdb.DBox(die.left, die.bottom + reach, die.left + reach, die.top - reach)),
        ("east", kdb.DBox(die.right - reach, die.bottom + reach, die.right, die.top - reach)),
    ]
    ring = layout.create_cell(top.name + "_ring")
    for name, box in strips:
        clip = layout.clip(top.cell_index(), box)
        ring.insert(kdb.CellInstArray(clip, kdb.Trans()))
        print(f"pad_ring_drc: cut {name} {box}")
    # Keep only the cut's tree
    for cell in list(layout.top_cells()):
        if cell.cell_index() != ring.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"pad_ring_drc: wrote {args.out}, top cell {ring.name}, die {die}, band {args.band} um, halo {args.halo} um")
    return 0


def marker_boxes(item):
    # Each value of a marker is a geometry in the report's text form
    boxes = []
    for value in item.iter("value"):
        text = (value.text or "").strip()
        kind, _, shape = text.partition(":")
        if kind == "polygon":
            boxes.append(kdb.DPolygon.from_s(shape).bbox())
        elif kind == "box":
            boxes.append(kdb.DBox.from_s(shape))
        elif kind == "edge-pair":
            boxes.append(kdb.DEdgePair.from_s(shape).bbox())
        elif kind == "edge":
            boxes.append(kdb.DEdge.from_s(shape).bbox())
        elif kind in ("text", "float", "int", "string"):
            continue
        else:
            raise ValueError(f"unread marker value '{text[:80]}'")
    if not boxes:
        raise ValueError("a marker with no geometry")
    return boxes


def cell_placements(root, top_name):
    # The report gives each cell's references to its parents; a marker's coordinates are its cell's
    parents = {}
    for cell in root.find("cells").findall("cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        key = f"{name}:{variant}" if variant else name
        refs = []
        references = cell.find("references")
        for ref in ([] if references is None else references.findall("ref")):
            parent = (ref.findtext("parent") or "").strip()
            trans = kdb.DCplxTrans.from_s((ref.findtext("trans") or "").strip())
            refs.append((parent, trans))
        parents[key] = refs
    known = {}

    def placements(key, depth=0):
        if key == top_name:
            return [kdb.DCplxTrans()]
        if key in known:
            return known[key]
        if key not in parents:
            raise ValueError(f"a marker in cell {key}, which the report does not list")
        if not parents[key] or depth > 64:
            raise ValueError(f"cell {key} has no path to the top cell {top_name}")
        found = []
        for parent, trans in parents[key]:
            found.extend(above * trans for above in placements(parent, depth + 1))
        known[key] = found
        return found

    return placements


def judge(args):
    layout = kdb.Layout()
    layout.read(args.ring)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"pad_ring_drc: FAIL {len(tops)} top cells in {args.ring}")
        return 1
    die = die_box(layout, tops[0])
    # The cut reaches HALO beyond the band; the die is the cut's outer extent
    core = inner_box(die, args.band)
    reports = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
    if not reports:
        print(f"pad_ring_drc: FAIL no report in {args.run_dir}")
        return 1
    decks = {os.path.basename(path).rsplit(".", 1)[0] for path in reports}
    for wanted in args.deck:
        if not any(wanted in deck for deck in decks):
            print(f"pad_ring_drc: FAIL no report of the {wanted} deck in {args.run_dir}")
            return 1
    judged = {}
    halo = {}
    other = {}
    places = {}
    for path in reports:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            print(f"pad_ring_drc: FAIL cannot read {path}: {error}")
            return 1
        items = root.find("items")
        if items is None or root.find("cells") is None:
            print(f"pad_ring_drc: FAIL {path} has no items or cells section")
            return 1
        try:
            placements = cell_placements(root, tops[0].name)
        except ValueError as error:
            print(f"pad_ring_drc: FAIL {path}: {error}")
            return 1
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip().strip("'")
            cell = (item.findtext("cell") or "").strip()
            if args.rule and not any(rule.startswith(prefix) for prefix in args.rule):
                other[rule] = other.get(rule, 0) + 1
                continue
            try:
                boxes = marker_boxes(item)
                where = placements(cell)
            except ValueError as error:
                print(f"pad_ring_drc: FAIL {path}: {error}")
                return 1
            # A marker in a cell counts once for each of the cell's places in the top cell
            for trans in where:
                placed = [trans * box for box in boxes]
                inside = all(core.contains(box.p1) and core.contains(box.p2) for box in placed)
                target = halo if inside else judged
                target[rule] = target.get(rule, 0) + 1
                if not inside:
                    centre = placed[0].center()
                    places.setdefault(rule, []).append(f"({centre.x:.3f}, {centre.y:.3f})")
        print(f"pad_ring_drc: read {os.path.basename(path)}")
    for rule in sorted(halo):
        print(f"pad_ring_drc: halo {rule}: {halo[rule]} markers wholly inside the halo, not judged")
    for rule in sorted(other):
        print(f"pad_ring_drc: other {rule}: {other[rule]} markers of a rule that this run does not judge")
    for rule in sorted(judged):
        shown = ", ".join(places[rule][:args.limit])
        more = "" if len(places[rule]) <= args.limit else f" and {len(places[rule]) - args.limit} more"
        print(f"pad_ring_drc: FAIL {rule}: {judged[rule]} markers at {shown}{more} um")
    if judged:
        print(f"pad_ring_drc: FAIL {sum(judged.values())} markers in {len(judged)} rules on the band of "
              f"{args.band} um, in {len(reports)} reports")
        return 1
    judged_rules = f", rules {' '.join(prefix + '*' for prefix in args.rule)} judged" if args.rule else ""
    print(f"pad_ring_drc: PASS no marker on the band of {args.band} um, in {len(reports)} reports "
          f"({', '.join(sorted(decks))}){judged_rules}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cut the pad ring out of a GDS, and judge the kit decks' markers on it.")
    sub = parser.add_subparsers(dest="step", required=True)
    cut_parser = sub.add_parser("cut")
    cut_parser.add_argument("gds")
    cut_parser.add_argument("--out", required=True)
    cut_parser.add_argument("--top")
    cut_parser.add_argument("--band", type=float, required=True, help="um from the die's edge that are judged")
    cut_parser.add_argument("--halo", type=float, required=True, help="um cut beyond the band")
    judge_parser = sub.add_parser("judge")
    judge_parser.add_argument("ring")
    judge_parser.add_argument("--run-dir", required=True)
    judge_parser.add_argument("--band", type=float, required=True)
    judge_parser.add_argument("--deck", action="append", default=[], help="a deck whose report must be there")
    judge_parser.add_argument("--limit", type=int, default=5, help="places printed for each rule")
    judge_parser.add_argument("--rule", action="append", default=[], help="judge only rules with this prefix")
    args = parser.parse_args()
    try:
        return cut(args) if args.step == "cut" else judge(args)
    except (RuntimeError, ValueError) as error:
        print(f"pad_ring_drc: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
