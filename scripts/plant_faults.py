#!/usr/bin/env python3
"""Planted faults: draw rows into tests/faults.tsv, or run every row and require its check to fail."""

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
FIELDS = ["id", "file", "line", "operator", "before", "after", "build", "check", "state"]

# Source pools: files, the target that shows the copy still builds, the check that must fail
POOLS = {
    "core": ("rtl/core/*.sv", "rtl", "core-test"),
    "core-model": ("rtl/core/*.sv", "rtl", "core-model-test"),
    "link": ("rtl/link/*.sv", "rtl", "link-tb"),
    "constraints": ("constraints/merger.lpf", "", "pins"),
}

# A planted RTL fault must still elaborate in Verilator and in slang, the synthesis front end;
# lint warnings do not count as a failed build
RTL_BUILD = "verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing -y sim/ecp5 --top-module merger_top"
SLANG_BUILD = ("read_slang --allow-lib-module-redef -v {cells}/cells_bb.v -v {cells}/cells_sim.v -I {cells} "
               "--top merger_top {files}; hierarchy -check -top merger_top")

# Fixed operator list, each a pattern and its replacement for one occurrence
RTL_OPERATORS = [
    ("equal_to_unequal", r" == ", " != "),
    ("unequal_to_equal", r" != ", " == "),
    ("and_to_or", r" && ", " || "),
    ("or_to_and", r" \|\| ", " && "),
    ("plus_to_minus", r" \+ ", " - "),
    ("minus_to_plus", r"(?<=[\w)\]]) - (?=[\w(])", " + "),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("zero_to_one", r"1'b0", "1'b1"),
    ("drop_negation", r"!(?=[\w(])", ""),
    ("constant_plus_one", r"(?<![\w'.\[])([1-9][0-9]*)(?![\w'.:])", None),
]
LPF_OPERATORS = [
    ("frequency_halved", r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ", None),
    ("io_type_changed", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    ("io_type_changed", r"IO_TYPE=SSTL18_I", "IO_TYPE=LVCMOS18"),
]


def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        sys.exit("plant_faults: tests/faults.tsv has no header line")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            sys.exit(f"plant_faults: unparsed row '{line}'")
        rows.append(dict(zip(FIELDS, fields)))
    return rows


def write_table(rows):
    text = "\t".join(FIELDS) + "\n"
    for row in rows:
        if any("\t" in row[field] for field in FIELDS):
            sys.exit(f"plant_faults: a tab in row {row['id']}")
        text += "\t".join(row[field] for field in FIELDS) + "\n"
    TABLE.write_text(text)


def mutate(text, operators, rng):
    """Apply one operator at one occurrence, or return None."""
    choices = []
    for name, pattern, replacement in operators:
        for match in re.finditer(pattern, text):
            choices.append((name, match, replacement))
    if not choices:
        return None
    name, match, replacement = rng.choice(choices)
    if name == "constant_plus_one":
        new = str(int(match.group(1)) + 1)
    elif name == "frequency_halved":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    else:
        new = replacement
    return name, text[:match.start()] + new + text[match.end():]


def code_line(text, is_lpf):
    stripped = text.strip()
    if not stripped:
        return False
    if is_lpf:
        return not stripped.startswith("#")
    return not stripped.startswith("//") and not stripped.startswith("`")


def changed_lines(path, since):
    """Line numbers (from 1) that were added or changed since a revision."""
    diff = subprocess.run(["git", "diff", "-U0", since, "--", str(path.relative_to(ROOT))], cwd=ROOT,
                          capture_output=True, text=True)
    if diff.returncode != 0:
        sys.exit(f"plant_faults: git diff {since} failed for {path}: {diff.stderr.strip()}")
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff.stdout, re.MULTILINE):
        first, length = int(match.group(1)), int(match.group(2) or "1")
        numbers.update(range(first, first + length))
    return numbers


def line_range(spec):
    """Lines FIRST to LAST of one file, from FILE:FIRST-LAST."""
    match = re.fullmatch(r"(.+):(\d+)-(\d+)", spec)
    if not match:
        sys.exit(f"plant_faults: --lines takes FILE:FIRST-LAST, not '{spec}'")
    path = ROOT / match.group(1)
    first, last = int(match.group(2)), int(match.group(3))
    if not path.is_file() or first < 1 or last < first or last > len(path.read_text().splitlines()):
        sys.exit(f"plant_faults: no lines {first} to {last} in {match.group(1)}")
    return path, set(range(first, last + 1))


def draw(count, seed, pool_names, since=None, line_spec=None):
    rng = random.Random(seed)
    rows = read_table()
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for index in range(count):
        pool = pool_names[index % len(pool_names)]
        pattern, build, check = POOLS[pool]
        files = sorted(ROOT.glob(pattern))
        is_lpf = pool == "constraints"
        operators = LPF_OPERATORS if is_lpf else RTL_OPERATORS
        # Draw only from lines added since a revision, when one is given
        allowed = {path: changed_lines(path, since) for path in files} if since else None
        # Or only from a range of lines of one file of the pool
        if line_spec:
            path, numbers = line_range(line_spec)
            if path not in files:
                sys.exit(f"plant_faults: {line_spec} is not in pool {pool}")
            allowed = {path: numbers if allowed is None else allowed[path] & numbers}
        if allowed is not None:
            files = [path for path in files if allowed.get(path)]
            if not files:
                sys.exit(f"plant_faults: no line of pool {pool} to draw from")
        for _ in range(1000):
            path = rng.choice(files)
            lines = path.read_text().splitlines()
            if allowed is not None:
                number = rng.choice(sorted(allowed[path])) - 1
            else:
                number = rng.randrange(len(lines))
            if not code_line(lines[number], is_lpf):
                continue
            result = mutate(lines[number], operators, rng)
            if result is None:
                continue
            name, after = result
            rows.append({
                "id": f"F{next_id}", "file": str(path.relative_to(ROOT)), "line": str(number + 1),
                "operator": name, "before": lines[number], "after": after,
                "build": build, "check": check, "state": "drawn",
            })
            print(f"plant_faults: drew F{next_id} {path.relative_to(ROOT)}:{number + 1} {name}")
            next_id += 1
            break
        else:
            sys.exit(f"plant_faults: no line to mutate in pool {pool}")
    write_table(rows)


def make(directory, target, log):
    with log.open("w") as handle:
        return subprocess.run(["make", "--no-print-directory", target], cwd=directory,
                              stdout=handle, stderr=subprocess.STDOUT).returncode


def run(ids):
    rows = read_table()
    if not rows:
        sys.exit("plant_faults: no rows in tests/faults.tsv")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    caught = survived = unusable = 0
    for row in rows:
        if ids and row["id"] not in ids:
            continue
        if row["state"] == "equivalent":
            print(f"plant_faults: {row['id']} listed as equivalent, not run")
            continue
        if row["state"] == "gone":
            print(f"plant_faults: {row['id']} line gone from {row['file']}, kept as a record and not run")
            continue
        if row["state"] == "unbuilt":
            print(f"plant_faults: {row['id']} does not build, kept as a record and not run")
            continue
        copy = ROOT / "build" / "faults" / row["id"]
        shutil.rmtree(copy, ignore_errors=True)
        for name in tracked.stdout.split():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if (ROOT / name).is_file():
                shutil.copy2(ROOT / name, target)

        # Find the line again; it may have moved
        path = copy / row["file"]
        lines = path.read_text().splitlines() if path.exists() else []
        places = [i for i, text in enumerate(lines) if text == row["before"]]
        if not places:
            print(f"plant_faults: {row['id']} line gone from {row['file']}")
            unusable += 1
            continue
        number = min(places, key=lambda i: abs(i + 1 - int(row["line"])))
        lines[number] = row["after"]
        path.write_text("\n".join(lines) + "\n")
        print(f"plant_faults: {row['id']} {row['file']}:{number + 1} {row['operator']}, check {row['check']}")

        if row["build"] == "rtl":
            files = (copy / "rtl" / "files.f").read_text().split()
            cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                   check=True).stdout.strip() + "/ecp5"
            slang = SLANG_BUILD.format(cells=cells, files=" ".join(files))
            with (copy / "fault_build.log").open("w") as handle:
                built = subprocess.run(RTL_BUILD.split() + files, cwd=copy, stdout=handle,
                                       stderr=subprocess.STDOUT).returncode == 0
                built = built and subprocess.run(["yosys", "-q", "-p", slang], cwd=copy, stdout=handle,
                                                 stderr=subprocess.STDOUT).returncode == 0
        else:
            built = True
        if not built:
            print(f"plant_faults: {row['id']} does not build")
            unusable += 1
            continue
        status = make(copy, row["check"], copy / "fault_check.log")
        if status != 0:
            print(f"plant_faults: {row['id']} caught")
            caught += 1
        else:
            print(f"plant_faults: {row['id']} SURVIVED")
            survived += 1

    print(f"{caught} passed, {survived + unusable} failed")
    return 0 if survived == 0 and unusable == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--pools", default="core,link,constraints")
    draw_parser.add_argument("--since", help="draw only from lines added since this revision")
    draw_parser.add_argument("--lines", help="draw only from these lines, FILE:FIRST-LAST")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.pools.split(","), args.since, args.lines)
        return 0
    return run(set(args.ids))


if __name__ == "__main__":
    sys.exit(main())
