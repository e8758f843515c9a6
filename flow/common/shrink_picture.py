import sys

import klayout.lay as lay
import numpy as np

LEVELS = 16  # grey levels kept for each colour channel


def main():
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    picture = lay.PixelBuffer.read_png(source)
    columns, rows = picture.width(), picture.height()
    pixels = np.array(
        [picture.pixel(x, y) for y in range(rows) for x in range(columns)], dtype=np.uint32
    ).reshape(rows, columns)

    # Each new pixel is the mean of a square of old ones, on few grey levels
    # so that the picture packs small.
    factor = max(1, round(columns / width))
    rows, columns = rows // factor, columns // factor
    pixels = pixels[: rows * factor, : columns * factor]
    merged = np.full((rows, columns), 0xFF000000, dtype=np.uint32)
    for shift in (16, 8, 0):
        channel = ((pixels >> shift) & 0xFF).reshape(rows, factor, columns, factor).mean(axis=(1, 3))
        step = 255 // (LEVELS - 1)
        merged |= (np.round(channel / step) * step).astype(np.uint32) << shift

    shrunk = lay.PixelBuffer(columns, rows)
    for y in range(rows):
        for x in range(columns):
            shrunk.set_pixel(x, y, int(merged[y, x]))
    shrunk.write_png(target)


if __name__ == "__main__":
    main()
