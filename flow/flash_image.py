#!/usr/bin/env python3
"""Flash image of the card: golden and update bitstreams, boot pointer and golden jump."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import zlib

FLASH_BYTES = 16 * 1024 * 1024
SECTOR_BYTES = 0x10000
PAGE_BYTES = 256
JUMP_TABLE = FLASH_BYTES - PAGE_BYTES

# Master SPI settings for the board's flash
SPI_MODE = "dual-spi"
SPI_FREQ = "38.8"
CONTROL0_MULTIBOOT = 0x0010_0000


class LayoutError(Exception):
    pass


def sv_parameter(path, name):
    text = open(path).read()
    match = re.search(r"parameter\s+logic\s*\[[^]]*\]\s*" + name + r"\s*=\s*\d+'h([0-9A-Fa-f_]+)", text)
    if not match:
        raise LayoutError(f"{path}: parameter {name} not found")
    return int(match.group(1).replace("_", ""), 16)


def read_layout(engine, host_regs):
    layout = {name: sv_parameter(engine, name)
              for name in ("GOLDEN_BASE", "GOLDEN_SIZE", "UPDATE_BASE", "UPDATE_SIZE")}
    layout["VERSION"] = sv_parameter(host_regs, "VERSION")
    golden = (layout["GOLDEN_BASE"], layout["GOLDEN_BASE"] + layout["GOLDEN_SIZE"])
    update = (layout["UPDATE_BASE"], layout["UPDATE_BASE"] + layout["UPDATE_SIZE"])
    if golden[0] < SECTOR_BYTES or golden[1] > update[0] or update[1] > FLASH_BYTES - SECTOR_BYTES:
        raise LayoutError("slots overlap sector 0, each other or the golden jump sector: "
                          f"golden 0x{golden[0]:06X}-0x{golden[1] - 1:06X}, update 0x{update[0]:06X}-0x{update[1] - 1:06X}")
    if layout["UPDATE_BASE"] % SECTOR_BYTES or layout["GOLDEN_BASE"] % SECTOR_BYTES:
        raise LayoutError("a slot does not start on a 64 KB sector, which the boot address needs")
    return layout


def jump_page(target):
    """The jump that the Trellis tools write: preamble, control register 0 cleared,
    then JUMP (0x7E) carrying the SPI read opcode and the 24-bit address."""
    jump = bytes([0xFF] * 16 + [0xFF, 0xFF, 0xBD, 0xB3] + [0xFF] * 4
                 + [0x22, 0, 0, 0, 0, 0, 0, 0]
                 + [0x7E, 0, 0, 0, 0x03, (target >> 16) & 0xFF, (target >> 8) & 0xFF, target & 0xFF])
    return jump + bytes([0xFF] * (PAGE_BYTES - len(jump)))


def jump_target(page):
    """Address named by a jump page, or None if the page is not one."""
    target = int.from_bytes(page[37:40], "big")
    return target if bytes(page[:PAGE_BYTES]) == jump_page(target) else None


def run(command):
    print("+ " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        raise LayoutError(f"{command[0]} exited with {result.returncode}")
    return result.stdout


# ecppack takes the usercode in decimal only
def pack(ecppack, config, bit, layout, golden, compress):
    command = [ecppack, "--usercode", str(layout["VERSION"]), "--spimode", SPI_MODE, "--freq", SPI_FREQ]
    if compress:
        command.append("--compress")
    if golden:
        command += ["--bootaddr", f"0x{layout['UPDATE_BASE']:06X}"]
    run(command + ["--input", config, "--bit", bit])
    return open(bit, "rb").read()


def lay_out(golden, update, layout):
    for name, data, size in (("golden", golden, layout["GOLDEN_SIZE"]), ("update", update, layout["UPDATE_SIZE"])):
        if len(data) > size:
            raise LayoutError(f"{name} bitstream of {len(data):,} bytes does not fit its slot of {size:,} bytes")
    image = bytearray([0xFF] * FLASH_BYTES)
    image[0:PAGE_BYTES] = jump_page(layout["GOLDEN_BASE"])
    image[layout["GOLDEN_BASE"]:layout["GOLDEN_BASE"] + len(golden)] = golden
    image[layout["UPDATE_BASE"]:layout["UPDATE_BASE"] + len(update)] = update
    image[JUMP_TABLE:] = jump_page(layout["GOLDEN_BASE"])
    return image


def unpack_header(ecpunpack, bit):
    """Control register 0, SPI mode, usercode and boot address as ecpunpack reads them."""
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "slot.bit")
        open(path, "wb").write(bit)
        log = run([ecpunpack, path, os.path.join(work, "slot.config")])
        config = open(os.path.join(work, "slot.config")).read()
    fields = {
        "control0": re.search(r"set control reg 0 to 0x([0-9a-fA-F]+)", log),
        "usercode": re.search(r"set USERCODE to 0x([0-9a-fA-F]+)", log),
        "spi_mode": re.search(r"SPI Mode (\S+)", log),
        "done": re.search(r"program DONE", log),
    }
    if not fields["control0"] or not fields["usercode"] or not fields["done"]:
        raise LayoutError("ecpunpack did not read the slot's bitstream to its end")
    boot = re.search(r"^\.tile \S+:EFB1_PICB1\n(?:.*\n)*?word: BOOTADDR ([01]+)", config, re.MULTILINE)
    return {
        "control0": int(fields["control0"].group(1), 16),
        "usercode": int(fields["usercode"].group(1), 16),
        "spi_mode": fields["spi_mode"].group(1) if fields["spi_mode"] else "single",
        "boot_address": int(boot.group(1), 2) << 16 if boot else 0,
    }


def slot_content(image, base, size):
    """A slot's bitstream, up to its last byte that is not 0xFF."""
    data = bytes(image[base:base + size]).rstrip(b"\xff")
    if not data.startswith(b"\xff\x00") or b"\xff\xff\xbd\xb3" not in data[:PAGE_BYTES]:
        raise LayoutError(f"no bitstream preamble at 0x{base:06X}")
    # the bitstream ends with ISC_PROGRAM_DONE and its dummy bytes
    return data + b"\xff" * 4


def check_image(image, layout, ecpunpack):
    """Every region of the image against the layout, and each slot's header."""
    failures = []
    if len(image) != FLASH_BYTES:
        failures.append(f"image is {len(image):,} bytes, the flash {FLASH_BYTES:,}")
        return failures, {}

    for name, where in (("boot pointer", 0), ("golden jump", JUMP_TABLE)):
        target = jump_target(image[where:where + PAGE_BYTES])
        if target != layout["GOLDEN_BASE"]:
            named = "none" if target is None else f"0x{target:06X}"
            failures.append(f"{name} at 0x{where:06X} does not jump to the golden slot (target {named})")

    slots = {}
    for name, base, size, boot_address in (
            ("golden", layout["GOLDEN_BASE"], layout["GOLDEN_SIZE"], layout["UPDATE_BASE"]),
            ("update", layout["UPDATE_BASE"], layout["UPDATE_SIZE"], 0)):
        try:
            data = slot_content(image, base, size)
        except LayoutError as error:
            failures.append(str(error))
            continue
        header = unpack_header(ecpunpack, data)
        multiboot = bool(header["control0"] & CONTROL0_MULTIBOOT)
        if header["usercode"] != layout["VERSION"]:
            failures.append(f"{name}: usercode 0x{header['usercode']:08X}, VERSION 0x{layout['VERSION']:08X}")
        if header["spi_mode"] != SPI_MODE:
            failures.append(f"{name}: SPI mode {header['spi_mode']}, expected {SPI_MODE}")
        if multiboot != (boot_address != 0) or header["boot_address"] != boot_address:
            failures.append(f"{name}: control register 0 0x{header['control0']:08X}, boot address "
                            f"0x{header['boot_address']:06X}, expected 0x{boot_address:06X}")
        slots[name] = (base, data, header)

    # blank everywhere else
    used = [(0, PAGE_BYTES), (JUMP_TABLE, FLASH_BYTES)]
    used += [(base, base + len(data)) for base, data, _ in slots.values()]
    start = 0
    for first, end in sorted(used):
        if image[start:first].count(0xFF) != first - start:
            failures.append(f"bytes that are not 0xFF between 0x{start:06X} and 0x{first - 1:06X}")
        start = end
    return failures, slots


def write_listing(path, layout, slots, failures):
    lines = ["region        start     end       bytes       CRC-32      usercode    boot address"]
    lines.append(f"boot pointer  0x000000  0x0000FF  {PAGE_BYTES:>9,}   {zlib.crc32(jump_page(layout['GOLDEN_BASE'])):08X}"
                 f"    -           jump to 0x{layout['GOLDEN_BASE']:06X}")
    for name, (base, data, header) in slots.items():
        lines.append(f"{name:<12}  0x{base:06X}  0x{base + len(data) - 1:06X}  {len(data):>9,}   "
                     f"{zlib.crc32(data):08X}    {header['usercode']:08X}    0x{header['boot_address']:06X}")
    lines.append(f"golden jump   0x{JUMP_TABLE:06X}  0xFFFFFF  {PAGE_BYTES:>9,}   "
                 f"{zlib.crc32(jump_page(layout['GOLDEN_BASE'])):08X}    -           jump to 0x{layout['GOLDEN_BASE']:06X}")
    for name, key in (("golden", "GOLDEN_SIZE"), ("update", "UPDATE_SIZE")):
        if name in slots:
            used = len(slots[name][1])
            lines.append(f"{name} slot: {used:,} of {layout[key]:,} bytes, {layout[key] - used:,} spare")
    lines += [f"FAIL {failure}" for failure in failures] or ["image matches the layout"]
    text = "\n".join(lines) + "\n"
    open(path, "w").write(text)
    sys.stdout.write(text)


def build(args, layout):
    os.makedirs(args.out, exist_ok=True)
    golden = pack(args.ecppack, args.config, os.path.join(args.out, "golden.bit"), layout, True, not args.uncompressed)
    update = pack(args.ecppack, args.config, os.path.join(args.out, "update.bit"), layout, False, not args.uncompressed)
    image = lay_out(golden, update, layout)

    # the pages WRITE_BOOT_POINTER programs, to compare with a read of sector 0
    for name, target in (("golden", layout["GOLDEN_BASE"]), ("update", layout["UPDATE_BASE"])):
        open(os.path.join(args.out, f"boot_pointer_{name}.bin"), "wb").write(jump_page(target))

    failures, slots = check_image(image, layout, args.ecpunpack)
    for name, data in (("golden", golden), ("update", update)):
        if name in slots and slots[name][1] != data:
            failures.append(f"{name}: the slot read back as {len(slots[name][1]):,} bytes, the bitstream has {len(data):,}")
    write_listing(os.path.join(args.out, "layout.txt"), layout, slots, failures)
    if failures:
        return 1
    flash = os.path.join(args.out, "flash.bin")
    open(flash + ".partial", "wb").write(image)
    os.replace(flash + ".partial", flash)
    return 0


def worst_case(args, layout):
    """A configuration with every block RAM initialized, packed uncompressed."""
    log = open(args.pnr_log).read()
    match = re.search(r"DP16KD:\s+\d+/\s*(\d+)", log)
    if not match:
        raise LayoutError(f"{args.pnr_log}: no DP16KD count")
    block_rams = int(match.group(1))
    config = open(args.config).read()
    if ".bram_init" in config:
        raise LayoutError(f"{args.config} already initializes block RAM")
    words = "\n".join(" ".join(["1ff"] * 8) for _ in range(256))
    config += "".join(f"\n.bram_init {index}\n{words}\n" for index in range(block_rams))
    os.makedirs(args.out, exist_ok=True)
    worst = os.path.join(args.out, "worst.config")
    open(worst, "w").write(config)
    print(f"{block_rams} block RAMs initialized")
    args.config = worst
    args.uncompressed = True
    return build(args, layout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["build", "worst-case", "jump-page"])
    parser.add_argument("--config", help="routed textual configuration")
    parser.add_argument("--pnr-log", help="nextpnr log that gives the device's block RAM count")
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", default="rtl/units/image_ctrl.sv")
    parser.add_argument("--host-regs", default="rtl/units/host_regs.sv")
    parser.add_argument("--ecppack", default="ecppack")
    parser.add_argument("--ecpunpack", default="ecpunpack")
    parser.add_argument("--uncompressed", action="store_true")
    parser.add_argument("--target", type=lambda text: int(text, 0), help="jump page target")
    args = parser.parse_args()

    try:
        layout = read_layout(args.engine, args.host_regs)
        if args.mode == "jump-page":
            open(args.out, "wb").write(jump_page(args.target if args.target is not None else layout["GOLDEN_BASE"]))
            return 0
        return build(args, layout) if args.mode == "build" else worst_case(args, layout)
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
