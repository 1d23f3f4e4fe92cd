#!/usr/bin/env python3
"""Marks cells on a layout picture: a red square with a white rim at each pixel that a marks file gives."""
import struct
import sys
import zlib
from pathlib import Path


def read_png(path):
    data = Path(path).read_bytes()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        sys.exit(f'{path}: not a PNG')
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f'{path}: only 8-bit RGB or RGBA without interlace is read')
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b''.join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                nearest = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))
                line[index] = (line[index] + nearest[2]) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    colour = 6 if channels == 4 else 2
    Path(path).write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, colour, 0, 0, 0))
                           + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    picture, marks, output = sys.argv[1:4]
    width, height, channels, rows = read_png(picture)
    points = [line.split()[:2] for line in Path(marks).read_text().splitlines() if line.strip()]
    if not points:
        sys.exit(f'{marks}: no cell to mark')
    for size, colour in ((4, (255, 255, 255)), (3, (230, 0, 0))):
        for x_text, y_text in points:
            x, y = round(float(x_text)), round(float(y_text))
            for row in range(max(0, y - size), min(height, y + size + 1)):
                for column in range(max(0, x - size), min(width, x + size + 1)):
                    rows[row][column * channels:column * channels + 3] = bytes(colour)
    write_png(output, width, height, channels, rows)
    print(f'{output}: {len(points)} cells marked')


if __name__ == '__main__':
    main()
