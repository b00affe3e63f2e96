import collections
import re
import struct
import sys
import zlib

# Run as: openroad -python -exit scripts/congestion_picture.py DB CONGESTION_REPORT OUT.png
# Each 10 um bin is coloured by the unit with the most cell area in it, lighter where the cells
# cover less of the bin. Bins of a gcell that the report lists with overflow are drawn dark red.
# Global route writes at most 10,000 gcells of each direction into its report, so on a heavily
# congested placement the red is a sample.

BIN_UM = 10
UNIT_COLOURS = {
    "u_write_xbar": (230, 25, 75),
    "u_segmenter": (60, 180, 75),
    "u_buffer_manager": (255, 200, 25),
    "u_framer": (0, 130, 200),
    "u_lane_rx": (245, 130, 48),
    "u_apb_regs": (145, 30, 180),
    "u_read_xbar": (70, 200, 200),
}
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (90, 90, 90)
OVERFLOW_COLOUR = (120, 0, 0)
SKIPPED_PREFIXES = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")


def unit_of(name):
    top = name.split("/")[0]
    for unit in UNIT_COLOURS:
        if top.startswith(unit) and top[len(unit):].isdigit() or top == unit:
            return unit
    return None


def png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    import odb

    db_path, report_path, out_path = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = die.xMax() // (BIN_UM * micron) + 1
    rows = die.yMax() // (BIN_UM * micron) + 1

    # UNIT AREA PER BIN
    area = collections.defaultdict(collections.Counter)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst.getBBox())
            continue
        if master.getName().startswith(SKIPPED_PREFIXES):
            continue
        x, y = inst.getLocation()
        cell = master.getWidth() * master.getHeight() / micron / micron
        area[(x // (BIN_UM * micron), y // (BIN_UM * micron))][unit_of(inst.getName())] += cell

    pixels = bytearray(b"\xff" * (columns * rows * 3))

    def paint(column, row, colour):
        if 0 <= column < columns and 0 <= row < rows:
            index = ((rows - 1 - row) * columns + column) * 3
            pixels[index:index + 3] = bytes(colour)

    for (column, row), units in area.items():
        unit, _ = units.most_common(1)[0]
        colour = UNIT_COLOURS.get(unit, OTHER_COLOUR)
        cover = min(1.0, sum(units.values()) / (BIN_UM * BIN_UM))
        paint(column, row, [int(255 - (255 - c) * (0.25 + 0.75 * cover)) for c in colour])
    for box in macros:
        for column in range(box.xMin() // (BIN_UM * micron), box.xMax() // (BIN_UM * micron) + 1):
            for row in range(box.yMin() // (BIN_UM * micron), box.yMax() // (BIN_UM * micron) + 1):
                paint(column, row, MACRO_COLOUR)

    # OVERFLOW
    pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)")
    gcells = 0
    with open(report_path) as report:
        for line in report:
            match = pattern.search(line)
            if not match:
                continue
            gcells += 1
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            for column in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
                for row in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                    paint(column, row, OVERFLOW_COLOUR)
    if gcells == 0 and "-allow-empty" not in sys.argv:
        sys.exit(f"congestion_picture: no overflow gcell in {report_path}")
    png(out_path, columns, rows, pixels)
    print(f"congestion_picture: {gcells} overflow gcells drawn, {columns} x {rows} bins, {out_path}")


main()
