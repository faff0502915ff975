# Cryolite-SBE

Cryolite-SBE is the spectral binning and material-decomposition chip of a photon-counting
CT module. It takes 32 x 32-pixel count frames from the front-end die over a 32-bit
source-synchronous link, corrects every count for charge sharing, takes its logarithm, and
multiplies each pixel's four log counts by its own calibrated 2x4 matrix. The two basis line
integrals per pixel leave on a 16-bit link to the module FPGA. Control, calibration upload
and memory test run over SPI. The chip is one flat level, `cryolite_sbe`, with its pad ring
of 81 pads and nine SRAMs, in IHP SG13G2 at 100 MHz at the slow corner.

![Placed layout](runs/placed.png)

## Status

The design is **not signed off**. RTL, bench, constraints and the flow through placement
are in place; the clock tree, routing and GDS stages are being brought up, and no whole
`signoff run` has been made yet. Figures below name the run or commit that produced them.

| target | required | measured | from |
|---|---|---|---|
| core clock | 100 MHz at slow_1p08V_125C | placed, ideal clocks: WNS +0.076 ns, TNS 0 | run P2 (`runs/p1_p2_placement.rst`) |
| frame rate | at least 45 kHz sustained | 45.005 kHz | bench `test=workload`, commit 08ef7de |
| latency | at most 2,160 core cycles | 2,116 | bench `test=workload`, commit 08ef7de |
| cells | about 31,000 (limit 62,000) | 44,750 in all, 36,037 without buffers and ties, at `LOG_TABLE_ENTRIES` = 64 | synthesis, commit f3fe34e |
| utilization at freeze | 56% | 54.4% at floorplan, 55% placed | run P2 |
| static IR drop | 2% per rail at 1.25 x virus power | not measured yet | |
| timing in every mode | setup and hold closed | not measured after the clock tree yet | |
| DRC, LVS | clean | not run yet | |
| bench | twelve runs pass | 12 of 12 pass (sign-off `bench`) | commit 08ef7de |
| coverage | 90% lines and branches | passes (sign-off `coverage`) | commit f3fe34e |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | commit 40144c6 |

`LOG_TABLE_ENTRIES` was set from the first syntheses: 32 entries gave 36,533 cells without
buffers and ties, 64 gave 36,037 and 128 gave 36,207, so 64 comes nearest the planned
31,000. The log table is a small part of the logic here. The multipliers of the charge
sharing and decomposition units dominate, which puts the chip above the planned count.

### Closed

- Specification, interface, reference model and vectors; the design review table.
- RTL of every unit, with the nine SRAMs, clock gates, synchronizers and pads behind
  wrappers.
- The self-checking bench with twelve runs, passing; coverage and mutants.
- Constraints for func, shift and capture, passing the early sign-off of constraints.
- Synthesis, floorplan with the pad ring, power grid, placement and scan stitching, with
  the floorplan check passing.

### Open

- Clock tree, routing, GDS, and the whole sign-off run in every mode.
- Static IR drop at the virus load, before and after grid fixes.

## RTL freeze

The RTL is frozen at commit 08ef7de: 44,750 cells (602,196 um2) after synthesis and
1,701,074 um2 of SRAM, giving a 2,056.32 um square core at 54.5% and a 2,782.08 um square
die. The derivation is in the specification's "RTL freeze" section. Later RTL changes need
a reason from a report, a review or a failing test.

## Documents

- `doc/spec.rst`: the specification (formats, arithmetic, units, resets, clocks, floorplan)
- `doc/interface.rst`: pins, pad order, register map and the outcome where requests meet
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the runs table and a record of each run that decided something

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT` with
the flow platform in `$FLOW_HOME`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command, run by `.ci/run`) |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make gds` | the whole flow to `build/flow/6_final.gds` |
| `make signoff` | the whole flow, then every sign-off check and the project's own scripts |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |
| `python3 model/log_tables.py` | regenerates `rtl/sbe_log_pkg.sv` |

Test command: `make ci`.
