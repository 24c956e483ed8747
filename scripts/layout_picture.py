#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Cell density picture of a placed or routed block
# ============================================================================
"""Draws the boxes that layout_dump.tcl wrote as a PNG: cell area per 2 um
tile in blue, SRAMs in brown, signal pins in red. Usage:
layout_picture.py BOXES.txt OUT.png"""

import struct
import sys
import zlib

import numpy as np

PIXELS_PER_UM = 6.0
TILE = 12


def tile_mean(grid):
    height = (grid.shape[0] // TILE) * TILE
    width = (grid.shape[1] // TILE) * TILE
    blocks = grid[:height, :width].reshape(height // TILE, TILE, width // TILE, TILE)
    mean = blocks.sum(axis=(1, 3)) / (TILE * TILE)
    out = np.zeros_like(grid)
    out[:height, :width] = np.kron(mean, np.ones((TILE, TILE)))
    return out


def png_bytes(image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        crc = zlib.crc32(kind + data) & 0xFFFFFFFF
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", crc)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(boxes_path, png_path):
    lines = open(boxes_path).read().split("\n")
    _, die_x, die_y, dbu = lines[0].split()
    scale = PIXELS_PER_UM / int(dbu)
    width = int(int(die_x) * scale) + 1
    height = int(int(die_y) * scale) + 1

    area = np.zeros((height, width))
    srams = []
    pins = []
    for line in lines[1:]:
        if not line:
            continue
        kind, x0, y0, x1, y1 = line.split()
        box = tuple(int(v) * scale for v in (x0, y0, x1, y1))
        if kind == "sram":
            srams.append(box)
        elif kind == "pin":
            pins.append(box)
        elif kind != "tap":
            cx = int((box[0] + box[2]) / 2)
            cy = int((box[1] + box[3]) / 2)
            area[cy, cx] += (box[2] - box[0]) * (box[3] - box[1])

    density = np.clip(tile_mean(area) / 0.8, 0, 1)
    image = np.full((height, width, 3), 255.0)
    image[..., 0] = 255 - density * 200
    image[..., 1] = 255 - density * 170
    image[..., 2] = 255 - density * 60

    for x0, y0, x1, y1 in srams:
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        image[y0:y1, x0:x1] = (170, 120, 40)
        image[y0:y0 + 2, x0:x1] = (90, 60, 10)
        image[y1 - 2:y1, x0:x1] = (90, 60, 10)
        image[y0:y1, x0:x0 + 2] = (90, 60, 10)
        image[y0:y1, x1 - 2:x1] = (90, 60, 10)

    for x0, y0, x1, y1 in pins:
        x0, y0 = int(x0), int(y0)
        x1, y1 = max(int(x1), x0 + 1), max(int(y1), y0 + 1)
        image[max(y0 - 1, 0):y1 + 1, max(x0 - 1, 0):x1 + 1] = (200, 20, 20)

    image[0, :] = image[-1, :] = (0, 0, 0)
    image[:, 0] = image[:, -1] = (0, 0, 0)
    image = image[::-1].astype(np.uint8)
    open(png_path, "wb").write(png_bytes(image))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
