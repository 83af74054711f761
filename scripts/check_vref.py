#!/usr/bin/env python3
"""Bank VREF settings in a packed ECP5 image."""

import argparse
import re
import sys
from pathlib import Path

REFERENCED_BANKS = (2, 3, 6, 7)


def referenced_banks(lpf_path):
    """Banks that hold a referenced input, found through the LPF sites."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import check_pins

    pins = check_pins.load_iodb()
    locate, iobuf, _, errors = check_pins.read_lpf(lpf_path)
    if errors:
        raise SystemExit(f"check_vref: FAIL {lpf_path}: {errors[0]}")
    banks = set()
    for port, attrs in iobuf.items():
        if check_pins.is_referenced(attrs.get("IO_TYPE", "")) and locate.get(port) in pins:
            banks.add(pins[locate[port]]["bank"])
    return banks


def read_bank_settings(config_path):
    """BANK.* enums of every BANKREF tile in a textual configuration."""
    banks = {}
    current = None
    for line in config_path.read_text().splitlines():
        tile = re.match(r"\.tile \S+:BANKREF(\d+)", line)
        if tile:
            current = banks.setdefault(int(tile.group(1)), {})
            continue
        if line.startswith("."):
            current = None
            continue
        setting = re.match(r"enum: (BANK\.\w+) (\S+)", line)
        if current is not None and setting:
            current[setting.group(1)] = setting.group(2)
    return banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="ecpunpack output (or nextpnr --textcfg)")
    parser.add_argument("lpf", type=Path, help="the LPF the image was built from")
    parser.add_argument("--banks", type=lambda text: {int(b) for b in text.split(",")},
                        help="banks that must carry VREF (default: 2, 3, 6 and 7, every bank with node inputs or link outputs)")
    args = parser.parse_args()

    for path in (args.config, args.lpf):
        if not path.is_file():
            print(f"check_vref: FAIL missing file {path}")
            return 1
    required = args.banks if args.banks is not None else set(REFERENCED_BANKS)
    referenced = referenced_banks(args.lpf)
    print(f"check_vref: referenced inputs in banks {sorted(referenced)}")
    settings = read_bank_settings(args.config)
    if not settings:
        print(f"check_vref: FAIL no BANKREF tile in {args.config}")
        return 1

    errors = []
    for bank in sorted(required):
        if bank not in REFERENCED_BANKS:
            errors.append(f"bank {bank} has no VREF pin")
        value = settings.get(bank, {}).get("BANK.VREF", "OFF")
        vccio = settings.get(bank, {}).get("BANK.VCCIO", "NONE")
        print(f"check_vref: bank {bank}: BANK.VREF {value}, BANK.VCCIO {vccio}")
        if value != "ON":
            errors.append(f"bank {bank} needs VREF but BANK.VREF is {value}")
    for bank in REFERENCED_BANKS:
        if bank not in required:
            print(f"check_vref: bank {bank}: no referenced input")

    for error in errors:
        print(f"check_vref: {error}")
    if errors:
        print(f"check_vref: FAIL, {len(errors)} error(s)")
        return 1
    print("check_vref: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
