# Cryolite-SBE

Cryolite-SBE is the spectral binning and material-decomposition chip of a photon-counting
CT module. It takes 32 x 32-pixel count frames from the front-end die over a 32-bit
source-synchronous link, corrects every count for charge sharing, takes its logarithm, and
multiplies each pixel's four log counts by its own calibrated 2x4 matrix. The two basis line
integrals per pixel leave on a 16-bit link to the module FPGA. Control, calibration upload
and memory test run over SPI. The chip is one flat level, `cryolite_sbe`, with its pad ring
of 81 pads and nine SRAMs, in IHP SG13G2 at 100 MHz at the slow corner.

![Routed layout of run S1](runs/routed_s1.png)

## Status

The design is **not signed off**. The first whole sign-off run from a clean checkout (run
S1, `runs/s1_signoff.rst`) ended in `SIGNOFF FAIL` with 23 checks passed, among them the
bench, coverage, mutants, gate-level simulation, equivalence, DRC, LVS, power and static
drop. Timing at the output and scan-input ports, port-register skew, slew and capacitance,
the port pins' layer and the figure record failed; each item stands in `signoff/pending`
with its figure and cause. Run S1 built the flow of commit 1d936cb (its GDS stage from
7c89713) in a clean clone and judged it with the configuration of 81c31dd. Figures below
name the run or commit that produced them.

| target | required | measured | from |
|---|---|---|---|
| core clock, func | 100 MHz at slow_1p08V_125C | register paths met; `tx_data[15]` misses by 0.790 ns | run S1 |
| hold, func | met at every corner | met: +0.039 ns slow, +0.043 typ, +0.050 fast | run S1 |
| timing, shift and capture | met | register paths met; scan-input hold -2.906 ns, capture outputs -5.647 ns | run S1 |
| frame rate | at least 45 kHz sustained | 45.005 kHz | run S1 (bench `test=workload`) |
| latency | at most 2,160 core cycles | 2,116 | run S1 (bench `test=workload`) |
| static IR drop | 2% per rail at 1.25 x virus power | VDD 0.769%, VSS 0.746% (7.38 and 7.16 mV at 1 x) | run S1, `scripts/ir_report.py` |
| virus power | | 149.2 mW | run S1 |
| cells | about 31,000 (limit 62,000) | 44,750 after synthesis, 36,037 without buffers and ties | synthesis at RTL freeze |
| utilization | 56% at RTL freeze | 54.5% at floorplan, 58.3% routed | run S1 |
| DRC, LVS | clean | clean (kit main rules and density; LVS 27 of 27) | run S1 |
| scan | 8 chains within 2% | 601 to 602 flops, 27 lockup latches, shift simulation passes | run S1 |
| bench, coverage, mutants | all runs pass, 90%, 26 of 30 and 14 of 20 | 12 of 12, pass, 27 of 30 and 17 of 20 | run S1 |

`LOG_TABLE_ENTRIES` was set from the first syntheses: 32 entries gave 36,533 cells without
buffers and ties, 64 gave 36,037 and 128 gave 36,207, so 64 comes nearest the planned
31,000. The log table is a small part of the logic here. The multipliers of the charge
sharing and decomposition units dominate, which puts the chip above the planned count.

The kit's extra DRC rules are left out of the sign-off runs, as a release of this size
leaves them out; the stricter antenna deck of the kit notes found two nets at ratios of
200.04 and 200.60 on the F1 layout, under the 220 the kit allows.

### Closed

- Specification, interface, reference model and vectors, and the design review table.
- RTL of every unit, with the nine SRAMs, clock gates, synchronizers and pads behind
  wrappers; RTL freeze.
- The self-checking bench with twelve runs, coverage, mutants, gate-level simulation and
  equivalence.
- Constraints for func, shift and capture, crossings, and the early sign-off.
- The flow from synthesis to GDS, with scan chains, clock trees, a post-route ECO stage and
  fill; DRC and LVS clean; static drop within its limit at the virus load.

### Open

- `tx_data` output timing in func (-0.790 ns) and capture (-5.647 ns), and port-register
  skew: the output registers sit late on the clock tree and far from their pads.
- Scan-input hold in shift and capture (-2.906 ns).
- Slew and capacitance misses left after routing.
- Port pins on the bond pads' TopMetal2 above the Metal5 signal limit.
- No recorded figures (`runs/signoff.csv`) yet.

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
