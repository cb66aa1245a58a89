import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy

SUPPLY = {"VDD": 1.2, "VSS": 0.0}
MARGIN = 1.25
LIMIT_MV = 24.0
PIXEL_UM = 10.0
SPOTS = 10
SPOT_SPACING_UM = 50.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def read_rail(path, rail):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path}: the header is not {','.join(COLUMNS)}")
    spots = []
    for number, row in enumerate(rows[1:], 2):
        try:
            instance, terminal, layer, x, y, volts = row
            instance = instance.replace("\\", "")
            spot = (float(x), float(y), float(volts), layer, instance, terminal)
        except ValueError:
            spot = None
        if spot is None or not all(math.isfinite(value) for value in spot[:3]):
            raise Unreadable(f"{path} line {number} is not understood: {','.join(row)}")
        if not instance or not layer:
            raise Unreadable(f"{path} line {number} names no instance or layer")
        spots.append(spot)
    if not spots:
        raise Unreadable(f"{path} holds no voltages")
    x, y, volts = (numpy.array([spot[index] for spot in spots]) for index in range(3))
    drop = volts - SUPPLY[rail] if rail == "VSS" else SUPPLY[rail] - volts
    return x, y, drop, spots


def colours(share):
    stops = numpy.array([[0, 0, 96], [0, 160, 255], [0, 200, 80], [255, 230, 0], [220, 0, 0]], dtype=float)
    place = numpy.clip(share, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(place.astype(int), len(stops) - 2)
    blend = (place - low)[..., None]
    return (stops[low] * (1 - blend) + stops[low + 1] * blend).astype(numpy.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\0" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(path, x, y, drop, top):
    # each pixel shows the worst drop at 1.25 times the power inside it, and grey pixels hold no supply pin
    columns = int(x.max() // PIXEL_UM) + 1
    rows = int(y.max() // PIXEL_UM) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((y // PIXEL_UM).astype(int), (x // PIXEL_UM).astype(int)), MARGIN * drop * 1e3 / top)
    rgb = colours(worst)
    rgb[worst < 0] = 96
    scale = numpy.repeat(colours(numpy.linspace(0, 1, rows))[:, None, :], 12, axis=1)
    scale[min(rows - 1, int(LIMIT_MV / top * (rows - 1)))] = 0
    gap = numpy.full((rows, 6, 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.concatenate([rgb, gap, scale], axis=1)[::-1])


def worst_spots(x, y, drop, spots):
    chosen = []
    for index in numpy.argsort(-drop):
        if all((x[index] - x[other]) ** 2 + (y[index] - y[other]) ** 2 >= SPOT_SPACING_UM ** 2 for other in chosen):
            chosen.append(index)
            if len(chosen) == SPOTS:
                break
    lines = [f"{'x um':>9} {'y um':>9} {'drop mV':>8} {'x1.25 mV':>8}  {'layer':<9} instance"]
    for index in chosen:
        _, _, _, layer, instance, terminal = spots[index]
        lines.append(f"{x[index]:9.1f} {y[index]:9.1f} {drop[index] * 1e3:8.2f} {MARGIN * drop[index] * 1e3:8.2f}  {layer:<9} {instance} ({terminal})")
    return lines


folder, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
report = [f"Static drop at the virus power and at {MARGIN} times it. The limit is {LIMIT_MV:g} mV at {MARGIN} times the virus power "
          "(Chetwynd-OFE specification, Power grid).",
          f"Pictures: {PIXEL_UM:g} um pixels, north up, the worst drop at {MARGIN} times in each, from 0 (blue) to the top of the scale (red).",
          "The black line across the scale marks the limit.",
          ""]
failures = []
for rail in SUPPLY:
    try:
        x, y, drop, spots = read_rail(folder / f"{rail}.voltage.csv", rail)
    except Unreadable as error:
        failures.append(str(error))
        continue
    if drop.min() < -1e-6:
        failures.append(f"{rail}: a voltage lies {-drop.min() * 1e3:.2f} mV beyond the {SUPPLY[rail]:g} V supply, so the supply is not {SUPPLY[rail]:g} V")
    scaled = MARGIN * drop.max() * 1e3
    top = max(LIMIT_MV, scaled)
    picture(out / f"{rail}.png", x, y, drop, top)
    worst = spots[int(drop.argmax())]
    summary = (f"{rail}: worst {drop.max() * 1e3:.2f} mV, {scaled:.2f} mV at {MARGIN} times, at {worst[4]} on {worst[3]} "
               f"({worst[0]:.1f}, {worst[1]:.1f}), over {len(spots)} supply pins; the picture's scale ends at {top:.1f} mV")
    report += [summary, *worst_spots(x, y, drop, spots), ""]
    print(summary)
    if scaled > LIMIT_MV:
        failures.append(f"{rail}: {scaled:.2f} mV at {MARGIN} times the virus power is over {LIMIT_MV:g} mV")
(out / "drop.txt").write_text("\n".join(report))
print(f"pictures and table in {out}")
for message in failures:
    print(f"FAIL {message}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
