#!/usr/bin/env python3
# Specification and interface assembly

import argparse
import difflib
import io
import re
import sys
from pathlib import Path

DOC = Path(__file__).resolve().parent
ROOT = DOC.parent
SPECIFICATION = DOC / "specification.rst"
INTERFACE = DOC / "interface.rst"
REVIEW = DOC / "design_review.rst"

GENERATED = (".. Generated from doc/parts and doc/chapters by doc/assemble.py.\n"
             "   Do not edit by hand, edit the sources and run the script again.\n")

# Heading adornments of the output, document title first
TITLE_STYLE = "="
LEVEL_STYLES = ["=", "-", "~", "^", '"']

# A section goes to the interface document when its title starts with one of
# these words, or when the comment line ".. interface" stands directly above
# its title. Every other section goes to the specification.
INTERFACE_TITLE = re.compile(r"(Registers\b|Register unit\b|Where requests meet\b)")
INTERFACE_MARKER = ".. interface"

# Keep the pin plan markers, which scripts/pin_plan.py writes between
PIN_PLAN_MARKERS = (".. pin plan start", ".. pin plan end")

# Replaced by a table built from the crossing list that the routed check reads
CROSSINGS_MARKER = ".. crossings table"
CROSSINGS_TABLE = ROOT / "constraints" / "crossings.tsv"

# Order of the specification. "part" places a whole part as a chapter, less
# the sections that other entries claim. "chapter" places a chapter file.
# "flatten" makes one section of a part a chapter of its own. "section"
# appends one section to the chapter above it, under an optional new title.
SPECIFICATION_ORDER = [
    ("chapter", "chapters/design.rst"),
    ("part", "parts/formats.rst"),
    ("part", "parts/clocks_pins.rst"),
    ("chapter", "chapters/io_timing.rst"),
    ("chapter", "chapters/latency.rst"),
    ("flatten", "parts/protocols.rst", "Alignment slot protocol"),
    ("part", "parts/input.rst"),
    ("part", "parts/core.rst"),
    ("part", "parts/link_timing.rst"),
    ("section", "parts/eth.rst", "Readout datagrams", "Readout on the Ethernet port"),
    ("flatten", "parts/protocols.rst", "Register protocol"),
    ("section", "parts/eth.rst", "Register protocol", "Handling on the Ethernet port"),
    ("section", "parts/eth.rst", "Register engine"),
    ("part", "parts/eth.rst"),
    ("chapter", "chapters/resets.rst"),
    ("section", "parts/link_timing.rst", "Resets", "Reset generation and recovery"),
    ("section", "chapters/resets.rst", "Recovery after a bunch-clock outage"),
    ("section", "parts/input.rst", "Resets", "Input subsystem"),
    ("section", "parts/core.rst", "Resets", "Core"),
    ("section", "parts/eth.rst", "Resets", "Ethernet port"),
    ("chapter", "chapters/crossings.rst"),
    ("chapter", "chapters/floorplan.rst"),
    ("flatten", "parts/formats.rst", "Accuracy", "Calibration and angle accuracy"),
    ("part", "parts/verification.rst"),
    ("section", "parts/core.rst", "Verification", "Core testbenches"),
    ("section", "parts/link_timing.rst", "Verification", "Timing, link and readout testbenches"),
    ("section", "chapters/resets.rst", "Reset tests"),
    ("section", "parts/formats.rst", "Reference model"),
    ("section", "parts/clocks_pins.rst", "Implementation flow"),
]

INTERFACE_ORDER = [
    ("chapter", "chapters/ports.rst"),
    ("chapter", "chapters/registers.rst"),
    ("section", "parts/eth.rst", "Register unit 0", "Unit 0, board and Ethernet"),
    ("section", "parts/link_timing.rst", "Registers, unit 1", "Unit 1, timing and control"),
    ("section", "parts/core.rst", "Register unit 2", "Unit 2, core and calibration"),
    ("section", "parts/link_timing.rst", "Registers, unit 3", "Unit 3, link and readout"),
    ("section", "parts/input.rst", "Registers", "Units 4 and 8 to 15, input subsystem"),
    ("chapter", "chapters/requests.rst"),
    ("section", "parts/input.rst", "Where requests meet", "Input subsystem"),
    ("section", "parts/eth.rst", "Where requests meet", "Ethernet port"),
]

TITLES = {
    "specification": "Merger board specification",
    "interface": "Merger board interface",
}


class AssemblyError(Exception):
    pass


class Section:
    def __init__(self, title, source, marked):
        self.title = title
        self.source = source
        self.marked = marked
        self.body = []
        self.children = []
        self.placed = None

    @property
    def interface(self):
        return self.marked or bool(INTERFACE_TITLE.match(self.title))

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


def is_adornment(line):
    text = line.rstrip()
    return len(text) >= 2 and text[0] in "=-~^\"'`#*+:._" and text == text[0] * len(text)


def parse(path):
    lines = path.read_text(encoding="utf-8").splitlines()
    name = str(path.relative_to(DOC))
    styles = []
    root = None
    stack = []
    marked = False
    body = []
    index = 0

    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        previous = lines[index - 1] if index > 0 else ""

        # Take the interface marker and check that a title follows
        if line.rstrip() == INTERFACE_MARKER:
            rest = [text for text in lines[index + 1:index + 4] if text.strip()]
            if index + 1 < len(lines) and lines[index + 1].strip():
                raise AssemblyError(f"{name}:{index + 1}: '{INTERFACE_MARKER}' needs a blank line after it")
            if len(rest) < 2 or not is_adornment(rest[1]):
                raise AssemblyError(f"{name}:{index + 1}: '{INTERFACE_MARKER}' is not directly above a section title")
            marked = True
            index += 1
            continue

        # Find a title with an underline
        heading = (line.strip() and not line[0].isspace() and not is_adornment(line)
                   and is_adornment(following) and len(following.rstrip()) >= len(line.rstrip())
                   and (not previous.strip() or is_adornment(previous)))
        if heading:
            style = following[0] + ("o" if is_adornment(previous) else "")
            if style.endswith("o"):
                body.pop()
            if style not in styles:
                styles.append(style)
            level = styles.index(style)
            section = Section(line.strip(), name, marked)
            marked = False
            if root is None:
                if level != 0:
                    raise AssemblyError(f"{name}: the file must start with its title")
                root = section
                stack = [section]
            else:
                if level == 0:
                    raise AssemblyError(f"{name}:{index + 1}: a second title '{section.title}'")
                if level > len(stack):
                    raise AssemblyError(f"{name}:{index + 1}: '{section.title}' skips a heading level")
                del stack[level:]
                stack[-1].children.append(section)
                stack.append(section)
            body = section.body
            index += 2
            continue

        if root is None:
            if line.strip():
                raise AssemblyError(f"{name}:{index + 1}: text before the title")
        else:
            body.append(line)
        index += 1

    if root is None:
        raise AssemblyError(f"{name}: no title")
    if marked:
        raise AssemblyError(f"{name}: '{INTERFACE_MARKER}' at the end of the file")
    return root


def find(root, path):
    node = root
    for title in path.split("/"):
        matches = [child for child in node.children if child.title == title]
        if len(matches) != 1:
            found = "not found" if not matches else "found more than once"
            raise AssemblyError(f"{root.source}: section '{path}' {found}")
        node = matches[0]
    return node


def claim(section, document):
    if section.placed is not None:
        raise AssemblyError(f"{section.source}: section '{section.title}' placed twice")
    section.placed = document


def strip_markers(lines):
    kept = []
    skipping = False
    for line in lines:
        if line.rstrip() in PIN_PLAN_MARKERS:
            skipping = True
            continue
        if skipping and (not line.strip() or line[0].isspace()):
            if not line.strip():
                skipping = False
                kept.append(line)
            continue
        skipping = False
        kept.append(line)
    return kept


def crossings_table():
    if not CROSSINGS_TABLE.exists():
        raise AssemblyError(f"{CROSSINGS_TABLE.relative_to(ROOT)} not found")
    rows = []
    for number, line in enumerate(CROSSINGS_TABLE.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise AssemblyError(f"crossings.tsv:{number}: expected four fields")
        rows.append(fields)
    if not rows:
        raise AssemblyError("crossings.tsv lists no crossing")

    def name(text):
        if text == "*":
            return "any"
        if text == "<async>":
            return "asynchronous"
        return f"``{text.replace('[*]', '[n]')}``"

    table = [".. list-table::", "   :header-rows: 1", "",
             "   * - From", "     - To", "     - Method", "     - Bound (ns)"]
    # A same-edge hold bound is the least figure allowed and an assumed clock skew
    def limit(method, bound):
        return f"at least {bound} (assumed)" if method == "same-edge hold" else bound

    for source, target, method, bound in rows:
        table += [f"   * - {name(source)}", f"     - {name(target)}", f"     - {method}",
                  f"     - {limit(method, bound)}"]
    return table


def body_lines(section):
    lines = strip_markers(section.body)
    expanded = []
    for line in lines:
        if line.rstrip() == CROSSINGS_MARKER:
            expanded += crossings_table()
        else:
            expanded.append(line)
    while expanded and not expanded[0].strip():
        expanded.pop(0)
    while expanded and not expanded[-1].strip():
        expanded.pop()
    return expanded


def heading(title, depth):
    style = LEVEL_STYLES[depth - 1]
    return [title, style * len(title), ""]


def render(section, depth, document, title=None):
    if depth > len(LEVEL_STYLES):
        raise AssemblyError(f"{section.source}: '{section.title}' is nested too deeply")
    lines = heading(title or section.title, depth)
    body = body_lines(section)
    if body:
        lines += body + [""]
    for child in section.children:
        if child.placed is not None:
            continue
        if child.interface and document == "specification":
            raise AssemblyError(f"{child.source}: section '{child.title}' belongs to the interface "
                                f"document, add it to the order in doc/assemble.py")
        lines += render(child, depth + 1, document)
    return lines


def claim_sections(order, document, trees):
    for entry in order:
        if entry[0] == "part":
            claim(trees[entry[1]], document)
        elif entry[0] in ("flatten", "section"):
            section = find(trees[entry[1]], entry[2])
            claim(section, document)
            if section.interface != (document == "interface") and entry[1].startswith("parts/"):
                where = "interface document" if section.interface else "specification"
                raise AssemblyError(f"{entry[1]}: section '{entry[2]}' belongs to the {where}")


def assemble(order, document, trees, used):
    title = TITLES[document]
    lines = [GENERATED, TITLE_STYLE * len(title), title, TITLE_STYLE * len(title), ""]
    chapter = None
    for entry in order:
        kind, source = entry[0], entry[1]
        used.add(source)
        tree = trees[source]
        if kind in ("chapter", "part"):
            chapter = tree
            lines += render(tree, 1, document)
        elif kind == "flatten":
            section = find(tree, entry[2])
            chapter = section
            lines += render(section, 1, document, entry[3] if len(entry) > 3 else None)
        elif kind == "section":
            if chapter is None:
                raise AssemblyError(f"{source}: section '{entry[2]}' comes before any chapter")
            section = find(tree, entry[2])
            lines += render(section, 2, document, entry[3] if len(entry) > 3 else None)
        else:
            raise AssemblyError(f"unknown entry kind '{kind}'")

    while lines and not lines[-1].strip():
        lines.pop()
    return "\n".join(lines) + "\n"


def check_placement(trees):
    for source, tree in trees.items():
        if not source.startswith("parts/"):
            continue
        if tree.placed is None:
            if any(line.strip() for line in tree.body):
                raise AssemblyError(f"{source}: the text under the title is not placed")
            for child in tree.children:
                if child.placed is None:
                    raise AssemblyError(f"{source}: section '{child.title}' is not placed")
        for section in tree.walk():
            if section.interface and not any(
                    node.placed == "interface" for node in lineage(tree, section)):
                raise AssemblyError(f"{source}: interface section '{section.title}' is not placed "
                                    f"in the interface document")
    for marker in PIN_PLAN_MARKERS:
        text = (DOC / "parts" / "clocks_pins.rst").read_text()
        if marker not in text.splitlines():
            raise AssemblyError(f"parts/clocks_pins.rst: marker '{marker}' is missing")


def lineage(root, target):
    def search(node, path):
        if node is target:
            return path + [node]
        for child in node.children:
            found = search(child, path + [node])
            if found:
                return found
        return None
    return search(root, []) or []


def top_ports():
    text = (ROOT / "rtl" / "top" / "merger_top.sv").read_text()
    header = re.search(r"module\s+merger_top\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise AssemblyError("merger_top.sv: port list not found")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):0\])?\s*(\w+)", line)
        if not match:
            raise AssemblyError(f"merger_top.sv: unparsed port line '{line}'")
        width = int(match.group(3)) + 1 if match.group(2) else 1
        ports[match.group(4)] = (match.group(1), width)
    return ports


def pin_standards():
    standards = {}
    for line in (ROOT / "constraints" / "merger.lpf").read_text().splitlines():
        match = re.match(r'IOBUF PORT "(\w+)(?:\[(\d+)\])?" IO_TYPE=(\w+)', line)
        if match:
            standards[(match.group(1), int(match.group(2) or 0))] = match.group(3)
    return standards


def list_table_rows(lines):
    rows = []
    for line in lines:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    return rows


def check_ports(tree):
    ports = top_ports()
    standards = pin_standards()
    section = find(tree, "Port list")
    rows = list_table_rows(section.body)[1:]
    seen = {}
    for row in rows:
        match = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row[0])
        if not match or len(row) != 7:
            raise AssemblyError(f"chapters/ports.rst: unparsed port row '{row[0]}'")
        name = match.group(1)
        high, low = (int(match.group(2)), int(match.group(3))) if match.group(2) else (0, 0)
        if name not in ports:
            raise AssemblyError(f"chapters/ports.rst: {name} is not a port of merger_top")
        direction, width = ports[name]
        if row[1] != direction:
            raise AssemblyError(f"chapters/ports.rst: {name} is {direction} in merger_top, not {row[1]}")
        if row[2] != str(high - low + 1):
            raise AssemblyError(f"chapters/ports.rst: {row[0]} width {row[2]} does not match its range")
        for bit in range(low, high + 1):
            if (name, bit) in seen.get(name, set()):
                raise AssemblyError(f"chapters/ports.rst: {name}[{bit}] listed twice")
            seen.setdefault(name, set()).add((name, bit))
            standard = standards.get((name, bit))
            if standard != row[3]:
                raise AssemblyError(f"chapters/ports.rst: {name}[{bit}] is {standard} in the LPF, not {row[3]}")
    for name, (direction, width) in ports.items():
        if len(seen.get(name, ())) != width:
            raise AssemblyError(f"chapters/ports.rst: {name} has {width} bits in merger_top, "
                                f"{len(seen.get(name, ()))} listed")


def check_rst(text, name):
    try:
        from docutils.core import publish_string
    except ImportError:
        raise AssemblyError("docutils is not installed (Debian package python3-docutils)")
    warnings = io.StringIO()
    publish_string(text, source_path=name, writer_name="html5",
                   settings_overrides={"report_level": 2, "halt_level": 5,
                                       "warning_stream": warnings,
                                       "syntax_highlight": "none",
                                       "_disable_config": True})
    if warnings.getvalue():
        reports = [f"{report}{source_of(text, report)}" for report in warnings.getvalue().splitlines()]
        raise AssemblyError(f"docutils reports on {name}:\n" + "\n".join(reports))


def source_of(text, report):
    match = re.match(r"[^:]+:(\d+):", report)
    if not match:
        return ""
    lines = text.splitlines()
    number = int(match.group(1))
    if not 0 < number <= len(lines) or not lines[number - 1].strip():
        return ""
    wanted = lines[number - 1]
    for path in sorted((DOC / "parts").glob("*.rst")) + sorted((DOC / "chapters").glob("*.rst")):
        for index, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
            if line == wanted:
                return f" (from {path.relative_to(DOC)}:{index})"
    return ""


def build():
    trees = {}
    for path in sorted((DOC / "parts").glob("*.rst")) + sorted((DOC / "chapters").glob("*.rst")):
        trees[str(path.relative_to(DOC))] = parse(path)
    for order in (SPECIFICATION_ORDER, INTERFACE_ORDER):
        for entry in order:
            if entry[1] not in trees:
                raise AssemblyError(f"{entry[1]} not found")

    # Claim every routed section before anything is rendered
    claim_sections(SPECIFICATION_ORDER, "specification", trees)
    claim_sections(INTERFACE_ORDER, "interface", trees)

    used = set()
    outputs = {
        SPECIFICATION: assemble(SPECIFICATION_ORDER, "specification", trees, used),
        INTERFACE: assemble(INTERFACE_ORDER, "interface", trees, used),
    }
    unused = sorted(set(trees) - used)
    if unused:
        raise AssemblyError(f"not in the order of doc/assemble.py: {', '.join(unused)}")
    check_placement(trees)
    check_ports(trees["chapters/ports.rst"])
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Assemble doc/specification.rst and doc/interface.rst")
    parser.add_argument("--check", action="store_true",
                        help="fail when the committed output differs or does not parse cleanly")
    args = parser.parse_args()

    print("assemble: reading parts and chapters")
    try:
        outputs = build()
    except AssemblyError as error:
        print(f"assemble: FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    # Compare with the committed output, or write it
    passed = failed = 0
    for path, text in outputs.items():
        name = str(path.relative_to(ROOT))
        if not args.check:
            path.write_text(text, encoding="utf-8")
            print(f"assemble: wrote {name} ({len(text.splitlines())} lines)")
            continue
        current = path.read_text(encoding="utf-8") if path.exists() else ""
        if current == text:
            print(f"assemble: {name} is up to date")
            passed += 1
            continue
        print(f"assemble: FAIL {name} is out of date, run doc/assemble.py")
        diff = difflib.unified_diff(current.splitlines(), text.splitlines(),
                                    "committed", "assembled", lineterm="", n=0)
        for line in list(diff)[:12]:
            print(f"  {line}")
        failed += 1

    # Parse both outputs and the review table, reporting every warning
    parsed = dict(outputs)
    parsed[REVIEW] = REVIEW.read_text(encoding="utf-8")
    for path, text in parsed.items():
        name = str(path.relative_to(ROOT))
        print(f"assemble: parsing {name} with docutils")
        try:
            check_rst(text, name)
            passed += 1
        except AssemblyError as error:
            print(f"assemble: FAIL {error}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
