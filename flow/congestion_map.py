"""Map of routed track use of a DEF: the signal wire length on M2 to M7 in each tile over the track length that the
layers offer there, from the signal nets' routes (special nets, that is the supply grid, are left out). Writes a
table of the tiles and two pictures, the whole die and the strip along the west edge, with the SRAM outlines.

    congestion_map.py DEF SRAM_LEF OUT_PREFIX [TILE_UM [STRIP_UM]]

OUT_PREFIX.tsv holds x, y (lower left, um) and the use of each tile and layer; OUT_PREFIX.png the die, and
OUT_PREFIX_west.png the west strip, STRIP_UM wide (default 20), drawn larger. Colours run from white (no wire) over
yellow (50%) to red (80% and more) of the tracks.
"""
import re
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    srams = []
    for match in re.finditer(r"-\s+\S+\s+(fakeram\S*)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        srams.append((int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)))
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"{path}: no NETS section")
    return scale, die, srams, nets.group(1)


def segments(nets_text, scale):
    """Straight wire pieces of every routed signal net: (layer, x0, y0, x1, y1) in um."""
    pieces = []
    for statement in nets_text.split(";"):
        if "ROUTED" not in statement:
            continue
        body = statement[statement.index("ROUTED") + len("ROUTED"):]
        for part in re.split(r"\bNEW\b", body):
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            if not tokens:
                continue
            layer = tokens[0]
            index = 1
            previous = None
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT":
                    # a patch: RECT ( dx0 dy0 dx1 dy1 ), not a wire
                    index = tokens.index(")", index) + 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if len(values) < 2:
                        raise ValueError(f"short point in {part[:80]}")
                    x = previous[0] if values[0] == "*" and previous else int(values[0])
                    y = previous[1] if values[1] == "*" and previous else int(values[1])
                    if previous and layer in PITCH_UM and (x, y) != previous:
                        pieces.append((layer, previous[0] / scale, previous[1] / scale, x / scale, y / scale))
                    previous = (x, y)
                    continue
                # a via name, TAPER, STYLE and the like
                index += 1
    return pieces


def tile_use(pieces, die, tile, scale):
    """Wire length (um) on each layer in each tile, walked in database units so that every step moves on."""
    step = int(round(tile * scale))
    left, bottom = int(round(die[0] * scale)), int(round(die[1] * scale))
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    used = {layer: [[0.0] * columns for _ in range(rows)] for layer in PITCH_UM}
    for layer, x0, y0, x1, y1 in pieces:
        x0, y0, x1, y1 = (int(round(value * scale)) for value in (x0, y0, x1, y1))
        if x0 != x1 and y0 != y1:
            raise ValueError(f"diagonal wire on {layer}")
        horizontal = y0 == y1
        start, end = sorted((x0, x1) if horizontal else (y0, y1))
        origin = left if horizontal else bottom
        fixed_index = ((y0 - bottom) if horizontal else (x0 - left)) // step
        position = start
        while position < end:
            index = (position - origin) // step
            boundary = min(end, origin + (index + 1) * step)
            length = (boundary - position) / scale
            if horizontal:
                used[layer][min(max(fixed_index, 0), rows - 1)][min(max(index, 0), columns - 1)] += length
            else:
                used[layer][min(max(index, 0), rows - 1)][min(max(fixed_index, 0), columns - 1)] += length
            position = boundary
    # track length a layer offers in a tile: tile / pitch tracks of tile length each
    offered = {layer: tile * tile / pitch for layer, pitch in PITCH_UM.items()}
    return columns, rows, used, offered


def colour(share):
    if share <= 0:
        return (255, 255, 255)
    if share < 0.5:
        level = share / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = min(1.0, (share - 0.5) / 0.3)
    return (255, int(255 * (1 - level)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row][:width] for value in pixel) for row in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def picture(path, share, die, tile, srams, sram_size, x_limit, scale):
    columns = min(len(share[0]), int((x_limit - die[0]) / tile) + 1)
    rows = len(share)
    width, height = columns * scale, rows * scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = colour(share[row][column])
            for dy in range(scale):
                line = pixels[height - 1 - (row * scale + dy)]
                for dx in range(scale):
                    line[column * scale + dx] = value
    # SRAM outlines in brown
    for x, y, orient in srams:
        w, h = sram_size if orient in ("N", "S", "FN", "FS") else sram_size[::-1]
        left, right = int((x - die[0]) / tile * scale), int((x + w - die[0]) / tile * scale)
        bottom, top = int((y - die[1]) / tile * scale), int((y + h - die[1]) / tile * scale)
        for px in range(max(0, left), min(width, right + 1)):
            for py in (bottom, top):
                if 0 <= py < height:
                    pixels[height - 1 - py][px] = (128, 64, 16)
        for py in range(max(0, bottom), min(height, top + 1)):
            for px in (left, right):
                if 0 <= px < width:
                    pixels[height - 1 - py][px] = (128, 64, 16)
    write_png(path, pixels, width, height)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, sram_lef, prefix = sys.argv[1:4]
    tile = float(sys.argv[4]) if len(sys.argv) > 4 else 1.728
    strip = float(sys.argv[5]) if len(sys.argv) > 5 else 20.0
    scale, die, srams, nets = read_def(def_file)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(sram_lef).read())
    if not size:
        sys.exit(f"no SIZE in {sram_lef}")
    if not srams:
        sys.exit("no SRAM in the DEF")
    sram_size = (float(size.group(1)), float(size.group(2)))
    pieces = segments(nets, scale)
    if not pieces:
        sys.exit("no routed signal wire on M2 to M7")
    columns, rows, used, offered = tile_use(pieces, die, tile, scale)
    share = [[sum(used[layer][row][column] for layer in PITCH_UM) / sum(offered.values())
              for column in range(columns)] for row in range(rows)]
    with open(prefix + ".tsv", "w") as table:
        table.write("x_um\ty_um\tall\t" + "\t".join(PITCH_UM) + "\n")
        for row in range(rows):
            for column in range(columns):
                table.write(f"{die[0] + column * tile:.3f}\t{die[1] + row * tile:.3f}\t{share[row][column]:.3f}\t"
                            + "\t".join(f"{used[layer][row][column] / offered[layer]:.3f}" for layer in PITCH_UM)
                            + "\n")
    picture(prefix + ".png", share, die, tile, srams, sram_size, die[2], 5)
    picture(prefix + "_west.png", share, die, tile, srams, sram_size, die[0] + strip, 12)
    west = [share[row][column] for row in range(rows) for column in range(int(strip / tile))]
    rest = [share[row][column] for row in range(rows) for column in range(int(strip / tile), columns)]
    layer_west = {layer: sum(used[layer][row][column] for row in range(rows) for column in range(int(strip / tile)))
                  / (offered[layer] * rows * int(strip / tile)) for layer in PITCH_UM}
    print(f"{len(pieces)} wire pieces; {columns} x {rows} tiles of {tile} um")
    print(f"track use M2-M7: west {strip:.0f} um strip mean {sum(west) / len(west):.1%}, "
          f"tiles over 50% {sum(value > 0.5 for value in west)} of {len(west)}; "
          f"rest of the die mean {sum(rest) / len(rest):.1%}")
    print("west strip by layer: " + ", ".join(f"{layer} {share_:.1%}" for layer, share_ in layer_west.items()))


if __name__ == "__main__":
    main()
