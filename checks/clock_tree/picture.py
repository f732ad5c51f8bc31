import struct
import zlib

import klayout.db as db
import numpy as np

# viridis at eight points, early to late
SCALE = np.array([(68, 1, 84), (70, 50, 127), (54, 92, 141), (39, 127, 142), (31, 161, 135), (74, 194, 109),
                  (159, 218, 58), (253, 231, 37)], dtype=float)

BLACK = (0, 0, 0)
GREY = (150, 150, 150)
LIGHT = (225, 225, 225)
RED = (210, 30, 30)


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = int(np.floor(position))
    high = min(low + 1, len(SCALE) - 1)
    weight = position - low
    return tuple(int(round(value)) for value in SCALE[low] * (1 - weight) + SCALE[high] * weight)


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.image = np.full((height, width, 3), 255, dtype=np.uint8)
        self.font = db.TextGenerator.default_generator()

    def blend(self, rows, columns, alpha, rgb):
        height, width, _ = self.image.shape
        top, left = rows.start, columns.start
        rows = slice(max(rows.start, 0), min(rows.stop, height))
        columns = slice(max(columns.start, 0), min(columns.stop, width))
        if rows.start >= rows.stop or columns.start >= columns.stop:
            return
        alpha = alpha[rows.start - top:rows.stop - top, columns.start - left:columns.stop - left, None]
        region = self.image[rows, columns].astype(float)
        self.image[rows, columns] = (region * (1 - alpha) + np.array(rgb, dtype=float) * alpha).astype(np.uint8)

    def box(self, left, top, right, bottom, rgb, fill=False):
        left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
        if fill:
            self.image[max(top, 0):bottom + 1, max(left, 0):right + 1] = rgb
            return
        self.image[max(top, 0):bottom + 1, max(left, 0)] = rgb
        self.image[max(top, 0):bottom + 1, right] = rgb
        self.image[max(top, 0), max(left, 0):right + 1] = rgb
        self.image[bottom, max(left, 0):right + 1] = rgb

    def dot(self, x, y, radius, rgb):
        size = int(np.ceil(radius)) + 1
        offsets = np.arange(-size, size + 1)
        distance = np.hypot(*np.meshgrid(offsets + (round(x) - x), offsets + (round(y) - y)))
        alpha = np.clip(radius + 0.5 - distance, 0.0, 1.0)
        column, row = int(round(x)), int(round(y))
        self.blend(slice(row - size, row + size + 1), slice(column - size, column + size + 1), alpha, rgb)

    def marker(self, x, y, size, rgb):
        for offset in np.linspace(-size, size, int(4 * size) + 1):
            self.dot(x + offset, y, 1.0, rgb)
            self.dot(x, y + offset, 1.0, rgb)

    # The kit font is upper case only, drawn from klayout's text generator and rasterized at the pixel size.
    def text(self, x, y, string, height, rgb=BLACK, anchor="left"):
        glyphs = self.font.text(string, 0.001, 1.0)
        if glyphs.is_empty():
            return 0
        bounds = glyphs.bbox()
        pixel = max(int(round(700 / height)), 1)
        columns = bounds.width() // pixel + 2
        rows = int(height) + 2
        coverage = np.array(glyphs.rasterize(db.Point(bounds.left - pixel, -pixel), db.Vector(pixel, pixel),
                                             db.Vector(pixel, pixel), columns, rows), dtype=float)
        alpha = np.clip(coverage[::-1] / (pixel * pixel), 0.0, 1.0)
        left = int(round(x - (columns if anchor == "right" else columns // 2 if anchor == "centre" else 0)))
        top = int(round(y - rows / 2))
        self.blend(slice(top, top + rows), slice(left, left + columns), alpha, rgb)
        return columns

    def save(self, path):
        write_png(path, self.image)


def draw(path, title, die, slices, macros, clock_pin, registers, scale_low, scale_high, mean,
         width=1400, height=700):
    margin, bar_width, legend_width = 30, 24, 150
    pixels_per_um = min((width - 2 * margin - legend_width) / die[0], (height - 2 * margin - 30) / die[1])
    origin_x, origin_y = margin, margin + 30 + die[1] * pixels_per_um

    def at(x, y):
        return origin_x + x * pixels_per_um, origin_y - y * pixels_per_um

    canvas = Canvas(width, height)
    canvas.text(margin, margin, title, 14)

    left, top = at(0, die[1])
    right, bottom = at(die[0], 0)
    canvas.box(left, top, right, bottom, BLACK)
    for name, (x, y, w, h) in macros:
        left, top = at(x, y + h)
        right, bottom = at(x + w, y)
        canvas.box(left, top, right, bottom, LIGHT, fill=True)
        canvas.box(left, top, right, bottom, GREY)
    for name, (x, y, w, h), pin, label in slices:
        left, top = at(x, y + h)
        right, bottom = at(x + w, y)
        canvas.box(left, top, right, bottom, GREY)
        canvas.text((left + right) / 2, (top + bottom) / 2 - 10, name, 12, GREY, "centre")
        canvas.text((left + right) / 2, (top + bottom) / 2 + 10, label, 12, GREY, "centre")
        canvas.marker(*at(*pin), 4, RED)

    span = max(scale_high - scale_low, 1e-9)
    for x, y, arrival in sorted(registers, key=lambda register: register[2]):
        canvas.dot(*at(x, y), 1.6, colour((arrival - scale_low) / span))

    pin_x, pin_y = at(*clock_pin)
    canvas.marker(pin_x, pin_y - 4, 6, RED)
    canvas.text(pin_x + 10, pin_y - 14, "CLK", 12, RED)

    bar_left = width - legend_width + 20
    bar_top, bar_bottom = margin + 60, height - margin - 20
    for row in range(bar_top, bar_bottom + 1):
        fraction = (bar_bottom - row) / (bar_bottom - bar_top)
        canvas.image[row, bar_left:bar_left + bar_width] = colour(fraction)
    canvas.box(bar_left, bar_top, bar_left + bar_width, bar_bottom, BLACK)
    canvas.text(bar_left - 4, bar_top - 30, "SS ARRIVAL", 12)
    step = 10.0 if span <= 120 else 20.0 if span <= 240 else 50.0
    tick = np.ceil(scale_low / step) * step
    while tick <= scale_high + 1e-9:
        row = bar_bottom - (tick - scale_low) / span * (bar_bottom - bar_top)
        canvas.image[int(round(row)), bar_left + bar_width:bar_left + bar_width + 5] = BLACK
        canvas.text(bar_left + bar_width + 8, row, f"{tick:.0f} PS", 11)
        tick += step
    row = bar_bottom - (mean - scale_low) / span * (bar_bottom - bar_top)
    canvas.image[int(round(row)), bar_left - 6:bar_left] = RED
    canvas.text(bar_left - 8, row, "MEAN", 10, RED, "right")
    canvas.save(path)
