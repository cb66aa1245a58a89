from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

LANES = 4
FRAME_WIDTH = 640
FRAME_HEIGHT = 480
GRID_COLUMNS = 80
GRID_ROWS = 60
FEATURES = GRID_COLUMNS * GRID_ROWS
LEVELS = 3
BOX_ENTRIES = 32
BINOMIAL = (1, 4, 6, 4, 1)

# slot layout
LEVEL_OFFSETS = (0x00000, 0x4B000, 0x5DC00)
DESCRIPTOR_OFFSET = 0x62700
DESCRIPTOR_LEVEL_PITCH = 38400
SLOT_SIZE = 0x7E900

# register offsets
ID = 0x000
COMMIT = 0x004
STATUS = 0x008
IRQ_ENABLE = 0x00C
STREAM_CONFIG = 0x010
EIGEN_THRESHOLD = 0x014
SLOT_BASE = (0x018, 0x01C, 0x020)
TRACK_CONFIG = 0x024
OUTLIER_THRESHOLD = 0x028
W_MINIMUM = 0x02C
HOMOGRAPHY = tuple(0x030 + 4 * k for k in range(9))
LOOP_CYCLES_MAX = 0x060
FRAME_COUNT = 0x064

IDENTITY = (0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x10000)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def sat16_array(values):
    return np.clip(values, -32768, 32767)


def shift_right(value, count):
    if count >= 0:
        return value >> count
    return value << -count


def shift_right_array(values, counts):
    right = values >> np.maximum(counts, 0)
    left = values << np.maximum(-counts, 0)
    return np.where(counts >= 0, right, left)


# configuration


@dataclass
class Config:
    pixel_shift: int = 0
    previous_valid: bool = False
    eigen_threshold: int = 0x1000
    slot_base: tuple = (0, 0, 0)
    iter_max: int = 5
    epsilon: int = 4
    outlier_threshold: int = 0x80
    w_minimum: int = 0x8000
    homography: tuple = IDENTITY

    def effective_pixel_shift(self):
        return min(self.pixel_shift, 8)

    def effective_iter_max(self):
        if self.iter_max == 0:
            return 1
        return min(self.iter_max, 5)

    def registers(self):
        writes = [
            (STREAM_CONFIG, (self.pixel_shift & 0xF) | (int(self.previous_valid) << 8)),
            (EIGEN_THRESHOLD, self.eigen_threshold & 0x3FFFFFF),
        ]
        for offset, base in zip(SLOT_BASE, self.slot_base):
            writes.append((offset, base & 0xFFFFF000))
        writes.append((TRACK_CONFIG, (self.iter_max & 0x7) | ((self.epsilon & 0xFF) << 8)))
        writes.append((OUTLIER_THRESHOLD, self.outlier_threshold & 0xFFFF))
        writes.append((W_MINIMUM, self.w_minimum & 0xFFFFFFFF))
        for offset, value in zip(HOMOGRAPHY, self.homography):
            writes.append((offset, value & 0xFFFFFFFF))
        return writes

    @classmethod
    def from_registers(cls, writes):
        config = cls()
        for offset, value in writes:
            value &= 0xFFFFFFFF
            if offset == STREAM_CONFIG:
                config.pixel_shift = value & 0xF
                config.previous_valid = bool(value >> 8 & 1)
            elif offset == EIGEN_THRESHOLD:
                config.eigen_threshold = value & 0x3FFFFFF
            elif offset in SLOT_BASE:
                bases = list(config.slot_base)
                bases[SLOT_BASE.index(offset)] = value & 0xFFFFF000
                config.slot_base = tuple(bases)
            elif offset == TRACK_CONFIG:
                config.iter_max = value & 0x7
                config.epsilon = value >> 8 & 0xFF
            elif offset == OUTLIER_THRESHOLD:
                config.outlier_threshold = value & 0xFFFF
            elif offset == W_MINIMUM:
                config.w_minimum = to_signed(value, 32)
            elif offset in HOMOGRAPHY:
                coefficients = list(config.homography)
                coefficients[HOMOGRAPHY.index(offset)] = to_signed(value, 32)
                config.homography = tuple(coefficients)
            else:
                raise ValueError(f"register 0x{offset:03x} is not part of the configuration")
        return config


# pyramid


def reduce_samples(samples, shift):
    samples = np.asarray(samples, dtype=np.int64)
    shift = min(shift, 8)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.minimum(255, (samples + rounding) >> shift)


def pyramid_level(image):
    height, width = image.shape
    padded = np.pad(np.asarray(image, dtype=np.int64), 2, mode="edge")
    vertical = sum(weight * padded[i:i + height:2, :] for i, weight in enumerate(BINOMIAL))
    both = sum(weight * vertical[:, j:j + width:2] for j, weight in enumerate(BINOMIAL))
    return (both + 128) >> 8


def build_pyramid(level0):
    levels = [np.asarray(level0, dtype=np.int64)]
    for _ in range(LEVELS - 1):
        levels.append(pyramid_level(levels[-1]))
    return levels


# feature geometry


def centre(level, i, j):
    return (8 * i + 4) >> level, (8 * j + 4) >> level


def centres(level, rows=GRID_ROWS, columns=GRID_COLUMNS):
    j, i = np.divmod(np.arange(rows * columns), columns)
    return (8 * i + 4) >> level, (8 * j + 4) >> level


def templates(image, cx, cy):
    height, width = image.shape
    offsets = np.arange(-4, 6)
    xs = np.clip(np.asarray(cx)[:, None] + offsets, 0, width - 1)
    ys = np.clip(np.asarray(cy)[:, None] + offsets, 0, height - 1)
    return np.asarray(image, dtype=np.int64)[ys[:, :, None], xs[:, None, :]]


def template_gradients(template):
    window = template[..., 1:9, 1:9]
    gradient_x = template[..., 1:9, 2:10] - template[..., 1:9, 0:8]
    gradient_y = template[..., 2:10, 1:9] - template[..., 0:8, 1:9]
    return window, gradient_x, gradient_y


def window_sums(template):
    _, gradient_x, gradient_y = template_gradients(template)
    a = (gradient_x * gradient_x).sum(axis=(-2, -1))
    b = (gradient_x * gradient_y).sum(axis=(-2, -1))
    c = (gradient_y * gradient_y).sum(axis=(-2, -1))
    return a, b, c


# descriptor


class Descriptor(NamedTuple):
    m_xx: int
    m_xy: int
    m_yy: int
    exponent: int
    valid: bool


INVALID_DESCRIPTOR = Descriptor(0, 0, 0, 0, False)


def descriptor(a, b, c, t):
    a = int(a)
    b = int(b)
    c = int(c)
    valid_eig = a + c > 2 * t and (a - t) * (c - t) > b * b
    det = a * c - b * b
    if not valid_eig or det <= 0:
        return INVALID_DESCRIPTOR
    L = det.bit_length()
    if L >= 18:
        Dn = det >> (L - 18)
    else:
        Dn = det << (18 - L)
    R = ((1 << 35) - 1) // Dn
    K = max(a, c, abs(b)).bit_length()
    E = 16 + L - K
    if not 0 <= E <= 63:
        return INVALID_DESCRIPTOR
    m_xx = (c * R) >> (K + 1)
    m_xy = (-b * R) >> (K + 1)
    m_yy = (a * R) >> (K + 1)
    return Descriptor(m_xx, m_xy, m_yy, E, True)


def encode_descriptor(entry):
    if not entry.valid:
        return 0
    word = entry.m_xx & 0x3FFFF
    word |= (entry.m_xy & 0x3FFFF) << 18
    word |= (entry.m_yy & 0x3FFFF) << 36
    word |= (entry.exponent & 0x3F) << 54
    word |= 1 << 60
    return word


def decode_descriptor(word):
    if not word >> 60 & 1:
        return INVALID_DESCRIPTOR
    return Descriptor(
        to_signed(word, 18),
        to_signed(word >> 18, 18),
        to_signed(word >> 36, 18),
        word >> 54 & 0x3F,
        True,
    )


def level_descriptors(image, level, threshold):
    cx, cy = centres(level)
    a, b, c = window_sums(templates(image, cx, cy))
    return [descriptor(a[n], b[n], c[n], threshold) for n in range(FEATURES)]


# prediction


def predict(homography, w_minimum, i, j):
    x = 8 * i + 4
    y = 8 * j + 4
    h = [to_signed(value, 32) for value in homography]
    u = h[0] * x + h[1] * y + h[2]
    v = h[3] * x + h[4] * y + h[5]
    w = ((h[6] * x + h[7] * y) >> 8) + h[8]
    if w < max(to_signed(w_minimum, 32), 1):
        return 0, 0, True
    d0x = sat16((64 * u) // w - 64 * x)
    d0y = sat16((64 * v) // w - 64 * y)
    return d0x, d0y, False


# iteration, one feature and one level


def region_origin(cx, cy, start):
    base_x = start[0] >> 6
    base_y = start[1] >> 6
    first_word = (cx - 3 + base_x - 8) >> 3
    first_row = cy - 3 + base_y - 8
    return first_word, first_row


def fetch_region(image, cx, cy, start):
    height, width = image.shape
    first_word, first_row = region_origin(cx, cy, start)
    region = []
    for r in range(25):
        row = min(max(first_row + r, 0), height - 1)
        pixels = []
        for w in range(4):
            word = first_word + w
            if word < 0:
                pixels += [int(image[row, 0])] * 8
            elif 8 * word >= width:
                pixels += [int(image[row, width - 1])] * 8
            else:
                pixels += [int(value) for value in image[row, 8 * word:8 * word + 8]]
        region.append(pixels)
    return region


def fetch_template(image, cx, cy):
    return [[int(value) for value in row] for row in templates(image, [cx], [cy])[0]]


def iterate(template, region, cx, cy, start, entry, iter_max, epsilon):
    dx, dy = start
    iterations = 0
    clamped = False
    if not entry.valid:
        return dx, dy, iterations, clamped
    first_word, first_row = region_origin(cx, cy, start)
    base_x = start[0] >> 6
    base_y = start[1] >> 6

    def previous(qx, qy):
        column = qx - 8 * first_word
        row = qy - first_row
        if not (0 <= column < 32 and 0 <= row < 25):
            raise IndexError(f"read ({qx}, {qy}) outside the fetched region")
        return region[row][column]

    for _ in range(iter_max):
        ix = dx >> 6
        fx = dx & 63
        iy = dy >> 6
        fy = dy & 63
        ex = 0
        ey = 0
        for y in range(8):
            for x in range(8):
                px = cx - 3 + x
                py = cy - 3 + y
                qx = px + ix
                qy = py + iy
                interpolated = bilinear(
                    previous(qx, qy), previous(qx + 1, qy), previous(qx, qy + 1), previous(qx + 1, qy + 1), fx, fy
                )
                residual = 16 * template[y + 1][x + 1] - interpolated
                gradient_x = template[y + 1][x + 2] - template[y + 1][x]
                gradient_y = template[y + 2][x + 1] - template[y][x + 1]
                ex += residual * gradient_x
                ey += residual * gradient_y

        delta_x = sat16(shift_right(entry.m_xx * ex + entry.m_xy * ey, entry.exponent - 3))
        delta_y = sat16(shift_right(entry.m_xy * ex + entry.m_yy * ey, entry.exponent - 3))
        dx, clamp_x = clamp_component(sat16(dx + delta_x), base_x)
        dy, clamp_y = clamp_component(sat16(dy + delta_y), base_y)
        clamped = clamped or clamp_x or clamp_y
        iterations += 1
        if abs(delta_x) < epsilon and abs(delta_y) < epsilon:
            break
    return dx, dy, iterations, clamped


def bilinear(top_left, top_right, bottom_left, bottom_right, fx, fy):
    h0 = top_left * (64 - fx) + top_right * fx
    h1 = bottom_left * (64 - fx) + bottom_right * fx
    return (h0 * (64 - fy) + h1 * fy + 128) >> 8


def clamp_component(value, base):
    if value >> 6 < base - 8:
        return (base - 8) << 6, True
    if value >> 6 > base + 8:
        return (base + 8) << 6, True
    return value, False


def track_level(previous_image, current_image, cx, cy, start, entry, iter_max, epsilon):
    template = fetch_template(current_image, cx, cy)
    region = fetch_region(previous_image, cx, cy, start)
    return iterate(template, region, cx, cy, start, entry, iter_max, epsilon)


# iteration, all features of one level at once


# the first len(start) features of a level in raster order, as track_level does them one by one
def track_level_all(previous_image, current_image, level, start, entries, iter_max, epsilon):
    count = len(start)
    cx, cy = centres(level)
    cx = cx[:count]
    cy = cy[:count]
    template = templates(current_image, cx, cy)
    window, gradient_x, gradient_y = template_gradients(template)
    scaled = 16 * window

    m_xx = np.array([entry.m_xx for entry in entries], dtype=np.int64)
    m_xy = np.array([entry.m_xy for entry in entries], dtype=np.int64)
    m_yy = np.array([entry.m_yy for entry in entries], dtype=np.int64)
    shift = np.array([entry.exponent for entry in entries], dtype=np.int64) - 3
    active = np.array([entry.valid for entry in entries], dtype=bool)

    start = np.asarray(start, dtype=np.int64)
    d = start.copy()
    lower = (start >> 6) - 8
    upper = (start >> 6) + 8
    iterations = np.zeros(count, dtype=np.int64)
    clamped = np.zeros(count, dtype=bool)

    previous_image = np.asarray(previous_image, dtype=np.int64)
    height, width = previous_image.shape
    offsets = np.arange(-3, 5)
    px = cx[:, None, None] + offsets[None, None, :]
    py = cy[:, None, None] + offsets[None, :, None]

    for _ in range(iter_max):
        index = np.nonzero(active)[0]
        if index.size == 0:
            break
        ix = (d[index, 0] >> 6)[:, None, None]
        fx = (d[index, 0] & 63)[:, None, None]
        iy = (d[index, 1] >> 6)[:, None, None]
        fy = (d[index, 1] & 63)[:, None, None]

        # region reads are edge replicated, which the clamp keeps inside the region
        x0 = np.clip(px[index] + ix, 0, width - 1)
        x1 = np.clip(px[index] + ix + 1, 0, width - 1)
        y0 = np.clip(py[index] + iy, 0, height - 1)
        y1 = np.clip(py[index] + iy + 1, 0, height - 1)
        interpolated = bilinear(previous_image[y0, x0], previous_image[y0, x1], previous_image[y1, x0], previous_image[y1, x1], fx, fy)
        residual = scaled[index] - interpolated
        ex = (residual * gradient_x[index]).sum(axis=(1, 2))
        ey = (residual * gradient_y[index]).sum(axis=(1, 2))

        delta_x = sat16_array(shift_right_array(m_xx[index] * ex + m_xy[index] * ey, shift[index]))
        delta_y = sat16_array(shift_right_array(m_xy[index] * ex + m_yy[index] * ey, shift[index]))
        moved = sat16_array(d[index] + np.stack([delta_x, delta_y], axis=1))
        below = (moved >> 6) < lower[index]
        above = (moved >> 6) > upper[index]
        moved = np.where(below, lower[index] << 6, moved)
        moved = np.where(above, upper[index] << 6, moved)
        d[index] = moved
        clamped[index] |= (below | above).any(axis=1)
        iterations[index] += 1

        converged = (np.abs(delta_x) < epsilon) & (np.abs(delta_y) < epsilon)
        active[index[converged]] = False
    return d, iterations, clamped


# records


def feature_cycles(iterations):
    return 30 + (64 // LANES + 10) * sum(iterations)


def encode_feature(flow_x, flow_y, i, j, iterations, valid, outlying, clamped, no_prediction, error):
    word = flow_x & 0xFFFF
    word |= (flow_y & 0xFFFF) << 16
    word |= (i & 0x7F) << 32
    word |= (j & 0x3F) << 39
    word |= (iterations[2] & 0x7) << 45
    word |= (iterations[1] & 0x7) << 48
    word |= (iterations[0] & 0x7) << 51
    word |= int(valid) << 54
    word |= int(outlying) << 55
    word |= int(clamped) << 56
    word |= int(no_prediction) << 57
    word |= int(error) << 58
    return word


def decode_feature(word):
    if word >> 62 != 0:
        raise ValueError("not a feature record")
    return dict(
        flow_x=to_signed(word, 16),
        flow_y=to_signed(word >> 16, 16),
        i=word >> 32 & 0x7F,
        j=word >> 39 & 0x3F,
        iterations=(word >> 51 & 7, word >> 48 & 7, word >> 45 & 7),
        valid=bool(word >> 54 & 1),
        outlying=bool(word >> 55 & 1),
        clamped=bool(word >> 56 & 1),
        no_prediction=bool(word >> 57 & 1),
        error=bool(word >> 58 & 1),
    )


def encode_box(box):
    first = 0b10 << 62
    first |= (box.index & 0x1F) << 57
    first |= (box.first_column & 0x7F) << 50
    first |= (box.last_column & 0x7F) << 43
    first |= (box.first_row & 0x3F) << 37
    first |= (box.last_row & 0x3F) << 31
    first |= (box.cells & 0x1FFF) << 18
    second = 0b11 << 62
    second |= (box.sum_x & 0x7FFFFFFF) << 31
    second |= box.sum_y & 0x7FFFFFFF
    return first, second


def encode_summary(boxes, overflow, error, frame_number):
    word = 0b01 << 62
    word |= boxes & 0x3F
    word |= int(overflow) << 6
    word |= int(error) << 7
    word |= (frame_number & 0xFFFF) << 16
    return word


# clustering


@dataclass
class Box:
    index: int
    first_column: int
    last_column: int
    first_row: int
    last_row: int
    cells: int
    sum_x: int
    sum_y: int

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


def box_distance(box, i, j):
    # manhattan distance from the cell to the nearest cell of the bounding box
    distance_x = max(box.first_column - i, 0, i - box.last_column)
    distance_y = max(box.first_row - j, 0, j - box.last_row)
    return distance_x + distance_y


def cluster(outlying, flow_x, flow_y, columns=GRID_COLUMNS):
    table = [None] * BOX_ENTRIES
    above = [None] * columns
    overflow = False
    for n, is_outlying in enumerate(outlying):
        j, i = divmod(n, columns)
        if i == 0:
            left = None
        if not is_outlying:
            above[i] = None
            left = None
            continue

        labels = {label for label in (above[i], left) if label is not None}
        if not labels:
            free = [k for k in range(BOX_ENTRIES) if table[k] is None]
            if free:
                label = free[0]
                table[label] = Box(label, i, i, j, j, 0, 0, 0)
            else:
                overflow = True
                label = min(range(BOX_ENTRIES), key=lambda k: (box_distance(table[k], i, j), k))
        elif len(labels) == 1:
            label = labels.pop()
        else:
            label = min(labels)
            merged = max(labels)
            table[label].absorb(table[merged])
            table[merged] = None
            above = [label if entry == merged else entry for entry in above]

        table[label].add(i, j, int(flow_x[n]), int(flow_y[n]))
        above[i] = label
        left = label
    return [box for box in table if box is not None], overflow


# frame


@dataclass
class FrameResult:
    records: list
    d0: np.ndarray
    no_prediction: np.ndarray
    d: np.ndarray
    level_d: np.ndarray
    level_clamped: np.ndarray
    flow: np.ndarray
    iterations: np.ndarray
    valid: np.ndarray
    outlying: np.ndarray
    clamped: np.ndarray
    error: np.ndarray
    cycles: np.ndarray
    descriptors: list
    boxes: list = field(default_factory=list)
    overflow: bool = False
    box_records: list = field(default_factory=list)
    summary: int = 0


# boxes and the summary need every feature, so they are formed only when all are tracked
def track_frame(previous_pyramid, current_pyramid, config, frame_number=0, features=FEATURES, read_error=None):
    descriptors = {
        level: level_descriptors(current_pyramid[level], level, config.eigen_threshold)[:features]
        for level in range(LEVELS)
    }
    iter_max = config.effective_iter_max()

    predictions = [predict(config.homography, config.w_minimum, n % GRID_COLUMNS, n // GRID_COLUMNS) for n in range(features)]
    d0 = np.array([[p[0], p[1]] for p in predictions], dtype=np.int64).reshape(features, 2)
    no_prediction = np.array([p[2] for p in predictions], dtype=bool)

    iterations = np.zeros((features, LEVELS), dtype=np.int64)
    level_d = np.zeros((features, LEVELS, 2), dtype=np.int64)
    level_clamped = np.zeros((features, LEVELS), dtype=bool)
    start = d0 >> 2
    for level in (2, 1, 0):
        level_d[:, level], iterations[:, level], level_clamped[:, level] = track_level_all(
            previous_pyramid[level], current_pyramid[level], level, start, descriptors[level], iter_max, config.epsilon
        )
        start = sat16_array(2 * level_d[:, level])
    d = level_d[:, 0]
    clamped = level_clamped.any(axis=1)

    error = np.zeros(features, dtype=bool) if read_error is None else np.asarray(read_error, dtype=bool)[:features]
    descriptors_valid = np.array(
        [all(descriptors[level][n].valid for level in range(LEVELS)) for n in range(features)], dtype=bool
    )
    valid = descriptors_valid & ~error
    residual = np.abs(d - d0).sum(axis=1)
    outlying = valid & ~no_prediction & (clamped | (residual > config.outlier_threshold))
    flow = sat16_array(-d)
    cycles = np.array([feature_cycles(row) for row in iterations], dtype=np.int64)

    records = []
    for n in range(features):
        j, i = divmod(n, GRID_COLUMNS)
        records.append(encode_feature(
            int(flow[n, 0]), int(flow[n, 1]), i, j, [int(k) for k in iterations[n]],
            valid[n], outlying[n], clamped[n], no_prediction[n], error[n],
        ))

    result = FrameResult(
        records, d0, no_prediction, d, level_d, level_clamped, flow, iterations, valid, outlying, clamped, error, cycles,
        [descriptors[level] for level in range(LEVELS)],
    )
    if features == FEATURES:
        result.boxes, result.overflow = cluster(outlying, flow[:, 0], flow[:, 1])
        for box in result.boxes:
            result.box_records.extend(encode_box(box))
        result.summary = encode_summary(len(result.boxes), result.overflow, error.any(), frame_number)
    return result


def run_frame(previous_pyramid, samples, config, frame_number=0, features=FEATURES):
    current_pyramid = build_pyramid(reduce_samples(samples, config.effective_pixel_shift()))
    return current_pyramid, track_frame(previous_pyramid, current_pyramid, config, frame_number, features)


# slot image


def slot_image(pyramid, descriptors=None):
    image = bytearray(SLOT_SIZE)
    for level in range(LEVELS):
        data = np.asarray(pyramid[level], dtype=np.uint8).tobytes()
        image[LEVEL_OFFSETS[level]:LEVEL_OFFSETS[level] + len(data)] = data
    if descriptors is not None:
        for level in range(LEVELS):
            for n, entry in enumerate(descriptors[level]):
                address = DESCRIPTOR_OFFSET + DESCRIPTOR_LEVEL_PITCH * level + 8 * n
                image[address:address + 8] = encode_descriptor(entry).to_bytes(8, "little")
    return bytes(image)


def pyramid_from_slot(image):
    levels = []
    for level in range(LEVELS):
        width = FRAME_WIDTH >> level
        height = FRAME_HEIGHT >> level
        data = np.frombuffer(image, dtype=np.uint8, count=width * height, offset=LEVEL_OFFSETS[level])
        levels.append(data.reshape(height, width).astype(np.int64))
    return levels
