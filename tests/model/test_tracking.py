import time

import numpy as np
import pytest

import ofe_model as model

IDENTITY_INVERSE = model.Descriptor(1 << 16, 0, 1 << 16, 22, True)


def fails(check, *arguments):
    with pytest.raises(AssertionError):
        check(*arguments)


def ramp_template(offset=100):
    # T = offset + (x - cx) over the 10 x 10 template, so Ix = 2 and Iy = 0
    return [[offset + column - 4 for column in range(10)] for _ in range(10)]


def flat_region(value=100):
    return [[value] * 32 for _ in range(25)]


def test_bilinear_hand_computed():
    # h0 = 100 x 48 + 200 x 16 = 8000, h1 = 50 x 48 + 150 x 16 = 4800, (8000 x 32 + 4800 x 32 + 128) >> 8 = 1600
    assert model.bilinear(100, 200, 50, 150, 16, 32) == 1600
    assert model.bilinear(100, 200, 50, 150, 0, 0) == 1600
    assert model.bilinear(255, 255, 255, 255, 63, 63) == 4080
    assert model.bilinear(0, 1, 0, 1, 1, 0) == 0
    assert model.bilinear(0, 1, 0, 1, 2, 0) == 1


def test_single_iteration_hand_computed():
    # r = 16 (x - cx) against a flat 100, so ex = 8 rows x 2 x 16 x (-3 + ... + 4) = 1024 and ey = 0;
    # delta_x = (2^16 x 1024) >> (22 - 3) = 128
    result = model.iterate(ramp_template(), flat_region(), 40, 30, (0, 0), IDENTITY_INVERSE, 1, 0)
    assert result == (128, 0, 1, False)

    # a fraction in the start displacement leaves J of a flat region unchanged
    result = model.iterate(ramp_template(), flat_region(), 40, 30, (32, -16), IDENTITY_INVERSE, 1, 0)
    assert result == (160, -16, 1, False)


def test_negative_shift_saturates_and_clamps():
    # E = 2 shifts left by one: 2^27 saturates to 32767, whose integer part 511 is clamped to base + 8
    entry = IDENTITY_INVERSE._replace(exponent=2)
    result = model.iterate(ramp_template(), flat_region(), 40, 30, (0, 0), entry, 1, 0)
    assert result == (8 << 6, 0, 1, True)

    # against a brighter region ex is negative and d goes below base - 8, with base = -3 from a start of -130
    result = model.iterate(ramp_template(), flat_region(120), 40, 30, (-130, 70), entry, 1, 0)
    assert result == ((-3 - 8) << 6, 70, 1, True)


def test_epsilon_and_iteration_limit():
    # delta_x is 128 on every iteration, so EPSILON 129 stops after the first and EPSILON 128 does not
    assert model.iterate(ramp_template(), flat_region(), 40, 30, (0, 0), IDENTITY_INVERSE, 5, 129)[2] == 1
    assert model.iterate(ramp_template(), flat_region(), 40, 30, (0, 0), IDENTITY_INVERSE, 3, 128)[2] == 3


def test_invalid_descriptor_skips_level():
    assert model.iterate(ramp_template(), flat_region(), 40, 30, (-70, 33), model.INVALID_DESCRIPTOR, 5, 0) == (-70, 33, 0, False)


def test_region_origin_and_edge_words():
    image = np.arange(16 * 24).reshape(16, 24) % 251
    # base -1 from -1/64: first word floor((5 - 3 - 1 - 8) / 8) = -1 lies left of the level
    first_word, first_row = model.region_origin(5, 6, (-1, 0))
    assert (first_word, first_row) == (-1, -5)
    region = model.fetch_region(image, 5, 6, (-1, 0))
    assert region[0][:8] == [int(image[0, 0])] * 8
    assert region[5][8:16] == [int(value) for value in image[0, 0:8]]
    assert region[24][31] == int(image[15, 23])

    # words right of the level repeat its last pixel
    assert model.region_origin(20, 6, (0, 0)) == (1, -5)
    region = model.fetch_region(image, 20, 6, (0, 0))
    assert region[6][0:8] == [int(value) for value in image[1, 8:16]]
    assert region[6][24:32] == [int(image[1, 23])] * 8


def smooth_image(x, y):
    return np.round(
        128
        + 45 * np.sin(2 * np.pi * x / 37 + 0.3) * np.cos(2 * np.pi * y / 29 + 1.1)
        + 35 * np.sin(2 * np.pi * (x - 2 * y) / 61)
        + 30 * np.cos(2 * np.pi * (3 * x + y) / 83)
    ).astype(np.int64)


def check_translation(result, translation):
    n = np.arange(model.FEATURES)
    i = n % model.GRID_COLUMNS
    j = n // model.GRID_COLUMNS
    interior = (i >= 4) & (i < 76) & (j >= 4) & (j < 56) & result.valid
    error = result.d[interior] - 64 * np.array(translation)
    assert interior.sum() > 3000
    assert (np.abs(error) <= 1).all(axis=1).mean() > 0.99
    assert (np.abs(error.mean(axis=0)) <= 1).all()
    assert not result.clamped[interior].any()


@pytest.fixture(scope="module")
def translated():
    y, x = np.mgrid[0:model.FRAME_HEIGHT, 0:model.FRAME_WIDTH].astype(float)
    translation = (3, -2)
    previous = model.build_pyramid(smooth_image(x - translation[0], y - translation[1]))
    current = model.build_pyramid(smooth_image(x, y))
    config = model.Config(eigen_threshold=0x100, iter_max=5, epsilon=0)
    return previous, current, model.track_frame(previous, current, config), translation


def test_translation_recovered(translated):
    _, _, result, translation = translated
    check_translation(result, translation)


def test_wrong_translation_fails(translated):
    _, _, result, translation = translated
    fails(check_translation, result, (translation[0], translation[1] + 1))
    fails(check_translation, result, (translation[0] - 0.25, translation[1]))


def test_level_starts(translated):
    # level 2 starts from d0 >> 2 (-147 >> 2 = -37), the finer levels from sat16(2 d) of the coarser result
    previous, current, _, _ = translated
    homography = (0x10000, 0, -150528, 0, 0x10000, 110592, 0, 0, 0x10000)
    config = model.Config(eigen_threshold=0x100, iter_max=2, epsilon=0, homography=homography)
    result = model.track_frame(previous, current, config)
    assert (result.d0 == [-147, 108]).all()
    start = np.tile([[-37, 27]], (model.FEATURES, 1))
    for level in (2, 1, 0):
        d, iterations, clamped = model.track_level_all(
            previous[level], current[level], level, start, result.descriptors[level], 2, 0
        )
        assert (result.level_d[:, level] == d).all()
        assert (result.iterations[:, level] == iterations).all()
        assert (result.level_clamped[:, level] == clamped).all()
        start = np.clip(2 * d, -32768, 32767)
    assert (result.d == d).all()
    assert (result.flow == np.clip(-d, -32768, 32767)).all()


def run_both(previous_image, current_image, level, starts, entries, iter_max, epsilon, sample):
    vector_d, vector_iterations, vector_clamped = model.track_level_all(
        previous_image, current_image, level, starts, entries, iter_max, epsilon
    )
    cx, cy = model.centres(level)
    for n in sample:
        start = (int(starts[n][0]), int(starts[n][1]))
        scalar = model.track_level(previous_image, current_image, int(cx[n]), int(cy[n]), start, entries[n], iter_max, epsilon)
        vector = (int(vector_d[n, 0]), int(vector_d[n, 1]), int(vector_iterations[n]), bool(vector_clamped[n]))
        assert scalar == vector, (n, start, scalar, vector)


def test_vector_form_matches_scalar_form():
    rng = np.random.default_rng(4)
    checked_clamps = 0
    for level in range(model.LEVELS):
        height = model.FRAME_HEIGHT >> level
        width = model.FRAME_WIDTH >> level
        y, x = np.mgrid[0:height, 0:width].astype(float)
        current = smooth_image(x * (1 << level), y * (1 << level))
        previous = np.clip(smooth_image(x * (1 << level) - 5, y * (1 << level) + 3) + rng.integers(-20, 21, (height, width)), 0, 255)
        a, b, c = model.window_sums(model.templates(current, *model.centres(level)))
        entries = [model.descriptor(a[n], b[n], c[n], 0x40) for n in range(model.FEATURES)]
        starts = rng.integers(-800, 800, (model.FEATURES, 2))
        # saturated and edge-reaching starts exercise the replicated rows and words
        starts[:40] = rng.choice([-32768, 32767, -20000, 20000], (40, 2))
        corners = [0, 79, 4720, 4799, 40, 2400]
        sample = list(range(40)) + corners + list(rng.choice(model.FEATURES, 80, replace=False))
        for iter_max, epsilon in ((5, 0), (3, 6)):
            run_both(previous, current, level, starts, entries, iter_max, epsilon, sample)
        _, _, clamped = model.track_level_all(previous, current, level, starts, entries, 5, 0)
        checked_clamps += int(clamped[sample].sum())
    assert checked_clamps > 10


def test_vector_form_mismatch_fails(monkeypatch):
    rng = np.random.default_rng(5)
    current = rng.integers(0, 256, (120, 160))
    previous = rng.integers(0, 256, (120, 160))
    a, b, c = model.window_sums(model.templates(current, *model.centres(2)))
    entries = [model.descriptor(a[n], b[n], c[n], 0) for n in range(model.FEATURES)]
    starts = np.zeros((model.FEATURES, 2), dtype=np.int64)
    run_both(previous, current, 2, starts, entries, 5, 0, [7])

    # the scalar run of feature 7 sees a smaller exponent than the vector run
    original = model.track_level

    def altered(previous_image, current_image, cx, cy, start, entry, iter_max, epsilon):
        return original(previous_image, current_image, cx, cy, start, entry._replace(exponent=entry.exponent - 1), iter_max, epsilon)

    monkeypatch.setattr(model, "track_level", altered)
    fails(run_both, previous, current, 2, starts, entries, 5, 0, [7])


def test_full_frame_time():
    rng = np.random.default_rng(6)
    previous = rng.integers(0, 256, (model.FRAME_HEIGHT, model.FRAME_WIDTH))
    current = rng.integers(0, 256, (model.FRAME_HEIGHT, model.FRAME_WIDTH))
    config = model.Config(eigen_threshold=0, iter_max=5, epsilon=0)
    begin = time.monotonic()
    _, result = model.run_frame(model.build_pyramid(previous), current, config)
    assert time.monotonic() - begin < 30
    assert len(result.records) == model.FEATURES
    assert (result.iterations[result.valid] == 5).all()


def check_error_path(result, errors):
    for n in np.nonzero(errors)[0]:
        fields = model.decode_feature(result.records[n])
        assert fields["error"] and not fields["valid"] and not fields["outlying"]
    assert (result.summary >> 7 & 1) == int(errors.any())


def test_read_error_clears_valid_and_outlying(translated):
    previous, current, _, _ = translated
    # a wrong prediction makes every valid feature outlying, so the error bit is what clears it
    config = model.Config(eigen_threshold=0x100, iter_max=1, epsilon=0, homography=(0x10000, 0, 0x100000, 0, 0x10000, 0, 0, 0, 0x10000))
    errors = np.zeros(model.FEATURES, dtype=bool)
    errors[[5, 2000, 4799]] = True
    result = model.track_frame(previous, current, config, frame_number=9, read_error=errors)
    assert result.valid[[4, 6, 1999]].all() and result.outlying[[4, 6, 1999]].all()
    check_error_path(result, errors)
    assert result.summary >> 16 & 0xFFFF == 9
    clean = model.track_frame(previous, current, config, frame_number=9)
    assert clean.outlying[[5, 2000]].all()
    check_error_path(clean, np.zeros(model.FEATURES, dtype=bool))
    fails(check_error_path, clean, errors)
