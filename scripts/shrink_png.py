#!/usr/bin/env python3
# ==============================================================================
# shrink_png.py
# Halve a layout picture by averaging pixel blocks
# ==============================================================================

# Run with $PYTHON_EXE, which has the klayout module. save_image draws no
# standard cell below a few pixels, so the picture is drawn large and shrunk.

import sys

import klayout.lay as lay

FACTOR = int(sys.argv[3]) if len(sys.argv) > 3 else 2

source = lay.PixelBuffer.read_png(sys.argv[1])
width = source.width() // FACTOR
height = source.height() // FACTOR
target = lay.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        red = green = blue = 0
        for dy in range(FACTOR):
            for dx in range(FACTOR):
                pixel = source.pixel(FACTOR * x + dx, FACTOR * y + dy)
                red += (pixel >> 16) & 0xFF
                green += (pixel >> 8) & 0xFF
                blue += pixel & 0xFF
        count = FACTOR * FACTOR
        # Levels are rounded to steps of 16 so the picture compresses well.
        red, green, blue = ((value // count) & 0xF0 for value in (red, green, blue))
        target.set_pixel(x, y, 0xFF000000 | (red << 16) | (green << 8) | blue)
target.write_png(sys.argv[2])
