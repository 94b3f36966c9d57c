#!/usr/bin/env python3
# ============================================================================
# enable_drops.py    bench runs on copies with one enable term dropped
# ============================================================================
"""Bench runs of the patched RTL with one enable term dropped per copy."""

import argparse
import concurrent.futures
import csv
import difflib
import hashlib
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import tomllib

CONTROL = "control"


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

def case_name(gate, term):
    short = gate.split(".")[-1].removeprefix("u_").removesuffix("_gate")
    slug = term.replace("~rst_n", "reset").replace("(|", "any_").replace("~", "not_")
    return short + "_" + re.sub(r"[^a-z0-9_]", "", slug)


def read_cases(paths):
    """A [[case]] block with a list of terms drops each in turn from its
    line; one with a name makes one edit. [reason] explains the cases that
    are known to pass every run."""
    cases, reasons = [], {}
    for path in paths:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        reasons.update(data.get("reason", {}))
        for block in data.get("case", []):
            for key in ("gate", "file", "line"):
                if not isinstance(block.get(key), str) or not block[key]:
                    raise CaseError(f"{path}: a case lacks '{key}': {block}")
            if "terms" in block:
                if not block["terms"] or set(block) - {"gate", "file", "line", "terms"}:
                    raise CaseError(f"{path}: a block of terms takes gate, file, line and terms only: {block}")
                for term in block["terms"]:
                    cases.append({"name": case_name(block["gate"], term), "gate": block["gate"], "term": term,
                                  "file": block["file"], "line": block["line"], "drop": term})
                continue
            for key in ("name", "term"):
                if not isinstance(block.get(key), str) or not block[key]:
                    raise CaseError(f"{path}: a case lacks '{key}': {block}")
            if ("drop" in block) == ("replace" in block):
                raise CaseError(f"{path}: case {block['name']} needs either drop or replace")
            if "replace" in block and (len(block["replace"]) != 2 or not all(block["replace"])):
                raise CaseError(f"{path}: case {block['name']}: replace takes [old, new]")
            cases.append(dict(block))
    for case in cases:
        if not re.fullmatch(r"[a-z0-9_]+", case["name"]) or case["name"] == CONTROL:
            raise CaseError(f"case name '{case['name']}' is not a plain lower-case name")
        case["reason"] = reasons.get(case["name"], "")
    names = [case["name"] for case in cases]
    repeated = sorted({name for name in names if names.count(name) > 1})
    unknown = sorted(set(reasons) - set(names))
    if repeated or unknown:
        raise CaseError(f"case names repeated: {', '.join(repeated) or 'none'}; "
                        f"reasons without a case: {', '.join(unknown) or 'none'}")
    return cases


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def drop_term(text, term):
    """Removes one operand of an OR list, with the OR that joins it."""
    escaped = re.escape(term)
    after_or = re.compile(r"\s*\|\s*" + escaped + r"(?=\s*(?:\||;|$))")
    before_or = re.compile(r"(?<![\w~|(])" + escaped + r"\s*\|\s*")
    for pattern in (after_or, before_or):
        found = pattern.findall(text)
        if len(found) == 1:
            return pattern.sub("", text, count=1)
        if len(found) > 1:
            raise CaseError(f"'{term}' is an operand {len(found)} times in the line")
    raise CaseError(f"'{term}' is not an operand of an OR in the line")


def apply_edit(case, lines):
    matched = [index for index, line in enumerate(lines) if case["line"] in line]
    if len(matched) != 1:
        raise CaseError(f"'{case['line']}' matches {len(matched)} lines of {case['file']}, not one")
    index = matched[0]
    before = lines[index]
    if "replace" in case:
        old, new = case["replace"]
        if before.count(old) != 1:
            raise CaseError(f"'{old}' occurs {before.count(old)} times in line {index + 1}, not once")
        after = before.replace(old, new)
    else:
        after = drop_term(before, case["drop"])
    if after == before:
        raise CaseError(f"the edit left line {index + 1} as it was")
    edited = list(lines)
    edited[index] = after
    return edited, index + 1, before.strip(), after.strip()


def prepare(case, rtl_names, source, folder):
    """Copies the RTL into folder/rtl with the case's edit, and checks that
    exactly one line of one file differs from the patched copy."""
    rtl = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    rtl.mkdir(parents=True)
    for name in rtl_names:
        shutil.copyfile(source / name, rtl / name)
    if case is None:
        edit = {"how": "none"}
    else:
        if case["file"] not in rtl_names:
            raise CaseError(f"{case['file']} is not an RTL file of the design")
        lines = (source / case["file"]).read_text().splitlines(keepends=True)
        edited, number, before, after = apply_edit(case, lines)
        (rtl / case["file"]).write_text("".join(edited))
        edit = {"how": f"{case['file']}:{number}: '{before}' -> '{after}'"}

    changed = []
    for name in rtl_names:
        old = (source / name).read_text().splitlines()
        new = (rtl / name).read_text().splitlines()
        if old != new:
            delta = [line for line in difflib.unified_diff(old, new, lineterm="", n=0)
                     if line[:1] in "+-" and not line.startswith(("+++", "---"))]
            changed.append((name, delta))
    wanted = 0 if case is None else 1
    if len(changed) != wanted or (changed and len(changed[0][1]) != 2):
        raise CaseError(f"the copy differs from the patched RTL in {len(changed)} files "
                        f"({', '.join(name for name, _ in changed) or 'none'}), not in one line of {wanted}")
    return edit


# ----------------------------------------------------------------------------
# Coverage of the new gates
# ----------------------------------------------------------------------------

GATE = re.compile(r"\bclock_gate\s+(u_\w+)\s*\(([^;]*?)\);", re.S)
ENABLE = re.compile(r"\.enable\s*\((.*?)\)\s*,", re.S)


def or_terms(expression):
    terms, depth, start = [], 0, 0
    for position, char in enumerate(expression):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "|" and depth == 0:
            terms.append(expression[start:position])
            start = position + 1
    terms.append(expression[start:])
    return [" ".join(term.split()) for term in terms]


def new_gate_terms(rtl_names, source, base):
    """Returns (file, gate, term) for every enable term of every gate
    instance that the patched RTL has and the base RTL does not."""
    found = []
    for name in rtl_names:
        text = (source / name).read_text()
        old_gates = set()
        if (base / name).exists():
            old_gates = {match.group(1) for match in GATE.finditer((base / name).read_text())}
        for match in GATE.finditer(text):
            gate = match.group(1)
            if gate in old_gates:
                continue
            enable = ENABLE.search(match.group(2))
            if not enable:
                raise CaseError(f"{name}: {gate} has no enable connection that this script reads")
            expression = " ".join(enable.group(1).split())
            assigned = re.search(r"\bassign\s+" + re.escape(expression) + r"\s*=\s*(.*?);", text, re.S)
            terms = or_terms(assigned.group(1)) if assigned else [expression]
            found += [(name, gate, term) for term in terms]
    return found


def check_coverage(cases, rtl_names, source, base):
    wanted = new_gate_terms(rtl_names, source, base)
    if not wanted:
        raise CaseError(f"no new clock gate found between {base} and {source}")
    have = {(case["file"], case["gate"].split(".")[-1], case["term"]) for case in cases}
    missing = [f"{gate} {term} ({name})" for name, gate, term in wanted if (name, gate, term) not in have]
    if missing:
        raise CaseError("enable terms of new gates without a case: " + "; ".join(missing))
    return len({(name, gate) for name, gate, _ in wanted}), len(wanted)


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

def rtl_checks(rtl):
    """Patterns of the RTL's own $error messages, to tell which runs an
    assertion failed without reading the simulator's own wording."""
    patterns = []
    for path in sorted(rtl.glob("*.sv")):
        for fmt in re.findall(r'\$error\(\s*"((?:[^"\\]|\\.)*)"', path.read_text()):
            parts = re.split(r"%0?[a-z]", fmt)
            patterns.append(re.compile(r".*?".join(re.escape(part) for part in parts)))
    return patterns


def run_one(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def read_run(test, log, status, checks):
    text = pathlib.Path(log).read_text(errors="replace")
    lines = text.splitlines()
    started = any(line.startswith(f"test {test},") for line in lines)
    bench_fail = [line for line in lines if "BENCH FAIL" in line]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not bench_fail
    message = ""
    for line in lines:
        if "BENCH FAIL" in line:
            message = line[line.index("BENCH FAIL"):]
            break
        hit = next((pattern.search(line) for pattern in checks if pattern.search(line)), None)
        if hit:
            message = hit.group(0)
            break
    checked = any(pattern.search(line) for line in lines for pattern in checks)
    return {"test": test, "passed": passed, "started": started, "timed_out": status is None,
            "bench_fail": bool(bench_fail), "rtl_check": checked, "message": message}


def submit_case(folder, rtl_names, runs, bench, args, pool):
    logs = folder / "logs"
    logs.mkdir(exist_ok=True)
    rtl = folder / "rtl"
    submitted = []
    for test, plusargs in runs:
        command = (shlex.split(args.sim) + shlex.split(args.models) +
                   [str(rtl / name) for name in rtl_names] + [str(bench / "fayette_lin_tb.sv")] +
                   shlex.split(args.cells) + shlex.split(args.top) + shlex.split(plusargs) +
                   [f"+case_dir={bench / 'cases'}"])
        log = logs / f"{test}.log"
        submitted.append((test, log, pool.submit(run_one, command, log, args.timeout)))
    return rtl_checks(rtl), submitted


def collect(submission):
    checks, submitted = submission
    return [read_run(test, log, future.result(), checks) for test, log, future in submitted]


def verdict(results):
    """A dropped term is caught when at least one run fails."""
    return "caught" if any(not result["passed"] for result in results) else "not caught"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

COLUMNS = ["case", "gate", "term", "edit", "runs", "failed", "bench_fail", "rtl_check", "timed_out",
           "failed_runs", "first_message", "verdict", "reason"]


def table_row(name, case, edit, results):
    failed = [result for result in results if not result["passed"]]
    first = next((result["message"] for result in failed if result["message"]), "")
    result_verdict = verdict(results)
    reason = ""
    if case is None:
        result_verdict = "control " + ("passed" if not failed else "failed")
    elif result_verdict == "not caught":
        reason = case.get("reason", "") or "no reason recorded"
    return {"case": name, "gate": case["gate"] if case else "", "term": case["term"] if case else "",
            "edit": edit["how"], "runs": len(results), "failed": len(failed),
            "bench_fail": sum(result["bench_fail"] for result in results),
            "rtl_check": sum(result["rtl_check"] for result in results),
            "timed_out": sum(result["timed_out"] for result in results),
            "failed_runs": " ".join(result["test"] for result in failed), "first_message": first,
            "verdict": result_verdict, "reason": reason}


def write_table(path, rows, header):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", action="append", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True, help="patched sources (rtl, tb, tests)")
    parser.add_argument("--base", required=True, help="RTL before the patch, for the gate list")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out")
    parser.add_argument("--target", default="power-enable-drops")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--models", default="")
    parser.add_argument("--cells", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--only", default="", help="case names, separated by spaces or commas")
    parser.add_argument("--prepare-only", action="store_true")
    parser.add_argument("--patch", default="power/rtl.patch")
    args = parser.parse_args()
    started = time.monotonic()

    design = json.load(open(args.design))
    rtl_names = [pathlib.PurePath(path).name for path in design["files"]]
    runs = [(plusargs.split()[0][len("+test="):], plusargs) for plusargs in design["bench"]["plusargs"]]
    if not rtl_names or not runs or any(not plusargs.startswith("+test=") for _, plusargs in runs):
        print(f"enable-drops: {args.design} lists no RTL files or malformed bench runs")
        return 1
    source = pathlib.Path(args.src)
    build = pathlib.Path(args.build)
    for needed in [source / "rtl" / name for name in rtl_names] + [source / "tb" / "fayette_lin_tb.sv",
                                                                    source / "tests" / "cases"]:
        if not needed.exists():
            print(f"enable-drops: no {needed}")
            return 1

    # Cases and their copies
    try:
        cases = read_cases(args.cases)
        if args.only:
            wanted = set(re.split(r"[\s,]+", args.only.strip()))
            unknown = wanted - {case["name"] for case in cases}
            if unknown:
                raise CaseError(f"no such case: {', '.join(sorted(unknown))}")
            selected = [case for case in cases if case["name"] in wanted]
        else:
            selected = cases
        edits = {CONTROL: prepare(None, rtl_names, source / "rtl", build / "cases" / CONTROL)}
        for case in selected:
            try:
                edits[case["name"]] = prepare(case, rtl_names, source / "rtl", build / "cases" / case["name"])
            except CaseError as error:
                raise CaseError(f"case {case['name']}: the edit does not apply: {error}")
        gates, terms = check_coverage(cases, rtl_names, source / "rtl", pathlib.Path(args.base))
    except CaseError as error:
        print(f"enable-drops: {error}")
        return 1
    print(f"enable-drops: {len(selected)} cases and the control, {len(runs)} runs each, {args.jobs} at a time; "
          f"the list covers the {terms} enable terms of the {gates} new gates in the RTL")
    for case in selected:
        print(f"  {case['name']:28} {edits[case['name']]['how']}")
    if args.prepare_only:
        return 0

    # Frozen copy of the bench, so that a rebuild of the sources cannot reach the runs
    bench = build / "bench"
    shutil.rmtree(bench, ignore_errors=True)
    bench.mkdir(parents=True)
    shutil.copyfile(source / "tb" / "fayette_lin_tb.sv", bench / "fayette_lin_tb.sv")
    shutil.copytree(source / "tests" / "cases", bench / "cases")

    rows = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # Control first: the runner must pass the unmodified copy, and the
        # verdict must not call it caught
        control = collect(submit_case(build / "cases" / CONTROL, rtl_names, runs, bench, args, pool))
        rows.append(table_row(CONTROL, None, edits[CONTROL], control))
        passed = sum(result["passed"] for result in control)
        print(f"enable-drops: control passed {passed} of {len(runs)} runs, verdict {verdict(control)}")
        if passed != len(runs) or verdict(control) != "not caught":
            for result in control:
                if not result["passed"]:
                    print(f"  {result['test']}: {result['message'] or 'failed without a check message'}")
            print(f"enable-drops: the unmodified copy must pass every run; logs in {build / 'cases' / CONTROL}")
            return 1

        # Every run of every case goes into the one queue, each on one thread
        submissions = [(case, submit_case(build / "cases" / case["name"], rtl_names, runs, bench, args, pool))
                       for case in selected]
        for case, submission in submissions:
            results = collect(submission)
            row = table_row(case["name"], case, edits[case["name"]], results)
            rows.append(row)
            not_started = [result["test"] for result in results if not result["started"]]
            if not_started:
                failures.append(f"{case['name']}: the bench did not start in {' '.join(not_started)}")
            print(f"  {case['name']:28} {row['failed']:2} failed, {row['bench_fail']:2} BENCH FAIL, "
                  f"{row['rtl_check']:2} RTL check, {row['timed_out']} timed out: {row['verdict']}"
                  + (f" ({row['reason']})" if row["reason"] else ""), flush=True)

    digest = hashlib.sha256(pathlib.Path(args.patch).read_bytes()).hexdigest()[:12]
    header = (f"# Generated by make {args.target} (power/enable_drops.py, "
              f"{', '.join(args.cases)}) on {args.patch} sha256 {digest}")
    if args.out:
        write_table(pathlib.Path(args.out), rows, header)
        print(f"enable-drops: table in {args.out}")

    caught = sum(row["verdict"] == "caught" for row in rows)
    missed = [row["case"] for row in rows if row["verdict"] == "not caught"]
    unexplained = [row["case"] for row in rows if row["reason"] == "no reason recorded"]
    minutes = (time.monotonic() - started) / 60
    print(f"enable-drops: {caught} of {len(selected)} dropped terms caught, {len(missed)} passed every run"
          + (f" ({' '.join(missed)})" if missed else "") + f", {minutes:.1f} minutes")
    if unexplained:
        print(f"enable-drops: no reason recorded for {' '.join(unexplained)}")
    if failures:
        for failure in failures:
            print(f"enable-drops: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
