import struct
import sys
import zlib

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
# optional window in database units: x0 y0 x1 y1
window = [int(value) for value in sys.argv[4:8]] if len(sys.argv) > 7 else None

# unit colours by the first name that matches
colours = [
    ("eco13_", (0, 0, 0)),
    ("u_regfile/parity_seen", (0, 0, 0)),
    ("u_lane0", (46, 117, 182)),
    ("u_lane1", (84, 160, 92)),
    ("u_calib", (214, 140, 40)),
    ("u_part", (120, 120, 120)),
    ("u_event", (170, 70, 160)),
    ("u_derand", (170, 70, 160)),
    ("u_readout", (200, 60, 60)),
    ("u_reg", (214, 140, 40)),
    ("u_trigger", (200, 60, 60)),
]
other_colour = (90, 90, 90)
macro_colour = (170, 170, 170)
row_colour = (238, 238, 238)

records = [line.split() for line in open(boxes_file) if line.strip()]
die = window or [int(value) for value in records[0][1:5]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(box, colour):
    x0 = int((box[0] - die[0]) * scale)
    x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
    y0 = height - 1 - int((box[3] - die[1]) * scale)
    y1 = height - 1 - int((box[1] - die[1]) * scale)
    count = min(x1, width) - max(x0, 0)
    if count <= 0:
        return
    for y in range(max(y0, 0), min(y1 + 1, height)):
        start = (y * width + max(x0, 0)) * 3
        pixels[start:start + 3 * count] = bytes(colour) * count


for kind in ("row", "macro", "cell"):
    for record in records[1:]:
        if record[0] != kind:
            continue
        box = [int(value) for value in record[1:5]]
        if kind == "row":
            fill(box, row_colour)
        elif kind == "macro":
            fill(box, macro_colour)
        else:
            name = record[5]
            colour = next((c for prefix, c in colours if name.startswith(prefix)), other_colour)
            if colour == (0, 0, 0):
                continue
            fill(box, colour)

# cells of the ECO, drawn last and at least 5 pixels wide so that they show
margin = int(2.5 / scale)
for record in records[1:]:
    if record[0] == "cell" and record[5].startswith(("eco13_", "u_regfile/parity_seen")):
        x0, y0, x1, y1 = (int(value) for value in record[1:5])
        fill([min(x0, (x0 + x1) // 2 - margin), min(y0, (y0 + y1) // 2 - margin),
              max(x1, (x0 + x1) // 2 + margin), max(y1, (y0 + y1) // 2 + margin)], (0, 0, 0))

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
