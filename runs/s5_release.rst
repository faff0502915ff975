S5: release run of release 1.0
==============================

Run S5 rebuilt release 1.0 from an empty build folder and judged it twice: ``make signoff``
(the sign-off against the record of S4, with the project's own scripts), then
``signoff run --release``. It was made because the release run of S4 gave no verdict: the
machine and the build folder of S4 were replaced before that run ended
(``s4_signoff.rst``).

The checkout was a fresh one at commit 1bda793. Its RTL, bench, constraints, flow, scripts
and sign-off configuration equal those of commit 96b7754 (``git diff 96b7754 1bda793``
lists only ``README.md``, ``doc/``, ``runs/`` and the record ``runs/signoff.csv`` of S4).
The steps, all with pinned thread counts:

- ``make gds views THREADS=7``: 134 minutes, GDS and views.
- ``make signoff THREADS=14``: 67 minutes, ``SIGNOFF PASS`` and 5 of 5 own scripts passed.
- ``signoff run signoff/cryolite_sbe.toml --release -j 14 --out build/signoff_release``:
  65 minutes, ``SIGNOFF PASS``.

The flow's stages took 62 minutes to the end of detailed routing (a CI run on 8 threads
shared the machine for 21 of those minutes), 56 minutes of ECO, 3 of finishing and 9 of
GDS. ``make signoff`` wrote the views again (5 minutes) before the sign-off ran.

Verdicts
--------

``make signoff`` (``scripts/signoff.sh``, the sign-off with 14 threads and the own
scripts)::

    SIGNOFF PASS cryolite_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 chains, 1235 bits each
    XPROP PASS
    signoff scripts: 5 passed, 0 failed

Its ``record`` check passed 26 of 26 items: every main figure lies within 2% of the record
that S4 wrote.

The release run::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cryolite_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run. The checks that did not apply, in both runs:
``frozen`` (the configuration freezes no file), ``rebuilt`` (no committed view is listed
to compare), ``levels`` (no SRAM or other macro is a hardened block of this project) and
``faults`` (the configuration lists no planted fault).

Same layout as S4
-----------------

S5 rebuilt the layout of S4 to the last figure, as a flow at fixed thread counts should:

- Every figure of ``runs/signoff.csv`` equals S5's, apart from the rounding of the record
  to six digits (cell area 773,478.72 um2 against 773,479 recorded, power 150.681 mW,
  wire length 3,655,551 um).
- The ECO's last round repaired the same two SRAM pins from the same slews
  (``reports/eco_limits_limits.rpt``)::

      u_core.u_lb1.u_macro/A_BIST_ADDR[5]   sg13g2_buf_4 before it   0.6452 of 0.5952 (pass 1)
      u_core.u_fb0.u_macro/A_BIST_WEN       sg13g2_buf_4 before it   0.5366 of 0.5952 (pass 1)

- ``scripts/pad_list.py`` on the S5 database found 81 pads, 173 I/O fillers and 4 corners,
  with 0 differences from the pad order of ``doc/interface.rst``; the committed pad list
  differs from S4's only in the run named in its first line.
- The placement picture of the final database (``flow/placed_image.py``) is byte for byte
  the picture of S4 (``routed_s4.png``), so it is not committed again.
- The views' port-path comparison gave the figures of S4 (``s4_signoff.rst``).

So the power-virus record of S4 (``s4_virus.rst``) stands for the released layout: virus
power 150.7 mW, and worst static drop VDD 7.96 mV (0.663%, 0.829% at 1.25 times) and VSS
7.14 mV (0.595%, 0.743% at 1.25 times), as ``scripts/ir_report.py`` printed in S5::

    rail   drop mV  drop %  x1.25 %  worst location
    VDD       7.96   0.663    0.829  FILLER_203_1009 Metal1 (847.7, 1130.2) um  ok
    VSS       7.14   0.595    0.743  eco_limit_5413169 Metal1 (1227.2, 1693.8) um  ok
    limit 2.0% per rail at 1.25 times the virus power

Stricter antenna deck
---------------------

The sign-off's antenna check reads the router's model of the nets, and the kit's antenna
deck counts as protection a driver that only a higher metal joins. The stricter copy of the
kit's ``antenna.drc`` that the tool notes of ``signoff help closing`` give for IHP SG13G2
leaves that protection out. It ran on the S5 GDS with KLayout in 29
minutes and reported no item in any rule (``Ant.a`` to ``Ant.i``). Run E1 had found two
nets at ratios of 200.04 and 200.60 with the same deck, under the 220 that may stand; on S5 it
reports none. The deck is an edit made at run time of a file of the kit, so it is not
committed, and it is not part of ``make signoff``.

CI
--

``.ci/run`` on a clean clone of 1bda793 with an empty ``HOME``, beside the flow build of
S5: ``ci: 6 passed, 0 failed`` in 20 min 33 s (model tests, the function sign-off groups,
the four-state reset check, placement, the early sign-off of the placed database and the
floorplan check). On clean clones of the later commits: 84f3e39 in 23 min 28 s (with the
bad-input cases running beside it) and 8495154, with the changed four-state check, in
23 min 6 s with nothing beside it; both ``ci: 6 passed, 0 failed``. Global placement took
18.3 and 20.7 minutes of the first and last.

Own checks against bad inputs
-----------------------------

``tests/bad_inputs.sh`` gives each of the project's own sign-off scripts one bad input,
made from the S5 build, and expects the script's own failure message. Its output on the S5
build folder, with the four-state check as it now stands::

    caught: ir_per_rail (VDD 32.96 2.746 3.433 FILLER_203_1009 Metal1 (847.7, 1130.2) um OVER)
    caught: pad_list (FAIL east position 3: irq, build/bad_inputs/interface.rst has VSS)
    caught: scan_shift (SCAN SHIFT FAIL: 1 of 8 chains)
    caught: xprop_tx_clk_on (XPROP FAIL)
    caught: xprop_irq (XPROP FAIL)
    bad inputs: 5 caught, 0 missed

The bad inputs: VDD node voltages lowered by 25 mV; ``irq`` and a VSS pad swapped in a copy
of the interface's pad-order table; the final netlist with one flop's scan data pin tied
low; and two copies of the RTL in which a register keeps its value through reset, the
forwarded-clock enable ``tx_clk_on`` and the ``irq`` register. The floorplan check's bad
input is the S1 database (``c1_closure.rst``). The script is not part of ``make ci`` or
``make signoff``, since it needs a finished layout.

The four-state reset check changed
----------------------------------

The first run of these cases found that the four-state reset check (``tests/xprop``) passed
both RTL copies:

- It sampled the outputs at the rising edge of ``clk``, where ``tx_clk``, which follows
  ``clk`` through its gate, has not yet risen, so an unknown gate enable never showed.
- It started at 300 ns, ten core cycles after the reset release, by which time the ``irq``
  register without a reset had loaded a known value.

Looking into an earlier start showed why it started late, and one more fault: ``spi_miso``
comes from the SPI shift register, whose clear (``spi_cs_n`` high) the bench holds from time
zero, which gives no edge in simulation, so it reads unknown until the first rising
``spi_sclk`` edge at 120 ns; and Icarus's ``$isunknown`` stayed true once it had been true
(from a start at 20 ns it counted all 656 samples, though the outputs were known from
121 ns). The check now samples 1 ns after each edge of ``clk``, starts at 130 ns with
``rst_n`` still low, and tests the outputs with a reduction XOR compared with ``x``. On the
RTL it passes (``checked 634 half cycles from 130 ns, 0 with an unknown control output``),
and it catches both copies. The S5 sign-off scripts above ran the check before this change;
the RTL and the layout are the same.
