#!/usr/bin/env python3
"""Pin and bank plan of the merger board."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_pins  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LPF_PATH = ROOT / "constraints" / "merger.lpf"
DOC_PATH = ROOT / "doc" / "parts" / "clocks_pins.rst"
TABLE_START = ".. pin plan start"
TABLE_END = ".. pin plan end"

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
REFERENCED_BANKS = (2, 3, 6, 7)
BOARD_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5", 7: "2.5"}

# Node bank, clock pin and receiver standard. Banks 0 and 1 have no VREF pin.
NODES = [
    (6, "H3", "SSTL18_I"),
    (6, "H2", "SSTL18_I"),
    (7, "N6", "SSTL18_I"),
    (3, "H25", "SSTL18_I"),
    (2, "N21", "SSTL18_I"),
    (0, "E11", "LVCMOS25"),
    (1, "D13", "LVCMOS25"),
    (1, "E13", "LVCMOS25"),
]

# Link lane pairs by package row of the A pin, clock lane last
LINK_ROWS = {2: [11, 14, 17, 20, 35, 38, 41], 3: [50, 53, 71, 74, 77, 80, 83, 86, 89, 92]}

BUNCH_PIN = "W25"
OSCILLATOR_PIN = "A2"
RXC_PIN = "A12"
RGMII_PINS = [
    ("rgmii_rx_ctl", "C8"), ("rgmii_rxd[0]", "B8"), ("rgmii_rxd[1]", "A9"),
    ("rgmii_rxd[2]", "A8"), ("rgmii_rxd[3]", "A6"),
    ("rgmii_txc", "A5"), ("rgmii_tx_ctl", "B6"), ("rgmii_txd[0]", "C6"),
    ("rgmii_txd[1]", "D6"), ("rgmii_txd[2]", "E6"), ("rgmii_txd[3]", "C5"),
    ("mdc", "D5"), ("mdio", "A4"),
]
CONTROL_PINS = [
    ("accept", "AA22"), ("bcr", "AA23"), ("board_reset_n", "AB24"), ("phy_reset_n", "AA24"),
    ("led[0]", "AB25"), ("led[1]", "AA25"), ("led[2]", "AE25"), ("led[3]", "AD25"),
]


def load_iodb():
    path = check_pins.trellis_database() / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        sys.exit(f"pin_plan: no Trellis I/O database at {path} (set TRELLIS_DB)")
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[name] = {"bank": m["bank"], "row": loc["row"], "col": loc["col"],
                      "pio": loc["pio"], "function": m.get("function", "")}
    return pins


def pair_pin(pins, pin):
    p = pins[pin]
    other = {"A": "B", "B": "A", "C": "D", "D": "C"}[p["pio"]]
    for name, q in pins.items():
        if (q["row"], q["col"], q["pio"]) == (p["row"], p["col"], other):
            return name
    sys.exit(f"pin_plan: pin {pin} has no pair partner")


def vref_pin(pins, bank):
    for name, p in pins.items():
        if p["function"] == f"VREF1_{bank}":
            return name
    return ""


def position(pins, name):
    p = pins[name]
    return (p["row"], p["col"], p["pio"])


def build_plan(pins):
    """Return rows of (port, pin, bank, io_type, direction, group)."""
    rows = []
    taken = set()

    def take(port, pin, io_type, direction, group):
        if pin in taken:
            sys.exit(f"pin_plan: pin {pin} assigned twice ({port})")
        taken.add(pin)
        rows.append((port, pin, pins[pin]["bank"], io_type, direction, group))

    # Reserve VREF pins of the referenced banks
    for bank in REFERENCED_BANKS:
        taken.add(vref_pin(pins, bank))

    # Place the link pairs
    lane = 0
    for bank in (2, 3):
        for row in LINK_ROWS[bank]:
            a_pin = next(n for n, p in pins.items()
                         if p["bank"] == bank and p["row"] == row and p["pio"] == "A")
            port = f"link_data[{lane}]" if lane < 16 else "link_clk"
            take(port, a_pin, "LVDS", "output", "link")
            taken.add(pair_pin(pins, a_pin))
            lane += 1

    # Place the clock inputs
    take("bunch_clk", BUNCH_PIN, "LVDS", "input", "bunch")
    taken.add(pair_pin(pins, BUNCH_PIN))
    take("eth_osc", OSCILLATOR_PIN, "LVCMOS25", "input", "ethernet")
    take("rgmii_rxc", RXC_PIN, "LVCMOS25", "input", "rgmii")
    for port, pin in RGMII_PINS:
        direction = "inout" if port == "mdio" else "input" if "rx" in port else "output"
        take(port, pin, "LVCMOS25", direction, "rgmii")
    for port, pin in CONTROL_PINS:
        direction = "input" if port in ("accept", "bcr", "board_reset_n") else "output"
        take(port, pin, "LVCMOS25", direction, "control")

    # Place the node clocks, then their lines nearest the clock
    for node, (bank, clock_pin, io_type) in enumerate(NODES):
        take(f"node_clk[{node}]", clock_pin, io_type, "input", f"node{node}")
    for node, (bank, clock_pin, io_type) in enumerate(NODES):
        clock = pins[clock_pin]
        free = [n for n, p in pins.items() if p["bank"] == bank and n not in taken]
        free.sort(key=lambda n: (abs(pins[n]["row"] - clock["row"]) + abs(pins[n]["col"] - clock["col"]),
                                 position(pins, n)))
        if len(free) < 16:
            sys.exit(f"pin_plan: bank {bank} has {len(free)} free pins for node {node}, 16 needed")
        for line in range(16):
            take(f"node_line[{16 * node + line}]", free[line], io_type, "input", f"node{node}")
    return rows, taken


def bank_summary(pins, rows, taken):
    summary = []
    for bank in sorted({p["bank"] for p in pins.values()}):
        total = sum(1 for p in pins.values() if p["bank"] == bank)
        used = sum(1 for r in rows if r[2] == bank)
        reserved = sum(1 for n in taken if pins[n]["bank"] == bank) - used
        summary.append((bank, total, vref_pin(pins, bank), used, reserved, total - used - reserved))
    return summary


def referenced_arithmetic(pins):
    """Whole nodes of 17 pins that fit beside the link in the referenced banks."""
    lines = []
    nodes = 0
    link_pairs = {2: 7, 3: 10}
    for bank in REFERENCED_BANKS:
        total = sum(1 for p in pins.values() if p["bank"] == bank)
        link = 2 * link_pairs.get(bank, 0)
        bunch = 2 if bank == 3 else 0
        left = total - 1 - link - bunch
        nodes += left // 17
        lines.append((bank, total, link, bunch, left, left // 17))
    return lines, nodes


def lpf_text(rows):
    by_group = {}
    for row in rows:
        by_group.setdefault(row[5], []).append(row)

    def iobuf(port, io_type, direction):
        attrs = [f"IO_TYPE={io_type}"]
        if io_type == "LVDS" and direction == "input":
            attrs.append("DIFFRESISTOR=100")
        elif io_type == "LVCMOS25" and direction != "input":
            # Leave DRIVE at its default, because Trellis sets it only on 3.3 V pins
            attrs.append("SLEWRATE=FAST" if port.startswith("rgmii") else "SLEWRATE=SLOW")
        if io_type == "LVCMOS25" and direction == "input" and port.startswith("node"):
            attrs.append("PULLMODE=NONE")
        return f'IOBUF PORT "{port}" {" ".join(attrs)};'

    out = ["# Merger board pins and clocks",
           "# Generated by scripts/pin_plan.py from the Trellis I/O database, do not edit",
           ""]

    def emit(title, group, frequencies=()):
        out.append(f"# {title}")
        for port, pin, bank, io_type, direction, _ in by_group[group]:
            out.append(f'LOCATE COMP "{port}" SITE "{pin}";')
            out.append(iobuf(port, io_type, direction))
        out.extend(frequencies)
        out.append("")

    emit("Bunch clock and system PLL", "bunch", [
        'FREQUENCY PORT "bunch_clk" 40 MHZ;',
        'FREQUENCY NET "clk_bunch" 40 MHZ;',
        'FREQUENCY NET "clk_core" 80 MHZ;',
        'FREQUENCY NET "eclk" 240 MHZ;',
        'FREQUENCY NET "clk_link" 120 MHZ;'])
    emit("Output link, banks 2 and 3", "link")
    for node in range(8):
        emit(f"Node {node}", f"node{node}", [f'FREQUENCY PORT "node_clk[{node}]" 80 MHZ;'])
    emit("Ethernet oscillator and PLL", "ethernet", [
        'FREQUENCY PORT "eth_osc" 25 MHZ;',
        'FREQUENCY NET "clk_eth" 125 MHZ;',
        'FREQUENCY NET "clk_eth_tx90" 125 MHZ;'])
    emit("RGMII and MDIO", "rgmii", ['FREQUENCY PORT "rgmii_rxc" 125 MHZ;'])
    emit("Accept, bunch-counter reset, resets and LEDs", "control")
    return "\n".join(out).rstrip() + "\n"


def rst_table(pins, rows, taken):
    out = [TABLE_START,
           "   Generated by scripts/pin_plan.py, do not edit by hand.",
           "",
           "Banks",
           "~~~~~",
           "",
           ".. list-table::",
           "   :header-rows: 1",
           "",
           "   * - Bank",
           "     - Pins",
           "     - VREF pin",
           "     - Used",
           "     - Reserved",
           "     - Spare",
           "     - VCCIO (V)"]
    for bank, total, vref, used, reserved, spare in bank_summary(pins, rows, taken):
        out += [f"   * - {bank}", f"     - {total}", f"     - {vref or 'none'}", f"     - {used}",
                f"     - {reserved}", f"     - {spare}", f"     - {BOARD_VCCIO.get(bank, 'config')}"]
    out += ["",
            "Reserved pins are the VREF pins of banks 2, 3, 6 and 7 and the complementary pins "
            "of the LVDS pairs.",
            "",
            "Referenced banks",
            "~~~~~~~~~~~~~~~~",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Bank",
            "     - Pins",
            "     - Link pins",
            "     - Bunch clock pins",
            "     - Left after VREF",
            "     - Whole nodes"]
    lines, nodes = referenced_arithmetic(pins)
    for bank, total, link, bunch, left, count in lines:
        out += [f"   * - {bank}", f"     - {total}", f"     - {link}", f"     - {bunch}",
                f"     - {left}", f"     - {count}"]
    out += ["", f"The four banks hold {nodes} whole nodes of 17 pins. Each of them runs at VCCIO 2.5 V with "
            "BANK.VREF on, and its node inputs use SSTL18_I against the board VREF. nextpnr's bank rule "
            "says otherwise, and the flow sets these banks after routing (see Bank VREF setting).", "",
            "Pins",
            "~~~~",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Port",
            "     - Pin",
            "     - Function",
            "     - Bank",
            "     - I/O standard",
            "     - VCCIO (V)",
            "     - VREF pin"]
    for port, pin, bank, io_type, direction, _ in rows:
        ref = vref_pin(pins, bank) if io_type.startswith(("SSTL", "HSUL")) else ""
        function = pins[pin]["function"] or pins[pin]["pio"]
        if io_type == "LVDS":
            function += f", pair {pair_pin(pins, pin)}"
        out += [f"   * - ``{port}``", f"     - {pin}", f"     - {function}", f"     - {bank}",
                f"     - {io_type}", f"     - {BOARD_VCCIO[bank]}", f"     - {ref or '-'}"]
    out.append(TABLE_END)
    return "\n".join(out)


def doc_text(current, table):
    if TABLE_START not in current or TABLE_END not in current:
        sys.exit(f"pin_plan: {DOC_PATH.relative_to(ROOT)} has no pin plan markers")
    head, rest = current.split(TABLE_START, 1)
    _, tail = rest.split(TABLE_END, 1)
    return head + table + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if the LPF or the document table is out of date")
    args = parser.parse_args()

    print(f"pin_plan: reading the I/O database of {DEVICE} {PACKAGE}")
    pins = load_iodb()
    rows, taken = build_plan(pins)
    print(f"pin_plan: {len(rows)} ports placed")
    lines, nodes = referenced_arithmetic(pins)
    for bank, total, link, bunch, left, count in lines:
        print(f"pin_plan: bank {bank}: {total} pins - 1 VREF - {link} link - {bunch} bunch = {left}, "
              f"{count} node(s)")
    print(f"pin_plan: referenced banks hold {nodes} whole nodes")

    lpf = lpf_text(rows)
    doc = doc_text(DOC_PATH.read_text(), rst_table(pins, rows, taken))
    stale = []
    for path, text in ((LPF_PATH, lpf), (DOC_PATH, doc)):
        current = path.read_text() if path.exists() else ""
        if current != text:
            stale.append(path)
            if not args.check:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
                print(f"pin_plan: wrote {path.relative_to(ROOT)}")
    if args.check and stale:
        for path in stale:
            print(f"pin_plan: {path.relative_to(ROOT)} is out of date (run scripts/pin_plan.py)")
        return 1
    print("pin_plan: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
