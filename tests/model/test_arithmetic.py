from fractions import Fraction

import numpy as np
import pytest

import ofe_model as model


def fails(check, *arguments):
    with pytest.raises(AssertionError):
        check(*arguments)


# descriptor


def check_inverse(a, b, c, entry):
    det = a * c - b * b
    assert entry.valid
    scale = Fraction(2) ** entry.exponent
    for mantissa, exact in ((entry.m_xx, Fraction(c, det)), (entry.m_xy, Fraction(-b, det)), (entry.m_yy, Fraction(a, det))):
        # truncating det to 18 bits and flooring R and m leave at most three mantissa steps
        assert abs(mantissa - exact * scale) <= 3, (mantissa, float(exact * scale))
        assert -(1 << 17) <= mantissa < 1 << 17


def test_descriptor_hand_computed():
    # det 16 normalizes to 2^17, R = 2^18 - 1, K = 3, E = 16 + 5 - 3
    entry = model.descriptor(4, 0, 4, 0)
    assert entry == model.Descriptor(65535, 0, 65535, 18, True)
    check_inverse(4, 0, 4, entry)


def test_descriptor_matches_fractions():
    rng = np.random.default_rng(1)
    checked = 0
    for _ in range(2000):
        a = int(rng.integers(1, 1 << 22))
        c = int(rng.integers(1, 1 << 22))
        limit = int(np.sqrt(a * c))
        b = int(rng.integers(-limit, limit + 1))
        entry = model.descriptor(a, b, c, 0)
        if entry.valid:
            check_inverse(a, b, c, entry)
            checked += 1
    assert checked > 1900


def test_descriptor_wrong_inverse_fails():
    entry = model.descriptor(4000, 1000, 3000, 0)
    fails(check_inverse, 4000, 1000, 3000, entry._replace(m_xy=entry.m_xy + 4))
    fails(check_inverse, 4000, 1000, 3000, entry._replace(exponent=entry.exponent + 1))


def test_descriptor_threshold():
    assert model.descriptor(101, 0, 101, 100).valid
    assert not model.descriptor(100, 0, 100, 100).valid
    # trace above 2t but the smaller eigenvalue below t
    assert not model.descriptor(1000, 0, 100, 200).valid
    assert model.descriptor(1000, 0, 201, 200).valid
    # (a - t)(c - t) = b^2 exactly is not enough
    assert not model.descriptor(110, 10, 110, 100).valid
    assert model.descriptor(111, 10, 110, 100).valid


def test_descriptor_negative_exponent_is_invalid():
    # det = 1 against max 4190210 gives E = 16 + 1 - 22 = -5
    a = 2047 * 2047 + 1
    assert model.descriptor(a, 2047, 1, 0) == model.INVALID_DESCRIPTOR
    assert model.encode_descriptor(model.descriptor(a, 2047, 1, 0)) == 0


def test_descriptor_small_det_shifts_left():
    entry = model.descriptor(3, 1, 2, 0)
    # det 5, L 3, Dn 5 << 15 = 163840, R = 209715, K = 2
    assert entry == model.Descriptor((2 * 209715) >> 3, (-1 * 209715) >> 3, (3 * 209715) >> 3, 17, True)
    check_inverse(3, 1, 2, entry)


def check_descriptor_word(entry, word):
    assert model.encode_descriptor(entry) == word
    assert model.decode_descriptor(word) == entry


def test_descriptor_layout():
    entry = model.Descriptor(-2, 5, -(1 << 17), 33, True)
    word = (0x3FFFE) | (5 << 18) | (0x20000 << 36) | (33 << 54) | (1 << 60)
    check_descriptor_word(entry, word)
    fails(check_descriptor_word, entry, word ^ (1 << 61))
    fails(check_descriptor_word, entry, word ^ (1 << 54))


# pixel reduction and pyramid


def test_reduction_rounds_and_saturates():
    assert list(model.reduce_samples([0, 1, 2, 3, 1020, 1022, 1023, 65535], 2)) == [0, 0, 1, 1, 255, 255, 255, 255]
    assert list(model.reduce_samples([7, 255, 256, 65535], 0)) == [7, 255, 255, 255]
    assert list(model.reduce_samples([127, 128, 65535], 8)) == [0, 1, 255]
    assert list(model.reduce_samples([127, 128, 65535], 15)) == [0, 1, 255]


def reference_level(image):
    height, width = image.shape
    weights = model.BINOMIAL
    out = np.zeros((height // 2, width // 2), dtype=np.int64)
    for y in range(height // 2):
        for x in range(width // 2):
            total = 0
            for i in range(5):
                for j in range(5):
                    row = min(max(2 * y + i - 2, 0), height - 1)
                    column = min(max(2 * x + j - 2, 0), width - 1)
                    total += weights[i] * weights[j] * int(image[row, column])
            out[y, x] = (total + 128) >> 8
    return out


def check_level(image, expected):
    assert np.array_equal(model.pyramid_level(image), expected)


def test_pyramid_of_constant_image():
    for value in (0, 1, 127, 255):
        levels = model.build_pyramid(np.full((480, 640), value))
        assert [level.shape for level in levels] == [(480, 640), (240, 320), (120, 160)]
        for level in levels:
            assert (level == value).all()


def test_pyramid_impulse():
    image = np.zeros((8, 8), dtype=np.int64)
    image[4, 4] = 255
    level = model.pyramid_level(image)
    # output (2, 2) sits on the impulse with weight 36, its neighbours with 6 and the diagonals with 1
    assert level[2, 2] == (36 * 255 + 128) >> 8
    assert level[2, 1] == (6 * 255 + 128) >> 8
    assert level[1, 1] == (1 * 255 + 128) >> 8
    assert level[0, 0] == 0


def test_pyramid_matches_direct_formula():
    rng = np.random.default_rng(2)
    image = rng.integers(0, 256, (24, 32))
    check_level(image, reference_level(image))


def test_pyramid_wrong_value_fails():
    rng = np.random.default_rng(3)
    image = rng.integers(0, 256, (16, 16))
    expected = reference_level(image)
    expected[0, 0] += 1
    fails(check_level, image, expected)


# gradients and window sums


def test_window_sums_of_ramp():
    # I = 3x + 5y has Ix = 6 and Iy = 10 everywhere inside
    y, x = np.mgrid[0:60, 0:80]
    image = 3 * x + 5 * y
    a, b, c = model.window_sums(model.templates(image, [40], [30]))
    assert (a[0], b[0], c[0]) == (64 * 36, 64 * 60, 64 * 100)


def test_window_sums_replicate_edges():
    # at the corner, the window's first row and column read the replicated edge
    y, x = np.mgrid[0:16, 0:16]
    image = 3 * x + 5 * y
    window, gradient_x, gradient_y = model.template_gradients(model.templates(image, [1], [1])[0])
    assert list(gradient_x[0, :4]) == [0, 0, 3, 6]
    assert list(gradient_y[:4, 0]) == [0, 0, 5, 10]
    assert window[0, 0] == 0


# prediction


def check_prediction(homography, w_minimum, i, j, expected):
    assert model.predict(homography, w_minimum, i, j) == expected


def test_prediction_identity():
    for j in range(model.GRID_ROWS):
        for i in range(model.GRID_COLUMNS):
            assert model.predict(model.IDENTITY, 0x8000, i, j) == (0, 0, False)


def test_prediction_hand_computed():
    # translation by (2.5, -1.25) pixels
    shift = (0x10000, 0, 0x28000, 0, 0x10000, -0x14000, 0, 0, 0x10000)
    check_prediction(shift, 0x8000, 7, 3, (160, -80, False))
    fails(check_prediction, shift, 0x8000, 7, 3, (160, -81, False))

    # scale 1/3 about the origin: at X = Y = 4, 64 x 4 / 3 floors to 85, so d0 = 85 - 256 = -171
    third = (0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x30000)
    check_prediction(third, 0x8000, 0, 0, (-171, -171, False))

    # the division floors: -256 / 3 gives -86, not -85
    mirror = (-0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x30000)
    check_prediction(mirror, 0x8000, 0, 0, (-342, -171, False))
    fails(check_prediction, mirror, 0x8000, 0, 0, (-341, -171, False))

    # H6 carries 24 fraction bits, so 2^18 at X = 4 gives W = 1 + 1/16 and 64 x 4 / W floors to 240
    perspective = (0x10000, 0, 0, 0, 0x10000, 0, 1 << 18, 0, 0x10000)
    check_prediction(perspective, 0x8000, 0, 0, (-16, -16, False))


def test_prediction_saturates():
    far = (0x10000, 0, 0x10000 * 600, 0, 0x10000, -0x10000 * 600, 0, 0, 0x10000)
    check_prediction(far, 0x8000, 0, 0, (32767, -32768, False))


def test_no_prediction_below_minimum():
    # W = H8 alone; the limit is max(W_MINIMUM, 1)
    homography = list(model.IDENTITY)
    homography[8] = 0x7FFF
    check_prediction(homography, 0x8000, 5, 5, (0, 0, True))
    homography[8] = 0x8000
    assert model.predict(homography, 0x8000, 5, 5)[2] is False
    homography[8] = 0
    check_prediction(homography, -5, 5, 5, (0, 0, True))
    homography[8] = 1
    assert model.predict(homography, -5, 5, 5)[2] is False
    homography[8] = -0x10000
    check_prediction(homography, 0x80000000, 5, 5, (0, 0, True))


# records


def check_feature_word(fields, word):
    assert model.encode_feature(**fields) == word
    decoded = model.decode_feature(word)
    assert decoded["flow_x"] == fields["flow_x"] and decoded["flow_y"] == fields["flow_y"]
    assert decoded["iterations"] == tuple(fields["iterations"])


def test_feature_record_layout():
    fields = dict(flow_x=-2, flow_y=0x1234, i=79, j=59, iterations=[3, 4, 5], valid=True, outlying=False,
                  clamped=True, no_prediction=False, error=True)
    word = 0xFFFE | 0x1234 << 16 | 79 << 32 | 59 << 39 | 5 << 45 | 4 << 48 | 3 << 51 | 1 << 54 | 1 << 56 | 1 << 58
    assert word == 0x055CBDCF1234FFFE
    check_feature_word(fields, word)
    fails(check_feature_word, fields, word ^ 1 << 55)
    fails(check_feature_word, fields, word ^ 1 << 47)


def check_box_words(box, words):
    assert model.encode_box(box) == words


def test_box_and_summary_layout():
    box = model.Box(index=31, first_column=1, last_column=79, first_row=2, last_row=59, cells=4800, sum_x=-1, sum_y=(1 << 30) - 1)
    first = 2 << 62 | 31 << 57 | 1 << 50 | 79 << 43 | 2 << 37 | 59 << 31 | 4800 << 18
    second = 3 << 62 | 0x7FFFFFFF << 31 | 0x3FFFFFFF
    assert (first, second) == (0xBE06785DCB000000, 0xFFFFFFFFBFFFFFFF)
    check_box_words(box, (first, second))
    fails(check_box_words, box, (first ^ 1 << 18, second))
    fails(check_box_words, box, (first, second ^ 1 << 30))
    assert model.encode_summary(32, True, False, 0xFFFF) == 1 << 62 | 0xFFFF << 16 | 1 << 6 | 32
    assert model.encode_summary(0, False, True, 2) == 1 << 62 | 2 << 16 | 1 << 7


def check_cycles(iterations, cycles):
    assert model.feature_cycles(iterations) == cycles


def test_cycles_per_feature():
    check_cycles([5, 5, 5], 420)
    check_cycles([0, 0, 0], 30)
    check_cycles([1, 2, 0], 30 + 3 * 26)
    fails(check_cycles, [5, 5, 5], 419)


# registers


def test_register_round_trip():
    config = model.Config(pixel_shift=2, previous_valid=True, eigen_threshold=0x123, slot_base=(0x100000, 0x200000, 0x300000),
                          iter_max=7, epsilon=9, outlier_threshold=0xFFFF, w_minimum=-5,
                          homography=(1, -2, 3, -4, 5, -6, 7, -8, -0x80000000))
    assert model.Config.from_registers(config.registers()) == config
    assert config.effective_iter_max() == 5
    assert model.Config(iter_max=0).effective_iter_max() == 1
    assert model.Config(pixel_shift=12).effective_pixel_shift() == 8
