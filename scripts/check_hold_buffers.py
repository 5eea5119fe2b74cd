#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py   Area of hold-repair buffers, per level and flat
# ============================================================================

import argparse
import re

import layout_cells as cells

# The repair names each buffer it inserts hold<N>, and the clock tree
# builder names its buffers clkbuf_*.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
TREE_NAME = re.compile(r"(^|/)clkbuf_")


def measure_level(layout, masters):
    total = 0.0
    hold = 0.0
    hold_count = 0
    tree_count = 0
    for name, master, location, orient in layout.components:
        if cells.kind_of(master, masters) != "logic":
            continue
        area = cells.area_of(master, masters)
        total += area
        if HOLD_NAME.search(name):
            hold += area
            hold_count += 1
        if TREE_NAME.search(name):
            tree_count += 1
    if total == 0.0:
        raise cells.CheckError(f"no standard cell in {layout.path}")
    # A level without a tree has not been through hold repair, and one with a
    # tree but no buffer of that name may have had them named otherwise.
    if tree_count == 0:
        raise cells.CheckError(f"no clock tree in {layout.path}, so hold repair has not run on it")
    if hold_count == 0:
        raise cells.CheckError(f"no cell named hold<N> in {layout.path}, although it holds a clock tree")
    return hold, hold_count, total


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

    top_hold, top_count, top_total = measure_level(top, masters)
    slice_hold, slice_count, slice_total = measure_level(slice_layout, masters)
    flat_hold = top_hold + placements * slice_hold
    flat_count = top_count + placements * slice_count
    flat_total = top_total + placements * slice_total

    failed = 0
    print("Cell area of standard cells without fillers and taps; hold buffers by their repair names.")
    for label, hold, count, total in (("spf_slice", slice_hold, slice_count, slice_total),
                                      ("bobolink_spf", top_hold, top_count, top_total),
                                      (f"flat, {placements} slices", flat_hold, flat_count, flat_total)):
        share = 100.0 * hold / total
        verdict = "FAIL" if share >= options.limit else "ok"
        failed += verdict == "FAIL"
        print(f"{verdict:<4}  hold {label:<16} {count:>7} buffers {hold:10.1f} of {total:11.1f} um2"
              f"  {share:6.2f}%  limit under {options.limit:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    cells.run(main)
