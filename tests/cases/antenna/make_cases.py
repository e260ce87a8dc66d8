#!/usr/bin/env python3
"""Antenna check cases."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[3]

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "Via3": (49, 0),
    "Metal4": (50, 0),
}


class Builder:
    def __init__(self, layout, cell):
        self.layout = layout
        self.cell = cell
        self.index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(self, layer, left, bottom, right, top):
        shape = db.DBox(left, bottom, right, top)
        self.cell.shapes(self.index[layer]).insert(shape)

    def square(self, layer, x, y, size):
        half = size / 2
        self.box(layer, x - half, y - half, x + half, y + half)

    def stack(self, x, y, lowest, highest):
        """Vias and landing pads from one metal to a higher one at (x, y)."""
        for level in range(lowest, highest):
            self.square(f"Via{level}", x, y, 0.19)
            self.square(f"Metal{level}", x, y, 0.5)
            self.square(f"Metal{level + 1}", x, y, 0.5)

    def gate(self, x, y):
        """Transistor of 0.13 x 1.0 um gate with its poly pad and Metal1 at (x, y + 1.4)."""
        self.box("Activ", x - 0.6, y, x + 0.6, y + 1.0)
        self.box("GatPoly", x - 0.065, y - 0.3, x + 0.065, y + 1.2)
        self.box("GatPoly", x - 0.25, y + 1.15, x + 0.25, y + 1.65)
        self.square("Cont", x, y + 1.4, 0.16)
        self.square("Metal1", x, y + 1.4, 0.4)
        return x, y + 1.4

    def diffusion(self, x, y):
        """N diffusion of 1 um2 with a contact and Metal1 pad at (x, y)."""
        self.square("Activ", x, y, 1.0)
        self.square("Cont", x, y, 0.16)
        self.square("Metal1", x, y, 0.4)

    def wire(self, layer, x0, y0, x1, y1, width=0.2):
        half = width / 2
        self.box(layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def strict_only(build):
    # join the diffusion above the long wire
    x, y = build.gate(0.0, 0.0)
    build.stack(x, y, 1, 2)
    build.wire("Metal2", x, y, x + 200.0, y)
    build.stack(x + 200.0, y, 2, 4)
    build.diffusion(x + 200.0, y + 5.0)
    build.stack(x + 200.0, y + 5.0, 1, 4)
    build.wire("Metal4", x + 200.0, y, x + 200.0, y + 5.0)


def clean(build):
    # join the diffusion on Metal1
    x, y = build.gate(0.0, 0.0)
    build.diffusion(x + 3.0, y)
    build.wire("Metal1", x, y, x + 3.0, y)
    build.stack(x, y, 1, 2)
    build.wire("Metal2", x, y, x + 200.0, y)

    # keep a short wire well under the limit
    x, y = build.gate(0.0, 10.0)
    build.stack(x, y, 1, 2)
    build.wire("Metal2", x, y, x + 20.0, y)


def margin(build):
    # aim the sum of Metal1 and Metal2 at a ratio of about 210
    x, y = build.gate(0.0, 0.0)
    build.stack(x, y, 1, 2)
    build.wire("Metal2", x, y, x + 134.5, y)


CASES = {
    "strict_only": (strict_only, "a 200 um Metal2 wire on a gate whose diffusion joins on Metal4"),
    "clean": (clean, "the same wire with the diffusion joined on Metal1, and a short wire without diffusion"),
    "margin": (margin, "a wire of antenna ratio about 210 without diffusion"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "antenna_cases")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name, (draw, text) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        draw(Builder(layout, cell))
        path = args.out / f"{name}.gds"
        layout.write(str(path))
        print(f"make_cases: {path} (top cell {name}): {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
