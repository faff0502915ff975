# Cryolite-SBE

Cryolite-SBE is the spectral binning and material-decomposition chip of a photon-counting
CT module. It takes 32 x 32-pixel count frames from the front-end die over a 32-bit
source-synchronous link, corrects every count for charge sharing, takes its logarithm, and
multiplies each pixel's four log counts by its own calibrated 2x4 matrix. The two basis line
integrals per pixel leave on a 16-bit link to the module FPGA. Control, calibration upload
and memory test run over SPI. The chip is one flat level, `cryolite_sbe`, with its pad ring
of 81 pads and nine SRAMs, in IHP SG13G2 at 100 MHz at the slow corner.

![Layout of run S5 with its SRAMs and logic bands](runs/layout_s5.png)

## Status

The design is **signed off**. Run S5 (`runs/s5_release.rst`) rebuilt release 1.0 from an
empty build folder in a fresh checkout of commit 1bda793, whose design, flow and sign-off
files equal those of 96b7754, and judged it twice: `make signoff` gave `SIGNOFF PASS` with
30 checks passed, the record among them, and the release run `signoff run --release` gave
`SIGNOFF PASS` with the same 30 checks. The project's own scripts passed with it (scan shift through all eight
chains, the four-state reset check, the floorplan check and the drop per rail), and
`signoff/pending` is empty. The record `runs/signoff.csv` was written by run S4
(`runs/s4_signoff.rst`), whose layout S5 rebuilt to the last figure; the release run of S4
gave no verdict, since the machine was replaced before it ended. Figures below come from
run S5 unless a row says otherwise.

| target | required | measured | from |
|---|---|---|---|
| core clock, func | 100 MHz at slow_1p08V_125C | met, setup WNS +0.281 ns | run S5 |
| hold | met in every mode at every corner | met, WNS +0.026 ns (shift and capture, fast), func +0.036 ns (fast) | run S5 |
| shift and capture | met at every corner | met | run S5 |
| port budgets and port-register skew | budgets of the limits, skew within 0.5 ns | met in every mode (0.386 ns in capture against 0.5, 0.555 ns for spi_sclk against 1.2) | run S5 |
| slew, capacitance, fanout | Liberty and SDC limits | met | run S5 |
| frame rate | at least 45 kHz sustained | 45.005 kHz | run S5 (bench `test=workload`) |
| latency | at most 2,160 core cycles | 2,115 | run S5 (bench `test=workload`) |
| static IR drop | 2% per rail at 1.25 x virus power | VDD 0.829%, VSS 0.743% (7.96 and 7.14 mV at 1 x) | run S5, `scripts/ir_report.py` |
| virus power | | 150.7 mW | run S5 |
| cells | about 31,000 (limit 62,000) | 44,750 after synthesis, 36,037 without buffers and ties (44,811 and 36,034 in run S5) | synthesis at RTL freeze; run S5's size check |
| outline | 2,751.84 um square die at 56% | 2,751.84 um die, 2,026.08 um core, 56.1% at floorplan, 60.3% routed | run S5 |
| signal layers | Metal5 and below | met, port pins on Metal5 | run S5 |
| DRC, LVS | clean | clean (kit main rules and density; LVS 27 of 27) | run S5 |
| scan | 8 chains within 2% | 601 to 602 flops, 30 lockup latches, shift simulation passes | run S5 |
| bench, coverage, mutants | all runs pass, 90%, 26 of 30 and 14 of 20 | 12 of 12, lines 100% and branches 98.7%, 28 of 30 and 17 of 20 | run S5 |
| CI | about 20 minutes | 23 min 6 s on a clean clone of 8495154 (20 min 33 s on 1bda793, 23 min 28 s on 84f3e39) | `.ci/run` at 8 threads, empty HOME |

### Closed

- Specification, interface, integration notes, reference model and vectors, and the
  design review table.
- RTL of every unit with the nine SRAMs, clock gates, synchronizers and pads; RTL freeze.
- The self-checking bench with twelve runs and a power-virus workload that toggles every
  coefficient bit and writes the calibration SRAMs; coverage, mutants, gate-level
  simulation and equivalence.
- Constraints for func, shift and capture, with the capture outputs timed against
  `tx_clk` as the tester strobes them.
- The flow from synthesis to GDS at the frozen outline: port registers by their pads on
  clock branches at their domain's mean, scan chains that start at the link input
  registers, clock trees, a three-round post-route ECO that reads the slew and
  capacitance limits off extracted wires, and fill.
- Hand-off views (`make views`), the generated pad list, the labelled layout picture and
  the power-virus record (`runs/s4_virus.rst`).
- The items that runs S1 and S2 left open (`runs/c1_closure.rst`, `runs/c2_closure.rst`).
- Each of the project's own sign-off scripts fails on a bad input (`tests/bad_inputs.sh`,
  5 of 5 caught on the S5 build). The first try found two bad RTL copies that the
  four-state reset check passed; the check now samples after each clock edge and from
  130 ns, before the reset release, and passes on the RTL (`runs/s5_release.rst`). S5's
  sign-off scripts ran the check as it was before.

### Open

- CI takes 20.5 to 23.5 minutes against its 20-minute aim (clean clones of 1bda793,
  84f3e39 and 8495154, each with all checks passing). Timing-driven global placement of the
  45,000-cell netlist takes 18 to 21 of them, and a faster placement would no longer be the
  one that the flow builds.
- The die's Liberty model has no path from `clk` to the forwarded `tx_clk` and leaves out
  the 5% derate, so the output link is timed from the netlist and SPEF at the hand-off.
- Mutants that the bench leaves alive (2 of 30 and 3 of 20 in the default draw) stay
  listed in `tb/README.rst`, each with the reason that no pin shows it.

## Release 1.0

Release 1.0 is the design and flow of commit 96b7754, signed off by run S5 (`make signoff`
and `signoff run --release` on a rebuild from an empty build folder), with the record that
run S4 wrote (`runs/signoff.csv`) and the documents of the commit that lands them. The
commits after 96b7754 change no file that the flow reads. It holds:

- the frozen RTL and the bench, with the virus workload,
- the constraints of the three modes and the flow from synthesis to GDS and views,
- the pad list generated from the S5 database and the integration notes,
- the sign-off configuration, the record of S4 and the release run S5.

## RTL freeze

The RTL is frozen at commit 08ef7de: 44,750 cells (602,196 um2) after synthesis and
1,701,074 um2 of SRAM. At 56% that asks for a 2,028 um core, and the nearest whole number
of 30.24 um steps gives a 2,026.08 um square core (56.1%) in a 2,751.84 um square die. The
derivation is in the specification's "RTL freeze" section. Later RTL changes need a reason
from a report, a review or a failing test.

## Documents

- `doc/spec.rst`: the specification (formats, arithmetic, units, resets, clocks, test, floorplan)
- `doc/interface.rst`: pins, pad order, pin timing, register map and the outcome where requests meet
- `doc/integration.rst`: the chip as the module board and the tester see it
- `doc/pad_list.csv`: the pad list, generated from the final database by `scripts/pad_list.py`
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `tb/README.rst`: the bench's runs, the power-virus workload and the mutants no pin can show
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
| `make views` | hand-off views from the final database into `build/flow/views` |
| `make signoff` | the whole flow, the views, every sign-off check and the project's own scripts; `SIGNOFF_ARGS=--record` writes the record, and a later `SIGNOFF_ARGS=--release` is the release run against it (the command refuses both in one run) |
| `bash tests/bad_inputs.sh` | each own sign-off script on a bad input made from a finished build and its sign-off run |
| `make pad_list RUN=name` | regenerates `doc/pad_list.csv` from the final database |
| `make layout_picture RUN=name` | the labelled layout picture |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |
| `python3 model/log_tables.py` | regenerates `rtl/sbe_log_pkg.sv` |

Test command: `make ci`.
