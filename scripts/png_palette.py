#!/usr/bin/env python3
"""python3 scripts/png_palette.py IN.png OUT.png: the same picture with a palette."""
import struct
import sys
import zlib


def read_chunks(data):
    position = 8
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    if distances[0] <= distances[1] and distances[0] <= distances[2]:
        return left
    return up if distances[1] <= distances[2] else corner


def decode(data):
    compressed = b""
    for kind, body in read_chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or colour not in (2, 6):
        raise SystemExit("only 8-bit RGB or RGBA pictures are handled")
    step = 4 if colour == 6 else 3
    stride = width * step
    raw = zlib.decompress(compressed)
    rows = []
    above = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        method = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - step] if x >= step else 0
            corner = above[x - step] if x >= step else 0
            if method == 1:
                line[x] = (line[x] + left) & 255
            elif method == 2:
                line[x] = (line[x] + above[x]) & 255
            elif method == 3:
                line[x] = (line[x] + (left + above[x]) // 2) & 255
            elif method == 4:
                line[x] = (line[x] + paeth(left, above[x], corner)) & 255
        rows.append(line)
        above = line
    return width, height, step, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    source, target = sys.argv[1:3]
    width, height, step, rows = decode(open(source, "rb").read())
    palette = {}
    pixels = bytearray()
    for line in rows:
        pixels.append(0)
        for x in range(0, width * step, step):
            # four bits a channel keep the picture's few colours apart
            colour = bytes(value & 0xF0 for value in line[x:x + 3])
            if colour not in palette:
                if len(palette) == 256:
                    colour = min(palette, key=lambda known: sum(abs(a - b) for a, b in zip(known, colour)))
                else:
                    palette[colour] = len(palette)
            pixels.append(palette[colour])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", b"".join(palette)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
