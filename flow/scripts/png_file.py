"""A plain RGB PNG from rows of (r, g, b) pixels, top row first, without an imaging library."""
import struct
import zlib


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                           (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
