"""Copy one revision's sign-off and idle-power reports into its hand-off folder.

Usage: handoff_reports.py --run DIR --layout DEF --idle-power LOG --out DIR
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

# Name in the hand-off, path in the sign-off run
SIGNOFF_REPORTS = [
    ("timing_func_setup_slow.rpt", "timing/func/slow_1p08V_125C/setup.rpt"),
    ("timing_func_hold_fast.rpt", "timing/func/fast_1p32V_m40C/hold.rpt"),
    ("timing_shift_setup_slow.rpt", "timing/shift/slow_1p08V_125C/setup.rpt"),
    ("timing_shift_hold_fast.rpt", "timing/shift/fast_1p32V_m40C/hold.rpt"),
    ("ir_VDD.log", "ir/VDD.log"),
    ("ir_VSS.log", "ir/VSS.log"),
]
IDLE_POWER_NAME = "idle_power.log"
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.MULTILINE)
DROP = re.compile(r"^Percentage drop\s*:\s*([\d.]+) %", re.MULTILINE)
RATIO = re.compile(r"^ratio\s+(\w+)\s+([\d.]+%)", re.MULTILINE)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def figure(name, text):
    if name.startswith("timing_"):
        slacks = [float(value) for value, _ in SLACK.findall(text)]
        return f"worst slack {min(slacks):.4f} ns" if slacks else None
    if name.startswith("ir_"):
        drops = DROP.findall(text)
        return f"drop {drops[0]} %" if drops else None
    ratios = RATIO.findall(text)
    if ratios and re.search(r"^(PASS|FAIL)\b", text, re.MULTILINE):
        return ", ".join(f"{window} {value}" for window, value in ratios)
    return None


def check_sources(run, layout, idle_power):
    """Problems that stop the copy, each in a sentence of its own."""
    problems = []
    record = os.path.join(run, "report.json")
    if not os.path.isfile(layout):
        return [f"no layout {layout}"], None
    layout_hash = sha256(layout)
    verdict = None
    if not os.path.isfile(record):
        problems.append(f"no sign-off run in {run} (its report.json is missing)")
    else:
        try:
            with open(record) as handle:
                summary = json.load(handle)
            recorded = summary.get("inputs", {}).get(layout)
            verdict = summary.get("verdict")
        except (OSError, ValueError, AttributeError) as error:
            problems.append(f"{record} cannot be read: {error}")
            recorded = None
        else:
            if recorded is None:
                problems.append(f"the sign-off run in {run} does not list {layout} among its inputs")
            elif recorded != layout_hash:
                problems.append(f"the sign-off run in {run} was made on another {layout} than the present one")

    for name, relative in SIGNOFF_REPORTS:
        path = os.path.join(run, relative)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"sign-off report {path} is missing or empty")
        elif figure(name, read_text(path)) is None:
            problems.append(f"sign-off report {path} holds no figure")

    if not os.path.isfile(idle_power) or os.path.getsize(idle_power) == 0:
        problems.append(f"idle-power log {idle_power} is missing or empty")
    else:
        text = read_text(idle_power)
        if f"Reading DEF file: {os.path.abspath(layout)}" not in text:
            problems.append(f"idle-power log {idle_power} was not made on {layout}")
        elif os.path.getmtime(idle_power) < os.path.getmtime(layout):
            problems.append(f"idle-power log {idle_power} is older than {layout}")
        elif figure(IDLE_POWER_NAME, text) is None:
            problems.append(f"idle-power log {idle_power} holds no ratio or no verdict")
    return problems, (layout_hash, verdict)


def main():
    parser = argparse.ArgumentParser(description="Copy a revision's reports into its hand-off folder")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--layout", required=True, help="final DEF, as the sign-off run names it")
    parser.add_argument("--idle-power", required=True, help="idle-power log")
    parser.add_argument("--out", required=True, help="hand-off reports folder")
    args = parser.parse_args()

    # Copies from an earlier run go as well, so that the folder never holds
    # reports of another layout than the views
    problems, identity = check_sources(args.run, args.layout, args.idle_power)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        names = [name for name, _ in SIGNOFF_REPORTS] + [IDLE_POWER_NAME, "sources.txt"]
        removed = [name for name in names if os.path.isfile(os.path.join(args.out, name))]
        for name in removed:
            os.remove(os.path.join(args.out, name))
        print(f"FAIL  no report copied, {len(removed)} earlier copies removed; "
              "make handoff-views writes the views without them")
        return 1
    layout_hash, verdict = identity

    # Copy what changed, then list every source
    os.makedirs(args.out, exist_ok=True)
    copies = [(name, os.path.join(args.run, relative)) for name, relative in SIGNOFF_REPORTS]
    copies.append((IDLE_POWER_NAME, args.idle_power))
    lines = [
        f"layout {args.layout} sha256 {layout_hash}",
        f"sign-off run {args.run} verdict {verdict}",
    ]
    for name, source in copies:
        target = os.path.join(args.out, name)
        source_hash = sha256(source)
        if not os.path.isfile(target) or sha256(target) != source_hash:
            shutil.copyfile(source, target)
        lines.append(f"{name} from {source} sha256 {source_hash}: {figure(name, read_text(source))}")
    with open(os.path.join(args.out, "sources.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
