# Cryolite-SBE

Cryolite-SBE is the spectral binning and material-decomposition chip of a photon-counting
CT module. It takes 32 x 32-pixel count frames from the front-end die over a 32-bit
source-synchronous link, corrects every count for charge sharing, takes its logarithm, and
multiplies each pixel's four log counts by its own calibrated 2x4 matrix. The two basis line
integrals per pixel leave on a 16-bit link to the module FPGA. Control, calibration upload
and memory test run over SPI. The chip is one flat level, `cryolite_sbe`, with its pad ring
of 81 pads and nine SRAMs, in IHP SG13G2 at 100 MHz at the slow corner.

![Layout of run S2 with its SRAMs and logic bands](runs/layout_s2.png)

## Status

The design is **not signed off**. Run S2, the whole sign-off run at the 56% outline
(`runs/s2_signoff.rst`), ended in `SIGNOFF FAIL`. Timing is met in every mode at every
corner except hold at one endpoint in shift and capture (`rx_data[0]` to the SCD pin of
chain 0's first flop, -0.774 ns at the slow corner), and 3 slew and 8 capacitance
misses remain at the slow corner; each stands in `signoff/pending` with its figure and
cause. Every item that run S1 left open has a fix in the flow, and all but these closed.
Run S2 built the flow of commit 4667501 (its ECO stage at b0b0194) in a clean clone and
judged it with the constraints and configuration of 039cdd3; the record says why the
last step ran outside make. Figures below come from run S2 unless a row says otherwise.

| target | required | measured | from |
|---|---|---|---|
| core clock, func | 100 MHz at slow_1p08V_125C | met, setup WNS +0.190 ns | run S2 |
| hold, func | met at every corner | met, WNS +0.030 ns | run S2 |
| shift and capture | met at every corner | setup met; hold -0.774 ns at one scan-in endpoint | run S2 |
| port budgets and port-register skew | budgets of the limits, skew within 0.5 ns | met in every mode (0.456 in capture against 0.5, 0.609 in shift against 1.2 ns worst) | run S2 |
| slew, capacitance, fanout | Liberty and SDC limits | 3 slew and 8 capacitance misses at the slow corner | run S2 |
| frame rate | at least 45 kHz sustained | 45.005 kHz | run S2 (bench `test=workload`) |
| latency | at most 2,160 core cycles | 2,115 | run S2 (bench `test=workload`) |
| static IR drop | 2% per rail at 1.25 x virus power | VDD 0.833%, VSS 0.738% (8.00 and 7.08 mV at 1 x) | run S2, `scripts/ir_report.py` |
| virus power | | 150.7 mW | run S2 |
| cells | about 31,000 (limit 62,000) | 44,750 after synthesis, 36,037 without buffers and ties | synthesis at RTL freeze |
| outline | 2,751.84 um square die at 56% | 2,751.84 um die, 2,026.08 um core, 56.1% at floorplan, 60.3% routed | run S2 |
| signal layers | Metal5 and below | met, port pins on Metal5 | run S2 |
| DRC, LVS | clean | clean (kit main rules and density; LVS 27 of 27) | run S2 |
| scan | 8 chains within 2% | 601 to 602 flops, 29 lockup latches, shift simulation passes | run S2 |
| bench, coverage, mutants | all runs pass, 90%, 26 of 30 and 14 of 20 | 12 of 12, lines 100% and branches 98.7%, 28 of 30 and 17 of 20 | run S2 |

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
  clock branches at their domain's mean, scan chains, clock trees, a two-round post-route
  ECO and fill; output and input link timing, port-register skew and port pins on Metal5,
  which run S1 missed, are met in run S2.
- Hand-off views (`make views`), the generated pad list and the labelled layout picture.

### Open

- Hold at one scan-in endpoint in shift and capture (-0.774 ns): the ECO's functional
  round undoes test-mode delay on a pin that func mode bounds from `rx_clk`. The next run
  needs a lockup latch at each chain head, or the test-mode delay cells kept out of the
  functional repair.
- 3 slew and 8 capacitance misses at the slow corner after the ECO.
- Not signed off, so no release run with `--release` was made on S2; the figures of S2
  are recorded in `runs/signoff.csv` (24 figures).

## Release 1.0

Release 1.0 is not made: it needs a whole run that gives `SIGNOFF PASS`, which run S2
did not. The commit that run S2 judged, 039cdd3, holds the frozen RTL, the flow with every
fix above, the hand-off views and pad list, the integration notes and the virus workload;
its open items are listed above.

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
| `make signoff` | the whole flow, the views, every sign-off check and the project's own scripts; `SIGNOFF_ARGS="--release --record"` makes it the release run |
| `make pad_list RUN=name` | regenerates `doc/pad_list.csv` from the final database |
| `make layout_picture RUN=name` | the labelled layout picture |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |
| `python3 model/log_tables.py` | regenerates `rtl/sbe_log_pkg.sv` |

Test command: `make ci`.
