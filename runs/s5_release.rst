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
floorplan check).
