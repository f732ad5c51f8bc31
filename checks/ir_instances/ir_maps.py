import struct
import zlib

import numpy as np

# 3x5 glyphs, rows top to bottom, three bits a row
GLYPHS = {
    "0": (7, 5, 5, 5, 7), "1": (2, 6, 2, 2, 7), "2": (7, 1, 7, 4, 7), "3": (7, 1, 7, 1, 7),
    "4": (5, 5, 7, 1, 1), "5": (7, 4, 7, 1, 7), "6": (7, 4, 7, 5, 7), "7": (7, 1, 2, 2, 2),
    "8": (7, 5, 7, 5, 7), "9": (7, 5, 7, 1, 7), ".": (0, 0, 0, 0, 2), "-": (0, 0, 7, 0, 0),
    " ": (0, 0, 0, 0, 0), "%": (5, 1, 2, 4, 5), "/": (1, 1, 2, 4, 4), "_": (0, 0, 0, 0, 7),
    ",": (0, 0, 0, 2, 4), "(": (1, 2, 2, 2, 1), ")": (4, 2, 2, 2, 4), "=": (0, 7, 0, 7, 0),
    "A": (2, 5, 7, 5, 5), "B": (6, 5, 6, 5, 6), "C": (7, 4, 4, 4, 7), "D": (6, 5, 5, 5, 6),
    "E": (7, 4, 6, 4, 7), "F": (7, 4, 6, 4, 4), "G": (7, 4, 5, 5, 7), "H": (5, 5, 7, 5, 5),
    "I": (7, 2, 2, 2, 7), "J": (1, 1, 1, 5, 7), "K": (5, 5, 6, 5, 5), "L": (4, 4, 4, 4, 7),
    "M": (5, 7, 7, 5, 5), "N": (6, 5, 5, 5, 5), "O": (7, 5, 5, 5, 7), "P": (7, 5, 7, 4, 4),
    "Q": (7, 5, 5, 7, 1), "R": (6, 5, 6, 5, 5), "S": (7, 4, 7, 1, 7), "T": (7, 2, 2, 2, 2),
    "U": (5, 5, 5, 5, 7), "V": (5, 5, 5, 5, 2), "W": (5, 5, 7, 7, 5), "X": (5, 5, 2, 5, 5),
    "Y": (5, 5, 2, 2, 2), "Z": (7, 1, 2, 4, 7), "m": (0, 0, 7, 7, 5),
}

# viridis, sampled
COLOURS = np.array([
    (68, 1, 84), (72, 40, 120), (62, 74, 137), (49, 104, 142), (38, 130, 142),
    (31, 158, 137), (53, 183, 121), (109, 205, 89), (180, 222, 44), (253, 231, 37),
], dtype=float)

BACKGROUND = (40, 40, 40)
WHITE = (255, 255, 255)
GREY = (150, 150, 150)
RED = (230, 40, 40)

# drop levels in a map; fewer levels keep the PNG small
LEVELS = 64


def colour_scale(fraction):
    position = np.clip(np.round(fraction * (LEVELS - 1)) / (LEVELS - 1), 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(np.uint8)


def text(image, x, y, string, colour, scale=2):
    for character in string:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        for row, bits in enumerate(rows):
            for column in range(3):
                if bits >> (2 - column) & 1:
                    top = y + row * scale
                    left = x + column * scale
                    if 0 <= top and 0 <= left:
                        image[top:top + scale, left:left + scale] = colour
        x += 4 * scale


def rectangle(image, left, top, right, bottom, colour, thickness=1):
    height, width = image.shape[:2]
    left, right = sorted((int(round(left)), int(round(right))))
    top, bottom = sorted((int(round(top)), int(round(bottom))))
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left > right or top > bottom:
        return
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    pixels = image.reshape(height, width * 3).astype(np.int16)

    # filter 1 (sub): each byte less the one three to its left
    filtered = np.empty_like(pixels)
    filtered[:, :3] = pixels[:, :3]
    filtered[:, 3:] = pixels[:, 3:] - pixels[:, :-3]
    rows = np.concatenate([np.ones((height, 1), dtype=np.uint8), (filtered % 256).astype(np.uint8)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, pixels_per_um, title, margin=8, header=24, footer=40):
        self.left, self.bottom, self.right, self.top = die
        self.scale = pixels_per_um
        self.margin = margin
        self.header = header
        self.width = int(np.ceil((self.right - self.left) * pixels_per_um))
        self.height = int(np.ceil((self.top - self.bottom) * pixels_per_um))
        self.image = np.zeros((header + self.height + footer, self.width + 2 * margin, 3), dtype=np.uint8)
        self.image[header:header + self.height, margin:margin + self.width] = BACKGROUND
        text(self.image, margin, 6, title, WHITE)

    def column(self, x):
        return self.margin + (np.asarray(x) - self.left) * self.scale

    def row(self, y):
        return self.header + (self.top - np.asarray(y)) * self.scale

    def drops(self, x, y, drop_mv, full_scale, fill=2):
        columns = np.clip(np.floor((np.asarray(x) - self.left) * self.scale).astype(int), 0, self.width - 1)
        rows = np.clip(np.floor((self.top - np.asarray(y)) * self.scale).astype(int), 0, self.height - 1)
        grid = np.full((self.height, self.width), -1.0)
        np.maximum.at(grid, (rows, columns), drop_mv)

        # close the gaps between cell rows
        for _ in range(fill):
            empty = grid < 0
            if not empty.any():
                break
            grown = grid.copy()
            grown[1:, :] = np.maximum(grown[1:, :], grid[:-1, :])
            grown[:-1, :] = np.maximum(grown[:-1, :], grid[1:, :])
            grown[:, 1:] = np.maximum(grown[:, 1:], grid[:, :-1])
            grown[:, :-1] = np.maximum(grown[:, :-1], grid[:, 1:])
            grid = np.where(empty, grown, grid)

        area = self.image[self.header:self.header + self.height, self.margin:self.margin + self.width]
        filled = grid >= 0
        area[filled] = colour_scale(grid[filled] / full_scale)

    def box(self, left, bottom, right, top, colour, thickness=1, fill=None):
        if fill is not None:
            rows = slice(int(round(self.row(top))), int(round(self.row(bottom))))
            columns = slice(int(round(self.column(left))), int(round(self.column(right))))
            self.image[rows, columns] = fill
        rectangle(self.image, self.column(left), self.row(top), self.column(right), self.row(bottom),
                  colour, thickness)

    def mark(self, x, y, colour, size=4):
        column, row = int(round(self.column(x))), int(round(self.row(y)))
        self.image[max(row - size, 0):row + size + 1, max(column - 1, 0):column + 2] = colour
        self.image[max(row - 1, 0):row + 2, max(column - size, 0):column + size + 1] = colour

    def label(self, x, y, string, colour=WHITE):
        text(self.image, int(round(self.column(x))), int(round(self.row(y))), string, colour)

    def legend(self, full_scale):
        bottom = self.header + self.height
        width = min(256, self.width - 120)
        bar = colour_scale(np.linspace(0.0, 1.0, width))
        self.image[bottom + 8:bottom + 20, self.margin:self.margin + width] = bar[None, :, :]
        text(self.image, self.margin, bottom + 26, "0", WHITE)
        value = f"{full_scale:.2f} mV"
        text(self.image, self.margin + width - 8 * len(value), bottom + 26, value, WHITE)

    def save(self, path):
        write_png(path, self.image)


def level_map(path, level, net, die, units, macros, pads=(), pad=0.0):
    nodes = level.nets[net]["nodes"]
    cells = ~np.isin(nodes["instance"], [macro["name"] for macro in macros])
    full_scale = max(float(nodes["drop_mv"].max()), 1e-3)
    pixels_per_um = 4.0 if die[2] - die[0] < 150 else 2.5
    canvas = Canvas(die, pixels_per_um, f"{level.name.upper()} {net} AT PEAK")
    canvas.drops(nodes["x"][cells], nodes["y"][cells], nodes["drop_mv"][cells], full_scale)

    # a macro is one node in the solution, its supply pins tied together
    for macro in macros:
        left, bottom, right, top = macro["box"]
        drop, *_ = level.worst(net, nodes["instance"] == macro["name"])
        canvas.box(left, bottom, right, top, WHITE, 1, fill=colour_scale(np.array(drop / full_scale)))
        value = f"{drop:.2f}"
        if (right - left) * pixels_per_um >= 8 * len(macro["name"]) + 4:
            canvas.label(left + 6 / pixels_per_um, top - 6 / pixels_per_um, macro["name"].upper())
            value += " mV"
        if (right - left) * pixels_per_um >= 8 * len(value) + 4:
            canvas.label(left + 6 / pixels_per_um, top - 20 / pixels_per_um, value)

    if pads:
        half = pad / 2
        for pad_net, x, y in pads:
            if pad_net == net:
                canvas.box(x - half, y - half, x + half, y + half, WHITE, 2)
            else:
                canvas.box(x - half, y - half, x + half, y + half, GREY, 1)
    else:
        for _, *box in level.nets[net]["sources"]:
            canvas.mark((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units, WHITE, size=1)

    drop, where, x, y = level.worst(net)
    canvas.mark(x, y, RED, size=5)
    canvas.legend(full_scale)
    canvas.save(path)


def flat_map(path, net, nodes, die, macros, rows, pads, pad):
    full_scale = max(float(nodes["drop_mv"].max()), 1e-3)
    canvas = Canvas(die, 2.5, f"FLAT {net} AT PEAK")
    canvas.drops(nodes["x"], nodes["y"], nodes["drop_mv"], full_scale)

    # the slices are drawn by their cells; the top's SRAMs are one node each
    for macro in macros:
        left, bottom, right, top = macro["box"]
        inside = nodes["instance"] == macro["name"]
        fill = colour_scale(np.array(nodes["drop_mv"][inside].max() / full_scale)) if inside.any() else None
        canvas.box(left, bottom, right, top, WHITE, 1, fill=fill)

    half = pad / 2
    for pad_net, x, y in pads:
        if pad_net == net:
            canvas.box(x - half, y - half, x + half, y + half, WHITE, 2)
        else:
            canvas.box(x - half, y - half, x + half, y + half, GREY, 1)

    for row in rows:
        if row["net"] != net:
            continue
        x, y = row["flat_xy"]
        canvas.mark(x, y, RED, size=3)
        macro = next((macro for macro in macros if macro["name"] == row["instance"]), None)
        if macro:
            left, _, _, top = macro["box"]
            canvas.label(left + 2.4, top - 2.4, row["instance"].upper())
            canvas.label(left + 2.4, top - 8.0, f"{row['flat_mv']:.2f} mV")

    worst = int(np.argmax(nodes["drop_mv"]))
    canvas.mark(nodes["x"][worst], nodes["y"][worst], RED, size=6)
    canvas.legend(full_scale)
    canvas.save(path)
