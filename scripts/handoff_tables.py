#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py   Hand-off tables from one run's reports
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

import layout_cells as cells

INSTANCES = [f"u_slice{index}" for index in range(8)]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SRAM_COUNT = 8

# Port groups of the slice, in the order of the tables
PORT_GROUPS = ["lk_", "rs_", "dt_", "ev_", "ra_", "fl_", "link_up", "scan_", "rst_n"]
UNBUDGETED_PORTS = {"clk", "scan_en"}

# Hold cells of the top: repair's hold<N> and the final stage's pads.
HOLD_NAME = re.compile(r"^(hold|hold_pad|fill_hold|hold_eco)\d+$")


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing input")
    with open(path) as text:
        content = text.read()
    if not content:
        raise InputError(f"{path}: empty")
    if not content.endswith("\n"):
        raise InputError(f"{path}: ends inside a line, so it was cut short")
    return content.splitlines()


def unparsed(path, number, line):
    return InputError(f"{path} line {number}: unparsed line {line.strip()[:100]!r}")


def literal(text):
    return f"``{text}``"


def ps(value):
    return f"{value:.1f}"


# ============================================================================
# Tables
# ============================================================================

def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'=' * len(heading)}"


def source_line(paths):
    return paragraph("Source: " + ", ".join(literal(path) for path in paths) + ".")


# ============================================================================
# Slice port budgets, from the sign-off run's effective constraints
# ============================================================================

SDC_KNOWN = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
             "set_false_path", "set_case_analysis", "set_timing_derate"}
SDC_DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                       r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
SDC_DRIVER = re.compile(r"set_driving_cell .* \[get_ports \{(\S+)\}\]$")
SDC_LOAD = re.compile(r"set_load .* \[get_ports \{(\S+)\}\]$")
SDC_MAX_DELAY = re.compile(r"set_max_delay (?:-ignore_clock_latency )?-from \[get_ports \{(\S+)\}\]"
                           r"(?: -to \[list ((?:\[get_ports \{\S+\}\] ?)+)\])? (\S+)$")


def sdc_statements(path):
    """Statements with their first line number, continuations joined."""
    statement, start = "", 0
    for number, line in enumerate(read_lines(path), 1):
        if not statement:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            statement += line[:-1].strip() + " "
            continue
        yield start, (statement + line.strip()).replace("] ]", "]]")
        statement = ""
    if statement:
        raise InputError(f"{path}: ends inside a continued statement")


def port_group(name, path):
    root = name.split("[")[0]
    for group in PORT_GROUPS:
        if root == group or (group.endswith("_") and root.startswith(group)):
            return group
    raise InputError(f"{path}: port {name} belongs to no port group of the tables")


def read_budgets(path):
    ports = {"input": set(), "output": set()}
    delays = {}
    references = set()
    max_delays = []
    for number, statement in sdc_statements(path):
        command = statement.split()[0]
        if command in SDC_KNOWN:
            continue
        match = SDC_DELAY.match(statement)
        if match:
            direction, value, clock, bound, reference, port = match.groups()
            delays[(port, direction, bound)] = float(value) * 1000.0
            if reference:
                references.add(reference)
            continue
        match = SDC_DRIVER.match(statement)
        if match:
            ports["input"].add(match.group(1))
            continue
        match = SDC_LOAD.match(statement)
        if match:
            ports["output"].add(match.group(1))
            continue
        match = SDC_MAX_DELAY.match(statement)
        if match:
            source, targets, value = match.groups()
            max_delays.append((source, "outputs" if targets else None, float(value) * 1000.0))
            continue
        raise unparsed(path, number, statement)
    if not ports["input"] or not ports["output"] or not delays:
        raise InputError(f"{path}: no ports or no port delays")
    return ports, delays, references, max_delays


def budget_cells(ports, delays, path):
    """Per group and direction: port count and the text of its budget."""
    table = {}
    for direction in ("input", "output"):
        for port in sorted(ports[direction] - UNBUDGETED_PORTS):
            group = port_group(port, path)
            entry = table.setdefault((group, direction), {"count": 0, "max": set(), "min": set()})
            entry["count"] += 1
            for bound in ("max", "min"):
                value = delays.get((port, direction, bound))
                entry[bound].add("none" if value is None else ps(value))
    return table


def budget_text(entry):
    if entry is None:
        return "n/a"
    text = " or ".join(sorted(entry["max"]))
    if entry["min"] != {"0.0"}:
        text += f" (min {' or '.join(sorted(entry['min']))})"
    return text


def slice_budgets(signoff_dir):
    sources, cells_by_mode, max_delays_by_mode, references = [], {}, {}, {}
    inputs = None
    for mode in MODES:
        readings = []
        for corner in ("SS", "TT", "FF"):
            path = os.path.join(signoff_dir, "timing", mode, corner, "effective.sdc")
            ports, delays, mode_references, max_delays = read_budgets(path)
            readings.append((path, budget_cells(ports, delays, path), max_delays))
            references.setdefault(corner, set()).update(mode_references)
            if inputs is None:
                inputs = ports["input"]
        first_path, first_cells, first_max = readings[0]
        for path, table, max_delays in readings[1:]:
            if table != first_cells or max_delays != first_max:
                raise InputError(f"{path}: port budgets differ from those of {first_path}")
        sources.append(first_path)
        cells_by_mode[mode] = first_cells
        max_delays_by_mode[mode] = first_max

    # The reset pin has no port delay, only a maximum delay from it.
    for mode in MODES:
        for source, targets, value in max_delays_by_mode[mode]:
            if source == "rst_n" and targets is None:
                cells_by_mode[mode][("rst_n", "input")]["max"] = {f"{ps(value)} (max delay)"}
                cells_by_mode[mode][("rst_n", "input")]["min"] = {"0.0"}

    header = ["Ports", "Inputs", "Outputs", "Func input", "Func output", "Shift input", "Shift output"]
    rows = []
    for group in PORT_GROUPS:
        counts = [max(cells_by_mode[mode].get((group, direction), {"count": 0})["count"] for mode in MODES)
                  for direction in ("input", "output")]
        if counts == [0, 0]:
            raise InputError(f"{sources[0]}: no port of group {group}")
        row = [literal(group + ("*" if group.endswith("_") else "")), counts[0], counts[1]]
        for mode in MODES:
            for direction in ("input", "output"):
                row.append(budget_text(cells_by_mode[mode].get((group, direction))))
        rows.append(row)

    bounds = []
    for mode in MODES:
        for source, targets, value in max_delays_by_mode[mode]:
            if targets:
                bounds.append(f"{ps(value)} ps from {literal(source)} to the outputs in {mode} mode")
    for corner, pins in references.items():
        if len(pins) != 1:
            raise InputError(f"{signoff_dir}: {len(pins)} reference pins of the port delays at {corner}, not one")
    reference = ", ".join(f"{literal(next(iter(pins)))} at {corner}" for corner, pins in references.items())
    bound_text = (" The reset pin has a maximum delay in place of a port delay, and paths from it are "
                  "further bounded by " + ", and ".join(bounds) + ".") if bounds else ""

    text = [section(2, "Slice port budgets"),
            "",
            paragraph("One slice netlist and one budget serve all eight placements. The budget of "
                      "a port is its maximum input or output delay, the share of the period that "
                      "the top's side of the path may take. Budgets count from the clock arrival at "
                      "the register clock pin nearest the mean arrival of each corner (" + reference +
                      "). Minimum delays are 0 ps where no other figure is given." + bound_text +
                      " The budgets are listed in the following table (ps, port counts in bits)."),
            "",
            simple_table(header, rows),
            "",
            paragraph(source_line(sources) + " The TT and FF constraints of each mode give the same budgets."),
            ""]
    return "\n".join(text), inputs


# ============================================================================
# Top-side slack at each placement, from the slice-ports reports
# ============================================================================

PORTS_HEADER = re.compile(r"^instance\s+group\s+dir\s+pins\s+setup_ps\s+hold_ps$")
PORTS_ROW = re.compile(r"^(u_slice\d+)\s+(\S+)\s+(in|out)\s+(\d+)\s+(-?\d+\.\d|untimed)\s+(-?\d+\.\d|untimed)$")


def read_slice_ports(path):
    lines = read_lines(path)
    if not PORTS_HEADER.match(lines[0]):
        raise unparsed(path, 1, lines[0])
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        match = PORTS_ROW.match(line)
        if not match:
            raise unparsed(path, number, line)
        instance, group, direction, pins, setup, hold = match.groups()
        values = [None if value == "untimed" else float(value) for value in (setup, hold)]
        rows.setdefault(instance, []).append((group, direction, int(pins), values[0], values[1]))
    if sorted(rows) != INSTANCES:
        raise InputError(f"{path}: instances {', '.join(sorted(rows))}, not u_slice0 to u_slice7")
    expected = [row[:3] for row in rows[INSTANCES[0]]]
    for instance in INSTANCES[1:]:
        if [row[:3] for row in rows[instance]] != expected:
            raise InputError(f"{path}: pin groups of {instance} differ from those of {INSTANCES[0]}")
    return rows


def worst_of(rows, direction, side):
    """(slack or None for untimed, group) of the worst group."""
    column = 3 if side == "setup" else 4
    chosen = [row for row in rows if row[1] == direction]
    if not chosen:
        return None
    untimed = [row for row in chosen if row[column] is None]
    if untimed:
        return (None, untimed[0][0])
    row = min(chosen, key=lambda row: row[column])
    return (row[column], row[0])


def worst_text(worst):
    if worst is None:
        return "n/a"
    slack, group = worst
    return f"{'untimed' if slack is None else ps(slack)} ({literal(group)})"


def top_slack(ports_dir):
    reports = {corner: read_slice_ports(os.path.join(ports_dir, f"slice_ports_{corner.lower()}.rpt"))
               for corner in CORNERS}
    text = [section(3, "Top-side slack at each placement"),
            "",
            paragraph("The routed top is timed with the slice's timing view, one corner loaded, on the "
                      "router's extraction. The worst slack of the top's paths into and out of each "
                      "placement is given below with its pin group, where a negative figure is a "
                      "placement that the one budget does not cover.")]
    worst = {}
    for corner in CORNERS:
        rows = []
        for instance in INSTANCES:
            row = [instance]
            for side in ("setup", "hold"):
                for direction in ("in", "out"):
                    figure = worst_of(reports[corner][instance], direction, side)
                    worst[(instance, corner, side, direction)] = figure
                    row.append(worst_text(figure))
            rows.append(row)
        path = os.path.join(ports_dir, f"slice_ports_{corner.lower()}.rpt")
        text += ["",
                 f"The figures at {corner} are listed in the following table (ps).",
                 "",
                 simple_table(["Instance", f"Setup in, {corner}", f"Setup out, {corner}",
                               f"Hold in, {corner}", f"Hold out, {corner}"], rows),
                 "",
                 source_line([path])]
    text.append("")
    return "\n".join(text), worst, [os.path.join(ports_dir, f"slice_ports_{c.lower()}.rpt") for c in CORNERS]


# ============================================================================
# Clock at each placement, from the flat clock reports
# ============================================================================

TIMING_INPUT = re.compile(r"^(top|slice):\s+(\S+), (\S+)$")


def check_levels(path, inputs, slice_dir, top_def):
    """The flat session must have read the sign-off folders of the tables."""
    expected = {"slice": slice_dir, "top": os.path.dirname(os.path.dirname(top_def))}
    for level, folder in expected.items():
        if level not in inputs:
            raise InputError(f"{path}: no {level} netlist line")
        read = os.path.dirname(os.path.dirname(inputs[level][0]))
        if os.path.realpath(read) != os.path.realpath(folder):
            raise InputError(f"{path}: the flat session read {read}, not {folder}")


CLOCK_FIRST = re.compile(r"^corner (\w+), insertion (-?\d+\.\d) ps \((\S+)\), skew (-?\d+\.\d) ps \(earliest (\S+)\)$")
CLOCK_HEADER = "instance pin_ps flops mean_ps min_ps max_ps SRAM banks 0 to 7 (ps)"
CLOCK_TOP = re.compile(r"^top\s+-\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$")
CLOCK_SLICE = re.compile(r"^(u_slice\d+)\s+(-?\d+\.\d)\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)"
                         r"((?:\s+-?\d+\.\d)*)$")
CLOCK_SINK = re.compile(r"^\s*(-?\d+\.\d)  (\S+/(?:CLK|clk))$")


def mean(values):
    return sum(values) / len(values)


def read_flat_clock(path, corner):
    lines = read_lines(path)
    match = CLOCK_FIRST.match(lines[0])
    if not match:
        raise unparsed(path, 1, lines[0])
    if match.group(1) != corner:
        raise InputError(f"{path}: report of corner {match.group(1)}, not {corner}")
    summary = {"insertion": float(match.group(2)), "latest": match.group(3),
               "skew": float(match.group(4)), "earliest": match.group(5)}
    if " ".join(lines[1].split()) != CLOCK_HEADER:
        raise unparsed(path, 2, lines[1])

    rows = {}
    number = 3
    while number <= len(lines) and lines[number - 1].strip():
        line = lines[number - 1]
        top = CLOCK_TOP.match(line)
        slice_row = CLOCK_SLICE.match(line)
        if top:
            rows["top"] = {"flops": int(top.group(1)), "mean": float(top.group(2)),
                           "min": float(top.group(3)), "max": float(top.group(4))}
        elif slice_row:
            srams = [float(value) for value in slice_row.group(7).split()]
            if len(srams) != SRAM_COUNT:
                raise InputError(f"{path} line {number}: {len(srams)} SRAM arrivals, not {SRAM_COUNT}")
            rows[slice_row.group(1)] = {"pin": float(slice_row.group(2)), "flops": int(slice_row.group(3)),
                                        "mean": float(slice_row.group(4)), "min": float(slice_row.group(5)),
                                        "max": float(slice_row.group(6)), "srams": srams}
        else:
            raise unparsed(path, number, line)
        number += 1
    missing = [name for name in ["top"] + INSTANCES if name not in rows]
    if missing:
        raise InputError(f"{path}: no arrival row of {', '.join(missing)}")

    # Top flops beside each slice, from the list of every sink
    beside = {instance: {"link": [], "fill": []} for instance in INSTANCES}
    sink_count = 0
    for number, line in enumerate(lines[number:], number + 1):
        match = CLOCK_SINK.match(line)
        if not match:
            raise unparsed(path, number, line)
        sink_count += 1
        stage = re.match(r"^g_(link|fill)\[(\d)\]\.", match.group(2))
        if stage and f"u_slice{stage.group(2)}" in beside:
            beside[f"u_slice{stage.group(2)}"][stage.group(1)].append(float(match.group(1)))
    expected = rows["top"]["flops"] + sum(rows[name]["flops"] + SRAM_COUNT for name in INSTANCES)
    if sink_count != expected:
        raise InputError(f"{path}: {sink_count} sink lines, not the {expected} that the table counts")
    for instance in INSTANCES:
        for stage in ("link", "fill"):
            if not beside[instance][stage]:
                raise InputError(f"{path}: no sink of the {stage} stage beside {instance}")
            rows[instance][stage] = mean(beside[instance][stage])
    return summary, rows


def clock_tables(checks_dir, slice_dir, top_def):
    reports = {}
    paths = []
    for corner in CORNERS:
        path = os.path.join(checks_dir, f"flat_clock_{corner}.rpt")
        reports[corner] = read_flat_clock(path, corner)
        paths.append(path)
        log = os.path.join(checks_dir, f"flat_clock_{corner}.log")
        inputs = {}
        lines = read_lines(log)
        for line in lines:
            level = TIMING_INPUT.match(line)
            if level:
                inputs[level.group(1)] = (level.group(2), level.group(3))
        if not re.match(r"^flat_clock: (passed|\d+ failed)$", lines[-1]):
            raise InputError(f"{log}: no closing flat_clock line, so the session did not finish")
        check_levels(log, inputs, slice_dir, top_def)

    text = [section(4, "Clock at each placement"),
            "",
            paragraph("The flat clock is timed on the sign-off extraction of both routed levels, by the "
                      "late rising arrival from the top's ``clk`` pin, derates included. The pin column "
                      "is the arrival at the first cells of the slice's own tree. Each slice's registers "
                      "and SRAM clock pins stand against the top flops beside it, the mean of its link "
                      "stage (``g_link[N]``) and of the fill stage that drives its ``fl_*`` pins "
                      "(``g_fill[N]``).")]
    for corner, path in zip(CORNERS, paths):
        summary, rows = reports[corner]
        top = rows["top"]
        table = []
        for instance in INSTANCES:
            row = rows[instance]
            table.append([instance, ps(row["pin"]), ps(row["mean"]), ps(row["min"]), ps(row["max"]),
                          ps(min(row["srams"])), ps(max(row["srams"])), ps(row["link"]), ps(row["fill"])])
        text += ["",
                 paragraph(f"At {corner} the flat insertion is {ps(summary['insertion'])} ps and the skew of the "
                           f"core domain {ps(summary['skew'])} ps. The top's own {top['flops']} flops arrive between "
                           f"{ps(top['min'])} and {ps(top['max'])} ps (mean {ps(top['mean'])} ps). The arrivals per "
                           f"placement are listed in the following table (ps)."),
                 "",
                 simple_table(["Instance", "Pin", "Regs mean", "Regs min", "Regs max", "SRAM min",
                               "SRAM max", "Link mean", "Fill mean"], table),
                 "",
                 source_line([path])]
    text.append("")
    return "\n".join(text), reports, paths


# ============================================================================
# Hold buffers on each placement's nets, from the routed top's DEF
# ============================================================================

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_top_def(path):
    """Masters of the hold buffers and slices, and the nets that touch them."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing input")
    masters = {}
    slices = set()
    nets = []
    declared, counted, ended = {}, {}, set()
    section_name = None
    connections = None
    with open(path) as text:
        for line in text:
            if section_name is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section_name = words[0]
                    declared[section_name] = int(words[1])
                    counted[section_name] = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                continue
            if line.startswith("END "):
                ended.add(section_name)
                section_name = None
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                counted[section_name] += 1
            if section_name == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    if HOLD_NAME.match(words[1]):
                        masters[words[1]] = words[2]
                    elif words[2] == cells.SLICE_MASTER:
                        slices.add(words[1])
                continue
            if stripped.startswith("- "):
                connections = []
                nets.append(connections)
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            elif connections is None or stripped.startswith(("+", "NEW")):
                connections = None
                continue
            head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
            connections.extend(DEF_CONNECTION.findall(head[0]))
            if len(head) > 1:
                connections = None
    if ended != {"COMPONENTS", "NETS", "DESIGN"}:
        raise InputError(f"{path}: no complete COMPONENTS and NETS sections, or no END DESIGN")
    for name, count in declared.items():
        if counted[name] != count:
            raise InputError(f"{path}: {counted[name]} {name} statements, not the {count} declared")
    if sorted(slices) != INSTANCES:
        raise InputError(f"{path}: slice placements {', '.join(sorted(slices)) or 'none'}, not u_slice0 to u_slice7")
    nets = [net for net in nets if any(comp in masters or comp in slices for comp, _ in net)]
    return masters, nets


def hold_buffers(def_path, platform, slice_inputs):
    masters, nets = read_top_def(def_path)
    lef = cells.read_lef_masters(cells.platform_lefs(platform))
    driver, loads, input_net, output_net = {}, {}, {}, {}
    pin_nets = {instance: [] for instance in INSTANCES}
    for index, net in enumerate(nets):
        for comp, pin in net:
            if comp in masters:
                if pin == "Y":
                    driver[index] = comp
                    output_net[comp] = index
                elif pin == "A":
                    loads.setdefault(index, []).append(comp)
                    input_net[comp] = index
                else:
                    raise InputError(f"{def_path}: hold buffer {comp} has a pin {pin}, not A or Y")
            elif comp in pin_nets:
                pin_nets[comp].append((index, pin.replace("\\", "") in slice_inputs))

    # Walk up from an input pin through the buffers that drive it, and down
    # from an output pin through the buffers that it drives.
    found = {}
    reached = set()
    for instance in INSTANCES:
        buffers = set()
        queue = list(pin_nets[instance])
        while queue:
            index, upward = queue.pop()
            if upward:
                comps = [driver[index]] if index in driver else []
            else:
                comps = loads.get(index, [])
            for comp in comps:
                if comp in buffers:
                    continue
                buffers.add(comp)
                following = input_net.get(comp) if upward else output_net.get(comp)
                if following is not None:
                    queue.append((following, upward))
        area = 0.0
        for name in buffers:
            if masters[name] not in lef:
                raise InputError(f"{def_path}: master {masters[name]} of {name} is in no LEF of {platform}")
            area += cells.area_of(masters[name], lef)
        found[instance] = (len(buffers), area)
        reached |= buffers
    return found, len(masters), len(masters) - len(reached)


# ============================================================================
# Clock and hold per placement
# ============================================================================

def placement_summary(worst, clock_reports, buffers, def_path, sources):
    found, total, elsewhere = buffers
    rows = []
    for instance in INSTANCES:
        row = [instance]
        for corner in CORNERS:
            clock = clock_reports[corner][1][instance]
            latest = max(clock["max"], max(clock["srams"]))
            earliest = min(clock["min"], min(clock["srams"]))
            row += [ps(latest), ps(latest - earliest)]
        for side in ("setup", "hold"):
            figures = []
            for corner in CORNERS:
                for direction in ("in", "out"):
                    figure = worst[(instance, corner, side, direction)]
                    if figure is not None:
                        figures.append((figure[0], figure[1], direction, corner))
            untimed = [figure for figure in figures if figure[0] is None]
            slack, group, direction, corner = untimed[0] if untimed else min(figures)
            value = "untimed" if slack is None else ps(slack)
            row.append(f"{value} ({literal(group)} {direction}, {corner})")
        count, area = found[instance]
        row += [count, f"{area:.2f}"]
        rows.append(row)

    text = [section(5, "Clock and hold per placement"),
            "",
            paragraph("Each placement's insertion is its latest register or SRAM clock pin, and its skew "
                      "the spread of those pins. Its worst setup and hold are the worst top-side slack at "
                      "its pins over both corners of section 3. Hold buffers are the top's cells named by "
                      "the hold repair whose nets reach the placement's pins, directly or through other "
                      f"such buffers. Of the top's {total} hold buffers, {elsewhere} reach no slice pin. "
                      "The figures are listed in the following table (ps, um2)."),
            "",
            simple_table(["Instance", "Insertion SS", "Skew SS", "Insertion FF", "Skew FF", "Worst setup",
                          "Worst hold", "Hold buffers", "Buffer area"], rows),
            "",
            source_line(sources + [def_path]),
            ""]
    return "\n".join(text)


# ============================================================================
# Flat timing of both levels, from the flat timing logs
# ============================================================================

TIMING_VERDICT = re.compile(r"^(ok|FAIL)\s+flat (\w+)\s+(\w+)\s+(setup|hold)\s+WNS\s+(-?\d+\.\d+) ps"
                            r"\s+TNS\s+(-?\d+\.\d+) ps\s+limit WNS >= 0$")
TIMING_LIST = re.compile(r"^  worst (setup|hold) paths( across a slice boundary| \(slack ps, start -> end\))$")
TIMING_PATH = re.compile(r"^\s+(-?\d+\.\d+)  (\S+) -> (\S+)$")
TIMING_END = re.compile(r"^flat_timing: (passed|\d+ failed)$")


def read_flat_timing(path, corner, mode):
    figures = {}
    inputs = {}
    current = None
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        verdict = TIMING_VERDICT.match(line)
        listing = TIMING_LIST.match(line)
        path_line = TIMING_PATH.match(line)
        level = TIMING_INPUT.match(line)
        if verdict:
            if verdict.group(2) != corner or verdict.group(3) != mode:
                raise InputError(f"{path} line {number}: figures of {verdict.group(2)} {verdict.group(3)}")
            figures[verdict.group(4)] = {"wns": float(verdict.group(5)), "tns": float(verdict.group(6)),
                                         "worst": [], "boundary": []}
            current = None
        elif listing:
            side = listing.group(1)
            if side not in figures:
                raise InputError(f"{path} line {number}: path list before the {side} figures")
            current = figures[side]["boundary" if "boundary" in listing.group(2) else "worst"]
        elif path_line and current is not None:
            current.append((float(path_line.group(1)), path_line.group(2), path_line.group(3)))
        elif level:
            inputs[level.group(1)] = (level.group(2), level.group(3))
        elif TIMING_END.match(line):
            ended = True
            current = None
        elif line.startswith(("FAIL", "ok", "  ")):
            raise unparsed(path, number, line)
        else:
            current = None
    if not ended:
        raise InputError(f"{path}: no closing flat_timing line, so the session did not finish")
    for side in ("setup", "hold"):
        if side not in figures:
            raise InputError(f"{path}: no {side} figures")
        if not figures[side]["worst"] or not figures[side]["boundary"]:
            raise InputError(f"{path}: no {side} path list, or none across a slice boundary")
    if sorted(inputs) != ["slice", "top"]:
        raise InputError(f"{path}: no top or slice parasitics line")
    return figures, inputs


def flat_timing(checks_dir, slice_dir, top_def):
    rows, paths_rows, sources, parasitics = [], [], [], []
    for corner in CORNERS:
        for mode in MODES:
            path = os.path.join(checks_dir, f"flat_timing_{corner}_{mode}.log")
            figures, inputs = read_flat_timing(path, corner, mode)
            sources.append(path)
            check_levels(path, inputs, slice_dir, top_def)
            parasitics += [inputs["top"][1], inputs["slice"][1]]
            setup, hold = figures["setup"], figures["hold"]
            rows.append([corner, mode, ps(setup["wns"]), ps(setup["tns"]), ps(hold["wns"]), ps(hold["tns"]),
                         ps(setup["boundary"][0][0]), ps(hold["boundary"][0][0])])
            for side in ("setup", "hold"):
                slack, start, end = figures[side]["worst"][0]
                paths_rows.append([corner, mode, side, ps(slack), literal(start), literal(end)])

    text = [section(6, "Flat timing of both levels"),
            "",
            paragraph("Both routed levels are linked flat and timed with the sign-off extraction of each, "
                      "one corner and one mode in each session. The worst and total negative slack of "
                      "setup and hold, and the worst slack of a path that crosses a slice boundary, are "
                      "listed in the following table (ps)."),
            "",
            simple_table(["Corner", "Mode", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
                          "Boundary setup", "Boundary hold"], rows),
            "",
            "The worst path of each session is listed in the following table (ps).",
            "",
            simple_table(["Corner", "Mode", "Check", "Slack", "Startpoint", "Endpoint"], paths_rows),
            "",
            source_line(sources),
            "",
            paragraph("Parasitics: " + ", ".join(literal(path) for path in sorted(set(parasitics))) + "."),
            ""]
    return "\n".join(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off tables from one run's reports.")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--slice-signoff", required=True, help="slice sign-off folder, holding timing/MODE/CORNER")
    parser.add_argument("--ports", required=True, help="folder of slice_ports_ss.rpt and _ff.rpt")
    parser.add_argument("--checks", required=True, help="folder of the flat timing and clock reports")
    parser.add_argument("--top-def", required=True, help="routed top DEF")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cells' LEF")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for name in ("run", "commit"):
        if not re.fullmatch(r"[\w.+-]+", getattr(options, name)):
            raise InputError(f"--{name} {getattr(options, name)!r} is empty or not one word")

    budgets, slice_inputs = slice_budgets(options.slice_signoff)
    slack_text, worst, port_sources = top_slack(options.ports)
    clock_text, clock_reports, clock_sources = clock_tables(options.checks, options.slice_signoff, options.top_def)
    buffers = hold_buffers(options.top_def, options.platform, slice_inputs)
    summary = placement_summary(worst, clock_reports, buffers, options.top_def, port_sources + clock_sources)
    timing = flat_timing(options.checks, options.slice_signoff, options.top_def)

    banner = "=" * 75
    head = [f".. {banner}",
            ".. handoff_tables.rst   Hand-off figures of one run",
            f".. {banner}",
            "",
            ".. Generated by scripts/handoff_tables.py through make handoff-tables, from",
            f"   {options.slice_signoff}, {options.ports},",
            f"   {options.checks} and {options.top_def}.",
            "   Regenerate it rather than edit it.",
            "",
            f".. |handoff_run| replace:: ``{options.run}``",
            f".. |handoff_commit| replace:: ``{options.commit}``",
            ""]
    text = "\n".join(head + [budgets, slack_text, clock_text, summary, timing]).rstrip() + "\n"

    temporary = options.out + ".part"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, options.out)
    print(f"ok    hand-off tables of run {options.run} ({options.commit}) written to {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, cells.CheckError) as error:
        print(f"FAIL  handoff tables: {error}")
        sys.exit(1)
