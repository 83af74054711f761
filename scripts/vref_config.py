#!/usr/bin/env python3
"""Referenced node inputs in a nextpnr text configuration."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_pins  # noqa: E402

BOARD_VCCIO = "2V5"
PLACED_AS = "INPUT_LVCMOS25"
PIO_TILE_TYPES = ("PICL1", "PICR1")


def load_tilegrid():
    path = check_pins.trellis_database() / "ECP5" / check_pins.DEVICE / "tilegrid.json"
    if not path.is_file():
        raise SystemExit(f"vref_config: FAIL no Trellis tile grid at {path} (set TRELLIS_DB)")
    return json.loads(path.read_text())


def bank_tile(tilegrid, bank):
    names = [name for name, tile in tilegrid.items() if tile["type"] == f"BANKREF{bank}"]
    if len(names) != 1:
        raise SystemExit(f"vref_config: FAIL {len(names)} BANKREF{bank} tiles in the tile grid")
    return names[0]


def pio_group_tiles(tilegrid, pin):
    """Tiles that carry the settings of one edge PIO: its row and the two below."""
    site = f"PIO{pin['pio']}"
    names = []
    for row in range(pin["row"], pin["row"] + 3):
        prefix = f"MIB_R{row}C{pin['col']}:"
        names += [name for name, tile in tilegrid.items()
                  if name.startswith(prefix) and any(s["name"] == site for s in tile["sites"])]
    return names


def pio_tile(tilegrid, pin):
    """The tile that holds the input type, pull and hysteresis of an edge PIO."""
    prefix = f"MIB_R{pin['row'] + 1}C{pin['col']}:"
    names = [name for name in pio_group_tiles(tilegrid, pin)
             if name.startswith(prefix) and tilegrid[name]["type"].startswith(PIO_TILE_TYPES)]
    if len(names) != 1:
        raise SystemExit(f"vref_config: FAIL no single PIO tile at {prefix} for PIO{pin['pio']}")
    return names[0]


def read_config(path):
    """Blocks of a text configuration in file order, and the tile blocks by name."""
    text = path.read_text()
    blocks = [block.split("\n") for block in text.rstrip("\n").split("\n\n")]
    tiles = {}
    for block in blocks:
        if not block[0].startswith("."):
            raise SystemExit(f"vref_config: FAIL {path}: unparsed block '{block[0]}'")
        if block[0].startswith(".tile "):
            tiles[block[0].split()[1]] = block
    return blocks, tiles, text[len(text.rstrip("\n")):]


def write_config(path, blocks, ending):
    path.write_text("\n\n".join("\n".join(block) for block in blocks) + ending)


def enum_value(block, name):
    for line in block[1:]:
        if line.startswith(f"enum: {name} "):
            return line.split()[2]
    return None


def set_enum(block, name, value, after=None):
    """Set an enum in a tile block, placed after another enum when it is new."""
    for index, line in enumerate(block):
        if line.startswith(f"enum: {name} "):
            block[index] = f"enum: {name} {value}"
            return
    position = len(block)
    if after is not None:
        for index, line in enumerate(block):
            if line.startswith(f"enum: {after} "):
                position = index + 1
    else:
        # Keep the PIO letters in order, ahead of unknown bits
        letter = re.match(r"PIO(\w)\.", name)
        for index, line in enumerate(block[1:], 1):
            other = re.match(r"enum: PIO(\w)\.", line)
            if (other and letter and other.group(1) > letter.group(1)) or line.startswith("unknown:"):
                position = index
                break
    block.insert(position, f"enum: {name} {value}")


def tile_block(blocks, tiles, name):
    """The block of a tile, added in name order when nextpnr wrote none."""
    if name not in tiles:
        block = [f".tile {name}"]
        names = [b[0].split()[1] for b in blocks if b[0].startswith(".tile ")]
        later = [n for n in names if n > name]
        position = blocks.index(tiles[later[0]]) if later else len(blocks)
        blocks.insert(position, block)
        tiles[name] = block
    return tiles[name]


def referenced_ports(lpf_path, pins):
    locate, iobuf, _, errors = check_pins.read_lpf(lpf_path)
    if errors:
        raise SystemExit(f"vref_config: FAIL {lpf_path}: {errors[0]}")
    ports = {}
    for port, attrs in iobuf.items():
        io_type = attrs.get("IO_TYPE", "")
        if check_pins.is_referenced(io_type):
            if locate.get(port) not in pins:
                raise SystemExit(f"vref_config: FAIL port {port} has no pin in {lpf_path}")
            ports[port] = (locate[port], io_type)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="nextpnr --textcfg output, inputs placed as LVCMOS25")
    parser.add_argument("lpf", type=Path, help="the LPF with the board's I/O standards")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    for path in (args.config, args.lpf):
        if not path.is_file():
            print(f"vref_config: FAIL missing file {path}")
            return 1

    pins = check_pins.load_iodb()
    tilegrid = load_tilegrid()
    ports = referenced_ports(args.lpf, pins)
    blocks, tiles, ending = read_config(args.config)
    errors = []

    # Group the referenced inputs by bank
    banks = {}
    for port, (pin, io_type) in sorted(ports.items()):
        banks.setdefault(pins[pin]["bank"], []).append((port, pin, io_type))
    standards = {io_type for _, io_type in ports.values()}
    if len(standards) > 1:
        errors.append(f"more than one referenced standard ({', '.join(sorted(standards))})")

    # Switch each input to its referenced receiver
    for bank, inputs in sorted(banks.items()):
        if bank not in check_pins.REFERENCED_BANKS:
            errors.append(f"bank {bank} has referenced inputs but no VREF pin")
            continue
        for port, pin, io_type in inputs:
            letter = pins[pin]["pio"]
            found = False
            for name in pio_group_tiles(tilegrid, pins[pin]):
                block = tiles.get(name)
                if block is None:
                    continue
                for index, line in enumerate(block):
                    if line.startswith(f"enum: PIO{letter}.BASE_TYPE "):
                        value = line.split()[2]
                        if value != PLACED_AS:
                            errors.append(f"port {port}: pin {pin} is {value} in {name}, {PLACED_AS} expected")
                        block[index] = f"enum: PIO{letter}.BASE_TYPE INPUT_{io_type}"
                        found = True
                block[:] = [line for line in block if not line.startswith(f"enum: PIO{letter}.HYSTERESIS ")]
            if not found:
                errors.append(f"port {port}: pin {pin} is not in the configuration")
                continue
            set_enum(tiles[pio_tile(tilegrid, pins[pin])], f"PIO{letter}.PULLMODE", "NONE",
                     after=f"PIO{letter}.BASE_TYPE")

        # Set the VREF pin as the bank's reference input
        vref = next(name for name, p in pins.items() if p["function"] == f"VREF1_{bank}")
        letter = pins[vref]["pio"]
        for name in pio_group_tiles(tilegrid, pins[vref]):
            if any(line.startswith(f"enum: PIO{letter}.") for line in tiles.get(name, [])):
                errors.append(f"bank {bank}: VREF pin {vref} is used in {name}")
        block = tile_block(blocks, tiles, pio_tile(tilegrid, pins[vref]))
        set_enum(block, f"PIO{letter}.BASE_TYPE", f"OUTPUT_{io_type}")
        set_enum(block, f"PIO{letter}.PULLMODE", "NONE", after=f"PIO{letter}.BASE_TYPE")

        # Set VCCIO and VREF of the bank
        block = tile_block(blocks, tiles, bank_tile(tilegrid, bank))
        vccio = enum_value(block, "BANK.VCCIO")
        if vccio not in (None, BOARD_VCCIO):
            errors.append(f"bank {bank} is written with BANK.VCCIO {vccio}, {BOARD_VCCIO} expected")
        set_enum(block, "BANK.VCCIO", BOARD_VCCIO)
        set_enum(block, "BANK.DIFF_REF", "ON", after="BANK.VCCIO")
        set_enum(block, "BANK.VREF", "ON", after="BANK.DIFF_REF")
        print(f"vref_config: bank {bank}: BANK.VCCIO {BOARD_VCCIO}, BANK.VREF ON, VREF pin {vref}, "
              f"{len(inputs)} inputs on {io_type}")

    for error in errors:
        print(f"vref_config: {error}")
    if errors:
        print(f"vref_config: FAIL, {len(errors)} error(s), {args.output} not written")
        return 1
    write_config(args.output, blocks, ending)
    print(f"vref_config: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
