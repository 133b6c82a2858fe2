import os
import sys

MARK = "ficon_sync"
SEARCH_RADIUS = 2
SECOND_FANOUT = 4        # a reset synchronizer's output stays near its loads


def tile_of(bel):
    return str(bel).rsplit("/", 1)[0]


def slice_of(bel):
    return str(bel).rsplit(".", 1)[0]


def coordinates(bel):
    location = ctx.getBelLocation(bel)
    return location.x, location.y


def distance(first, second):
    (x0, y0), (x1, y1) = coordinates(first), coordinates(second)
    return max(abs(x0 - x1), abs(y0 - y1))


# A flip-flop fed through DI is clustered with its LUT and cannot move alone
def movable(cell):
    if cell.belStrength in (STRENGTH_LOCKED, STRENGTH_FIXED, STRENGTH_USER):
        return False
    for name, port in cell.ports:
        if name == "DI" and port.net is not None:
            return False
    return True


def fanout(cell):
    count = 0
    for name, port in cell.ports:
        if name == "Q" and port.net is not None:
            for _ in port.net.users:
                count += 1
    return count


def flip_flop_bels():
    by_tile = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            by_tile.setdefault((location.x, location.y), []).append(bel)
    return by_tile


def candidates(anchor, by_tile):
    x, y = coordinates(anchor)
    near = []
    for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1):
        for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1):
            for bel in by_tile.get((x + dx, y + dy), []):
                rank = (slice_of(bel) != slice_of(anchor), abs(dx) + abs(dy), str(bel))
                near.append((rank, bel))
    return [bel for _, bel in sorted(near)]


def move_next_to(cell, anchor, by_tile):
    home = cell.bel
    ctx.unbindBel(home)
    for bel in candidates(anchor, by_tile):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
        if ctx.isBelLocationValid(bel, False):
            return bel
        ctx.unbindBel(bel)
    ctx.bindBel(home, cell, STRENGTH_STRONG)
    return None


# SYNCHRONIZER PAIRS
# The placer does not keep the two flops of a synchronizer together, so the
# first flop is moved next to the second after placement. Its input comes from
# another clock with a whole destination period of budget, while the second
# flop stays next to the logic it feeds. Only where the first flop is tied to
# its LUT does the second move, and then only if it drives a few loads.
def pair_synchronizers():
    by_tile = flip_flop_bels()
    together, moved, near, apart = 0, 0, 0, []
    stages = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or MARK not in cell.attrs:
            continue
        for port_name, port in cell.ports:
            if port_name == "Q" and port.net is not None:
                stages.append((str(port.net.name), port.net))
    if not stages:
        raise SystemExit(f"pair_synchronizers: no flip-flop is marked {MARK}")
    for name, net in sorted(stages, key=lambda item: item[0]):
        first = net.driver.cell
        seconds = []
        for user in net.users:
            if user.cell.type == "TRELLIS_FF":
                seconds.append(user.cell)
        if not seconds:
            continue
        second = seconds[0]
        if tile_of(first.bel) == tile_of(second.bel):
            together += 1
            continue
        if movable(first) and move_next_to(first, second.bel, by_tile):
            moved += 1
        elif movable(second) and fanout(second) <= SECOND_FANOUT and move_next_to(second, first.bel, by_tile):
            moved += 1
        elif distance(first.bel, second.bel) <= SEARCH_RADIUS:
            near += 1
        else:
            apart.append(f"{name} ({first.bel} to {second.bel})")
    print(f"pair_synchronizers: {together} pairs already in one tile, {moved} moved together, "
          f"{near} fixed within {SEARCH_RADIUS} tiles, {len(apart)} left apart")
    for line in apart:
        print(f"pair_synchronizers: left apart {line}")


# EARLY SHELL PLACEMENT
# A reference run can write its shell placement once the synchronizers are
# paired, so that the locked runs need not wait for it to route. Routing moves
# no cell, so below its first line the file equals the one that
# flow/extract_shell_placement.py takes from the routed image.
GENERATED_CARRY = "$nextpnr_CCU2C_"


def carry_neighbour(cell, port):
    net = cell.ports[port].net if port in cell.ports else None
    if net is None:
        return None
    if port == "FCI":
        return net.driver.cell if net.driver.cell is not None and net.driver.port == "FCO" else None
    for user in net.users:
        if user.port == "FCI":
            return user.cell
    return None


def cell_key(name, cell):
    if not name.startswith(GENERATED_CARRY):
        return name
    for port, sign in (("FCO", "-"), ("FCI", "+")):
        step, current = 0, cell
        while current is not None and current.name.startswith(GENERATED_CARRY):
            current = carry_neighbour(current, port)
            step += 1
        if current is not None:
            return f"{current.name}{sign}{step}{name[name.rindex('$'):]}"
    return name


def write_shell_placement(path, routed, netlist):
    sys.path.insert(0, "flow")
    from shell_digest import HEADER, netlist_digest
    placement = {}
    for name, cell in ctx.cells:
        key = cell_key(name, cell)
        if key.startswith("u_engine."):
            continue
        if cell.bel is None:
            raise SystemExit(f"pair_synchronizers: shell cell {name} is not placed")
        placement[key] = str(cell.bel)
    with open(path, "w") as out:
        out.write(f"# Generated by flow/pair_synchronizers.py from the placement of {os.path.dirname(routed)} "
                  f"before routing. Do not edit.\n")
        out.write(f"{HEADER}{netlist_digest(netlist)}\n")
        for key in sorted(placement):
            out.write(f"{placement[key]} {key}\n")
    print(f"pair_synchronizers: {len(placement)} shell cells written to {path}")


pair_synchronizers()

early_placement = os.environ.get("FICON_EARLY_PLACEMENT", "")
if early_placement:
    write_shell_placement(early_placement, os.environ["FICON_EARLY_ROUTED"], os.environ["FICON_SHELL_NETLIST"])
