# Routed clock crossings

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import RAM_WRITE_PORTS, Arrivals, CellTiming, clock_of, connected, net_of, speed_data

RELATED = ("clk_bunch", "clk_core", "clk_link")


def fail(message):
    raise RuntimeError("route_crossings: " + message)


# Find the output tables and the speed-grade database
output = os.environ.get("ROUTED_CROSSINGS")
if not output:
    fail("set ROUTED_CROSSINGS to the table to write")
window_output = os.environ.get("ROUTED_WINDOW")
if not window_output:
    fail("set ROUTED_WINDOW to the input window table to write")

timing, database = speed_data()
print("route_crossings: cell delays from %s" % database)
cell_timing = CellTiming(timing)
CLOCK_TO_Q = cell_timing.clock_to_q

launch, capture, arcs, cell_count = cell_timing.classify(ctx)
print("route_crossings: %d cells, %d launch points, %d capture points" % (cell_count, len(launch), len(capture)))


# Check that every data net is routed
unrouted = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    data_users = 0
    for user in net.users:
        if (user.cell.name, user.port) in capture or (user.cell.name, user.port) in arcs:
            data_users += 1
    if data_users == 0:
        continue
    wires = 0
    for wire in net.wires:
        wires += 1
        break
    if wires == 0:
        unrouted.append(name)
if unrouted:
    fail("%d nets are not routed, for example %s" % (len(unrouted), ", ".join(sorted(unrouted)[:5])))


# Propagate the latest arrival of every launch clock through the combinational logic
arrivals = Arrivals(ctx, launch, arcs)
pin_arrival = arrivals.pin


# Name the module of every instance from the source lines of its cells
module_votes = {}
source_of = {}
for name, cell in ctx.cells:
    source = cell.attrs["src"] if "src" in cell.attrs else ""
    match = re.match(r"rtl/\w+/(\w+)\.sv:", str(source))
    if match:
        source_of[name] = match.group(1)
    if match and "." in name:
        instance = name.rsplit(".", 1)[0]
        votes = module_votes.setdefault(instance, {})
        votes[match.group(1)] = votes.get(match.group(1), 0) + 1
module_of = {instance: max(sorted(votes), key=lambda module: votes[module]) for instance, votes in module_votes.items()}


# Name the children of every instance, to tell the handshakes and FIFOs apart
children = {}
for name, cell in ctx.cells:
    parts = name.split(".")
    for depth in range(1, len(parts)):
        children.setdefault(".".join(parts[:depth]), set()).add(parts[depth].split("_TRELLIS")[0])


def has_child(instance, child):
    return child in children.get(instance, ())


def falling_edge(cell):
    return cell.type == "TRELLIS_FF" and "CLKMUX" in cell.params and str(cell.params["CLKMUX"]).strip() == "INV"


def method(source_clock, target_clock, cell_name, port):
    instance, leaf = cell_name.rsplit(".", 1) if "." in cell_name else ("", cell_name)
    parent, own = instance.rsplit(".", 1) if "." in instance else ("", instance)
    if source_clock == "<async>" or target_clock == "<async>":
        return "asynchronous"
    if re.search(r"\.u_receiver\.u_(words|tags)$", instance):
        return "alignment buffer"
    # A reset assertion between the related clocks still goes into a synchronizer, so it is
    # bounded as a reset and not by the capture window of the related-clock data
    if module_of.get(instance) == "reset_sync" or source_of.get(cell_name) == "reset_sync":
        return "reset_sync"
    if port == "LSR" and "rst" in leaf:
        return "reset_sync"
    if port == "LSR":
        return "asynchronous reset"
    # A falling core edge lies half a core cycle after every bunch edge. No other related-clock
    # capture on a falling edge has a bound, so it is left to fail as unlisted.
    if falling_edge(ctx.cells[cell_name]) and (source_clock, target_clock) == ("clk_bunch", "clk_core"):
        return "half-cycle sampler"
    if falling_edge(ctx.cells[cell_name]) and source_clock in RELATED and target_clock in RELATED:
        return "falling edge (%s)" % cell_name
    # The crossing mark moves at the mid-crossing core edge and the next link edge follows one
    # edge-clock cycle later, so it has a bound of its own, far below the record's
    if (source_clock, target_clock) == ("clk_core", "clk_link") and source_of.get(cell_name) == "clock_gen" \
            and re.match(r"mark_seen(_TRELLIS|$)", leaf):
        return "crossing mark"
    if source_clock in RELATED and target_clock in RELATED:
        return "related clocks"
    if own.endswith("_gray_sync"):
        return "Gray pointer"
    if own == "u_ram" and has_child(parent, "u_rd_gray_sync"):
        return "async_fifo data"
    if own in ("u_req_sync", "u_ack_sync"):
        return "cdc_bus" if has_child(parent, "dst_data") else "cdc_pulse"
    if leaf.startswith("dst_data") and has_child(instance, "u_req_sync"):
        return "cdc_bus"
    # Synthesis may credit a synchronizer's flip-flops to the module around it, so its
    # instance name decides as well
    if module_of.get(instance) == "sync_bit" or re.fullmatch(r"(u_\w+|lock)_sync|u_hold_\w+", own):
        return "sync_bit"
    return "other (%s)" % (instance or cell_name)


# Latest arrival at any capture point from a launch, through its own clock's logic. It gives
# the time a reset synchronizer's output takes to reach every flip-flop it resets.
users_of = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    key = (net.driver.cell.name, net.driver.port)
    for user in net.users:
        users_of.setdefault(key, []).append((user.cell.name, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))))

reach = {}


def output_reach(key):
    if key in reach:
        return reach[key]
    # Walk forward with an explicit stack for the same reason as the arrival walk
    stack = [key]
    while stack:
        current = stack[-1]
        pending = []
        for cell_name, port, route in users_of.get(current, []):
            if (cell_name, port) in capture:
                continue
            for target, delay in arcs.get((cell_name, port), []):
                if (cell_name, target) not in reach and (cell_name, target) not in stack:
                    pending.append((cell_name, target))
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        latest = 0.0
        for cell_name, port, route in users_of.get(current, []):
            if (cell_name, port) in capture:
                latest = max(latest, route + capture[(cell_name, port)][1])
            for target, delay in arcs.get((cell_name, port), []):
                latest = max(latest, route + delay + reach.get((cell_name, target), 0.0))
        reach[current] = latest
    return reach[key]


# A joint reset holds both ends of a handshake or FIFO, which exchange only synchronized
# toggles and Gray pointers. The far end can act on a change that the near end's reset causes no
# earlier than two of its own edges after the change, so the assertion, the synchronizer's clear
# and the spread of its output to every flip-flop must fit in two destination periods. The clear
# to output delay is not in the Trellis database and is taken as the clock to output delay.
JOINT_SIDES = {"u_src_reset": "src", "u_dst_reset": "dst", "u_wr_reset": "wr", "u_rd_reset": "rd"}


def joint_output(cell_name):
    instance, leaf = cell_name.rsplit(".", 1) if "." in cell_name else ("", cell_name)
    own = instance.rsplit(".", 1)[-1]
    if re.match(r"(src|dst|wr|rd)_joint_rst", leaf):
        return (cell_name, "Q")
    if own not in JOINT_SIDES:
        return None
    if leaf.startswith("rst_"):
        return (cell_name, "Q")
    # The first stage feeds the second, whose output is the joint reset
    stages = [user for user, port, route in users_of.get((cell_name, "Q"), [])
              if ctx.cells[user].type == "TRELLIS_FF" and port in ("DI", "M") and user != cell_name]
    if len(stages) != 1:
        fail("joint reset stage %s feeds %d flip-flops, expected one" % (cell_name, len(stages)))
    return (stages[0], "Q")


spread = {}

# Time every capture point against every launch clock that reaches it
worst = {}
for (cell_name, port), (target_clock, setup) in sorted(capture.items()):
    if target_clock is None:
        continue
    for source_clock, (delay, start, _) in pin_arrival(cell_name, port).items():
        total = delay + setup
        alignment_write = re.search(r"\.u_receiver\.u_(words|tags)\.", cell_name) and port in RAM_WRITE_PORTS
        if source_clock == target_clock and not alignment_write:
            continue
        kind = "alignment buffer write" if source_clock == target_clock else method(source_clock, target_clock, cell_name, port)
        if kind == "reset_sync" and port == "LSR":
            output_pin = joint_output(cell_name)
            if output_pin is not None:
                if output_pin not in spread:
                    spread[output_pin] = output_reach(output_pin)
                kind = "joint reset"
                total = delay + CLOCK_TO_Q + spread[output_pin]
        key = (source_clock, target_clock, kind)
        count = worst[key][3] + 1 if key in worst else 1
        if key not in worst or worst[key][0] < total:
            worst[key] = (total, start, "%s.%s" % (cell_name, port), count)
        else:
            worst[key] = worst[key][:3] + (count,)


# Check the structure. A missing crossing mark or sampler fails the walk once both tables are
# written, so that the figures of the run can still be read.
missing = []
if not any(kind == "crossing mark" for _, _, kind in worst):
    missing.append("no crossing mark found, the link phase counter of clock_gen takes no core register")
if not any(kind == "half-cycle sampler" for _, _, kind in worst):
    missing.append("no falling-edge sampler of the bunch clock found")


# Follow every falling-edge launch to the registers it reaches. The related-clock bounds assume
# a rising launch edge, so a falling-edge flip-flop may feed no other related clock.
falling = []
for name, cell in ctx.cells:
    if falling_edge(cell):
        falling.append(name)
falling.sort()
print("route_crossings: %d falling-edge flip-flops" % len(falling))
for name in falling:
    clock = clock_of(ctx.cells[name], "CLK")
    for port in ("DI", "M"):
        for source_clock, (delay, start, _) in sorted(pin_arrival(name, port).items()):
            if source_clock != clock:
                print("route_crossings: falling-edge sampler %s.%s (%s) from %s, latest %.3f ns"
                      % (name, port, clock, start, delay + capture[(name, port)][1]))
    pending = [(name, "Q")]
    visited = set(pending)
    while pending:
        pin = pending.pop()
        for cell_name, port, _ in users_of.get(pin, []):
            reached = capture.get((cell_name, port), (None,))[0]
            if clock in RELATED and reached in RELATED and reached != clock:
                fail("falling-edge flip-flop %s (%s) reaches %s.%s in %s, which no bound covers"
                     % (name, clock, cell_name, port, reached))
            for target, _ in arcs.get((cell_name, port), []):
                if (cell_name, target) not in visited:
                    visited.add((cell_name, target))
                    pending.append((cell_name, target))


# Earliest arrival at every related-clock sampler, a flip-flop without clock enable that only
# another related clock reaches, synchronizers aside. Such a sampler loads at the edge on which
# its source may change, so the data must stay away until the hold time and the skew of the two
# clock networks have passed. The figure is the earliest arrival less the hold time, from the
# minimum column of the same speed-grade database. A half-cycle sampler is not one of them,
# because its edge lies half a core cycle from every launch edge.
fast_arrivals = Arrivals(ctx, cell_timing.fast_launch, cell_timing.fast_arcs, earliest=True)
same_edge = []
for (cell_name, port), (target_clock, _) in sorted(capture.items()):
    cell = ctx.cells[cell_name]
    if target_clock not in RELATED or cell.type != "TRELLIS_FF" or port not in ("DI", "M") or connected(cell, "CE"):
        continue
    late = pin_arrival(cell_name, port)
    if len(late) != 1 or next(iter(late)) not in RELATED or next(iter(late)) == target_clock:
        continue
    source_clock = next(iter(late))
    if method(source_clock, target_clock, cell_name, port) not in ("related clocks", "crossing mark"):
        continue
    instance = cell_name.rsplit(".", 1)[0] if "." in cell_name else ""
    if module_of.get(instance) == "sync_bit" or re.search(r"_sync$", instance):
        continue
    early = fast_arrivals.pin(cell_name, port)
    if set(early) != set(late):
        fail("%s.%s has no fastest figure for every launch that reaches it" % (cell_name, port))
    delay, start, _ = early[source_clock]
    hold = cell_timing.ff_hold[port]
    same_edge.append((source_clock, target_clock, "same-edge hold", delay - hold, 1, start, "%s.%s" % (cell_name, port)))
    print("route_crossings: same-edge sampler %s.%s from %s, earliest %.3f ns, hold %.3f ns"
          % (cell_name, port, start, delay, hold))
if not same_edge:
    missing.append("no related-clock sampler found")


# Write the table
with open(output, "w") as handle:
    handle.write("# Routed clock crossings, written by constraints/route_crossings.py after routing\n")
    handle.write("# from\tto\tmethod\tdelay_ns\tendpoints\tstart\tend\n")
    for (source_clock, target_clock, kind), (delay, start, end, count) in sorted(worst.items()):
        handle.write("%s\t%s\t%s\t%.3f\t%d\t%s\t%s\n" % (source_clock, target_clock, kind, delay, count, start, end))
        print("route_crossings: %s -> %s %s %.2f ns over %d endpoints" % (source_clock, target_clock, kind, delay, count))
    for row in same_edge:
        handle.write("%s\t%s\t%s\t%.3f\t%d\t%s\t%s\n" % row)
        print("route_crossings: %s -> %s %s %.2f ns at %s" % (row[0], row[1], row[2], row[3], row[6]))
print("route_crossings: wrote %d rows to %s" % (len(worst) + len(same_edge), output))


# Accept and BCR input window. The figure is the pad-to-register delay less the clock insertion,
# both taken from the bunch clock pin. The system PLL aligns its feedback input with its reference
# input, so the feedback route comes off the insertion. nextpnr gives the global network and the
# DCCA no delay and the Trellis database has none for them, so the insertion holds only the routed
# part of the clock path.
WINDOW_PADS = ("accept", "bcr")


def pad_buffer(io_cell):
    standard = str(io_cell.attrs["IO_TYPE"]) if "IO_TYPE" in io_cell.attrs else ""
    kind = "PIO:IOTYPE=" + standard
    if kind not in timing:
        fail("no input buffer timing for %s (%s)" % (io_cell.name, standard or "no IO_TYPE"))
    for entry in timing[kind]:
        if entry["type"] == "IOPath" and entry["from_pin"] == "PAD" and entry["to_pin"] == "PADDI":
            return (min(entry["rising"][0], entry["falling"][0]) / 1000.0,
                    max(entry["rising"][2], entry["falling"][2]) / 1000.0)
    fail("no PAD to PADDI arc for %s" % kind)


def route_to(cell_name, port):
    net = net_of(ctx.cells[cell_name], port)
    if net is None or net.driver.cell is None:
        fail("%s.%s is not driven" % (cell_name, port))
    for user in net.users:
        if user.cell.name == cell_name and user.port == port:
            return net.driver.cell, net.driver.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    fail("%s.%s is not a user of %s" % (cell_name, port, net.name))


def parameter(cell, name):
    if name not in cell.params:
        fail("%s has no parameter %s" % (cell.name, name))
    text = str(cell.params[name]).strip()
    return int(text, 2) if text and set(text) <= set("01") else text


# Follow a clock pin back through its buffers to the PLL output
def to_pll(cell_name, port):
    delay = 0.0
    while True:
        driver, driver_port, route = route_to(cell_name, port)
        delay += route
        if driver.type == "EHXPLLL":
            return driver, driver_port, delay
        if driver.type != "DCCA":
            fail("clock of %s.%s comes from %s %s, not from a PLL" % (cell_name, port, driver.type, driver.name))
        cell_name, port = driver.name, "CLKI"


def clock_insertion(register):
    pll, pll_output, behind = to_pll(register, "CLK")
    if parameter(pll, "FEEDBK_PATH") != "CLKOP":
        fail("%s feeds back from %s, only CLKOP is handled" % (pll.name, parameter(pll, "FEEDBK_PATH")))
    for output in sorted({"CLKOP", pll_output}):
        divider = parameter(pll, output + "_DIV")
        if parameter(pll, output + "_CPHASE") != divider - 1 or parameter(pll, output + "_FPHASE") != 0:
            fail("%s %s has a phase offset, which the window does not handle" % (pll.name, output))
    feedback_pll, feedback_output, feedback = to_pll(pll.name, "CLKFB")
    if feedback_pll.name != pll.name or feedback_output != "CLKOP":
        fail("%s feeds back from %s.%s" % (pll.name, feedback_pll.name, feedback_output))
    reference, reference_port, ahead = route_to(pll.name, "CLKI")
    if reference.type != "TRELLIS_IO":
        fail("%s takes its reference from %s, not from a pin" % (pll.name, reference.type))
    fastest, slowest = pad_buffer(reference)
    routed = ahead - feedback + behind
    return fastest + routed, slowest + routed


io_cells = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and connected(cell, "B"):
        io_cells.setdefault(net_of(cell, "B").name, []).append(name)

window_rows = []
for pad in WINDOW_PADS:
    if len(io_cells.get(pad, [])) != 1:
        fail("pad %s has %d I/O cells" % (pad, len(io_cells.get(pad, []))))
    io_name = io_cells[pad][0]
    fastest, slowest = pad_buffer(ctx.cells[io_name])

    # Walk from the input buffer to every register it reaches, earliest and latest
    reached = {}
    stack = [((io_name, "O"), 0.0, 0.0)]
    steps = 0
    while stack:
        pin, early, late = stack.pop()
        steps += 1
        if steps > 100000:
            fail("pad %s fans out through more than 100000 logic pins" % pad)
        for cell_name, port, route in users_of.get(pin, []):
            if (cell_name, port) in capture:
                low, high = reached.get((cell_name, port), (early + route, late + route))
                reached[(cell_name, port)] = (min(low, early + route), max(high, late + route))
            for target, delay in arcs.get((cell_name, port), []):
                stack.append(((cell_name, target), early + route + delay, late + route + delay))
    if not reached:
        fail("pad %s reaches no register" % pad)

    for (cell_name, port), (early, late) in sorted(reached.items()):
        clock = capture[(cell_name, port)][0]
        if ctx.cells[cell_name].type != "TRELLIS_FF":
            fail("pad %s reaches %s.%s, which is not a fabric flip-flop" % (pad, cell_name, port))
        inserted_early, inserted_late = clock_insertion(cell_name)
        data_early, data_late = fastest + early, slowest + late
        row = (pad, "%s.%s" % (cell_name, port), clock, data_early, data_late, inserted_early, inserted_late,
               data_early - inserted_late, data_late - inserted_early)
        window_rows.append(row)
        print("route_crossings: input window %s -> %s (%s) data %.2f to %.2f ns, clock %.2f to %.2f ns, "
              "window figure %.2f to %.2f ns" % row)

# Write the window table
with open(window_output, "w") as handle:
    handle.write("# Accept and BCR input window, written by constraints/route_crossings.py after routing\n")
    handle.write("# pad\tregister\tclock\tdata_min_ns\tdata_max_ns\tclock_min_ns\tclock_max_ns\tearly_ns\tlate_ns\n")
    for row in window_rows:
        handle.write("%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
print("route_crossings: wrote %d rows to %s" % (len(window_rows), window_output))


if missing:
    fail(", ".join(missing))
