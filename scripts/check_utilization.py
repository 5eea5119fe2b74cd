#!/usr/bin/env python3
# ============================================================================
# check_utilization.py   Slice utilization and the top's inside the L
# ============================================================================

import argparse
import re

import layout_cells as cells


def placed_area(layout, masters):
    """Standard cells and taps; fillers and macros are left out."""
    area = 0.0
    for name, master, location, orient in layout.components:
        if cells.kind_of(master, masters) in ("logic", "tap"):
            area += cells.area_of(master, masters)
    if area == 0.0:
        raise cells.CheckError(f"no standard cell in {layout.path}")
    return area


def macro_boxes(layout, masters, master_name):
    return [cells.box_of(component, masters) for component in layout.components if component[1] == master_name]


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def flow_setting(setup_path, name):
    with open(setup_path) as setup:
        found = re.search(rf"^set\s+{name}\s+([0-9.]+)", setup.read(), re.MULTILINE)
    if not found:
        raise cells.CheckError(f"no {name} in {setup_path}")
    return float(found.group(1))


def row_pitch(layout):
    box = layout.row_boxes()[0]
    return box[3] - box[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True, help="top-level DEF")
    parser.add_argument("--slice", required=True, help="slice DEF")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-setup", required=True, help="top-level flow settings, for the macro halo")
    parser.add_argument("--slice-setup", required=True, help="slice flow settings, for the core margin")
    parser.add_argument("--limit", type=float, required=True, help="slice utilization, percent")
    options = parser.parse_args()

    masters = cells.read_lef_masters(cells.platform_lefs(options.platform) + [options.slice_lef])
    top = cells.Layout(options.top)
    slice_layout = cells.Layout(options.slice)
    for layout in (top, slice_layout):
        note = cells.estimated_note(layout.path)
        if note:
            print(note)

    # Slice: standard cells over the core less the SRAMs. The core is the die
    # less the floorplan's margin, because the rows stop short of the SRAMs.
    margin = flow_setting(options.slice_setup, "core_margin")
    x1, y1, x2, y2 = slice_layout.die
    core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)
    rams = macro_boxes(slice_layout, masters, cells.RAM_MASTER)
    if not rams:
        raise cells.CheckError(f"no {cells.RAM_MASTER} in {slice_layout.path}")
    ram_area = cells.union_area([cells.clip(box, core) for box in rams])
    slice_cells = placed_area(slice_layout, masters)
    available = box_area(core) - ram_area
    slice_share = 100.0 * slice_cells / available
    with_rams = 100.0 * (slice_cells + ram_area) / box_area(core)

    verdict = "FAIL" if slice_share > options.limit else "ok"
    print(f"{verdict:<4}  utilization spf_slice     {slice_cells:10.1f} um2 of {available:10.1f} um2"
          f"  {slice_share:6.2f}%  limit {options.limit:.1f}%")
    print(f"      core {box_area(core):.1f} um2 less {len(rams)} SRAMs of {ram_area:.1f} um2;"
          f" cells and SRAMs together fill {with_rams:.2f}% of the core")

    # Top: standard cells over the L less the slices and their halos. The
    # core keeps one row from the bottom and top edges of the die.
    pitch = row_pitch(top)
    x1, y1, x2, y2 = top.die
    core = (x1, y1 + pitch, x2, y2 - pitch)
    notch = [cells.clip(box, core) for box in top.placement_blockages]
    notch = [box for box in notch if box is not None]
    if not notch:
        raise cells.CheckError(f"no hard placement blockage, so no notch, in {top.path}")
    halo = flow_setting(options.top_setup, "macro_halo")
    slices = macro_boxes(top, masters, cells.SLICE_MASTER)
    if not slices:
        raise cells.CheckError(f"no {cells.SLICE_MASTER} in {top.path}")
    kept = [cells.clip((x1 - halo, y1 - halo, x2 + halo, y2 + halo), core) for x1, y1, x2, y2 in slices]
    l_area = box_area(core) - cells.union_area(notch)
    available = box_area(core) - cells.union_area(notch + kept)
    top_cells = placed_area(top, masters)
    top_share = 100.0 * top_cells / available

    print(f"info  utilization bobolink_spf  {top_cells:10.1f} um2 of {available:10.1f} um2"
          f"  {top_share:6.2f}%  no limit, reported only")
    print(f"      L-shaped core {l_area:.1f} um2 less {len(slices)} slices with a {halo:g} um halo")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    cells.run(main)
