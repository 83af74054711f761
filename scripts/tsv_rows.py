"""Tab-separated tables of the routed checks"""

import sys


def read_rows(tool, path, fields, label):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{tool}: FAIL cannot read {label} {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            values = line.rstrip("\n").split("\t")
            if len(values) != fields:
                sys.exit(f"{tool}: FAIL unparsed line {number} of {path}: '{line.strip()}'")
            rows.append(values)
    return rows
