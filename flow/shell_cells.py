import json
from collections import defaultdict

ENGINE_PREFIX = "u_engine."
GENERATED_CARRY = "$nextpnr_CCU2C_"


def load_routed(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as problem:
        raise SystemExit(f"{path}: cannot read the routed netlist: {problem}")
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise SystemExit(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


# CARRY FEED CELLS
# nextpnr numbers the carry feed cells it inserts across the whole design, so
# they are named by the nearest synthesized cell along their chain instead.
def carry_links(cells):
    drivers, users = {}, defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                else:
                    users[bit].append((name, port))
    following, preceding = {}, {}
    for name, cell in cells.items():
        for bit in cell.get("connections", {}).get("FCO", []):
            for user, port in users.get(bit, []):
                if port == "FCI":
                    following[name] = user
        for bit in cell.get("connections", {}).get("FCI", []):
            driver = drivers.get(bit)
            if driver and driver[1] == "FCO":
                preceding[name] = driver[0]
    return following, preceding


def cell_key(name, following, preceding):
    if not name.startswith(GENERATED_CARRY):
        return name
    for links, sign in ((following, "-"), (preceding, "+")):
        step, current = 0, name
        while current is not None and current.startswith(GENERATED_CARRY):
            current = links.get(current)
            step += 1
        if current is not None:
            return f"{current}{sign}{step}{name[name.rindex('$'):]}"
    return name


# The constant drivers count as shell cells. The packer clusters them with a
# flip-flop that takes a constant, often a shell reset synchronizer, and that
# flip-flop then follows them.
def is_shell(key):
    return not key.startswith(ENGINE_PREFIX)


def shell_placement(path):
    cells = load_routed(path)["cells"]
    following, preceding = carry_links(cells)
    placement = {}
    for name, cell in cells.items():
        key = cell_key(name, following, preceding)
        if not is_shell(key):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise SystemExit(f"{path}: shell cell {name} has no NEXTPNR_BEL, the netlist is not placed")
        if key in placement:
            raise SystemExit(f"{path}: two shell cells share the key {key}")
        placement[key] = (cell["type"], bel)
    return placement
