#!/usr/bin/env python3
"""Run top-level testbench cases from a case list."""

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys


def run_case(binary, name, plusargs, log_dir, coverage, time_limit):
    log_path = os.path.join(log_dir, name + ".log")
    command = [binary] + plusargs
    if coverage:
        command.append("+verilator+coverage+file+" + os.path.join(log_dir, name + ".dat"))
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            log.write("\ntime-out after %d s\n" % time_limit)
            code = 124
    with open(log_path) as log:
        text = log.read()
    verdict = re.search(r"^RESULT \S+ (PASS|FAIL)", text, re.MULTILINE)
    ok = code == 0 and verdict is not None and verdict.group(1) == "PASS"
    figures = [line for line in text.splitlines() if line.startswith("tb_")][-10:]
    return name, ok, log_path, figures


def line_coverage(log_dir, names, minimum):
    files = [os.path.join(log_dir, n + ".dat") for n in names if os.path.exists(os.path.join(log_dir, n + ".dat"))]
    if not files:
        print("FAIL coverage: no coverage data written")
        return False
    merged = os.path.join(log_dir, "coverage.dat")
    annotate = os.path.join(log_dir, "annotated")
    subprocess.run(["verilator_coverage", "--write", merged] + files, check=True)
    subprocess.run(["verilator_coverage", "--annotate", annotate, "--annotate-all", "--annotate-min", "1", merged],
                   check=True, stdout=subprocess.DEVNULL)
    # Count the lines of the design only, not those of the testbench or the cell models
    design = {os.path.basename(path) for path in glob.glob("rtl/*.sv") + glob.glob("rtl/*/*.sv")}
    covered = total = 0
    for root, _, entries in os.walk(annotate):
        for entry in entries:
            if entry not in design:
                continue
            with open(os.path.join(root, entry), errors="replace") as source:
                for line in source:
                    count = re.match(r"^[ %~](\d+)\s", line)
                    if count:
                        total += 1
                        covered += int(count.group(1)) > 0
    if total == 0:
        print("FAIL coverage: no annotated lines found")
        return False
    percent = 100.0 * covered / total
    print("line coverage %.1f %% (%d of %d lines)" % (percent, covered, total))
    if percent < minimum:
        print("FAIL coverage: below the target of %.1f %%" % minimum)
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--coverage-target", type=float, default=90.0, help="least line coverage of the design, in percent")
    parser.add_argument("--time-limit", type=int, default=3600)
    parser.add_argument("--expect-fail", action="store_true",
                        help="planted-fault cases: a case passes here only if the testbench reports FAIL")
    arguments = parser.parse_args()

    cases = []
    with open(arguments.list) as table:
        for line in table:
            fields = shlex.split(line, comments=True)
            if fields:
                cases.append((fields[0], fields[1:]))
    os.makedirs(arguments.log_dir, exist_ok=True)
    if not os.path.exists(arguments.binary):
        print("FAIL: testbench binary %s was not built" % arguments.binary)
        print("0 passed, %d failed" % max(1, len(cases)))
        return 1

    print("running %d cases from %s" % (len(cases), arguments.list), flush=True)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_case, arguments.binary, name, plusargs, arguments.log_dir, arguments.coverage,
                            arguments.time_limit) for name, plusargs in cases]
        for job in concurrent.futures.as_completed(jobs):
            name, ok, log_path, figures = job.result()
            if arguments.expect_fail:
                with open(log_path) as log:
                    ok = re.search(r"^RESULT \S+ FAIL", log.read(), re.MULTILINE) is not None
            print("%s %s (%s)" % ("pass" if ok else "FAIL", name, log_path), flush=True)
            for figure in figures:
                print("    " + figure)
            if ok:
                passed += 1
            else:
                failed += 1
    if arguments.coverage and not line_coverage(arguments.log_dir, [name for name, _ in cases], arguments.coverage_target):
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
