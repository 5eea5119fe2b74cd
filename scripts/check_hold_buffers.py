#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py   Area of hold cells, per level and flat
# ============================================================================

import argparse
import re

import layout_cells as cells

# A hold cell is one named as below by repair or the top's final stage, or any delay cell (HB*).
HOLD_NAMES = (
    ("repair",     re.compile(r"(^|/)hold\d+$")),
    ("slice pins", re.compile(r"(^|/)hold_pad\d+$")),
    ("fill",       re.compile(r"(^|/)fill_hold\d+$")),
    ("listed",     re.compile(r"(^|/)hold_eco\d+$")),
)
DELAY_MASTER = re.compile(r"^HB\d")
KINDS = [kind for kind, _ in HOLD_NAMES] + ["other delay"]

# The clock tree builder names its buffers clkbuf_*.
TREE_NAME = re.compile(r"(^|/)clkbuf_")


def hold_kind(name, master):
    for kind, pattern in HOLD_NAMES:
        if pattern.search(name):
            return kind
    if DELAY_MASTER.match(master):
        return "other delay"
    return None


def measure_level(layout, masters):
    """Hold area, hold cells by kind and standard-cell area of one level."""
    total = 0.0
    hold = 0.0
    counts = dict.fromkeys(KINDS, 0)
    tree_count = 0
    for name, master, location, orient in layout.components:
        if cells.kind_of(master, masters) != "logic":
            continue
        area = cells.area_of(master, masters)
        total += area
        kind = hold_kind(name, master)
        if kind:
            hold += area
            counts[kind] += 1
        if TREE_NAME.search(name):
            tree_count += 1
    if total == 0.0:
        raise cells.CheckError(f"no standard cell in {layout.path}")

    # A level without a tree has not been through hold repair, and one with a
    # tree but no hold cell may have had them named otherwise.
    if tree_count == 0:
        raise cells.CheckError(f"no clock tree in {layout.path}, so hold repair has not run on it")
    if sum(counts.values()) == 0:
        raise cells.CheckError(f"no hold cell in {layout.path}, although it holds a clock tree")
    return hold, counts, total


def kinds_line(label, counts):
    return f"      {label:<22} " + "  ".join(f"{kind} {counts[kind]:>6}" for kind in KINDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True, help="top-level DEF")
    parser.add_argument("--slice", required=True, help="slice DEF")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of cell area")
    options = parser.parse_args()

    masters = cells.read_lef_masters(cells.platform_lefs(options.platform) + [options.slice_lef])
    top = cells.Layout(options.top)
    slice_layout = cells.Layout(options.slice)
    for layout in (top, slice_layout):
        note = cells.estimated_note(layout.path)
        if note:
            print(note)

    placements = sum(1 for component in top.components if component[1] == cells.SLICE_MASTER)
    if placements == 0:
        raise cells.CheckError(f"no {cells.SLICE_MASTER} in {top.path}")

    top_hold, top_counts, top_total = measure_level(top, masters)
    slice_hold, slice_counts, slice_total = measure_level(slice_layout, masters)
    flat_hold = top_hold + placements * slice_hold
    flat_counts = {kind: top_counts[kind] + placements * slice_counts[kind] for kind in KINDS}
    flat_total = top_total + placements * slice_total

    failed = 0
    print("Standard-cell area without fillers and taps. Hold cells are those named hold<N>, hold_pad<N>, "
          "fill_hold<N> or hold_eco<N>, and every delay cell HB*.")
    for label, hold, counts, total in (("spf_slice", slice_hold, slice_counts, slice_total),
                                       ("bobolink_spf", top_hold, top_counts, top_total),
                                       (f"flat, {placements} slices", flat_hold, flat_counts, flat_total)):
        share = 100.0 * hold / total
        verdict = "FAIL" if share >= options.limit else "ok"
        failed += verdict == "FAIL"
        print(f"{verdict:<4}  hold {label:<16} {sum(counts.values()):>7} buffers {hold:10.1f} of {total:11.1f} um2"
              f"  {share:6.2f}%  limit under {options.limit:.1f}%")
        print(kinds_line(label, counts))
    return 1 if failed else 0


if __name__ == "__main__":
    cells.run(main)
