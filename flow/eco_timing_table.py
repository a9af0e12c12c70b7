"""Table of an ECO step's timing records: python3 eco_timing_table.py RECORDS

RECORDS holds lines 'slack LABEL CHECK CORNER KIND NAME VALUE' from the
timing script, for the labels before and after. Every point must have both;
a missing one, or a line that does not parse, fails.
"""
import sys

rows = {}
for number, line in enumerate(open(sys.argv[1]), 1):
    words = line.split()
    if len(words) != 7 or words[0] != "slack" or words[1] not in ("before", "after"):
        sys.exit(f"line {number} does not parse: {line.rstrip()}")
    _, label, check, corner, kind, name, value = words
    rows.setdefault((check, corner, kind, name), {})[label] = value

print(f"{'check':6} {'corner':6} {'point':70} {'before':>8} {'after':>8} {'change':>8}")
for (check, corner, kind, name), values in rows.items():
    if set(values) != {"before", "after"}:
        sys.exit(f"{check} {kind} {name}: no value for {sorted({'before', 'after'} - set(values))}")
    before, after = values["before"], values["after"]
    try:
        change = f"{float(after) - float(before):+.3f}"
    except ValueError:
        change = ""
    print(f"{check:6} {corner:6} {kind + ' ' + name:70} {before:>8} {after:>8} {change:>8}")
