#!/usr/bin/env python3
# Layout picture shrinker
# Usage: scripts/shrink_png.py IN.png OUT.png FACTOR

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"shrink_png: unsupported PNG (depth {depth}, colour {colour}, interlace {interlace})")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)

    # undo the per-row filters
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        out = numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 255
        else:
            for index in range(stride):
                left = out[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
picture = read_png(source)
height = picture.shape[0] // factor * factor
width = picture.shape[1] // factor * factor
picture = picture[:height, :width].reshape(height // factor, factor, width // factor, factor, -1).mean(axis=(1, 3))
write_png(target, picture.round().astype(numpy.uint8))
print(f"shrink_png: {source} -> {target}, {width // factor} x {height // factor}")
