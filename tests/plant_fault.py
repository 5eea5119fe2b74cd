#!/usr/bin/env python3
# ============================================================================
# plant_fault.py   Doctored copies of sign-off outputs for the checks
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_cells as cells  # noqa: E402
import check_hold_buffers as hold_check  # noqa: E402

# Kind, name prefix and master of each planted hold pad
HOLD_PADS = (
    ("slice pins",  "hold_pad",    "BUFx2_ASAP7_75t_R"),
    ("fill",        "fill_hold",   "HB3xp67_ASAP7_75t_R"),
    ("listed",      "hold_eco",    "HB2xp67_ASAP7_75t_R"),
    ("other delay", "delay_cell",  "HB1xp67_ASAP7_75t_L"),
)

# ----------------------------------------------------------------------------
# Sign-off folder with links to the untouched files
# ----------------------------------------------------------------------------

def link_folder(source, target):
    """Mirrors layout/ and parasitics/ of a sign-off folder as links."""
    for part in ("layout", "parasitics"):
        os.makedirs(os.path.join(target, part), exist_ok=True)
        source_part = os.path.join(source, part)
        if not os.path.isdir(source_part):
            raise cells.CheckError(f"missing {source_part}")
        for name in os.listdir(source_part):
            link = os.path.join(target, part, name)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(os.path.join(source_part, name)), link)
    marker = os.path.join(source, "SOURCE")
    if os.path.exists(marker):
        with open(marker) as text, open(os.path.join(target, "SOURCE"), "w") as copy:
            copy.write(text.read())


def replace_link(path):
    if os.path.islink(path):
        os.remove(path)


# ----------------------------------------------------------------------------
# SPEF: one net made heavy
# ----------------------------------------------------------------------------

def read_nets(spef_path):
    """Name map and, per net, its text span, driver and loads."""
    with open(spef_path) as spef:
        lines = spef.readlines()
    name_map = {}
    nets = []
    index = 0
    section = None
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] == "*NAME_MAP":
            section = "map"
        elif words and words[0] in ("*PORTS", "*D_NET"):
            section = None
        if section == "map" and len(words) == 2 and words[0].startswith("*"):
            name_map[words[0]] = words[1]
        if words and words[0] == "*D_NET":
            start = index
            driver = None
            loads = []
            while not lines[index].startswith("*END"):
                connection = lines[index].split()
                if connection and connection[0] in ("*I", "*P") and len(connection) > 2:
                    if connection[2] == "O":
                        driver = connection[1]
                    elif connection[2] == "I":
                        loads.append(connection[1])
                index += 1
            nets.append((start, index, driver, loads))
        index += 1
    return lines, name_map, nets


def unmap(pin, name_map):
    """Instance and pin of a SPEF pin, with the SPEF escapes taken off."""
    instance, _, port = pin.rpartition(":")
    return re.sub(r"\\(.)", r"\1", name_map.get(instance, instance)), port


def plant_heavy_net(spef_path, out_path, kind, factor):
    lines, name_map, nets = read_nets(spef_path)
    chosen = None
    for start, end, driver, loads in nets:
        if driver is None or ":" not in driver:
            continue
        instance, port = unmap(driver, name_map)
        load_pins = [unmap(load, name_map) for load in loads if ":" in load]
        if kind == "data" and port == "QN" and len(load_pins) >= 2:
            mentions = [f"{instance}/QN"]
        elif kind == "clock" and port == "Y" and sum(1 for _, pin in load_pins if pin == "CLK") >= 4:
            mentions = [f"{name}/CLK" for name, pin in load_pins if pin == "CLK"]
        else:
            continue
        if chosen is None or len(load_pins) > chosen[3]:
            chosen = (start, end, mentions, len(load_pins))
    if chosen is None:
        raise cells.CheckError(f"no {kind} net to plant in {spef_path}")
    start, end, mentions, _ = chosen

    # Every ground capacitance of the net is scaled, and its total with it.
    section = None
    for index in range(start, end):
        words = lines[index].split()
        if words[0] == "*D_NET":
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) * factor:g}\n"
        elif words[0].startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) == 3:
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) * factor:g}\n"
    replace_link(out_path)
    with open(out_path, "w") as spef:
        spef.writelines(lines)
    return mentions


# ----------------------------------------------------------------------------
# DEF: components added or changed
# ----------------------------------------------------------------------------

def rewrite_components(def_path, out_path, change):
    """Passes every component statement through change(), which returns the
    statements to write in its place, and fixes the count."""
    with open(def_path) as text:
        lines = text.readlines()
    begin = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    statements = []
    current = []
    for line in lines[begin + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    written = []
    for statement in statements:
        written.extend(change(statement))
    written.extend(change(None))
    replace_link(out_path)
    with open(out_path, "w") as out:
        out.writelines(lines[:begin])
        out.write(f"COMPONENTS {len(written)} ;\n")
        out.writelines(written)
        out.writelines(lines[end:])


def plant_slvt(def_path, out_path, masters):
    """Every cell that has an SLVT twin takes it."""
    def change(statement):
        if statement is None:
            return []
        words = statement.split()
        master = words[2]
        twin = re.sub(r"_ASAP7_75t_[RL]$", cells.SLVT_SUFFIX, master)
        if twin != master and twin in masters:
            return [statement.replace(f" {master} ", f" {twin} ", 1)]
        return [statement]
    rewrite_components(def_path, out_path, change)


def plant_cells(def_path, out_path, masters, prefix, master, share):
    """Adds cells named prefix<N> whose area is the given share of the
    level's standard-cell area, or of its core where share is 'core'."""
    layout = cells.Layout(def_path)
    if share == "core":
        x1, y1, x2, y2 = layout.core()
        target = (x2 - x1) * (y2 - y1)
    else:
        logic = sum(cells.area_of(component[1], masters) for component in layout.components
                    if cells.kind_of(component[1], masters) == "logic")
        target = logic * float(share)
    count = math.ceil(target / cells.area_of(master, masters))
    x, y = (int(value * layout.units) for value in layout.core()[:2])

    def change(statement):
        if statement is not None:
            return [statement]
        return [f"    - {prefix}{900000 + index} {master} + PLACED ( {x} {y} ) N ;\n" for index in range(count)]
    rewrite_components(def_path, out_path, change)
    return count


def plant_hold_pads(def_path, out_path, masters, limit):
    """Adds the final stage's pads and delay cells under another name, one
    cell at a time to the kind that has the least area, until the level is
    over the limit. Every kind must be needed for that, or nothing is
    written. Returns the level's hold cells by kind."""
    layout = cells.Layout(def_path)
    hold, counts, total = hold_check.measure_level(layout, masters)
    limit = limit / 100.0
    if hold >= limit * total:
        raise cells.CheckError(f"{def_path} is at the hold limit before the pads")

    # The pads go a hundredth of a percent past the limit, so that the
    # report's two decimals show the share over it.
    target = limit + 0.0001
    added = {kind: [] for kind, _, _ in HOLD_PADS}
    areas = dict.fromkeys(added, 0.0)
    while hold + sum(areas.values()) < target * (total + sum(areas.values())):
        kind, prefix, master = min(HOLD_PADS, key=lambda pad: areas[pad[0]])
        added[kind].append((f"{prefix}{900000 + len(added[kind])}", master))
        areas[kind] += cells.area_of(master, masters)
    planted = total + sum(areas.values())
    for kind, area in areas.items():
        if hold + sum(areas.values()) - area >= limit * planted:
            raise cells.CheckError(f"{def_path} reaches the hold limit without the {kind} pads")

    x, y = (int(value * layout.units) for value in layout.core()[:2])

    def change(statement):
        if statement is not None:
            return [statement]
        return [f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n"
                for pads in added.values() for name, master in pads]
    rewrite_components(def_path, out_path, change)
    for kind, pads in added.items():
        counts[kind] += len(pads)
    return counts


def drop_hold_cells(def_path, out_path):
    """Takes every hold cell out of a level."""
    def change(statement):
        if statement is None:
            return []
        words = statement.split()
        return [] if hold_check.hold_kind(words[1], words[2]) else [statement]
    rewrite_components(def_path, out_path, change)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["data-net", "clock-net", "slvt", "utilization", "hold", "hold-pads",
                                          "no-hold"])
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--slice", required=True, help="sign-off folder of the slice")
    parser.add_argument("--out", required=True, help="folder for the doctored copies")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--limit", type=float, help="hold limit, percent of cell area")
    options = parser.parse_args()

    top_out = os.path.join(options.out, "bobolink_spf")
    slice_out = os.path.join(options.out, "spf_slice")
    link_folder(options.top, top_out)
    link_folder(options.slice, slice_out)
    masters = cells.read_lef_masters(cells.platform_lefs(options.platform) + [options.slice_lef])
    slice_def = os.path.join(options.slice, "layout", "final.def")
    top_def = os.path.join(options.top, "layout", "final.def")

    mentions = []
    if options.fault in ("data-net", "clock-net"):
        name = f"{options.corner}.spef"
        mentions = plant_heavy_net(os.path.join(options.slice, "parasitics", name),
                                   os.path.join(slice_out, "parasitics", name),
                                   options.fault.split("-")[0], 2000.0)
    elif options.fault == "slvt":
        out_def = os.path.join(slice_out, "layout", "final.def")
        plant_slvt(slice_def, out_def, masters)
        planted = cells.Layout(out_def)
        logic = [component[1] for component in planted.components
                 if cells.kind_of(component[1], masters) == "logic"]
        slvt = sum(1 for master in logic if master.endswith(cells.SLVT_SUFFIX))
        mentions = [f"FAIL  SLVT {'spf_slice':<16} {slvt:>8} of {len(logic):>8} cells"]
    elif options.fault == "utilization":
        plant_cells(slice_def, os.path.join(slice_out, "layout", "final.def"), masters,
                    "planted", "BUFx24_ASAP7_75t_R", "core")
        mentions = ["FAIL  utilization spf_slice"]
    elif options.fault == "hold":
        # The slice is doctored, and the failing line must carry the planted
        # count, so that a level that fails already cannot pass the test.
        _, counts, _ = hold_check.measure_level(cells.Layout(slice_def), masters)
        added = plant_cells(slice_def, os.path.join(slice_out, "layout", "final.def"), masters,
                            "hold", "BUFx2_ASAP7_75t_R", "0.10")
        mentions = [f"FAIL  hold {'spf_slice':<16} {sum(counts.values()) + added:>7} buffers"]
    elif options.fault == "hold-pads":
        if options.limit is None:
            raise cells.CheckError("hold-pads needs --limit")
        counts = plant_hold_pads(slice_def, os.path.join(slice_out, "layout", "final.def"), masters,
                                 options.limit)
        mentions = [hold_check.kinds_line("spf_slice", counts)]
    else:
        drop_hold_cells(slice_def, os.path.join(slice_out, "layout", "final.def"))
        mentions = [f"FAIL  no hold cell in {os.path.join(slice_out, 'layout', 'final.def')}"]

    with open(os.path.join(options.out, "mentions.txt"), "w") as text:
        text.write("\n".join(mentions) + "\n")
    print(f"planted {options.fault} in {options.out}, {len(mentions)} names to look for")
    return 0


if __name__ == "__main__":
    cells.run(main)
