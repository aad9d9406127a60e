"""Global-route congestion map: a PNG heat map and a summary from the table of
flow/congestion.tcl (usage over capacity per gcell, the worse direction; over
a macro only the horizontal layers, since the macro blocks Metal2 to Metal4)."""
import argparse
import struct
import sys
import zlib


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().split()
        if header != ["x0", "y0", "x1", "y1", "h_usage", "h_capacity", "v_usage", "v_capacity", "macro"]:
            sys.exit(f"congestion_map: FAIL {path} has an unknown header")
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"congestion_map: FAIL {path} line {number} cannot be read")
            rows.append([float(field) for field in fields])
    if not rows:
        sys.exit(f"congestion_map: FAIL {path} holds no gcells")
    return rows


def share(usage, capacity):
    if capacity > 0:
        return usage / capacity
    return 0.0 if usage == 0 else float("inf")


def colour(value):
    # dark blue empty, through green and yellow, to red at full; white over capacity
    if value > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 60)), (0.5, (0, 160, 0)), (0.8, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    args = parser.parse_args()
    rows = read_table(args.table)

    width_um = max(row[2] for row in rows)
    height_um = max(row[3] for row in rows)
    width = max(1, int(width_um * args.scale))
    height = max(1, int(height_um * args.scale))
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    counts = {"h": [0, 0, 0], "v": [0, 0, 0]}
    worst = {"h": (0.0, None), "v": (0.0, None)}
    for x0, y0, x1, y1, h_usage, h_capacity, v_usage, v_capacity, macro in rows:
        values = {"h": share(h_usage, h_capacity)}
        if not macro:
            values["v"] = share(v_usage, v_capacity)
        for direction, value in values.items():
            for index, bound in enumerate((0.8, 0.9, 1.0)):
                if value > bound:
                    counts[direction][index] += 1
            if value > worst[direction][0]:
                worst[direction] = (value, (x0, y0))
        value = max(values.values())
        fill = colour(value)
        if macro:
            fill = tuple(int(0.35 * channel + 60) for channel in fill)
        for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            row = pixels[height - 1 - py]
            for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
                row[px] = fill
    write_png(args.image, width, height, pixels)

    print(f"congestion_map: {len(rows)} gcells, {width_um:.0f} x {height_um:.0f} um, picture {args.image}")
    for direction, label in (("h", "horizontal (Metal3, Metal5)"), ("v", "vertical (Metal2, Metal4)")):
        over80, over90, over100 = counts[direction]
        value, where = worst[direction]
        place = f" at {where[0]:.0f}, {where[1]:.0f} um" if where else ""
        print(f"congestion_map: {label}: {over80} gcells over 80%, {over90} over 90%, {over100} over 100%, "
              f"worst {100 * value:.0f}%{place}")


if __name__ == "__main__":
    main()
