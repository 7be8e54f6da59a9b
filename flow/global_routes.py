# Run by flow/pre_route.py: primary clocks that nextpnr's global router would
# leave unrouted.
#
# nextpnr 0.11.1 walks the DCCA cells in the order of its cell table and gives
# a clock that drives any pin other than a flip-flop, LUT RAM or I/O logic
# clock the lowest free network of 0 to 7, and any other clock the lowest free
# of 0 to 15. A clock that finds 0 to 7 taken is skipped without a message,
# and the main router never routes a global net, so its loads get no clock.
# On the card the eight receive clocks drive the block RAM write clocks of the
# mapper FIFOs and take 0 to 7, clk_atx takes 8, and clk_core, clk_ctx,
# clk_arx and clk_host are skipped.
#
# We repeat nextpnr's assignment here, in the same cell order and by the same
# rule, and lay each skipped net on a network it will not use: from the DCCA
# through the centre mux into all four quadrants, and from every load up to
# that network in the load's tile, with the tile's tap and spine buffers. Every
# pip is locked. The block RAM clock muxes and the PLL reference mux (through
# the clock mux of the PLL's CIB tile) accept all sixteen networks.
import json
import os
import re
from collections import deque

NETWORKS = 16
FABRIC_NETWORKS = 8
QUADRANTS = ("UL", "UR", "LL", "LR")
SEARCH_LIMIT = 30000


class GlobalRouteError(Exception):
    pass


def is_clock_pin(user):
    kind, port = user.cell.type, user.port
    return ((kind == "TRELLIS_FF" and port == "CLK") or (kind == "TRELLIS_COMB" and port == "WCK")
            or (kind in ("IOLOGIC", "SIOLOGIC") and port == "CLK")
            or (kind == "DCUA" and port in ("CH0_FF_RXI_CLK", "CH1_FF_RXI_CLK", "CH0_FF_TXI_CLK", "CH1_FF_TXI_CLK")))


def ours(owner, net):
    return owner is not None and owner.name == net.name


def basename(wire):
    return str(wire).split("/", 2)[2]


def tile_of(wire):
    x, y, _ = str(wire).split("/", 2)
    return int(x[1:]), int(y[1:])


# Taps and spines of the device, as nextpnr's chip database has them
database = os.path.join(os.environ.get("FLOW_TRELLIS_DB", ""), "ECP5", ctx.getChipName(), "globals.json")
with open(database) as handle:
    layout = json.load(handle)


def tap_and_spine(x, y):
    for name, tap in layout["taps"].items():
        column = int(name[1:])
        for side, low, high in (("L", tap["lx0"], tap["lx1"]), ("R", tap["rx0"], tap["rx1"])):
            if low <= x <= high:
                half = "U" if y <= layout["quadrants"]["UL"]["y1"] else "L"
                spine = layout["spines"][f"{half}{'L' if column <= layout['quadrants']['UL']['x1'] else 'R'}{column}"]
                return column, side, spine["x"], spine["y"]
    raise GlobalRouteError(f"no tap serves column {x}")


def single_uphill(wire):
    pips = []
    for pip in ctx.getPipsUphill(wire):
        pips.append(pip)
    if len(pips) != 1:
        raise GlobalRouteError(f"{wire} has {len(pips)} drivers, expected its buffer alone")
    return pips[0]


def bind_buffer(pip, net):
    owner = ctx.getBoundPipNet(pip)
    if owner is None:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    elif not ours(owner, net):
        raise GlobalRouteError(f"{pip} already carries {owner.name}")


def route_centre(net, network):
    """Breadth-first from the DCCA output to the network's wire of each quadrant."""
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    if ctx.getBoundWireNet(source) is None:
        ctx.bindWire(source, net, STRENGTH_LOCKED)
    pips = 0
    for quadrant in QUADRANTS:
        target = f"X0/Y0/G_{quadrant}PCLK{network}"
        via = {str(source): None}
        queue = deque([source])
        found = None
        while queue and len(via) < SEARCH_LIMIT:
            wire = queue.popleft()
            if str(wire) == target:
                found = wire
                break
            for pip in ctx.getPipsDownhill(wire):
                after = ctx.getPipDstWire(pip)
                if str(after) in via or not (ctx.checkPipAvail(pip) or ours(ctx.getBoundPipNet(pip), net)):
                    continue
                owner = ctx.getBoundWireNet(after)
                if owner is not None and not ours(owner, net):
                    continue
                via[str(after)] = pip
                queue.append(after)
        if found is None:
            raise GlobalRouteError(f"{net.name}: no free path from {source} to {target}")
        wire = found
        while via[str(wire)] is not None and ctx.getBoundWireNet(wire) is None:
            pip = via[str(wire)]
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
            pips += 1
            wire = ctx.getPipSrcWire(pip)
    return pips


def route_load(net, network, user):
    """Breadth-first up from the load pin to the network's branch wire in its tile."""
    sink = ctx.getBelPinWire(user.cell.bel, user.port)
    branch = f"G_HPBX{network:02d}00"
    via = {str(sink): None}
    queue = deque([sink])
    found = None
    while queue and len(via) < SEARCH_LIMIT:
        wire = queue.popleft()
        owner = ctx.getBoundWireNet(wire)
        if ours(owner, net) or basename(wire) == branch:
            found = wire
            break
        if owner is not None:
            continue
        for pip in ctx.getPipsUphill(wire):
            before = ctx.getPipSrcWire(pip)
            if str(before) in via or not ctx.checkPipAvail(pip):
                continue
            via[str(before)] = pip
            queue.append(before)
    if found is None:
        raise GlobalRouteError(f"{net.name}: {user.cell.name}.{user.port} at {user.cell.bel} "
                               f"cannot reach network {network}")

    already_routed = ctx.getBoundWireNet(found) is not None
    wire = found
    pips = 0
    while via[str(wire)] is not None:
        pip = via[str(wire)]
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
        pips += 1
        wire = ctx.getPipDstWire(pip)

    # A tile's branch wire is fed through its tap from the spine of its
    # column, which nextpnr models as two separate buffers
    if not already_routed:
        ctx.bindWire(found, net, STRENGTH_LOCKED)
        x, y = tile_of(found)
        column, side, spine_x, spine_y = tap_and_spine(x, y)
        tap = single_uphill(f"X{column}/Y{y}/{side}_HPBX{network:02d}00")
        bind_buffer(tap, net)
        spine = single_uphill(f"X{spine_x}/Y{spine_y}/{basename(ctx.getPipSrcWire(tap))}")
        bind_buffer(spine, net)
    return pips


# Networks as nextpnr will hand them out
free = list(range(NETWORKS))
nextpnr_networks = {}
skipped = []
for name, cell in ctx.cells:
    if cell.type == "DCSC":
        raise GlobalRouteError(f"{name}: DCSC clocks are not handled")
    if cell.type != "DCCA":
        continue
    net = cell.ports["CLKO"].net
    if net is None:
        raise GlobalRouteError(f"{name} drives no net")
    fabric = False
    for user in net.users:
        if not is_clock_pin(user):
            fabric = True
            break
    choices = [n for n in free if n < FABRIC_NETWORKS] if fabric else free
    if not choices:
        skipped.append(net)
        continue
    nextpnr_networks[net.name] = choices[0]
    free.remove(choices[0])

# A slice's LSR mux reaches networks 4 to 8, 14 and 15 only, and its clock
# enable mux all but 8. A skipped net with LSR loads (the core reset) takes
# the lowest free network its mux reaches, before the clocks take theirs.
LSR_NETWORKS = (4, 5, 6, 7, 8, 14, 15)


def reachable(net):
    allowed = set(range(NETWORKS))
    for user in net.users:
        if user.cell.type == "TRELLIS_FF" and user.port == "LSR":
            allowed &= set(LSR_NETWORKS)
        elif user.cell.type == "TRELLIS_FF" and user.port == "CE":
            allowed.discard(8)
    return allowed


assigned = []
for net in sorted(skipped, key=lambda net: len(reachable(net)) == NETWORKS):
    choices = [n for n in free if n in reachable(net)]
    if not choices:
        raise GlobalRouteError(f"{net.name}: no free network reaches its loads, {len(free)} left")
    assigned.append((net, choices[0]))
    free.remove(choices[0])

# The skipped nets, in nextpnr's order within each kind
global_rows = []
for net, network in assigned:
    pips = route_centre(net, network)
    loads = 0
    for user in net.users:
        pips += route_load(net, network, user)
        loads += 1
    global_rows.append((net.name, network, loads, pips))

report_path = os.environ.get("FLOW_GLOBAL_ROUTES_REPORT")
if report_path:
    with open(report_path, "w") as report:
        report.write("net  network  routed_by  loads  pips\n")
        for name, network in nextpnr_networks.items():
            report.write(f"{name}  {network}  nextpnr  -  -\n")
        for name, network, loads, pips in global_rows:
            report.write(f"{name}  {network}  pre_route  {loads}  {pips}\n")
        report.write(f"global_routes: {len(nextpnr_networks)} clocks left to nextpnr, "
                     f"{len(global_rows)} routed and locked here\n")
print(f"global_routes: {len(nextpnr_networks)} clocks left to nextpnr, {len(global_rows)} routed and locked here")
