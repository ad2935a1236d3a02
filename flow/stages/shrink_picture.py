# Halve a layout picture by averaging 2 x 2 pixels, in few colors
#
# python shrink_picture.py FULL.png SMALL.png
#
# Cells are drawn only from about 0.25 um a pixel on, where a top's picture
# runs to 250 KB. Averaging keeps them as shades of grey at half the size,
# and the few colors left compress to a tenth.

import sys

import numpy
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
picture = lay.PixelBuffer.read_png(source)
width, height = picture.width(), picture.height()
pixels = numpy.array([[picture.pixel(x, y) for x in range(width)] for y in range(height)], dtype=numpy.uint32)
rgb = numpy.stack([(pixels >> 16) & 255, (pixels >> 8) & 255, pixels & 255], axis=-1).astype(float)

half_height, half_width = height // 2, width // 2
small = rgb[:2 * half_height, :2 * half_width].reshape(half_height, 2, half_width, 2, 3).mean(axis=(1, 3))
small = (numpy.round(small / 32) * 32).clip(0, 255).astype(numpy.uint32)
packed = (255 << 24) | (small[..., 0] << 16) | (small[..., 1] << 8) | small[..., 2]

result = lay.PixelBuffer(half_width, half_height)
for y in range(half_height):
    for x in range(half_width):
        result.set_pixel(x, y, int(packed[y, x]))
result.write_png(target)
