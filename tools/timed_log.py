import re
import sys

# LOG OF ONE TIMED RUN
log_path, table_path, scope = sys.argv[1:4]
status = 0


def problem(text):
    global status
    print(f"error: {text}")
    status = 1


# ANNOTATION AND ERRORS
annotation = None
checks_line = None
for line in open(log_path, errors="replace"):
    line = line.rstrip("\n")
    if line.startswith("[sdf] "):
        annotation = line
    elif line.startswith("[tchk] "):
        checks_line = line
    elif re.match(r"(ERROR|FATAL):", line) or re.search(r"(^|: )error:", line):
        problem(f"simulator: {line.strip()}")

if annotation is None:
    problem("the log holds no SDF annotation summary")
else:
    fields = {
        "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
        "paths": r"IOPATH (\d+) \((\d+) applied\)",
        "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
        "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "clamped": r"negative delays clamped (\d+)",
        "skipped": r"skipped constructs (\d+)",
        "errors": r"parse errors (\d+)",
        "infeasible": r"check offsets .*?, (\d+) infeasible",
    }
    found = {}
    for name, pattern in fields.items():
        match = re.search(pattern, annotation)
        if not match:
            problem(f"SDF annotation summary without {name}: {annotation[:200]}")
            continue
        found[name] = [int(value) for value in match.groups()]
    if len(found) == len(fields):
        matched, cells, missing, mismatched = found["cells"]
        paths, paths_applied = found["paths"]
        checks, checks_applied = found["checks"]
        wires, wires_applied, unresolved = found["wires"]
        print(f"annotation: {matched} of {cells} cells, {paths_applied} of {paths} paths, {checks_applied} of {checks} checks, "
              f"{wires_applied} of {wires} wires ({unresolved} unresolved), {found['skipped'][0]} constructs skipped, {found['errors'][0]} parse errors, "
              f"{found['clamped'][0]} negative delays clamped, {found['infeasible'][0]} negative limit pairs relaxed")
        if matched != cells or missing or mismatched or paths_applied != paths or checks_applied != checks \
                or unresolved or found["skipped"][0] or found["errors"][0]:
            problem("the SDF annotation is incomplete")

# VIOLATIONS
# Notifiers rest in these runs, so the table is the only record of a violation.
match = re.match(r"\[tchk\] timing checks \(report-only, unit (\d+)(fs|ps|ns)\): (\d+) violation", checks_line or "")
if not match:
    problem(f"the log holds no readable timing check summary: {checks_line}")
    sys.exit(status)
unit = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
expected = int(match.group(3))

rows = 0
try:
    table = open(table_path).read().splitlines()
except OSError:
    table = []
if expected and not table:
    problem(f"no violation table {table_path}")
for number, line in enumerate(table):
    fields = line.split("\t")
    if number == 0:
        if fields != ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]:
            problem(f"violation table header not understood: {line}")
            break
        continue
    if len(fields) != 8 or not all(re.fullmatch(r"-?\d+", fields[k]) for k in (0, 4, 5, 6, 7)):
        problem(f"violation table row not understood: {line}")
        continue
    instance = fields[1][len(scope) + 1:] if fields[1].startswith(scope + ".") else fields[1]
    check = fields[3].lstrip("$")
    print(f"violation {int(fields[0]) * unit:.3f} ns {check} {instance} {fields[2]} short by {int(fields[7]) * unit:.3f} ns")
    rows += 1
if rows != expected:
    problem(f"{rows} violations in the table against {expected} in the log")
print(f"violations: {rows}")
sys.exit(status)
