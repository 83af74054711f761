#!/usr/bin/env python3
"""Count the register-bus, reset and aligner copies and the hold delay cells that survive synthesis."""

import argparse
import json
import sys

NODES = range(8)

# Each group must keep this many separate flip-flops, one per named net
GROUPS = {
    "bus request": ["timing_far_req", "timing_bus_req", "core_far_req", "core_bus_req",
                    "link_far_req", "link_bus_req", "inputs_far_req", "inputs_bus_req",
                    "inputs.request_valid"]
                   + [f"inputs.g_node[{n}].far_request" for n in NODES]
                   + [f"inputs.g_node[{n}].node_request" for n in NODES],
    "bus offset bit 0": ["timing_far_addr[0]", "timing_bus_addr[0]", "core_far_addr[0]",
                         "core_bus_addr[0]", "link_far_addr[0]", "link_bus_addr[0]",
                         "inputs_far_addr[0]", "inputs_bus_addr[0]", "inputs.request_addr[0]"]
                        + [f"inputs.g_node[{n}].far_addr[0]" for n in NODES]
                        + [f"inputs.g_node[{n}].node_offset[0]" for n in NODES],
}

# Aligner stage enables: each word register has its own copy of the valid bit of one line
# entry, apart from that bit. The valid bit is the top bit of each 23-bit entry.
ALIGNER = "inputs.u_aligner"
ENABLE_LOADS = 32


def line_valid(entry):
    return f"{ALIGNER}.line[{23 * entry + 22}]"


def enable_copies():
    """Copy nets of each line entry, keyed by entry."""
    copies = {}
    for stage in range(8):
        for word in range(2 * stage + 1):
            entry = 2 * stage + 2 if word == 2 * stage else 2 * stage + 1
            copies.setdefault(entry, []).append(f"{ALIGNER}.g_stage[{stage}].g_word[{word}].enable")
    for word in range(16):
        copies.setdefault(17, []).append(f"{ALIGNER}.g_frame[{word}].full_enable")
        copies.setdefault(19, []).append(f"{ALIGNER}.g_frame[{word}].out_enable")
    return copies


COPIES = enable_copies()
for entry, names in sorted(COPIES.items()):
    GROUPS[f"aligner enable of line {entry}"] = [line_valid(entry)] + names

# Each carrier's learn logic keeps its own copy of the aligner's timing inputs
LEARN_COPIES = (("BCN valid", "bcn_valid_in", "learn_bcn_valid"), ("BCN bit 0", "bcn_in[0]", "learn_bcn[0]"),
                ("orbit bit 0", "orbit_in[0]", "learn_orbit[0]"))
for group, shared, copy in LEARN_COPIES:
    GROUPS[f"aligner learn {group}"] = [f"{ALIGNER}.{shared}"] + [f"{ALIGNER}.g_reader[{r}].{copy}" for r in NODES]

# Each same-edge sampler of clock_gen is reached through these LUTs, in this order
HOLD_DELAYS = [("clocks.link_toggle", ["clocks.link_delay_first", "clocks.link_delay_second"], "clocks.link_seen"),
               ("clocks.bunch_seen", ["clocks.mark_delay_first", "clocks.mark_delay_second"], "clocks.mark_seen")]

# The aligner and the core each keep their own event valid bits
GROUPS["aligner and core valid bits"] = [line_valid(15), line_valid(17), "core_unit.valid[0]",
                                         "core_unit.valid[2]"]


def net_bit(nets, name):
    """Bit id of a one-bit net, or of one bit of a vector given as name[i]."""
    if name in nets:
        bits = nets[name]["bits"]
        if len(bits) != 1:
            sys.exit(f"check_copies: {name} has {len(bits)} bits, expected 1")
        return bits[0]
    if name.endswith("]") and "[" in name:
        base, index = name[:-1].rsplit("[", 1)
        if base in nets and index.isdigit():
            entry = nets[base]
            offset = int(index) - entry.get("offset", 0)
            if 0 <= offset < len(entry["bits"]):
                return entry["bits"][offset]
    sys.exit(f"check_copies: net {name} not found in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist of merger_top")
    parser.add_argument("--reset-syncs", required=True,
                        help="yosys selection list of the reset_sync registers before synthesis")
    parser.add_argument("--top", default="merger_top")
    args = parser.parse_args()

    # Count the reset synchronizers of the elaborated design, two stages each
    with open(args.reset_syncs) as handle:
        instances = [line.strip() for line in handle if line.strip().endswith(".stages")]
    if not instances:
        sys.exit(f"check_copies: no reset_sync register in {args.reset_syncs}")

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"check_copies: no module {args.top} in {args.netlist}")
    nets = module["netnames"]

    # Map every flip-flop output bit to its cell
    flop_of = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"]["Q"]:
                flop_of[bit] = name

    passed = 0
    failed = 0
    for group, names in GROUPS.items():
        bits = {}
        for name in names:
            bit = net_bit(nets, name)
            if bit not in flop_of:
                print(f"check_copies: {group}: {name} is not driven by a flip-flop")
                failed += 1
                continue
            bits.setdefault(bit, []).append(name)
        merged = [shared for shared in bits.values() if len(shared) > 1]
        if merged:
            for shared in merged:
                print(f"check_copies: {group}: merged into one flip-flop: {', '.join(shared)}")
            failed += 1
        else:
            print(f"check_copies: {group}: {len(bits)} of {len(names)} copies kept apart")
            passed += 1

    # Every enable copy loads a share of one word, at most 32 flip-flops
    flop_loads = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            for port in ("CE", "DI", "LSR"):
                for bit in cell["connections"].get(port, []):
                    flop_loads[bit] = flop_loads.get(bit, 0) + 1
    names = [name for entry in sorted(COPIES) for name in COPIES[entry]]
    loads = [flop_loads.get(net_bit(nets, name), 0) for name in names]
    wrong = [(name, count) for name, count in zip(names, loads) if not 1 <= count <= ENABLE_LOADS]
    if wrong:
        for name, count in wrong:
            print(f"check_copies: aligner enable loads: {name} loads {count} flip-flops, "
                  f"expected 1 to {ENABLE_LOADS}")
        failed += 1
    else:
        print(f"check_copies: aligner enable loads: {len(names)} copies, {min(loads)} to {max(loads)} "
              f"flip-flops each")
        passed += 1

    # Every hold delay survives as a chain of LUT4 cells
    for source, chain, sampler in HOLD_DELAYS:
        bit = net_bit(nets, source)
        broken = bit not in flop_of
        for name in chain:
            cell = module["cells"].get(name)
            if broken or cell is None or cell["type"] != "LUT4" or cell["connections"]["A"] != [bit]:
                broken = True
                break
            bit = cell["connections"]["Z"][0]
        sampler_bit = net_bit(nets, sampler)
        if broken or flop_of.get(sampler_bit) is None or \
                module["cells"][flop_of[sampler_bit]]["connections"].get("DI") != [bit]:
            print(f"check_copies: hold delay: {source} does not reach {sampler} through {', '.join(chain)}")
            failed += 1
        else:
            print(f"check_copies: hold delay: {len(chain)} LUT4 cells from {source} to {sampler}")
            passed += 1

    # Every reset synchronizer keeps both of its flip-flops
    reset_flops = sum(1 for cell in module["cells"].values()
                      if cell["type"] == "TRELLIS_FF" and "reset_sync.sv" in cell["attributes"].get("src", ""))
    if reset_flops == 2 * len(instances):
        print(f"check_copies: reset synchronizers: {len(instances)} of {len(instances)} kept, "
              f"{reset_flops} flip-flops")
        passed += 1
    else:
        print(f"check_copies: reset synchronizers: {reset_flops} flip-flops for {len(instances)} instances, "
              f"expected {2 * len(instances)}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
