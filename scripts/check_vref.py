#!/usr/bin/env python3
"""Referenced banks and receivers in a packed ECP5 image."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_pins  # noqa: E402
import vref_config  # noqa: E402


def enum_bits(tile_type):
    """Set bits of every value of every enum in the database of a tile type."""
    path = check_pins.trellis_database() / "ECP5" / "tiledata" / tile_type / "bits.db"
    if not path.is_file():
        raise SystemExit(f"check_vref: FAIL no bit database at {path}")
    enums = {}
    values = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("."):
            values = enums.setdefault(words[1], {}) if words[0] == ".config_enum" else None
        elif values is not None and words:
            values[words[0]] = frozenset(word for word in words[1:] if word[0] == "F")
    return enums


def check_pio_tile(tile_type, block, expected):
    """Input-type values read back in one PIO tile, and the bits that differ from the expected ones.

    ecpunpack names the first value whose bits match, and a referenced input beside another one
    can read back as INPUT_SUBLVDS with a bit left over, so the bits are compared instead."""
    enums = enum_bits(tile_type)
    settings = {letter: f"PIO{letter}.BASE_TYPE" for letter in "ABCD" if f"PIO{letter}.BASE_TYPE" in enums}
    domain = frozenset().union(*(bits for s in settings.values() for bits in enums[s].values()))
    decoded = {letter: vref_config.enum_value(block, setting) for letter, setting in settings.items()}
    unknown = {line.split()[1] for line in block if line.startswith("unknown: ")}

    actual = set(unknown)
    wanted = set()
    for letter, setting in settings.items():
        value = decoded[letter]
        if value is not None:
            actual |= enums[setting].get(value, set())
        target = expected.get(letter, value)
        if target is not None:
            if target not in enums[setting]:
                raise SystemExit(f"check_vref: FAIL {setting} {target} is not in the {tile_type} bit database")
            wanted |= enums[setting][target]
    return decoded, sorted((actual ^ wanted) & domain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="ecpunpack output (or nextpnr --textcfg)")
    parser.add_argument("lpf", type=Path, help="the LPF with the board's I/O standards")
    parser.add_argument("--banks", type=lambda text: {int(b) for b in text.split(",")},
                        help="banks to check (default: 2, 3, 6 and 7)")
    args = parser.parse_args()

    for path in (args.config, args.lpf):
        if not path.is_file():
            print(f"check_vref: FAIL missing file {path}")
            return 1
    banks = args.banks if args.banks is not None else set(check_pins.REFERENCED_BANKS)
    pins = check_pins.load_iodb()
    tilegrid = vref_config.load_tilegrid()
    locate, iobuf, _, lpf_errors = check_pins.read_lpf(args.lpf)
    if lpf_errors:
        print(f"check_vref: FAIL {args.lpf}: {lpf_errors[0]}")
        return 1
    _, tiles, _ = vref_config.read_config(args.config)
    if not any(name.split(":")[1].startswith("BANKREF") for name in tiles):
        print(f"check_vref: FAIL no BANKREF tile in {args.config}")
        return 1
    errors = []
    aliases = set()
    expected = {}

    for bank in sorted(banks):
        if bank not in check_pins.REFERENCED_BANKS:
            errors.append(f"bank {bank} has no VREF pin")
            continue

        # Check the bank settings
        block = tiles.get(vref_config.bank_tile(tilegrid, bank), [])
        vccio = vref_config.enum_value(block, "BANK.VCCIO") or "NONE"
        vref = vref_config.enum_value(block, "BANK.VREF") or "OFF"
        print(f"check_vref: bank {bank}: BANK.VCCIO {vccio}, BANK.VREF {vref}")
        if vccio != vref_config.BOARD_VCCIO:
            errors.append(f"bank {bank}: BANK.VCCIO is {vccio}, {vref_config.BOARD_VCCIO} expected")
        if vref != "ON":
            errors.append(f"bank {bank}: BANK.VREF is {vref}, ON expected")

        # Collect the expected input types of the bank's PIO tiles
        ports = [port for port, pin in sorted(locate.items())
                 if pin in pins and pins[pin]["bank"] == bank
                 and iobuf.get(port, {}).get("IO_TYPE") != "LVDS"]
        standards = set()
        for port in ports:
            io_type = iobuf.get(port, {}).get("IO_TYPE", "")
            if not check_pins.is_referenced(io_type):
                errors.append(f"bank {bank}: port {port} is {io_type or 'without IO_TYPE'} in the LPF, "
                              f"a referenced standard expected")
                continue
            standards.add(io_type)
            pin = pins[locate[port]]
            expected.setdefault(vref_config.pio_tile(tilegrid, pin), {})[pin["pio"]] = (port, f"INPUT_{io_type}")
        vref_pin = next(name for name, p in pins.items() if p["function"] == f"VREF1_{bank}")
        for io_type in standards:
            pin = pins[vref_pin]
            expected.setdefault(vref_config.pio_tile(tilegrid, pin), {})[pin["pio"]] = (f"VREF pin {vref_pin}",
                                                                                         f"OUTPUT_{io_type}")
        print(f"check_vref: bank {bank}: {len(ports)} inputs, {', '.join(sorted(standards)) or 'none'} "
              f"in the LPF, VREF pin {vref_pin}")

    # Check the input types tile by tile
    for name, targets in sorted(expected.items()):
        decoded, differing = check_pio_tile(tilegrid[name]["type"], tiles.get(name, [".tile"]),
                                            {letter: value for letter, (_, value) in targets.items()})
        for letter, (label, value) in sorted(targets.items()):
            if differing:
                errors.append(f"{label} (PIO{letter} of {name}) reads back as {decoded[letter] or 'NONE'}, "
                              f"{value} expected")
            elif decoded[letter] != value:
                aliases.add((decoded[letter], value))
        if differing:
            errors.append(f"{name}: input-type bits {' '.join(differing)} differ")
    checked = sum(len(targets) for targets in expected.values())
    print(f"check_vref: {checked} PIOs in {len(expected)} tiles compared bit by bit")

    for value, target in sorted(aliases):
        print(f"check_vref: ecpunpack names {value or 'NONE'} where {target} was written, and the tile bits match")
    for error in errors:
        print(f"check_vref: {error}")
    if errors:
        print(f"check_vref: FAIL, {len(errors)} error(s)")
        return 1
    print("check_vref: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
