# Core multiplier placement

import os
import re

ROWS = (34, 58)
BLOCKS_PER_ROW = 6
JETS = 12


def fail(message):
    raise RuntimeError("core_dsp: " + message)


# List the multipliers and the multiplier that drives each net
multipliers = []
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multipliers.append(name)
multipliers.sort()
print("core_dsp: %d multipliers in the netlist" % len(multipliers))

driver_of = {}
for name in multipliers:
    for port, info in ctx.cells[name].ports:
        if port.startswith("P") and port[1:].isdigit() and info.net is not None:
            driver_of[info.net.name] = name


# Count, for every multiplier, the input bits that are one register away from another multiplier.
# Jets are found this way rather than by name, because synthesis names multipliers after nets.
def feeding_multiplier(name):
    votes = {}
    for port, info in ctx.cells[name].ports:
        if port[:1] not in ("A", "B") or not port[1:].isdigit() or info.net is None:
            continue
        source = info.net.driver.cell
        if source is None:
            continue
        for source_port, source_info in source.ports:
            net = source_info.net
            if net is not None and net.name in driver_of:
                votes[driver_of[net.name]] = votes.get(driver_of[net.name], 0) + 1
    if not votes:
        return None
    return max(sorted(votes), key=lambda candidate: votes[candidate])


followers = {}
for name in multipliers:
    source = feeding_multiplier(name)
    if source is not None and source != name:
        followers.setdefault(source, []).append(name)

groups = sorted((source, sorted(names)) for source, names in followers.items() if len(names) == 2)
print("core_dsp: %d calibration multipliers with two vector multipliers" % len(groups))
if len(groups) != JETS:
    fail("expected %d jets, found %d" % (JETS, len(groups)))


# List the DSP blocks of a row, four multipliers each
def blocks_in_row(row):
    bels = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D" and ctx.getBelLocation(bel).y == row:
            bels.append(bel)
    bels.sort(key=lambda bel: ctx.getBelLocation(bel).x)
    return [bels[index:index + 4] for index in range(0, len(bels) - 3, 4)]


sites = []
for row in ROWS:
    blocks = blocks_in_row(row)
    if len(blocks) < BLOCKS_PER_ROW:
        fail("row %d has %d DSP blocks" % (row, len(blocks)))
    centre = (len(blocks) - BLOCKS_PER_ROW) // 2
    sites.extend(blocks[centre:centre + BLOCKS_PER_ROW])

# Pin each jet's vector x, calibration and vector y multipliers to one block, to keep the
# routes of cycles J+1 and J+2 inside it
for jet, ((calibration, (vector_x, vector_y)), block) in enumerate(zip(groups, sites)):
    for name, bel in ((vector_x, block[0]), (calibration, block[1]), (vector_y, block[2])):
        ctx.cells[name].setAttr("BEL", bel)
    print("core_dsp: jet group %d at %s" % (jet, block[1]))

# Find the table replica that feeds a multiplier through its operand registers. The replicas
# keep the names of their generate blocks, unlike the multipliers.
def replica_of(name):
    votes = {}
    for port, info in ctx.cells[name].ports:
        if port[:1] not in ("A", "B") or not port[1:].isdigit() or info.net is None:
            continue
        source = info.net.driver.cell
        if source is None or source.type != "TRELLIS_FF":
            continue
        stack = [(source, 0)]
        while stack:
            cell, depth = stack.pop()
            for cell_port, cell_info in cell.ports:
                net = cell_info.net
                if net is None or net.driver.cell is None or net.driver.cell.name == cell.name:
                    continue
                match = re.search(r"g_table\[(\d+)\]", net.driver.cell.name)
                if match:
                    votes[int(match.group(1))] = votes.get(int(match.group(1)), 0) + 1
                elif depth < 2 and net.driver.cell.type == "TRELLIS_COMB":
                    stack.append((net.driver.cell, depth + 1))
    if not votes:
        return None
    return max(sorted(votes), key=lambda candidate: votes[candidate])


# Pin each Et1 multiplier to the fourth site of its jet's block, found from the replica it reads
block_of_replica = {}
for (calibration, _), block in zip(groups, sites):
    replica = replica_of(calibration)
    if replica is None or replica in block_of_replica:
        fail("no table replica of its own for %s" % calibration)
    block_of_replica[replica] = block

pinned = set()
for calibration, (vector_x, vector_y) in groups:
    pinned.update((calibration, vector_x, vector_y))

et1_count = 0
for name in multipliers:
    if name in pinned or ".u_calib." not in "." + name:
        continue
    replica = replica_of(name)
    if replica not in block_of_replica:
        fail("multiplier %s reads no jet's replica" % name)
    ctx.cells[name].setAttr("BEL", block_of_replica[replica][3])
    pinned.add(name)
    et1_count += 1
if et1_count != JETS:
    fail("expected %d Et1 multipliers, found %d" % (JETS, et1_count))
print("core_dsp: %d Et1 multipliers pinned beside their jets" % et1_count)

# Keep the factor registers of each vector multiplier beside its block. The placer otherwise
# pulls them towards the sum tree, because they also feed the correction terms.
factor_count = 0
for jet, ((calibration, (vector_x, vector_y)), block) in enumerate(zip(groups, sites)):
    locations = [ctx.getBelLocation(bel) for bel in block]
    low = min(location.x for location in locations)
    high = max(location.x for location in locations)
    row = locations[0].y
    region = "core_factor_%d" % jet
    ctx.createRectangularRegion(region, low - 2, row - 4, high + 2, row + 4)
    for name in (vector_x, vector_y):
        for port, info in ctx.cells[name].ports:
            if port[:1] not in ("A", "B") or not port[1:].isdigit() or info.net is None:
                continue
            source = info.net.driver.cell
            if source is None or source.type != "TRELLIS_FF" or source.name in pinned:
                continue
            feeds_from_multiplier = False
            for source_port, source_info in source.ports:
                net = source_info.net
                if net is not None and net.driver.cell is not None and net.driver.cell.type == "MULT18X18D":
                    feeds_from_multiplier = True
            if feeds_from_multiplier:
                continue
            ctx.constrainCellToRegion(source.name, region)
            pinned.add(source.name)
            factor_count += 1
if factor_count < 2 * JETS:
    fail("found %d factor registers of the vector multipliers" % factor_count)
print("core_dsp: %d factor registers kept beside their blocks" % factor_count)

# Pin the four gain multipliers (tower and forward vector, x and y) to the first DSP block right
# of the jets on the row nearer the aligner, which sends the tower and forward sums. Their result
# registers and the registers that feed them are kept beside that block, so that each gain path
# runs from a register beside the block through the multiplier to a register beside it.
marker = groups[0][0].find("u_calib.")
if marker < 0:
    fail("calibration multiplier %s is not inside u_calib" % groups[0][0])
prefix = groups[0][0][:marker]
gain = []
for name in multipliers:
    if name not in pinned:
        if not name.startswith(prefix + "u_sums."):
            fail("multiplier %s is neither a jet's nor a gain multiplier of u_sums" % name)
        gain.append(name)
GAIN_MULTIPLIERS = 4
if len(gain) != GAIN_MULTIPLIERS:
    fail("expected %d gain multipliers, found %d" % (GAIN_MULTIPLIERS, len(gain)))

row_blocks = blocks_in_row(ROWS[0])
gain_index = (len(row_blocks) - BLOCKS_PER_ROW) // 2 + BLOCKS_PER_ROW
if gain_index >= len(row_blocks):
    fail("row %d has no DSP block right of the jets" % ROWS[0])
gain_block = row_blocks[gain_index]
for name, bel in zip(sorted(gain), gain_block):
    ctx.cells[name].setAttr("BEL", bel)
    pinned.add(name)

locations = [ctx.getBelLocation(bel) for bel in gain_block]
low = min(location.x for location in locations)
high = max(location.x for location in locations)
row = locations[0].y
ctx.createRectangularRegion("core_gain", low - 2, row - 4, high + 2, row + 4)
gain_registers = set()
for name in gain:
    for port, info in ctx.cells[name].ports:
        if info.net is None:
            continue
        if port[:1] in ("A", "B") and port[1:].isdigit():
            source = info.net.driver.cell
            if source is not None and source.type == "TRELLIS_FF" and source.name.startswith(prefix):
                gain_registers.add(source.name)
        elif port[:1] == "P" and port[1:].isdigit():
            for user in info.net.users:
                if user.cell is not None and user.cell.type == "TRELLIS_FF":
                    gain_registers.add(user.cell.name)
for name in sorted(gain_registers):
    ctx.constrainCellToRegion(name, "core_gain")
if len(gain_registers) < 2 * GAIN_MULTIPLIERS:
    fail("found %d operand and result registers of the gain multipliers" % len(gain_registers))
print("core_dsp: %d gain multipliers at %s, %d operand and result registers in columns %d to %d, rows %d to %d"
      % (len(gain), gain_block[0], len(gain_registers), low - 2, high + 2, row - 4, row + 4))

columns = [ctx.getBelLocation(bel).x for block in sites for bel in block]

# Keep the tower path and both CORDIC units near the middle of the jets, between the rows.
# Without it the placer has put the tower gain product on one side of the die and its register on the other.
centre = (min(columns) + max(columns)) // 2
ctx.createRectangularRegion("core_vector", centre - 16, min(ROWS) - 6, centre + 16, max(ROWS) + 6)
vector_cells = []
for name, cell in ctx.cells:
    # Leave the tower multipliers and their registers to the wider region, because the jets
    # fill every DSP site in this one
    if cell.type == "MULT18X18D" or name.startswith(prefix + "u_sums.tower_abs") or name.startswith(prefix + "u_sums.tower_scaled"):
        continue
    if name.startswith(prefix + "u_tower_cordic.") or name.startswith(prefix + "u_jet_cordic.") or name.startswith(prefix + "u_sums.tower_"):
        vector_cells.append(name)
for name in vector_cells:
    ctx.constrainCellToRegion(name, "core_vector")
print("core_dsp: %d cells of the tower path and CORDIC units kept in columns %d to %d" % (len(vector_cells), centre - 16, centre + 16))


# Ethernet port floorplan

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
LOGIC_ROWS = (1, 93)

# Grow the region from the top edge across the columns of the RGMII and MDIO pins in bank 0.
# It is applied only with ETHERNET_REGION=1, because in run 7 it helped seed 1 but cost clk_eth on
# seeds 2 and 4. Regions for the node units and the rest of the core were left out, because the
# static placer's legaliser did not finish with them (runs/pnr/README.md, run 7).
EDGE_COLUMNS = (2, 43)
UNIT = "ethernet."

# Count the sites of every tile
sites_at = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in LOGIC_TYPES:
        location = ctx.getBelLocation(bel)
        tile = sites_at.setdefault((location.x, location.y), {})
        tile[kind] = tile.get(kind, 0) + 1


def sites_in(x0, y0, x1, y1):
    total = dict.fromkeys(LOGIC_TYPES, 0)
    for (x, y), tile in sites_at.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            for kind, count in tile.items():
                total[kind] += count
    return total


# Place the Ethernet port in the full device only. Out of context the netlist holds the core
# and its stand-in registers, without I/O cells, and there is no port to place.
def ethernet_floorplan():
    # List the movable logic cells of the port
    claimed = set(pinned) | gain_registers | set(vector_cells)
    port_cells = []
    need = dict.fromkeys(LOGIC_TYPES, 0)
    for name, cell in ctx.cells:
        if name.startswith(UNIT) and name not in claimed and cell.type in LOGIC_TYPES and "BEL" not in cell.attrs:
            port_cells.append(name)
            need[cell.type] += 1
    if not port_cells:
        fail("region ethernet: no cells match %s" % UNIT)

    # Give twice the logic and flip-flop sites that the port needs, and block RAM for every one
    def fits(have):
        for kind in LOGIC_TYPES:
            factor = 1 if kind == "DP16KD" else 2
            if have[kind] < factor * need[kind]:
                return False
        return True

    box = None
    for bottom in range(LOGIC_ROWS[0], LOGIC_ROWS[1] + 1):
        if fits(sites_in(EDGE_COLUMNS[0], LOGIC_ROWS[0], EDGE_COLUMNS[1], bottom)):
            box = (EDGE_COLUMNS[0], LOGIC_ROWS[0], EDGE_COLUMNS[1], bottom)
            break
    if box is None:
        fail("region ethernet: no rectangle on the top edge holds %s" % need)

    have = sites_in(*box)
    counts = (box[0], box[2], box[1], box[3], len(port_cells), need["TRELLIS_COMB"], have["TRELLIS_COMB"],
              need["TRELLIS_FF"], have["TRELLIS_FF"], need["DP16KD"], have["DP16KD"])
    if os.environ.get("ETHERNET_REGION") == "1":
        ctx.createRectangularRegion("ethernet", *box)
        for name in port_cells:
            ctx.constrainCellToRegion(name, "ethernet")
        print("core_dsp: region ethernet x %d to %d, y %d to %d, %d cells, LUT %d of %d, FF %d of %d, EBR %d of %d" % counts)
    else:
        print("core_dsp: Ethernet region not applied (ETHERNET_REGION=1 applies it) x %d to %d, y %d to %d, "
              "%d cells, LUT %d of %d, FF %d of %d, EBR %d of %d" % counts)


# Keep the aligner's timing input stage (the BCN, orbit, phase and BCR registers, the read plan
# and the forget flag) above the middle of the jets, beside the claim logic and the readers it
# feeds. Left free, the placer pulls it towards the timing unit and the aligner's settings at the
# lower right, and its outputs then cross the die through the claim logic's five LUT levels. Only
# its inputs, register to register or through the read offset's arithmetic, cross instead.
ALIGNER_STAGE = re.compile(r"^inputs\.u_aligner\.(bcn_in|orbit_in|bcn_valid_in|bcr_in|phase_in|bcn_last|bcn_next|"
                           r"bcr_seen|forget_all|plan_start|plan_bcn|plan_orbit|plan_bcn_valid|plan_test|back|"
                           r"back_wrapped|start_due|spacing)(_TRELLIS_FF|\[)")


def aligner_stage_region():
    stage = []
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and ALIGNER_STAGE.match(name):
            stage.append(name)
    if len(stage) < 40:
        fail("found %d flip-flops of the aligner's timing input stage" % len(stage))
    low, high = centre - 16, centre + 16
    top, bottom = min(ROWS) - 18, min(ROWS) - 7
    ctx.createRectangularRegion("aligner_stage", low, top, high, bottom)
    for name in stage:
        ctx.constrainCellToRegion(name, "aligner_stage")
    print("core_dsp: region aligner_stage x %d to %d, y %d to %d, %d flip-flops" % (low, high, top, bottom, len(stage)))


io_count = 0
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO":
        io_count += 1
if io_count:
    aligner_stage_region()
    ethernet_floorplan()
else:
    print("core_dsp: out of context, no aligner and no Ethernet port floorplan")
