# Run by nextpnr-ecp5 --post-route: timing checks and pictures of the routed design
import json
import os
import re
import struct
import zlib

OUT = os.environ["FLOW_POST_ROUTE_DIR"]
LINKS = 8
GROUP_SKEW_LIMIT_NS = 0.83
COPY_NET = re.compile(r"link\[(\d)\]\.time_gray_copy\[(\d+)\]$")
REGISTER_INPUTS = ("DI", "M", "CE", "LSR")

# Periods by clock name as the crossing list gives it (synthesized names)
PERIOD_NS = [
    (re.compile(r"clk_core(_in)?$"), 1000 / 75),
    (re.compile(r"clk_host(_in)?$"), 1000 / 50),
    (re.compile(r"(rx_clk\[\d\]|clk_arx|clk_atx|clk_ctx)$"), 1000 / 120),
]


def period_of(clock):
    for pattern, period in PERIOD_NS:
        if pattern.search(clock):
            return period
    raise ValueError(f"no period known for clock {clock}")


def route_delay(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def user_of(net, cell_name, port):
    # nextpnr's containers iterate once, so they are walked with a plain loop.
    # The packer may move a flip-flop's data from DI to M.
    ports = ("DI", "M") if port in ("DI", "M") else (port,)
    for user in net.users:
        if user.cell.name == cell_name and user.port in ports:
            return user
    raise KeyError(f"{cell_name}.{port} is not on net {net.name}")


# Clock nets have thousands of users, so each is walked once for all of them
pin_delays = {}


def pin_delay(net, cell_name, port):
    if (cell_name, port) not in pin_delays:
        for user in net.users:
            pin_delays[(user.cell.name, user.port)] = route_delay(net, user)
    return pin_delays[(cell_name, port)]


def insertion(cell, port="CLK"):
    """Routed clock delay to a pin, back through a global buffer to the pin or PLL."""
    total = 0.0
    name = cell.name
    net = cell.ports[port].net
    while True:
        total += pin_delay(net, name, port)
        driver = net.driver.cell
        if driver is None or driver.type != "DCCA":
            return total
        name, port = driver.name, "CLKI"
        net = driver.ports["CLKI"].net


def clock_of(cell):
    net = cell.ports["CLK"].net if "CLK" in cell.ports else None
    return net.name if net is not None else None


# Flip-flop figures of the speed grade, from the Trellis database that
# nextpnr's own chip database is built from
database = os.path.join(os.environ.get("FLOW_TRELLIS_DB", ""), "ECP5", "timing",
                        f"speed_{os.environ.get('FLOW_SPEED', '')}", "cells.json")
with open(database) as handle:
    slice_timing = json.load(handle)["SLOGICB"]
clock_to_q = [e for e in slice_timing if e["type"] == "IOPath" and e["from_pin"] == "CLK" and e["to_pin"] == "Q0"][0]
TCQ_MIN = min(clock_to_q["rising"][0], clock_to_q["falling"][0]) / 1000
TCQ_MAX = max(clock_to_q["rising"][2], clock_to_q["falling"][2]) / 1000
LUT_NS = max(max(e["rising"][2], e["falling"][2]) for e in slice_timing
             if e["type"] == "IOPath" and e["from_pin"][0] in "ABCDM" and e["to_pin"].startswith(("F", "OFX"))) / 1000
HOLD_NS = {}
SETUP_NS = {}
for entry in slice_timing:
    if entry["type"] == "SetupHold" and entry["pin"] in ("DI0", "M0", "CE", "LSR"):
        port = {"DI0": "DI", "M0": "M"}.get(entry["pin"], entry["pin"])
        HOLD_NS[port] = max(HOLD_NS.get(port, 0), entry["hold"][2] / 1000)
        SETUP_NS[port] = max(SETUP_NS.get(port, 0), entry["setup"][2] / 1000)

# Direct register connections, with the clock insertion of both ends
insertions = {}


def clock_delay(cell):
    if cell.name not in insertions:
        insertions[cell.name] = insertion(cell)
    return insertions[cell.name]


direct = []
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.type != "TRELLIS_FF" or net.driver.port != "Q" or clock_of(driver) is None:
        continue
    for user in net.users:
        if user.cell.type == "TRELLIS_FF" and user.port in REGISTER_INPUTS and clock_of(user.cell) is not None:
            direct.append((net, driver, user))

# Hold per clock: clock-to-output plus route plus launch insertion, less
# capture insertion and the hold time
worst_hold = {}
for net, driver, user in direct:
    clock = clock_of(driver)
    if clock != clock_of(user.cell):
        continue
    slack = TCQ_MIN + route_delay(net, user) + clock_delay(driver) - clock_delay(user.cell) - HOLD_NS[user.port]
    if clock not in worst_hold or slack < worst_hold[clock][0]:
        worst_hold[clock] = (slack, net.name, f"{user.cell.name}.{user.port}")

with open(os.path.join(OUT, "hold.txt"), "w") as report:
    report.write("clock  slack_ns  net  sink\n")
    for clock, (slack, net_name, sink) in sorted(worst_hold.items()):
        report.write(f"{clock}  {slack:.3f}  {net_name}  {sink}\n")

# Time bus: each link's copy register to its first synchronizer flop. A bit
# reaches a link's sampling flop the core clock insertion at the copy plus
# the route after the core edge, less the receive clock insertion at the flop.
# The group budget takes the spread of each link's latest bit, as before
# insertion was counted. Bit b carries one tick in 2^(b+1), so the weighted
# offset is what a link's stamps are late by on average.
per_link = {i: {} for i in range(LINKS)}
for name, net in ctx.nets:
    match = COPY_NET.match(name)
    if match is None or net.driver.cell is None:
        continue
    link, bit = int(match.group(1)), int(match.group(2))
    for user in net.users:
        if user.cell.name.startswith(f"link[{link}].line_rx.") and user.cell.type == "TRELLIS_FF":
            per_link[link][bit] = (route_delay(net, user), clock_delay(net.driver.cell), clock_delay(user.cell))

with open(os.path.join(OUT, "time_bus.txt"), "w") as report:
    report.write("link  bits  route_min  route_max  core_insertion  rx_insertion_min  rx_insertion_max  "
                 "offset_min  offset_max  offset_weighted\n")
    latest = {}
    weighted = {}
    for link in range(LINKS):
        rows = per_link[link]
        if not rows:
            report.write(f"{link}  0  -  -  -  -  -  -  -  -\n")
            continue
        offsets = {bit: core + route - rx for bit, (route, core, rx) in rows.items()}
        latest[link] = max(offsets.values())
        weighted[link] = sum(offset / 2 ** (bit + 1) for bit, offset in offsets.items()) \
            / sum(1 / 2 ** (bit + 1) for bit in offsets)
        report.write(f"{link}  {len(rows)}  {min(r for r, _, _ in rows.values()):.3f}  "
                     f"{max(r for r, _, _ in rows.values()):.3f}  {max(c for _, c, _ in rows.values()):.3f}  "
                     f"{min(x for _, _, x in rows.values()):.3f}  {max(x for _, _, x in rows.values()):.3f}  "
                     f"{min(offsets.values()):.3f}  {latest[link]:.3f}  {weighted[link]:.3f}\n")
    bits = {len(rows) for rows in per_link.values()}
    if len(latest) == LINKS and len(bits) == 1:
        spread = max(latest.values()) - min(latest.values())
        verdict = "PASS" if spread <= GROUP_SKEW_LIMIT_NS else "FAIL"
        report.write(f"weighted offset spread between links: {max(weighted.values()) - min(weighted.values()):.3f} ns\n")
        report.write(f"spread of the latest bit between links, route and clock insertion: {spread:.3f} ns, "
                     f"limit {GROUP_SKEW_LIMIT_NS} ns, {verdict}\n")
    else:
        report.write("spread of the latest bit between links, route and clock insertion: "
                     "FAIL, a link or bit has no routed time bus\n")

# Crossings: every direct connection between two clocks must be in the list
# the synthesized netlist gave, and each protocol gets its bound.
crossing_lines = []
problems = []
try:
    with open(os.environ["FLOW_CROSSINGS"]) as handle:
        crossing_list = json.load(handle)
except (KeyError, OSError, ValueError) as error:
    crossing_list = None
    problems.append(f"crossing list unreadable: {error}")

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
if crossing_list is not None:
    if not crossing_list.get("passed"):
        problems.append("the synthesized netlist has unrecognized crossings")
    listed = {(c["source_cell"], c["sink_cell"]) for c in crossing_list["connections"]}
    for net, driver, user in direct:
        if clock_of(driver) != clock_of(user.cell) and (driver.name, user.cell.name) not in listed:
            problems.append(f"routed crossing {net.name} -> {user.cell.name}.{user.port} is not in the crossing list")

    groups = {}
    for item in crossing_list["connections"]:
        groups.setdefault((item["kind"], item["group"]), []).append(item)

    def output_arrival(cell_name, sink_name, sink_port, tcq):
        """Arrival at a sink from its source's clock edge, the sink's clock
        insertion and the sink's setup time."""
        source = cells[cell_name]
        sink = cells[sink_name]
        net = source.ports["Q"].net
        user = user_of(net, sink_name, sink_port)
        return clock_delay(source) + tcq + route_delay(net, user), clock_delay(sink), SETUP_NS[user.port]

    def logic_arrival(cell_name, sink_name, sink_port, tcq):
        """As output_arrival, for a sink reached through LUTs: the latest
        arrival over every path of up to eight LUTs, each at the speed
        grade's slowest LUT delay."""
        source = cells[cell_name]
        sink = cells[sink_name]
        ports = ("DI", "M") if sink_port in ("DI", "M") else (sink_port,)
        latest = None
        reached = {}
        stack = [(source.ports["Q"].net, clock_delay(source) + tcq, 0)]
        while stack:
            net, time, depth = stack.pop()
            for user in net.users:
                arrival = time + route_delay(net, user)
                if user.cell.name == sink_name and user.port in ports:
                    latest = arrival if latest is None else max(latest, arrival)
                    setup = SETUP_NS[user.port]
                elif user.cell.type == "TRELLIS_COMB" and depth < 8 and user.port in ("A", "B", "C", "D", "M"):
                    for output in ("F", "OFX"):
                        if output not in user.cell.ports or user.cell.ports[output].net is None:
                            continue
                        key = (user.cell.name, output)
                        if reached.get(key, -1.0) >= arrival + LUT_NS:
                            continue
                        reached[key] = arrival + LUT_NS
                        stack.append((user.cell.ports[output].net, arrival + LUT_NS, depth + 1))
        if latest is None:
            raise KeyError(f"{sink_name}.{sink_port} is not reached through logic from {cell_name}")
        return latest, clock_delay(sink), setup

    for (kind, group), items in sorted(groups.items()):
        launch, capture = items[0]["launch"], items[0]["capture"]
        try:
            if kind == "held":
                # The destination loads the bus two of its cycles after the
                # request toggle reached the first synchronizer flop, so the
                # bus must settle within that, setup and the skew of the
                # two capture flops included.
                bus = [(output_arrival if i["direct"] else logic_arrival)(i["source_cell"], i["sink_cell"],
                                                                          i["sink_port"], TCQ_MAX) for i in items]
                request = items[0]
                toggle, meta_clock, _ = output_arrival(request["request_cell"], request["request_sync_cell"], "DI", TCQ_MIN)
                allowed = min(2 * period_of(capture) - setup + clock - meta_clock for _, clock, setup in bus)
                settle = max(a for a, _, _ in bus) - toggle
                verdict = "PASS" if settle < allowed else "FAIL"
                crossing_lines.append((kind, group, launch, capture, len(items), settle, allowed, verdict))
            elif kind == "gray":
                # Seen from the sampling flops, the bits must change within
                # one period of the faster clock of each other.
                seen = []
                for item in items:
                    for tcq in (TCQ_MIN, TCQ_MAX):
                        arrival, clock, _ = output_arrival(item["source_cell"], item["sink_cell"], item["sink_port"], tcq)
                        seen.append(arrival - clock)
                spread = max(seen) - min(seen)
                allowed = min(period_of(launch), period_of(capture))
                verdict = "PASS" if spread < allowed else "FAIL"
                crossing_lines.append((kind, group, launch, capture, len(items), spread, allowed, verdict))
            else:
                # The packer renames RAM and I/O cells, so only flip-flops are looked up
                for item in items:
                    for name in (item["source_cell"], item["sink_cell"]):
                        if kind in ("sync", "reset") and name not in cells:
                            raise KeyError(name)
                crossing_lines.append((kind, group, launch, capture, len(items), None, None, "LISTED"))
        except KeyError as error:
            problems.append(f"{kind} crossing {group}: {error} not found in the routed design")
        except ValueError as error:
            problems.append(f"{kind} crossing {group}: {error}")

with open(os.path.join(OUT, "crossings.txt"), "w") as report:
    report.write("kind  group  from  to  bits  measured_ns  bound_ns  result\n")
    for kind, group, launch, capture, bits, measured, allowed, verdict in crossing_lines:
        figures = f"{measured:.3f}  {allowed:.3f}" if measured is not None else "-  -"
        report.write(f"{kind}  {group}  {launch}  {capture}  {bits}  {figures}  {verdict}\n")
    for problem in problems:
        report.write(f"problem: {problem}\n")
    failed = problems or any(line[-1] == "FAIL" for line in crossing_lines) or not crossing_lines
    report.write(f"crossings: {len(crossing_lines)} groups, {'FAIL' if failed else 'PASS'}\n")

# Placement picture, one pixel per tile, coloured by what sits there
COLOURS = {
    "TRELLIS_COMB": (70, 130, 180),
    "TRELLIS_FF": (70, 130, 180),
    "TRELLIS_RAMW": (70, 130, 180),
    "DP16KD": (220, 120, 30),
    "EHXPLLL": (200, 30, 30),
    "TRELLIS_IO": (40, 160, 60),
    "IOLOGIC": (40, 160, 60),
    "SIOLOGIC": (40, 160, 60),
}
width = height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)
scale = 4
used = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    colour = COLOURS.get(cell.type)
    if colour is None:
        continue
    key = (location.x, location.y)
    count, _ = used.get(key, (0, colour))
    if cell.type in ("DP16KD", "EHXPLLL") or key not in used:
        used[key] = (count + 1, colour)
    else:
        used[key] = (count + 1, used[key][1])

rows = []
for y in range(height * scale):
    row = bytearray([0])
    for x in range(width * scale):
        count, colour = used.get((x // scale, y // scale), (0, (245, 245, 245)))
        if count and colour == (70, 130, 180):
            shade = min(1.0, 0.35 + count / 16)
            colour = tuple(int(255 - (255 - c) * shade) for c in colour)
        row += bytes(colour)
    rows.append(bytes(row))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
png += chunk(b"IEND", b"")
with open(os.path.join(OUT, "placement.png"), "wb") as picture:
    picture.write(png)

# Clock resources and where they were placed
with open(os.path.join(OUT, "clock_sites.txt"), "w") as report:
    report.write("cell  type  bel\n")
    for name, cell in sorted(ctx.cells, key=lambda item: item[0]):
        if cell.type in ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "DCCA") and cell.bel is not None:
            report.write(f"{name}  {cell.type}  {cell.bel}\n")

# Where each unit instance sits: cell count, centre and bounding box in tiles,
# and its block RAM sites
UNIT = re.compile(r"^((link\[\d\]|arx_lane\[\d\])\.[a-z_]+|[a-z_]+)\.")
units = {}
for name, cell in ctx.cells:
    match = UNIT.match(name)
    if match is None or cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    entry = units.setdefault(match.group(1), {"xs": [], "ys": [], "rams": []})
    entry["xs"].append(loc.x)
    entry["ys"].append(loc.y)
    if cell.type == "DP16KD":
        entry["rams"].append(f"X{loc.x}/Y{loc.y}")

with open(os.path.join(OUT, "unit_sites.txt"), "w") as report:
    report.write("unit  cells  centre_x  centre_y  x_range  y_range  block_rams\n")
    for unit, entry in sorted(units.items()):
        xs, ys = entry["xs"], entry["ys"]
        report.write(f"{unit}  {len(xs)}  {sum(xs) / len(xs):.0f}  {sum(ys) / len(ys):.0f}  "
                     f"{min(xs)}-{max(xs)}  {min(ys)}-{max(ys)}  {' '.join(sorted(entry['rams'])) or '-'}\n")

# Every load of every primary clock on its network. A check that cannot run
# leaves a failing verdict, so that the routed configuration is still written.
try:
    with open(os.path.join(os.path.dirname(__file__), "global_check.py")) as source:
        exec(compile(source.read(), source.name, "exec"), dict(globals()))
except Exception as error:
    with open(os.path.join(OUT, "globals.txt"), "w") as report:
        report.write("net  network  loads  reached  result\n")
        report.write(f"globals: check did not run ({type(error).__name__}: {error}), FAIL\n")
