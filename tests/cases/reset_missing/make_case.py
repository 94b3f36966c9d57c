#!/usr/bin/env python3
# ============================================================================
# make_case.py    netlist with the reset taken off one ready register
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def parse(text):
    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    return cells, driver


# Every use of a name below is followed by a space, which ends an escaped one
def renamed(name):
    return f"{name}_noreset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default=r"u_row_control.pix_tready$")
    parser.add_argument("--reset-tree", default=r"^\\u_(core|cfg)_reset\.")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    cells, driver = parse(text)

    targets = [name for name, (master, _) in cells.items()
               if master.startswith("DFF") and args.register in name]
    if len(targets) != 1:
        sys.exit(f"make_case: {len(targets)} flops match {args.register}, expected 1")
    target = targets[0]

    # Each reset copy with the value it takes out of reset. The tree's flops
    # hold the active-low reset, so their QN is 0 out of reset.
    inactive = {}
    tree = re.compile(args.reset_tree)
    for name, (master, pins) in cells.items():
        if tree.search(name) and master.startswith("DFF"):
            inactive[pins["QN"]] = 0
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if re.match(r"^(INV|BUF|HB)", master) and pins.get("A") in inactive and pins["Y"] not in inactive:
                value = inactive[pins["A"]]
                inactive[pins["Y"]] = 1 - value if master.startswith("INV") else value
                changed = True
    if not inactive:
        sys.exit("make_case: no reset tree found")

    # The gates between the reset and the register are copied, with the
    # reset tied inactive, so no other register loses its reset
    copies = {}
    new_cells = []
    new_wires = []
    tied = []

    def without_reset(net):
        if net in inactive:
            tied.append(net)
            return f"1'b{inactive[net]}"
        if net in copies:
            return copies[net]
        name = driver.get(net)
        if name is None:
            return net
        master, pins = cells[name]
        if re.match(r"^(DFF|SDF|ICG|fakeram)", master):
            return net
        copies[net] = net
        inputs = {pin: without_reset(value) for pin, value in pins.items() if pin not in OUTPUTS}
        if all(inputs[pin] == pins[pin] for pin in inputs):
            return net
        outputs = {pin: renamed(value) for pin, value in pins.items() if pin in OUTPUTS}
        for pin, value in pins.items():
            if pin in OUTPUTS:
                copies[value] = outputs[pin]
                new_wires.append(outputs[pin])
        connections = ",\n".join(f"    .{pin}({value} )" for pin, value in {**outputs, **inputs}.items())
        new_cells.append(f"  {master} {renamed(name)} (\n{connections}\n  );")
        return copies[net]

    master, pins = cells[target]
    new_d = without_reset(pins["D"])
    if not tied:
        sys.exit(f"make_case: no reset reaches the D input of {target}")

    # Point the register at the copy and add the copies before endmodule
    pattern = re.compile(re.escape(target) + r"(\s*\(.*?)\.D\(\s*" + re.escape(pins["D"]) + r"\s*\)", re.S)
    text, count = pattern.subn(lambda m: f"{target}{m.group(1)}.D({new_d} )", text, count=1)
    if count != 1:
        sys.exit(f"make_case: cannot rewire {target}")
    extra = "\n".join([f"  wire {wire} ;" for wire in new_wires] + new_cells)
    head, tail = text.rsplit("endmodule", 1)
    with open(args.output, "w") as stream:
        stream.write(f"{head}{extra}\nendmodule{tail}")
    print(f"make_case: {target} without its reset, {len(new_cells)} gates copied, "
          f"{len(tied)} reset pins tied inactive -> {args.output}")


if __name__ == "__main__":
    main()
