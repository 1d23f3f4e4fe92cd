import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--note", default="")
parser.add_argument("runs", nargs="+", help="CORNER:STEM, with STEM.log, STEM.timing and STEM.status")
args = parser.parse_args()

CORE_PERIOD = 12.475
ASSERTION_WINDOW = 2 * CORE_PERIOD

# A reset is asserted at any phase of every clock, so the flops that it clears change their
# outputs at any time, and clock gate enables and SRAM inputs that follow them may miss their
# setup. First stages of synchronizers sample other clocks and the reset pins at any time.
SYNCHRONIZER = re.compile(r"(^|\.)u_(core|rx|ring)_reset\.stage[12]\$|sync\w*\.stage1\$")

BENCH_LINES = {
    "stage1": re.compile(r"stage1: reset [\d.]+ ns after the pin, clock [\d.]+ ns after the pin, release together at phase [\d.]+ ns"),
    "stage1 failure": re.compile(r"stage1: FAIL .+"),
    "release": re.compile(r"release (\d+) at ([\d.]+) ns, [\d.]+ ns after a rising edge: .*, (PASS|FAIL)"),
    "release failure": re.compile(r"release (\d+): FAIL .+"),
    "assertion": re.compile(r"assertion (\d+) at ([\d.]+) ns, [\d.]+ ns after a rising edge: .+"),
    "assertion failure": re.compile(r"assertion (\d+): FAIL .+"),
    "unknown": re.compile(r"unknown: FAIL .+"),
    "summary": re.compile(r"releases: (\d+), .*, (\d+) failures"),
    "pass": re.compile(r"PASS"),
}
BENCH_START = re.compile(r"(stage1|release|assertion|unknown|releases|PASS|FAIL)\b")
VIOLATION = re.compile(r"violation ([\d.]+) ns (\S+) (\S+) (\S+) short by ([\d.]+) ns")

lines = []
failed = False


def say(text):
    lines.append(text)


def fail(corner, text):
    global failed
    failed = True
    say(f"{corner}: FAIL {text}")


if args.note:
    say(args.note)

for run in args.runs:
    corner, stem = run.split(":", 1)

    # SIMULATOR
    try:
        exit_code = int(open(f"{stem}.status").read().strip())
    except (OSError, ValueError):
        exit_code = None
    if exit_code != 0:
        fail(corner, f"the simulator exited with {exit_code}")
    try:
        timing = open(f"{stem}.timing").read().splitlines()
    except OSError:
        timing = []
        fail(corner, f"no digest {stem}.timing of the simulator's log")
    violations = []
    annotated = False
    for line in timing:
        if line.startswith("annotation: "):
            annotated = True
            say(f"{corner}: {line}")
        elif VIOLATION.fullmatch(line):
            violations.append(VIOLATION.fullmatch(line).groups())
        elif line.startswith("error: "):
            fail(corner, line[len("error: "):])
        elif not re.fullmatch(r"violations: \d+", line):
            fail(corner, f"digest line not understood: {line}")
    if not annotated:
        fail(corner, "no SDF annotation in the digest")

    # TESTBENCH
    releases = {}
    assertions = {}
    summary = None
    passed = False
    try:
        bench = open(f"{stem}.log", errors="replace").read().splitlines()
    except OSError:
        bench = []
        fail(corner, f"no log {stem}.log")
    for line in bench:
        if not BENCH_START.match(line):
            continue
        kind = next((name for name, pattern in BENCH_LINES.items() if pattern.fullmatch(line)), None)
        if kind is None:
            fail(corner, f"testbench line not understood: {line}")
            continue
        say(f"{corner}: {line}")
        if kind == "release":
            releases[int(re.match(r"release (\d+)", line).group(1))] = line.endswith("PASS")
        elif kind == "release failure":
            releases[int(re.match(r"release (\d+)", line).group(1))] = False
        elif kind == "assertion":
            assertions[int(re.match(r"assertion (\d+)", line).group(1))] = float(BENCH_LINES["assertion"].fullmatch(line).group(2))
        elif kind in ("stage1 failure", "assertion failure", "unknown"):
            failed = True
        elif kind == "summary":
            summary = [int(value) for value in BENCH_LINES["summary"].fullmatch(line).groups()]
        elif kind == "pass":
            passed = True
    if summary is None:
        fail(corner, "the testbench gave no summary")
    else:
        count, failures = summary
        if count == 0 or sorted(releases) != list(range(count)) or sorted(assertions) != list(range(count)):
            fail(corner, f"the testbench reported {len(releases)} releases and {len(assertions)} assertions of {count}")
        if failures or not all(releases.values()) or not passed:
            fail(corner, f"{failures} failures in the testbench")

    # VIOLATIONS
    first_release = min((float(m.group(2)) for m in (BENCH_LINES["release"].fullmatch(l) for l in bench) if m), default=None)
    classes = {"before the first release": 0, "within two periods of an assertion": 0, "at synchronizer flops": 0, "elsewhere": 0}
    for time, check, instance, cell, short in violations:
        time = float(time)
        if SYNCHRONIZER.search(instance):
            classes["at synchronizer flops"] += 1
        elif first_release is None or time < first_release:
            classes["before the first release"] += 1
        elif any(0.0 <= time - at <= ASSERTION_WINDOW for at in assertions.values()):
            classes["within two periods of an assertion"] += 1
        else:
            classes["elsewhere"] += 1
            fail(corner, f"timing violation at {time:.3f} ns: {check} of {instance} ({cell}), short by {short} ns")
    say(f"{corner}: timing violations: " + ", ".join(f"{count} {name}" for name, count in classes.items()))

say("FAIL" if failed else "PASS")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
