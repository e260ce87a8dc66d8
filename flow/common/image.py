"""Picture of a placed block from its outlines."""

import struct
import sys
import zlib

import numpy

PALETTE = [0xE6194B, 0x3CB44B, 0xFFE119, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0, 0xF032E6,
           0xBCF60C, 0xFABEBE, 0x008080, 0xE6BEFF, 0x9A6324, 0xFFFAC8, 0x800000, 0xAAFFC3]
FIXED = {"keepout": 0x501010, "top": 0x707070, "macro": 0x2040A0, "pin": 0xFFFFFF}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        target.write(chunk(b"IEND", b""))


def main():
    boxes, picture = sys.argv[1], sys.argv[2]
    height = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    print(f"Image: reading {boxes}")
    shapes = []
    with open(boxes) as source:
        for line in source:
            kind, *numbers = line.split()
            shapes.append((kind, [int(value) for value in numbers]))

    # scale the die to the picture
    die = next(numbers for kind, numbers in shapes if kind == "die")
    scale = height / (die[3] - die[1])
    width = max(200, int((die[2] - die[0]) * scale))
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def fill(numbers, colour, outline=False):
        x0 = int((numbers[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((numbers[2] - die[0]) * scale))
        y0 = height - max(1, int((numbers[3] - die[1]) * scale))
        y1 = height - int((numbers[1] - die[1]) * scale)
        y0, y1 = max(0, min(y0, y1 - 1)), max(1, y1)
        rgb = [(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]
        if outline:
            pixels[y0:y1, [x0, min(x1, width) - 1]] = rgb
            pixels[[y0, min(y1, height) - 1], x0:x1] = rgb
        else:
            pixels[y0:y1, x0:x1] = rgb

    # keep-outs, cells by group, macros, pins, then the outlines
    groups = sorted({kind for kind, _ in shapes} - set(FIXED) - {"die", "core"})
    for layer in ["keepout", "top"] + groups + ["macro", "pin"]:
        colour = FIXED.get(layer) or PALETTE[groups.index(layer) % len(PALETTE)]
        for kind, numbers in shapes:
            if kind == layer:
                fill(numbers, colour)
    for kind, numbers in shapes:
        if kind in ("die", "core"):
            fill(numbers, 0xC0C0C0, outline=True)

    write_png(picture, pixels)
    print(f"Image: {len(groups)} groups of cells coloured: {', '.join(groups[:16])}")
    print(f"Image: wrote {picture} ({width} x {height})")


if __name__ == "__main__":
    main()
