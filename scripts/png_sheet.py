#!/usr/bin/env python3
# ============================================================================
# png_sheet.py
# Several PNG pictures reduced onto one sheet
# ============================================================================

import argparse
import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    chunks = []
    position = 8
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    raw = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        above = image[row - 1] if row else numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            image[row] = line
        elif kind == 2:
            image[row] = (line + above) & 255
        elif kind in (1, 3, 4):
            out = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = out[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above[index]) // 2
                else:
                    corner = above[index - channels] if index >= channels else 0
                    estimate = left + above[index] - corner
                    distances = (abs(estimate - left), abs(estimate - above[index]), abs(estimate - corner))
                    predictor = (left, above[index], corner)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 255
            image[row] = out
        else:
            raise SystemExit(f"{path}: unknown filter {kind} in row {row}")
    return image.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Put PNG pictures onto one sheet")
    parser.add_argument("pictures", nargs="+")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--reduce", type=int, default=2, help="keep every n-th pixel")
    parser.add_argument("--crop", type=int, default=0, help="pixels cut from the right of each picture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    images = []
    for path in args.pictures:
        image = read_png(path)
        if args.crop:
            image = image[:, :image.shape[1] - args.crop]
        images.append(image[::args.reduce, ::args.reduce])
    height = max(image.shape[0] for image in images)
    width = max(image.shape[1] for image in images)
    rows = (len(images) + args.columns - 1) // args.columns
    sheet = numpy.full((rows * height, args.columns * width, 3), 255, dtype=numpy.uint8)
    for index, image in enumerate(images):
        top = (index // args.columns) * height
        left = (index % args.columns) * width
        sheet[top:top + image.shape[0], left:left + image.shape[1]] = image
    write_png(args.out, sheet)
    return 0


if __name__ == "__main__":
    sys.exit(main())
