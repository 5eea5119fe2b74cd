#!/usr/bin/env python3
# ============================================================================
# check_slvt.py   SLVT share of cells, per level and flat
# ============================================================================

import argparse

import layout_cells as cells


def count_level(layout, masters):
    total = 0
    slvt = 0
    for name, master, location, orient in layout.components:
        if cells.kind_of(master, masters) != "logic":
            continue
        total += 1
        if master.endswith(cells.SLVT_SUFFIX):
            slvt += 1
    if total == 0:
        raise cells.CheckError(f"no standard cell in {layout.path}")
    return slvt, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True, help="top-level DEF")
    parser.add_argument("--slice", required=True, help="slice DEF")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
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

    top_slvt, top_total = count_level(top, masters)
    slice_slvt, slice_total = count_level(slice_layout, masters)
    flat_slvt = top_slvt + placements * slice_slvt
    flat_total = top_total + placements * slice_total

    failed = 0
    print("Standard cells without fillers, taps and macros; SLVT counted by master.")
    for label, slvt, total in (("spf_slice", slice_slvt, slice_total),
                               ("bobolink_spf", top_slvt, top_total),
                               (f"flat, {placements} slices", flat_slvt, flat_total)):
        share = 100.0 * slvt / total
        verdict = "FAIL" if share > options.limit else "ok"
        failed += verdict == "FAIL"
        print(f"{verdict:<4}  SLVT {label:<16} {slvt:>8} of {total:>8} cells  {share:6.2f}%  limit {options.limit:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    cells.run(main)
