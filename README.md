# Cryolite-SBE

Cryolite-SBE is the spectral binning and material-decomposition chip of a photon-counting
CT module. It takes 32 x 32-pixel count frames from the front-end die over a 32-bit
source-synchronous link, corrects every count for charge sharing, takes its logarithm, and
multiplies each pixel's four log counts by its own calibrated 2x4 matrix. The two basis line
integrals per pixel leave on a 16-bit link to the module FPGA. Control, calibration upload
and memory test run over SPI. The chip is one flat level, `cryolite_sbe`, with its pad ring
of 81 pads and nine SRAMs, in IHP SG13G2 at 100 MHz at the slow corner.

![Layout of run S17 (release 1.4): the 61 cells of the burst length cap red at the west end of band U, spare islands green](runs/layout_s17.png)

## Status

The power grid stage draws the core ring's two lines of each top metal 10 um wide and 5 um
apart, as the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um
over more than 50 um (`flow/pdn.tcl`). Every sign-off configuration runs the own deck
`signoff/decks/recommended.drc`, which checks TM2.bR without shielding; the kit's deck
checks it with shielding and marks nothing beside a wide line, so the own deck stands in
for it. Release 1.4 was built at commit 790a2eb from an empty build folder with this ring
(run S17, own scripts 6 of 6) and signed off by the release run S18 (`SIGNOFF PASS`, 31
checks, the lock and the record of S15 27 of 27 among them; own deck 0 markers), figures
in the release 1.4 table below (`runs/s17_ring.rst`, `runs/ring_s17.png`). The paragraphs
below give releases 1.1 to 1.4 as their own runs signed them off.

Release 1.4 caps each burst that the link receiver writes to its FIFO at 2,050 words:
`link_rx` counts the words of a burst and writes only the first 2,049 and the end word of
a longer one, which therefore still fails framing once. No burst then brings more words
than the read side takes in the burst and its idle cycle, so the FIFO cannot fill with
`rx_clk` within 100 ppm of `clk`, whatever the bursts' lengths (the specification's "Link
receiver and framing"). In release 1.3 bursts longer than 9,999 words at the least gap
filled it, and a discarded end word cost a later good frame (design review row L4,
`runs/s15_burstcap.rst`). The change is a patch on release 1.3's sources
(`eco/burstcap.patch`) and an ECO on release 1.3's routed layout that adds 61 cells beside
the link receiver's hold stage and moves two pins, with no start cell moved, removed or
resized (the specification's "Layout of release 1.4"). Run S15, in the working checkout at
commit 44df653 on S13's releases 1.1 to 1.3, built release 1.4 and wrote its record (`make
burstcap_signoff SIGNOFF_ARGS=--record`): `SIGNOFF PASS` with 30 checks, the lock among
them, and the project's own scripts 6 of 6. The release run S16, `signoff run --release`
at commit c6cf0b2 on S15's layout, gave `SIGNOFF PASS` with 31 checks, the lock and the
record (27 of 27) among them, and the same figures. Release 1.4 is **signed off** by S15
and S16. Setup, hold and port skew stayed within 1 ps of release 1.3, clock power rose by
0.02 mW and chip power by 0.08 mW.

Release 1.3 repairs the link receiver's FIFO read side, which paused after every taken
burst and so fell behind the link on short bursts at the least gap, losing words and the
good frame after them (design review rows L1 to L4, `runs/s13_linkfix.rst`). `frame_rx`
now reads in every cycle in which the FIFO is not empty, and `rx_clk` may be 100 ppm
faster or slower than `clk` for bursts of up to 9,999 words, a bound that release 1.4 lifts (the specification's "Link
receiver and framing"). The change is a patch on release 1.2's sources
(`eco/linkfix.patch`) and a metal-only change on release 1.2's routed layout: three spare
cells of island 43 and three moved pins, with no cell added, removed, resized or moved
(the specification's "Layout of release 1.3"). Run S13 built releases 1.1, 1.2 and 1.3
from a clean clone with an empty build folder and wrote release 1.3's record (`make
linkfix_signoff SIGNOFF_ARGS=--record`): `SIGNOFF PASS` with 29 checks, the lock not
applicable outside the working checkout, and the project's own scripts 6 of 6. The release
run S14, `signoff run --release` in the working checkout at commit 84bab07 on S13's layout,
gave `SIGNOFF PASS` with 31 checks, the lock and the record (27 of 27) among them, and the
same figures. Release 1.3 is **signed off** by S13 and S14. Setup, hold, port skew and
power stayed within 4 ps and 0.01 mW of release 1.2.

Release 1.2 adds the read-only register CLIPPED (0x0C) and 68 spare-cell islands as a
scripted ECO on release 1.1's routed layout (`runs/s9_clipped.rst`, `runs/s11_clean.rst`).
It is **signed off** by the clean-clone run S11 (`SIGNOFF PASS` with 30 checks, the record
of S9 27 of 27) and the release run S12 (31 checks, the lock among them). Release 1.1 is
**signed off** by the release run of S8, with the record that S7 wrote. It rebuilt the
clock trees from a plan on release 1.0's frozen RTL and placement, which took the clock
network from 38.6 to 13.8 mW and the chip from 150.7 to 125.3 mW at the virus load
(`runs/t1_clock_tree.rst`, `runs/s8_release.rst`). Release 1.0 stays signed off by run S5.
The five releases and their commands are below.

### Closed

- The core ring meets TM2.bR: 5.00 um between the 10 um TopMetal2 lines on the south and
  north sides (runs S17 and S18), checked by the own deck `signoff/decks/recommended.drc`
  (0 markers on S17's GDS, 4 on the power grid stage's TopMetal2 with 3 um).
- Release 1.4: the burst length cap of `link_rx` as a patch on release 1.3's sources
  (`eco/burstcap.patch`, `make burstcap_src`), five new steps in the bench's errors run,
  one of which fails on release 1.3's RTL with the reported counts, the ECO on release
  1.3's layout (`eco/burstcap.tcl`, `make burstcap`) with the spare tie wires kept clear of
  new cells, and the release 1.4 sign-off configuration. Design review row L4 is closed by
  it.
- Release 1.3: the read-pace repair of `frame_rx` as a patch on release 1.2's sources
  (`eco/linkfix.patch`, `make linkfix_src`), four new steps in the bench's errors run that
  fail on release 1.2's RTL, the metal-only layout change on spare cells (`eco/linkfix.tcl`,
  `make linkfix`), and the release 1.3 sign-off configuration with base layers and clock
  tree frozen.
- The documents state the table size the chip is built with, BIST refusal during a run,
  the output buffer order, the SRAMs over `rst_n`, a burst through a reset release, what
  clearing TX_CLK_ON stops, the ignored bits of CAL_WRITE and CAL_READ, the data of a read
  that `rst_n` meets, the read length of 32 bits, and the `rx_clk` offset.
- Release 1.2: CLIPPED as a patch on a copy of the frozen sources (`eco/clipped.patch`,
  `make clipped_src`), with its model, vectors and bench runs; the layout ECO by named
  edits, spare islands, the held-wiring route and the checks of `eco/`; the release 1.2
  sign-off configuration with its frozen table and goals.
- The bench models of the 64x64 and 1024x32 SRAMs inject cell faults, and fault runs on
  LB1 and OB1 now show the `bist_wen` mutant of collar 3.
- Specification, interface, integration notes, reference model and vectors, and the
  design review table.
- RTL of every unit with the nine SRAMs, clock gates, synchronizers and pads; RTL freeze.
- The self-checking bench with twelve runs and a power-virus workload that toggles every
  coefficient bit and writes the calibration SRAMs; coverage, mutants, gate-level
  simulation and equivalence. The bench and its vectors are locked (`tb/`,
  `tests/cases/`).
- Constraints for func, shift and capture, with the capture outputs timed against
  `tx_clk` as the tester strobes them.
- The flow from synthesis to GDS at the frozen outline: port registers by their pads on
  clock branches at their domain's mean, scan chains that start at the link input
  registers, clock trees built from a plan (buffer 4 leaves, buffer 8 levels on Metal4 and
  Metal5, the pipeline gate cloned per cluster of its registers), a three-round post-route
  ECO that reads the slew and capacitance limits off extracted wires, a clock fanout ECO,
  and fill.
- Clock power by root against its budget (`scripts/clock_report.tcl`,
  `signoff/clock_budget.tcl`), and the tree-stage power estimate with typical views
  (`scripts/power_estimate.tcl`), recorded in `runs/t1_clock_tree.rst`.
- Hand-off views (`make views`), the generated pad list, the labelled layout picture and
  the power-virus records (`runs/s4_virus.rst`, `runs/s8_virus.rst`).
- The items that runs S1 and S2 left open (`runs/c1_closure.rst`, `runs/c2_closure.rst`).
- Each of the project's own sign-off scripts fails on a bad input (`tests/bad_inputs.sh`,
  7 of 7 caught on the S8 and S9 builds and on S11's ECO and base builds, the clock budget
  and the island check among them; 8 of 8 on S13's release 1.3 build, with a second island
  case that loads one tie cell with 27 inputs; 8 of 8 on S15's release 1.4 build).
- Release 1.2 from a clean clone with an empty build folder (run S11), with release 1.1's
  base stages pinned to 7 threads as S7 and S8 ran them.
- Release 1.1's scan-enable net of the clock gates (`net11331`, 15 loads) is split by one
  ECO buffer in release 1.2, so every reset and scan-enable net keeps fanout 8.

### Open

- `cryolite_sbe:drc:rule/TM2.bR` stands in releases 1.0 to 1.3 as they were signed off
  (runs S5, S8, S11 to S14): their core rings are 3 um apart, at (1375.92, 346.38) and
  (1375.92, 2405.46). The current flow builds them with the 5 um ring, and those layouts
  were not signed off again; only release 1.4 was (S17, S18).
- The kit's TM2.bR, as the sign-off's drc check runs it, marks nothing even for two 10 um
  lines 3 um apart; the own deck stands in for it. The own deck repeats none of the kit's
  other rules.
- `tests/bad_inputs.sh` ran on S17's build at 790a2eb and caught 8 of 9: its new deck case
  missed for a relative report path. With whole paths the case alone is caught; the whole
  script was not run again.
- `runs/signoff.csv` keeps S15's record of release 1.4, which S18 held S17's layout to;
  S17's own figures (setup +0.371 ns, hold +0.071 ns) were not committed as a record.
- After S17 and S18 the comments of the own deck and of the four sign-off configurations
  were corrected; no rule, value or key changed, and no sign-off ran on the corrected files.
- Four of the 272 spare tie nets have wiring above Metal2 in release 1.4 as S17 built it
  (seven in S15's build, six in release 1.2), where signal nets needed their tracks, so a later metal-only change must cut them
  there. Release 1.2's held-wiring route rerouted 492 start signal nets in run S11 (no clock
  net); `runs/s9_clipped.rst`, `runs/s11_clean.rst` and `runs/s13_linkfix.rst` list them.
- The bench's sweep of the long-burst case puts the end word on the write that a full FIFO
  loses and on one `rx_clk` edge either side; a netlist or simulator that moved that write
  by two edges would not show release 1.3's fault. From the pins the bench cannot show that
  the FIFO never fills, only that every burst fails framing once and the frame after it is
  received.
- With `rx_clk` further than 100 ppm from `clk` the FIFO can still fill and discard words
  with their marks; the errors run's 1% fast overrun step accepts either outcome for the
  frame after it.
- `eco/burstcap.tcl` repeats the edit, clock-tree, scan-splice and chain-report procedures
  of `eco/clipped.tcl` and the wire walk of `eco/clock_blockages.tcl`, and `eco/burstcap.mk`
  repeats the targets of `eco/linkfix.mk`. Those files are inputs of release 1.2's and
  1.3's stage hashes, so they were not changed to share code.
- Release 1.4 was built by S17 in a checkout laid anew at 790a2eb with an empty build
  folder, not in a clone of the landed main.
- In releases 1.3 and 1.4 the registers `ending` and `single` of `frame_rx` and the gates
  that only fed them stay in the layout with no functional load, in their scan chains.
- Release 1.1 itself keeps the 15-load scan-enable net; its sign-off passed it.
- Run S13 rebuilt releases 1.1 and 1.2 on a replaced machine, and its databases were not
  compared file by file with S11's, which this machine no longer holds; release 1.2's route
  report equals S11's, and release 1.3's figures are within 7 ps and 0.01 mW of S11's.
- S11's base stages were not compared file by file with run S8's database, which this
  machine no longer holds; the ECO's picks, the island list and every root's clock arrival
  equal S9's to 1 ps.
- CI checks release 1.4's patched sources and runs the frozen bench of releases 1.0 and
  1.1 beside them. It took 26 min 53 s on a clean clone of 790a2eb beside the 7-thread
  base stages of S17, 18 min 57 s on a clean clone of c6cf0b2 beside the 7-thread release run S16, and 22 min 10 s on a clean clone of 009f8eb (release 1.3) with no other run on the machine. Timing-driven
  global placement of the 45,000-cell netlist takes most of it, and a faster placement
  would no longer be the one that the flow builds.
- The die's Liberty model has no path from `clk` to the forwarded `tx_clk` and leaves out
  the 5% derate, so the output link is timed from the netlist and SPEF at the hand-off.
- Mutants that the bench leaves alive (2 of 30 and 3 of 20 in the default draw, in
  releases 1.2 to 1.4) stay listed in `tb/README.rst`, each with the reason that no pin
  shows it.
- `eco/linkfix.mk` repeats the finishing, GDS, view and sign-off targets of
  `eco/layout.mk` for its own folders. They stay apart because the stage hashes include
  the stage commands, so a shared macro would have to expand release 1.2's commands exactly
  to keep its stages current.
- The bench models of the three SRAM sizes (`tb/rm_*_model.sv`) repeat one another: the
  sign-off configurations list one model file for each macro, under the kit's module name,
  and the 1024x64 model is also changed by `eco/clipped.patch`, so they were not merged
  into one parameterized model.

## Release 1.4

Release 1.4 is release 1.3 with the burst length cap of `link_rx`, made as an ECO on
release 1.3's routed database. Its RTL, model, vectors and bench are release 1.3's patched
copy with `eco/burstcap.patch` applied, and its targets are the locked limits plus the
goals of the specification's "Layout of release 1.4". To rebuild it in a fresh clone:

    make burstcap THREADS=8
    make burstcap_signoff SIGNOFF_ARGS=--release THREADS=14
    signoff run signoff/cryolite_sbe_burstcap.toml --release -j 14 --out build/signoff_burstcap_release

`make burstcap` builds releases 1.1 to 1.3 first where their stages are not current (about
2 h 50 min in run S13), then the patched synthesis and the ECO stages (about 30 min at 8
threads in S15, 20 of them in the held-wiring route); from an empty build folder the
whole build took 2 h 57 min (S17). The sign-off took 52 min (S17, S18). Figures in this
table come from the release run S18 at commit 790a2eb on S17's build, with the 5 um core
ring, unless a row says otherwise; every limit of release 1.1's table holds as well.

| target | required | measured | from |
|---|---|---|---|
| function | no burst loses its end word and a good frame after long bursts is received, `rx_clk` within 100 ppm; bench, coverage and mutants as for 1.0 | 12 of 12 runs (the errors run fails 4 checks on release 1.3's RTL, run S15), lines 100% and branches 98.7%, 28 of 30 and 17 of 20, gate simulation 24 of 24 | run S18 |
| cells | 61 added, none removed, resized or moved | 61, 0, 0 and 0; 94 nets rerouted; frozen check 5 of 5 | run S18 |
| spare islands | every logic cell within 150 um, mix of 12 | 68 islands, farthest cell 147.1 um, 3 spares in use | run S17, `eco/islands.py` |
| core clock, func | 100 MHz at slow_1p08V_125C | met, setup WNS +0.371 ns | run S18 |
| hold | met in every mode at every corner | met, WNS +0.071 ns (fast) | run S18 |
| port-register skew | within 0.5 ns | 0.303 ns | run S18 |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 on clock, reset and scan-enable nets | met (electrical 28 of 28), no changed net over fanout 8 | run S18 |
| clock power | at most 14.10 mW | 13.865 mW | run S18 |
| virus power | at most 127.9 mW | 125.53 mW | run S18 |
| static IR drop | 2% per rail at 1.25 x | VDD 0.601%, VSS 0.549% | run S17 |
| scan | 8 chains within 2% | 8 chains, shift simulation passes | run S17 |
| DRC, LVS | clean | clean (kit deck with its recommended rules and density, own deck TM2.bR 0 markers; LVS 27 of 27) | run S18 |
| core ring | TM2.bR: 5 um beside a TopMetal2 line wider than 5 um over more than 50 um | 5.00 um on the south and north sides | run S17, `scripts/ring_picture.py` |
| CI | about 20 minutes | 26 min 53 s on a clean clone of 790a2eb beside the 7-thread base stages of S17, all 8 checks passing | `.ci/run` at 8 threads, empty HOME |

## Release 1.3

Release 1.3 is release 1.2 with the read-pace repair of `frame_rx`, made as a metal-only
change on release 1.2's routed database. Its RTL, model, vectors and bench are release
1.2's patched copy with `eco/linkfix.patch` applied, and its targets are the locked limits
plus the goals of the specification's "Layout of release 1.3". To rebuild it in a fresh
clone:

    make linkfix THREADS=14
    make linkfix_signoff SIGNOFF_ARGS=--release THREADS=14
    signoff run signoff/cryolite_sbe_linkfix.toml --release -j 14 --out build/signoff_linkfix_release

`make linkfix` builds releases 1.1 and 1.2 first where their stages are not current (2 h
35 min in run S13, release 1.1's stages at 7 threads), then the patched synthesis and the
ECO stages (12 min). The sign-off took 61 min with the views and the project's own scripts
(S13). Figures in this table come from S13, whose release 1.3 stages ran at commit ebdebce
(record committed as 84bab07); every limit of release 1.1's table holds as well. CI ran
release 1.3's function checks up to commit a4b5fde; from 44df653 on it runs release 1.4's,
and release 1.3's stay runnable with `signoff run signoff/cryolite_sbe_linkfix.toml`.

| target | required | measured | from |
|---|---|---|---|
| function | reads keep pace with the link at the least gap, `rx_clk` within 100 ppm; bench, coverage and mutants as for 1.0 | 12 of 12 runs (the errors run with 100 one-word bursts at equal clocks, 60,000 two-word bursts at 100 ppm fast, 2,000 into the last free buffer at 1% fast and a 65,536-word burst, each then a good frame), lines 100% and branches 98.7%, 28 of 30 and 17 of 20 | run S13 |
| cells | none added, removed, resized or moved; base layers and clock tree frozen | 0, 0, 0 and 0; 3 spare cells in use; 11 nets rerouted; frozen check 7 of 7 | run S13 |
| spare islands | every logic cell within 150 um, mix of 12 | 68 islands, farthest cell 147.1 um, 3 spares in use | run S13, `eco/islands.py` |
| core clock, func | 100 MHz at slow_1p08V_125C | met, setup WNS +0.301 ns | run S13 |
| hold | met in every mode at every corner | met, WNS +0.062 ns (fast) | run S13 |
| port-register skew | within 0.5 ns | 0.311 ns | run S13 |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 on clock, reset and scan-enable nets | met (electrical 28 of 28), no changed net over fanout 8 | run S13 |
| clock power | at most 14.10 mW | 13.829 mW | run S13 |
| virus power | at most 127.9 mW | 125.42 mW | run S13 |
| static IR drop | 2% per rail at 1.25 x | VDD 0.599%, VSS 0.549% | run S13 |
| scan | 8 chains within 2% | 601 to 610 flops, shift simulation passes | run S13 |
| DRC, LVS | clean | clean (kit main rules and density; LVS 27 of 27) | run S13 |
| CI | about 20 minutes | 22 min 10 s on a clean clone of 009f8eb alone on the machine; 24 min 16 s on 84bab07 and 22 min 51 s on 9b39780, each beside a 7-thread run; all 8 checks passing | `.ci/run` at 8 threads, empty HOME |

## Release 1.2

Release 1.2 is release 1.1 with the CLIPPED counter and 68 spare-cell islands, made as an
ECO on release 1.1's routed database (ECO scripts of commit a9b8669, record of cede824). Its
RTL, model, vectors and bench are the frozen ones with `eco/clipped.patch` applied, and
its targets are the locked limits plus the goals of the specification's "Layout of release
1.2". To rebuild it in a fresh clone:

    make clipped THREADS=14
    make clipped_signoff SIGNOFF_ARGS=--release THREADS=14
    signoff run signoff/cryolite_sbe_clipped.toml --release -j 14 --out build/signoff_clipped_release

`make clipped` builds release 1.1 first, at 7 threads, where `build/flow` holds no current
stage; from a clean clone the first two commands took 2 h 8 min and 57 min (run S11), and
the third, the release run alone, 49 min at 7 threads (run S12). A change
that moves the record's figures needs `SIGNOFF_ARGS=--record` first, as S9 ran it. Figures
in this table come from S11; every limit of release 1.1's table below holds as well.

| target | required | measured | from |
|---|---|---|---|
| function | CLIPPED at 0x0C, bench, coverage and mutants as for 1.0 | 12 of 12 runs, lines 100% and branches 98.7%, 28 of 30 and 17 of 20; virus run counts 2,605 clipped pixels | run S11 |
| start cells | none moved, at most 1,240 added | 0 moved, 0 removed, 0 resized, 1,189 added (101 for the function and its buffers, 1,088 in islands; 7 diodes not counted); 925 nets rerouted | run S11, frozen check |
| spare islands | every logic cell within 150 um, mix of 12 | 68 islands, farthest cell 147.1 um | run S11, `eco/islands.py` |
| core clock, func | 100 MHz at slow_1p08V_125C | met, setup WNS +0.301 ns | run S11 |
| hold | met in every mode at every corner | met, WNS +0.060 ns (fast) | run S11 |
| port-register skew | within 0.5 ns | 0.307 ns | run S11 |
| fanout | 8 on clock, reset and scan-enable nets | met; no net that the ECO changed is over 8, and the electrical check passes | run S11 |
| clock power | at most 14.10 mW | 13.828 mW | run S11 |
| virus power | at most 127.8 mW | 125.41 mW | run S11 |
| static IR drop | 2% per rail at 1.25 x | VDD 0.599%, VSS 0.549% | run S11 |
| scan | 8 chains within 2% | 601 to 610 flops, shift simulation passes | run S11 |
| DRC, LVS | clean | clean (kit main rules and density; LVS 27 of 27) | run S11 |
| CI | about 20 minutes | 24 min 25 s on a clean clone of c6c00ea and 23 min 38 s on a9b8669, each beside a 7-thread run, all 8 checks passing | `.ci/run` at 8 threads, empty HOME |

## Release 1.1

Release 1.1 is the design and flow of commit a123b1a, signed off by the release run of S8
(`runs/s8_release.rst`) with the record that S7 wrote (`runs/signoff.csv`, commit 3936beb).
Its RTL, bench and constraints are release 1.0's, and its targets add the clock-power
goals of the specification's "Clock tree" section. The commits after a123b1a change no
file that the flow reads up to 790a2eb, which draws the core ring 5 um apart; the flow now
builds release 1.1 with that ring, a layout that was not signed off. To rebuild it as
signed off, check out a123b1a:

    make gds views THREADS=7
    make signoff THREADS=14
    signoff run signoff/cryolite_sbe.toml --release -j 14 --out build/signoff_release

The flow is deterministic at a fixed thread count, and S7 and S8 ran it at 7 threads.
Figures in this table come from the release run of S8 unless a row says otherwise.

| target | required | measured | from |
|---|---|---|---|
| core clock, func | 100 MHz at slow_1p08V_125C | met, setup WNS +0.300 ns | run S8 |
| hold | met in every mode at every corner | met, WNS +0.061 ns (func, shift and capture, fast) | run S8 |
| shift and capture | met at every corner | met | run S8 |
| port budgets and port-register skew | budgets of the limits, skew within 0.5 ns | met in every mode (func 0.249, 0.059 and 0.220 ns for `clk`, `rx_clk` and `spi_sclk` (limit 1.2 for `spi_sclk`), 0.310 ns in shift and capture) | run S8 |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 on clock nets too | met; clock-pin slew 110.9 ps at the typical corner against 150 | run S8 |
| clock power | at most 26 mW, split by root in the specification | 13.820 mW: `clk` 5.42, pipeline 5.77, other gates 0.03, `rx_clk` 2.53, `spi_sclk` 0.07 | run S8, `make clock_report` |
| virus power | at most 139 mW | 125.3 mW | run S8 |
| `clk` insertion delay, slow corner | below release 1.0's | 2.725 ns mean at the registers (4.09 in run S5); 2.894 ns in the clock report against 4.33 | run S8 |
| frame rate | at least 45 kHz sustained | 45.005 kHz | run S8 (bench `test=workload`) |
| latency | at most 2,160 core cycles | 2,115 | run S8 (bench `test=workload`) |
| static IR drop | 2% per rail at 1.25 x virus power | VDD 0.599%, VSS 0.548% | run S8, `scripts/ir_report.py` |
| cells | about 31,000 (limit 62,000) | 44,750 after synthesis, 36,037 without buffers and ties (44,811 and 36,034 in run S8) | synthesis at RTL freeze; run S8's size check |
| outline | 2,751.84 um square die at 56% | 2,751.84 um die, 2,026.08 um core, 56.1% at floorplan, 58.5% routed | run S8 |
| signal layers | Metal5 and below | met, port pins on Metal5 | run S8 |
| DRC, LVS | clean | clean (kit main rules and density; LVS 27 of 27) | run S8 |
| scan | 8 chains within 2% | 601 to 602 flops, 30 lockup latches, shift simulation passes | run S8 |
| bench, coverage, mutants | all runs pass, 90%, 26 of 30 and 14 of 20 | 12 of 12, lines 100% and branches 98.7%, 28 of 30 and 17 of 20 | run S8 |
| CI | about 20 minutes | 24 min 51 s on a clean clone of 54d06ee (21 min 16 s on 2422fab and 20 min 11 s on e4aeefb, beside flow runs), all checks passing | `.ci/run` at 8 threads, empty HOME |

## Release 1.0

Release 1.0 is the design and flow of commit 96b7754, signed off by run S5
(`runs/s5_release.rst`) with the record that run S4 wrote (the `runs/signoff.csv` of commit
84f3e39). S5 rebuilt it from an empty build folder in a fresh checkout of commit 1bda793,
whose design, flow and sign-off files equal those of 96b7754. To rebuild it, check out
96b7754 and run the three commands above. Figures in this table come from run S5 unless a
row says otherwise.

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
| `make clipped_src` | release 1.2's sources: a copy of the frozen RTL, model, vectors and bench with `eco/clipped.patch` applied, in `build/clipped/src` |
| `make clipped` | release 1.2's layout: the base flow to release 1.1's final database if needed, then the patched synthesis and the ECO stages of `eco/` to `build/clipped/6_final.gds` |
| `make clipped_signoff` | release 1.2's layout and views, every sign-off check of `signoff/cryolite_sbe_clipped.toml` and the project's own scripts (`SIGNOFF_ARGS` as for `make signoff`) |
| `make linkfix_src` | release 1.3's sources: a copy of release 1.2's with `eco/linkfix.patch` applied, in `build/linkfix/src` |
| `make linkfix` | release 1.3's layout: release 1.2's if needed, then the patched synthesis and the metal-only change of `eco/linkfix.tcl` to `build/linkfix/6_final.gds` |
| `make linkfix_signoff` | release 1.3's layout and views, every sign-off check of `signoff/cryolite_sbe_linkfix.toml` and the project's own scripts (`SIGNOFF_ARGS` as for `make signoff`) |
| `make burstcap_src` | release 1.4's sources: a copy of release 1.3's with `eco/burstcap.patch` applied, in `build/burstcap/src` |
| `make burstcap` | release 1.4's layout: release 1.3's if needed, then the patched synthesis and the ECO of `eco/burstcap.tcl` to `build/burstcap/6_final.gds` |
| `make burstcap_signoff` | release 1.4's layout and views, every sign-off check of `signoff/cryolite_sbe_burstcap.toml` and the project's own scripts (`SIGNOFF_ARGS` as for `make signoff`) |
| `make bench` | the frozen bench of releases 1.0 and 1.1 on the frozen RTL |
| `make clock_report` | clock power by root, buffers, insertion delay and clock wire per layer of the final database, held to `signoff/clock_budget.tcl` (run by `make signoff`) |
| `bash tests/bad_inputs.sh` | each own sign-off script on a bad input made from a finished build and its sign-off run |
| `make pad_list RUN=name` | regenerates `doc/pad_list.csv` from the final database |
| `make layout_picture RUN=name` | the labelled layout picture |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |
| `python3 model/log_tables.py` | regenerates `rtl/sbe_log_pkg.sv` |

Test command: `make ci`.
