"""Unit checks of the reference model."""

import math
import random
from fractions import Fraction

import pytest

import cfp_model as model


def velocity_of(real, imaginary):
    word = (0, (1 << 19) - 1, real, imaginary)
    return model.estimate(word, 4)[0]


# CORDIC

def test_cordic_angle_against_atan2():
    rng = random.Random(1)
    worst = 0.0
    for _ in range(5000):
        magnitude = rng.uniform(2 ** 12, 2 ** 19 - 1)
        angle = rng.uniform(-math.pi, math.pi)
        real = round(magnitude * math.cos(angle))
        imaginary = round(magnitude * math.sin(angle))
        reference = math.atan2(imaginary, real) * 8192 / math.pi
        error = velocity_of(real, imaginary) - reference
        error -= 16384 * round(error / 16384)
        worst = max(worst, abs(error))
    assert worst <= 2.0


def test_cordic_axes_and_wrap():
    assert velocity_of(1 << 18, 0) == 0
    assert velocity_of(0, 1 << 18) == 4096
    assert velocity_of(0, -(1 << 18)) == -4096
    assert velocity_of(-(1 << 18), 0) == -8192
    assert velocity_of(0, 0) == 0


def test_cordic_angle_table():
    for i, angle in enumerate(model.CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -i) * 32768 / math.pi)


def test_cordic_gain_constant():
    for pairs, scale in model.DECORRELATION_SCALE.items():
        assert scale == round(65536 * model.CORDIC_GAIN_INVERSE * pairs / (pairs - 1))
    x, _ = model.cordic_vector(1 << 18, 0)
    assert abs(x * model.CORDIC_GAIN_INVERSE - (1 << 18)) < 16


# decorrelation

@pytest.mark.parametrize("pairs", range(2, 9))
def test_static_target_decorrelation_zero(pairs):
    rng = random.Random(pairs)
    for _ in range(200):
        value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if max(abs(value[0]), abs(value[1])) < 100:
            continue
        _, decorrelation, _ = model.estimate(model.accumulate([value] * pairs), pairs)
        assert abs(decorrelation) <= 1


def test_weak_static_target_example():
    residuals = [(45, 45)] * 8
    word = model.accumulate(residuals)
    assert word[0] == 0 and word[1] == 32400
    _, decorrelation, power = model.estimate(word, 8)
    assert power == 32400
    assert abs(decorrelation) <= 1


def test_negative_decorrelation_example():
    residuals = [(100 * s, 0) for s in (1, 2, 2, 1)]
    _, decorrelation, _ = model.estimate(model.accumulate(residuals), 4)
    assert abs(decorrelation / 4096 - (1 - 32 / 30)) < 2 / 4096


def test_uncorrelated_and_empty():
    assert model.estimate((0, 0, 0, 0), 4) == (0, 0, 0)
    velocity, decorrelation, power = model.estimate((3, 1000, 0, 0), 4)
    assert (velocity, decorrelation, power) == (0, 4096, (3 << 19) | 1000)


# rounding of the sums word

def test_rounding_examples():
    assert model.round_sums((1 << 19) - 1, 5, -5) == (0, (1 << 19) - 1, 5, -5)
    assert model.round_sums(1 << 19, 3, -3) == (1, 1 << 18, 2, -1)
    assert model.round_sums((1 << 20) - 1, 0, 0) == (1, (1 << 19) - 1, 0, 0)
    assert model.round_sums(3 << 30, -(3 << 30), 1 << 29) == (13, 3 << 17, -(3 << 17), 1 << 16)
    assert model.round_sums(1 << 34, (1 << 34) - 1, -(1 << 33) - 1) == (16, 1 << 18, 1 << 18, -(1 << 17))


def test_rounding_half_up_on_negative():
    # (X + h) >> e floors, so an exact half rounds toward plus infinity
    assert model.round_sums(1 << 19, -1, 1) == (1, 1 << 18, 0, 1)
    assert model.round_sums(1 << 19, -3, 3) == (1, 1 << 18, -1, 2)


def test_accumulation_matches_exact_when_weak():
    rng = random.Random(7)
    for pairs in range(2, 9):
        residuals = [(rng.randint(-104, 104), rng.randint(-104, 104)) for _ in range(pairs)]
        word = model.accumulate(residuals)
        assert word[0] == 0
        assert model.expand_sums(word) == model.exact_sums(residuals)


def test_sums_word_layout():
    word = model.round_sums(1 << 34, -(1 << 33), (1 << 33) - 1)
    packed = model.pack_sums(word)
    assert packed >> 59 == 16
    assert (packed >> 40) & 0x7FFFF == 1 << 18
    assert model.signed(packed >> 20, 20) == -(1 << 17)
    assert model.signed(packed, 20) == 1 << 17


def test_residual_saturation():
    assert model.residual((32767, -32768), (1, -1)) == (32767, -32768)
    assert model.residual((-20000, 20000), (20000, -20000)) == (0, 0)


# perfusion

def test_pixel_power_rounding():
    assert model.pixel_power(8 << 32, 8) == 1 << 21
    assert model.pixel_power((1 << 13) - 1, 8) == 0
    assert model.pixel_power(1 << 13, 8) == 1
    assert model.pixel_power(1 << 60, 1) == (1 << 23) - 1


def frame_sums(powers):
    s0 = 0
    u = 0
    for power in powers:
        s0 += power
        u += s0
    return s0, u


@pytest.mark.parametrize("frames", (2, 3, 16, 64))
def test_flat_pixel_slope_zero(frames):
    for power in (0, 1, 12345, (1 << 23) - 1):
        s0, u = frame_sums([power] * frames)
        assert model.fit(s0, u, frames) == (power, 0)


def test_fit_against_least_squares():
    rng = random.Random(11)
    for _ in range(300):
        frames = rng.randint(2, 64)
        powers = [rng.randint(0, (1 << 23) - 1) for _ in range(frames)]
        s0, u = frame_sums(powers)
        mean, slope = model.fit(s0, u, frames)
        centre = (frames + 1) / 2
        numerator = sum((f - centre) * p for f, p in zip(range(1, frames + 1), powers))
        denominator = sum((f - centre) ** 2 for f in range(1, frames + 1))
        limit = 1 << 22
        assert abs(slope - max(-limit, min(limit - 1, numerator / denominator))) < 1
        exact_centre = Fraction(frames + 1, 2)
        exact = (sum((f - exact_centre) * p for f, p in zip(range(1, frames + 1), powers))
                 / sum((f - exact_centre) ** 2 for f in range(1, frames + 1)))
        assert slope == max(-limit, min(limit - 1, math.trunc(exact)))
        assert mean == s0 // frames


# port-level behaviour

def full_ensemble(scene, line=0):
    length = len(scene[0][0])
    for pulse in range(length):
        for depth in range(model.DEPTHS):
            data = model.pack_lanes([scene[lane][depth][pulse] for lane in range(model.NUM_LANES)])
            yield 1, data, line, int(pulse == 0), pulse % 2, depth


def enabled_block(length):
    block = model.Block()
    block.apb_write(model.ADDRESS["ENSEMBLE_LENGTH"], length)
    block.apb_write(model.ADDRESS["CONTROL"], model.ENABLE)
    block.idle(1000)
    return block


def random_scene(rng, length):
    return [[[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)]
             for _ in range(model.DEPTHS)] for _ in range(model.NUM_LANES)]


def test_block_words_match_lane_arithmetic():
    rng = random.Random(3)
    block = enabled_block(6)
    scene = random_scene(rng, 6)
    for word in full_ensemble(scene):
        block.word(*word)
    block.drain()
    assert len(block.estimator_words) == model.SWEEP_WORDS
    for index, (data, masked) in enumerate(block.estimator_words):
        depth, lane = divmod(index, model.NUM_LANES)
        samples = scene[lane][depth]
        residuals = [model.residual(samples[2 * k], samples[2 * k + 1]) for k in range(3)]
        velocity, decorrelation, power = model.estimate(model.accumulate(residuals), 3)
        assert not masked
        assert data == model.estimator_word(False, lane, depth, velocity, decorrelation, power)


def test_short_ensemble_counted_without_results():
    rng = random.Random(4)
    block = enabled_block(4)
    words = list(full_ensemble(random_scene(rng, 4)))
    for word in words[:3 * model.DEPTHS]:
        block.word(*word)
    for word in words:
        block.word(*word)
    block.drain()
    assert block.error_count == 1
    assert len(block.estimator_words) == model.SWEEP_WORDS
    assert not any(masked for _, masked in block.estimator_words)


def test_consecutive_word_marks_bad():
    rng = random.Random(5)
    block = enabled_block(4)
    words = list(full_ensemble(random_scene(rng, 4)))
    extra = (0,) + words[301][1:]
    words[301] = extra
    words.insert(301, extra)
    for word in words:
        block.word(*word)
    block.drain()
    assert block.error_count == 1
    assert all(masked for _, masked in block.estimator_words)


def test_start_during_enable_crossing_is_refused():
    rng = random.Random(6)
    block = model.Block()
    block.apb_write(model.ADDRESS["CONTROL"], model.ENABLE)
    words = full_ensemble(random_scene(rng, 8))
    with pytest.raises(model.Ambiguous):
        block.word(*next(words))


def test_partial_sweep_without_stall_is_refused():
    rng = random.Random(8)
    block = enabled_block(4)
    for word in full_ensemble(random_scene(rng, 4)):
        block.word(*word)

    # short pulses reach pulse 3 of the next ensemble while the sweep still reads
    data = model.pack_lanes([(0, 0)] * model.NUM_LANES)
    for pulse in range(3):
        for depth in range(60):
            block.word(1, data, 0, int(pulse == 0), pulse % 2, depth)
    with pytest.raises(model.Ambiguous):
        block.word(1, data, 0, 0, 1, 0)


def test_start_word_after_accepted_word_is_dropped():
    rng = random.Random(9)
    block = enabled_block(4)
    words = list(full_ensemble(random_scene(rng, 4)))
    words.insert(2 * model.DEPTHS + 41, (0,) + words[0][1:])
    for word in words:
        block.word(*word)
    block.drain()
    assert block.error_count == 1
    assert len(block.estimator_words) == model.SWEEP_WORDS
    assert all(masked for _, masked in block.estimator_words)


def test_start_word_after_last_word_is_dropped():
    rng = random.Random(10)
    block = enabled_block(4)
    first = list(full_ensemble(random_scene(rng, 4)))
    second = list(full_ensemble(random_scene(rng, 4)))
    second[0] = (0,) + second[0][1:]
    for word in first + second:
        block.word(*word)
    block.drain()
    assert block.error_count == 0
    assert len(block.estimator_words) == model.SWEEP_WORDS


def test_read_only_write_changes_nothing():
    block = model.Block()
    for name in model.READ_ONLY:
        assert block.apb_write(model.ADDRESS[name], 0xFFFFFFFF) == 0
    assert block.apb_read(model.ADDRESS["ID"]) == (model.ID_VALUE, 0xFFFFFFFF, 0)
    assert block.apb_read(model.ADDRESS["ERROR_COUNT"])[0] == 0
    assert block.apb_read(model.ADDRESS["DROP_COUNT"])[0] == 0


def arm(block):
    block.apb_write(model.ADDRESS["CONTROL"], model.ENABLE | model.ARM)
    block.apb_poll(model.ADDRESS["STATUS"], model.PENDING, 0)


def armed_block(length, decimation, lines, frames):
    block = enabled_block(length)
    for name, value in (("DECIMATION", decimation), ("LINES_PER_FRAME", lines), ("FRAME_COUNT", frames)):
        block.apb_write(model.ADDRESS[name], value)
    arm(block)
    return block


def test_arm_zeroes_pixels_of_an_earlier_acquisition():
    rng = random.Random(12)
    block = armed_block(4, 64, 2, 2)
    for line in (0, 1, 0, 1):
        for word in full_ensemble(random_scene(rng, 4), line):
            block.word(*word)
    block.drain()
    first = block.perfusion_words[:]
    assert len(first) == 32 and all(data & ((1 << 46) - 1) for data, _ in first[16:])

    # line 1 never comes, so its pixels read as cleared by the ARM
    arm(block)
    block.idle(1000)
    for _ in range(3):
        for word in full_ensemble(random_scene(rng, 4), 0):
            block.word(*word)
    block.drain()
    second = block.perfusion_words[32:]
    assert len(second) == 32
    for data, masked in second[16:]:
        assert (data >> 54) & 0x3F == 1
        assert not masked and data & ((1 << 46) - 1) == 0


def test_sweep_during_pixel_clear_is_refused():
    block = armed_block(4, 64, 1, 2)
    silent = model.pack_lanes([(0, 0)] * model.NUM_LANES)
    for pulse in range(4):
        block.word(12, silent, 0, int(pulse == 0), pulse % 2, 0)
    with pytest.raises(model.Ambiguous):
        block.word(12, silent, 0, 1, 0, 0)
