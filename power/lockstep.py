#!/usr/bin/env python3
# ============================================================================
# lockstep.py    RTL copy with its modules renamed by suffix
# ============================================================================
"""Copy RTL files with every module they define renamed by a suffix."""

import argparse
import pathlib
import re
import sys

KEYWORDS = set("""
    alias always always_comb always_ff always_latch and assert assign assume automatic before begin bind bins
    binsof bit break buf bufif0 bufif1 byte case casex casez cell chandle checker class clocking cmos config
    const constraint context continue cover covergroup coverpoint cross deassign default defparam design
    disable dist do edge else end endcase endchecker endclass endclocking endconfig endfunction endgenerate
    endgroup endinterface endmodule endpackage endprimitive endprogram endproperty endspecify endsequence
    endtable endtask enum event eventually expect export extends extern final first_match for force foreach
    forever fork forkjoin function generate genvar global highz0 highz1 if iff ifnone ignore_bins
    illegal_bins implements implies import incdir include initial inout input inside instance int integer
    interconnect interface intersect join join_any join_none large let liblist library local localparam logic
    longint macromodule matches medium modport module nand negedge nettype new nexttime nmos nor
    noshowcancelled not notif0 notif1 null or output package packed parameter pmos posedge primitive priority
    program property protected pull0 pull1 pulldown pullup pulsestyle_ondetect pulsestyle_onevent pure rand
    randc randcase randsequence rcmos real realtime ref reg reject_on release repeat restrict return rnmos
    rpmos rtran rtranif0 rtranif1 s_always s_eventually s_nexttime s_until s_until_with scalared sequence
    shortint shortreal showcancelled signed small soft solve specify specparam static string strong strong0
    strong1 struct super supply0 supply1 sync_accept_on sync_reject_on table tagged task this throughout time
    timeprecision timeunit tran tranif0 tranif1 tri tri0 tri1 triand trior trireg type typedef union unique
    unique0 unsigned until until_with untyped use uwire var vectored virtual void wait wait_order wand weak
    weak0 weak1 while wildcard wire with within wor xnor xor
""".split())

DEFINITION = re.compile(r"\b(module|macromodule|interface|program|package)\s+(?:(?:automatic|static)\s+)?(\w+)")
END_LABEL = re.compile(r"\b(?:endmodule|endinterface|endprogram)\s*:\s*(\w+)")

# A module item of the form TYPE [#(...)] NAME [dimensions] (
INSTANCE = re.compile(r"(?<![\w.$'`])(\w+)\b(\s*)(?=#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)*\()")
INSTANCE_NAME = re.compile(r"\s*(\w+)")
UNHANDLED = re.compile(r"\b(bind|defparam|config)\b")


# ----------------------------------------------------------------------------
# Source text
# ----------------------------------------------------------------------------

def blank_comments(text):
    """Return the text with comments, strings and directives blanked, offsets kept."""
    out = list(text)
    i = 0
    length = len(text)

    def blank(start, end):
        for k in range(start, end):
            if out[k] != "\n":
                out[k] = " "

    while i < length:
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = length if end < 0 else end
            blank(i, end)
            i = end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            end = length if end < 0 else end + 2
            blank(i, end)
            i = end
        elif text[i] == '"':
            end = i + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end = min(end + 1, length)
            blank(i, end)
            i = end
        elif text[i] == "`":
            end = i + 1
            while end < length and (text[end].isalnum() or text[end] == "_"):
                end += 1
            blank(i, end)
            i = end
        else:
            i += 1
    return "".join(out)


def skip_parameters(code, start):
    """Return the offset after a #( ... ) list that starts at or after start."""
    hash_at = code.index("#", start)
    depth = 0
    for offset in range(code.index("(", hash_at), len(code)):
        if code[offset] == "(":
            depth += 1
        elif code[offset] == ")":
            depth -= 1
            if depth == 0:
                return offset + 1
    raise ValueError("unbalanced parameter list")


def instantiations(code):
    """Yield (offset, type name) for every module instantiation in the code."""
    for match in INSTANCE.finditer(code):
        name = match.group(1)
        if name in KEYWORDS or name[0].isdigit():
            continue
        after = match.end()
        if code[after] == "#":
            after = skip_parameters(code, after)
        instance = INSTANCE_NAME.match(code, after)
        if not instance or instance.group(1) in KEYWORDS:
            continue
        previous = code[:match.start()].rstrip().split()
        if previous and previous[-1] in ("function", "task", "automatic", "static", "module", "macromodule"):
            continue
        yield match.start(), name


# ----------------------------------------------------------------------------
# Renaming
# ----------------------------------------------------------------------------

def read_sources(paths):
    sources = []
    for path in paths:
        text = path.read_text()
        code = blank_comments(text)
        unhandled = UNHANDLED.search(code)
        if unhandled:
            sys.exit(f"lockstep.py: {path} uses {unhandled.group(1)}, which the renaming does not follow")
        sources.append((path, text, code))
    return sources


def defined_names(sources):
    modules = {}
    packages = {}
    for path, _, code in sources:
        for match in DEFINITION.finditer(code):
            kind, name = match.groups()
            table = packages if kind == "package" else modules
            if name in table:
                sys.exit(f"lockstep.py: {name} is defined in {table[name]} and again in {path}")
            table[name] = path
    return modules, packages


def rename(text, code, renamed, suffix):
    edits = []
    for match in DEFINITION.finditer(code):
        if match.group(2) in renamed:
            edits.append(match.start(2))
    for match in END_LABEL.finditer(code):
        if match.group(1) in renamed:
            edits.append(match.start(1))
    for offset, name in instantiations(code):
        if name in renamed:
            edits.append(offset)

    edits = sorted(set(edits))
    pieces = []
    last = 0
    for offset in edits:
        end = offset
        while end < len(text) and (text[end].isalnum() or text[end] == "_"):
            end += 1
        pieces.append(text[last:end])
        pieces.append(suffix)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), len(edits)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with their modules renamed by a suffix.")
    parser.add_argument("--suffix", required=True, help="appended to every module name, such as _r14")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the renamed copy")
    parser.add_argument("--keep", action="append", default=[], metavar="MODULE",
                        help="a module that keeps its name (a cell or macro), once for each")
    parser.add_argument("files", nargs="+", type=pathlib.Path, help="RTL files in compile order")
    args = parser.parse_args()

    if not re.fullmatch(r"\w+", args.suffix):
        sys.exit(f"lockstep.py: the suffix {args.suffix!r} is not part of an identifier")
    names = [path.name for path in args.files]
    if len(set(names)) != len(names):
        sys.exit("lockstep.py: two of the files share a name")

    sources = read_sources(args.files)
    modules, packages = defined_names(sources)
    renamed = set(modules) - set(args.keep)
    known = set(modules) | set(args.keep)

    # Undefined modules fail here rather than bind to the other copy
    for path, _, code in sources:
        for _, name in instantiations(code):
            if name not in known:
                sys.exit(f"lockstep.py: {path} instantiates {name}, which no file defines and --keep does not name")

    args.out.mkdir(parents=True, exist_ok=True)
    module_files = []
    package_files = []
    edits = 0
    for path, text, code in sources:
        if any(defined == path for defined in packages.values()):
            if any(defined == path for defined in modules.values()):
                sys.exit(f"lockstep.py: {path} holds a package and a module, which cannot be shared and renamed")
            (args.out / path.name).write_text(text)
            package_files.append(path.name)
            continue
        new_text, count = rename(text, code, renamed, args.suffix)
        (args.out / path.name).write_text(new_text)
        module_files.append(path.name)
        edits += count

    # Module files in compile order, and the packages to compile once for every copy
    (args.out / "sources.txt").write_text("".join(f"{args.out / name}\n" for name in module_files))
    (args.out / "packages.txt").write_text("".join(f"{args.out / name}\n" for name in package_files))
    print(f"lockstep.py: {len(renamed)} modules renamed with {args.suffix} ({edits} names changed), "
          f"{len(packages)} packages kept, in {args.out}")


if __name__ == "__main__":
    main()
