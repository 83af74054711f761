# Routed register bus route of the input subsystem

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import Arrivals, CellTiming, speed_data

CLOCK = "clk_eth"
NODES = range(8)
CAPTURE_PORTS = ("DI", "M", "CE", "LSR")

# Register stages of the route, by instance below the subsystem and signal
STAGES = {
    "request": ("", ("request_valid", "request_write", "request_addr", "request_wdata")),
    "far": ("g_node[{n}].", ("far_request", "far_ready", "far_write", "far_addr", "far_wdata")),
    "node": ("g_node[{n}].", ("node_request", "node_ready", "node_unit_number", "node_write", "node_offset",
                              "node_wdata")),
    "select": ("g_node[{n}].", ("node_select", "select_ready", "select_write", "select_offset", "select_wdata")),
    "unit_request": ("g_node[{n}].u_node.", ("access", "request_ready", "request_write", "request_offset",
                                             "request_data")),
    "unit_status": ("g_node[{n}].u_node.u_status.", ("dst_valid",)),
    "unit_answer": ("g_node[{n}].u_node.", ("reg_ack", "reg_error", "reg_rdata")),
    "return": ("g_node[{n}].", ("return_ack", "return_error", "return_rdata")),
    "answer": ("g_node[{n}].", ("answer_ack_node", "answer_error_node", "answer_rdata_node")),
    "group": ("", ("group_ack", "group_error", "group_rdata")),
    "reg": ("", ("reg_ack", "reg_error", "reg_rdata")),
}

# Hops in the order of an access. The merge registers are shared by four nodes, so the last
# hop of a node starts only at the merge registers that its own answer reaches.
HOPS = (
    ("request", "far"),
    ("far", "node"),
    ("node", "select"),
    ("select", "unit_request"),
    ("unit_status", "far"),
    ("unit_answer", "return"),
    ("return", "answer"),
    ("answer", "group"),
    ("group", "reg"),
)


def fail(message):
    raise RuntimeError("route_boundary: " + message)


# Find the output table and the speed-grade database
output = os.environ.get("ROUTED_BOUNDARY")
if not output:
    fail("set ROUTED_BOUNDARY to the table to write")

timing, database = speed_data()
print("route_boundary: cell delays from %s" % database)
launch, capture, arcs, cell_count = CellTiming(timing).classify(ctx)
print("route_boundary: %d cells, %d launch points, %d capture points" % (cell_count, len(launch), len(capture)))

# Index the flip-flops by the register they hold, without the bit index
registers = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    match = re.fullmatch(r"(.+)_TRELLIS_FF_Q(_\d+)?", name)
    if match:
        registers.setdefault(re.sub(r"\[\d+\]$", "", match.group(1)), []).append(name)

# Find the subsystem from the first stage of node 0
anchor = "g_node[0].far_request"
found = sorted(base[:-len(anchor)] for base in registers if base.endswith("." + anchor) or base == anchor)
if len(found) != 1:
    fail("%d instances hold %s, expected one: %s" % (len(found), anchor, ", ".join(found) or "none"))
subsystem = found[0]
print("route_boundary: input subsystem %s" % subsystem.rstrip("."))

# Collect the cells of every stage and node, all on the Ethernet clock
cells = {}
for stage, (instance, signals) in STAGES.items():
    for n in NODES:
        group = []
        for signal in signals:
            base = subsystem + instance.format(n=n) + signal
            if base not in registers:
                fail("no flip-flops of %s in the routed netlist" % base)
            group.extend(registers[base])
        for name in group:
            clock = launch.get((name, "Q"), (None,))[0]
            if clock != CLOCK:
                fail("%s is clocked by %s, not %s" % (name, clock, CLOCK))
        cells[(stage, n)] = sorted(group)
print("route_boundary: %d flip-flops in %d stages" % (len({c for group in cells.values() for c in group}), len(STAGES)))

# Label every stage register's launch with its own cell name
stage_launch = {}
for group in cells.values():
    for name in group:
        stage_launch[(name, "Q")] = (name, launch[(name, "Q")][1])
arrivals = Arrivals(ctx, stage_launch, arcs)

# Time every hop of every node, clock-to-output to setup
rows = []
narrowed = {}
for n in NODES:
    for source_stage, target_stage in HOPS:
        sources = narrowed.get((source_stage, n), set(cells[(source_stage, n)]))
        worst = None
        endpoints = 0
        targets = set()
        for name in cells[(target_stage, n)]:
            for port in CAPTURE_PORTS:
                if (name, port) not in capture:
                    continue
                clock, setup = capture[(name, port)]
                paths = [(delay + setup, routing, start)
                         for start, (delay, _, routing) in arrivals.pin(name, port).items() if start in sources]
                if not paths:
                    continue
                if clock != CLOCK:
                    fail("%s.%s is captured by %s, not %s" % (name, port, clock, CLOCK))
                endpoints += 1
                targets.add(name)
                total, routing, start = max(paths)
                if worst is None or worst[0] < total:
                    worst = (total, routing, start, "%s.%s" % (name, port))
        hop = "%s-%s" % (source_stage, target_stage)
        if worst is None:
            fail("node %d: no path from %s to %s" % (n, source_stage, target_stage))
        if "{n}" not in STAGES[target_stage][0]:
            narrowed[(target_stage, n)] = targets
        rows.append((n, hop, worst[0], worst[1], endpoints, worst[2], worst[3]))
        print("route_boundary: node %d %s %.2f ns, %.2f ns routed, %d endpoints, from %s to %s" % rows[-1])

# Write the table
with open(output, "w") as handle:
    handle.write("# Register bus route of the input subsystem, written by constraints/route_boundary.py after routing\n")
    handle.write("# node\thop\tdelay_ns\trouting_ns\tendpoints\tstart\tend\n")
    for row in rows:
        handle.write("%d\t%s\t%.3f\t%.3f\t%d\t%s\t%s\n" % row)
print("route_boundary: wrote %d rows to %s" % (len(rows), output))
