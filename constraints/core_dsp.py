# Core multiplier placement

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

# Keep the core's other multipliers (Et1 and the tower gain) within the rows and columns of the jets
pinned = set()
for calibration, (vector_x, vector_y) in groups:
    pinned.update((calibration, vector_x, vector_y))

marker = groups[0][0].find("u_calib.")
if marker < 0:
    fail("calibration multiplier %s is not inside u_calib" % groups[0][0])
prefix = groups[0][0][:marker]
others = []
for name in multipliers:
    if name not in pinned and (name.startswith(prefix + "u_calib.") or name.startswith(prefix + "u_sums.")):
        others.append(name)

columns = [ctx.getBelLocation(bel).x for block in sites for bel in block]
ctx.createRectangularRegion("core_dsp", min(columns) - 9, min(ROWS), max(columns) + 9, max(ROWS))
for name in others:
    ctx.constrainCellToRegion(name, "core_dsp")
print("core_dsp: %d other multipliers kept in columns %d to %d" % (len(others), min(columns) - 9, max(columns) + 9))

# Keep the tower path and both CORDIC units near the middle of the jets, between the rows.
# Without it the placer has put the tower gain product on one side of the die and its register on the other.
centre = (min(columns) + max(columns)) // 2
ctx.createRectangularRegion("core_vector", centre - 16, min(ROWS) - 6, centre + 16, max(ROWS) + 6)
vector_cells = []
for name, cell in ctx.cells:
    if name.startswith(prefix + "u_tower_cordic.") or name.startswith(prefix + "u_jet_cordic.") or name.startswith(prefix + "u_sums.tower_"):
        vector_cells.append(name)
for name in vector_cells:
    ctx.constrainCellToRegion(name, "core_vector")
print("core_dsp: %d cells of the tower path and CORDIC units kept in columns %d to %d" % (len(vector_cells), centre - 16, centre + 16))
