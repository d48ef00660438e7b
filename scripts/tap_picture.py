"""Draws the text of scripts/tap_picture.tcl as a PNG: cells as grey outlines, the net's pin shapes in
white, its wires by layer (li1 violet, met1 blue, met2 red, met3 green, met4 yellow) and its vias as
squares in the colour of their lower layer. Usage: tap_picture.py DATA OUT.png [WIDTH]. Only the standard
library is used."""
import struct
import sys
import zlib

COLOURS = {'li1': (170, 90, 230), 'met1': (70, 110, 255), 'met2': (240, 70, 70), 'met3': (70, 200, 90),
           'met4': (235, 215, 60), 'met5': (240, 150, 40)}
ORDER = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']


def main():
    data, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 700
    window = None
    cells, pins, wires, vias = [], [], [], []
    with open(data) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0] == 'net':
                continue
            if fields[0] == 'window':
                window = tuple(map(float, fields[1:5]))
            elif fields[0] == 'cell':
                cells.append(tuple(map(float, fields[1:5])))
            elif fields[0] == 'pin':
                pins.append(tuple(map(float, fields[1:5])))
            elif fields[0] in ('wire', 'via'):
                if fields[1] not in COLOURS:
                    raise SystemExit('tap_picture.py: layer not known: ' + line.strip())
                (wires if fields[0] == 'wire' else vias).append((fields[1],) + tuple(map(float, fields[2:6])))
            else:
                raise SystemExit('tap_picture.py: line not understood: ' + line.strip())
    if window is None or not (wires or vias):
        raise SystemExit('tap_picture.py: no window or no wiring in ' + data)
    x0, y0, x1, y1 = window
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale)
    pixels = bytearray(width * height * 3)

    def to_pixel(x, y):
        return int((x - x0) * scale), int(height - 1 - (y - y0) * scale)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            index = (py * width + px) * 3
            pixels[index:index + 3] = bytes(colour)

    def rectangle(box, colour, outline=False):
        (a, b), (c, d) = to_pixel(box[0], box[3]), to_pixel(box[2], box[1])
        for py in range(b, d + 1):
            for px in range(a, c + 1):
                if not outline or py in (b, d) or px in (a, c):
                    put(px, py, colour)

    rectangle(window, (20, 20, 20))
    for box in cells:
        rectangle(box, (90, 90, 90), outline=True)
    for box in pins:
        rectangle(box, (255, 255, 255))
    for layer in ORDER:
        for wire in wires:
            if wire[0] == layer:
                rectangle(wire[1:], COLOURS[layer])
        for via in vias:
            if via[0] == layer:
                rectangle(via[1:], COLOURS[layer], outline=True)
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    with open(out, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                   + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))
    print('tap_picture.py: %d wires, %d vias, %d x %d px, %s' % (len(wires), len(vias), width, height, out))


if __name__ == '__main__':
    main()
