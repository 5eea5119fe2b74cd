# ============================================================================
# check_drc_markers.py   Sign-off DRC markers tried again on the full GDS
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the kit's deck again around sign-off's DRC markers.")
    parser.add_argument("--signoff-dir", required=True, help="sign-off folder with report.json and drc/")
    parser.add_argument("--gds", required=True, help="the full GDS that sign-off judged")
    parser.add_argument("--deck", required=True, help="the kit's KLayout deck")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the clips and their reports")
    parser.add_argument("--per-rule", type=int, default=5, help="markers tried for each failing rule")
    parser.add_argument("--margin", type=float, default=2.0, help="um of layout kept round each marker")
    parser.add_argument("--edge", type=float, default=0.5, help="um inside a clip's edge where markers count")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--set-aside", action="append", default=[],
                        help="RULE:BLOCK/CELL:LAYER/DATATYPE, markers of RULE on that cell's shapes inside "
                             "that block, which the block's own run judges; repeated")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Sign-off's failing rules and their markers
# ----------------------------------------------------------------------------

def failing_rules(report_file):
    with open(report_file) as text:
        report = json.load(text)
    drc = report["checks"].get("drc")
    if drc is None:
        sys.exit(f"FAIL  drc markers: {report_file} has no drc check")
    return sorted(item["name"][len("rule/"):] for item in drc["items"]
                  if item["name"].startswith("rule/") and item["status"] == "fail")


def markers_of(violations_file, rules):
    markers = {rule: [] for rule in rules}
    with open(violations_file) as text:
        for line in text:
            words = line.split()
            if len(words) == 5 and words[0] in markers:
                markers[words[0]].append(tuple(float(value) for value in words[1:]))
    return markers


# Markers spread over the list, so that one crowded window does not fill
# the sample
def sample(boxes, count):
    if len(boxes) <= count:
        return boxes
    step = len(boxes) / count
    return [boxes[int(index * step)] for index in range(count)]


# A marker that touches a shape of one cell inside one block is set aside.
def set_aside_rules(entries):
    rules = {}
    for entry in entries:
        rule, path, layer = entry.rsplit(":", 2)
        block, cell = path.split("/", 1)
        number, datatype = (int(value) for value in layer.split("/"))
        rules[rule] = (block, cell, number, datatype)
    return rules


def on_cell(layout, top, box, block, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return False
    shapes = top.begin_shapes_rec_touching(index, box)
    while not shapes.at_end():
        path = [layout.cell(element.cell_inst().cell_index).name for element in shapes.path()]
        if path[:1] == [block] and layout.cell(shapes.cell_index()).name == cell:
            return True
        shapes.next()
    return False


# ----------------------------------------------------------------------------
# Clips
# ----------------------------------------------------------------------------

def write_clip(layout, top, box, path):
    clip = layout.cell(layout.clip(top.cell_index(), box))
    clip.flatten(True)
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(top.name)
    for index in layout.layer_indexes():
        cell.shapes(flat.layer(layout.get_info(index))).insert(clip.shapes(index))
    flat.write(path)
    clip.delete()


def run_deck(deck, top, gds, report):
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
               "-rd", f"top_cell={top}"]
    with open(report + ".log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0 and os.path.exists(report)


# Markers of one rule in a report, as boxes in um
def report_markers(report, rule):
    with open(report) as text:
        content = text.read()
    start = content.find("<items>")
    boxes = []
    for match in re.finditer(r"<category>'?([^<']*)'?</category>.*?<value>([^<]*)</value>", content[start:], re.S):
        name = match.group(1)
        if name != rule and not name.startswith(rule + " "):
            continue
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", match.group(2).split(":", 1)[-1])]
        xs, ys = numbers[0::2], numbers[1::2]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    report_file = os.path.join(arguments.signoff_dir, "report.json")
    violations_file = os.path.join(arguments.signoff_dir, "drc", "violations.txt")
    for path in (report_file, violations_file, arguments.gds, arguments.deck):
        if not os.path.exists(path):
            sys.exit(f"FAIL  drc markers: missing input {path}")

    rules = failing_rules(report_file)
    if not rules:
        print("ok    drc markers: sign-off's drc fails no rule, nothing to try again")
        return 0
    markers = markers_of(violations_file, rules)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL  drc markers: no cell {arguments.top} in {arguments.gds}")

    # Markers set aside are all counted, and the others are sampled.
    aside = set_aside_rules(arguments.set_aside)
    status = 0
    for rule in rules:
        if rule not in aside:
            continue
        block, cell, number, datatype = aside[rule]
        rest = [marker for marker in markers[rule]
                if not on_cell(layout, top, db.DBox(*marker).enlarged(0.002, 0.002), block, cell, number, datatype)]
        print(f"note  drc marker {rule}: {len(markers[rule]) - len(rest)} of {len(markers[rule])} markers lie on "
              f"{cell} inside {block} (layer {number}/{datatype}), set aside for {block}'s own run")
        markers[rule] = rest

    os.makedirs(arguments.out, exist_ok=True)
    jobs = []
    for rule in rules:
        for index, (x0, y0, x1, y1) in enumerate(sample(markers[rule], arguments.per_rule)):
            box = db.DBox(x0 - arguments.margin, y0 - arguments.margin, x1 + arguments.margin, y1 + arguments.margin)
            name = re.sub(r"[^A-Za-z0-9.]+", "_", rule).strip("_") or "unnamed"
            gds = os.path.join(arguments.out, f"{name}_{index}.gds")
            write_clip(layout, top, box, gds)
            jobs.append((rule, (x0, y0, x1, y1), box, gds, gds[:-4] + ".lyrdb"))

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        ran = list(pool.map(lambda job: run_deck(arguments.deck, arguments.top, job[3], job[4]), jobs))

    for rule in rules:
        tried = [(job, done) for job, done in zip(jobs, ran) if job[0] == rule]
        if not tried and rule in aside:
            print(f"ok    drc marker {rule}: every marker set aside")
            continue
        if not tried:
            print(f"FAIL  drc marker {rule}: no marker of this rule in {violations_file}")
            status = 1
            continue
        found = []
        unrun = 0
        for (rule_name, marker, box, gds, report), done in tried:
            if not done:
                print(f"FAIL  drc marker {rule}: the deck did not run on {gds}, see {report}.log")
                unrun += 1
                continue
            inner = box.enlarged(-arguments.edge, -arguments.edge)
            near = db.DBox(*marker).enlarged(0.05, 0.05)
            for other in report_markers(report, rule):
                other_box = db.DBox(*other)
                if other_box.overlaps(near) and inner.contains(other_box.center()):
                    found.append(marker)
                    break
        verdict = "FAIL " if found or unrun else "ok   "
        print(f"{verdict} drc marker {rule}: {len(found)} of {len(tried) - unrun} sampled markers "
              f"({len(markers[rule])} in all) found again on the full GDS"
              + (f", first at ({found[0][0]:.3f}, {found[0][1]:.3f}) um" if found else "")
              + (f"; the deck did not run on {unrun}" if unrun else ""))
        status = status or bool(found) or bool(unrun)
    return int(status)


if __name__ == "__main__":
    sys.exit(main())
