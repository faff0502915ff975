#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import LIMIT_PCT, SCALE, worst_drop

RAILS = (("VDD", False), ("VSS", True))
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
POWER_GROUPS = (
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("pads", "pad_power_mw"),
)
MULTIPLIER_OPERANDS = (
    ("charge sharing, counts", "u_core.u_charge_share.operand_a"),
    ("charge sharing, coefficients", "u_core.u_charge_share.operand_b"),
    ("decomposition, reference less log", "u_core.u_decomp.operand_p"),
    ("decomposition, matrix", "u_core.u_decomp.operand_m"),
)
ROW_NAMES = {
    frozenset({"fb0", "fb1"}): "FB row",
    frozenset({"lb0", "lb1"}): "LB row",
    frozenset({"cal2", "ob0", "ob1"}): "CAL2 row",
    frozenset({"cal0", "cal1"}): "CAL0/CAL1 row",
}
BAND_NAMES = {
    ("FB row", "LB row"): "band U",
    ("LB row", "CAL2 row"): "gap between the LB and CAL2 rows",
    ("CAL2 row", "CAL0/CAL1 row"): "band L",
}
SRAM_ACCESS = {
    "fb": "one write while receiving, one read while processing",
    "lb": "one read and one write",
    "cal": "one fetch read, plus one upload write",
    "ob": "one write while filling, one read while sending",
}

# Metal5 keep-out around a supply shape: the kit's 0.24 um spacing to a wide wire plus half of
# the 0.20 um minimum width, so a track closer than this to the shape cannot carry a wire.
METAL5_KEEPOUT_UM = 0.34
# Via-stack landing pads are under 10 um long, and SRAM straps run an SRAM's width.
STRAP_MIN_LENGTH_UM = 50.0
MAP_STEP_UM = 8.0


class RecordError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise RecordError(message)


def parse_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: not a number: {text!r}") from None


# SIGN-OFF REPORT

def read_report(out):
    path = out / "report.json"
    need(path.is_file(), f"{path}: missing")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "figures", "checks"):
        need(key in report, f"{path}: no {key}")
    return report


def report_figure(report, name):
    need(name in report["figures"], f"report.json: no figure {name}")
    return float(report["figures"][name])


def report_check(report, name):
    need(name in report["checks"], f"report.json: no check {name}")
    check = report["checks"][name]
    need("status" in check and "items" in check, f"report.json: check {name} has no status or items")
    return check


def ir_items(report):
    items = {}
    pattern = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
    for item in report_check(report, "ir")["items"]:
        match = pattern.match(item.get("text", ""))
        need(match, f"report.json: ir item {item.get('name')} not understood: {item.get('text')!r}")
        rail = item["name"].split("/", 1)[-1]
        items[rail] = {"text": item["text"], "status": item["status"], "mv": float(match.group(3))}
    return items


# BENCH LOG

def read_bench_log(path):
    need(path.is_file(), f"{path}: missing")
    event = re.compile(r"^\[([0-9.]+) ns\] (.*)$")
    figure_line = re.compile(r"^FIGURE (\w+) ([-0-9.eE+]+)$")
    bench = {"figures": {}, "events": [], "passed": False}
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("- ") or line.startswith("SIGNOFF "):
                continue
            if line == "BENCH PASS":
                bench["passed"] = True
                continue
            match = figure_line.match(line)
            if match:
                bench["figures"][match.group(1)] = parse_float(match.group(2), f"{path}:{number}")
                continue
            match = event.match(line)
            need(match, f"{path}:{number}: line not understood: {line!r}")
            bench["events"].append((float(match.group(1)), match.group(2)))
    need(bench["passed"], f"{path}: no BENCH PASS, so the run is no valid workload")
    for name in ("frame_rate_khz", "latency_cycles", "steady_start_ns", "steady_end_ns"):
        need(name in bench["figures"], f"{path}: no FIGURE {name}")

    case = [text for _, text in bench["events"] if re.match(r"case \w+: \d+ frames, \d+ uploads$", text)]
    need(len(case) == 1, f"{path}: no line 'case NAME: N frames, M uploads'")
    match = re.match(r"case (\w+): (\d+) frames, (\d+) uploads$", case[0])
    bench["case_line"] = case[0]
    bench["frames"] = int(match.group(2))
    bench["uploads"] = int(match.group(3))

    bench["irq_times"] = [time for time, text in bench["events"] if re.match(r"frame \d+: irq \d+ core cycles", text)]
    need(len(bench["irq_times"]) >= 2, f"{path}: fewer than two frame interrupts")
    bench["output_frames"] = [
        (time, text) for time, text in bench["events"] if re.match(r"ok: output frame \d+ .*: \d+ words", text)
    ]
    need(bench["output_frames"], f"{path}: no output frame checked")
    bench["counters"] = {}
    for _, text in bench["events"]:
        match = re.match(r"ok: after the workload: (\w+) = (0x[0-9a-f]+)", text)
        if match:
            bench["counters"][match.group(1)] = int(match.group(2), 16)
    for name in ("FRAMES_IN", "FRAMES_OUT", "DROPPED"):
        need(name in bench["counters"], f"{path}: no read-back of {name}")
    return bench


# ACTIVITY

def read_activity(path):
    need(path.is_file(), f"{path}: missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            # The table ends where the loop that applies it to the pins begins
            if not match and line.startswith("foreach "):
                applied = True
                break
            need(match, f"{path}:{number}: line not understood")
            where = f"{path}:{number}"
            activity[match.group(1).replace("\\", "")] = (
                parse_float(match.group(2), where),
                parse_float(match.group(3), where),
            )
    need(activity and applied, f"{path}: no activity table, or no loop that applies it")
    return activity


def activity_of(activity, name):
    need(name in activity, f"activity: no pin {name}")
    return activity[name]


def operand_toggles(activity):
    rows = []
    for label, register in MULTIPLIER_OPERANDS:
        bit = re.compile(re.escape(register) + r"(\[\d+\])+_reg\.Q$")
        rates = [rate for name, (rate, _) in activity.items() if bit.match(name)]
        need(rates, f"activity: no register bits of {register}")
        rows.append((label, register, sum(1 for rate in rates if rate > 0), len(rates)))
    return rows


# LAYOUT SURVEY

def read_survey(path):
    need(path.is_file(), f"{path}: missing")
    survey = {"instances": {}, "masters": {}, "pins": [], "wires": []}
    sizes = {"block": 11, "layer": 5, "row": 5, "master": 5, "term": 5, "net": 3, "port": 3, "pin": 7, "wire": 7}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if kind == "instance":
                need(len(fields) >= 8 and len(fields) % 2 == 0, f"{where}: instance line not understood")
            else:
                need(kind in sizes, f"{where}: line kind {kind!r} not understood")
                need(len(fields) == sizes[kind], f"{where}: {kind} line has {len(fields)} fields")
            if kind == "block":
                survey["dbu"] = parse_float(fields[1], where)
                survey["die"] = tuple(parse_float(value, where) for value in fields[3:7])
                survey["core"] = tuple(parse_float(value, where) for value in fields[7:11])
            elif kind == "master":
                survey["masters"][fields[1]] = fields[2]
            elif kind == "instance":
                box = tuple(parse_float(value, where) for value in fields[4:8])
                survey["instances"][fields[1].replace("\\", "")] = (fields[2], box)
            elif kind in ("pin", "wire"):
                box = tuple(parse_float(value, where) for value in fields[3:7])
                survey[kind + "s"].append((fields[1], fields[2], box))
    need("dbu" in survey, f"{path}: no block line")
    scale = 1.0 / survey["dbu"]
    survey["die"] = tuple(value * scale for value in survey["die"])
    survey["core"] = tuple(value * scale for value in survey["core"])
    survey["instances"] = {
        name: (master, tuple(value * scale for value in box)) for name, (master, box) in survey["instances"].items()
    }
    for kind in ("pins", "wires"):
        survey[kind] = [(net, layer, tuple(value * scale for value in box)) for net, layer, box in survey[kind]]
    return survey


def read_tracks(path, layer):
    need(path.is_file(), f"{path}: missing")
    dbu = None
    tracks = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = float(match.group(1))
            match = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match and match.group(4) == layer:
                tracks = tuple(int(match.group(index)) for index in (1, 2, 3))
    need(dbu and tracks, f"{path}: no units or no horizontal tracks on {layer}")
    start, count, step = tracks
    return start / dbu, count, step / dbu


# FLOORPLAN REGIONS

class Floorplan:
    def __init__(self, survey):
        self.core = survey["core"]
        self.srams = {}
        for name, (master, box) in survey["instances"].items():
            match = re.match(r"u_core\.u_(\w+)\.u_macro$", name)
            if match and survey["masters"].get(master, "").startswith("BLOCK"):
                self.srams[match.group(1)] = box
        need(len(self.srams) == 9, f"survey: {len(self.srams)} SRAMs placed, not 9")

        by_height = {}
        for unit, box in self.srams.items():
            by_height.setdefault((box[1], box[3]), set()).add(unit)
        self.rows = []
        for (bottom, top), units in sorted(by_height.items(), key=lambda item: -item[0][1]):
            name = ROW_NAMES.get(frozenset(units))
            need(name, f"survey: SRAMs {sorted(units)} share a row that the floorplan does not have")
            left = min(self.srams[unit][0] for unit in units)
            right = max(self.srams[unit][2] for unit in units)
            self.rows.append({"name": name, "units": units, "box": (left, bottom, right, top)})
        names = [row["name"] for row in self.rows]
        need(names == list(ROW_NAMES.values()), f"survey: SRAM rows from top are {names}")
        self.west = min(row["box"][0] for row in self.rows)

        self.bands = []
        for upper, lower in zip(self.rows, self.rows[1:]):
            right = max(upper["box"][2], lower["box"][2])
            box = (self.west, lower["box"][3], right, upper["box"][1])
            self.bands.append({"name": BAND_NAMES[(upper["name"], lower["name"])], "upper": upper,
                               "lower": lower, "box": box})

    def box_of(self, name):
        for part in self.rows + self.bands:
            if part["name"] == name:
                return part["box"]
        raise RecordError(f"floorplan has no region {name}")

    def locate(self, x, y, detail=True):
        left, bottom, right, top = self.core
        if not (left <= x <= right and bottom <= y <= top):
            return "pad ring"
        if y > self.rows[0]["box"][3]:
            return "north strip"
        if y < self.rows[-1]["box"][1]:
            return "south strip"
        if x < self.west:
            return "west column"
        for row in self.rows:
            row_box = row["box"]
            if row_box[1] <= y <= row_box[3]:
                if x > row_box[2]:
                    return "east column"
                if not detail:
                    return row["name"]
                for unit in sorted(row["units"]):
                    box = self.srams[unit]
                    if box[0] <= x <= box[2]:
                        return f"{row['name']}, over {unit.upper()}"
                return f"{row['name']}, channel"
        for band in self.bands:
            band_box = band["box"]
            if band_box[1] < y < band_box[3]:
                if x > band_box[2]:
                    return "east column"
                if not detail:
                    return band["name"]
                nearest = None
                for row, side in ((band["upper"], "below"), (band["lower"], "above")):
                    for unit in row["units"]:
                        box = self.srams[unit]
                        if box[0] <= x <= box[2]:
                            distance = box[1] - y if side == "below" else y - box[3]
                            if nearest is None or distance < nearest[0]:
                                nearest = (distance, side, unit)
                if nearest is None:
                    return f"{band['name']}, between SRAMs"
                return f"{band['name']}, {nearest[0]:.1f} um {nearest[1]} {nearest[2].upper()}"
        raise RecordError(f"location ({x:.1f}, {y:.1f}) lies in no floorplan region")


# POWER

def read_instance_power(path):
    need(path.is_file(), f"{path}: missing")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        need(next(reader, None) == header, f"{path}: header is not {header}")
        for number, fields in enumerate(reader, 2):
            need(len(fields) == 6, f"{path}:{number}: line not understood")
            power[fields[0]] = parse_float(fields[5], f"{path}:{number}")
    return power


def power_by_region(instance_power, survey, floorplan):
    regions = {}
    for name, watts in instance_power.items():
        need(name in survey["instances"], f"instance {name} of the power table is not in the layout")
        box = survey["instances"][name][1]
        region = floorplan.locate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, detail=False)
        regions[region] = regions.get(region, 0.0) + 1000.0 * watts
    return regions


# STATIC DROP

def read_ir_log(path):
    need(path.is_file(), f"{path}: missing")
    values = {}
    finished = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#") or line.startswith("[INFO") or line.startswith("[WARNING"):
                continue
            if line == "SCRIPT FINISHED":
                finished = True
                continue
            need(":" in line, f"{path}:{number}: line not understood: {line!r}")
            key, value = (part.strip() for part in line.split(":", 1))
            values[key] = value
    need(finished, f"{path}: the analysis did not finish")
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        need(key in values, f"{path}: no '{key}'")
    return values


def first_number(text, where):
    match = re.match(r"([-0-9.eE+]+)", text)
    need(match, f"{where}: no number in {text!r}")
    return parse_float(match.group(1), where)


def read_voltages(path):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        need(next(reader, None) == header, f"{path}: header is not {header}")
        for number, fields in enumerate(reader, 2):
            need(len(fields) == 6, f"{path}:{number}: line not understood")
            where = f"{path}:{number}"
            yield parse_float(fields[3], where), parse_float(fields[4], where), parse_float(fields[5], where)


def pad_currents(path, net, survey):
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    sources = [box for pin_net, _, box in survey["pins"] if pin_net == net]
    need(sources, f"survey: no pin shapes on {net}")

    def source_of(x, y):
        for index, (left, bottom, right, top) in enumerate(sources):
            if left <= x <= right and bottom <= y <= top:
                return index
        return None

    # A segment with one end on a pad's pin shape and the other off it carries that pad's current
    totals = [0.0] * len(sources)
    need(path.is_file(), f"{path}: missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        need(next(reader, None) == header, f"{path}: header is not {header}")
        for number, fields in enumerate(reader, 2):
            need(len(fields) == 7, f"{path}:{number}: line not understood")
            where = f"{path}:{number}"
            ends = (source_of(parse_float(fields[1], where), parse_float(fields[2], where)),
                    source_of(parse_float(fields[4], where), parse_float(fields[5], where)))
            if (ends[0] is None) != (ends[1] is None):
                index = ends[0] if ends[0] is not None else ends[1]
                totals[index] += abs(parse_float(fields[6], where))

    pads = [(name, box) for name, (master, box) in survey["instances"].items() if master == SUPPLY_PADS[net]]
    need(len(pads) == len(sources), f"survey: {len(pads)} {net} pads for {len(sources)} pin shapes")
    result = []
    for source, current in zip(sources, totals):
        centre = ((source[0] + source[2]) / 2, (source[1] + source[3]) / 2)
        name = min(pads, key=lambda pad: math.dist(centre, ((pad[1][0] + pad[1][2]) / 2, (pad[1][1] + pad[1][3]) / 2)))[0]
        result.append((re.sub(r"^u_pad_(\w+?)\..*$", r"\1", name), 1000.0 * current))
    return sorted(result)


def rail_figures(out, survey, floorplan, report):
    figures = {}
    items = ir_items(report)
    vdd_log = read_ir_log(out / "ir" / "VDD.log")
    supply = first_number(vdd_log["Supply voltage"], "ir/VDD.log")
    need(supply > 0, "ir/VDD.log: supply is not positive")
    for rail, ground in RAILS:
        log = read_ir_log(out / "ir" / f"{rail}.log")
        path = out / "ir" / f"{rail}.voltage.csv"
        need(path.is_file(), f"{path}: missing")
        try:
            drop, instance, layer, x, y = worst_drop(path, supply, ground)
        except (ValueError, KeyError) as error:
            raise RecordError(f"{path}: {error}") from None
        need(rail in items, f"report.json: no ir item for {rail}")
        need(abs(items[rail]["mv"] - 1000 * drop) < 0.01,
             f"{rail}: worst drop {1000 * drop:.3f} mV from the voltages, {items[rail]['mv']} mV in report.json")
        percent = 100.0 * drop / supply
        currents = pad_currents(out / "ir" / f"{rail}.current.csv", rail, survey)
        power_w = first_number(log["Total power"], f"ir/{rail}.log")
        total_ma = sum(current for _, current in currents)
        need(abs(total_ma - 1000 * power_w / supply) <= 0.02 * total_ma,
             f"{rail}: pad currents add up to {total_ma:.1f} mA, the analysed power to {1000 * power_w / supply:.1f} mA")
        figures[rail] = {
            "drop_mv": 1000 * drop,
            "drop_pct": percent,
            "scaled_mv": 1000 * SCALE * drop,
            "scaled_pct": SCALE * percent,
            "instance": instance,
            "layer": layer,
            "x": x,
            "y": y,
            "region": floorplan.locate(x, y),
            "check_item": items[rail]["text"],
            "check_status": items[rail]["status"],
            "log": {key: log[key] for key in ("Total power", "Worstcase IR drop", "Average IR drop") if key in log},
            "pads": currents,
            "current_ma": total_ma,
        }
    return supply, figures


# DROP MAP

def ramp(fraction):
    stops = ((0.0, (40, 60, 190)), (0.25, (40, 170, 220)), (0.5, (80, 190, 80)),
             (0.75, (240, 210, 40)), (1.0, (220, 40, 30)))
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, voltages_path, supply, ground, worst, location, survey, floorplan):
    die = survey["die"]
    width = math.ceil((die[2] - die[0]) / MAP_STEP_UM)
    height = math.ceil((die[3] - die[1]) / MAP_STEP_UM)
    pixels = bytearray([255] * (width * height * 3))

    def pixel(x, y):
        column = min(max(int((x - die[0]) / MAP_STEP_UM), 0), width - 1)
        row = min(max(height - 1 - int((y - die[1]) / MAP_STEP_UM), 0), height - 1)
        return row, column

    def paint(row, column, colour):
        if 0 <= row < height and 0 <= column < width:
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(colour)

    def outline(box, colour):
        top, left = pixel(box[0], box[3])
        bottom, right = pixel(box[2], box[1])
        for column in range(left, right + 1):
            paint(top, column, colour)
            paint(bottom, column, colour)
        for row in range(top, bottom + 1):
            paint(row, left, colour)
            paint(row, right, colour)

    for box in floorplan.srams.values():
        top, left = pixel(box[0], box[3])
        bottom, right = pixel(box[2], box[1])
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                paint(row, column, (225, 225, 225))

    worst_in_pixel = {}
    for x, y, voltage in read_voltages(voltages_path):
        drop = voltage if ground else supply - voltage
        key = pixel(x, y)
        worst_in_pixel[key] = max(drop, worst_in_pixel.get(key, drop))
    for (row, column), drop in worst_in_pixel.items():
        paint(row, column, ramp(drop / worst if worst > 0 else 0.0))

    outline(survey["core"], (90, 90, 90))
    for box in floorplan.srams.values():
        outline(box, (90, 90, 90))
    row, column = pixel(*location)
    for offset in range(-4, 5):
        paint(row + offset, column, (0, 0, 0))
        paint(row, column + offset, (0, 0, 0))
    write_png(path, width, height, pixels)
    return width, height


# METAL5 TRACKS

def merged_length(intervals):
    total = 0.0
    end = None
    for left, right in sorted(intervals):
        if end is None or left > end:
            total += right - left
            end = right
        elif right > end:
            total += right - end
            end = right
    return total


def track_share(survey, box, tracks, layer="Metal5"):
    start, count, pitch = tracks
    first = max(0, math.ceil((box[1] - start) / pitch))
    last = min(count - 1, math.floor((box[3] - start) / pitch))
    need(last >= first, f"no {layer} track inside {box}")
    blocked = {"straps": {}, "pads": {}}
    for net, wire_layer, shape in survey["wires"]:
        if wire_layer != layer or net not in ("VDD", "VSS"):
            continue
        left, right = max(shape[0], box[0]), min(shape[2], box[2])
        if right <= left:
            continue
        kind = "straps" if shape[2] - shape[0] >= STRAP_MIN_LENGTH_UM else "pads"
        low = max(first, math.ceil((shape[1] - METAL5_KEEPOUT_UM - start) / pitch))
        high = min(last, math.floor((shape[3] + METAL5_KEEPOUT_UM - start) / pitch))
        for track in range(low, high + 1):
            blocked[kind].setdefault(track, []).append((left, right))
    capacity = (last - first + 1) * (box[2] - box[0])
    share = {kind: 100.0 * sum(merged_length(spans) for spans in by_track.values()) / capacity
             for kind, by_track in blocked.items()}
    every = {}
    for by_track in blocked.values():
        for track, spans in by_track.items():
            every.setdefault(track, []).extend(spans)
    share["all"] = 100.0 * sum(merged_length(spans) for spans in every.values()) / capacity
    share["tracks"] = last - first + 1
    return share


# SRAM ACCESS

def sram_access(activity, floorplan):
    rows = []
    for unit in sorted(floorplan.srams, key=lambda name: (re.sub(r"\d", "", name), name)):
        base = f"u_core.u_{unit}.u_macro"
        enable = activity_of(activity, f"{base}.A_MEN")[1]
        read = activity_of(activity, f"{base}.A_REN")[1]
        write = activity_of(activity, f"{base}.A_WEN")[1]
        bist = activity_of(activity, f"{base}.A_BIST_MEN")[1]
        row_name = next(row["name"] for row in floorplan.rows if unit in row["units"])
        rows.append({"unit": unit, "row": row_name, "enable": enable, "read": read, "write": write,
                     "bist": bist, "plan": SRAM_ACCESS[re.sub(r"\d", "", unit)]})
    return rows


# FIGURES OF ONE RUN

def run_figures(out, run):
    need(out.is_dir(), f"{out}: no such folder")
    report = read_report(out)
    survey = read_survey(out / "placement" / "survey.tsv")
    floorplan = Floorplan(survey)
    supply, rails = rail_figures(out, survey, floorplan, report)
    die = survey["die"]
    return {
        "run": run,
        "die_side_um": die[2] - die[0],
        "core_side_um": survey["core"][2] - survey["core"][0],
        "power_mw": report_figure(report, "power_mw"),
        "supply_v": supply,
        "rails": rails,
    }, report, survey, floorplan


# RECORD TEXT

def table(header, rows):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    for row in cells:
        need(row[0], "a table row needs a first cell")
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def outcome(report, name):
    status = report_check(report, name)["status"]
    return {"pass": "passed", "fail": "failed"}.get(status, f"ended as {status}")


def literal(lines):
    return "::\n\n" + "\n".join("    " + line for line in lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def thousands(value, digits=0):
    return f"{value:,.{digits}f}"


def write_record(args, after, before, report, survey, floorplan, bench, activity, out):
    run = after["run"]
    output = Path(args.output)
    stem = output.with_suffix("")
    parts = []

    title = f"{run}: power-virus load and static drop"
    parts.append(heading(title, "="))
    failed = [name for name, check in report["checks"].items() if check.get("status") in ("fail", "error")]
    verdict = f"``SIGNOFF {report['verdict']}``"
    if failed:
        verdict += f" (failed: {', '.join(failed)})"
    parts.append(
        f"Run {run} is the sign-off output of commit {args.commit}. It ended in {verdict}. Its power "
        f"check {outcome(report, 'power')} and its ir check {outcome(report, 'ir')}. The die is {thousands(after['die_side_um'], 2)} um "
        f"square with a {thousands(after['core_side_um'], 2)} um core."
    )

    # Workload
    figures = bench["figures"]
    window_ns = figures["steady_end_ns"] - figures["steady_start_ns"]
    spacing = [later - earlier for earlier, later in zip(bench["irq_times"], bench["irq_times"][1:])]
    spacing_ns = sum(spacing) / len(spacing)
    parts.append(heading("Workload", "-"))
    parts.append(
        f"The power window runs from {thousands(figures['steady_start_ns'])} to "
        f"{thousands(figures['steady_end_ns'])} ns of the bench run ``{args.workload}``, "
        f"{thousands(window_ns / 1000, 2)} us or {window_ns / spacing_ns:.1f} frame periods. "
        f"The bench prints:"
    )
    shown = [bench["case_line"]]
    shown += [text for _, text in bench["events"] if re.match(r"frame [01]: irq", text)]
    shown += [text for _, text in bench["output_frames"][:1]]
    shown += [text for _, text in bench["events"] if re.match(r"ok: (latency|output frame rate)", text)]
    shown += [f"FIGURE {name} {figures[name]:g}" for name in ("frame_rate_khz", "latency_cycles")]
    shown += [f"FRAMES_IN {bench['counters']['FRAMES_IN']}, FRAMES_OUT {bench['counters']['FRAMES_OUT']}, "
              f"DROPPED {bench['counters']['DROPPED']} (read back after the workload)"]
    parts.append(literal(shown))

    rx_valid = activity_of(activity, "rx_valid")[1]
    tx_valid = activity_of(activity, "tx_valid")[1]
    operands = operand_toggles(activity)
    toggling = sum(row[2] for row in operands)
    operand_bits = sum(row[3] for row in operands)
    srams = sram_access(activity, floorplan)
    parts.append(
        "The bench log shows the frame rate. The link, SRAM and multiplier figures below are the "
        "high time and toggles of the final netlist's pins over the same window, from the activity "
        "that the sign-off annotates for power."
    )
    parts.append(table(
        ("condition", "shown by", "figure"),
        [
            ("frames at 45 kHz", "bench, output frame rate", f"{figures['frame_rate_khz']:.3f} kHz"),
            ("frames at 45 kHz", "bench, spacing of the frame interrupts",
             f"{thousands(spacing_ns, 1)} ns ({1e6 / spacing_ns:.3f} kHz)"),
            ("input link busy", "activity, ``rx_valid`` high", f"{100 * rx_valid:.1f}% of the window"),
            ("output link busy", "activity, ``tx_valid`` high", f"{100 * tx_valid:.1f}% of the window"),
            ("every SRAM at full rate", "activity, memory enables", "table below"),
            ("every multiplier input toggles", "activity, operand register outputs",
             f"{toggling} of {operand_bits} bits toggle"),
        ],
    ))
    parts.append(
        "SRAM accesses per core cycle over the window (high time of the memory, read and write "
        "enables). The last column is the full rate per two-cycle pixel slot from the specification."
    )
    parts.append(table(
        ("SRAM", "row", "accesses", "reads", "writes", "full rate per slot"),
        [(row["unit"].upper(), row["row"], f"{row['enable']:.3f}", f"{row['read']:.3f}", f"{row['write']:.3f}",
          row["plan"]) for row in srams],
    ))
    parts.append("Multiplier operand registers:")
    parts.append(table(
        ("operand", "register", "bits that toggle"),
        [(label, f"``{register}``", f"{count} of {total}") for label, register, count, total in operands],
    ))
    gaps = []
    if bench["uploads"] == 0:
        gaps.append("The bench offers no calibration upload during the workload (``0 uploads``), so the "
                    "calibration SRAMs see fetch reads only and the upload cycle of each slot stays idle.")
    for kind in ("read", "write", "bist"):
        units = [row["unit"].upper() for row in srams if (row[kind] == 0) != (kind == "bist")]
        if units:
            names = ", ".join(units[:-1]) + (" and " if len(units) > 1 else "") + units[-1]
            gaps.append({"read": f"{names}: no reads in the window.",
                         "write": f"{names}: no writes in the window.",
                         "bist": f"{names}: BIST accesses in the window."}[kind])
    for label, register, count, total in operands:
        if count < total:
            gaps.append(f"{total - count} of the {total} bits of ``{register}`` ({label}) never toggle.")
    gaps.append("The bench log itself prints no SRAM, link or multiplier activity. Those figures rest on "
                "the sign-off's activity annotation, not on a bench check.")
    parts.append("What the workload does not show:\n\n" + "\n".join(f"* {gap}" for gap in gaps))

    # Power
    parts.append(heading("Power", "-"))
    total = report_figure(report, "power_mw")
    groups = [(label, report_figure(report, key)) for label, key in POWER_GROUPS]
    group_sum = sum(value for _, value in groups)
    need(abs(group_sum - total) <= 0.005 * total,
         f"report.json: power groups add up to {group_sum:.2f} mW, the total is {total:.2f} mW")
    check = report_check(report, "power")
    parts.append(
        f"Power at the virus window from the sign-off's power check "
        f"({check['status']}): {total:.1f} mW at the typical corner."
    )
    parts.append(table(
        ("group", "mW", "share"),
        [(label, f"{value:.1f}", f"{100 * value / total:.1f}%") for label, value in groups]
        + [("total", f"{total:.1f}", "100%")],
    ))
    notes = [item["text"] for item in check["items"] if item.get("name") == "total"] + check.get("notes", [])
    parts.append(literal(notes))
    regions = power_by_region(read_instance_power(out / "power" / "instances.tsv"), survey, floorplan)
    parts.append("Power by floorplan region, each instance placed by its centre (SRAM macros count in their row):")
    parts.append(table(
        ("region", "mW", "share"),
        [(name, f"{value:.1f}", f"{100 * value / total:.1f}%")
         for name, value in sorted(regions.items(), key=lambda item: -item[1])],
    ))

    # Static drop
    parts.append(heading("Static drop", "-"))
    parts.append(
        f"Worst static drop per rail at the virus power and at {SCALE} times it, against the "
        f"specification's limit of {LIMIT_PCT}% per rail at {SCALE} times the virus power. Drop scales "
        f"with current, so the {SCALE} figure is the measured drop times {SCALE}. The worst point is the "
        f"one that the project's per-rail drop script reports. Before is run {before['run']}, after is "
        f"run {run}."
    )
    rows = [
        ("die side", f"{thousands(before['die_side_um'], 2)} um", f"{thousands(after['die_side_um'], 2)} um"),
        ("virus power", f"{before['power_mw']:.1f} mW", f"{after['power_mw']:.1f} mW"),
    ]
    for rail, _ in RAILS:
        old, new = before["rails"][rail], after["rails"][rail]
        rows += [
            (f"{rail}, 1 x", f"{old['drop_mv']:.2f} mV, {old['drop_pct']:.3f}%",
             f"{new['drop_mv']:.2f} mV, {new['drop_pct']:.3f}%"),
            (f"{rail}, {SCALE} x", f"{old['scaled_mv']:.2f} mV, {old['scaled_pct']:.3f}%",
             f"{new['scaled_mv']:.2f} mV, {new['scaled_pct']:.3f}%"),
            (f"{rail}, location", f"({old['x']:.1f}, {old['y']:.1f}) um", f"({new['x']:.1f}, {new['y']:.1f}) um"),
            (f"{rail}, region", old["region"], new["region"]),
            (f"{rail}, current", f"{old['current_ma']:.1f} mA", f"{new['current_ma']:.1f} mA"),
        ]
    parts.append(table(("figure", f"{before['run']} (before)", f"{run} (after)"), rows))
    verdicts = []
    for rail, _ in RAILS:
        figure = after["rails"][rail]
        verdicts.append(f"{rail}: {figure['scaled_pct']:.3f}% at {SCALE} x, "
                        f"{'within' if figure['scaled_pct'] <= LIMIT_PCT else 'OVER'} the {LIMIT_PCT}% limit")
    parts.append("The sign-off's ir items and the solver's lines for run " + run + ":")
    lines = []
    for rail, _ in RAILS:
        figure = after["rails"][rail]
        lines.append(f"drop/{rail}  {figure['check_status']}  {figure['check_item']}")
    for rail, _ in RAILS:
        for key, value in after["rails"][rail]["log"].items():
            lines.append(f"{rail}  {key}: {value}")
    lines += verdicts
    parts.append(literal(lines))
    parts.append(f"Current into each core supply pad in run {run}, from the solver's segment currents at the pad:")
    pad_rows = []
    for rail, _ in RAILS:
        for name, current in after["rails"][rail]["pads"]:
            pad_rows.append((name, rail, f"{current:.1f}"))
    parts.append(table(("pad", "rail", "mA"), pad_rows))

    # Drop maps
    parts.append(heading("Drop maps", "-"))
    for rail, ground in RAILS:
        figure = after["rails"][rail]
        image = Path(f"{stem}_{rail.lower()}.png")
        width, height = drop_map(image, out / "ir" / f"{rail}.voltage.csv", after["supply_v"], ground,
                                 figure["drop_mv"] / 1000, (figure["x"], figure["y"]), survey, floorplan)
        parts.append(
            f".. figure:: {image.name}\n\n"
            f"   {rail} drop at the virus power, run {run}: worst cell pin per {MAP_STEP_UM:.0f} um square, "
            f"blue at 0 mV to red at {figure['drop_mv']:.2f} mV, SRAMs in grey, the worst point crossed "
            f"({width} x {height} pixels)."
        )

    # Metal5
    tracks = read_tracks(out / "layout" / "final.def", "Metal5")
    parts.append(heading("Metal5 tracks in band L", "-"))
    parts.append(
        f"Measured on the final database of run {run}: the share of the length of Metal5 tracks "
        f"({tracks[2]:.2f} um pitch, horizontal) that VDD and VSS shapes take, counting a track as "
        f"taken where it passes within {METAL5_KEEPOUT_UM} um of a shape. Straps are the shapes of "
        f"{STRAP_MIN_LENGTH_UM:.0f} um or longer. The shorter ones are landing pads of the via stacks "
        f"from Metal1 to TopMetal1."
    )
    share_rows = []
    for name in ("CAL2 row", "band L", "CAL0/CAL1 row"):
        box = floorplan.box_of(name)
        share = track_share(survey, box, tracks)
        share_rows.append((name, f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})",
                           str(share["tracks"]), f"{share['straps']:.1f}%", f"{share['pads']:.1f}%",
                           f"{share['all']:.1f}%"))
    parts.append(table(("region", "box um", "tracks", "straps", "via pads", "together"), share_rows))

    # Not checked
    parts.append(heading("Not checked", "-"))
    parts.append("\n".join([
        "* The pads' own current, IOVDD and IOVSS are not part of the drop analysis.",
        "* Power and drop are at the typical corner with activity from a run without cell delays, "
        "so glitch power is left out.",
        "* Current density is not judged.",
    ]))

    output.write_text("\n\n".join(parts) + "\n")


def load_before(args):
    path = Path(args.before)
    if path.suffix == ".json":
        need(path.is_file(), f"{path}: missing")
        with open(path) as handle:
            figures = json.load(handle)
        for key in ("run", "die_side_um", "power_mw", "rails"):
            need(key in figures, f"{path}: no {key}")
        for rail, _ in RAILS:
            need(rail in figures["rails"], f"{path}: no figures for {rail}")
        return figures
    need(args.before_run, "--before-run is needed with a sign-off folder")
    return run_figures(path, args.before_run)[0]


def main():
    parser = argparse.ArgumentParser(description="Power-virus sign-off record for runs/.")
    parser.add_argument("out", help="sign-off output folder, such as build/signoff/cryolite_sbe")
    parser.add_argument("--run", required=True, help="run name, such as S2")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--output", required=True, help="record to write (.rst); the drop maps go beside it")
    parser.add_argument("--before", required=True, help="sign-off folder or figures file (.json) of the run before")
    parser.add_argument("--before-run", help="name of the run before, with a sign-off folder")
    parser.add_argument("--save-figures", help="write this run's drop figures here (.json), for a later --before")
    parser.add_argument("--workload", default="test=workload,case=virus", help="bench run of the power window")
    args = parser.parse_args()

    try:
        out = Path(args.out)
        after, report, survey, floorplan = run_figures(out, args.run)
        before = load_before(args)
        bench = read_bench_log(out / "bench" / f"run.{args.workload}.log")
        activity = read_activity(out / "activity" / "activity.tcl")
        write_record(args, after, before, report, survey, floorplan, bench, activity, out)
        if args.save_figures:
            with open(args.save_figures, "w") as handle:
                json.dump(after, handle, indent=1)
    except RecordError as error:
        print(f"virus_record: {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"virus_record: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
