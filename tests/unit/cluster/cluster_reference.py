import argparse
import pathlib
import random

COLUMNS = 80
ROWS = 60
BOXES = 32


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def feature_record(i, j, flow_x, flow_y, outlying, error, noise):
    # iteration counts and the valid, clamp and no-prediction bits are only passed on, so they come from noise
    word = flow_x & 0xFFFF
    word |= (flow_y & 0xFFFF) << 16
    word |= i << 32
    word |= j << 39
    word |= (noise & 0x3FF) << 45
    word |= int(outlying) << 55
    word |= ((noise >> 10) & 0x3) << 56
    word |= int(error) << 58
    return word


class Box:
    def __init__(self, i, j, flow_x, flow_y):
        self.first_column = i
        self.last_column = i
        self.first_row = j
        self.last_row = j
        self.cells = 1
        self.sum_x = flow_x
        self.sum_y = flow_y

    def add(self, i, j, flow_x, flow_y):
        self.first_column = min(self.first_column, i)
        self.last_column = max(self.last_column, i)
        self.first_row = min(self.first_row, j)
        self.last_row = max(self.last_row, j)
        self.cells += 1
        self.sum_x += flow_x
        self.sum_y += flow_y

    def absorb(self, other):
        self.first_column = min(self.first_column, other.first_column)
        self.last_column = max(self.last_column, other.last_column)
        self.first_row = min(self.first_row, other.first_row)
        self.last_row = max(self.last_row, other.last_row)
        self.cells += other.cells
        self.sum_x += other.sum_x
        self.sum_y += other.sum_y

    def distance(self, i, j):
        dx = max(self.first_column - i, 0, i - self.last_column)
        dy = max(self.first_row - j, 0, j - self.last_row)
        return dx + dy


def cluster(records):
    """Boxes in table order, the number of overflowing cells and the error flag of one frame."""
    table = [None] * BOXES
    labels = {}
    overflows = 0
    error = False
    for word in records:
        i = (word >> 32) & 0x7F
        j = (word >> 39) & 0x3F
        error |= bool((word >> 58) & 1)
        if not (word >> 55) & 1:
            continue
        flow_x = to_signed(word, 16)
        flow_y = to_signed(word >> 16, 16)
        above = labels.get((i, j - 1))
        left = labels.get((i - 1, j))
        neighbours = {label for label in (above, left) if label is not None}
        if not neighbours:
            free = [k for k in range(BOXES) if table[k] is None]
            if free:
                label = free[0]
                table[label] = Box(i, j, flow_x, flow_y)
            else:
                overflows += 1
                label = min(range(BOXES), key=lambda k: (table[k].distance(i, j), k))
                table[label].add(i, j, flow_x, flow_y)
        else:
            label = min(neighbours)
            merged = max(neighbours)
            if merged != label:
                table[label].absorb(table[merged])
                table[merged] = None
                for cell, named in labels.items():
                    if named == merged:
                        labels[cell] = label
            table[label].add(i, j, flow_x, flow_y)
        labels[(i, j)] = label
    return table, overflows, error


def box_records(table):
    words = []
    for index, box in enumerate(table):
        if box is None:
            continue
        first = 2 << 62
        first |= index << 57
        first |= box.first_column << 50
        first |= box.last_column << 43
        first |= box.first_row << 37
        first |= box.last_row << 31
        first |= box.cells << 18
        second = 3 << 62
        second |= (box.sum_x & 0x7FFF_FFFF) << 31
        second |= box.sum_y & 0x7FFF_FFFF
        words += [first, second]
    return words


def summary_record(boxes, overflow, error, frame_number):
    word = 1 << 62
    word |= boxes
    word |= int(overflow) << 6
    word |= int(error) << 7
    word |= (frame_number & 0xFFFF) << 16
    return word


def frame_outputs(records, frame_number):
    table, overflows, error = cluster(records)
    boxes = box_records(table)
    outputs = [(word, 0) for word in records]
    outputs += [(word, 0) for word in boxes]
    outputs.append((summary_record(len(boxes) // 2, overflows > 0, error, frame_number), 1))
    return outputs, overflows


# outlier masks

def mask_from_rows(rows):
    mask = [[False] * COLUMNS for _ in range(ROWS)]
    for j, text in enumerate(rows):
        for i, char in enumerate(text):
            mask[j][i] = char == '#'
    return mask


def mask_random(rng, density):
    return [[rng.random() < density for _ in range(COLUMNS)] for _ in range(ROWS)]


def mask_shapes():
    rows = [''] * ROWS
    # a U whose arms meet at the bottom, and a W with three arms
    rows[0] = '#...#.....#...#...#'
    for j in range(1, 5):
        rows[j] = rows[0]
    rows[5] = '#####.....#########'
    # a comb whose teeth merge one after another into the highest-numbered box last
    rows[8] = '.' * 30 + '#.#.#.#.#.#.#.#.#.#.#'
    for j in range(9, 12):
        rows[j] = rows[8]
    rows[12] = '.' * 30 + '#####################'
    # a staircase that joins from the right, so the lower label comes from the left
    for step in range(6):
        rows[20 + step] = '.' * (60 - 4 * step) + '#####'
    # cells at the row ends, which are no neighbours of each other
    rows[40] = '#' + '.' * 78 + '#'
    rows[41] = '#' + '.' * 78 + '#'
    rows[42] = '.' * 79 + '#'
    rows[43] = '#'
    # a spiral that merges into itself
    spiral = [
        '#########',
        '#.......#',
        '#.#####.#',
        '#.#...#.#',
        '#.#.#.#.#',
        '#.#.#...#',
        '#.#.#####',
        '#.#......',
        '#.#######',
    ]
    for k, text in enumerate(spiral):
        rows[47 + k] = '.' * 40 + text
    rows[59] = '#' * COLUMNS
    return mask_from_rows(rows)


def mask_isolated(count):
    # separate cells two rows and two columns apart, in raster order
    mask = [[False] * COLUMNS for _ in range(ROWS)]
    placed = 0
    for j in range(0, ROWS, 2):
        for i in range(0, COLUMNS, 2):
            if placed < count:
                mask[j][i] = True
                placed += 1
    return mask


def mask_checkerboard():
    return [[(i + j) % 2 == 0 for i in range(COLUMNS)] for j in range(ROWS)]


def mask_reuse():
    # merges free entries in the middle of the table, then new boxes take the lowest free entries
    mask = [[False] * COLUMNS for _ in range(ROWS)]
    for i in range(0, 64, 2):
        mask[0][i] = True
    for i in range(0, 64):
        mask[1][i] = i % 8 < 3
    for i in range(0, COLUMNS, 3):
        mask[5][i] = True
    for i in range(0, COLUMNS, 2):
        mask[30][i] = True
        mask[58][i] = True
    return mask


def frame_records(rng, mask, flows='random', errors=0.0):
    records = []
    for j in range(ROWS):
        for i in range(COLUMNS):
            if flows == 'extreme':
                flow_x = -32768
                flow_y = 32767
            else:
                flow_x = rng.choice([-32768, 32767, 0, -1, 1]) if rng.random() < 0.1 else rng.randint(-32768, 32767)
                flow_y = rng.randint(-32768, 32767)
            error = rng.random() < errors
            records.append(feature_record(i, j, flow_x, flow_y, mask[j][i], error, rng.getrandbits(64)))
    return records


def case_frames(name, rng):
    """Frames of a case; None stands for a core reset ahead of the next frame."""
    if name == 'shapes':
        return [frame_records(rng, mask_shapes()), frame_records(rng, mask_reuse())]
    if name == 'overflow':
        return [
            frame_records(rng, mask_isolated(33)),
            frame_records(rng, mask_isolated(BOXES)),
            frame_records(rng, mask_checkerboard(), errors=0.001),
        ]
    if name == 'full':
        full = [[True] * COLUMNS for _ in range(ROWS)]
        empty = [[False] * COLUMNS for _ in range(ROWS)]
        return [
            frame_records(rng, full, flows='extreme'),
            frame_records(rng, empty, errors=0.01),
            frame_records(rng, full),
        ]
    if name == 'random':
        return [frame_records(rng, mask_random(rng, density), errors=0.0005) for density in (0.05, 0.3, 0.5, 0.62, 0.8)]
    if name == 'reset':
        first = frame_records(rng, mask_random(rng, 0.5))
        return [first[:2500], None, frame_records(rng, mask_random(rng, 0.4)), frame_records(rng, mask_random(rng, 0.55))]
    if name == 'boundary':
        # the model's feature records of its boundary case, as the engine hands them on
        text = (pathlib.Path(__file__).resolve().parents[2] / 'cases' / 'boundary' / 'expected.hex').read_text()
        records = [int(line, 16) for line in text.split()]
        if len(records) != COLUMNS * ROWS:
            raise ValueError(f'the boundary case holds {len(records)} feature records')
        return [records, records]
    raise ValueError(name)


def write_case(name, seed, folder):
    rng = random.Random(f'{name}-{seed}')
    stimulus = []
    expected = []
    overflows = 0
    frames_done = 0
    frames_tracked = 0
    reset = False
    for records in case_frames(name, rng):
        if records is None:
            reset = True
            frames_tracked = 0
            continue
        for index, word in enumerate(records):
            stimulus.append((int(reset and index == 0) << 64) | word)
        reset = False
        if len(records) == COLUMNS * ROWS:
            outputs, overflowing = frame_outputs(records, frames_tracked)
            frames_done += 1
            frames_tracked += 1
        else:
            outputs = [(word, 0) for word in records]
            overflowing = cluster(records)[1]
        overflows += overflowing
        expected += [(last << 64) | word for word, last in outputs]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / 'stimulus.hex').write_text(''.join(f'{word:017x}\n' for word in stimulus))
    (folder / 'expected.hex').write_text(''.join(f'{word:017x}\n' for word in expected))
    counts = (len(stimulus), len(expected), overflows, frames_done, frames_tracked)
    (folder / 'counts.hex').write_text(''.join(f'{count:08x}\n' for count in counts))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case')
    parser.add_argument('folder', type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    stimulus, expected, overflows, frames_done, frames_tracked = write_case(arguments.case, arguments.seed, arguments.folder)
    print(f'{arguments.case}: {stimulus} records in, {expected} out, {overflows} overflowing cells, {frames_done} frames done')


if __name__ == '__main__':
    main()
