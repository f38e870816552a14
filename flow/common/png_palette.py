"""Picture palette reduction"""

import struct
import sys
import zlib

import numpy as np


# Read the pixels of an 8-bit RGB or RGBA picture
def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"flow: {path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"flow: {path} is not an 8-bit RGB or RGBA picture")

    # Undo each row's filter
    raw = zlib.decompress(compressed)
    stride = width * channels
    pixels = np.zeros((height, stride), dtype=np.uint8)
    prior = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        row = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=start + 1).astype(np.int32)
        if kind == 2:
            row = (row + prior) & 0xFF
        elif kind in (1, 3, 4):
            row = row.tolist()
            above = prior.tolist()
            for i in range(stride):
                left = row[i - channels] if i >= channels else 0
                corner = above[i - channels] if i >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + above[i]) // 2
                else:
                    estimate = left + above[i] - corner
                    distances = (abs(estimate - left), abs(estimate - above[i]), abs(estimate - corner))
                    guess = (left, above[i], corner)[distances.index(min(distances))]
                row[i] = (row[i] + guess) & 0xFF
            row = np.array(row, dtype=np.int32)
        pixels[y] = row
        prior = row
    return pixels.reshape(height, width, channels)[:, :, :3]


# Cut the colours into boxes, always the box of widest spread, and give each box its mean
# Cutting by spread rather than by pixel count keeps small areas of their own colour,
# such as a heat map's scale.
def reduce_colors(pixels, count):
    packed = (pixels[:, :, 0].astype(np.uint32) << 16) | (pixels[:, :, 1].astype(np.uint32) << 8) | pixels[:, :, 2]
    colors, inverse, weights = np.unique(packed.ravel(), return_inverse=True, return_counts=True)
    values = np.stack([(colors >> 16) & 0xFF, (colors >> 8) & 0xFF, colors & 0xFF], axis=1).astype(np.int32)
    boxes = [np.arange(len(colors))]
    while len(boxes) < count:
        spreads = [np.ptp(values[box], axis=0).max() if len(box) > 1 else -1 for box in boxes]
        widest = int(np.argmax(spreads))
        if spreads[widest] <= 0:
            break
        box = boxes.pop(widest)
        channel = int(np.ptp(values[box], axis=0).argmax())
        order = box[np.argsort(values[box, channel], kind="stable")]
        middle = np.searchsorted(np.cumsum(weights[order]), weights[order].sum() / 2)
        middle = min(max(middle, 1), len(order) - 1)
        boxes += [order[:middle], order[middle:]]
    palette = np.zeros((len(boxes), 3), dtype=np.uint8)
    nearest = np.empty(len(colors), dtype=np.uint8)
    for index, box in enumerate(boxes):
        palette[index] = np.round(np.average(values[box], axis=0, weights=weights[box]))
        nearest[box] = index
    return palette, nearest[inverse].reshape(packed.shape), len(colors)


# Write an 8-bit palette picture
def write_png(path, palette, indices):
    height, width = indices.shape

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices]).tobytes()
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette.tobytes()))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: png_palette.py PICTURE")
    path = sys.argv[1]
    pixels = read_png(path)
    palette, indices, colors = reduce_colors(pixels, 256)
    write_png(path, palette, indices)
    print(f"flow: {path} reduced from {colors} colours to {len(palette)}")


if __name__ == "__main__":
    main()
