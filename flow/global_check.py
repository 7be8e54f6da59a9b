# Run by flow/post_route.py: every load of every primary clock must be reached
# by its own network. Writes globals.txt into FLOW_POST_ROUTE_DIR.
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
    for user in net.users:
        loads += 1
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
    rows.append((net.name, network, loads, reached, verdict))

networks = [row[1] for row in rows]
shared = sorted({n for n in networks if networks.count(n) > 1 and n != "-"})
failed = not rows or shared or any(row[4] != "PASS" for row in rows)
with open(os.path.join(out, "globals.txt"), "w") as report:
    report.write("net  network  loads  reached  result\n")
    for net_name, network, loads, reached, verdict in rows:
        report.write(f"{net_name}  {network}  {loads}  {reached}  {verdict}\n")
    for network in shared:
        report.write(f"problem: network {network} carries more than one clock\n")
    report.write(f"globals: {len(rows)} clocks, {'FAIL' if failed else 'PASS'}\n")
