#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_multicycle.py -- bench runs with the range multicycle check
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess

RUN_LIMIT = 300        # seconds for one bench run

CHECK_LINE = re.compile(r"^RANGE CHECK (\S+): (\d+) range writes, (\d+) range register changes, closest M4 load (\d+) edges after one$")


def bench_runs(design_path):
    try:
        design = json.load(open(design_path))
        return design["bench"]["plusargs"], design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise SystemExit(f"FAIL range multicycle: cannot read the bench runs of {design_path}: {error}")


def run_bench(binary, arguments, log_path):
    command = [binary] + arguments.split()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_LIMIT)
        output = result.stdout
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = f"{error}\n"
        status = -1
    with open(log_path, "w") as log:
        log.write(output)
    return status, output.splitlines()


def main():
    parser = argparse.ArgumentParser(description="bench runs with the range multicycle check")
    parser.add_argument("--bench", required=True, help="Verilator binary of the bench with the check bound in")
    parser.add_argument("--design", required=True, help="design file whose bench runs are repeated")
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the bench")
    parser.add_argument("--logs", required=True)
    arguments = parser.parse_args()

    runs, period_ns = bench_runs(arguments.design)
    os.makedirs(arguments.logs, exist_ok=True)
    failures = []
    total_writes = 0
    total_changes = 0
    margins = []

    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = os.path.join(arguments.logs, name.replace("=", "_").replace(",", "__") + ".log")
        status, lines = run_bench(arguments.bench, f"{plusargs} +period_ns={period_ns}", log_path)

        # Verdict of the run
        problems = []
        if status != 0:
            problems.append(f"exit status {status}")
        if "BENCH PASS" not in lines:
            problems.append("no BENCH PASS")
        problems += [line for line in lines if "BENCH FAIL" in line][:1]
        counts = [CHECK_LINE.match(line) for line in lines]
        counts = [match for match in counts if match]
        if len(counts) != arguments.instances:
            problems.append(f"{len(counts)} check summaries, expected {arguments.instances}")

        writes = sum(int(match.group(2)) for match in counts)
        changes = sum(int(match.group(3)) for match in counts)
        closest = min((int(match.group(4)) for match in counts if match.group(4) != "0"), default=None)
        total_writes += writes
        total_changes += changes
        if problems:
            failures.append(name)
            print(f"FAIL {name}: {'; '.join(problems)}, see {log_path}")
        else:
            margin = "no M4 load after a change" if closest is None else f"closest M4 load {closest} edges after one"
            print(f"     {name}: {writes} range writes, {changes} range register changes, {margin}")
        if closest is not None:
            margins.append(closest)

    # A check that saw no change has checked nothing
    if total_changes == 0 and not failures:
        failures.append("no range register changed in any run")
    if failures:
        print(f"FAIL range multicycle {arguments.design}: {', '.join(failures)}")
        raise SystemExit(1)
    print(f"PASS range multicycle {arguments.design}: {len(runs)} runs, {total_writes} range writes, "
          f"{total_changes} range register changes, closest M4 load {min(margins, default=0)} edges after one")


if __name__ == "__main__":
    main()
