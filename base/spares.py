#!/usr/bin/env python3
# ============================================================================
# spares.py    spare cell reach check and hand-off list
# ============================================================================

import argparse
import csv
import fnmatch
import math
import os
import re
import sys

ORIENTS   = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
TURNED    = ("E", "W", "FE", "FW")
PHYSICAL  = ("FILLER", "DECAP", "TAPCELL")
MACROS    = ("fakeram",)
TIE_LIMIT = 20
BUCKET_UM = 5.0
SHOWN     = 12


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Kit file
# ----------------------------------------------------------------------------

def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise CheckError(f"kit: unbalanced braces in {text[:40]!r}")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def kit_value(text, name):
    found = re.search(r"^\s*set\s+" + name + r"\s+", text, re.M)
    if not found:
        raise CheckError(f"kit: no {name}")
    rest = text[found.end():]
    if rest.startswith("{"):
        return tcl_words(rest)[0]
    return rest.split(None, 1)[0]


def kit_number(text, name):
    value = kit_value(text, name)
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"kit: {name} is {value!r}, not a number")


def read_kit(path):
    if not os.path.isfile(path):
        raise CheckError(f"no kit file {path}")
    with open(path) as stream:
        text = stream.read()
    kit = {"cells": {}, "role": {}, "clock": {}, "cfg_kinds": set()}

    # Gates
    words = tcl_words(kit_value(text, "spare_cells"))
    if not words or len(words) % 3:
        raise CheckError("kit: spare_cells is not a list of kind, cell, count")
    for kind, cell, _count in zip(words[0::3], words[1::3], words[2::3]):
        kit["cells"].setdefault(kind, set()).add(cell)
        kit["role"][kind] = "gate"

    # Tie cells
    if kit_number(text, "spare_ties") > 0:
        kit["cells"]["tielo"] = {kit_value(text, "spare_tie_cell")}
        kit["role"]["tielo"] = "tie"
    kit["cells"]["tiehi"] = {kit_value(text, "spare_tiehi_cell")}
    kit["role"]["tiehi"] = "tiehi"

    # Flops and their clock gates
    gate_of = dict(zip(*[iter(tcl_words(kit_value(text, "spare_gate_kind")))] * 2))
    flop_cell = kit_value(text, "spare_flop_cell")
    gate_cell = kit_value(text, "spare_gate_cell")
    seen_in = {}
    flops = dict(zip(*[iter(tcl_words(kit_value(text, "spare_flops")))] * 2))
    for cluster_kind, entry in flops.items():
        words = tcl_words(entry)
        if not words or len(words) % 3:
            raise CheckError(f"kit: spare_flops of {cluster_kind} is not a list of kind, clock, count")
        for kind, clock, _count in zip(words[0::3], words[1::3], words[2::3]):
            if kind not in gate_of:
                raise CheckError(f"kit: flop kind {kind} has no gate kind in spare_gate_kind")
            for member, role, cell in ((kind, "flop", flop_cell), (gate_of[kind], "icg", gate_cell)):
                if kit["clock"].get(member, clock) != clock:
                    raise CheckError(f"kit: {member} is clocked by both {kit['clock'][member]} and {clock}")
                kit["clock"][member] = clock
                kit["role"][member] = role
                kit["cells"].setdefault(member, set()).add(cell)
            seen_in.setdefault(kind, set()).add(cluster_kind)
    kit["gate_of"] = gate_of

    # Flops found only in cfg clusters, and their gates, serve the register file
    for kind, cluster_kinds in seen_in.items():
        if cluster_kinds == {"cfg"}:
            kit["cfg_kinds"].update((kind, gate_of[kind]))

    kit["reach"] = kit_number(text, "spare_reach_um")
    kit["reach_cfg"] = kit_number(text, "spare_reach_cfg_um")
    kit["cfg_glob"] = kit_value(text, "spare_reach_cfg_cells")
    return kit


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF file {path}")
        macro = pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"size": None, "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if macros[macro]["size"] is None:
                        raise CheckError(f"{path}:{number}: MACRO {macro} has no SIZE")
                    macro = pin = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macros[macro]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number}: cannot read SIZE of {macro}")
                elif words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[macro]["pins"][pin]["use"] = words[1]
        if macro is not None:
            raise CheckError(f"{path}: MACRO {macro} has no END")
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return macros


def signal_pins(macro, direction):
    return sorted(name for name, pin in macro["pins"].items()
                  if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"cannot read component {' '.join(tokens[:6])}")
    component = {"name": tokens[1], "cell": tokens[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index in range(3, len(tokens) - 1):
        if tokens[index - 1] != "+":
            continue
        if tokens[index] in ("PLACED", "FIXED", "COVER", "FIRM"):
            try:
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orient = tokens[index + 5]
            except (IndexError, ValueError):
                raise CheckError(f"cannot read the location of {tokens[1]}")
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or orient not in ORIENTS:
                raise CheckError(f"cannot read the location of {tokens[1]}")
            component.update(status=tokens[index], x=x, y=y, orient=orient)
    return component


def parse_connections(tokens, net):
    connections = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise CheckError(f"cannot read the connections of net {net} at {tokens[index]!r}")
        try:
            end = tokens.index(")", index)
        except ValueError:
            end = -1
        if end < index + 3:
            raise CheckError(f"cannot read the connections of net {net}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    return connections


def read_def(path, all_nets=False):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF file {path}")
    layout = {"dbu": None, "components": [], "nets": {}}
    declared = {}
    section = None
    statement = []
    net_name = None
    net_tokens = []
    net_done = False
    ended = False
    net_count = 0

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue

            if section == "NETS" and net_name is not None:
                # Routing after the first '+' is skipped for speed
                if not net_done:
                    if "+" in words:
                        words = words[:words.index("+")]
                        net_done = True
                    net_tokens.extend(word for word in words if word != ";")
                if line.rstrip().endswith(";"):
                    connections = parse_connections(net_tokens, net_name)
                    if all_nets or any(inst.startswith("spare_") for inst, _ in connections):
                        layout["nets"][net_name] = connections
                    net_name = None
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or net_name is not None:
                    raise CheckError(f"{path}:{number}: END {section} inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] == ";":
                    layout["components"].append(parse_component(statement))
                    statement = []
                continue

            if section == "NETS":
                if words[0] != "-" or len(words) < 2:
                    raise CheckError(f"{path}:{number}: cannot read NETS line")
                net_name = words[1]
                net_count += 1
                net_tokens = []
                net_done = False
                rest = words[2:]
                if "+" in rest:
                    rest = rest[:rest.index("+")]
                    net_done = True
                net_tokens.extend(word for word in rest if word != ";")
                if line.rstrip().endswith(";"):
                    connections = parse_connections(net_tokens, net_name)
                    if all_nets or any(inst.startswith("spare_") for inst, _ in connections):
                        layout["nets"][net_name] = connections
                    net_name = None
                continue

            if section is not None:
                continue
            if words[0] == "UNITS" and len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["dbu"] = int(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
                break
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            elif len(words) > 1 and words[1].isdigit() and words[-1] == ";" and len(words) == 3:
                section = words[0]

    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the DEF is cut short")
    if layout["dbu"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
    if len(layout["components"]) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: COMPONENTS declares {declared['COMPONENTS']} and holds {len(layout['components'])}")
    if net_count != declared["NETS"]:
        raise CheckError(f"{path}: NETS declares {declared['NETS']} and holds {net_count}")
    return layout


def centre(component, macro, dbu):
    width, height = (size * dbu for size in macro["size"])
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"] + width / 2) / dbu, (component["y"] + height / 2) / dbu


# ----------------------------------------------------------------------------
# Spares and cells of the layout
# ----------------------------------------------------------------------------

def sort_layout(layout, kit, macros):
    kinds = sorted(kit["role"], key=len, reverse=True)
    spare_name = re.compile(r"^spare_(.+)_(" + "|".join(map(re.escape, kinds)) + r")_(\d+)$")
    spares, cells, unplaced = [], [], []
    dbu = layout["dbu"]

    for component in layout["components"]:
        macro = macros.get(component["cell"])
        if macro is None:
            raise CheckError(f"no LEF for {component['cell']} ({unescape(component['name'])})")
        name = component["name"]
        if name.startswith("spare_"):
            found = spare_name.match(name)
            if not found:
                raise CheckError(f"{name} is of no kind of the kit")
            if component["x"] is None:
                raise CheckError(f"{name} is not placed")
            spare = dict(component, cluster=found.group(1), kind=found.group(2), index=int(found.group(3)))
            spare["cx"], spare["cy"] = centre(component, macro, dbu)
            spares.append(spare)
            continue
        if component["cell"].startswith(PHYSICAL + MACROS) or macro["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        x, y = centre(component, macro, dbu)
        cells.append((x, y, unescape(name)))
    return spares, cells, unplaced


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def worst_reach(cells, points):
    # Distances are Manhattan, as the wires of a fix run. Buckets are
    # visited from the largest bound down, and a bucket whose
    # bound is under the worst found so far cannot hold a worse cell
    buckets = {}
    for cell in cells:
        key = (math.floor(cell[0] / BUCKET_UM), math.floor(cell[1] / BUCKET_UM))
        buckets.setdefault(key, []).append(cell)

    plans = []
    for (column, row), members in buckets.items():
        x0, y0 = column * BUCKET_UM, row * BUCKET_UM
        x1, y1 = x0 + BUCKET_UM, y0 + BUCKET_UM
        near, far = [], []
        for px, py in points:
            dx = max(x0 - px, 0.0, px - x1)
            dy = max(y0 - py, 0.0, py - y1)
            near.append(dx + dy)
            far.append(max(px - x0, x1 - px) + max(py - y0, y1 - py))
        bound = min(far)
        candidates = [point for point, distance in zip(points, near) if distance <= bound]
        plans.append((bound, members, candidates))
    plans.sort(key=lambda plan: plan[0], reverse=True)

    worst, worst_cell = -1.0, None
    for bound, members, candidates in plans:
        if bound <= worst:
            break
        for x, y, name in members:
            distance = min(abs(x - px) + abs(y - py) for px, py in candidates)
            if distance > worst:
                worst, worst_cell = distance, (x, y, name)
    return worst, worst_cell


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def source_net(net, nets, cells):
    """The net ahead of the buffers and inverter pairs that repair put on a
    net, or None where an odd number of inverters stands between them."""
    inverted = False
    for _ in range(64):
        driver = next(((inst, cells.get(inst, "")) for inst, pin in nets.get(net, [])
                       if pin == "Y" and re.match(r"(BUF|HB|INV)", cells.get(inst, ""))), None)
        if driver is None:
            return None if inverted else net
        if driver[1].startswith("INV"):
            inverted = not inverted
        net = next((name for name, connections in nets.items() if (driver[0], "A") in connections), None)
    return None


def check_connections(spares, layout, kit, macros, findings, used=frozenset(), reset_stages=None):
    nets = layout["nets"]
    cells = {component["name"]: component["cell"] for component in layout["components"]}
    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst.startswith("spare_"):
                pins.setdefault(inst, {})[pin] = net

    # Tie nets and gated clock nets of each cluster
    tie_nets = {}
    high_nets = {}
    gate_nets = {}
    for spare in spares:
        role = kit["role"][spare["kind"]]
        if role not in ("tie", "tiehi", "icg"):
            continue
        for pin in signal_pins(macros[spare["cell"]], "OUTPUT"):
            net = pins.get(spare["name"], {}).get(pin)
            if net is None:
                findings["tie and gate outputs driven"].append(f"{spare['name']} {pin} drives no net")
            elif role == "tie":
                tie_nets.setdefault(spare["cluster"], {})[net] = spare["name"]
            elif role == "tiehi":
                high_nets.setdefault(spare["cluster"], {})[net] = spare["name"]
            else:
                gate_nets.setdefault((spare["cluster"], spare["kind"]), set()).add(net)

    for spare in spares:
        name, cluster, kind = spare["name"], spare["cluster"], spare["kind"]
        if name in used:
            continue
        role = kit["role"][kind]
        macro = macros[spare["cell"]]
        own = pins.get(name, {})
        ties = tie_nets.get(cluster, {})

        if spare["cell"] not in kit["cells"][kind]:
            findings["kit cells"].append(f"{name} is {spare['cell']}, which the kit does not list for {kind}")
        if spare["status"] != "FIXED":
            findings["spares FIXED"].append(f"{name} is {spare['status']}")

        if role == "gate":
            for pin in signal_pins(macro, "INPUT"):
                if own.get(pin) not in ties:
                    findings["gate inputs tied in cluster"].append(
                        f"{name} {pin} is on {own.get(pin) or 'no net'}, not a tie net of {cluster}")
            for pin in signal_pins(macro, "OUTPUT"):
                net = own.get(pin)
                if net is not None and len(nets[net]) > 1:
                    findings["gate outputs open"].append(
                        f"{name} {pin} drives {net} with {len(nets[net]) - 1} other connections")

        elif role in ("flop", "icg"):
            tied = "D" if role == "flop" else "ENA"
            for pin in (tied, "CLK"):
                if pin not in macro["pins"]:
                    raise CheckError(f"{spare['cell']} has no pin {pin}")
            for pin in signal_pins(macro, "INPUT"):
                if pin not in own:
                    findings["flop and gate inputs connected"].append(f"{name} {pin} is on no net")
            if role == "icg" and reset_stages is not None:
                # Release 1.5: the enable is the inverted output of a reset
                # stage of the gate's own clock
                pattern = reset_stages.get(kind)
                net = own.get(tied)
                drivers = [inst.replace("\\", "") for inst, pin in nets.get(source_net(net, nets, cells), [])
                           if pin == "QN"]
                if pattern is None or not any(re.search(pattern, inst) for inst in drivers):
                    findings["flop D tied low, gate ENA tied high"].append(
                        f"{name} {tied} is on {net or 'no net'}, not a reset stage's QN for {kind}")
            else:
                wanted = ties if role == "flop" else high_nets.get(cluster, {})
                if own.get(tied) not in wanted:
                    level = "low" if role == "flop" else "high"
                    findings["flop D tied low, gate ENA tied high"].append(
                        f"{name} {tied} is on {own.get(tied) or 'no net'}, not a tie-{level} net of {cluster}")
            if role == "flop":
                gate_kind = kit["gate_of"][kind]
                if own.get("CLK") not in gate_nets.get((cluster, gate_kind), set()):
                    findings["flop clocks from own gate"].append(
                        f"{name} CLK is on {own.get('CLK') or 'no net'}, not on the {gate_kind} output of {cluster}")

    # Loads on each tie cell
    for cluster in sorted(set(tie_nets) | set(high_nets)):
        for net, driver in sorted({**tie_nets.get(cluster, {}), **high_nets.get(cluster, {})}.items()):
            loads = len(nets[net]) - 1
            if loads > TIE_LIMIT:
                findings["tie loads"].append(f"{net} ({driver}) has {loads} loads, more than {TIE_LIMIT}")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_used(path):
    """Spares that a change wired, from the cell column of its connection list."""
    if not path:
        return set()
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "cell" not in rows[0]:
        raise CheckError(f"{path} has no cell column")
    return {row["cell"] for row in rows if row["cell"].startswith("spare_")}


def load(args):
    kit = read_kit(args.kit)
    macros = read_lefs(args.lef)
    layout = read_def(args.def_file, all_nets=bool(args.reset_enables))
    spares, cells, unplaced = sort_layout(layout, kit, macros)
    if not spares:
        raise CheckError(f"no spare cells in {args.def_file}")
    return kit, macros, layout, spares, cells, unplaced


def reach(args):
    kit, macros, layout, spares, cells, unplaced = load(args)
    reasons = []
    rows = []

    # Spares that a change has used are out of the kit
    used = read_used(args.used)
    unknown = sorted(used - {spare["name"] for spare in spares})
    if unknown:
        reasons.append(f"the connection list names {unknown[0]}, which is not a spare of the DEF")
    kit_spares = spares
    spares = [spare for spare in spares if spare["name"] not in used]

    # Reach of each kind
    gaps = []
    glob = kit["cfg_glob"]
    cfg_cells = [cell for cell in cells if fnmatch.fnmatchcase(cell[2], glob)]
    if unplaced:
        reasons.append(f"{len(unplaced)} cells not placed, first {unescape(unplaced[0])}")
    if not cells:
        reasons.append("no standard cells to reach")
    for kind in sorted(kit["role"], key=lambda kind: (kind in kit["cfg_kinds"], kind)):
        points = [(spare["cx"], spare["cy"]) for spare in spares if spare["kind"] == kind]
        if kind in kit["cfg_kinds"]:
            bound, reached = kit["reach_cfg"], cfg_cells
            if not cfg_cells:
                reasons.append(f"{kind}: no cell matches {glob}")
        else:
            bound, reached = kit["reach"], cells
        if not points:
            reasons.append(f"no {kind} spare in the DEF")
            rows.append((kind, 0, None, bound, None, "FAIL"))
            continue
        worst, cell = worst_reach(reached, points) if reached else (-1.0, None)
        result = "PASS" if cell is not None and worst <= bound else "FAIL"
        if cell is not None and worst > bound:
            reasons.append(f"{kind} reach {worst:.2f} um at {cell[2]}, bound {bound:g} um")
        rows.append((kind, len(points), worst if cell else None, bound, cell, result))
        if used and reached and any(spare["kind"] == kind and spare["name"] in used for spare in kit_spares):
            whole = [(spare["cx"], spare["cy"]) for spare in kit_spares if spare["kind"] == kind]
            gaps.append((kind, worst_reach(reached, whole)[0], worst if cell else None, bound))

    # Connections
    checks = ("kit cells", "spares FIXED", "gate inputs tied in cluster", "gate outputs open",
              "flop D tied low, gate ENA tied high", "flop clocks from own gate", "flop and gate inputs connected",
              "tie and gate outputs driven", "tie loads")
    findings = {check: [] for check in checks}
    reset_stages = None
    if args.reset_enables:
        reset_stages = dict(item.split("=", 1) for item in args.reset_enables)
    check_connections(kit_spares, layout, kit, macros, findings, used, reset_stages)
    for check in checks:
        if findings[check]:
            reasons.append(f"{check}: {findings[check][0]}")

    # Report
    clusters = {spare["cluster"] for spare in spares}
    lines = [f"Spare reach of {args.def_file}", "",
             f"{'standard cells':<22} {len(cells)}",
             f"{glob + ' cells':<22} {len(cfg_cells)}",
             f"{'spares':<22} {len(spares)}",
             f"{'clusters':<22} {len(clusters)}", "",
             f"{'kind':<7} {'spares':>6} {'worst_um':>9} {'bound_um':>9} {'worst_x':>8} {'worst_y':>8}  {'result':<6}  worst_cell"]
    for kind, count, worst, bound, cell, result in rows:
        shown = f"{worst:9.2f}" if worst is not None else f"{'-':>9}"
        x = f"{cell[0]:8.2f}" if cell else f"{'-':>8}"
        y = f"{cell[1]:8.2f}" if cell else f"{'-':>8}"
        lines.append(f"{kind:<7} {count:>6} {shown} {bound:9.2f} {x} {y}  {result:<6}  {cell[2] if cell else '-'}")
    if used:
        lines.append("")
        lines.append(f"Used by the change: {len(used)} spares, left out of the reach and connection checks")
        lines.append(f"{'kind':<7} {'whole_um':>9} {'left_um':>9} {'gap_um':>8} {'bound_um':>9}")
        for kind, whole, left, bound in gaps:
            left_text = f"{left:9.2f}" if left is not None else f"{'-':>9}"
            gap_text = f"{left - whole:8.2f}" if left is not None else f"{'-':>8}"
            lines.append(f"{kind:<7} {whole:9.2f} {left_text} {gap_text} {bound:9.2f}")
    lines.append("")
    lines.append("Connections")
    for check in checks:
        found = findings[check]
        lines.append(f"  {check:<32} {'PASS' if not found else f'FAIL {len(found)}'}")
        for finding in found[:SHOWN]:
            lines.append(f"    {finding}")
        if len(found) > SHOWN:
            lines.append(f"    and {len(found) - SHOWN} more")
    lines.append("")
    verdict = "spare reach: PASS" if not reasons else f"spare reach: FAIL ({reasons[0]})"
    if len(reasons) > 1:
        verdict = f"{verdict[:-1]}, and {len(reasons) - 1} more)"
    lines.append(verdict)

    write_report(args.out, "\n".join(lines) + "\n")
    print(verdict)
    return 0 if not reasons else 1


def spare_list(args):
    kit, macros, layout, spares, _cells, _unplaced = load(args)
    dbu = layout["dbu"]
    used = read_used(args.used)
    unknown = sorted(used - {spare["name"] for spare in spares})
    if unknown:
        raise CheckError(f"the connection list names {unknown[0]}, which is not a spare of the DEF")
    counts = {}
    for spare in spares:
        counts[spare["kind"]] = counts.get(spare["kind"], 0) + 1
    missing = [kind for kind in sorted(kit["role"]) if kind not in counts]
    if missing:
        raise CheckError(f"no {missing[0]} spare in the DEF")

    directory = os.path.dirname(args.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# Spare cells of {args.def_file}, generated by base/spares.py\n")
        stream.write(f"# {len(spares)} spares: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)) + "\n")
        stream.write("# x_um and y_um give the cell origin\n")
        if used:
            stream.write(f"# {len(used)} spares used by the change of {args.used}, marked in the used column\n")
        writer = csv.writer(stream, lineterminator="\n")
        header = ("name", "cell", "kind", "cluster", "x_um", "y_um", "orientation", "clock")
        writer.writerow(header + (("used",) if used else ()))
        for spare in sorted(spares, key=lambda spare: (spare["cluster"], spare["name"])):
            row = (spare["name"], spare["cell"], spare["kind"], spare["cluster"],
                   f"{spare['x'] / dbu:.3f}", f"{spare['y'] / dbu:.3f}", spare["orient"],
                   kit["clock"].get(spare["kind"], ""))
            writer.writerow(row + (("yes" if spare["name"] in used else "no",) if used else ()))
    print(f"spare list: {len(spares)} spares, {len(used)} used -> {args.out}")
    return 0


def write_report(path, text):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("reach", "list"):
        sub = commands.add_parser(command)
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--lef", nargs="+", required=True)
        sub.add_argument("--kit", required=True)
        sub.add_argument("--out", required=True)
        sub.add_argument("--used", help="connection list of a change; its spares are marked used")
        sub.add_argument("--reset-enables", nargs="+", metavar="KIND=REGEX",
                         help="gate kinds whose enable is a reset stage's QN, by the stage's name")
    args = parser.parse_args()

    label = "spare reach" if args.command == "reach" else "spare list"
    try:
        return reach(args) if args.command == "reach" else spare_list(args)
    except CheckError as error:
        reason = str(error)
    except Exception as error:
        reason = f"crashed, {type(error).__name__}: {error}"
    if args.command == "reach":
        try:
            write_report(args.out, f"Spare reach of {args.def_file}\n\n{label}: FAIL ({reason})\n")
        except OSError:
            pass
    print(f"{label}: FAIL ({reason})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
