import os
import sys

SEARCH_DEPTH = 4
GENERATED_CARRY = "$nextpnr_CCU2C_"


def attribute(cell, name):
    return str(cell.attrs[name]) if name in cell.attrs else None


def all_cells():
    cells = []
    for name, cell in ctx.cells:
        cells.append((name, cell))
    return sorted(cells, key=lambda item: item[0])


def bels_of_type(kind):
    bels = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == kind:
            bels.append(bel)
    return bels


def bel_of(cell):
    return attribute(cell, "BEL") or (cell.bel if cell.bel else None)


# CLOCK BUFFERS
# A DCCA left to the placer can land on a DCC with no dedicated path from its
# source, and the global router then fails on its output. Each free DCCA is put
# on the nearest DCC that its PLL or CLKDIVF output reaches in a few pips.
def dcc_inputs():
    return {ctx.getBelPinWire(bel, "CLKI"): bel for bel in bels_of_type("DCCA")}


def nearest_dccs(source, inputs):
    depth = {source: 0}
    frontier = [source]
    found = []
    while frontier:
        following = []
        for wire in frontier:
            for pip in ctx.getPipsDownhill(wire):
                target = ctx.getPipDstWire(pip)
                if target in depth:
                    continue
                depth[target] = depth[wire] + 1
                if target in inputs:
                    found.append((depth[target], inputs[target]))
                elif depth[target] < SEARCH_DEPTH:
                    following.append(target)
        frontier = following
    return sorted(found)


def place_clock_buffers():
    inputs = dcc_inputs()
    cells = all_cells()
    taken = {bel_of(cell) for _, cell in cells if cell.type == "DCCA" and bel_of(cell)}
    for name, cell in cells:
        if cell.type != "DCCA" or bel_of(cell):
            continue
        net = cell.ports["CLKI"].net
        driver = net.driver.cell if net else None
        if driver is None or not bel_of(driver):
            print(f"lock_shell: DCCA {name} has no placed driver, left to the placer")
            continue
        source = ctx.getBelPinWire(bel_of(driver), net.driver.port)
        choices = [bel for _, bel in nearest_dccs(source, inputs) if bel not in taken]
        if not choices:
            raise SystemExit(f"lock_shell: no free DCC within {SEARCH_DEPTH} pips of {driver.name}.{net.driver.port}")
        taken.add(choices[0])
        cell.setAttr("BEL", choices[0])
        print(f"lock_shell: DCCA {name} on {choices[0]} (driven by {driver.name}.{net.driver.port})")


# PLLS
# The packer puts every PLL fed from the reference pin next to that pin. A PLL
# that drives an edge clock is moved to the corner PLL with a dedicated path to
# that bank's ECLKSYNCB (lower left for bank 6, upper right for bank 2).
BANK_PLL = {"6": "EHXPLL_LL", "7": "EHXPLL_UL", "2": "EHXPLL_UR", "3": "EHXPLL_LR"}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


def driven_banks(cell):
    banks = set()
    for port in PLL_OUTPUTS:
        net = cell.ports[port].net if port in cell.ports else None
        users = []
        if net is not None:
            for user in net.users:
                users.append(user)
        for user in users:
            bel = bel_of(user.cell) or ""
            if user.cell.type == "ECLKSYNCB" and "_BK" in bel:
                banks.add(bel.rsplit("_BK", 1)[1])
    return banks


def place_plls(locked):
    pll_bels = {bel.rsplit("/", 1)[1]: bel for bel in bels_of_type("EHXPLLL")}
    plls = [(name, cell) for name, cell in all_cells() if cell.type == "EHXPLLL"]
    taken = {bel_of(cell) for name, cell in plls if name in locked}
    for name, cell in plls:
        banks = driven_banks(cell)
        if name in locked or not banks:
            continue
        if len(banks) > 1:
            raise SystemExit(f"lock_shell: PLL {name} drives edge clocks of banks {sorted(banks)}")
        bel = pll_bels[BANK_PLL[banks.pop()]]
        if bel in taken:
            raise SystemExit(f"lock_shell: PLL {name} needs {bel}, which is taken")
        taken.add(bel)
        cell.setAttr("BEL", bel)
        print(f"lock_shell: PLL {name} on {bel}")
    for name, cell in plls:
        if name in locked or driven_banks(cell):
            continue
        if bel_of(cell) in taken:
            free = sorted(set(pll_bels.values()) - taken)
            if not free:
                raise SystemExit(f"lock_shell: no PLL left for {name}")
            cell.setAttr("BEL", free[0])
        taken.add(bel_of(cell))
        print(f"lock_shell: PLL {name} on {bel_of(cell)}")


# SHELL LOCK
# Carry feed cells that nextpnr inserts are numbered across the whole design,
# so they are named here by the nearest synthesized cell along their chain.
def carry_neighbour(cell, port, towards):
    net = cell.ports[port].net if port in cell.ports else None
    if net is None:
        return None
    if towards == "FCO":
        return net.driver.cell if net.driver.cell is not None and net.driver.port == "FCO" else None
    for user in net.users:
        if user.port == "FCI":
            return user.cell
    return None


def cell_key(name, cell):
    if not name.startswith(GENERATED_CARRY):
        return name
    for port, towards in (("FCO", "FCI"), ("FCI", "FCO")):
        step, current = 0, cell
        while current is not None and current.name.startswith(GENERATED_CARRY):
            current = carry_neighbour(current, port, towards)
            step += 1
        if current is not None:
            sign = "+" if port == "FCI" else "-"
            return f"{current.name}{sign}{step}{name[name.rindex('$'):]}"
    return name


def lock_shell(path):
    wanted = {}
    with open(path) as placement:
        for line in placement:
            if line.startswith("#") or not line.strip():
                continue
            bel, key = line.rstrip("\n").split(" ", 1)
            wanted[key] = bel
    locked = set()
    for name, cell in all_cells():
        key = cell_key(name, cell)
        if key not in wanted:
            continue
        bel = wanted.pop(key)
        if ctx.getBelType(bel) != cell.type:
            raise SystemExit(f"lock_shell: {key} is a {cell.type}, but {bel} is a {ctx.getBelType(bel)}")
        cell.setAttr("BEL", bel)
        locked.add(name)
    if wanted:
        for key in sorted(wanted)[:20]:
            print(f"lock_shell: ERROR locked cell {key} is not in the design")
        raise SystemExit(f"lock_shell: {len(wanted)} locked cells are missing from the design")
    loose = [name for name, _ in all_cells() if name not in locked and not name.startswith("u_engine.")]
    print(f"lock_shell: {len(locked)} shell cells locked from {path}, {len(loose)} cells outside the engine left free")
    split_direct_inputs(locked)
    return locked


# The packer feeds one flip-flop of a LUT through DI, and which one it picks
# can differ between the images. A flip-flop whose DI driver is locked to
# another slice position cannot be reached through DI, so it takes the same net
# on M. A free flip-flop behind a locked LUT (an engine register fed by a shell
# gate, or one fed by the packer's constant LUT) would otherwise be tied to the
# locked LUT's slice position, which a locked shell flip-flop may hold.
def split_direct_inputs(locked):
    moved = []
    for name, cell in all_cells():
        if cell.type != "TRELLIS_FF":
            continue
        net = None
        for port_name, port in cell.ports:
            if port_name == "DI":
                net = port.net
        driver = net.driver.cell if net is not None else None
        if driver is None or driver.name not in locked or net.driver.port not in ("F", "OFX"):
            continue
        if name in locked:
            slice_bel, slot = bel_of(cell).rsplit(".", 1)
            if net.driver.port != "F" or bel_of(driver) == f"{slice_bel}.K{slot[-1]}":
                continue
        has_m = False
        for port_name, _ in cell.ports:
            has_m = has_m or port_name == "M"
        if not has_m:
            cell.addInput("M")
        ctx.disconnectPort(name, "DI")
        ctx.connectPort(net.name, name, "M")
        if name in locked:
            moved.append((name, "locked to another slice position"))
            continue
        bel = free_slice_near(bel_of(driver), locked)
        cell.setAttr("BEL", bel)
        moved.append((name, f"locked ({driver.name}), so it is placed on {bel}"))
    for name, reason in moved:
        print(f"lock_shell: {name} takes its D input on M, its LUT is {reason}")


# The packer has already tied such a flip-flop to its LUT, and a flip-flop
# left in that tie beside a locked LUT is left without a BEL by the placer. It
# is put in the nearest tile that no locked cell uses, because the slices of a
# tile share clock, set/reset and their modes, and a shell slice beside it
# failed nextpnr's validity check after placement.
taken_tiles = set()


def free_slice_near(bel, locked):
    if not taken_tiles:
        for name in locked:
            taken_tiles.add(bel_of(ctx.cells[name]).split("/SLICE", 1)[0])
    origin = ctx.getBelLocation(bel)
    best = None
    for candidate in bels_of_type("TRELLIS_FF"):
        candidate = str(candidate)
        if not candidate.endswith("/SLICEA.FF0"):
            continue
        tile = candidate.split("/SLICE", 1)[0]
        if tile in taken_tiles:
            continue
        location = ctx.getBelLocation(candidate)
        distance = abs(location.x - origin.x) + abs(location.y - origin.y)
        if best is None or distance < best[0]:
            best = (distance, candidate, tile)
    if best is None:
        raise SystemExit(f"lock_shell: no free tile left near {bel}")
    taken_tiles.add(best[2])
    return best[1]


# FLOORPLAN
# Regions as rectangles of tile columns and rows (x0, y0, x1, y1), on a grid
# of 127 by 96 tiles with the block RAMs in rows 22, 46, 70 and 82.
SHELL_REGIONS = {
    "front_link": (("u_shell.front_link.",), (2, 40, 14, 93)),
    "back_link": (("u_shell.back_link.",), (104, 2, 124, 47)),
    "sram": (("u_shell.sram.", "u_shell.sram_reset.", "u_shell.trace_fifo."), (104, 48, 124, 93)),
    "host": (("u_shell.qspi.", "u_shell.regs.", "u_shell.counters."), (2, 2, 30, 23)),
}
ENGINE_REGIONS = {
    "classifier": (("u_engine.u_classifier.",), (2, 11, 35, 69)),
    "slice0": (("u_engine.g_slice[0].",), (36, 2, 69, 46)),
    "slice1": (("u_engine.g_slice[1].",), (70, 2, 103, 46)),
    "slice2": (("u_engine.g_slice[2].",), (36, 47, 69, 93)),
    "slice3": (("u_engine.g_slice[3].",), (70, 47, 103, 93)),
    "scheduler": (("u_engine.u_scheduler.",), (60, 36, 79, 57)),
}


def region_of(name, regions):
    for region, (prefixes, _) in regions.items():
        if name.startswith(prefixes):
            return region
    return None


# Cells that the packer ties together (carry chains, LUT RAM, a flip-flop fed
# through DI by its LUT) are legalised as one cluster and must share a region.
# The carry feed cells that nextpnr inserts carry no hierarchy, and the LUT in
# front of a flip-flop is named after a net that may belong to another block.
def clusters():
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[first] = second

    for name, cell in all_cells():
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            source = net.driver.port
            if port_name == "FCI" and source == "FCO":
                join(name, net.driver.cell.name)
            elif port_name == "DI" and cell.type == "TRELLIS_FF" and source in ("F", "OFX"):
                join(name, net.driver.cell.name)
            elif port_name.startswith(("WAD", "WD")) and source.startswith(("WADO", "WDO")):
                join(name, net.driver.cell.name)
        if "$RAMW_BLOCK" in name:
            join(name, name.rsplit("$", 1)[0] + "$RAMW_SLICE")
    groups = {}
    for name, _ in all_cells():
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def apply_floorplan(locked, regions):
    for region, (_, (x0, y0, x1, y1)) in regions.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    wanted = {region: {} for region in regions}
    split = 0
    for members in clusters():
        votes = {}
        for name in members:
            region = region_of(name, regions)
            if region:
                votes[region] = votes.get(region, 0) + 1
        if not votes:
            continue
        region = max(sorted(votes), key=lambda choice: votes[choice])
        split += len(votes) > 1
        for name in members:
            cell = ctx.cells[name]
            if name in locked or bel_of(cell):
                continue
            ctx.constrainCellToRegion(name, region)
            wanted[region][cell.type] = wanted[region].get(cell.type, 0) + 1
    print(f"lock_shell: floorplan, {split} clusters across two regions put in one")
    check_capacity(regions, wanted)


# CAPACITY
def check_capacity(regions, wanted):
    offered = {region: {} for region in regions}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            continue
        location = ctx.getBelLocation(bel)
        for region, (_, (x0, y0, x1, y1)) in regions.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                offered[region][kind] = offered[region].get(kind, 0) + 1
    for region in regions:
        figures = []
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            need, have = wanted[region].get(kind, 0), offered[region].get(kind, 0)
            figures.append(f"{kind} {need}/{have} ({100 * need // max(have, 1)}%)")
            if need > have:
                raise SystemExit(f"lock_shell: region {region} needs {need} {kind} and holds {have}")
        print(f"lock_shell: region {region}: " + ", ".join(figures))


# A lock holds only for the shell netlist it was taken from, whose digest its
# header records.
placement_file = os.environ.get("FICON_SHELL_PLACEMENT", "")
if placement_file:
    sys.path.insert(0, "flow")
    from shell_digest import check
    shell_netlist = os.environ.get("FICON_SHELL_NETLIST", "")
    if not shell_netlist:
        raise SystemExit("lock_shell: FICON_SHELL_NETLIST names no shell netlist to match the lock against")
    print(f"lock_shell: shell netlist {shell_netlist} matches {placement_file} ({check(placement_file, shell_netlist)[:16]})")
locked_cells = lock_shell(placement_file) if placement_file else set()
place_plls(locked_cells)
place_clock_buffers()
floorplan = os.environ.get("FICON_FLOORPLAN", "0")
if floorplan == "shell":
    apply_floorplan(locked_cells, SHELL_REGIONS)
elif floorplan == "1":
    apply_floorplan(locked_cells, {**SHELL_REGIONS, **ENGINE_REGIONS})
elif floorplan != "0":
    raise SystemExit(f"lock_shell: FICON_FLOORPLAN={floorplan} is not 0, shell or 1")
