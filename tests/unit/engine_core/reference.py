LEVEL_SIZES = {0: (640, 480), 1: (320, 240), 2: (160, 120)}


def centre(level, column, row):
    step = 8 >> level
    return step * column + step // 2, step * row + step // 2


def sat16(value):
    return max(-32768, min(32767, value))


def pixel(image, x, y):
    height, width = image.shape
    return int(image[min(max(y, 0), height - 1), min(max(x, 0), width - 1)])


def window_tensor(image, cx, cy):
    a = b = c = 0
    for y in range(cy - 3, cy + 5):
        for x in range(cx - 3, cx + 5):
            ix = pixel(image, x + 1, y) - pixel(image, x - 1, y)
            iy = pixel(image, x, y + 1) - pixel(image, x, y - 1)
            a += ix * ix
            b += ix * iy
            c += iy * iy
    return a, b, c


def descriptor(a, b, c, threshold):
    """Returns (m_xx, m_xy, m_yy, exponent, valid)."""
    valid_eig = (a + c > 2 * threshold) and ((a - threshold) * (c - threshold) > b * b)
    det = a * c - b * b
    if not valid_eig or det <= 0:
        return 0, 0, 0, 0, False
    length = det.bit_length()
    if length >= 18:
        normal = det >> (length - 18)
    else:
        normal = det << (18 - length)
    inverse = ((1 << 35) - 1) // normal
    k = max(a, c, abs(b)).bit_length()
    exponent = 16 + length - k
    if not 0 <= exponent <= 63:
        return 0, 0, 0, 0, False
    m_xx = (c * inverse) >> (k + 1)
    m_xy = (-b * inverse) >> (k + 1)
    m_yy = (a * inverse) >> (k + 1)
    return m_xx, m_xy, m_yy, exponent, True


def shift(value, count):
    return value >> count if count >= 0 else value << -count


def clamp(value, base):
    whole = value >> 6
    if whole < base - 8:
        return (base - 8) * 64, True
    if whole > base + 8:
        return (base + 8) * 64, True
    return value, False


def level_template(current, cx, cy):
    return {(x, y): pixel(current, cx + x, cy + y) for y in range(-4, 6) for x in range(-4, 6)}


def error_sums(previous, template, cx, cy, dx, dy):
    """ex and ey of one iteration at displacement (dx, dy)."""
    ix, fx = dx >> 6, dx & 63
    iy, fy = dy >> 6, dy & 63
    ex = ey = 0
    for y in range(-3, 5):
        for x in range(-3, 5):
            qx, qy = cx + x + ix, cy + y + iy
            h0 = pixel(previous, qx, qy) * (64 - fx) + pixel(previous, qx + 1, qy) * fx
            h1 = pixel(previous, qx, qy + 1) * (64 - fx) + pixel(previous, qx + 1, qy + 1) * fx
            interpolated = (h0 * (64 - fy) + h1 * fy + 128) >> 8
            residual = 16 * template[x, y] - interpolated
            ex += residual * (template[x + 1, y] - template[x - 1, y])
            ey += residual * (template[x, y + 1] - template[x, y - 1])
    return ex, ey


def track_level(previous, current, cx, cy, start, m, exponent, descriptor_valid,
                iter_max, epsilon):
    """One level: returns ((dx, dy), iterations, clamp).

    previous and current are the level's images, start = (dsx, dsy) in 1/64
    pixel, m = (m_xx, m_xy, m_yy)."""
    dx, dy = start
    if not descriptor_valid:
        return (dx, dy), 0, False
    base_x, base_y = dx >> 6, dy >> 6
    m_xx, m_xy, m_yy = m
    template = level_template(current, cx, cy)
    clamped = False
    iterations = 0
    while True:
        ex, ey = error_sums(previous, template, cx, cy, dx, dy)
        delta_x = sat16(shift(m_xx * ex + m_xy * ey, exponent - 3))
        delta_y = sat16(shift(m_xy * ex + m_yy * ey, exponent - 3))
        dx, clamp_x = clamp(sat16(dx + delta_x), base_x)
        dy, clamp_y = clamp(sat16(dy + delta_y), base_y)
        clamped = clamped or clamp_x or clamp_y
        iterations += 1
        if iterations == iter_max or (abs(delta_x) < epsilon and abs(delta_y) < epsilon):
            return (dx, dy), iterations, clamped
