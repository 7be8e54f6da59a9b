# Run by flow/post_route.py: every load of every primary clock and of the core
# reset must be reached by its own network. Writes globals.txt into
# FLOW_POST_ROUTE_DIR.
import json
import os
import re

QUADRANTS = ("UL", "UR", "LL", "LR")
CENTRE = re.compile(r"X0/Y0/G_(UL|UR|LL|LR)PCLK(\d+)$")
BRANCH = re.compile(r"G_HPBX(\d\d)00$")

out = os.environ["FLOW_POST_ROUTE_DIR"]


def driving_pip(net, wire):
    """The pip of net that drives wire, or None where the route starts."""
    for pip in ctx.getPipsUphill(wire):
        owner = ctx.getBoundPipNet(pip)
        if owner is not None and owner.name == net.name:
            return pip
    return None


def network_of_load(net, user):
    """Follow the load's route back to where it starts. Returns the network
    whose branch wire it starts from, or None if it is not reached."""
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    owner = ctx.getBoundWireNet(wire)
    if owner is None or owner.name != net.name:
        return None
    for _ in range(1000):
        pip = driving_pip(net, wire)
        if pip is None:
            break
        wire = ctx.getPipSrcWire(pip)
    else:
        return None
    match = BRANCH.search(str(wire))
    return int(match.group(1)) if match else None


# Release of a reset carried on a network. nextpnr times the bridge flop to
# the buffer but counts the network itself as no delay, so every LSR load's
# arrival is summed here from the routed delays, with the clock's own routed
# insertion at the bridge and at the load, against the clk_core period.
database = os.path.join(os.environ.get("FLOW_TRELLIS_DB", ""), "ECP5", "timing",
                        f"speed_{os.environ.get('FLOW_SPEED', '')}", "cells.json")
with open(database) as handle:
    slice_timing = json.load(handle)["SLOGICB"]
clock_to_q = [e for e in slice_timing if e["type"] == "IOPath" and e["from_pin"] == "CLK" and e["to_pin"] == "Q0"][0]
TCQ_MIN = min(clock_to_q["rising"][0], clock_to_q["falling"][0]) / 1000
TCQ_MAX = max(clock_to_q["rising"][2], clock_to_q["falling"][2]) / 1000
lsr_timing = [e for e in slice_timing if e["type"] == "SetupHold" and e["pin"] == "LSR"][0]
LSR_SETUP = lsr_timing["setup"][2] / 1000
LSR_HOLD = lsr_timing["hold"][2] / 1000
# FLOW_CORE_PERIOD_NS overrides the period only for the check's own test
RELEASE_PERIOD_NS = {"clk_core": float(os.environ.get("FLOW_CORE_PERIOD_NS", 1000 / 75))}

net_delays = {}


def delay_to(net, cell_name, port):
    # nextpnr's user lists take a plain loop only
    if net.name not in net_delays:
        delays = {}
        for user in net.users:
            delays[(user.cell.name, user.port)] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        net_delays[net.name] = delays
    return net_delays[net.name][(cell_name, port)]


def insertion(cell_name, net):
    """Routed delay to a flop's clock pin, back through the DCCA."""
    total = delay_to(net, cell_name, "CLK")
    driver = net.driver.cell
    if driver is not None and driver.type == "DCCA":
        total += delay_to(driver.ports["CLKI"].net, driver.name, "CLKI")
    return total


def release(cell, net):
    """Worst setup and hold slack of the reset's release at its LSR loads."""
    feed = cell.ports["CLKI"].net
    bridge = feed.driver.cell
    if bridge is None or bridge.type != "TRELLIS_FF":
        raise ValueError(f"{net.name} is not driven from a flop")
    clock = bridge.ports["CLK"].net
    period = [p for key, p in RELEASE_PERIOD_NS.items() if key in clock.name]
    if len(period) != 1:
        raise ValueError(f"{net.name}: no release period for clock {clock.name}")
    launch = insertion(bridge.name, clock) + delay_to(feed, cell.name, "CLKI")
    setup = hold = None
    for user in net.users:
        if user.port != "LSR":
            continue
        if user.cell.ports["CLK"].net.name != clock.name:
            raise ValueError(f"{user.cell.name} is not clocked by {clock.name}")
        capture = insertion(user.cell.name, clock)
        arrival = launch + delay_to(net, user.cell.name, "LSR")
        slack = period[0] + capture - LSR_SETUP - (arrival + TCQ_MAX)
        if setup is None or slack < setup[0]:
            setup = (slack, user.cell.name)
        slack = arrival + TCQ_MIN - capture - LSR_HOLD
        if hold is None or slack < hold[0]:
            hold = (slack, user.cell.name)
    return period[0], setup, hold


rows = []
for name, cell in sorted(ctx.cells, key=lambda item: item[0]):
    if cell.type != "DCCA":
        continue
    net = cell.ports["CLKO"].net
    if net is None:
        rows.append((name, "-", 0, 0, "FAIL, drives no net"))
        continue

    # Networks this clock drives out of the centre mux, per quadrant
    centre = {}
    for wire, _ in net.wires:
        match = CENTRE.match(str(wire))
        if match:
            centre.setdefault(int(match.group(2)), set()).add(match.group(1))
    whole = sorted(n for n, quadrants in centre.items() if len(quadrants) == len(QUADRANTS))

    loads = 0
    reached = 0
    resets = 0
    for user in net.users:
        loads += 1
        resets += user.port == "LSR"
        if network_of_load(net, user) in whole:
            reached += 1

    network = ",".join(str(n) for n in whole) or "-"
    if len(whole) != 1:
        reached = 0
        verdict = f"FAIL, {loads} of {loads} pins not reached, {len(whole)} networks in all quadrants"
    elif reached != loads:
        verdict = f"FAIL, {loads - reached} of {loads} pins not reached"
    else:
        verdict = "PASS"
    if verdict == "PASS" and resets:
        period, setup, hold = release(cell, net)
        passed = setup[0] > 0 and hold[0] >= 0
        verdict = (f"{'PASS' if passed else 'FAIL'}, release at {period:.3f} ns setup slack {setup[0]:.3f} ns "
                   f"({setup[1]}), hold slack {hold[0]:.3f} ns ({hold[1]})")
    rows.append((net.name, network, loads, reached, verdict))

networks = [row[1] for row in rows]
shared = sorted({n for n in networks if networks.count(n) > 1 and n != "-"})
failed = not rows or shared or any(not row[4].startswith("PASS") for row in rows)
with open(os.path.join(out, "globals.txt"), "w") as report:
    report.write("net  network  loads  reached  result\n")
    for net_name, network, loads, reached, verdict in rows:
        report.write(f"{net_name}  {network}  {loads}  {reached}  {verdict}\n")
    for network in shared:
        report.write(f"problem: network {network} carries more than one clock\n")
    report.write(f"globals: {len(rows)} clocks, {'FAIL' if failed else 'PASS'}\n")
