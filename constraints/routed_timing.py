# Routed delays from the Trellis speed data

import json
import os
import re
import shutil

RAM_WRITE_PORTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")

# nextpnr gives I/O registers a fixed clock-to-output and setup
IO_REGISTER = (0.5, 0.1)


def fail(message):
    raise RuntimeError("routed_timing: " + message)


# Find and read the speed-grade database
def speed_data():
    ecppack = shutil.which("ecppack")
    if ecppack is None:
        fail("ecppack is not on PATH, so the Trellis database cannot be found")
    database = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database",
                            "ECP5", "timing", "speed_7", "cells.json")
    database = os.path.normpath(database)
    if not os.path.isfile(database):
        fail("no speed-grade 7 cell timing at %s" % database)
    with open(database) as handle:
        return json.load(handle), database


def strip(pin):
    return re.sub(r"\d+$", "", pin)


def canonical(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    if name == "rgmii_rxc":
        return "clk_eth_rx"
    match = re.fullmatch(r"node_clk\[(\d)\]", name)
    return "clk_node[%s]" % match.group(1) if match else name


def net_of(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


def clock_of(cell, port):
    net = net_of(cell, port)
    if net is None:
        return None
    return canonical(net.name)


def connected(cell, port):
    return net_of(cell, port) is not None


def route_delay(ctx, net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


# Fastest routed delay of one connection, summed over the minimum figures of its pips. The
# route is followed back from the user's wire, and the maximum figures along it must add up to
# nextpnr's own delay of the connection, or the route was not followed as nextpnr times it.
def fastest_route_delay(ctx, net, user):
    uphill = {}
    for entry in net.wires:
        uphill[str(entry.first)] = entry.second.pip
    wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
    if wire not in uphill:
        fail("the wire of %s.%s is not part of net %s" % (user.cell.name, user.port, net.name))
    fastest = slowest = 0
    for _ in range(len(uphill) + 1):
        pip = uphill[wire]
        if pip is None:
            break
        delay = ctx.getPipDelay(pip)
        fastest += delay.minDelay()
        slowest += delay.maxDelay()
        wire = str(ctx.getPipSrcWire(pip))
        if wire not in uphill:
            fail("route of %s to %s.%s leaves the net at %s" % (net.name, user.cell.name, user.port, wire))
    else:
        fail("route of %s to %s.%s does not end at its driver" % (net.name, user.cell.name, user.port))
    if slowest != ctx.getNetinfoRouteDelay(net, user):
        fail("route of %s to %s.%s gives %d ps, nextpnr %d ps" % (net.name, user.cell.name, user.port, slowest,
                                                                  ctx.getNetinfoRouteDelay(net, user)))
    return ctx.getDelayNS(fastest)


class CellTiming:
    def __init__(self, timing):
        self.timing = timing
        self.logic_arcs = self.arcs_of(["SLOGICB", "SCCU2C"])
        self.ff_setup = self.setups_of(["SLOGICB"])
        self.ff_hold = self.holds_of(["SLOGICB"])
        self.fast_logic_arcs = self.arcs_of(["SLOGICB", "SCCU2C"], fastest=True)
        self.ram_setup = self.setups_of(["SDPRAME"])
        self.ram_arcs = self.arcs_of(["SDPRAME"])
        self.block_ram_arcs = self.arcs_of(self.variants("DP16KD"))
        self.block_ram_setup = self.setups_of(self.variants("DP16KD"))
        self.multiplier_arcs = self.arcs_of(self.variants("MULT18X18D"))
        self.multiplier_setup = self.setups_of(self.variants("MULT18X18D"))
        self.clock_to_q = self.logic_arcs[("CLK", "Q")]
        self.write_clock_to_f = self.ram_arcs[("WCK", "F")]
        self.fast_clock_to_q = self.fast_logic_arcs[("CLK", "Q")]
        self.fast_write_clock_to_f = self.arcs_of(["SDPRAME"], fastest=True)[("WCK", "F")]

    # Collect the arcs of a timing cell, ports without their bit index. The slowest figure is
    # the maximum column, the fastest the minimum column of the same speed grade.
    def arcs_of(self, kinds, fastest=False):
        arcs = {}
        for kind in kinds:
            for entry in self.timing[kind]:
                if entry["type"] != "IOPath":
                    continue
                source, target = entry["from_pin"], entry["to_pin"]
                # Skip the carry arcs across both halves, which the packed cell does not have
                source_bit, target_bit = re.findall(r"\d+$", source), re.findall(r"\d+$", target)
                if source_bit and target_bit and source_bit != target_bit and strip(source) in ("A", "B", "C", "D"):
                    continue
                key = (strip(source), strip(target))
                if fastest:
                    delay = min(entry["rising"][0], entry["falling"][0]) / 1000.0
                    arcs[key] = min(arcs.get(key, delay), delay)
                else:
                    arcs[key] = max(arcs.get(key, 0), max(entry["rising"][2], entry["falling"][2]) / 1000.0)
        return arcs

    # Collect the largest setup or hold time of every pin, from the maximum column
    def checks_of(self, kinds, check):
        times = {}
        for kind in kinds:
            for entry in self.timing[kind]:
                if entry["type"] == "SetupHold":
                    key = strip(entry["pin"])
                    times[key] = max(times.get(key, 0), entry[check][2] / 1000.0)
        return times

    def setups_of(self, kinds):
        return self.checks_of(kinds, "setup")

    def holds_of(self, kinds):
        return self.checks_of(kinds, "hold")

    def variants(self, prefix):
        return [kind for kind in self.timing if kind.split(":")[0] == prefix]

    # Classify every connected port as a launch point, a capture point or a combinational arc.
    # The fastest figures of the flip-flop and logic cells are kept in fast_launch and fast_arcs.
    def classify(self, ctx):
        launch = {}
        capture = {}
        arcs = {}
        self.fast_launch = {}
        self.fast_arcs = {}
        cell_count = 0
        for name, cell in ctx.cells:
            cell_count += 1
            kind = cell.type
            ports = []
            for port, info in cell.ports:
                if info.net is not None:
                    ports.append((port, str(info.type).endswith("OUT")))
            if kind == "TRELLIS_FF":
                clock = clock_of(cell, "CLK")
                for port, is_output in ports:
                    if port == "Q":
                        launch[(name, port)] = (clock, self.clock_to_q)
                        self.fast_launch[(name, port)] = (clock, self.fast_clock_to_q)
                    elif port in ("DI", "CE", "LSR", "M"):
                        capture[(name, port)] = (clock, self.ff_setup.get("DI" if port == "M" else port, 0.0))
            elif kind == "TRELLIS_COMB":
                inputs = [port for port, is_output in ports if port in ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")]
                outputs = [port for port, is_output in ports if port in ("F", "OFX", "FCO")]
                for source in inputs:
                    for target in outputs:
                        key = ("A" if source in ("A", "B", "C", "D") else source, target)
                        if key in self.logic_arcs:
                            arcs.setdefault((name, source), []).append((target, self.logic_arcs[key]))
                            self.fast_arcs.setdefault((name, source), []).append((target, self.fast_logic_arcs[key]))
                # Give distributed RAM the write-clock-to-output arc that nextpnr leaves out
                if connected(cell, "WCK"):
                    clock = clock_of(cell, "WCK")
                    for port, is_output in ports:
                        if port in RAM_WRITE_PORTS:
                            capture[(name, port)] = (clock, self.ram_setup.get("WD" if port == "WD" else port, 0.0))
                        elif port == "F":
                            launch[(name, port)] = (clock, self.write_clock_to_f)
                            self.fast_launch[(name, port)] = (clock, self.fast_write_clock_to_f)
            elif kind == "TRELLIS_RAMW":
                for port, is_output in ports:
                    if not is_output:
                        for target, target_output in ports:
                            if target_output:
                                arcs.setdefault((name, port), []).append((target, 0.0))
                                self.fast_arcs.setdefault((name, port), []).append((target, 0.0))
            elif kind == "DP16KD":
                for port, is_output in ports:
                    side = re.sub(r"\d+$", "", port)[-1:]
                    if port in ("CLKA", "CLKB") or side not in ("A", "B"):
                        continue
                    clock = clock_of(cell, "CLK" + side)
                    if is_output:
                        launch[(name, port)] = (clock, self.block_ram_arcs.get(("CLK" + side, strip(port)),
                                                                               max(self.block_ram_arcs.values())))
                    else:
                        capture[(name, port)] = (clock, self.block_ram_setup.get(strip(port),
                                                                                 max(self.block_ram_setup.values())))
            elif kind == "MULT18X18D":
                clock = clock_of(cell, "CLK0")
                for port, is_output in ports:
                    group = port[0]
                    if group not in "ABP" or not port[1:].isdigit():
                        continue
                    if clock is not None:
                        if is_output:
                            launch[(name, port)] = (clock, self.multiplier_arcs[("CLK", "P")])
                        else:
                            capture[(name, port)] = (clock, self.multiplier_setup.get(group, 0.0))
                    elif not is_output:
                        arcs.setdefault((name, port), [])
                        for target, target_output in ports:
                            if target_output and target.startswith("P"):
                                arcs[(name, port)].append((target, self.multiplier_arcs[(group, "P")]))
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                clock = clock_of(cell, "CLK")
                for port, is_output in ports:
                    if port in ("CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                        continue
                    if is_output:
                        launch[(name, port)] = (clock, IO_REGISTER[0])
                    else:
                        capture[(name, port)] = (clock, IO_REGISTER[1])
            elif kind == "TRELLIS_IO":
                for port, is_output in ports:
                    if port == "O":
                        launch[(name, port)] = ("<async>", 0.0)
                    elif port in ("I", "T"):
                        capture[(name, port)] = ("<async>", 0.0)
            # The divider's word alignment and the resets of the divider and the PLLs are timed as
            # asynchronous inputs, as nextpnr reports them
            elif kind in ("CLKDIVF", "EHXPLLL"):
                for port, is_output in ports:
                    if not is_output and port in ("ALIGNWD", "RST", "STDBY") and connected(cell, port):
                        capture[(name, port)] = ("<async>", 0.0)
        return launch, capture, arcs, cell_count


# Latest arrival of every launch label through the combinational logic, or the earliest one when
# the launch and arc figures are the fastest. A label is usually the launch clock. Each arrival
# keeps the delay, the launching cell and the routed part of the delay.
class Arrivals:
    def __init__(self, ctx, launch, arcs, earliest=False):
        self.ctx = ctx
        self.launch = launch
        self.earliest = earliest
        self.route = fastest_route_delay if earliest else route_delay
        self.arrival = {}
        self.driven_by = {}
        for (cell_name, source), targets in arcs.items():
            for target, delay in targets:
                self.driven_by.setdefault((cell_name, target), []).append((source, delay))

    def merge(self, into, source, extra, routed):
        for label, (delay, start, routing) in source.items():
            total = delay + extra
            if label not in into or (total < into[label][0] if self.earliest else total > into[label][0]):
                into[label] = (total, start, routing + routed)

    def pin(self, cell_name, port):
        net = net_of(self.ctx.cells[cell_name], port)
        if net is None:
            return {}
        driver = net.driver
        if driver.cell is None:
            return {}
        at_driver = self.output(driver.cell.name, driver.port)
        if not at_driver:
            return {}
        for user in net.users:
            if user.cell.name == cell_name and user.port == port:
                route = self.route(self.ctx, net, user)
                result = {}
                self.merge(result, at_driver, route, route)
                return result
        fail("%s.%s is not a user of %s" % (cell_name, port, net.name))

    def output(self, cell_name, port):
        arrival = self.arrival
        key = (cell_name, port)
        if key in arrival:
            return arrival[key]
        # Walk back with an explicit stack, because the logic cones are deeper than Python's recursion limit
        stack = [key]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in arrival:
                stack.pop()
                continue
            pending = []
            if current not in visiting:
                visiting.add(current)
                for source, delay in self.driven_by.get(current, []):
                    net = net_of(self.ctx.cells[current[0]], source)
                    if net is not None and net.driver.cell is not None:
                        upstream = (net.driver.cell.name, net.driver.port)
                        if upstream not in arrival and upstream not in visiting:
                            pending.append(upstream)
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            result = {}
            if current in self.launch:
                label, delay = self.launch[current]
                if label is not None:
                    result[label] = (delay, current[0], 0.0)
            for source, delay in self.driven_by.get(current, []):
                net = net_of(self.ctx.cells[current[0]], source)
                if net is None or net.driver.cell is None:
                    continue
                upstream = (net.driver.cell.name, net.driver.port)
                # A combinational loop ends here, as it does in nextpnr with --ignore-loops
                if upstream not in arrival:
                    continue
                for user in net.users:
                    if user.cell.name == current[0] and user.port == source:
                        route = self.route(self.ctx, net, user)
                        self.merge(result, arrival[upstream], route + delay, route)
                        break
            arrival[current] = result
        return arrival[key]
