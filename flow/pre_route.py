# Run by nextpnr-ecp5 --pre-route: fixed routes for the time bus, then the
# primary clocks that nextpnr would leave unrouted (global_routes.py).
#
# The copies and first synchronizer flops sit on fixed sites (pre_place.py),
# but the router treats the crossing between them as untimed and detoured
# some bits by over a nanosecond in a congested run (runs/20261222-ab80610,
# seed 1: 0.44 to 1.72 ns). Each connection is therefore routed here on the
# fastest path between the two tiles and locked, so every link gets the
# same routes whatever the router does with the rest.
#
# Any copy off its site, or a connection with no free path, stops the run.
# With FLOW_PRE_ROUTE_REPORT set, every route and its delay are listed there.
import heapq
import os
import re

LINKS = 8
TICK_BITS = 27
COPY_NET = re.compile(r"link\[(\d)\]\.time_gray_copy\[(\d+)\]$")
SITE = re.compile(r"X(\d+)/Y(\d+)/")


class PreRouteError(Exception):
    pass


def tile_of(bel):
    match = SITE.match(bel)
    return int(match.group(1)), int(match.group(2))


def fastest_path(source, sink, box):
    """Dijkstra over free pips inside box, by pip delay."""
    x0, y0, x1, y1 = box
    best = {source: 0.0}
    via = {source: None}
    queue = [(0.0, source)]
    while queue:
        delay, wire = heapq.heappop(queue)
        if wire == sink:
            break
        if delay > best[wire]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            loc = ctx.getPipLocation(pip)
            if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
                continue
            if not ctx.checkPipAvail(pip):
                continue
            after = ctx.getPipDstWire(pip)
            if not ctx.checkWireAvail(after):
                continue
            total = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total < best.get(after, float("inf")) - 1e-9:
                best[after] = total
                via[after] = pip
                heapq.heappush(queue, (total, after))
    if sink not in via:
        return None, None
    path = []
    wire = sink
    while via[wire] is not None:
        path.append(via[wire])
        wire = ctx.getPipSrcWire(via[wire])
    path.reverse()
    return path, best[sink]


# Every link is routed in the same bit order, so that each meets the same
# free wires and gets the same routes.
copies = []
for name, net in ctx.nets:
    match = COPY_NET.match(name)
    if match is not None:
        copies.append((int(match.group(1)), int(match.group(2)), name, net))

routes = []
for link, bit, name, net in sorted(copies, key=lambda item: item[:2]):
    driver = net.driver.cell
    sinks = []
    for user in net.users:
        sinks.append(user)
    if driver is None or len(sinks) != 1:
        raise PreRouteError(f"{name} has {len(sinks)} users, not 1")
    sink = sinks[0]
    (dx, dy), (sx, sy) = tile_of(driver.bel), tile_of(sink.cell.bel)
    if (sx, sy) != (dx + 1, dy) or driver.bel.split("/")[2] != sink.cell.bel.split("/")[2]:
        raise PreRouteError(f"{name}: synchronizer flop at {sink.cell.bel} is not beside its copy at {driver.bel}")
    box = (min(dx, sx) - 1, min(dy, sy) - 1, max(dx, sx) + 1, max(dy, sy) + 1)
    source_wire = ctx.getBelPinWire(driver.bel, "Q")
    sink_wire = ctx.getBelPinWire(sink.cell.bel, sink.port)
    path, delay = fastest_path(source_wire, sink_wire, box)
    if path is None:
        raise PreRouteError(f"{name}: no free path from {driver.bel} to {sink.cell.bel}")
    ctx.bindWire(source_wire, net, STRENGTH_LOCKED)
    for pip in path:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    routes.append((link, bit, delay, len(path), driver.bel, sink.cell.bel))

if len(routes) != LINKS * TICK_BITS:
    raise PreRouteError(f"{len(routes)} time bus connections routed, expected {LINKS * TICK_BITS}")

summary = f"pre_route: {len(routes)} time bus connections routed and locked"
print(summary)
if os.environ.get("FLOW_PRE_ROUTE_REPORT"):
    with open(os.environ["FLOW_PRE_ROUTE_REPORT"], "w") as report:
        report.write("link  bit  pip_delay_ns  pips  copy_site  synchronizer_site\n")
        for link, bit, delay, pips, copy_site, sync_site in sorted(routes):
            report.write(f"{link}  {bit}  {delay:.3f}  {pips}  {copy_site}  {sync_site}\n")
        report.write(summary + "\n")

# Primary clocks that nextpnr's global router would skip
with open(os.path.join(os.path.dirname(__file__), "global_routes.py")) as source:
    exec(compile(source.read(), source.name, "exec"), dict(globals()))
