# ============================================================================
# layout_cells.py   Cells, rows and blockages of a DEF
# ============================================================================

import os
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLICE_MASTER = "spf_slice"
RAM_MASTER = "fakeram_256x128"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_lef_masters(paths):
    """Name -> (width, height, class) in microns, from the MACRO blocks."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        name = None
        size = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, size, kind = words[1], None, None
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise CheckError(f"MACRO {name} in {path} has no SIZE")
                    masters[name] = (size[0], size[1], kind or "")
                    name = None
    if not masters:
        raise CheckError("no MACRO read from the LEF files")
    return masters


def platform_lefs(platform_dir):
    lef_dir = os.path.join(platform_dir, "lef")
    paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    paths.append(os.path.join(lef_dir, f"{RAM_MASTER}.lef"))
    return paths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.placement_blockages = []
        if not os.path.exists(path):
            raise CheckError(f"missing DEF {path}")
        self._read()
        if self.units is None or self.die is None:
            raise CheckError(f"{path} has no UNITS or DIEAREA")
        if not self.components:
            raise CheckError(f"{path} has no components")
        if not self.rows:
            raise CheckError(f"{path} has no rows")

    def _read(self):
        section = None
        statement = []
        with open(self.path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                        xs, ys = points[0::2], points[1::2]
                        self.die = self._box(min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self._component(statement)
                else:
                    self._blockage(statement)
                statement = []

    def _box(self, x1, y1, x2, y2):
        scale = self.units
        return (x1 / scale, y1 / scale, x2 / scale, y2 / scale)

    def _component(self, words):
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orient = words[index + 5]
        self.components.append((name, master, location, orient))

    def _blockage(self, words):
        if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
            return
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        for start in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[start:start + 4]
            self.placement_blockages.append(self._box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def row_boxes(self):
        """Each row as a box, one row pitch high."""
        ys = sorted({float(words[4]) / self.units for words in self.rows})
        if len(ys) < 2:
            raise CheckError(f"{self.path} has fewer than two row heights")
        pitch = min(upper - lower for lower, upper in zip(ys, ys[1:]))
        boxes = []
        for words in self.rows:
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            sites, step = int(words[7]), float(words[11]) / self.units
            boxes.append((x, y, x + sites * step, y + pitch))
        return boxes

    def core(self):
        boxes = self.row_boxes()
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

def kind_of(master, masters):
    """One of macro, filler, tap or logic."""
    if master not in masters:
        raise CheckError(f"master {master} is in no LEF read")
    lef_class = masters[master][2]
    if lef_class.startswith("BLOCK") or master in (SLICE_MASTER, RAM_MASTER):
        return "macro"
    if "SPACER" in lef_class or master.startswith(("FILLER", "DECAP")):
        return "filler"
    if "WELLTAP" in lef_class or master.startswith("TAPCELL"):
        return "tap"
    return "logic"


def area_of(master, masters):
    width, height, _ = masters[master]
    return width * height


def box_of(component, masters):
    name, master, location, orient = component
    if location is None:
        raise CheckError(f"{name} is not placed")
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = location
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Rectangle areas
# ----------------------------------------------------------------------------

def clip(box, frame):
    x1, y1 = max(box[0], frame[0]), max(box[1], frame[1])
    x2, y2 = min(box[2], frame[2]), min(box[3], frame[3])
    if x2 <= x1 or y2 <= y1:
        return None
    return (x1, y1, x2, y2)


def union_area(boxes):
    """Area covered by a set of rectangles, overlaps counted once."""
    boxes = [box for box in boxes if box is not None]
    if not boxes:
        return 0.0
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

def run(main):
    """Runs a check; a fault in its inputs is a failure, never a pass."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  {error}")
        sys.exit(1)


def estimated_note(def_path):
    """The note of a folder that is no sign-off output, from its file SOURCE."""
    folder = os.path.dirname(os.path.dirname(os.path.abspath(def_path)))
    marker = os.path.join(folder, "SOURCE")
    if os.path.exists(marker):
        with open(marker) as text:
            return f"note: {def_path} is from {text.read().strip()}"
    return None
