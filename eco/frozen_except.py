#!/usr/bin/env python3
# ============================================================================
# frozen_except.py    except list of the ECO's frozen table
# ============================================================================

import argparse
import json
import sys

BEGIN = "# except list: written by eco/frozen_except.py from the ECO's own logs"
END = "# end of except list"

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--toml", required=True)
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

# Release 1.0 gates that the sweep removed, then added registers and gates
removed = sorted(line.strip().replace("\\", "") for line in open(args.removed) if line.strip())
summary = json.load(open(args.summary))
added = sorted(summary["added_registers"] + summary["added_gates"])

lines = [BEGIN, "except = ["]
for name in removed + added:
    lines.append(f'  "{name}",')
lines.append("]")
lines.append(END)
block = "\n".join(lines)

text = open(args.toml).read()
if BEGIN not in text or END not in text:
    sys.exit(f"frozen_except: {args.toml} has no except list markers")
head, rest = text.split(BEGIN, 1)
_, tail = rest.split(END, 1)
new = head + block + tail

if args.check:
    if new != text:
        sys.exit(f"frozen_except: the except list in {args.toml} differs from the ECO's logs")
    print(f"frozen_except: {len(removed)} removed and {len(added)} added cells listed as the ECO made them")
else:
    open(args.toml, "w").write(new)
    print(f"frozen_except: {len(removed)} removed and {len(added)} added cells written to {args.toml}")
