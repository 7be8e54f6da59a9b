# Run by nextpnr-ecp5 --pre-place: fixed sites for the time bus and the
# elastic buffer RAMs.
#
# Each link's clk_core copy of the time bus and the first flop of its
# synchronizer in line_rx go into two neighbouring columns of four logic
# tiles beside the link's receive pins, the same pattern for every link, so
# that the routed delay from copy to synchronizer is short and the same on
# every link. The group skew budget takes the spread of these delays between
# links (post_route.py).
#
# Any net, flip-flop or site that is not as expected stops the run. With
# FLOW_PRE_PLACE_REPORT set, the sites are listed in that file, and with
# FLOW_PRE_PLACE_STOP set as well, nextpnr stops there (the CI check).
import os
import re

LINKS = 8
TICK_BITS = 27
# Links 0 to 3 enter on the right edge and 4 to 7 on the left, rows 38 to 53
LINK_COLUMN = [108, 112, 116, 120, 4, 8, 12, 16]
FIRST_ROW = 40
ROWS = 4
SLOTS = [f"SLICE{s}.FF{f}" for s in "ABCD" for f in (0, 1)]
COPY_NET = re.compile(r"link\[(\d)\]\.time_gray_copy\[(\d+)\]$")


class PrePlaceError(Exception):
    pass


copies = {}
for name, net in ctx.nets:
    match = COPY_NET.match(name)
    if match is None:
        continue
    link, bit = int(match.group(1)), int(match.group(2))
    driver = net.driver.cell
    if driver is None or driver.type != "TRELLIS_FF":
        raise PrePlaceError(f"{name} is not driven by a flip-flop")
    # nextpnr's containers are walked with a plain loop
    sinks = []
    for user in net.users:
        if user.cell.type == "TRELLIS_FF" and user.cell.name.startswith(f"link[{link}].line_rx."):
            sinks.append(user.cell)
    if len(sinks) != 1:
        raise PrePlaceError(f"{name} reaches {len(sinks)} synchronizer flip-flops, not 1")
    copies[(link, bit)] = (driver, sinks[0])

missing = [(link, bit) for link in range(LINKS) for bit in range(TICK_BITS) if (link, bit) not in copies]
if missing or len(copies) != LINKS * TICK_BITS:
    raise PrePlaceError(f"time bus copies not found as expected: {len(copies)} found, missing {missing[:4]}")


def site(column, bit):
    row = FIRST_ROW + bit // len(SLOTS)
    if bit // len(SLOTS) >= ROWS:
        raise PrePlaceError(f"bit {bit} does not fit in {ROWS} rows")
    return f"X{column}/Y{row}/{SLOTS[bit % len(SLOTS)]}"


placed = 0
for (link, bit), (copy, sync) in sorted(copies.items()):
    column = LINK_COLUMN[link]
    for cell, bel in ((copy, site(column, bit)), (sync, site(column + 1, bit))):
        if ctx.getBelType(bel) != "TRELLIS_FF":
            raise PrePlaceError(f"{bel} is not a flip-flop site")
        if not ctx.checkBelAvail(bel):
            raise PrePlaceError(f"{bel} is taken")
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if not ctx.isBelLocationValid(bel, False):
            raise PrePlaceError(f"{cell.name} is not legal at {bel}")
        placed += 1

# Elastic buffer RAMs
# Each link's eight buffer RAMs take eight neighbouring sites of a block RAM
# row between its output pin on the left edge and the deframer at about
# X93: links 0 to 3 (pins on rows 56 to 77) in row 70 and links 4 to 7
# (rows 80 to 89) in row 82, four links side by side from X22 to X93. The
# eight sites nearest the left edge stay free for line_tx and the read
# stages, and those right of X93 for the lane FIFOs. The static placer
# legalises block RAMs only once their overlap is under 15 %, which the 1.4
# netlist reached at iteration 580 and a netlist with the buffer's output
# register in the RAM never did, so the buffer RAMs are not left to it.
BUFFER_ROWS = [70, 70, 70, 70, 82, 82, 82, 82]
BUFFER_FIRST_SITE = 8
BUFFER_NAME = re.compile(r"link\[(\d)\]\.client_demapper\.gen_block\[(\d)\]\.buffer$")

ram_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        column, row = (int(part[1:]) for part in str(bel).split("/")[:2])
        ram_sites.setdefault(row, []).append((column, str(bel)))

# The time bus miniature of make time-bus-sites-check has no buffer
expected_buffers = 0 if os.environ.get("FLOW_PRE_PLACE_NO_BUFFERS") == "1" else LINKS * 8
buffers = {}
for name, cell in ctx.cells:
    match = BUFFER_NAME.match(name)
    if match is not None:
        if cell.type != "DP16KD":
            raise PrePlaceError(f"{name} is a {cell.type}, not a DP16KD")
        buffers[(int(match.group(1)), int(match.group(2)))] = cell
if len(buffers) != expected_buffers:
    raise PrePlaceError(f"{len(buffers)} elastic buffer RAMs found, {expected_buffers} expected")

buffer_sites = []
for (link, block), cell in sorted(buffers.items()):
    row = BUFFER_ROWS[link]
    index = BUFFER_FIRST_SITE + BUFFER_ROWS[:link].count(row) * 8 + block
    bel = sorted(ram_sites[row], key=lambda site: site[0])[index][1]
    if not ctx.checkBelAvail(bel):
        raise PrePlaceError(f"{bel} is taken")
    ctx.bindBel(bel, cell, STRENGTH_USER)
    if not ctx.isBelLocationValid(bel, False):
        raise PrePlaceError(f"{cell.name} is not legal at {bel}")
    buffer_sites.append((link, block, bel))

summary = f"pre_place: {placed} time bus flip-flops fixed for {LINKS} links, {len(buffer_sites)} buffer RAMs"
print(summary)
if os.environ.get("FLOW_PRE_PLACE_REPORT"):
    with open(os.environ["FLOW_PRE_PLACE_REPORT"], "w") as report:
        report.write("link  bit  copy_site  synchronizer_site\n")
        for (link, bit), (copy, sync) in sorted(copies.items()):
            report.write(f"{link}  {bit}  {copy.bel}  {sync.bel}\n")
        report.write("link  block  buffer_ram_site\n")
        for link, block, bel in buffer_sites:
            report.write(f"{link}  {block}  {bel}\n")
        report.write(summary + "\n")
    if os.environ.get("FLOW_PRE_PLACE_STOP"):
        os._exit(0)
