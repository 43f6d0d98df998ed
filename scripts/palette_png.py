#!/usr/bin/env python3
# =============================================================================
# palette_png.py : a PPM picture as a small palette PNG
# =============================================================================

import struct
import sys
import zlib

import numpy as np


def read_ppm(path):
    data = open(path, 'rb').read()
    fields = data.split(maxsplit=4)
    if fields[0] != b'P6' or fields[3] != b'255':
        sys.exit(f'palette_png.py: {path} is no 8-bit binary PPM')
    width, height = int(fields[1]), int(fields[2])
    pixels = np.frombuffer(data[-width * height * 3:], np.uint8)
    return width, height, pixels.reshape(-1, 3)


def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width, height, pixels = read_ppm(source)

    # The 256 commonest colours form the palette, and every other colour
    # takes its nearest entry.
    colours, index, counts = np.unique(pixels, axis=0, return_inverse=True, return_counts=True)
    palette = colours[np.argsort(-counts)[:256]].astype(np.int32)
    distance = ((colours[:, None, :].astype(np.int32) - palette[None, :, :]) ** 2).sum(axis=2)
    image = distance.argmin(axis=1).astype(np.uint8)[index.ravel()].reshape(height, width)

    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))
    with open(target, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b'PLTE', palette.astype(np.uint8).tobytes()))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


if __name__ == '__main__':
    main()
