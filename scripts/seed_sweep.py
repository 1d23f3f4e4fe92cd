import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]


def parse_seeds(text):
    first, _, last = text.partition("-")
    first = int(first)
    last = int(last) if last else first
    if first < 1 or last < first:
        raise ValueError(f"no seeds in {text}")
    return list(range(first, last + 1))


def with_seed(plusargs, seed):
    words = [word for word in plusargs.split() if not word.startswith("+seed=")]
    return words + [f"+seed={seed}"]


def build(design, models, out, threads):
    bench = design["bench"]
    defines = dict(design.get("defines") or {})
    defines.update(bench.get("defines") or {})
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--Mdir", str(out), "--top-module", bench["top"],
                                                 "-o", "bench", "-Itb", "-Irtl", "-I."]
    command += [f"+incdir+{path}" for path in design.get("inc") or []]
    command += [f"+incdir+{path}" for path in bench.get("inc") or []]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += models + design["files"] + bench["files"]
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    with open(out / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = out / "bench"
    if status != 0 or not binary.exists():
        raise RuntimeError(f"bench build failed with status {status}, see {out / 'build.log'}")
    return binary


# The bench's own lines end the run, and Verilator's closing lines all start with "- ".
def judge(log_text, status, timed_out):
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or re.search(r"%Error|%Fatal|Assertion failed", line)]
    if timed_out:
        return "TIMEOUT", failures[0] if failures else "no end within the time limit"
    if failures:
        return "FAIL", failures[0]
    if status != 0:
        return "FAIL", f"exit status {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "FAIL", "last line is not BENCH PASS"
    return "PASS", ""


def run_one(binary, root, logs, plusargs, period_ns, seconds):
    name = "_".join(word.lstrip("+").replace("=", "-") for word in plusargs)
    log_path = logs / f"{name}.log"
    command = [str(binary)] + plusargs + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    timed_out = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            timed_out = True
    wall = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    verdict, reason = judge(text, process.returncode, timed_out)
    cycles = re.findall(r"^FIGURE cycles (\d+)$", text, re.MULTILINE)
    return {"run": " ".join(plusargs), "verdict": verdict, "reason": reason, "wall": wall,
            "cycles": cycles[-1] if cycles else "-", "log": str(log_path)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--build-threads", type=int, default=4)
    parser.add_argument("models", nargs="*", help="cell and SRAM models, and their defines")
    args = parser.parse_args()

    args.report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"seed sweep of {args.design}, bench seeds {args.seeds}"]
    results = []
    started = time.monotonic()
    try:
        design = json.loads(Path(args.design).read_text())
        runs = design["bench"]["plusargs"]
        seconds = design["bench"]["seconds"]
        period_ns = design["clocks"][0]["period_ns"]
        seeds = parse_seeds(args.seeds)
        if not runs:
            raise ValueError("the design description lists no bench runs")
        binary = build(design, args.models, args.build / "obj", args.build_threads)
        lines.append(f"built in {time.monotonic() - started:.0f} s")
        logs = args.build / "logs"
        if logs.exists():
            shutil.rmtree(logs)
        logs.mkdir(parents=True)

        # one run for each distinct set of plusargs once the seed is set
        jobs = []
        for seed in seeds:
            for plusargs in runs:
                chosen = with_seed(plusargs, seed)
                if chosen not in jobs:
                    jobs.append(chosen)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda chosen: run_one(binary, os.getcwd(), logs, chosen, period_ns, seconds), jobs))
    except (OSError, KeyError, ValueError, RuntimeError, json.JSONDecodeError) as error:
        lines.append(f"FAIL cannot run: {error}")
        args.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    # report
    lines.append("")
    lines.append(f"{'run':40s} {'result':8s} {'cycles':>8s} {'wall s':>7s}  first miss")
    for result in results:
        lines.append(f"{result['run']:40s} {result['verdict']:8s} {result['cycles']:>8s} {result['wall']:7.1f}  {result['reason']}")
    failed = [result for result in results if result["verdict"] != "PASS"]
    lines.append("")
    lines.append(f"{len(results)} runs, {len(results) - len(failed)} passed, {len(failed)} failed, "
                 f"{time.monotonic() - started:.0f} s wall with {args.jobs} processes")
    lines.append("PASS" if not failed else "FAIL")
    args.report.write_text("\n".join(lines) + "\n")
    for line in lines[-3:]:
        print(line)
    for result in failed[:20]:
        print(f"  {result['verdict']} {result['run']}: {result['reason']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
