#!/usr/bin/env python3
# ============================================================================
# changes.py    layers, nets and connections a metal-only change altered
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

def read_def(path):
    """Components, per-net connections and per-net wiring of a DEF."""
    components = {}
    connections = {}
    wiring = {}
    section = None
    current = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END "):
                if section == "nets" and current is not None:
                    store(current, text, connections, wiring)
                section = None
                current = None
                continue
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    if current is not None:
                        store(current, text, connections, wiring)
                    current = stripped.split()[1].replace("\\", "")
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
    return components, connections, wiring


def store(net, text, connections, wiring):
    body = " ".join(text)
    head = body.split("+ ROUTED")[0]
    pins = set()
    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        pins.add((cell.replace("\\", ""), pin))
    connections[net] = pins
    routed = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
    routed = re.split(r"\+ (USE|SOURCE|WEIGHT|PROPERTY)", routed)[0]
    segments = []
    for piece in re.split(r"\bNEW\b", routed):
        piece = piece.strip().rstrip(";").strip()
        if piece:
            segments.append(" ".join(piece.split()))
    wiring[net] = segments


def read_via_layers(paths):
    """Cut and metal layers of each via named in the LEFs and DEFs."""
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for block in re.finditer(r"^\s*VIA (\S+).*?^\s*END \1", text, re.M | re.S):
            vias[block.group(1)] = set(re.findall(r"LAYER (\S+)", block.group(0)))
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        if section:
            for entry in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
                layers = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry.group(2)))
                names = set()
                for triple in layers:
                    names.update(triple)
                names.update(re.findall(r"\+ RECT (\S+)", entry.group(2)))
                vias[entry.group(1)] = names
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers-out", required=True)
    parser.add_argument("--connections-out", required=True)
    parser.add_argument("--expect-layers", help="comma list: the layers the change may use")
    args = parser.parse_args()

    start_cells, start_pins, start_wires = read_def(args.start)
    final_cells, final_pins, final_wires = read_def(args.final)
    vias = read_via_layers(args.lef + [args.start, args.final])

    problems = []
    for name in sorted(set(start_cells) | set(final_cells)):
        if start_cells.get(name) != final_cells.get(name):
            problems.append(f"cell {name}: {start_cells.get(name)} -> {final_cells.get(name)}")

    rerouted = []
    layer_nets = defaultdict(set)
    for net in sorted(set(start_wires) | set(final_wires)):
        before = start_wires.get(net, [])
        after = final_wires.get(net, [])
        if sorted(before) == sorted(after):
            continue
        rerouted.append(net)
        removed = set(before) - set(after)
        added = set(after) - set(before)
        for segment in removed | added:
            words = segment.split()
            layer = words[0] if words else ""
            if re.match(r"^M\d+$", layer):
                layer_nets[layer].add(net)
            for word in words[1:]:
                for via_layer in vias.get(word, ()):
                    if re.match(r"^(M|V)\d+$", via_layer):
                        layer_nets[via_layer].add(net)
        if not (removed | added):
            layer_nets["order"].add(net)

    pin_changes = []
    for net in sorted(set(start_pins) | set(final_pins)):
        before = start_pins.get(net, set())
        after = final_pins.get(net, set())
        for cell, pin in sorted(after - before):
            pin_changes.append((cell, pin, net, "connected"))
        for cell, pin in sorted(before - after):
            pin_changes.append((cell, pin, net, "disconnected"))

    def order(layer):
        found = re.match(r"^([MV])(\d+)$", layer)
        return (int(found.group(2)), found.group(1) == "V") if found else (99, True)

    source = f"# Generated by eco2/changes.py from {args.start} and {args.final}\n"
    with open(args.layers_out, "w") as out:
        out.write(source)
        out.write("# nets whose wires or vias changed on each layer\n")
        out.write("layer,nets\n")
        for layer in sorted(layer_nets, key=order):
            out.write(f"{layer},{len(layer_nets[layer])}\n")
        out.write(f"all,{len(rerouted)}\n")
    with open(args.connections_out, "w") as out:
        out.write(source)
        out.write("# each pin that joined or left a net\n")
        out.write("cell,pin,net,change\n")
        for cell, pin, net, change in sorted(pin_changes, key=lambda row: (row[0], row[1], row[3])):
            out.write(f"{cell},{pin},{net},{change}\n")

    print(f"changes: {len(rerouted)} nets rerouted, {len(pin_changes)} pin changes, "
          f"layers {' '.join(sorted(layer_nets, key=order))}")
    if args.expect_layers:
        allowed = set(args.expect_layers.split(","))
        outside = sorted(set(layer_nets) - allowed, key=order)
        if outside:
            problems.append("layers outside the allowed list: " + " ".join(outside))
    for problem in problems[:20]:
        print(f"changes: {problem}")
    if problems:
        print(f"changes: FAIL, {len(problems)} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
