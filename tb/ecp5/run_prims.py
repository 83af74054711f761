#!/usr/bin/env python3
"""ECP5 cell model tests."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TEST_DIR = os.path.join(ROOT, "tb", "ecp5")
MODEL_DIR = os.path.join(ROOT, "sim", "ecp5")
TESTS = ["iddrx1f", "oddrx1f", "oddrx2f", "delayf", "ehxplll", "eclksyncb",
         "eclkbridgecs", "clkdivf", "mult18x18d", "dcca", "dp16kd", "lut4"]
SEED = "7"
TIME_LIMIT = 300


def run(command, log_path, cwd):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            log.write("\ntime-out\n")
            return 124
    return result.returncode


def passed_log(log_path, test):
    with open(log_path) as log:
        lines = log.read().splitlines()
    return any(line.startswith("PASS " + test) for line in lines) and \
        not any(line.startswith("FAIL") for line in lines)


def run_test(test, simulator, build, model_dir):
    work = os.path.join(build, simulator, test)
    os.makedirs(work, exist_ok=True)
    source = os.path.join(TEST_DIR, test + "_test.sv")
    top = test + "_test"
    if simulator == "verilator":
        build_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                         "-I" + TEST_DIR, "-y", model_dir, "--top-module", top,
                         "-Mdir", os.path.join(work, "obj"), source]
        run_command = [os.path.join(work, "obj", "V" + top), "+clkdivf_seed=" + SEED]
    else:
        build_command = ["iverilog", "-g2012", "-I" + TEST_DIR, "-y", model_dir,
                         "-s", top, "-o", os.path.join(work, top + ".vvp"), source]
        run_command = ["vvp", "-n", os.path.join(work, top + ".vvp"), "+clkdivf_seed=" + SEED]
    if run(build_command, os.path.join(work, "build.log"), work) != 0:
        return test, simulator, False, "build failed, see " + os.path.join(work, "build.log")
    log_path = os.path.join(work, "run.log")
    code = run(run_command, log_path, work)
    ok = code == 0 and passed_log(log_path, test)
    return test, simulator, ok, log_path


def lint_model(name, build):
    work = os.path.join(build, "lint")
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, name + ".log")
    command = ["verilator", "--lint-only", "-Wall", "--timing",
               os.path.join("sim", "ecp5", "lint.vlt"), os.path.join("sim", "ecp5", name + ".v")]
    return name, "lint", run(command, log_path, ROOT) == 0, log_path


def run_suite(arguments):
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name in sorted(f[:-2] for f in os.listdir(MODEL_DIR) if f.endswith(".v")):
            jobs.append(pool.submit(lint_model, name, arguments.build))
        for simulator in arguments.simulators.split(","):
            for test in TESTS:
                jobs.append(pool.submit(run_test, test, simulator, arguments.build, MODEL_DIR))
        passed = failed = 0
        for job in concurrent.futures.as_completed(jobs):
            test, simulator, ok, detail = job.result()
            print(f"{'pass' if ok else 'FAIL'} {test} ({simulator})" + ("" if ok else f": {detail}"),
                  flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    return passed, failed


def run_mutants(arguments):
    passed = failed = 0
    with open(arguments.mutants) as table:
        rows = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    for index, row in enumerate(rows):
        test, file_name, old, new = [field.strip() for field in row.split("|")]
        model_dir = os.path.join(arguments.build, "mutant%d" % index, "models")
        shutil.rmtree(model_dir, ignore_errors=True)
        shutil.copytree(MODEL_DIR, model_dir)
        path = os.path.join(model_dir, file_name)
        with open(path) as model:
            text = model.read()
        if text.count(old) != 1:
            print(f"FAIL mutant {index} ({file_name}): text to replace found {text.count(old)} times",
                  flush=True)
            failed += 1
            continue
        with open(path, "w") as model:
            model.write(text.replace(old, new))
        _, _, ok, detail = run_test(test, "verilator", os.path.join(arguments.build, "mutant%d" % index),
                                    model_dir)
        if ok or detail.startswith("build failed"):
            reason = "did not build" if not ok else "not caught by " + test
            print(f"FAIL mutant {index} ({file_name}: {old} -> {new}) {reason}", flush=True)
            failed += 1
        else:
            print(f"pass mutant {index} ({file_name}: {old} -> {new}) caught by {test}", flush=True)
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb", "prims"))
    parser.add_argument("--simulators", default="verilator,icarus")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 4))
    parser.add_argument("--mutants", help="table of planted model faults; each must make its test fail")
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            print("0 passed, 1 failed")
            return 1
    if arguments.mutants:
        print(f"running planted faults from {arguments.mutants}", flush=True)
        passed, failed = run_mutants(arguments)
    else:
        print(f"running {len(TESTS)} cell tests on {arguments.simulators} and linting the models",
              flush=True)
        passed, failed = run_suite(arguments)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
