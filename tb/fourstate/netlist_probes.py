#!/usr/bin/env python3
"""Fit a flattened merger_top netlist to the top-level testbench."""

import argparse
import re
import sys

# Flattened nets that the top-level testbench reads or forces
NETS = [
    "\\clocks.align_word ",
    "\\ethernet.restarting ",
    "\\ethernet.startup_count ",
    "\\inputs.u_aligner.margin_min ",
] + ["\\inputs.g_node[%d].u_node.rst_node " % n for n in range(8)]

STARTUP_BITS = 21


def counter_flops(text):
    flops = {}
    clocks = set()
    pattern = re.compile(r"\) (\\ethernet\.startup_count_TRELLIS_FF_Q\S*) +\((.*?)\.Q\(\\ethernet\.startup_count \[(\d+)\]\)",
                         re.S)
    for match in pattern.finditer(text):
        flops[int(match.group(3))] = match.group(1)
        clock = re.search(r"\.CLK\((.+?)\),", match.group(2))
        clocks.add(clock.group(1) if clock else None)
    return flops, clocks


def probe_block(window_cycles, flops, clock):
    lines = []
    lines.append("")
    lines.append("  // Testbench probes")
    lines.append("  initial")
    lines.append("    if (WINDOW_CYCLES != %d)" % window_cycles)
    lines.append("      $fatal(1, \"netlist built with WINDOW_CYCLES %d, testbench asks for %%0d\", WINDOW_CYCLES);"
                 % window_cycles)
    lines.append("")
    lines.append("  if (1) begin : clocks")
    lines.append("    wire align_word = \\clocks.align_word ;")
    lines.append("  end")
    lines.append("")
    lines.append("  // A count forced here is copied into the counter flops, because a force on the net")
    lines.append("  // alone would be lost at its release.")
    lines.append("  if (1) begin : ethernet")
    lines.append("    wire restarting = \\ethernet.restarting ;")
    lines.append("    logic [%d:0] startup_count;" % (STARTUP_BITS - 1))
    lines.append("    logic [%d:0] copied_count;" % (STARTUP_BITS - 1))
    lines.append("    realtime     copied_time;")
    lines.append("    realtime     edge_time = -1.0;")
    lines.append("    realtime     copied_edge;")
    lines.append("    event        copied;")
    lines.append("")
    lines.append("    always @*")
    lines.append("      startup_count = \\ethernet.startup_count ;")
    lines.append("")
    lines.append("    always @(posedge %s)" % clock)
    lines.append("      edge_time = $realtime;")
    lines.append("")
    lines.append("    always @(startup_count)")
    lines.append("      if (startup_count !== \\ethernet.startup_count ) begin")
    for bit in range(STARTUP_BITS):
        lines.append("        %s .Q = startup_count[%d];" % (flops[bit], bit))
    lines.append("        copied_count = startup_count;")
    lines.append("        copied_time = $realtime;")
    lines.append("        -> copied;")
    lines.append("      end")
    lines.append("")
    lines.append("    // Stop when a copied count does not survive the next clock edge. A copy made in the")
    lines.append("    // time step of a clock edge can be overwritten by the counter's own update.")
    lines.append("    always @(copied) begin")
    lines.append("      copied_edge = edge_time;")
    lines.append("      @(posedge %s);" % clock)
    lines.append("      #1;")
    lines.append("      $display(\"netlist_probes: startup_count %0d copied at %0.3f ns, clock edges at %0.3f and %0.3f ns, \",")
    lines.append("               copied_count, copied_time, copied_edge, edge_time,")
    lines.append("               \"reads %0d at %0.3f ns\", \\ethernet.startup_count , $realtime);")
    lines.append("      if (\\ethernet.startup_count - copied_count > %d'd2)" % STARTUP_BITS)
    lines.append("        $fatal(1, \"netlist_probes: the copy of startup_count was lost\");")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // The netlist has no collision model, so its reads never count as meeting a write")
    lines.append("  if (1) begin : inputs")
    lines.append("    if (1) begin : u_aligner")
    lines.append("      wire [39:0] margin_min = \\inputs.u_aligner.margin_min ;")
    lines.append("    end")
    lines.append("")
    lines.append("    for (genvar n = 0; n < 8; n++) begin : g_node")
    lines.append("      if (1) begin : u_node")
    lines.append("        wire rst_node;")
    lines.append("")
    lines.append("        case (n)")
    for n in range(8):
        lines.append("          %d: assign rst_node = \\inputs.g_node[%d].u_node.rst_node ;" % (n, n))
    lines.append("        endcase")
    lines.append("")
    lines.append("        if (1) begin : u_receiver")
    lines.append("          if (1) begin : u_words")
    lines.append("            int collisions = 0;")
    lines.append("          end")
    lines.append("          if (1) begin : u_tags")
    lines.append("            int collisions = 0;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--window-cycles", type=int, required=True)
    arguments = parser.parse_args()

    print("netlist_probes: reading %s" % arguments.netlist, flush=True)
    with open(arguments.netlist) as source:
        text = source.read()

    # Check the netlist holds one flattened merger_top with every probed name
    modules = re.findall(r"^module (\S+?)\(", text, re.M)
    if modules != ["merger_top"]:
        print("netlist_probes: FAIL expected the single module merger_top, found %s" % modules)
        return 1
    missing = [net.strip() for net in NETS if re.search(r"wire (\[\d+:0\] )?" + re.escape(net) + ";", text) is None]
    flops, clocks = counter_flops(text)
    if sorted(flops) != list(range(STARTUP_BITS)):
        missing.append("flops of \\ethernet.startup_count (found bits %s)" % sorted(flops))
    if len(clocks) != 1 or None in clocks:
        missing.append("single clock of the \\ethernet.startup_count flops (found %s)" % sorted(map(str, clocks)))
    if missing:
        for net in missing:
            print("netlist_probes: FAIL no %s in the netlist" % net)
        return 1

    # Give the module the parameter that the testbench sets
    text = text.replace("module merger_top(", "module merger_top #(\n  parameter int WINDOW_CYCLES = %d\n) ("
                        % arguments.window_cycles, 1)

    # Add the probes before the end of the module
    end = text.rstrip().rfind("endmodule")
    text = text[:end] + probe_block(arguments.window_cycles, flops, clocks.pop()) + "\n" + text[end:]

    with open(arguments.output, "w") as output:
        output.write(text)
    print("netlist_probes: wrote %s with %d probed nets and %d counter flops" % (arguments.output, len(NETS),
                                                                                   len(flops)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
