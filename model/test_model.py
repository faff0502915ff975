import random

import pytest

import sbe_model as model
from log_tables import log_table

ZERO = (0, 0, 0, 0)
NO_COEFFS = [0] * 10


def frame_of(values):
    counts = [ZERO] * model.PIXELS
    for pixel, value in values.items():
        counts[pixel] = value
    return counts


# CRC

def test_crc_check_string():
    assert model.crc16(b"123456789", 8) == 0x29B1


def test_crc_word_widths_are_msb_first():
    assert model.crc16_32([0x31323334, 0x35363738]) == model.crc16(b"12345678", 8)
    assert model.crc16_16([0x3132, 0x3334]) == model.crc16(b"1234", 8)


# LOG TABLE

@pytest.mark.parametrize("entries", [32, 64, 128])
def test_table_ends(entries):
    table = log_table(entries)
    assert len(table) == entries + 1
    assert table[0] == 0
    assert table[entries] == 2048
    assert all(low < high for low, high in zip(table, table[1:]))
    assert table[entries // 2] == 1198


def test_table_32_middle_entries():
    table = log_table(32)
    assert table[1] == 91
    assert table[17] == 1259


# LOGARITHM

@pytest.mark.parametrize("entries", [32, 64, 128])
@pytest.mark.parametrize("count, expected", [
    (0, 0),
    (1, 0),
    (2, 2048),
    (3, 2048 + 1198),
    (5, 4096 + 659),
    (0xFFFF, 32767),
])
def test_log_by_hand(entries, count, expected):
    assert model.log2_count(count, entries) == expected


def test_log_interpolation_by_hand():
    # 0xc200 at T = 32: index 16, remainder 512 of 1024, step 1259 - 1198
    assert model.log2_count(0xC200, 32) == 30720 + 1198 + 30
    # 1000 at T = 64: exponent 9, index 61, remainder 0
    assert model.log2_count(1000, 64) == 18432 + 1978


# CHARGE SHARING

def test_correction_floors_and_clamps():
    beta0 = [0] * 6 + [1, 0, 0, 0]
    east = (4095, 0, 0, 0)
    assert model.correct_pixel((100, 0, 0, 0), ZERO, ZERO, ZERO, east, beta0)[0] == 100
    east = (4096, 0, 0, 0)
    assert model.correct_pixel((100, 0, 0, 0), ZERO, ZERO, ZERO, east, beta0)[0] == 99
    full = [0xFFF] * 10
    side = (0xFFFF,) * 4
    assert model.correct_pixel(side, side, side, side, side, full) == [0, 0, 0, 0]


def test_correction_uses_higher_thresholds_only():
    alpha23 = [0, 0, 0, 0, 0, 0x800, 0, 0, 0, 0]
    corrected = model.correct_pixel((500, 500, 500, 400), ZERO, ZERO, ZERO, ZERO, alpha23)
    assert corrected == [500, 500, 300, 400]


# FRAME EDGES

def test_neighbours_at_each_edge():
    counts = [(pixel + 1, 0, 0, 0) for pixel in range(model.PIXELS)]
    cases = {
        0: (ZERO, 33, ZERO, 2),
        31: (ZERO, 64, 31, ZERO),
        992: (961, ZERO, ZERO, 994),
        1023: (992, ZERO, 1023, ZERO),
        32: (1, 65, ZERO, 34),
        63: (32, 96, 63, ZERO),
    }
    for pixel, expected in cases.items():
        found = model.neighbours(counts, pixel)
        wanted = [value if value == ZERO else (value, 0, 0, 0) for value in expected]
        assert list(found) == wanted, pixel


def test_no_wrap_between_rows():
    beta0 = [0] * 6 + [0xFFF, 0, 0, 0]
    counts = frame_of({31: (1000, 0, 0, 0), 32: (0xFFFF, 0, 0, 0)})
    corrected = model.correct_pixel(counts[31], *model.neighbours(counts, 31), beta0)
    assert corrected[0] == 1000


# DECOMPOSITION

def pack(fields):
    return sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(fields))


def test_saturation_corners():
    cal0 = pack([0xFFFF] * 4)
    cal1 = pack([0x7FFF] * 4)
    cal2 = pack([0x8000] * 4)
    _, steps = model.decompose_steps([0] * 4, cal0, cal1, cal2)
    assert [step["result"] for step in steps] == [32767, -32768]
    assert steps[0]["second"] == (1 << 31) - 1
    assert steps[1]["second"] == -(1 << 31)
    assert model.sat32(1 << 31) == (1 << 31) - 1
    assert model.sat32(-(1 << 31) - 1) == -(1 << 31)


@pytest.mark.parametrize("reference, first, second", [
    (32768, 32767, -32768),
    (32769, 32767, -32768),
    (32767, 32766, -32767),
])
def test_sat16_boundary(reference, first, second):
    results = model.decompose([0] * 4, pack([reference, 0, 0, 0]), pack([0x7FFF, 0, 0, 0]),
                              pack([0x8000, 0, 0, 0]))
    assert results == [first, second]


@pytest.mark.parametrize("difference, expected", [
    (16384, 1),
    (16383, 0),
    (-16384, 0),
    (-16385, -1),
])
def test_rounding_half_up(difference, expected):
    logs = [32767 - difference, 0, 0, 0]
    results = model.decompose(logs, pack([32767, 0, 0, 0]), pack([1, 0, 0, 0]), 0)
    assert results == [expected, 0]


# FRAMES

def test_judge_burst():
    generator = random.Random(7)
    counts = [tuple(generator.getrandbits(16) for _ in range(4)) for _ in range(model.PIXELS)]
    words = model.encode_frame(counts)
    assert len(words) == model.FRAME_WORDS
    assert model.decode_frame(words) == counts
    assert model.judge_burst(words) == model.FRAME_GOOD
    assert model.judge_burst(words[:-1] + [words[-1] ^ 1]) == model.FRAME_CRC_ERROR
    assert model.judge_burst(words[:-1] + [words[-1] | 1 << 16]) == model.FRAME_CRC_ERROR
    assert model.judge_burst(words[1:]) == model.FRAME_FRAMING_ERROR
    assert model.judge_burst(words + [0]) == model.FRAME_FRAMING_ERROR


def test_process_frame_order_and_crc():
    cal0 = [pack([20000, 0, 0, 0])] * model.PIXELS
    cal1 = [pack([0x1000, 0, 0, 0])] * model.PIXELS
    cal2 = [pack([0xF000, 0, 0, 0])] * model.PIXELS
    counts = frame_of({5: (1000, 0, 0, 0)})
    results, crc = model.process_frame(counts, NO_COEFFS, cal0, cal1, cal2, 64)
    assert len(results) == model.RESULT_WORDS
    assert crc == model.crc16_16(results)
    # 20000 - 20410 = -410, times 1.0 and -1.0, in Q8.8 with rounding half up
    assert results[10:12] == [(-410 * 4096 + 16384 >> 15) & 0xFFFF, (410 * 4096 + 16384) >> 15]
    assert results[0:2] == [(20000 * 4096 + 16384) >> 15, (-20000 * 4096 + 16384 >> 15) & 0xFFFF]
