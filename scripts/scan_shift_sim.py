#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
OWN_MODELS = ("sg13g2_slgcp_1", "sg13g2_dllrq_1")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def chain_lengths(report):
    if not report.is_file():
        fail(f"no chain report {report}")
    row = re.compile(r"^(\d+)\s+rx_data\[\d+\]\s+tx_data\[\d+\]\s+\d+\s+\d+\s+(\d+)\s+\d+\s*$")
    lengths = {}
    for line in report.read_text().splitlines():
        match = row.match(line)
        if match:
            lengths[int(match[1])] = int(match[2])
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        fail(f"{report} gives no length for chains {missing}")
    return lengths


def instances(netlist_text):
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    masters = {}
    for match in statement.finditer(netlist_text):
        if match[1] in KEYWORDS:
            continue
        masters.setdefault(match[1], set()).update(re.findall(r"\.(\w+)\s*\(", match[3]))
    return masters


def run(command, log, cwd=None):
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with code {result.returncode}, log in {log}")
    return time.time() - started


def main():
    build = Path(os.environ.get("BUILD", "build/flow"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--report", type=Path, default=build / "reports" / "scan_chains.rpt")
    parser.add_argument("--work", type=Path, default=build / "scan_sim")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()

    netlist = args.netlist
    if netlist is None:
        netlist = build / "6_final.v"
        if not netlist.is_file():
            netlist = build / "4_3_scan.v"
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    lengths = chain_lengths(args.report)
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"netlist {netlist}")
    print(f"chain report {args.report}")

    # CELL LIBRARY
    # Cells come from the slow Liberty views that the flow reads, SRAMs as black boxes.
    platform_lib = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    masters = instances(netlist.read_text())
    liberty = [
        f"read_liberty -ignore_miss_func {platform_lib / 'sg13g2_stdcell_slow_1p08V_125C.lib'}",
        f"read_liberty -ignore_miss_func {kit / 'sg13g2_io' / 'lib' / 'sg13g2_io_slow_1p08V_3p0V_125C.lib'}",
    ]
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13_"):
            view = kit / "sg13g2_sram" / "lib" / f"{master}_slow_1p08V_125C.lib"
            if not view.is_file():
                fail(f"no Liberty view for {master}")
            liberty.append(f"read_liberty -lib {view}")
    cells = work / "cells.v"
    macros = work / "macros.v"
    writes = [f"write_verilog -noattr {cells}", f"write_verilog -noattr -blackboxes {macros}"]
    yosys_time = run(["yosys", "-q", "-p", "; ".join(liberty + writes)], work / "cells.log")

    text = cells.read_text() + macros.read_text()
    for master in OWN_MODELS:
        text = re.sub(rf"^module {master}\(.*?^endmodule\n", "", text, flags=re.S | re.M)
    defined = set(re.findall(r"^module (\w+)", text, re.M)) | set(OWN_MODELS)

    # Pad ring fillers, corners and bond pads have no Liberty view and no logic
    stubs = []
    for master in sorted(set(masters) - defined):
        pins = ", ".join(f"input wire {pin}" for pin in sorted(masters[master]))
        stubs.append(f"module {master} ({pins});\nendmodule\n")
    if stubs:
        print(f"empty models for {len(stubs)} cells without logic: "
              f"{', '.join(sorted(set(masters) - defined))}")
    cells.write_text(text + "\n" + "".join(stubs))

    # BUILD
    binary = "scan_shift_tb"
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads),
        "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", binary,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-Wno-TIMESCALEMOD", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-NOLATCH",
        "-CFLAGS", "-O1",
        str(TESTBENCH.resolve()), str(cells), str(netlist.resolve()),
    ]
    build_time = run(command, work / "verilator.log")

    # SHIFT
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    started = time.time()
    result = subprocess.run([str(work / "obj" / binary)] + plusargs, capture_output=True, text=True)
    sim_time = time.time() - started
    output = result.stdout + result.stderr
    (work / "sim.log").write_text(output)
    print(output.rstrip())
    print(f"times: cell library {yosys_time:.0f} s, verilator build {build_time:.0f} s, "
          f"simulation {sim_time:.0f} s")
    passed = [line for line in output.splitlines() if re.match(r"chain \d+ +length \d+ +PASS", line)]
    if result.returncode != 0 or "SCAN SHIFT PASS" not in output or len(passed) != CHAINS:
        fail(f"simulation exit code {result.returncode}, {len(passed)} of {CHAINS} chains passed")


if __name__ == "__main__":
    main()
