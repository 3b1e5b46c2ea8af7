"""Placement map coloured by unit, written as a PNG without outside packages."""
import struct
import sys
import zlib

DIE = (2073.68, 3307.52)
PITCH = 5.0
UNITS = [
    ("u_reassembly/u_queue", (220, 0, 0)),
    ("u_reassembly/u_allocator", (0, 160, 0)),
    ("u_reassembly/u_stream", (200, 0, 200)),
    ("u_reassembly/u_boundary", (255, 150, 0)),
    ("u_reassembly", (0, 0, 230)),
    ("u_keystream", (170, 170, 170)),
    ("u_fec", (120, 200, 255)),
]
OTHER = (60, 60, 60)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main(listing, picture):
    width = int(DIE[0] / PITCH) + 1
    height = int(DIE[1] / PITCH) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    with open(listing) as cells:
        for line in cells:
            name, x, y = line.split()
            colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
            column = int(float(x) / PITCH)
            row = height - 1 - int(float(y) / PITCH)
            if 0 <= column < width and 0 <= row < height:
                pixels[row][column] = colour
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
