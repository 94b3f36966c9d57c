#!/usr/bin/env python3
# ============================================================================
# integration_tables.py    datasheet tables from the views and reports
# ============================================================================

import argparse
import bisect
import re
import statistics
import sys
from pathlib import Path

SIDES = ("north", "south", "west", "east")
CLOCKS = ("core_clk", "cfg_clk")
CORNERS = ("ss", "ff")
POWER_RUNS = (("full load", "workload"), ("one beat in four", "quarter_load"), ("idle", "idle"))

# Groups of the model arc table, with the clock their budget is set on
ARC_GROUPS = (
    ("north", "pix_tdata", "core_clk"),
    ("north", "pix_tuser, pix_tlast", "core_clk"),
    ("north", "pix_tvalid", "core_clk"),
    ("north", "pix_tready", "core_clk"),
    ("north", "cal_tdata", "core_clk"),
    ("north", "cal_tuser, cal_tlast", "core_clk"),
    ("north", "cal_tvalid", "core_clk"),
    ("north", "cal_tready", "core_clk"),
    ("north", "core_rst_n", "core_clk"),
    ("south", "out_tready", "core_clk"),
    ("south", "out_tdata, out_tuser, out_tlast", "core_clk"),
    ("south", "out_tvalid", "core_clk"),
    ("west", "csr_* inputs", "cfg_clk"),
    ("west", "csr_* outputs", "cfg_clk"),
    ("west", "cfg_rst_n", "cfg_clk"),
    ("west", "galvo_*", "core_clk"),
    ("west", "line_trigger", "core_clk"),
)


class InputError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise InputError(text)


def read_text(path):
    need(path.is_file(), f"cannot read {path}")
    return path.read_text()


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def literal(text):
    return f"``{text}``"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    """An RST simple table, columns as wide as their widest cell."""
    cells = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value, digits=1):
    return f"{value:.{digits}f}"


def signed(value):
    value = round(value, 1)
    return f"{value + 0.0:+.1f}"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    need(macro, f"{path}: no complete MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    need(size, f"{path}: no SIZE line in MACRO {macro.group(1)}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = found.group(1), found.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        need(direction and use, f"{path}: pin {name} has no DIRECTION or USE")
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                need(layer and len(words) >= 6, f"{path}: pin {name}: cannot read '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:5])))
        need(shapes, f"{path}: pin {name} has no shapes")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    need(pins, f"{path}: no PIN sections")

    blocked = []
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    need(obstruction, f"{path}: no OBS section")
    for found in re.finditer(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.\s]+);", obstruction.group(1)):
        box = [float(value) for value in found.group(2).split()]
        whole = box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
        blocked.append((found.group(1), whole))
    return {"name": macro.group(1), "width": width, "height": height, "pins": pins, "blocked": blocked}


def pin_side(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    gaps = {"north": height - y2, "south": y1, "west": x1, "east": width - x2}
    side = min(gaps, key=gaps.get)
    need(gaps[side] < 0.01, f"pin shape on {layer} at ({x1}, {y1}) does not touch an edge")
    position = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
    return side, position


def bus_widths(lef):
    widths = {}
    for name in lef["pins"]:
        bus = bus_of(name)[0]
        widths[bus] = widths.get(bus, 0) + 1
    return widths


def port_list(names, widths):
    """Ports with their bit counts. An interface of five buses or more is given by its prefix."""
    counts = {}
    for name in names:
        bus = bus_of(name)[0]
        counts[bus] = counts.get(bus, 0) + 1
    prefixes = {}
    for bus in counts:
        prefixes.setdefault(bus.split("_")[0], []).append(bus)
    parts = []
    for prefix, buses in sorted(prefixes.items()):
        if len(buses) >= 5:
            parts.append((prefix, f"{literal(prefix + '_*')} ({sum(counts[bus] for bus in buses)} pins)"))
            for bus in buses:
                del counts[bus]
    for bus in counts:
        if widths[bus] == 1 and bus in names:
            parts.append((bus, literal(bus)))
        elif counts[bus] == widths[bus]:
            parts.append((bus, f"{literal(bus)} ({widths[bus]} bits)"))
        else:
            parts.append((bus, f"{literal(bus)} ({counts[bus]} of {widths[bus]} bits)"))
    return ", ".join(text for key, text in sorted(parts))


def pin_tables(lef):
    """Pins by edge and layer, wide buses in rows of their own."""
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        need(len(pin["shapes"]) == 1, f"signal pin {name} has {len(pin['shapes'])} shapes")
        side, position = pin_side(pin["shapes"][0], lef["width"], lef["height"])
        groups.setdefault((side, pin["shapes"][0][0]), []).append((position, name))

    widths = bus_widths(lef)
    rows = []
    for side in SIDES:
        for layer in sorted({layer for found, layer in groups if found == side}):
            members = sorted(groups[(side, layer)])
            by_bus = {}
            for position, name in members:
                by_bus.setdefault(bus_of(name)[0], []).append((position, name))
            wide = [bus for bus, found in by_bus.items() if len(found) >= 32]
            rest = [entry for bus, found in by_bus.items() if bus not in wide for entry in found]
            for entries in [by_bus[bus] for bus in sorted(wide)] + ([sorted(rest)] if rest else []):
                positions = [position for position, name in entries]
                steps = [b - a for a, b in zip(positions, positions[1:])]
                pitch = f"{statistics.median(steps):.3f}" if steps else "-"
                rows.append([side, layer, port_list([name for position, name in entries], widths),
                             str(len(entries)), pitch, f"{positions[0]:.1f} to {positions[-1]:.1f}"])
    signal_table = simple_table(["Edge", "Layer", "Ports", "Count", "Pitch, median (um)", "Span (um)"], rows)

    rows = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        lengths = sorted({round(shape[4] - shape[2], 3) for shape in pin["shapes"]})
        rows.append([literal(name), ", ".join(layers), str(len(pin["shapes"])),
                     ", ".join(f"{value:.2f}" for value in widths),
                     ", ".join(f"{value:.2f}" for value in lengths),
                     ", ".join(f"{value:.2f}" for value in steps) or "-"])
    supply_table = simple_table(["Net", "Layer", "Shapes", "Width (um)", "Length (um)", "Pitch (um)"], rows)
    return signal_table, supply_table


def outline_table(lef):
    whole = [layer for layer, full in lef["blocked"] if full and re.fullmatch(r"M\d+", layer)]
    partial = [layer for layer, full in lef["blocked"] if not full and re.fullmatch(r"M\d+", layer)]
    pin_layers = sorted({shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]})
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    rows = [
        ["Cell", literal(lef["name"])],
        ["Width x height", f"{lef['width']:.3f} x {lef['height']:.3f} um"],
        ["Area", f"{lef['width'] * lef['height']:,.0f} um2"],
        ["Signal pins", str(signals)],
        ["Pin layers", ", ".join(pin_layers)],
        ["Blocked over the whole outline", ", ".join(whole) or "none"],
        ["Blocked in part", ", ".join(partial) or "none"],
    ]
    return simple_table(["Item", "Value"], rows)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in LIBERTY_TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """Groups as {'type', 'args', 'attrs', 'groups'}, complex attributes kept as lists."""
    tokens = list(liberty_tokens(read_text(path)))
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            need(len(stack) > 1, f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        need(index + 1 < len(tokens), f"{path}: ends inside a statement")
        follow = tokens[index + 1]
        if follow == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end])
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif follow == "(":
            need(")" in tokens[index:index + 4096], f"{path}: no ')' after '{token} ('")
            end = tokens.index(")", index)
            args = [value for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"][token] = args
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise InputError(f"{path}: cannot read the Liberty statement at '{token} {follow}'")
    need(len(stack) == 1, f"{path}: ends inside group {stack[-1]['type']}({','.join(stack[-1]['args'])})")
    return root


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group["args"][0]) if group["args"] else None
        need(template is not None or group["args"][:1] == ["scalar"],
             f"{where}: table {group['type']} names an unknown template")
        variables, indices = [], []
        for axis in ("1", "2"):
            source = group["attrs"].get(f"index_{axis}") or (template or {}).get(f"index_{axis}")
            if source:
                variables.append(template[f"variable_{axis}"])
                indices.append(numbers(source))
        self.variables = variables
        self.indices = indices
        self.values = numbers(group["attrs"].get("values", []))
        expected = 1
        for index in indices:
            expected *= len(index)
        need(len(self.values) == expected, f"{where}: {group['type']} has {len(self.values)} values, "
                                           f"expected {expected}")

    def at(self, **point):
        if not self.indices:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            need(variable in point, f"no value given for table variable {variable}")
            weights.append(axis_weights(index, point[variable]))
        if len(weights) == 1:
            return sum(weight * self.values[at] for at, weight in weights[0])
        columns = len(self.indices[1])
        return sum(w1 * w2 * self.values[a1 * columns + a2]
                   for a1, w1 in weights[0] for a2, w2 in weights[1])


def axis_weights(index, value):
    """Linear interpolation, and extrapolation from the end segments."""
    if len(index) == 1:
        return [(0, 1.0)]
    upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    lower = upper - 1
    fraction = (value - index[lower]) / (index[upper] - index[lower])
    return [(lower, 1.0 - fraction), (upper, fraction)]


def read_model(path):
    root = parse_liberty(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    need(len(libraries) == 1, f"{path}: expected one library group")
    library = libraries[0]
    need(library["attrs"].get("time_unit") == "1ps", f"{path}: time unit is not 1ps")
    templates = {group["args"][0]: group["attrs"] for group in library["groups"]
                 if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    need(len(cells) == 1, f"{path}: expected one cell")

    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["args"][0]] = child
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    need(pins, f"{path}: no pins in cell {cells[0]['args'][0]}")

    arcs = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type")
            need(kind, f"{path}: pin {name} has a timing group without timing_type")
            tables = {table["type"]: Table(table, templates, f"{path}: pin {name}")
                      for table in timing["groups"]}
            arcs.setdefault(name, []).append({
                "kind": kind,
                "related": timing["attrs"].get("related_pin", ""),
                "early": "sdf_cond" in timing["attrs"],
                "tables": tables,
            })
    return {"pins": pins, "arcs": arcs, "library": library["args"][0]}


def check_figure(model, name, clock, kind, clock_slew, data_slew):
    """Worst setup or hold constraint of an input against a clock, over both data edges."""
    arcs = [arc for arc in model["arcs"].get(name, [])
            if arc["kind"] == f"{kind}_rising" and arc["related"] == clock]
    if not arcs:
        return None
    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    return max(table.at(**point) for arc in arcs for key, table in arc["tables"].items()
               if key in ("rise_constraint", "fall_constraint"))


def output_figure(model, name, clock, kind, clock_slew, load):
    """Latest (max) or earliest (min) clock-to-output over both output edges."""
    arcs = [arc for arc in model["arcs"].get(name, [])
            if arc["kind"] == "rising_edge" and arc["related"] == clock and arc["early"] == (kind == "min")]
    if not arcs:
        return None
    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    values = [table.at(**point) for arc in arcs for key, table in arc["tables"].items()
              if key in ("cell_rise", "cell_fall")]
    return max(values) if kind == "max" else min(values)


def group_members(model, label):
    directions = {name: pin["attrs"].get("direction") for name, pin in model["pins"].items()}
    buses = [part.strip() for part in label.split(",")]
    members = []
    for name, direction in directions.items():
        bus = bus_of(name)[0]
        for pattern in buses:
            words = pattern.split()
            if len(words) == 2 and words[0].endswith("*"):
                wanted = "input" if words[1] == "inputs" else "output"
                if bus.startswith(words[0][:-1]) and direction == wanted:
                    members.append(name)
            elif pattern.endswith("*") and bus.startswith(pattern[:-1]):
                members.append(name)
            elif bus == pattern:
                members.append(name)
    need(members, f"model {model['library']}: no pins for {label}")
    return sorted(set(members)), directions


def model_arc_table(models, clock_slew, data_slew, load):
    rows = []
    for side, label, clock in ARC_GROUPS:
        cells = [side, literal(label), clock]
        for corner in CORNERS:
            model = models[corner]
            members, directions = group_members(model, label)
            inputs = [name for name in members if directions[name] == "input"]
            outputs = [name for name in members if directions[name] == "output"]
            if inputs:
                setup = [check_figure(model, name, clock, "setup", clock_slew, data_slew) for name in inputs]
                hold = [check_figure(model, name, clock, "hold", clock_slew, data_slew) for name in inputs]
                setup = [value for value in setup if value is not None]
                hold = [value for value in hold if value is not None]
                need(setup and hold, f"model {model['library']}: no checks of {label} against {clock}")
                cells += [f"setup {ps(max(setup))}", f"hold {ps(max(hold))}"]
            else:
                late = [output_figure(model, name, clock, "max", clock_slew, load) for name in outputs]
                early = [output_figure(model, name, clock, "min", clock_slew, load) for name in outputs]
                late = [value for value in late if value is not None]
                early = [value for value in early if value is not None]
                need(late and early, f"model {model['library']}: no clock-to-output of {label} on {clock}")
                cells += [f"max {ps(max(late))}", f"min {ps(min(early))}"]
        rows.append(cells)
    header = ["Edge", "Ports", "Clock", "SS setup or max (ps)", "SS hold or min (ps)", "FF setup or max (ps)",
              "FF hold or min (ps)"]
    return simple_table(header, rows)


def model_clock_table(models, clock_slew):
    rows = []
    for clock in CLOCKS:
        cells = [clock]
        for corner in CORNERS:
            arcs = models[corner]["arcs"].get(clock, [])
            tree = {}
            for arc in arcs:
                if arc["kind"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree[arc["kind"][:3]] = arc["tables"]["cell_rise"].at(input_net_transition=clock_slew)
            need(len(tree) == 2, f"model {models[corner]['library']}: no clock tree paths on {clock}")
            period = [arc["tables"]["rise_constraint"].at() for arc in arcs if arc["kind"] == "minimum_period"]
            cells += [f"{ps(tree['min'])} to {ps(tree['max'])}", ps(period[0]) if period else "-"]
        rows.append(cells)
    header = ["Clock", "SS tree (ps)", "SS min period (ps)", "FF tree (ps)", "FF min period (ps)"]
    return simple_table(header, rows)


def unmodelled_ports(models, lef):
    missing = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or name in CLOCKS or name == "scan_en":
            continue
        if not models["ss"]["arcs"].get(name):
            missing.append(name)
    return missing


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_budgets(path):
    """Port delays of the functional SDC, from the clock's mean arrival."""
    variables = {}
    budgets = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        plain = re.fullmatch(r"set\s+(\w+)\s+([\d.]+)", line)
        product = re.fullmatch(r"set\s+(\w+)\s+\[expr\s+\{([\d.]+)\s*\*\s*\$(\w+)\}\]", line)
        clock = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
        if plain:
            variables[plain.group(1)] = float(plain.group(2))
        elif product:
            need(product.group(3) in variables, f"{path}:{number}: ${product.group(3)} is not set")
            variables[product.group(1)] = float(product.group(2)) * variables[product.group(3)]
        elif clock:
            variables[clock.group(1)] = clock.group(2)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\$?\w[\w.]*)"
                                 r"\s+\[port_(?:inputs|outputs)\s+([^\]]+)\]", line)
            need(found, f"{path}:{number}: cannot read '{line}'")
            direction, reference, side, value, ports = found.groups()
            need(reference in variables, f"{path}:{number}: ${reference} is not set")
            if value.startswith("$"):
                need(value[1:] in variables, f"{path}:{number}: {value} is not set")
                value = variables[value[1:]]
            budgets.append((direction, variables[reference], side, float(value), ports.split()))
    need(budgets, f"{path}: no set_input_delay or set_output_delay lines")
    periods = {"core_clk": variables.get("core_period"), "cfg_clk": variables.get("cfg_period")}
    need(all(periods.values()), f"{path}: no core_period or cfg_period")
    return budgets, periods


def budget_table(budgets, periods, clocks):
    merged = {}
    for direction, clock, side, value, ports in budgets:
        merged.setdefault((direction, clock, " ".join(ports)), {})[side] = value
    rows = []
    for (direction, clock, ports), values in merged.items():
        need("max" in values and "min" in values, f"{ports} ({direction}) lacks a max or a min delay")
        mean_ss = clocks[(clock, "ss")]["mean"]
        mean_ff = clocks[(clock, "ff")]["mean"]
        if direction == "input":
            latest = mean_ss + values["max"]
            earliest = mean_ff + values["min"]
        else:
            latest = periods[clock] + mean_ss - values["max"]
            earliest = mean_ff + values["min"]
        rows.append([", ".join(literal(port) for port in ports.split()), direction, clock,
                     ps(values["max"], 0), ps(values["min"], 0), ps(latest), ps(earliest)])
    header = ["Ports", "Direction", "Clock", "Max (ps)", "Min (ps)", "Latest, SS (ps)", "Earliest, FF (ps)"]
    return simple_table(header, rows)


# ----------------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------------

def read_clock_report(path, corner):
    text = read_text(path)
    need(re.search(rf"^clock_report: PASS at {corner}$", text, re.M),
         f"{path}: no 'clock_report: PASS at {corner}' line")
    found = {}
    for clock in CLOCKS:
        insertion = re.search(rf"^pass  {clock} at {corner}: insertion ([\d.]+) ps over (\d+) registers", text, re.M)
        skew = re.search(rf"^pass  {clock} at {corner}: skew ([\d.]+) ps \(([\d.]+) to ([\d.]+) ps\)", text, re.M)
        spread = re.search(rf"^pass  {clock} at {corner}: (\d+) port-path registers from ([-+\d.]+) to "
                           rf"([-+\d.]+) ps of the mean ([\d.]+) ps", text, re.M)
        need(insertion, f"{path}: no insertion line for {clock}")
        need(skew, f"{path}: no skew line for {clock}")
        need(spread, f"{path}: no port-path line for {clock}")
        srams = re.search(rf"^note  {clock} at {corner}: (\d+) SRAM clock pins from ([\d.]+) to ([\d.]+) ps",
                          text, re.M)
        found[clock] = {
            "registers": int(insertion.group(2)),
            "min": float(skew.group(2)), "max": float(skew.group(3)), "skew": float(skew.group(1)),
            "mean": float(spread.group(4)),
            "port_registers": int(spread.group(1)),
            "port_low": float(spread.group(2)), "port_high": float(spread.group(3)),
            "srams": (int(srams.group(1)), float(srams.group(2)), float(srams.group(3))) if srams else None,
        }
    return found


def clock_table(clocks):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            entry = clocks[(clock, corner)]
            srams = entry["srams"]
            rows.append([clock, corner.upper(), str(entry["registers"]), ps(entry["mean"]), ps(entry["min"]),
                         ps(entry["max"]), ps(entry["skew"]),
                         f"{signed(entry['port_low'])} to {signed(entry['port_high'])}",
                         f"{ps(srams[1])} to {ps(srams[2])}" if srams else "-"])
    header = ["Clock", "Corner", "Registers", "Mean (ps)", "Min (ps)", "Max (ps)", "Skew (ps)",
              "Port registers from mean (ps)", "SRAM clock pins (ps)"]
    return simple_table(header, rows)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def read_power(path):
    text = read_text(path)
    need(re.search(r"^power_ratios: PASS$", text, re.M), f"{path}: no 'power_ratios: PASS' line")
    corner = re.search(r"^power_ratios: \S+ at (\w+), (.+)$", text, re.M)
    need(corner, f"{path}: no line naming the corner")
    need(re.search(r"^\s+run\s+seq mW\s+comb mW\s+clock mW\s+SRAM mW\s+cells mW", text, re.M),
         f"{path}: no power table header")
    rows = {}
    for label, run in POWER_RUNS:
        line = re.search(rf"^\s+{label}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%",
                         text, re.M)
        need(line, f"{path}: no '{label}' row")
        values = [float(value) for value in line.groups()]
        bench = read_text(path.parent / f"{run}.log")
        test = re.search(r"^test (\w+), seed (\d+)", bench, re.M)
        window = re.findall(r"^FIGURE (?:steady|idle)_(?:from|to)_ns ([\d.]+)", bench, re.M)
        need(test and test.group(1) == run and len(window) == 2 and bench.rstrip().endswith("BENCH PASS"),
             f"{path.parent / (run + '.log')}: not a passing bench run of test {run} with its window")
        rows[label] = {"cells": values[4], "srams": values[3], "share": values[5],
                       "bench": f"{run}, seed {test.group(2)}, {float(window[0]):.0f} to {float(window[1]):.0f} ns"}
    return corner.group(1).upper(), rows


def power_table(corner, rows):
    table = []
    for label, run in POWER_RUNS:
        entry = rows[label]
        total = entry["cells"] + entry["srams"]
        table.append([label, ps(entry["cells"], 2), f"{entry['srams']:.2f} (estimate)", ps(total, 2),
                      f"{entry['share']:.1f}%", corner, entry["bench"]])
    header = ["Load", "Standard cells (mW)", "SRAMs (mW)", "Total (mW)", "Cells, share of full load",
              "Corner", "Bench test and window"]
    return simple_table(header, table)


# ----------------------------------------------------------------------------
# Drop, scan and comparison
# ----------------------------------------------------------------------------

def read_drop(path):
    text = read_text(path)
    fields = {}
    for key, pattern in (("net", r"^Net\s+:\s+(\S+)"), ("supply", r"^Supply voltage\s+:\s+([\d.e+-]+) V"),
                         ("worst", r"^Worstcase IR drop:\s+([\d.e+-]+) V"), ("percent", r"^Percentage drop\s+:\s+([\d.]+) %"),
                         ("power", r"^Total power\s+:\s+([\d.e+-]+) W")):
        found = re.search(pattern, text, re.M)
        need(found, f"{path}: no '{pattern}' line")
        fields[key] = found.group(1)
    return fields


def drop_table(drops, lef):
    rows = []
    for fields in drops:
        net = fields["net"]
        need(net in lef["pins"], f"drop report names net {net}, which the LEF lacks")
        sources = len(lef["pins"][net]["shapes"])
        rows.append([literal(net), f"{float(fields['worst']) * 1e3:.1f}", f"{fields['percent']}%",
                     f"{float(fields['power']) * 1e3:.1f}", f"{sources} M9 pin shapes"])
    return simple_table(["Net", "Worst drop (mV)", "Of 0.70 V", "Power drawn (mW)", "Sources"], rows)


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        need(len(words) == 4 and words[0].isdigit() and words[1].isdigit(),
             f"{path}:{number}: cannot read '{line}'")
        chain = chains.setdefault(int(words[0]), {"clock": words[2], "length": 0})
        need(chain["clock"] == words[2], f"{path}:{number}: chain {words[0]} changes clock")
        chain["length"] = max(chain["length"], int(words[1]) + 1)
    need(chains, f"{path}: no chains")
    return chains


def chain_table(chains):
    rows = []
    for index in sorted(chains):
        chain = chains[index]
        polarity = "inverted" if chain["length"] % 2 else "true"
        rows.append([str(index), literal(f"scan_in[{index}]"), literal(f"scan_out[{index}]"),
                     chain["clock"], str(chain["length"]), polarity])
    return simple_table(["Chain", "Input", "Output", "Clock", "Flops", "scan_out against scan_in"], rows)


def read_comparison(path):
    text = read_text(path)
    need(text.rstrip().endswith("end"), f"{path}: cut off before its 'end' line")
    settings = {}
    for key in ("corner", "clock_slew", "data_slew", "load", "sram_pins"):
        found = re.search(rf"^{key}\s+(\S+)", text, re.M)
        need(found, f"{path}: no '{key}' line")
        settings[key] = found.group(1)
    need(settings["corner"] == "ss", f"{path}: corner {settings['corner']}, the table compares SS")
    rows = []
    header = re.search(r"^edge\s+port\s+dir\s+clock\s+figure\s+no_ocv_ps\s+ocv_ps\s+registers$", text, re.M)
    need(header, f"{path}: no column header")
    for line in text[header.end():].splitlines():
        if not line.strip() or line.strip() == "end":
            continue
        words = line.split()
        need(len(words) == 8 and words[0] in SIDES, f"{path}: cannot read '{line}'")
        rows.append({"edge": words[0], "port": words[1], "direction": words[2], "clock": words[3],
                     "figure": words[4], "plain": float(words[5]), "derated": float(words[6]),
                     "registers": int(words[7])})
    need(rows, f"{path}: no rows")
    return {key: float(value) for key, value in settings.items() if key != "corner"}, rows


def comparison_table(settings, rows, model):
    table = []
    for row in rows:
        if row["direction"] == "input":
            value = check_figure(model, row["port"], row["clock"], row["figure"],
                                 settings["clock_slew"], settings["data_slew"])
            figure = row["figure"]
        else:
            value = output_figure(model, row["port"], row["clock"], row["figure"],
                                  settings["clock_slew"], settings["load"])
            figure = f"clock to output, {row['figure']}"
        need(value is not None, f"model {model['library']}: no {row['figure']} arc on {row['port']}")
        table.append([row["edge"], literal(row["port"]), row["clock"], figure, ps(value), ps(row["plain"]),
                      ps(row["derated"]), signed(value - row["plain"]), signed(value - row["derated"])])
    header = ["Edge", "Port", "Clock", "Figure", "Model (ps)", "Flat, no derate (ps)", "Flat, OCV (ps)",
              "Model less flat, no derate", "Model less flat, OCV"]
    return simple_table(header, table)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def section(name, body):
    return f".. begin {name}\n\n{body}\n\n.. end {name}\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the tables of the integration datasheet.")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--lib-ss", type=Path, required=True)
    parser.add_argument("--lib-ff", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="functional constraints")
    parser.add_argument("--clock-ss", type=Path, required=True)
    parser.add_argument("--clock-ff", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True, help="power_ratios.log beside its bench logs")
    parser.add_argument("--drop", type=Path, nargs="+", required=True, help="sign-off drop report per net")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--compare", type=Path, required=True, help="model_vs_flat table")
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--targets-run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        for run in (args.layout_run, args.signoff_run, args.targets_run):
            need(re.fullmatch(r"[a-z][a-z0-9-]*-\d+", run), f"'{run}' is not a run name such as route-04")
        lef = read_lef(args.lef)
        models = {"ss": read_model(args.lib_ss), "ff": read_model(args.lib_ff)}
        clocks = {}
        for corner, path in (("ss", args.clock_ss), ("ff", args.clock_ff)):
            for clock, entry in read_clock_report(path, corner).items():
                clocks[(clock, corner)] = entry
        budgets, periods = read_budgets(args.sdc)
        power_corner, power_rows = read_power(args.power)
        drops = [read_drop(path) for path in args.drop]
        chains = read_chains(args.chains)
        settings, comparison = read_comparison(args.compare)

        signal_pins, supply_pins = pin_tables(lef)
        missing = unmodelled_ports(models, lef)
        parts = [
            section("runs", f".. |RUN| replace:: {args.layout_run}\n"
                            f".. |SIGNOFF| replace:: {args.signoff_run}\n"
                            f".. |TARGETS| replace:: {args.targets_run}"),
            section("outline", outline_table(lef)),
            section("pins", signal_pins),
            section("supply pins", supply_pins),
            section("clocks", clock_table(clocks)),
            section("model clocks", model_clock_table(models, settings["clock_slew"])),
            section("budgets", budget_table(budgets, periods, clocks)),
            section("chains", chain_table(chains)),
            section("drop", drop_table(drops, lef)),
            section("power", power_table(power_corner, power_rows)),
            section("model arcs", model_arc_table(models, settings["clock_slew"], settings["data_slew"],
                                                  settings["load"])),
            section("unmodelled", f"The models of |RUN| have no arc on {', '.join(literal(name) for name in missing)}."
                    if missing else "Every data port of |RUN| has an arc in the models."),
            section("comparison", comparison_table(settings, comparison, models["ss"])),
            section("conditions", f"The arcs are read at a clock slew of {settings['clock_slew']:g} ps, a data "
                                  f"slew of {settings['data_slew']:g} ps and a load of {settings['load']:g} fF, "
                                  f"near the middle of the models' table indices."),
            section("sram pins", "On |RUN| no path from an input port or to an output port meets an SRAM pin."
                    if settings["sram_pins"] == 0 else
                    f"On |RUN| {settings['sram_pins']:g} SRAM pins lie on paths from input ports or to "
                    f"output ports."),
        ]
    except InputError as error:
        print(f"integration_tables: FAIL, {error}", file=sys.stderr)
        return 1

    banner = (".. " + "=" * 76 + "\n"
              ".. integration_tables.rst    generated tables of the integration datasheet\n"
              ".. " + "=" * 76 + "\n"
              "..\n"
              ".. Generated by scripts/integration_tables.py through 'make integration-tables'.\n"
              ".. Do not edit: the next run of the target overwrites it.\n\n")
    args.out.write_text(banner + "\n".join(parts))
    print(f"integration_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
