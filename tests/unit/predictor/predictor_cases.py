import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from ofe_model import predict, to_signed  # noqa: E402

COLUMNS = 80
ROWS = 60
IDENTITY = [0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x10000]
W_MINIMUM = 0x8000


def unsigned32(value):
    return value & 0xFFFFFFFF


def every_cell():
    return [(i, j) for j in range(ROWS) for i in range(COLUMNS)]


def some_cells(generator, count):
    corners = [(0, 0), (COLUMNS - 1, 0), (0, ROWS - 1), (COLUMNS - 1, ROWS - 1)]
    return corners + [(generator.randrange(COLUMNS), generator.randrange(ROWS)) for _ in range(count)]


def road_homography(generator):
    # a plausible camera motion: near identity with a small perspective row
    h = [0x10000 + generator.randint(-3000, 3000), generator.randint(-3000, 3000), generator.randint(-40 << 16, 40 << 16),
         generator.randint(-3000, 3000), 0x10000 + generator.randint(-3000, 3000), generator.randint(-40 << 16, 40 << 16),
         generator.randint(-20000, 20000), generator.randint(-20000, 20000), 0x10000 + generator.randint(-8000, 8000)]
    return h


def wide_value(generator):
    kind = generator.randrange(6)
    if kind == 0:
        return generator.randint(-(1 << 31), (1 << 31) - 1)
    if kind == 1:
        return generator.choice([-(1 << 31), (1 << 31) - 1, -1, 0, 1])
    if kind == 2:
        return generator.randint(-(1 << 20), 1 << 20)
    if kind == 3:
        return generator.randint(-(1 << 26), 1 << 26)
    return generator.randint(-(1 << 16), 1 << 16)


def wide_homography(generator):
    return [wide_value(generator) for _ in range(9)]


def crossing_homography(generator):
    # w passes through zero inside the grid
    h = road_homography(generator)
    h[6] = generator.choice([-1, 1]) * generator.randint(100000, 900000)
    h[7] = generator.choice([-1, 1]) * generator.randint(100000, 900000)
    h[8] = generator.randint(-(1 << 20), 1 << 20)
    return h


def cases(name, generator):
    # each entry is (homography, w_minimum, cells), one frame
    frames = []
    if name == "identity":
        frames.append((IDENTITY, W_MINIMUM, every_cell()))
    elif name == "road":
        for _ in range(3):
            frames.append((road_homography(generator), W_MINIMUM, every_cell()))
    elif name == "crossing":
        for _ in range(40):
            w_minimum = generator.choice([W_MINIMUM, 0, 1, -5, 0x7FFFFFFF, 0x80000000, generator.randint(0, 1 << 24)])
            frames.append((crossing_homography(generator), w_minimum, some_cells(generator, 60)))
    elif name == "wide":
        for _ in range(300):
            w_minimum = generator.choice([W_MINIMUM, 0, 1, 0xFFFFFFFF, generator.randint(0, 1 << 32)])
            frames.append((wide_homography(generator), w_minimum, some_cells(generator, 12)))
    elif name == "edges":
        frames += edge_frames(generator)
    else:
        raise SystemExit(f"unknown case {name}")
    return frames


def edge_frames(generator):
    frames = []

    # w against the threshold, with w = h8 exactly
    for w_value in [-(1 << 31), -2, -1, 0, 1, 2, 0x8000 - 1, 0x8000, 0x8000 + 1, (1 << 31) - 1]:
        for w_minimum in [-(1 << 31), -1, 0, 1, 2, 0x8000, (1 << 31) - 1]:
            h = [0x10000, 0, 0, 0, 0x10000, 0, 0, 0, w_value]
            frames.append((h, unsigned32(w_minimum), some_cells(generator, 2)))

    # w from the perspective row alone, just either side of the threshold, so the shift by 8 is exercised
    for low_bits in range(0, 512, 37):
        h = [0x10000, 0, 0, 0, 0x10000, 0, 256 * 0x8000 // 636 + low_bits, 0, 0]
        frames.append((h, W_MINIMUM, [(79, j) for j in range(0, 60, 7)]))
        h = [0x10000, 0, 0, 0, 0x10000, 0, -low_bits, 256 * 0x8000 // 476 + low_bits, 0]
        frames.append((h, W_MINIMUM, [(i, 59) for i in range(0, 80, 9)]))

    # d0 around the limits of sat16: w = 64 makes floor(64 u / w) = u
    for i, j in some_cells(generator, 10):
        x = 8 * i + 4
        y = 8 * j + 4
        for target in [32766, 32767, 32768, 32769, -32767, -32768, -32769, -32770, 0, -1]:
            h = [0, 0, 64 * x + target, 0, 0, 64 * y - target, 0, 0, 64]
            frames.append((h, 1, [(i, j)]))

    # the quotient around 2^17, where the divider stops early
    for w_value in [1, 3, 64, 0x10000, 0x7FFFF, (1 << 31) - 1]:
        for delta in [-2, -1, 0, 1]:
            for sign in [1, -1]:
                numerator = sign * (w_value << 17) + delta
                u = numerator // 64
                if to_signed(unsigned32(u), 32) != u:
                    continue
                h = [0, 0, u, 0, 0, -u, 0, 0, w_value]
                frames.append((h, 1, some_cells(generator, 3)))

    # largest sums: every product at full scale, in all sign combinations
    for signs in range(64):
        values = [-(1 << 31) if (signs >> bit) & 1 else (1 << 31) - 1 for bit in range(6)]
        h = [values[0], values[1], values[2], values[3], values[4], values[5], 0, 0, (1 << 31) - 1]
        frames.append((h, 1, [(79, 59), (0, 0), (79, 0)]))
    for signs in range(8):
        values = [-(1 << 31) if (signs >> bit) & 1 else (1 << 31) - 1 for bit in range(3)]
        h = [(1 << 31) - 1, -(1 << 31), 5, -(1 << 31), (1 << 31) - 1, -7, values[0], values[1], values[2]]
        frames.append((h, 1, [(79, 59), (0, 0), (0, 59), (40, 30)]))

    # small w with large u and v, negative and positive
    for w_value in [1, 2, 3, 7, 255]:
        for u in [-(1 << 31), -(1 << 20), -1, 1, 1 << 20, (1 << 31) - 1]:
            h = [generator.randint(-5, 5), 0, u, 0, generator.randint(-5, 5), -u, 0, 0, w_value]
            frames.append((h, 1, some_cells(generator, 2)))
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(f"{arguments.name}-{arguments.seed}")

    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expected = []
    kinds = {"none": 0, "positive limit": 0, "negative limit": 0, "negative d0": 0, "positive d0": 0}
    for frame, (homography, w_minimum, cells) in enumerate(cases(arguments.name, generator)):
        words = [unsigned32(value) for value in homography]
        for count, (i, j) in enumerate(cells):
            d0x, d0y, no_prediction = predict(words, w_minimum, i, j)
            # bit 342 marks the first request of a frame
            record = int(count == 0) << 342
            record |= unsigned32(w_minimum) << 301
            for index, word in enumerate(words):
                record |= word << (13 + 32 * index)
            record |= j << 7
            record |= i
            stimulus.append(record)
            expected.append((int(no_prediction) << 32) | ((d0y & 0xFFFF) << 16) | (d0x & 0xFFFF))
            kinds["none"] += int(no_prediction)
            for d0 in (d0x, d0y):
                kinds["positive limit"] += int(d0 == 32767)
                kinds["negative limit"] += int(d0 == -32768)
                kinds["negative d0"] += int(-32768 < d0 < 0)
                kinds["positive d0"] += int(0 < d0 < 32767)

    (folder / "stimulus.hex").write_text("".join(f"{record:086x}\n" for record in stimulus))
    (folder / "expected.hex").write_text("".join(f"{record:09x}\n" for record in expected))
    (folder / "count.hex").write_text(f"{len(stimulus):08x}\n")
    summary = ", ".join(f"{value} {key}" for key, value in kinds.items())
    print(f"{arguments.name}: {len(stimulus)} requests, {summary}")


if __name__ == "__main__":
    main()
