#!/usr/bin/env python3
"""Run every step of `make signoff` to its end, then judge each against the listed misses.

usage: run_signoff.py --steps STEPS.toml --misses MISSES.toml --out DIR

STEPS.toml holds [[step]] tables (name, command), run in order with bash, each whatever the one before gave. Each
step's output goes to the console and to DIR/NAME.log. MISSES.toml holds a [miss.NAME] table for each step that
fails, or reports a shortfall, for a stated reason:

    expect   regular expressions; each must match a line of the step's log
    failures regular expression; every log line that it matches must match one of expect (optional)
    figure   regular expression of further lines to show with the miss (optional)
    files    further files, under the project's root, whose lines that figure matches are shown (optional)
    reason   why the step fails and is not mended
    exits    0 for a step that reports its shortfall in lines of its log and exits 0 (optional; by default a listed
             step must exit non-zero)

A step passes when it exits 0 and is not listed. A listed step is a miss when it exits as its row says (non-zero,
or 0 with exits = 0), every expect line is found and every failure line is expected. Anything else fails: a step
that exits non-zero unlisted, a listed step that exits 0 without exits = 0 (remove its row) or non-zero with it, a
listed step without its expected lines or with other failure lines, a row that names no step or holds an unknown
key, or a file that can't be read. The script exits 0 only when every step passed or missed as listed, and ends with
a table of every step and the figures of each miss.
"""

import argparse
import re
import subprocess
import sys
import textwrap
import time
import tomllib
from pathlib import Path

MISS_KEYS = {"expect", "exits", "failures", "figure", "files", "reason"}
FIGURE_LINES = 12


def read_steps(path):
    steps = tomllib.loads(Path(path).read_text()).get("step")
    if not steps:
        sys.exit(f"{path}: no [[step]] table")
    names = set()
    for step in steps:
        if set(step) != {"name", "command"}:
            sys.exit(f"{path}: a step needs name and command alone, not {sorted(step)}")
        if step["name"] in names or not re.fullmatch(r"[A-Za-z0-9_.-]+", step["name"]):
            sys.exit(f"{path}: step name {step['name']!r} is repeated or not a plain file name")
        names.add(step["name"])
    return steps


def read_misses(path, step_names):
    misses = tomllib.loads(Path(path).read_text()).get("miss", {})
    for name, miss in misses.items():
        if name not in step_names:
            sys.exit(f"{path}: miss {name} names no step")
        unknown = set(miss) - MISS_KEYS
        if unknown:
            sys.exit(f"{path}: miss {name} has unknown keys {sorted(unknown)}")
        if not miss.get("expect") or not miss.get("reason"):
            sys.exit(f"{path}: miss {name} needs expect and reason")
        if miss.get("exits", 0) != 0:
            sys.exit(f"{path}: miss {name}: exits can only be 0")
        try:
            miss["expect"] = [re.compile(pattern) for pattern in miss["expect"]]
            miss["failures"] = re.compile(miss["failures"]) if "failures" in miss else None
            miss["figure"] = re.compile(miss["figure"]) if "figure" in miss else None
        except re.error as error:
            sys.exit(f"{path}: miss {name}: {error}")
    return misses


def run(step, log_path):
    """Run one step, copying its output to the console and its log; return its exit status."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "-c", step["command"]], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, bufsize=0)
        for line in iter(process.stdout.readline, b""):
            sys.stdout.buffer.write(line)
            sys.stdout.flush()
            log.write(line.decode(errors="replace"))
        return process.wait()


def judge(status, lines, miss):
    """Return (result, shown lines, problem) of one step."""
    if miss is None:
        return ("pass", [], "") if status == 0 else ("FAIL", [], f"exit status {status}")
    if "exits" in miss and status != 0:
        return "FAIL", [], f"exit status {status} where its row says that it exits 0"
    if "exits" not in miss and status == 0:
        return "FAIL", [], "listed as a miss but passed: remove its row"
    problems = [f"no line matches {pattern.pattern!r}" for pattern in miss["expect"]
                if not any(pattern.search(line) for line in lines)]
    if miss["failures"] is not None:
        problems += [f"failure not listed: {line}" for line in lines if miss["failures"].search(line)
                     and not any(pattern.search(line) for pattern in miss["expect"])]
    shown = [line for line in lines if any(pattern.search(line) for pattern in miss["expect"])
             or (miss["figure"] is not None and miss["figure"].search(line))]
    for name in miss.get("files", []):
        try:
            found = [line for line in Path(name).read_text(errors="replace").splitlines()
                     if miss["figure"] is not None and miss["figure"].search(line)]
        except OSError as error:
            problems.append(f"can't read {name}: {error.strerror}")
            continue
        shown += [f"{name}: {line}" for line in found]
    if problems:
        return "FAIL", shown, "; ".join(problems)
    return "miss", shown, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--steps", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps = read_steps(args.steps)
    misses = read_misses(args.misses, {step["name"] for step in steps})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in [*out.glob("*.log"), out / "summary.txt"]:
        old.unlink(missing_ok=True)
    start = time.monotonic()

    results = []
    for step in steps:
        name = step["name"]
        print(f"== {name}: started", flush=True)
        step_start = time.monotonic()
        status = run(step, out / f"{name}.log")
        seconds = round(time.monotonic() - step_start)
        lines = (out / f"{name}.log").read_text(errors="replace").splitlines()
        result, shown, problem = judge(status, lines, misses.get(name))
        results.append((name, result, seconds, shown, problem))
        print(f"== {name}: {result} after {seconds} s" + (f" ({problem})" if problem else ""), flush=True)

    table = [f"{'step':<28} {'result':<6} {'seconds':>7}"]
    table += [f"{name:<28} {result:<6} {seconds:>7}" + (f"  {problem}" if problem else "")
              for name, result, seconds, shown, problem in results]
    listed = [(name, shown) for name, result, seconds, shown, problem in results if result == "miss"]
    if listed:
        table += ["", "Listed misses, with the figures that the steps printed:"]
        for name, shown in listed:
            table += [""] + textwrap.wrap(f"{name}: {' '.join(misses[name]['reason'].split())}", 116,
                                          subsequent_indent="  ")
            table += [f"    {line.strip()}" for line in shown[:FIGURE_LINES]]
            if len(shown) > FIGURE_LINES:
                table.append(f"    and {len(shown) - FIGURE_LINES} more, from {out / (name + '.log')}"
                             + "".join(f" and {path}" for path in misses[name].get("files", [])))
    counts = {result: sum(1 for entry in results if entry[1] == result) for result in ("pass", "miss", "FAIL")}
    failed = [name for name, result, *_ in results if result == "FAIL"]
    table += ["", f"{counts['pass']} passed, {counts['miss']} missed as listed, {counts['FAIL']} failed, "
              f"in {round(time.monotonic() - start)} s"]
    if failed:
        table.append("failed steps: " + " ".join(failed))
    (out / "summary.txt").write_text("\n".join(table) + "\n")
    print("\n" + "\n".join(table))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
