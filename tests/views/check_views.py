#!/usr/bin/env python3
"""Hand-off views of adige_lmon against what integration needs.

    python3 tests/views/check_views.py --views build/views --def .../6_final.def --out build/views_check
"""

import argparse
import bisect
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CORNERS = ["SS", "FF"]
MODES = {"func": {"clk_core": 1000, "clk_fab": 4000, "clk_ref": 6400}, "shift": {"scan_clk": 10000}}
CLOCK_PINS = ["clk_core", "clk_fab", "clk_ref"]
# Floorplan of the pins (the plan, section Pins): patterns, edge and layer; the first match counts
EDGES = [
    (["clk_core", "rst_core_n", "pcs_data[*]", "pcs_valid[*]"], "west", "M4"),
    (["dsp_data[*]", "dsp_valid[*]"], "east", "M4"),
    (["clk_fab", "rst_fab_n", "ahb_*"], "north", "M5"),
    (["clk_ref", "rst_ref_n", "scan_*", "peer_*"], "south", "M5"),
]
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
# Inputs without timing arcs in the functional model: clocks, the asynchronous core reset (bounded by
# set_max_delay alone) and the test controls, held by case analysis
UNTIMED_INPUTS = ["clk_core", "clk_fab", "clk_ref", "scan_clk", "rst_core_n", "scan_mode", "scan_en"]
EXCEPTIONS = ["set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
              "set_case_analysis", "set_disable_timing"]
SDC_COMMANDS = EXCEPTIONS + ["create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                             "set_propagated_clock", "set_driving_cell", "set_load", "set_input_transition",
                             "set_timing_derate", "set_input_delay", "set_output_delay", "set_clock_transition",
                             "set_max_transition", "set_max_capacitance", "set_max_fanout", "unset_case_analysis"]
MACROS = {"fakeregfile_32x46", "fakeregfile_128x64"}
MACRO_COUNT = 18
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)
SKEW_GROUPS = {(-60, -33): 14, (60, 33): 14, (0, 0): 4}
# The model's checks are the block's own figures, and its clock-to-output tables are the block's latest
# arrival timed at each load of the table, so 3 ps allows for reading a table between its loads.
TOLERANCE_PS = {"setup": 1.0, "hold": 1.0, "clock_to_output_max": 3.0}
# The early view's tables are the block's earliest arrival, timed alike.
EARLY_TOLERANCE_PS = 3.0
OUTPUT_TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]
LOAD_FF = 10.0
# The model gives each output pin the capacitance of the block's own port net, and a top's timing adds
# it to the load on the port (OpenSTA 3.1.0's report_net counts it as the driver pin's capacitance), so
# the model's table is read at the load plus that capacitance, as the top reads it.


class Check:
    def __init__(self):
        self.failures = 0

    def verdict(self, passed, text):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        return passed


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bits."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def clock_of(port):
    if port.startswith("ahb_") or port == "rst_fab_n":
        return "clk_fab"
    if port in ("rst_ref_n", "scan_in[0]"):
        return "clk_ref"
    return "clk_core"


def unread_inputs():
    """Inputs that the slave never reads, as signoff/adige_lmon.toml lists them."""
    with open(ROOT / "signoff" / "adige_lmon.toml", "rb") as file:
        config = tomllib.load(file)
    names = [name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
             for name in entry["names"]]
    if not names:
        raise SystemExit("check_views: signoff/adige_lmon.toml lists no unread input")
    return names


def is_unread(port, unread):
    base = port.split("[")[0]
    return port in unread or base in unread


# LEF

def dbu(text):
    return round(float(text) * 1000)


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        rects = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(dbu(word) for word in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
                      "rects": rects}
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(dbu(word) for word in words[1:5]))
    return {"name": macro.group(1), "class": klass.group(1) if klass else None,
            "size": (dbu(size.group(1)), dbu(size.group(2))) if size else None, "pins": pins,
            "obstructions": obstructions}


def union_area(rects, bounds):
    """Area of the union of rectangles clipped to bounds, by coordinate compression."""
    xlo, ylo, xhi, yhi = bounds
    clipped = [(max(a, xlo), max(b, ylo), min(c, xhi), min(d, yhi)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[2] > rect[0] and rect[3] > rect[1]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered, end = 0, None
        for low, high in spans:
            if end is None or low > end:
                covered += high - low
                end = high
            elif high > end:
                covered += high - end
                end = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def spacing_of(tech_lef, layers):
    spacing, current = {}, None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            current = words[1]
        elif words[:1] == ["SPACING"] and current in layers and current not in spacing:
            spacing[current] = dbu(words[1])
    return spacing


def check_lef(check, path, die, tech_lef, ports):
    try:
        lef = read_lef(path)
    except (OSError, ValueError) as error:
        check.verdict(False, f"LEF {path} can't be read: {error}")
        return None
    width, height = lef["size"] or (None, None)
    check.verdict(lef["name"] == "adige_lmon" and lef["class"] == "BLOCK",
                  f"LEF macro {lef['name']}, class {lef['class']}")
    check.verdict((width, height) == die, f"LEF outline {width} x {height} dbu, die {die[0]} x {die[1]}")
    if width is None:
        return lef

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    check.verdict(set(signals) == set(ports), f"LEF signal pins match the model's ports ({len(signals)} pins"
                  + (f", differing: {sorted(set(signals) ^ set(ports))[:6]}" if set(signals) != set(ports) else "")
                  + ")")
    touching = {"west": lambda r: r[0] == 0, "east": lambda r: r[2] == width,
                "south": lambda r: r[1] == 0, "north": lambda r: r[3] == height}
    wrong = []
    where = {}
    for name, pin in sorted(signals.items()):
        rule = next(((edge, layer) for patterns, edge, layer in EDGES
                     if any(matches(name, pattern) for pattern in patterns)), None)
        if rule is None:
            wrong.append(f"{name} has no edge in the floorplan")
            continue
        edge, layer = rule
        if len(pin["rects"]) != 1:
            wrong.append(f"{name} has {len(pin['rects'])} shapes")
            continue
        pin_layer, rect = pin["rects"][0]
        if pin_layer != layer or not touching[edge](rect) or rect[0] < 0 or rect[1] < 0 \
                or rect[2] > width or rect[3] > height:
            wrong.append(f"{name} on {pin_layer} at {rect}, not on the {edge} edge on {layer}")
        where[name] = rect
    check.verdict(not wrong, f"every signal pin on its floorplan edge and layer"
                  + (f": {len(wrong)} not, first {wrong[0]}" if wrong else ""))
    level = [bit for bit in range(160) if f"pcs_data[{bit}]" in where and f"dsp_data[{bit}]" in where
             and where[f"pcs_data[{bit}]"][1] == where[f"dsp_data[{bit}]"][1]]
    lane_zero_north = all(name in where for name in ("pcs_data[0]", "pcs_data[159]")) \
        and where["pcs_data[0]"][1] > where["pcs_data[159]"][1]
    check.verdict(len(level) == 160 and lane_zero_north,
                  f"dsp_data level with pcs_data ({len(level)} of 160 bits), lane 0 at the north end")
    peers = sorted((rect[0], name) for name, rect in where.items() if name.startswith("peer_"))
    alternating = all(peers[index][1].startswith("peer_in") != peers[index + 1][1].startswith("peer_in")
                      for index in range(len(peers) - 1))
    print(f"NOTE peer pins as placed: {len(peers)} on the south edge, "
          f"{'alternating' if alternating else 'not alternating'} between peer_in and peer_out")

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_ok = set(supplies) == {"VDD", "VSS"} and supplies["VDD"]["use"] == "POWER" \
        and supplies["VSS"]["use"] == "GROUND"
    for pin in supplies.values():
        layers = {layer for layer, _ in pin["rects"]}
        supply_ok &= layers == SUPPLY_LAYERS and pin["direction"] == "INOUT"
    check.verdict(supply_ok, "LEF supply pins VDD (POWER) and VSS (GROUND), on M8 and M9 only")
    top_signals = [name for name, pin in signals.items() if any(layer in SUPPLY_LAYERS for layer, _ in pin["rects"])]
    check.verdict(not top_signals, "no signal pin on M8 or M9")

    check.verdict(sorted(lef["obstructions"]) == OBSTRUCTED,
                  f"obstructions on {' '.join(sorted(lef['obstructions'])) or 'no layer'}, wanted M1 to M7")
    spacing = spacing_of(tech_lef, OBSTRUCTED)
    outline = (0, 0, width, height)
    for layer in OBSTRUCTED:
        rects = lef["obstructions"].get(layer, [])
        share = union_area(rects, outline) / (width * height)
        blocked = []
        space = spacing.get(layer, 0) - 1
        for name, pin in signals.items():
            for pin_layer, rect in pin["rects"]:
                if pin_layer != layer:
                    continue
                keep = (rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space)
                if any(overlaps(keep, obstruction) for obstruction in rects):
                    blocked.append(name)
        check.verdict(share >= 0.999 and not blocked and layer in spacing,
                      f"{layer} obstruction covers {100 * share:.3f}% of the outline, "
                      f"{len(blocked)} pins without room" + (f" ({blocked[0]} first)" if blocked else ""))
    return lef


# Liberty

def read_liberty(path):
    text = Path(path).read_text()
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = {"type": "root", "name": None, "attrs": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(body.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line):
            group = {"type": match.group(1), "name": match.group(2), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"line {number}: unbalanced brace")
        elif match := re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line):
            stack[-1]["attrs"].setdefault(match.group(1), match.group(2).strip('"'))
        elif match := re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line):
            stack[-1]["attrs"].setdefault(match.group(1), match.group(2))
        else:
            raise ValueError(f"line {number}: unparsed '{line}'")
    if len(stack) != 1:
        raise ValueError("unclosed group")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} libraries")
    return libraries[0], header.group(1) if header else ""


def model_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["name"]] = group
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    pins[member["name"]] = member
    return pins


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def arc_values(timing, kinds):
    values = []
    for group in timing["groups"]:
        if group["type"] in kinds:
            values += numbers(group["attrs"].get("values", ""))
    return values


def table_at(timing, kind, load):
    for group in timing["groups"]:
        if group["type"] == kind:
            index = numbers(group["attrs"].get("index_1", ""))
            values = numbers(group["attrs"].get("values", ""))
            if len(index) != len(values) or len(index) < 2:
                return None
            at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
            x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return None


def check_liberty(check, path, corner, unread):
    try:
        library, header = read_liberty(path)
    except (OSError, ValueError) as error:
        check.verdict(False, f"{corner} model {path} can't be read: {error}")
        return None, {}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    name_ok = library["name"] == f"adige_lmon_{corner}" and Path(path).name == f"adige_lmon_{corner}.lib"
    check.verdict(name_ok and len(cells) == 1 and cells[0]["name"] == "adige_lmon",
                  f"{corner} model: library {library['name']} in {Path(path).name}, "
                  f"cells {[cell['name'] for cell in cells]}")
    note = library["attrs"].get("comment", "")
    check.verdict(all("typical" in text and "Estimates" in text for text in (note, header)),
                  f"{corner} model says its figures are estimates on a typical-only register-file view")
    check.verdict(library["attrs"].get("time_unit") == "1ps" and "fF" in library["attrs"].get("capacitive_load_unit", ""),
                  f"{corner} model in ps and fF")
    if len(cells) != 1:
        return None, {}
    pins = model_pins(cells[0])
    supplies = {group["name"]: group["attrs"].get("pg_type") for group in cells[0]["groups"] if group["type"] == "pg_pin"}
    check.verdict(supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
                  f"{corner} model supply pins {supplies}")
    missing = []
    figures = {}
    for name, pin in sorted(pins.items()):
        direction = pin["attrs"].get("direction")
        timings = [group for group in pin["groups"] if group["type"] == "timing"]
        by_type = {}
        for timing in timings:
            by_type.setdefault(timing["attrs"].get("timing_type"), []).append(timing)
        if name in CLOCK_PINS:
            capacitance = float(pin["attrs"].get("capacitance", "0"))
            if pin["attrs"].get("clock") != "true" or capacitance <= 0 \
                    or not {"min_clock_tree_path", "max_clock_tree_path"} <= set(by_type):
                missing.append(f"{name}: clock attribute, capacitance or clock tree path")
            continue
        if direction == "input":
            if name in UNTIMED_INPUTS or is_unread(name, unread):
                continue
            for kind in ("setup_rising", "hold_rising"):
                related = [timing["attrs"].get("related_pin") for timing in by_type.get(kind, [])]
                if related != [clock_of(name)]:
                    missing.append(f"{name}: {kind} to {clock_of(name)}")
                else:
                    figures[(name, kind.split("_")[0])] = max(arc_values(by_type[kind][0],
                                                                         ("rise_constraint", "fall_constraint")))
        elif direction == "output":
            related = [timing["attrs"].get("related_pin") for timing in by_type.get("rising_edge", [])]
            if related != [clock_of(name)]:
                missing.append(f"{name}: rising_edge from {clock_of(name)}")
            else:
                load = LOAD_FF + float(pin["attrs"].get("capacitance", "0"))
                at_load = [table_at(by_type["rising_edge"][0], kind, load) for kind in ("cell_rise", "cell_fall")]
                if None in at_load:
                    missing.append(f"{name}: clock-to-output table")
                else:
                    figures[(name, "clock_to_output")] = max(at_load)
        else:
            missing.append(f"{name}: direction {direction}")
    check.verdict(not missing, f"{corner} model arcs: setup and hold on every timed input, clock to every output, "
                  f"clock pins with capacitance and insertion" + (f"; missing {missing[:4]}" if missing else ""))
    return pins, figures


def timing_key(timing):
    return timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type")


def check_early(check, path, normal_path, corner):
    """The early view against the normal model: the same cell, pins and checks, its own output tables."""
    try:
        library, header = read_liberty(path)
        normal, _ = read_liberty(normal_path)
    except (OSError, ValueError) as error:
        check.verdict(False, f"{corner} early view {path} can't be read: {error}")
        return {}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    normal_cells = [group for group in normal["groups"] if group["type"] == "cell"]
    name_ok = library["name"] == f"adige_lmon_{corner}_early" and Path(path).name == f"adige_lmon_{corner}_early.lib"
    check.verdict(name_ok and len(cells) == 1 and cells[0]["name"] == "adige_lmon",
                  f"{corner} early view: library {library['name']} in {Path(path).name}, "
                  f"cells {[cell['name'] for cell in cells]}")
    note = library["attrs"].get("comment", "")
    check.verdict("min analysis" in note and "min (hold) analysis" in header and "read_liberty -min" in header
                  and "Generated by flow/views_liberty.tcl" in header and "typical" in note,
                  f"{corner} early view says it is generated for min analysis on a typical-only register-file view")
    if len(cells) != 1 or len(normal_cells) != 1:
        return {}
    cell, normal_cell = cells[0], normal_cells[0]
    library_attrs = {key: value for key, value in library["attrs"].items() if key != "comment"}
    normal_attrs = {key: value for key, value in normal["attrs"].items() if key != "comment"}
    supplies = sorted((group["name"], group["attrs"].get("pg_type")) for group in cell["groups"]
                      if group["type"] == "pg_pin")
    normal_supplies = sorted((group["name"], group["attrs"].get("pg_type")) for group in normal_cell["groups"]
                             if group["type"] == "pg_pin")
    check.verdict(library_attrs == normal_attrs and cell["attrs"] == normal_cell["attrs"]
                  and supplies == normal_supplies,
                  f"{corner} early view: library, cell and supply attributes as in the model")

    pins, normal_pins = model_pins(cell), model_pins(normal_cell)
    differing = []
    figures = {}
    above, compared = 0, 0
    for name in sorted(set(pins) | set(normal_pins)):
        if name not in pins or name not in normal_pins:
            differing.append(f"{name}: only in the {'model' if name in normal_pins else 'early view'}")
            continue
        pin, normal_pin = pins[name], normal_pins[name]
        if pin["attrs"] != normal_pin["attrs"]:
            differing.append(f"{name}: pin attributes")
        timings = [group for group in pin["groups"] if group["type"] == "timing"]
        normal_timings = [group for group in normal_pin["groups"] if group["type"] == "timing"]
        if [timing_key(timing) for timing in timings] != [timing_key(timing) for timing in normal_timings]:
            differing.append(f"{name}: arcs {[timing_key(timing) for timing in timings]}")
            continue
        for timing, normal_timing in zip(timings, normal_timings):
            if timing_key(timing)[1] != "rising_edge" or pin["attrs"].get("direction") != "output":
                if timing != normal_timing:
                    differing.append(f"{name}: {timing_key(timing)[1]} arc differs from the model")
                continue
            tables = {group["type"]: group for group in timing["groups"]}
            normal_tables = {group["type"]: group for group in normal_timing["groups"]}
            if sorted(tables) != sorted(OUTPUT_TABLES) or sorted(normal_tables) != sorted(OUTPUT_TABLES):
                differing.append(f"{name}: rising_edge tables {sorted(tables)}")
                continue
            for kind in OUTPUT_TABLES:
                index = numbers(tables[kind]["attrs"].get("index_1", ""))
                values = numbers(tables[kind]["attrs"].get("values", ""))
                normal_values = numbers(normal_tables[kind]["attrs"].get("values", ""))
                if index != numbers(normal_tables[kind]["attrs"].get("index_1", "")) or len(values) != len(index) \
                        or len(normal_values) != len(index):
                    differing.append(f"{name}: {kind} index or size")
                elif any(later < earlier - 0.01 for earlier, later in zip(values, values[1:])) \
                        or min(values) <= 0:
                    differing.append(f"{name}: {kind} falls with load or is not positive")
                elif kind.startswith("cell_"):
                    # Below the pin's capacitance the early view holds the block at no load.
                    reached = [(value, normal_value) for load, value, normal_value in zip(index, values, normal_values)
                               if load >= float(pin["attrs"].get("capacitance", "0"))]
                    compared += len(reached)
                    above += sum(value > normal_value for value, normal_value in reached)
            load = LOAD_FF + float(pin["attrs"].get("capacitance", "0"))
            at_load = [table_at(timing, kind, load) for kind in ("cell_rise", "cell_fall")]
            if None not in at_load:
                figures[(name, "clock_to_output")] = min(at_load)
    outputs = sum(1 for pin in normal_pins.values() if pin["attrs"].get("direction") == "output")
    check.verdict(not differing, f"{corner} early view: the model's {len(normal_pins)} pins and their arcs, "
                  f"early tables on {len(figures)} of {outputs} outputs"
                  + (f"; differing {differing[:4]}" if differing else ""))
    print(f"NOTE {corner} early view: {above} of {compared} clock-to-output table points from the pin's capacitance "
          f"up are later than the model's latest")
    return figures


# SDC

def check_sdc(check, path, mode):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        check.verdict(False, f"{mode} SDC can't be read: {error}")
        return
    commands, problems = [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        start = index
        while not line.lstrip().startswith("#") and (line.endswith("\\") or line.count("{") > line.count("}")
                                                     or line.count("[") > line.count("]")):
            index += 1
            if index >= len(lines):
                problems.append(f"line {start + 1} never ends")
                break
            line = line.rstrip("\\") + " " + lines[index]
        index += 1
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        word = stripped.split()[0]
        if word not in SDC_COMMANDS:
            problems.append(f"line {start + 1} is not an SDC command: {word}")
        bare = re.sub(r"\{[^{}]*\}", "{}", stripped)
        if "$" in bare or re.search(r"\[(at_mean_arrival|mean_clock_arrival|source|expr)\b", bare):
            problems.append(f"line {start + 1} is not resolved")
        commands.append((start, index - 1, word, stripped))
    uncommented = []
    for start, end, word, text in commands:
        if word not in EXCEPTIONS:
            continue
        above = lines[start - 1].strip() if start > 0 else ""
        below = lines[end + 1].strip() if end + 1 < len(lines) else ""
        if not (above.startswith("#") or below.startswith("#")):
            uncommented.append(f"line {start + 1}")
    clocks = {}
    for _, _, word, text in commands:
        if word == "create_clock":
            name = re.search(r"-name (\S+)", text)
            period = re.search(r"-period (\S+)", text)
            if name and period:
                clocks[name.group(1)] = float(period.group(1))
    header = "\n".join(lines[:12])
    means = set(re.findall(r"^#\s+(\S+)\s+SS\s+[\d.]+ ps, FF\s+[\d.]+ ps$", header, re.M))
    check.verdict(lines[:1] and lines[0].startswith(f"# Adige-LMON hand-off constraints, mode {mode}")
                  and "Generated by" in header and not problems,
                  f"{mode} SDC self-contained, {len(commands)} commands" + (f"; {problems[:3]}" if problems else ""))
    check.verdict(not uncommented, f"{mode} SDC: every exception has its reason"
                  + (f"; not at {uncommented[:4]}" if uncommented else ""))
    check.verdict(clocks == MODES[mode] and means == set(MODES[mode]),
                  f"{mode} SDC clocks {clocks}, mean arrivals given for {sorted(means)}")


# Netlist, SPEF, GDS, skew schedule

def check_netlist(check, views, lef):
    try:
        text = (views / "adige_lmon.v").read_text()
        boxes = (views / "adige_lmon_blackboxes.v").read_text()
    except OSError as error:
        check.verdict(False, f"netlist can't be read: {error}")
        return
    modules = re.findall(r"^module (\w+)", text, re.M)
    check.verdict(text.startswith("//") and "Generated by" in text[:300] and modules == ["adige_lmon"],
                  f"netlist holds modules {modules}")
    boxed = {}
    for name, body in re.findall(r"\(\* blackbox \*\)\s*module (\w+) \(.*?\);(.*?)endmodule", boxes, re.S):
        boxed[name] = set(re.findall(r"^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\w+);", body, re.M))
    instances = re.findall(r"^\s*(fakeregfile_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    wrong = [name for master, name, body in instances
             if master not in boxed or not set(re.findall(r"\.(\w+)\(", body)) <= boxed[master]]
    check.verdict(set(boxed) == MACROS and len(instances) == MACRO_COUNT and not wrong,
                  f"register files: {len(instances)} black-box instances of {sorted(boxed)}"
                  + (f", pins unknown on {wrong[:2]}" if wrong else ""))
    physical = PHYSICAL.findall(text)
    check.verdict(not physical, f"netlist without tap, filler or decap cells ({len(physical)} found)")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text.split(");", 1)[1][:200000],
                                   re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    if lef:
        signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
        check.verdict(ports == signals, f"netlist ports match the LEF pins ({len(ports)})")


def check_spef(check, views):
    for corner in CORNERS:
        path = views / f"adige_lmon_{corner}.spef"
        try:
            with open(path) as file:
                head = [next(file) for _ in range(12)]
        except (OSError, StopIteration) as error:
            check.verdict(False, f"{corner} SPEF can't be read: {error}")
            continue
        check.verdict(head[0].startswith("// Generated by") and head[1].startswith("*SPEF")
                      and '*DESIGN "adige_lmon"' in "".join(head), f"{corner} SPEF of adige_lmon")


def check_gds(check, views):
    path = views / "adige_lmon.gds"
    try:
        with open(path, "rb") as file:
            start = file.read(4)
        size = path.stat().st_size
    except OSError as error:
        check.verdict(False, f"GDS can't be read: {error}")
        return
    check.verdict(start == b"\x00\x06\x00\x02" and size > 1_000_000, f"GDS stream of {size / 1e6:.0f} MB")


def check_skew(check, views):
    try:
        lines = (views / "adige_lmon_skew.txt").read_text().splitlines()
    except OSError as error:
        check.verdict(False, f"skew schedule can't be read: {error}")
        return
    plans = {}
    for line in lines:
        words = line.split()
        if len(words) >= 9 and re.fullmatch(r"[+-]\d+", words[2] or "") and ".." in words[4]:
            key = (int(words[2]), int(words[5]))
            plans[key] = plans.get(key, 0) + 1
    check.verdict(plans == SKEW_GROUPS and any(line.startswith("Mean insertion") for line in lines),
                  f"skew schedule groups by plan (SS, FF): {plans}")


# Top-level timing and the model table

def run_top(check, views, corner, unread, ports, out):
    bits = sorted(port for port in ports if is_unread(port, unread))
    env = dict(os.environ, VIEWS_CORNER=corner, VIEWS_LEF=str(views / "adige_lmon.lef"),
               VIEWS_LIB=str(views / f"adige_lmon_{corner}.lib"),
               VIEWS_EARLY_LIB=str(views / f"adige_lmon_{corner}_early.lib"), VIEWS_SDC=str(views / "adige_lmon_func.sdc"),
               VIEWS_UNREAD=" ".join(bits))
    log = out / f"top_{corner}.log"
    try:
        with open(log, "w") as file:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "check_top.tcl")],
                                    stdout=file, stderr=subprocess.STDOUT, env=env, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.verdict(False, f"top at {corner} did not run: {error}")
        return
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("PASS ", "FAIL ", "INFO ", "ERROR ")):
            print(f"  top {corner}: {line}")
    closed = any(re.match(r"^check_top: \d+ failures$", line) for line in lines)
    # OpenSTA only warns when an arc of the early view has no match in the model, and times that arc on the
    # model for hold too.
    unmatched = [line for line in lines if "STA-1111" in line]
    check.verdict(closed and not unmatched, f"every arc of the {corner} early view matched to the model at the top"
                  + (f"; {len(unmatched)} not, first: {unmatched[0]}" if unmatched else ""))
    check.verdict(result.returncode == 0 and closed, f"top timed at {corner} on the views (exit {result.returncode}, "
                  f"{log})")


def read_block(views, corner):
    figures = {}
    path = views / "work" / f"block_{corner}.tsv"
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["corner", "conditions", "port", "figure", "clock", "ps"]:
            raise ValueError(f"unexpected header in {path}")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            figures[(row["conditions"], row["port"], row["figure"])] = float(row["ps"])
    return figures


def model_table(check, views, models, earlies, out):
    rows = ["Model against the block's own timing (ps)",
            "Generated by tests/views/check_views.py from the timing models and the block's timing of the same",
            "paths on the final database with its SPEF (flow/views_liberty.tcl).",
            "",
            "Same is the block under the model's conditions: no driver and no derate, and for clock to output",
            "10 fF on the port, against the model read at 10 fF plus its output pin's capacitance, which a top's",
            "timing adds to the port's load. Signed off adds the SDC's BUFx4 drivers (on the clock ports too),",
            "its 10 fF loads and its derates. The normal model has one clock-to-output arc, the latest, which",
            "stands against the block's earliest as well. The early view, which a top reads for min analysis,",
            "holds the earliest.", "",
            f"{'corner':<6}  {'port':<15}  {'figure':<20}  {'view':<6}  {'model':>8}  {'same':>8}  {'signed off':>10}  "
            f"{'model - same':>12}"]
    for corner in CORNERS:
        try:
            block = read_block(views, corner)
        except (OSError, ValueError) as error:
            check.verdict(False, f"block figures at {corner} can't be read: {error}")
            continue
        ports = sorted({port for _, port, _ in block}, key=lambda port: (not port.startswith(("pcs", "peer_in",
                                                                                                "ahb_h", "rst")), port))
        far, early_far = [], []
        for port in ports:
            names = [("setup", "setup", "model"), ("hold", "hold", "model"),
                     ("clock_to_output_max", "clock_to_output", "load"),
                     ("clock_to_output_min", "clock_to_output", "load")]
            for figure, key, conditions in names:
                if (conditions, port, figure) not in block:
                    continue
                same = block[(conditions, port, figure)]
                signed = block.get(("signoff", port, figure))
                views_of = [("normal", models.get(corner, {}), far, TOLERANCE_PS.get(figure))]
                if figure == "clock_to_output_min":
                    views_of.append(("early", earlies.get(corner, {}), early_far, EARLY_TOLERANCE_PS))
                for view, figures, misses, tolerance in views_of:
                    model = figures.get((port, key))
                    if model is None:
                        misses.append(f"{port} {figure}: no {view} arc")
                        continue
                    difference = model - same
                    if tolerance is not None and abs(difference) > tolerance:
                        misses.append(f"{port} {figure} {difference:+.1f}")
                    label = figure.replace("clock_to_output", "clock to output").replace("_", " ")
                    rows.append(f"{corner:<6}  {port:<15}  {label:<20}  {view:<6}  {model:>8.1f}  {same:>8.1f}  "
                                f"{signed if signed is not None else float('nan'):>10.1f}  {difference:>+12.1f}")
        check.verdict(not far, f"{corner} model within 1 ps of the block's checks and 3 ps of its latest clock to output"
                      + (f"; not: {far[:4]}" if far else ""))
        outputs = sum(1 for conditions, _, figure in block if (conditions, figure) == ("load", "clock_to_output_min"))
        check.verdict(outputs > 0 and not early_far,
                      f"{corner} early view within 3 ps of the block's earliest clock to output on {outputs} ports"
                      + (f"; not: {early_far[:4]}" if early_far else ""))
    rows.append("")
    (out / "model_vs_block.txt").write_text("\n".join(rows))
    print("\n".join(rows))


# Broken copies

def broken_copy(views, out, name, edit):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "work").mkdir(parents=True)
    for item in views.iterdir():
        if item.is_file():
            (folder / item.name).symlink_to(item.resolve())
    for item in (views / "work").iterdir():
        if item.is_file():
            (folder / "work" / item.name).symlink_to(item.resolve())
    edit(folder)
    return folder


def move_pin(folder):
    path = folder / "adige_lmon.lef"
    text = path.resolve().read_text()
    path.unlink()
    moved = re.sub(r"(  PIN pcs_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                   lambda m: f"{m.group(1)}{float(m.group(2)) + 1:.3f} {m.group(3)} {float(m.group(4)) + 1:.3f} "
                             f"{m.group(5)}", text, count=1, flags=re.S)
    if moved == text:
        raise SystemExit("check_views: could not move pcs_data[0] in the LEF copy")
    path.write_text(moved)


def drop_arc(folder):
    path = folder / "adige_lmon_SS.lib"
    text = path.resolve().read_text()
    path.unlink()
    dropped = re.sub(r'(pin\("pcs_data\[0\]"\) \{.*?)\n      timing\(\) \{\n        related_pin : "clk_core";\n'
                     r'        timing_type : setup_rising;.*?\n      \}\n', r"\1\n", text, count=1, flags=re.S)
    if dropped == text:
        raise SystemExit("check_views: could not drop the setup arc of pcs_data[0] in the model copy")
    path.write_text(dropped)


def latest_as_early(folder):
    """An early view whose clock-to-output tables are the normal model's latest ones."""
    path = folder / "adige_lmon_SS_early.lib"
    early = path.resolve().read_text()
    normal = (folder / "adige_lmon_SS.lib").resolve().read_text()
    path.unlink()
    header = re.match(r"/\*.*?\*/\n", early, re.S)
    comment = re.search(r"\n  comment : \"[^\"\n]*\" ;", early)
    copied = re.sub(r"^/\*.*?\*/\n", lambda _: header.group(0) if header else "", normal, count=1, flags=re.S)
    copied = copied.replace("library (adige_lmon_SS) {", "library (adige_lmon_SS_early) {", 1)
    copied = re.sub(r"\n  comment : \"[^\"\n]*\" ;", lambda _: comment.group(0) if comment else "", copied, count=1)
    if not header or not comment or "adige_lmon_SS_early" not in copied:
        raise SystemExit("check_views: could not make the early view copy from the SS model")
    path.write_text(copied)


def drop_early_arc(folder):
    path = folder / "adige_lmon_FF_early.lib"
    text = path.resolve().read_text()
    path.unlink()
    dropped = re.sub(r'(pin\("dsp_data\[0\]"\) \{\n      direction : output;\n      capacitance : [\d.]+;)\n'
                     r'      timing\(\) \{\n.*?\n      \}\n', r"\1\n", text, count=1, flags=re.S)
    if dropped == text:
        raise SystemExit("check_views: could not drop the clock-to-output arc of dsp_data[0] in the early view copy")
    path.write_text(dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the die")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--no-broken", action="store_true", help="leave out the runs on broken copies")
    args = parser.parse_args()

    check = Check()
    args.out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    unread = unread_inputs()
    die = None
    try:
        with open(args.def_file) as file:
            for _, line in zip(range(200), file):
                if match := re.match(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line):
                    die = (int(match.group(1)), int(match.group(2)))
                    break
    except OSError as error:
        print(f"ERROR {error}")
    if not check.verdict(die is not None and tech_lef.is_file(), f"die from {args.def_file} and the kit's technology LEF"):
        die = (-1, -1)

    models, earlies, ports = {}, {}, None
    for corner in CORNERS:
        pins, figures = check_liberty(check, args.views / f"adige_lmon_{corner}.lib", corner, unread)
        models[corner] = figures
        earlies[corner] = check_early(check, args.views / f"adige_lmon_{corner}_early.lib",
                                      args.views / f"adige_lmon_{corner}.lib", corner)
        if pins and ports is None:
            ports = pins
    lef = check_lef(check, args.views / "adige_lmon.lef", die, tech_lef, ports or {})
    for mode in MODES:
        check_sdc(check, args.views / f"adige_lmon_{mode}.sdc", mode)
    check_netlist(check, args.views, lef)
    check_spef(check, args.views)
    check_gds(check, args.views)
    check_skew(check, args.views)
    for corner in CORNERS:
        run_top(check, args.views, corner, unread, ports or {}, args.out)
    model_table(check, args.views, models, earlies, args.out)

    # Broken copies
    # The same check on a LEF with a pin moved off its edge, on a model without one setup arc, on an early
    # view with the latest clock to output and on one without an output arc must fail, each for its own
    # reason.
    if not args.no_broken:
        for name, edit, sign in (("pin_off_edge", move_pin, "pcs_data[0] on M4"),
                                 ("setup_arc_missing", drop_arc, "pcs_data[0]: setup_rising"),
                                 ("early_is_latest", latest_as_early, "SS early view within 3 ps"),
                                 ("early_arc_missing", drop_early_arc, "dsp_data[0]: arcs")):
            folder = broken_copy(args.views, args.out, name, edit)
            result = subprocess.run([sys.executable, __file__, "--views", str(folder), "--def", args.def_file,
                                     "--out", str(folder / "check"), "--no-broken"],
                                    capture_output=True, text=True, timeout=1800)
            (folder / "check.log").write_text(result.stdout + result.stderr)
            failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            seen = any(sign in line for line in failed)
            check.verdict(result.returncode == 1 and seen,
                          f"broken copy {name} fails ({len(failed)} failures, the expected one "
                          f"{'seen' if seen else 'not seen'}; {folder / 'check.log'})")
            for line in failed:
                print(f"  {name}: {line}")

    print(f"views check: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
