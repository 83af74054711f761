#!/usr/bin/env python3
"""Pin and bank rules of the merger board LPF."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
REFERENCED_BANKS = {2, 3, 6, 7}
LVDS_OUTPUT_BANKS = {2, 3}
NODE_COUNT = 8
NODE_LINES = 16
BOARD_VCCIO = "2.5"

VOLTAGE = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVDS": "2.5",
    "SSTL18_I": "1.8", "SSTL18_II": "1.8", "SSTL15_I": "1.5", "SSTL15_II": "1.5",
    "SSTL135_I": "1.35", "SSTL135_II": "1.35", "HSUL12": "1.2",
}

# Clock ports and nets with their frequencies in MHz
CLOCK_PORTS = {"bunch_clk": 40, "eth_osc": 25, "rgmii_rxc": 125}
CLOCK_PORTS.update({f"node_clk[{n}]": 80 for n in range(NODE_COUNT)})
CLOCK_NETS = {"clk_bunch": 40, "clk_core": 80, "clk_link": 120, "eclk": 240,
              "clk_eth": 125, "clk_eth_tx90": 125}
PLL_INPUT_PORTS = ("bunch_clk", "eth_osc")


def is_referenced(io_type):
    return io_type.startswith(("SSTL", "HSUL"))


def trellis_database():
    """TRELLIS_DB, or the database installed beside ecppack."""
    if "TRELLIS_DB" in os.environ:
        return Path(os.environ["TRELLIS_DB"])
    ecppack = shutil.which("ecppack")
    if ecppack is None:
        raise SystemExit("check_pins: FAIL no ecppack on the path and no TRELLIS_DB")
    return Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"


def load_iodb():
    path = trellis_database() / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise SystemExit(f"check_pins: FAIL no Trellis I/O database at {path} (set TRELLIS_DB)")
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[name] = {"bank": m["bank"], "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                      "function": m.get("function", "")}
    return pins


def partner(pins, pin):
    p = pins[pin]
    other = {"A": "B", "B": "A", "C": "D", "D": "C"}[p["pio"]]
    for name, q in pins.items():
        if (q["row"], q["col"], q["pio"]) == (p["row"], p["col"], other):
            return name
    return None


def read_ports(path):
    """Port bits and directions of the top module, from its ANSI header."""
    text = path.read_text()
    match = re.search(r"^module\s+merger_top\b(.*?)^\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_pins: FAIL no merger_top header in {path}")
    ports = {}
    errors = []
    header = match.group(1)

    # Skip the parameter list
    header = re.sub(r"#\s*\((.*?)\)\s*\(", "(", header, count=1, flags=re.S)
    for line in header.splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line or line in ("(", ")") or line.startswith(("import", "#(")):
            continue
        decl = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not decl:
            errors.append(f"unparsed port line '{line}'")
            continue
        direction, high, low, name = decl.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports, errors


def read_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    errors = []
    text = "\n".join(line.split("#")[0] for line in path.read_text().splitlines())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if m:
            if m.group(1) in locate:
                errors.append(f"port {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if m:
            attrs = dict(item.split("=") for item in m.group(2).split())
            iobuf[m.group(1)] = attrs
            continue
        m = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', statement)
        if m:
            frequency[m.group(2)] = float(m.group(3))
            continue
        errors.append(f"unparsed statement '{statement}'")
    return locate, iobuf, frequency, errors


def check(lpf_path, top_path):
    pins = load_iodb()
    ports, errors = read_ports(top_path)
    locate, iobuf, frequency, lpf_errors = read_lpf(lpf_path)
    errors += lpf_errors
    print(f"check_pins: {len(ports)} port bits in {top_path.name}, {len(locate)} located in {lpf_path.name}")

    # Every port has a pin and a standard
    for port in ports:
        if port not in locate:
            errors.append(f"port {port} has no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"port {port} has no IO_TYPE")
    for port in set(locate) | set(iobuf):
        if port not in ports:
            errors.append(f"constraint for unknown port {port}")

    # Pins exist, are used once and keep off VREF
    used = {}
    for port, pin in locate.items():
        if pin not in pins:
            errors.append(f"port {port}: pin {pin} is not in {PACKAGE}")
            continue
        claims = [pin]
        if iobuf.get(port, {}).get("IO_TYPE") == "LVDS":
            claims.append(partner(pins, pin))
        for claim in claims:
            if claim in used:
                errors.append(f"pin {claim} used by {used[claim]} and {port}")
            used[claim] = port
        if pins[pin]["function"].startswith("VREF"):
            errors.append(f"port {port}: pin {pin} is {pins[pin]['function']}, kept for VREF")

    placed = {port: pins[pin] for port, pin in locate.items() if pin in pins}

    # Standards, pairs and bank voltages
    bank_voltages = {}
    for port, attrs in iobuf.items():
        io_type = attrs.get("IO_TYPE")
        if io_type is None or port not in placed:
            continue
        if io_type not in VOLTAGE:
            errors.append(f"port {port}: unknown IO_TYPE {io_type}")
            continue
        pin = placed[port]
        direction = ports.get(port, "input")
        if is_referenced(io_type) and pin["bank"] not in REFERENCED_BANKS:
            errors.append(f"port {port}: referenced standard {io_type} in bank {pin['bank']}")
        if port.startswith("node_") and pin["bank"] in REFERENCED_BANKS and not is_referenced(io_type):
            errors.append(f"port {port}: {io_type} in referenced bank {pin['bank']}, "
                          f"a referenced standard expected")
        if io_type == "LVDS":
            if direction == "output" and (pin["bank"] not in LVDS_OUTPUT_BANKS or pin["pio"] != "A"):
                errors.append(f"port {port}: LVDS output on {locate[port]} (bank {pin['bank']} "
                              f"PIO {pin['pio']}) is not the A pin of a true pair in banks 2 or 3")
            if direction == "input" and pin["pio"] not in ("A", "C"):
                errors.append(f"port {port}: LVDS input on {locate[port]} is not a true pin of a pair")

        # Referenced receivers compare against VREF and take no part in the bank voltage
        if is_referenced(io_type) or (io_type == "LVDS" and direction == "input"):
            continue
        bank_voltages.setdefault(pin["bank"], {}).setdefault(VOLTAGE[io_type], []).append(port)
        if VOLTAGE[io_type] != BOARD_VCCIO:
            errors.append(f"port {port}: {io_type} needs VCCIO {VOLTAGE[io_type]} V, "
                          f"the board gives bank {pin['bank']} {BOARD_VCCIO} V")
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            summary = ", ".join(f"{v} V ({ports_[0]} and {len(ports_) - 1} more)"
                                for v, ports_ in sorted(voltages.items()))
            errors.append(f"bank {bank} mixes VCCIO {summary}")

    # Node clocks on PCLK pins beside their lines
    for node in range(NODE_COUNT):
        clock = f"node_clk[{node}]"
        if clock not in placed:
            continue
        bank = placed[clock]["bank"]
        if not placed[clock]["function"].startswith((f"PCLKT{bank}_", f"PCLKC{bank}_")):
            errors.append(f"port {clock}: pin {locate[clock]} is not a PCLK pin of bank {bank}")
        for line in range(NODE_LINES):
            port = f"node_line[{NODE_LINES * node + line}]"
            if port in placed and placed[port]["bank"] != bank:
                errors.append(f"port {port}: bank {placed[port]['bank']}, its clock is in bank {bank}")

    # Other clock inputs on clock pins
    for port in PLL_INPUT_PORTS:
        if port in placed and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", placed[port]["function"]):
            errors.append(f"port {port}: pin {locate[port]} is not a PLL input pin")
    if "rgmii_rxc" in placed and not placed["rgmii_rxc"]["function"].startswith(("PCLKT", "PCLKC")):
        errors.append(f"port rgmii_rxc: pin {locate['rgmii_rxc']} is not a PCLK pin")

    # Every clock has its frequency
    for name, mhz in list(CLOCK_PORTS.items()) + list(CLOCK_NETS.items()):
        if name not in frequency:
            errors.append(f"clock {name} has no FREQUENCY")
        elif abs(frequency[name] - mhz) > 1e-6:
            errors.append(f"clock {name}: FREQUENCY {frequency[name]:g} MHz, {mhz} MHz expected")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", nargs="?", type=Path, default=ROOT / "constraints" / "merger.lpf")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "top" / "merger_top.sv")
    args = parser.parse_args()
    for path in (args.lpf, args.top):
        if not path.is_file():
            print(f"check_pins: FAIL missing file {path}")
            return 1
    errors = check(args.lpf, args.top)
    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} error(s)")
        return 1
    print("check_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
