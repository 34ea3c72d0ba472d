# halves an RGBA layout picture and rounds its colours, so that the committed
# picture stays small; plain zlib, since the tools here ship no imaging module
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour = struct.unpack(">IIBB", header[:10])
    if depth != 8 or colour != 6:
        sys.exit(f"{path}: only 8-bit RGBA is read")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                nearest = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))[2]
                line[i] = (line[i] + nearest) & 255
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


width, height, rows = read_png(sys.argv[1])
small = []
for y in range(0, height - 1, 2):
    line = bytearray()
    for x in range(0, width - 1, 2):
        for channel in range(3):
            total = rows[y][4 * x + channel] + rows[y][4 * x + 4 + channel] + rows[y + 1][4 * x + channel] + rows[y + 1][4 * x + 4 + channel]
            line.append(min(224, (total // 4 + 16) & 0x1E0))
        line.append(255)
    small.append(line)
write_png(sys.argv[2], width // 2, len(small), small)
