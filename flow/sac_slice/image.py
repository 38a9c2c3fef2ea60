# ----------------------------------------------------------------------------
# image.py
# Placement and routing picture of the slice as PNG
# ----------------------------------------------------------------------------
# Run with: openroad -python -exit flow/sac_slice/image.py DB PNG
# The GUI's save_image fails in the headless session on this machine, so the
# picture is drawn here from the database.

import struct
import sys
import zlib

import odb

WIDTH = 900

COLOURS = {
    "macro": (70, 110, 180),
    "flop": (230, 140, 40),
    "gate": (200, 40, 160),
    "buffer": (60, 160, 90),
    "tap": (215, 215, 215),
    "logic": (150, 150, 150),
    "pin": (200, 30, 30),
    "clock": (20, 20, 20),
    "core": (245, 245, 245),
    "die": (255, 255, 255),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("FILLER"):
        return "fill"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("SDFH", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(WIDTH * height * 3)

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(WIDTH, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            start = (y * WIDTH + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    fill(die, COLOURS["die"])
    fill(block.getCoreArea(), COLOURS["core"])
    # small cells first, so that macros and gates stay visible on top
    order = ("tap", "logic", "buffer", "flop", "gate", "macro")
    instances = [inst for inst in block.getInsts() if kind(inst.getMaster()) != "fill"]
    instances.sort(key=lambda inst: order.index(kind(inst.getMaster())))
    for inst in instances:
        fill(inst.getBBox(), COLOURS[kind(inst.getMaster())])
    # clock wires of a routed database, over the cells
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    fill(shape.shape.getBox(), COLOURS["clock"])
    # signal pins only, drawn a few pixels deep so that the port edge shows
    depth = int(3 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + depth), COLOURS["pin"])
    write_png(sys.argv[2], pixels, WIDTH, height)


main()
