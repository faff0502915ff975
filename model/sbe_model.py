#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from log_tables import log_table

ROWS = 32
COLUMNS = 32
PIXELS = ROWS * COLUMNS
COUNT_WORDS = 2 * PIXELS
FRAME_WORDS = COUNT_WORDS + 1
RESULT_WORDS = 2 * PIXELS
COEFF_NAMES = (
    "alpha01", "alpha02", "alpha03", "alpha12", "alpha13", "alpha23",
    "beta0", "beta1", "beta2", "beta3",
)
DEFAULT_ENTRIES = 64

SAT32_MIN = -(1 << 31)
SAT32_MAX = (1 << 31) - 1
SAT16_MIN = -(1 << 15)
SAT16_MAX = (1 << 15) - 1

FRAME_GOOD = "good"
FRAME_CRC_ERROR = "crc_error"
FRAME_FRAMING_ERROR = "framing_error"


# CRC

def crc16(words, width):
    crc = 0xFFFF
    for word in words:
        for bit in range(width - 1, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def crc16_32(words):
    return crc16(words, 32)


def crc16_16(words):
    return crc16(words, 16)


# SATURATION

def clamp(value, low, high):
    return max(low, min(high, value))


def sat32(value):
    return clamp(value, SAT32_MIN, SAT32_MAX)


def sat16(value):
    return clamp(value, SAT16_MIN, SAT16_MAX)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CHARGE SHARING

def coefficient_table(coeffs):
    # alpha by k and j, beta by k
    if len(coeffs) != len(COEFF_NAMES):
        raise ValueError("ten coefficients expected")
    for value in coeffs:
        if not 0 <= value < 1 << 12:
            raise ValueError(f"coefficient {value:#x} is not 12 bits")
    alpha = [[0] * 4 for _ in range(4)]
    pairs = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
    for (k, j), value in zip(pairs, coeffs[:6]):
        alpha[k][j] = value
    beta = list(coeffs[6:])
    return alpha, beta


def correct_pixel(centre, north, south, west, east, coeffs):
    alpha, beta = coefficient_table(coeffs)
    corrected = []
    for k in range(4):
        neighbour_sum = north[k] + south[k] + west[k] + east[k]
        total = beta[k] * neighbour_sum
        for j in range(k + 1, 4):
            total += alpha[k][j] * centre[j]
        corrected.append(max(centre[k] - (total >> 12), 0))
    return corrected


def neighbours(counts, pixel):
    zero = (0, 0, 0, 0)
    row, column = divmod(pixel, COLUMNS)
    north = counts[pixel - COLUMNS] if row > 0 else zero
    south = counts[pixel + COLUMNS] if row < ROWS - 1 else zero
    west = counts[pixel - 1] if column > 0 else zero
    east = counts[pixel + 1] if column < COLUMNS - 1 else zero
    return north, south, west, east


# LOGARITHM

def log2_count(count, entries, table=None):
    if table is None:
        table = log_table(entries)
    bits = entries.bit_length() - 1
    shift = 15 - bits
    x = max(count, 1)
    exponent = x.bit_length() - 1
    fraction = (x << (15 - exponent)) & 0x7FFF
    index = fraction >> shift
    remainder = fraction & ((1 << shift) - 1)
    step = table[index + 1] - table[index]
    return (exponent << 11) + table[index] + ((step * remainder) >> shift)


# DECOMPOSITION

def split_fields(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(4)]


def decompose_steps(logs, cal0, cal1, cal2):
    references = split_fields(cal0)
    differences = [references[k] - logs[k] for k in range(4)]
    steps = []
    for row_word in (cal1, cal2):
        matrix = [to_signed(field, 16) for field in split_fields(row_word)]
        products = [matrix[k] * differences[k] for k in range(4)]
        first = sat32(products[0] + products[1])
        second = sat32(first + products[2] + products[3])
        rounded = (second + (1 << 14)) >> 15
        steps.append({
            "matrix": matrix,
            "products": products,
            "first": first,
            "second": second,
            "rounded": rounded,
            "result": sat16(rounded),
        })
    return differences, steps


def decompose(logs, cal0, cal1, cal2):
    _, steps = decompose_steps(logs, cal0, cal1, cal2)
    return [step["result"] for step in steps]


# FRAME

def pixel_result(counts, pixel, coeffs, cal0, cal1, cal2, table, entries):
    window = neighbours(counts, pixel)
    corrected = correct_pixel(counts[pixel], *window, coeffs)
    logs = [log2_count(value, entries, table) for value in corrected]
    return decompose(logs, cal0[pixel], cal1[pixel], cal2[pixel])


def process_frame(counts, coeffs, cal0, cal1, cal2, entries=DEFAULT_ENTRIES):
    if len(counts) != PIXELS:
        raise ValueError(f"{PIXELS} pixels expected")
    table = log_table(entries)
    words = []
    for pixel in range(PIXELS):
        first, second = pixel_result(counts, pixel, coeffs, cal0, cal1, cal2, table, entries)
        words.append(first & 0xFFFF)
        words.append(second & 0xFFFF)
    return words, crc16_16(words)


def encode_frame(counts):
    words = []
    for c0, c1, c2, c3 in counts:
        words.append((c1 << 16) | c0)
        words.append((c3 << 16) | c2)
    words.append(crc16_32(words))
    return words


def decode_frame(words):
    counts = []
    for pixel in range(PIXELS):
        low = words[2 * pixel]
        high = words[2 * pixel + 1]
        counts.append((low & 0xFFFF, low >> 16, high & 0xFFFF, high >> 16))
    return counts


def judge_burst(words):
    if len(words) != FRAME_WORDS:
        return FRAME_FRAMING_ERROR
    if words[-1] != crc16_32(words[:COUNT_WORDS]):
        return FRAME_CRC_ERROR
    return FRAME_GOOD


# BUDGET

def print_budget(out=sys.stdout):
    clock_hz = 100e6
    frame_hz = 45e3
    period = clock_hz / frame_hz
    prefill = 32 + 4
    slots = (PIXELS - 32) + ROWS + 1
    drain = 20
    pipeline = prefill + 2 * slots + drain
    serializer = FRAME_WORDS + 1
    print(f"frame period at {frame_hz / 1e3:.0f} kHz: {period:.1f} core cycles", file=out)
    print(f"pipeline busy: {prefill} prefill + {slots} slots x 2 + {drain} drain = {pipeline} cycles", file=out)
    print(f"serializer busy: {FRAME_WORDS} words + 1 idle = {serializer} cycles", file=out)
    print(f"pipeline margin: {period - pipeline:.1f} cycles", file=out)
    print(f"serializer margin: {period - serializer:.1f} cycles", file=out)

    steps = (
        ("CRC word, input register, hold stage, FIFO, synchronizer, read", 8),
        ("framing, CRC check, hand-over", 4),
        ("prefill", prefill),
        ("pixel slots to the last window", 2 * slots),
        ("frame buffer and line buffer read latency", 3),
        ("charge sharing, log, decomposition, output buffer write", 16),
    )
    for name, cycles in steps:
        print(f"  {name:64s} {cycles:5d}", file=out)
    latency = sum(cycles for _, cycles in steps)
    limit = 2160
    print(f"latency: {latency} cycles, limit {limit}, margin {limit - latency}", file=out)
    return latency <= limit and pipeline < period and serializer < period


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    case = {
        "cal0": read_hex(folder / "cal0.hex"),
        "cal1": read_hex(folder / "cal1.hex"),
        "cal2": read_hex(folder / "cal2.hex"),
        "coeffs": read_hex(folder / "coeffs.hex"),
        "frames_in": read_hex(folder / "frames_in.hex"),
        "frames_out": read_hex(folder / "frames_out.hex"),
        "entries": DEFAULT_ENTRIES,
    }
    for line in (folder / "info.txt").read_text().splitlines():
        if line.startswith("LOG_TABLE_ENTRIES"):
            case["entries"] = int(line.split()[-1])
    uploads = folder / "uploads.hex"
    case["uploads"] = read_hex(uploads) if uploads.exists() else []
    schedule = folder / "coeff_schedule.hex"
    case["coeff_sets"] = [unpack_coeffs(value) for value in read_hex(schedule)] if schedule.exists() else []
    schedule = folder / "upload_schedule.hex"
    case["timed_uploads"] = read_hex(schedule) if schedule.exists() else []
    return case


def unpack_coeffs(value):
    return [(value >> (12 * index)) & 0xFFF for index in range(len(COEFF_NAMES))]


def apply_upload(line_value, cal0, cal1, cal2):
    pixel = line_value >> 192
    cal2[pixel] = (line_value >> 128) & ((1 << 64) - 1)
    cal1[pixel] = (line_value >> 64) & ((1 << 64) - 1)
    cal0[pixel] = line_value & ((1 << 64) - 1)


def check_case(folder):
    case = read_case(folder)
    cal0, cal1, cal2 = case["cal0"], case["cal1"], case["cal2"]
    for value in case["uploads"]:
        apply_upload(value, cal0, cal1, cal2)

    frames = len(case["frames_in"]) // FRAME_WORDS
    failures = 0
    if case["coeff_sets"] and (len(case["coeff_sets"]) != frames
                               or case["coeff_sets"][0] != case["coeffs"]):
        print(f"{folder}: the coefficient schedule does not fit the frames")
        failures += 1
    for frame in range(frames):
        # A timed upload names the first frame that uses its words.
        for value in case["timed_uploads"]:
            if value >> 204 == frame:
                apply_upload(value & ((1 << 204) - 1), cal0, cal1, cal2)
        coeffs = case["coeff_sets"][frame] if case["coeff_sets"] else case["coeffs"]
        words_in = case["frames_in"][frame * FRAME_WORDS:(frame + 1) * FRAME_WORDS]
        expected = case["frames_out"][frame * FRAME_WORDS:(frame + 1) * FRAME_WORDS]
        if judge_burst(words_in) != FRAME_GOOD:
            print(f"{folder}: frame {frame} input is not a good frame")
            failures += 1
            continue
        results, crc = process_frame(decode_frame(words_in), coeffs, cal0, cal1, cal2,
                                     case["entries"])
        if results + [crc] != expected:
            print(f"{folder}: frame {frame} results differ")
            failures += 1
    print(f"{folder}: {frames} frames, {failures} failing")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Cryolite-SBE reference model.")
    parser.add_argument("--budget", action="store_true",
                        help="print the frame-rate and latency arithmetic")
    parser.add_argument("--check", type=Path, nargs="*", default=[], metavar="CASE",
                        help="recompute the results of a case folder and compare")
    parser.add_argument("--log", type=lambda text: int(text, 0), metavar="COUNT",
                        help="print the Q5.11 log of one count")
    parser.add_argument("--entries", type=int, default=DEFAULT_ENTRIES, choices=(32, 64, 128))
    args = parser.parse_args()

    ok = True
    if args.budget:
        ok &= print_budget()
    if args.log is not None:
        value = log2_count(args.log, args.entries)
        print(f"log2({args.log}) = {value:#06x} = {value / 2048:.6f}")
    for folder in args.check:
        ok &= check_case(folder)
    if not (args.budget or args.check or args.log is not None):
        parser.print_help()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
