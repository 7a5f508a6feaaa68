#!/usr/bin/env python3
# ==============================================================================
# picture_small.py
# Downscaled palette copy of a layout picture, for the README
# ==============================================================================
#
# Reads an 8-bit RGB or RGBA PNG as OpenROAD's save_image writes it, averages
# it down to at most WIDTH pixels across and writes it with a 256-colour
# palette (3 bits of red, 3 of green, 2 of blue). Anything else it cannot
# read ends the script with an error.

import struct
import sys
import zlib

WIDTH = 640


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: depth {depth}, colour type {colour}, interlace {interlace} not read")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * step
    rows, prev, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[pos], bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = prev[i]
            corner = prev[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                p = left + up - corner
                pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                pred = left if pa <= pb and pa <= pc else up if pb <= pc else corner
                line[i] = (line[i] + pred) & 0xFF
            elif kind != 0:
                raise SystemExit(f"{path}: filter {kind} not read")
        rows.append(line)
        prev = line
    return width, height, step, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main(source, target):
    width, height, step, rows = read_png(source)
    scale = max(1, -(-width // WIDTH))
    out_w, out_h = width // scale, height // scale
    lines = b""
    for y in range(out_h):
        line = bytearray([0])
        for x in range(out_w):
            total = [0, 0, 0]
            for dy in range(scale):
                row = rows[y * scale + dy]
                for dx in range(scale):
                    base = (x * scale + dx) * step
                    for c in range(3):
                        total[c] += row[base + c]
            r, g, b = (t // (scale * scale) for t in total)
            line.append((r >> 5) << 5 | (g >> 5) << 2 | b >> 6)
        lines += bytes(line)
    palette = bytearray()
    for index in range(256):
        palette += bytes((((index >> 5) & 7) * 255 // 7, ((index >> 2) & 7) * 255 // 7, (index & 3) * 255 // 3))
    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", out_w, out_h, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(palette)))
        handle.write(chunk(b"IDAT", zlib.compress(lines, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"{target}: {out_w} x {out_h} from {width} x {height}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: picture_small.py SOURCE.png TARGET.png")
    main(sys.argv[1], sys.argv[2])
