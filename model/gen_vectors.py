#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import sbe_model as model
from log_tables import log_table

PIXELS = model.PIXELS
ROWS = model.ROWS
COLUMNS = model.COLUMNS
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# PACKING

def pack_fields(fields):
    word = 0
    for k, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def q412(value):
    return round(value * 4096) & 0xFFFF


def is_border(pixel):
    row, column = divmod(pixel, COLUMNS)
    return row in (0, ROWS - 1) or column in (0, COLUMNS - 1)


# STATISTICS

class Activity:
    def __init__(self):
        self.ones = {}
        self.zeros = {}
        self.widths = {}
        self.counts = {}

    def bits(self, name, value, width):
        value &= (1 << width) - 1
        self.ones[name] = self.ones.get(name, 0) | value
        self.zeros[name] = self.zeros.get(name, 0) | (~value & ((1 << width) - 1))
        self.widths[name] = width

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def stuck_bits(self, name):
        full = (1 << self.widths[name]) - 1
        return full & ~(self.ones[name] & self.zeros[name])


def trace_frame(counts, coeffs, cal, table, entries, activity):
    alpha, beta = model.coefficient_table(coeffs)
    for pixel in range(PIXELS):
        centre = counts[pixel]
        window = model.neighbours(counts, pixel)
        for k in range(4):
            activity.bits("neighbour sum", sum(side[k] for side in window), 18)
            activity.bits("count", centre[k], 16)
            activity.add("count zero", centre[k] == 0)
            activity.add("count 0xffff", centre[k] == 0xFFFF)
        corrected = model.correct_pixel(centre, *window, coeffs)
        for k in range(4):
            activity.add("corrected", 1)
            activity.add("clamped", corrected[k] == 0 and centre[k] > 0)
        logs = [model.log2_count(value, entries, table) for value in corrected]
        differences, steps = model.decompose_steps(logs, cal[0][pixel], cal[1][pixel], cal[2][pixel])
        for value in differences:
            activity.bits("difference", value, 17)
        for step in steps:
            for value in step["matrix"]:
                activity.bits("matrix", value, 16)
            activity.add("results", 1)
            activity.add("sat16 high", step["rounded"] > model.SAT16_MAX)
            activity.add("sat16 low", step["rounded"] < model.SAT16_MIN)
            activity.add("at 32767 unsaturated", step["rounded"] == model.SAT16_MAX)
            activity.add("at -32768 unsaturated", step["rounded"] == model.SAT16_MIN)
            products = step["products"]
            activity.add("sat32 first high", products[0] + products[1] > model.SAT32_MAX)
            activity.add("sat32 first low", products[0] + products[1] < model.SAT32_MIN)
            activity.add("sat32 second high", step["first"] + products[2] + products[3] > model.SAT32_MAX)
            activity.add("sat32 second low", step["first"] + products[2] + products[3] < model.SAT32_MIN)
            largest = activity.counts.get("largest sum", 0)
            activity.counts["largest sum"] = max(largest, step["second"])
            smallest = activity.counts.get("smallest sum", 0)
            activity.counts["smallest sum"] = min(smallest, step["second"])


# NEIGHBOUR FAULTS

def wrapped_neighbours(pixel):
    return {
        "north": (pixel - COLUMNS) % PIXELS,
        "south": (pixel + COLUMNS) % PIXELS,
        "west": (pixel - 1) % PIXELS,
        "east": (pixel + 1) % PIXELS,
    }


def neighbour_faults_missed(frames, coeffs, cal, table, entries):
    # A border pixel must change its result when a neighbour inside the frame is lost
    # or a neighbour outside it wraps around, in at least one frame.
    missed = []
    names = ("north", "south", "west", "east")
    for pixel in filter(is_border, range(PIXELS)):
        for side, name in enumerate(names):
            seen = False
            for counts in frames:
                window = list(model.neighbours(counts, pixel))
                faulty = list(window)
                if inside_frame(pixel, name):
                    faulty[side] = (0, 0, 0, 0)
                else:
                    faulty[side] = counts[wrapped_neighbours(pixel)[name]]
                if pixel_output(counts[pixel], window, coeffs, cal, pixel, table, entries) != \
                        pixel_output(counts[pixel], faulty, coeffs, cal, pixel, table, entries):
                    seen = True
                    break
            if not seen:
                missed.append((pixel, name))
    return missed


def inside_frame(pixel, name):
    row, column = divmod(pixel, COLUMNS)
    return {
        "north": row > 0,
        "south": row < ROWS - 1,
        "west": column > 0,
        "east": column < COLUMNS - 1,
    }[name]


def pixel_output(centre, window, coeffs, cal, pixel, table, entries):
    corrected = model.correct_pixel(centre, *window, coeffs)
    logs = [model.log2_count(value, entries, table) for value in corrected]
    return model.decompose(logs, cal[0][pixel], cal[1][pixel], cal[2][pixel])


# CASE WRITER

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def upload_line(pixel, words):
    return f"{pixel:03x}" + "".join(f"{word:016x}" for word in reversed(words))


def pack_coeffs(coeffs):
    return sum(value << (12 * index) for index, value in enumerate(coeffs))


# Uploads before frame 0 go to uploads.hex. A schedule gives each frame its own coefficient
# set (coeff_schedule.hex) and timed uploads as (first frame that uses them, pixel, words)
# (upload_schedule.hex).
def write_case(folder, name, frames, coeffs, cal, entries, description, uploads=(),
               coeff_sets=None, timed_uploads=()):
    folder = folder / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "cal0.hex", cal[0], 16)
    write_hex(folder / "cal1.hex", cal[1], 16)
    write_hex(folder / "cal2.hex", cal[2], 16)
    write_hex(folder / "coeffs.hex", coeffs, 3)

    active = [list(words) for words in cal]
    if uploads:
        lines = []
        for pixel, words in uploads:
            lines.append(upload_line(pixel, words))
            for index in range(3):
                active[index][pixel] = words[index]
        (folder / "uploads.hex").write_text("".join(line + "\n" for line in lines))

    if coeff_sets is None:
        coeff_sets = [coeffs] * len(frames)
    else:
        if len(coeff_sets) != len(frames) or coeff_sets[0] != coeffs:
            raise RuntimeError(f"{name}: the schedule needs one set per frame, frame 0 with coeffs.hex")
        write_hex(folder / "coeff_schedule.hex", [pack_coeffs(values) for values in coeff_sets], 30)
    if timed_uploads:
        lines = [f"{frame:02x}" + upload_line(pixel, words) for frame, pixel, words in timed_uploads]
        (folder / "upload_schedule.hex").write_text("".join(line + "\n" for line in lines))

    table = log_table(entries)
    activity = Activity()
    words_in = []
    words_out = []
    for frame, counts in enumerate(frames):
        for first_frame, pixel, words in timed_uploads:
            if first_frame == frame:
                for index in range(3):
                    active[index][pixel] = words[index]
        frame_coeffs = coeff_sets[frame]
        words_in += model.encode_frame(counts)
        results, crc = model.process_frame(counts, frame_coeffs, *active, entries)
        words_out += results + [crc]
        trace_frame(counts, frame_coeffs, active, table, entries, activity)
    write_hex(folder / "frames_in.hex", words_in, 8)
    write_hex(folder / "frames_out.hex", words_out, 4)

    counts = activity.counts
    lines = [
        f"frames {len(frames)}",
        f"LOG_TABLE_ENTRIES {entries}",
        *description,
        f"corrected counts clamped at zero: {counts['clamped']} of {counts['corrected']}",
        f"counts equal to zero: {counts['count zero']}, equal to 0xffff: {counts['count 0xffff']}",
        f"results saturated high: {counts['sat16 high']}, low: {counts['sat16 low']}, "
        f"of {counts['results']}",
        f"results exactly 32767 or -32768 before saturation: "
        f"{counts['at 32767 unsaturated']}, {counts['at -32768 unsaturated']}",
        f"largest and smallest second-cycle sum: {counts['largest sum']}, {counts['smallest sum']}",
    ]
    (folder / "info.txt").write_text("\n".join(lines) + "\n")
    return activity, active


# VIRUS

VIRUS_COEFFS = [0x0A5, 0x05A, 0x336, 0x0C9, 0x43A, 0x8C5, 0x04B, 0x0B4, 0x02D, 0x0D2]
VIRUS_FRAMES = 6
VIRUS_WINDOW_FRAMES = range(1, 5)   # frames processed inside the bench's power window
VIRUS_COMPLEMENT_FRAME = 2

# SPI plan of one frame period, as the bench runs it. A write takes 40 spi_sclk periods
# (160 core cycles) with its spacing, so a period holds 13 of them after the irq clear.
# Write k of a period comes about 150 + 160 k cycles after the burst end, by which time the
# fetches of pixels up to 80 k are over.
SPI_WRITES_PER_PERIOD = 12
PIXELS_PER_WRITE = 80


def virus_coeff_sets():
    complement = [~value & 0xFFF for value in VIRUS_COEFFS]
    return [complement if frame == VIRUS_COMPLEMENT_FRAME else VIRUS_COEFFS
            for frame in range(VIRUS_FRAMES)]


def virus_uploads(generator, coeff_sets):
    # Every CAL_WRITE of the run writes the same staged words, so that each costs one access.
    words = [generator.getrandbits(64) for _ in range(3)]
    uploads = []
    used = set()
    for period in range(VIRUS_FRAMES - 1):
        changed = sum(old != new for old, new in zip(coeff_sets[period], coeff_sets[period + 1]))
        coefficient_writes = changed + 1 if changed else 0
        for write in range(coefficient_writes, SPI_WRITES_PER_PERIOD):
            pixel = PIXELS_PER_WRITE * write + generator.randrange(16)
            while pixel in used:
                pixel = PIXELS_PER_WRITE * write + generator.randrange(16)
            used.add(pixel)
            uploads.append((period + 1, pixel, words))
    return uploads


def virus_case(output, entries):
    generator = random.Random(4501)
    cal = [[generator.getrandbits(64) for _ in range(PIXELS)] for _ in range(3)]
    frames = []
    for _ in range(VIRUS_FRAMES):
        frames.append([tuple(generator.getrandbits(16) for _ in range(4)) for _ in range(PIXELS)])
    coeff_sets = virus_coeff_sets()
    uploads = virus_uploads(generator, coeff_sets)

    description = [
        "Power-virus workload: pseudo-random counts, calibration random over the full",
        "16-bit ranges, coefficients spread over all twelve bits. Frame 2 uses the bitwise",
        "complement of the coefficient set, loaded into the shadow registers during frame 1",
        "and applied at its hand-over, and frame 3 goes back to the first set. CAL_WRITEs",
        "during frames 0 to 4 each rewrite a pixel whose fetch in that frame is over, for",
        "the next frame.",
        f"CAL_WRITEs during frames 1 to 4: "
        f"{sum(frame - 1 in VIRUS_WINDOW_FRAMES for frame, _, _ in uploads)} of {len(uploads)}",
    ]
    activity, _ = write_case(output, "virus", frames, VIRUS_COEFFS, cal, entries, description,
                             coeff_sets=coeff_sets, timed_uploads=uploads)

    stuck = {name: activity.stuck_bits(name)
             for name in ("matrix", "difference", "neighbour sum", "count")}
    for name, mask in stuck.items():
        if mask:
            raise RuntimeError(f"virus: {name} bits {mask:#x} never toggle")
    for index in range(len(VIRUS_COEFFS)):
        values = {coeff_sets[frame][index] for frame in VIRUS_WINDOW_FRAMES}
        ones = 0
        zeros = 0
        for value in values:
            ones |= value
            zeros |= ~value & 0xFFF
        if ones & zeros != 0xFFF:
            raise RuntimeError(f"virus: coefficient {index} keeps a bit in frames 1 to 4")

    # An upload that lands one frame early or late must change a result the bench checks.
    # Each pixel is uploaded once, so its words before the upload are the preload.
    table = log_table(entries)
    for first_frame, pixel, words in uploads:
        preload = [{pixel: cal[index][pixel]} for index in range(3)]
        uploaded = [{pixel: words[index]} for index in range(3)]
        for frame in (first_frame - 1, first_frame):
            counts = frames[frame]
            window = model.neighbours(counts, pixel)
            old = pixel_output(counts[pixel], window, coeff_sets[frame], preload, pixel, table,
                               entries)
            new = pixel_output(counts[pixel], window, coeff_sets[frame], uploaded, pixel, table,
                               entries)
            if old == new:
                raise RuntimeError(f"virus: the upload of pixel {pixel} does not show in frame {frame}")
    with open(output / "virus" / "info.txt", "a") as info:
        info.write("every bit of M (16), ref - L (17), neighbour sum (18) and count (16) "
                   "takes both values\n")
        info.write("every bit of the ten coefficients takes both values in frames 1 to 4\n")


# EDGES

EDGES_COEFFS = [0x2AA, 0x155, 0xFFF, 0x0F0, 0x80F, 0x800, 0x100, 0x0C3, 0x3C0, 0xFFF]

BLOCK_ROWS = range(4, 12)
BLOCK_COLUMNS = range(4, 28)


def in_block(pixel):
    row, column = divmod(pixel, COLUMNS)
    return row in BLOCK_ROWS and column in BLOCK_COLUMNS


def edges_calibration(generator):
    cal = [[0] * PIXELS for _ in range(3)]
    for pixel in range(PIXELS):
        row, column = divmod(pixel, COLUMNS)
        references = [0, 0, 0, 0]
        first = [0, 0, 0, 0]
        second = [0, 0, 0, 0]
        if not in_block(pixel):
            references = [28000 + generator.randrange(-1500, 1500) for _ in range(4)]
            first = [0x7FFF, 0xC000, 0, 0]
            second = [0, 0, 0x7FFF, 0xC000]
        elif row in (4, 5):
            references = [0xFFFF] * 4
            first = [0x7FFF] * 4
            second = [0x8000] * 4
        elif row in (6, 7):
            references = [0] * 4
            first = [0x8000] * 4
            second = [0x7FFF] * 4
        elif row in (8, 9):
            # ref0 walks across 32768 so that the rounded sum lands either side of each limit.
            references = [32756 + column, 0, 0, 0]
            first = [0x7FFF, 0, 0, 0]
            second = [0x8000, 0, 0, 0]
        else:
            references = [generator.getrandbits(16) for _ in range(4)]
            first = [generator.getrandbits(16) for _ in range(4)]
            second = [generator.getrandbits(16) for _ in range(4)]
        cal[0][pixel] = pack_fields(references)
        cal[1][pixel] = pack_fields(first)
        cal[2][pixel] = pack_fields(second)
    return cal


def checkerboard_frame(generator, phase):
    counts = []
    for pixel in range(PIXELS):
        row, column = divmod(pixel, COLUMNS)
        if (row + column + phase) % 2 == 0:
            counts.append((
                generator.randrange(50000, 65536),
                generator.randrange(20000, 40000),
                generator.randrange(20000, 40000),
                generator.randrange(30000, 50000),
            ))
        else:
            counts.append(tuple(generator.randrange(0, 3000) for _ in range(4)))
    return counts


def saturation_frame(generator):
    counts = []
    for pixel in range(PIXELS):
        row, column = divmod(pixel, COLUMNS)
        if in_block(pixel) and row in (4, 5, 8, 9):
            value = (0, 0, 0, 0)
        elif in_block(pixel) and row in (6, 7):
            value = (0xFFFF,) * 4 if (row + column) % 2 == 0 else (0, 0, 0, 0)
        elif in_block(pixel):
            value = tuple(generator.getrandbits(16) for _ in range(4))
        elif 20 <= row < 24 and 10 <= column < 14:
            value = (0xFFFF,) * 4
        elif (row + column) % 2 == 0:
            value = (0xFFFF, generator.randrange(0, 4096), 0, generator.choice((0, 1, 2, 0xFFFF)))
        else:
            value = (generator.choice((0, 1, 2, 3)), 0, generator.randrange(0, 65536), 0)
        counts.append(value)
    return counts


def sprinkle(generator, counts):
    special = (0, 1, 2, 3, 0xFFFE, 0xFFFF)
    result = []
    for pixel, value in enumerate(counts):
        value = list(value)
        if not is_border(pixel) and not in_block(pixel):
            for k in range(4):
                if generator.random() < 0.08:
                    value[k] = generator.choice(special)
        result.append(tuple(value))
    return result


def edges_case(output, entries):
    generator = random.Random(4502)
    cal = edges_calibration(generator)
    frames = [
        checkerboard_frame(generator, 0),
        saturation_frame(generator),
        sprinkle(generator, checkerboard_frame(generator, 1)),
    ]
    table = log_table(entries)
    missed = neighbour_faults_missed(frames, EDGES_COEFFS, cal, table, entries)
    if missed:
        raise RuntimeError(f"edges: neighbour faults not seen at {missed[:8]}")
    activity = Activity()
    for frame in frames:
        trace_frame(frame, EDGES_COEFFS, cal, table, entries, activity)
    for name in ("sat32 first high", "sat32 first low", "sat32 second high", "sat32 second low"):
        if not activity.counts.get(name):
            raise RuntimeError(f"edges: {name} never reached")

    description = [
        "Frame 0 and frame 2 are opposite checkerboards of large and small counts, so that",
        "every border pixel shows a lost or wrapped neighbour in one of them. Frame 2 also",
        "holds counts 0 to 3, 0xfffe and 0xffff. Frame 1 drives rows 4 to 11 (columns 4 to",
        "27) to the positive and negative sat16 limits and to both sides of each limit, and",
        "holds a 4 x 4 patch of 0xffff counts. The coefficients are large enough that many",
        "corrected counts clamp at zero. The same rows drive the 32-bit accumulator into",
        "saturation at both ends.",
    ]
    write_case(output, "edges", frames, EDGES_COEFFS, cal, entries, description)


# SMALL AND UPLOAD

SMALL_COEFFS = [0x0C0, 0x060, 0x030, 0x0A0, 0x050, 0x080, 0x040, 0x030, 0x020, 0x010]


def small_counts(generator):
    counts = []
    for _ in range(PIXELS):
        counts.append((
            generator.randrange(8000, 20000),
            generator.randrange(5000, 12000),
            generator.randrange(2000, 8000),
            generator.randrange(500, 4000),
        ))
    return counts


def moderate_calibration(generator):
    references = pack_fields([generator.randrange(28000, 32000) for _ in range(4)])
    first = pack_fields([q412(generator.uniform(-2.0, 2.0)) for _ in range(4)])
    second = pack_fields([q412(generator.uniform(-2.0, 2.0)) for _ in range(4)])
    return [references, first, second]


def small_inputs():
    generator = random.Random(4503)
    words = [moderate_calibration(generator) for _ in range(PIXELS)]
    cal = [[word[index] for word in words] for index in range(3)]
    frames = [small_counts(generator) for _ in range(2)]
    return cal, frames


def small_case(output, entries):
    cal, frames = small_inputs()
    description = [
        "Moderate counts and a per-pixel calibration with matrix elements within +-2.0,",
        "for the reset, SPI and upload runs. No result saturates.",
    ]
    activity, _ = write_case(output, "small", frames, SMALL_COEFFS, cal, entries, description)
    if activity.counts["sat16 high"] or activity.counts["sat16 low"]:
        raise RuntimeError("small: a result saturates")


UPLOAD_PIXELS = (0, 31, 992, 1023, 33, 0x155, 0x155, 700)


def upload_case(output, entries):
    cal, frames = small_inputs()
    generator = random.Random(4504)
    uploads = [(pixel, moderate_calibration(generator)) for pixel in UPLOAD_PIXELS]
    description = [
        "The small case with eight calibration uploads over SPI before frame 0, in file",
        "order. Pixel 0x155 is written twice and the second write must stand.",
    ]
    _, active = write_case(output, "upload", frames, SMALL_COEFFS, cal, entries, description,
                           uploads)

    table = log_table(entries)
    for pixel in set(UPLOAD_PIXELS):
        before = [pixel_output(counts[pixel], model.neighbours(counts, pixel), SMALL_COEFFS, cal,
                          pixel, table, entries) for counts in frames]
        after = [pixel_output(counts[pixel], model.neighbours(counts, pixel), SMALL_COEFFS, active,
                         pixel, table, entries) for counts in frames]
        if before == after:
            raise RuntimeError(f"upload: pixel {pixel} gives the same results")
    first_write = [words for pixel, words in uploads if pixel == 0x155][0]
    if all(active[index][0x155] == first_write[index] for index in range(3)):
        raise RuntimeError("upload: the two writes of pixel 0x155 are equal")


# COEFFICIENT CHANGE

CHANGE_COEFFS = [0x300, 0x1C0, 0x0E0, 0x2A0, 0x150, 0x240, 0x120, 0x0D0, 0x090, 0x048]


def coeff_change_case(output, entries):
    cal, frames = small_inputs()
    description = [
        "The small case's calibration and frames with a second coefficient set, for the run",
        "that changes the set between frames. Every result differs from the small case.",
    ]
    write_case(output, "coeff_change", frames, CHANGE_COEFFS, cal, entries, description)

    table = log_table(entries)
    for counts in frames:
        for pixel in range(PIXELS):
            window = model.neighbours(counts, pixel)
            first = pixel_output(counts[pixel], window, SMALL_COEFFS, cal, pixel, table, entries)
            second = pixel_output(counts[pixel], window, CHANGE_COEFFS, cal, pixel, table, entries)
            if first[0] == second[0] and first[1] == second[1]:
                raise RuntimeError(f"coeff_change: pixel {pixel} gives the same results")


CASES = {
    "virus": virus_case,
    "edges": edges_case,
    "small": small_case,
    "upload": upload_case,
    "coeff_change": coeff_change_case,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--entries", type=int, default=model.DEFAULT_ENTRIES,
                        choices=(32, 64, 128), help="LOG_TABLE_ENTRIES")
    parser.add_argument("--output", type=Path, default=None)
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to write, all by default ({', '.join(CASES)})")
    args = parser.parse_args()

    # The committed vectors are for the planned table size only.
    output = args.output
    if output is None:
        if args.entries != model.DEFAULT_ENTRIES:
            parser.error("--output is required for a table size other than 64")
        output = DEFAULT_OUTPUT

    unknown = set(args.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    for name in args.cases or CASES:
        CASES[name](output, args.entries)
        size = sum(path.stat().st_size for path in (output / name).iterdir())
        print(f"{output / name}: {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
