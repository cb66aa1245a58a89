import argparse
import pathlib
import sys

import numpy as np

import reference

MODEL_FOLDER = pathlib.Path(__file__).resolve().parents[3] / "model"

REGION_ROWS = 25
REGION_WORDS = 4
TEMPLATE_ROWS = 10
TEMPLATE_WORDS = 3


def smooth_image(rng, width, height, shift_x, shift_y):
    """Sum of random low-frequency waves, sampled at (x - shift_x, y - shift_y).

    The previous frame is the current one moved by the scene's motion, so the
    engine's displacement, from the current frame into the previous one, is
    minus the motion."""
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
    xs -= shift_x
    ys -= shift_y
    image = np.full((height, width), 128.0)
    wave_rng = np.random.default_rng(rng.integers(1 << 32))
    for _ in range(12):
        frequency = wave_rng.uniform(0.05, 0.6, size=2) * wave_rng.choice([-1, 1], size=2)
        phase = wave_rng.uniform(0, 2 * np.pi)
        amplitude = wave_rng.uniform(8, 30)
        image += amplitude * np.sin(frequency[0] * xs + frequency[1] * ys + phase)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def cache_words(previous, current, level, context, cx, cy, start):
    """(bank, address, 64-bit word) for the level's region and template."""
    base_x, base_y = start[0] >> 6, start[1] >> 6
    words = []
    first_row = cy - 3 + base_y - 8
    first_word = (cx - 3 + base_x - 8) // 8
    for row in range(REGION_ROWS):
        for word in range(REGION_WORDS):
            value = 0
            for p in range(8):
                x = 8 * (first_word + word) + p
                value |= reference.pixel(previous, x, first_row + row) << (8 * p)
            words.append(((word + 2 * row) % 4, context * 128 + level * 32 + row, value))
    first_word = (cx - 4) // 8
    for row in range(TEMPLATE_ROWS):
        for word in range(TEMPLATE_WORDS):
            value = 0
            for p in range(8):
                x = 8 * (first_word + word) + p
                value |= reference.pixel(current, x, cy - 4 + row) << (8 * p)
            words.append(((word + 2 * row) % 4, context * 128 + 96 + level * 10 + row, value))
    return words


def boundary_descriptor(rng, previous, current, cx, cy, start):
    """A diagonal descriptor whose first step lands near the clamp bounds."""
    template = reference.level_template(current, cx, cy)
    sums = reference.error_sums(previous, template, cx, cy, *start)
    if 0 in sums:
        return None
    exponent = int(rng.integers(12, 40))
    m = []
    for total in sums:
        target = int(rng.choice([-1, 1])) * (8 * 64 + int(rng.integers(-64, 128)))
        m.append(round(target * 2.0 ** (exponent - 3) / total))
    if max(abs(v) for v in m) >= 1 << 17:
        return None
    return m[0], 0, m[1], exponent


def bits(value, width):
    return value & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--no-model", action="store_true",
                        help="skip the comparison with the project model")
    arguments = parser.parse_args()

    model = None
    if not arguments.no_model:
        sys.path.insert(0, str(MODEL_FOLDER))
        import ofe_model as model
    disagreements = 0

    rng = np.random.default_rng(arguments.seed)
    scenes = []
    for _ in range(4):
        motion = rng.uniform(-6, 6, size=2)
        frames = {}
        for level, (width, height) in reference.LEVEL_SIZES.items():
            seed = rng.integers(1 << 32)
            current = smooth_image(np.random.default_rng(seed), width, height, 0, 0)
            previous = smooth_image(np.random.default_rng(seed), width, height,
                                    -motion[0] / (1 << level), -motion[1] / (1 << level))
            frames[level] = (previous, current, motion / (1 << level))
        scenes.append(frames)

    # stripes against a black previous frame give the largest products and sums
    stripes = []
    for across in (False, True):
        frames = {}
        for level, (width, height) in reference.LEVEL_SIZES.items():
            ys, xs = np.mgrid[0:height, 0:width]
            current = np.where((xs if across else ys) % 3 == 0, 0, 255).astype(np.int64)
            frames[level] = (np.zeros((height, width), np.int64), current, np.zeros(2))
        stripes.append(frames)

    lines = []
    counts = {"invalid": 0, "tracking": 0, "boundary": 0, "random": 0}
    iteration_total = 0
    for job in range(arguments.jobs):
        context = job % 2
        level = int(rng.integers(3))
        extreme = rng.random() < 0.04
        if extreme:
            previous, current, motion = stripes[int(rng.integers(2))][level]
        else:
            previous, current, motion = scenes[int(rng.integers(len(scenes)))][level]
        if rng.random() < 0.2:
            column = int(rng.choice([0, 1, 78, 79]))
            row = int(rng.choice([0, 1, 58, 59]))
        else:
            column = int(rng.integers(80))
            row = int(rng.integers(60))
        cx, cy = reference.centre(level, column, row)
        kind = rng.choice(["tracking", "boundary", "random", "invalid"], p=[0.5, 0.15, 0.25, 0.1])
        if extreme:
            kind = "random"
        if kind == "boundary":
            start = [int(rng.integers(-1500, 1500)) for _ in range(2)]
            chosen = boundary_descriptor(rng, previous, current, cx, cy, start)
            kind = "random" if chosen is None else kind
        if kind == "boundary":
            m_xx, m_xy, m_yy, exponent = chosen
            valid = True
            epsilon = int(rng.integers(0, 256))
        elif kind == "tracking":
            start = [int(np.rint(64 * (rng.normal(0, 1.5) - motion[i]))) for i in range(2)]
            threshold = int(rng.integers(0, 4096))
            a, b, c = reference.window_tensor(current, cx, cy)
            m_xx, m_xy, m_yy, exponent, valid = reference.descriptor(a, b, c, threshold)
            epsilon = int(rng.integers(0, 24))
        else:
            start = [int(rng.integers(-1500, 1500)) for _ in range(2)]
            if rng.random() < 0.1:
                start = [int(rng.integers(-32768, 32768)) for _ in range(2)]
            elif rng.random() < 0.1:
                start = [int(rng.choice([-1, 1]) * rng.integers(31800, 32769)) for _ in range(2)]
            m_xx, m_xy, m_yy = (int(v) for v in rng.integers(-(1 << 17), 1 << 17, size=3))
            exponent = int(rng.integers(0, 64))
            if rng.random() < 0.5:
                exponent = int(rng.integers(16, 40))
            valid = kind == "random"
            epsilon = int(rng.integers(0, 256))
        iter_max = int(rng.integers(1, 6))
        start = [reference.sat16(s) for s in start]
        if not valid:
            m_xx = m_xy = m_yy = exponent = 0
        (dx, dy), iterations, clamp = reference.track_level(
            previous, current, cx, cy, start, (m_xx, m_xy, m_yy), exponent, valid,
            iter_max, epsilon)
        if model is not None:
            if kind == "tracking":
                ours = reference.descriptor(a, b, c, threshold)
                sums = model.window_sums(model.templates(current, [cx], [cy]))
                theirs = model.descriptor(*(int(v[0]) for v in sums), threshold)
                disagreements += tuple(theirs) != (ours[0], ours[1], ours[2], ours[3], ours[4])
            entry = model.Descriptor(m_xx, m_xy, m_yy, exponent, bool(valid))
            theirs = model.track_level(previous, current, cx, cy, tuple(start), entry, iter_max, epsilon)
            disagreements += tuple(theirs) != (dx, dy, iterations, clamp)
        counts[kind if valid else "invalid"] += 1
        iteration_total += iterations
        idle = int(rng.integers(1, 6)) if rng.random() < 0.15 else 0
        fields = [context, level, column, row, bits(start[0], 16), bits(start[1], 16),
                  bits(m_xx, 18), bits(m_xy, 18), bits(m_yy, 18), exponent, int(valid),
                  iter_max, epsilon, bits(dx, 16), bits(dy, 16), iterations, int(clamp), idle]
        lines.append(" ".join(f"{v:x}" for v in fields))
        for bank, address, value in cache_words(previous, current, level, context, cx, cy, start):
            lines.append(f"{bank:x} {address:x} {value:016x}")

    with open(arguments.output, "w") as output:
        output.write(f"{arguments.jobs:x}\n")
        output.write("\n".join(lines) + "\n")
    print(f"{arguments.jobs} jobs: {counts['tracking']} tracking, {counts['boundary']} boundary, "
          f"{counts['random']} random descriptors, {counts['invalid']} invalid, "
          f"{iteration_total} iterations",
          file=sys.stderr)
    if model is not None:
        print(f"project model: {disagreements} disagreements", file=sys.stderr)
        if disagreements:
            sys.exit(1)


if __name__ == "__main__":
    main()
