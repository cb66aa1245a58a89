"""Pyramid, descriptors and framing after the specification's formulas.

A line that pix_tuser interrupts after at least one beat is padded like a short
line and counts as a line, and the missing rows after it repeat it.
"""

import numpy as np

WIDTH = 640
HEIGHT = 480
LEVELS = 3
KERNEL = (1, 4, 6, 4, 1)
LEVEL_OFFSET = (0x00000, 0x4B000, 0x5DC00)
DESCRIPTOR_OFFSET = 0x62700
DESCRIPTOR_PITCH = 38400
SLOT_SIZE = 0x7E900

EVENTS = ("overrun", "short_line", "long_line", "short_frame", "long_frame", "unframed")


def reduce_sample(sample, shift):
    s = min(shift, 8)
    rounding = (1 << (s - 1)) if s > 0 else 0
    return min(255, (sample + rounding) >> s)


class Framer:
    """Turns a beat stream into frames of 480 lines of 640 reduced pixels."""

    def __init__(self, frame_configs):
        self.configs = iter(frame_configs)
        self.frames = []
        self.windows = [set()]
        self.state = "unframed"
        self.rows = []
        self.line = []
        self.shift = 0

    def event(self, name):
        self.windows[-1].add(name)

    def end_line(self):
        if len(self.line) < WIDTH:
            self.event("short_line")
            self.line = self.line + [self.line[-1]] * (WIDTH - len(self.line))
        self.rows.append(self.line)
        self.line = []
        if len(self.rows) == HEIGHT:
            self.frames.append(np.array(self.rows, dtype=np.int64))

    def start(self):
        # a pix_tuser before 480 lines ends the frame: missing rows repeat the last one
        if self.state in ("line", "drop_line"):
            if self.line:
                self.end_line()
            if len(self.rows) < HEIGHT:
                self.event("short_frame")
                while len(self.rows) < HEIGHT:
                    self.rows.append(list(self.rows[-1]))
                self.frames.append(np.array(self.rows, dtype=np.int64))
        discard, shift = next(self.configs)
        self.windows.append(set())
        self.rows = []
        self.line = []
        if discard:
            self.event("overrun")
            self.frames.append(None)
            self.state = "discard"
        else:
            self.shift = shift
            self.state = "line"

    def beat(self, data, user, last):
        if user:
            self.start()
        if self.state == "unframed":
            self.event("unframed")
        elif self.state == "after":
            self.event("long_frame")
        elif self.state in ("drop_line", "drop_after"):
            self.event("long_line")
            if last:
                self.state = "line" if self.state == "drop_line" else "after"
        elif self.state == "line":
            self.line.append(reduce_sample(data, self.shift))
            if len(self.line) == WIDTH or last:
                ended_at_width = len(self.line) == WIDTH
                self.end_line()
                done = len(self.rows) == HEIGHT
                if ended_at_width and not last:
                    self.state = "drop_after" if done else "drop_line"
                elif done:
                    self.state = "after"


def run_framing(beats, frame_configs):
    """beats: (data, user, last); frame_configs: (discard, shift) for each pix_tuser."""
    framer = Framer(frame_configs)
    for data, user, last in beats:
        framer.beat(data, user, last)
    if framer.state in ("line", "drop_line"):
        raise ValueError("the stream ends inside a frame")
    return framer.frames, framer.windows


def clamp(values, limit):
    return np.clip(values, 0, limit - 1)


def reduce_level(image):
    """L[k+1](x, y) = (sum w[i] w[j] L[k](c(2x + j - 2), c(2y + i - 2)) + 128) >> 8"""
    height, width = image.shape
    ys = np.arange(height // 2)
    xs = np.arange(width // 2)
    total = np.zeros((height // 2, width // 2), dtype=np.int64)
    for i, wi in enumerate(KERNEL):
        rows = clamp(2 * ys + i - 2, height)
        for j, wj in enumerate(KERNEL):
            columns = clamp(2 * xs + j - 2, width)
            total += wi * wj * image[rows[:, None], columns[None, :]]
    return (total + 128) >> 8


def pyramid(level0):
    levels = [np.asarray(level0, dtype=np.int64)]
    for _ in range(LEVELS - 1):
        levels.append(reduce_level(levels[-1]))
    return levels


def window_sums(image, level):
    """a, b, c over each feature's 8 x 8 window, reads outside the level replicated."""
    height, width = image.shape
    i = np.arange(80)
    j = np.arange(60)
    cx = (8 * i + 4) >> level
    cy = (8 * j + 4) >> level
    offsets = np.arange(-3, 5)
    x = cx[:, None] + offsets[None, :]
    y = cy[:, None] + offsets[None, :]
    xg = x[None, :, None, :]
    yg = y[:, None, :, None]

    def read(px, py):
        return image[clamp(py, height), clamp(px, width)]

    ix = read(xg + 1, yg) - read(xg - 1, yg)
    iy = read(xg, yg + 1) - read(xg, yg - 1)
    a = (ix * ix).sum(axis=(2, 3))
    b = (ix * iy).sum(axis=(2, 3))
    c = (iy * iy).sum(axis=(2, 3))
    return a, b, c


def descriptor_word(a, b, c, t):
    valid_eig = (a + c > 2 * t) and ((a - t) * (c - t) > b * b)
    det = a * c - b * b
    if not valid_eig or det <= 0:
        return 0
    length = det.bit_length()
    normal = det >> (length - 18) if length >= 18 else det << (18 - length)
    reciprocal = ((1 << 35) - 1) // normal
    k = max(a, c, abs(b)).bit_length()
    exponent = 16 + length - k
    if not 0 <= exponent <= 63:
        return 0
    m_xx = (c * reciprocal) >> (k + 1)
    m_xy = (-b * reciprocal) >> (k + 1)
    m_yy = (a * reciprocal) >> (k + 1)
    return (m_xx & 0x3FFFF) | (m_xy & 0x3FFFF) << 18 | (m_yy & 0x3FFFF) << 36 | exponent << 54 | 1 << 60


def descriptors(image, level, threshold):
    a, b, c = window_sums(image, level)
    return [[descriptor_word(int(a[jj, ii]), int(b[jj, ii]), int(c[jj, ii]), threshold)
             for ii in range(80)] for jj in range(60)]


def slot_image(levels, words):
    image = bytearray(SLOT_SIZE)
    for level in range(LEVELS):
        data = np.asarray(levels[level], dtype=np.uint8).tobytes()
        image[LEVEL_OFFSET[level]:LEVEL_OFFSET[level] + len(data)] = data
        for jj in range(60):
            for ii in range(80):
                address = DESCRIPTOR_OFFSET + DESCRIPTOR_PITCH * level + 8 * (80 * jj + ii)
                image[address:address + 8] = words[level][jj][ii].to_bytes(8, "little")
    return bytes(image)


def frame_image(level0, threshold):
    levels = pyramid(level0)
    words = [descriptors(levels[level], level, threshold) for level in range(LEVELS)]
    return levels, words, slot_image(levels, words)
