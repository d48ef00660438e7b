"""Draws the core clock tree written by scripts/tree_picture.tcl as a PNG: macros in grey, each tree net as
straight lines from its driver to its loads, coloured by the driver's depth below the pin, and sinks as
dots. Usage: tree_picture.py DATA OUT.png [WIDTH]. Only the standard library is used."""
import struct
import sys
import zlib

COLOURS = [(255, 255, 255), (255, 80, 80), (255, 170, 40), (240, 230, 60), (90, 220, 90), (60, 200, 230),
           (90, 120, 255), (200, 110, 255), (255, 120, 200), (170, 170, 170)]


def main():
    data, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
    die = None
    macros, edges = [], []
    with open(data) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'die':
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == 'macro':
                macros.append(tuple(map(float, fields[1:5])))
            elif fields[0] == 'edge':
                edges.append((int(fields[1]), int(fields[2])) + tuple(map(float, fields[3:7])))
            else:
                raise SystemExit('tree_picture.py: line not understood: ' + line.strip())
    if die is None or len(edges) < 1000:
        raise SystemExit('tree_picture.py: no die or too few edges in ' + data)
    margin = 10
    scale = (width - 2 * margin) / die[0]
    height = int(die[1] * scale) + 2 * margin
    pixels = bytearray(width * height * 3)

    def to_pixel(x, y):
        return int(margin + x * scale), int(height - margin - y * scale)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            index = (py * width + px) * 3
            pixels[index:index + 3] = bytes(colour)

    def rectangle(x0, y0, x1, y1, colour):
        (a, b), (c, d) = to_pixel(x0, y1), to_pixel(x1, y0)
        for py in range(b, d + 1):
            for px in range(a, c + 1):
                put(px, py, colour)

    def line(x0, y0, x1, y1, colour, thick):
        (a, b), (c, d) = to_pixel(x0, y0), to_pixel(x1, y1)
        steps = max(abs(c - a), abs(d - b), 1)
        for step in range(steps + 1):
            px = a + (c - a) * step // steps
            py = b + (d - b) * step // steps
            for dx in range(thick):
                for dy in range(thick):
                    put(px + dx, py + dy, colour)

    rectangle(0, 0, die[0], die[1], (24, 24, 24))
    for box in macros:
        rectangle(*box, (70, 70, 70))
    # sinks first, then the tree from the leaves up, so the trunk stays on top
    for depth, clock_cell, x0, y0, x1, y1 in edges:
        if not clock_cell:
            px, py = to_pixel(x1, y1)
            put(px, py, (110, 110, 110))
    for depth, clock_cell, x0, y0, x1, y1 in sorted(edges, key=lambda edge: -edge[0]):
        if clock_cell:
            colour = COLOURS[min(depth, len(COLOURS) - 1)]
            line(x0, y0, x1, y1, colour, 3 if depth < 4 else 1)
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    with open(out, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                   + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))
    print('tree_picture.py: %d edges, %d x %d px, %s' % (len(edges), width, height, out))


if __name__ == '__main__':
    main()
