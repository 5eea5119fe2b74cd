# ============================================================================
# stream_gds.py   Merges a routed DEF with cell layouts into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to one GDS file.")
    parser.add_argument("--top", required=True, help="top cell, the DEF's design name")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first; repeated")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell layouts; repeated")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file written")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The technology's LEF list counts from the DEF's folder, so a DEF read from
# anywhere else loses its vias with only a warning.  The list is replaced
# by the files given here, by absolute path.
def reader_options(tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config = lefdef
    return options


def lef_macros(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# ----------------------------------------------------------------------------
# Via count
# ----------------------------------------------------------------------------

ROUTE_WORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STYLE", "DO"}


# Vias that the DEF's wiring places, by name; an array (DO n BY m) counts
# each of its cuts.
def def_via_counts(def_file):
    counts = {}
    in_wiring = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_wiring = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                in_wiring = False
                continue
            if not in_wiring:
                continue
            for index in range(1, len(words)):
                name = words[index]
                if words[index - 1] != ")" or name in ROUTE_WORDS or not re.match(r"[A-Za-z_]", name):
                    continue
                count = 1
                if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                    count = int(words[index + 2]) * int(words[index + 4])
                counts[name] = counts.get(name, 0) + count
    return counts


# Via cells that the reader placed in the top cell, by via name.
def layout_via_counts(top, library_cells, suffix):
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in library_cells or not name.startswith("VIA_"):
            continue
        name = name[len("VIA_"):]
        if name.endswith(suffix):
            name = name[:-len(suffix)]
        size = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[name] = counts.get(name, 0) + size
    return counts


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# A block's GDS holds via cells of its own DEF, which can share a name with
# a via of this DEF and differ in size (VIA45_1_2_58_58 of the slice's SRAM
# grid is 96 nm tall on M4, the top's 24 nm).  A GDS read adds to the cell
# of the same name, so this DEF's cells of those names are renamed first.
def rename_clashes(layout, gds_files, library_cells, suffix):
    names = set()
    for path in gds_files:
        other = db.Layout()
        other.read(path)
        names.update(cell.name for cell in other.each_cell())
    renamed = []
    for cell in layout.each_cell():
        if cell.name in names and cell.name not in library_cells:
            renamed.append(cell.name)
            cell.name = cell.name + suffix
    print(f"stream_gds: {len(renamed)} cells of the DEF renamed, as the GDS files hold cells of those names")
    return renamed

def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(arguments.tech, arguments.lef))

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells of the LEF files take their layout from the GDS files alone.
    # A cell of the kit inside a block's GDS is taken from the first file
    # that holds it: read again, its shapes would be doubled.
    macros = lef_macros(arguments.lef)
    library_cells = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in macros and cell.name not in library_cells:
            library_cells.add(cell.name)
            cell.clear()
            cell.ghost_cell = True
    suffix = "_" + arguments.top
    rename_clashes(layout, arguments.gds, library_cells, suffix)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds_file in arguments.gds:
        layout.read(gds_file, options)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(name for name in library_cells if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"stream_gds: no layout for {name}{'' if name in missing else ' (allowed)'}")
    if missing:
        sys.exit(f"stream_gds: {len(missing)} cells have no layout")

    # A via that the reader does not know is dropped with a warning alone.
    wanted = def_via_counts(arguments.def_file)
    placed = layout_via_counts(top, library_cells, suffix)
    lost = {name: count - placed.get(name, 0) for name, count in wanted.items() if placed.get(name, 0) < count}
    print(f"stream_gds: {sum(placed.values())} of {sum(wanted.values())} vias of the DEF placed")
    if lost:
        for name, count in sorted(lost.items()):
            print(f"stream_gds: {count} vias {name} lost")
        sys.exit("stream_gds: vias of the DEF were lost; check the LEF files")

    # Only the top cell and what it uses are written.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # No time stamps, so that the same DEF streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"stream_gds: wrote {arguments.out}, {len(library_cells)} library cells")


if __name__ == "__main__":
    main()
