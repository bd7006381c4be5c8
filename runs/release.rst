Release 1.0
===========

The release is made from a clean checkout with an empty build folder: the
whole sign-off of both levels from the committed files (``make signoff``),
then the sign-off command with its release bars (``--release``) at each
level. This record keeps the command lines, the verdict lines, the time
each step took and what failed.

Version 1.0 is commit 1ba56e4. Both release runs passed on its files:
``SIGNOFF PASS eom_lane`` (``eom_lane-release-1``) and ``SIGNOFF PASS
elara_eom`` (``elara_eom-release-1``), on the outputs of the clean ``make
signoff`` of commit 6a68adf. Between 6a68adf and 1ba56e4 only the README,
``doc/`` and ``runs/`` changed, ``runs/signoff.csv`` among them with the
figures that the clean run's ``--record`` wrote, and against which both
release runs' ``record`` check compared. The lane's release run was made
in the checkout at 6a68adf, after the clean run's lane record, which left
the lane's figures in ``runs/signoff.csv`` unchanged; the top's was made
in the same checkout after it had been moved to 1ba56e4. Nothing failed in any of the
three runs.

Clean run: ``make signoff`` on commit 6a68adf
-------------------------------------------------

::

    git clone <repository> release        # commit 6a68adf, nothing else in it
    ln -s <new empty folder> release/build
    cd release
    make signoff THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record

From 17:11:05 to 21:22:13 UTC on 2026-12-24 (4 h 11 min), exit status 0.
Beside it on the machine's 15 cores ran only the hand-off views of the
same layouts in another checkout (``make handoff check-handoff
THREADS=2``, 17:13 to 17:24, both levels PASS) and, from 17:57, the
lane's release run below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Step
     - Time (UTC)
     - Result
   * - Lane: synthesis to GDS, then its views one corner a session
     - 17:11 to 17:18
     - synthesis, floorplan, placed, clocked, routed and final databases,
       final netlist and views byte for byte those of ``eom_lane-eco-5``
       (compared by checksum with the build of ``eom_lane-signoff-11``);
       the GDS differs only in the date fields of its library and
       structure headers (compared record by record)
   * - Lane: ``signoff run signoff/eom_lane.toml -j 14 --record``
       (``eom_lane-signoff-12``)
     - 17:18 to 17:47 (28 min)
     - ``SIGNOFF PASS eom_lane``, 28 passed; ``runs/signoff.csv``
       unchanged: setup +28.9 ps at SS, hold +12.9 ps at FF, 20.89 mW
   * - Top: floorplan to GDS on the lane's views
     - 17:47 to 18:09 (22 min)
     - floorplan, placed, clocked, routed and final databases and the final
       netlist byte for byte those of ``elara_eom-eco-9``, the GDS apart
       from its dates; flow setup +35.0 ps at SS, hold +25.0 ps at FF in
       func and shift
   * - Top: ``signoff run signoff/elara_eom.toml -j 14 --record``
       (``elara_eom-signoff-whole-7``)
     - 18:09 to 21:16 (187 min)
     - ``SIGNOFF PASS elara_eom``, 30 passed: setup +26.2 ps at SS,
       hold +22.3 ps at FF in both modes, power 310.8 mW, IR drop 2.066% of
       VDD and 1.848% of VSS at the top's feed points
   * - Own checks of the final layouts (``SIM_STAGE=final check-scan
       check-reset measure-eom_lane measure-elara_eom flat-timing``)
     - 21:16 to 21:22
     - all pass: scan shift (5 lane chains, 45 top chains), four-state
       reset of both final netlists, lane measurements (6 of 6, layout 2 of
       2), top measurements (layout 4 of 4, clocks 4 of 4, summed IR 2 of
       2), flat timing 7 of 7

Against the README
~~~~~~~~~~~~~~~~~~

Every figure of this run equals the README's before it (commit 6a68adf),
except these, which the README now takes from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before
     - This run
   * - Top power (sign-off ``power``)
     - 310.8 mW (``elara_eom-signoff-whole-5``)
     - 310.8 mW
   * - Top IR drop at its feed points
     - 2.07% (``elara_eom-signoff-whole-5``)
     - 2.066% VDD, 1.848% VSS
   * - Top core_clk insertion and skew (own, flat at SS)
     - 587.8 ps, 62.5 ps (``elara_eom-signoff-whole-5``, layout eco-6)
     - 588.4 ps, 62.5 ps (layout eco-9)
   * - Top SLVT share (own)
     - 16.9% (``elara_eom-signoff-whole-5``)
     - 17.5% (11,862 of 67,724 cells)
   * - Summed IR drop (own)
     - 2.392% VDD, 2.172% VSS
     - 2.392% VDD, 2.172% VSS

The first two and the last are within the record's 2%; the insertion
moved by 0.1% and the SLVT share by 0.6 points (3.6%), since the layout
changed from eco-6 to eco-9 (50 delay cells at the lanes' scan_clk pins),
and the README now gives this run's figures.

Lane, ``eom_lane-signoff-12``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  crossings    6 of 6 items passed, 219 s
   PASS  equiv        5 of 5 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 345 s
   PASS  rtl          5 of 5 items passed, 349 s
   PASS  corners      11 of 11 items passed, 350 s
   PASS  bench        17 of 17 items passed, 355 s
   PASS  slack        30 of 30 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 457 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  drc          3 of 3 items passed, 819 s
   PASS  exceptions   3 of 3 items passed, 883 s
   PASS  constrained  19 of 19 items passed, 883 s
   PASS  clocks       13 of 13 items passed, 883 s
   PASS  sdc          24 of 24 items passed, 884 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  power        5 of 5 items passed, 1548 s
   PASS  ir           2 of 2 items passed, 1656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 34 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eom_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

Top, ``elara_eom-signoff-whole-7``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 109 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 173 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 444 s
   PASS  coverage     9 of 9 items passed, 460 s
   PASS  placement    4 of 4 items passed, 623 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  grid         7 of 7 items passed, 1099 s
   PASS  mutants      2 of 2 items passed, 1938 s
   PASS  crossings    7 of 7 items passed, 2290 s
   PASS  lvs          7 of 7 items passed, 2325 s
   PASS  macros       15 of 15 items passed, 4628 s
   PASS  drc          3 of 3 items passed, 5325 s
   PASS  electrical   13 of 13 items passed, 5760 s
   PASS  parasitics   3 of 3 items passed, 5763 s
   PASS  slack        36 of 36 items passed, 5766 s
   PASS  corners      11 of 11 items passed, 5769 s
   PASS  power        13 of 13 items passed, 6168 s
   PASS  ir           2 of 2 items passed, 8897 s
   PASS  exceptions   3 of 3 items passed, 10631 s
   PASS  clocks       10 of 10 items passed, 10632 s
   PASS  sdc          32 of 32 items passed, 10636 s
   PASS  constrained  19 of 19 items passed, 10638 s
   PASS  routing      5 of 5 items passed, 10956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 253 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elara_eom: 30 passed; not applicable: frozen, antenna, rebuilt, record

The bench's twelve runs took 108 s in all in the top's run, over the 40 s
beyond which the command notes that gate-level simulation and mutants
become slow; this is a note, not a failure.

Release run of the lane: ``eom_lane-release-1``
--------------------------------------------------

::

    signoff run signoff/eom_lane.toml --release -j 4 --out <own folder>

in the same clean checkout and build, on the lane's outputs of the clean run,
from 17:57:41 to 18:59:07 UTC (61 min, beside the top's flow and sign-off).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  grid         7 of 7 items passed, 412 s
   PASS  equiv        5 of 5 items passed, 702 s
   PASS  parasitics   3 of 3 items passed, 703 s
   PASS  electrical   13 of 13 items passed, 704 s
   PASS  slack        30 of 30 items passed, 707 s
   PASS  corners      11 of 11 items passed, 707 s
   PASS  crossings    6 of 6 items passed, 721 s
   PASS  exceptions   3 of 3 items passed, 1503 s
   PASS  constrained  19 of 19 items passed, 1504 s
   PASS  clocks       13 of 13 items passed, 1504 s
   PASS  sdc          24 of 24 items passed, 1504 s
   PASS  rtl          5 of 5 items passed, 1767 s
   PASS  routing      6 of 6 items passed, 1923 s
   PASS  bench        17 of 17 items passed, 2202 s
   PASS  coverage     3 of 3 items passed, 2281 s
   PASS  power        5 of 5 items passed, 2510 s
   PASS  ir           2 of 2 items passed, 2675 s
   PASS  drc          3 of 3 items passed, 2997 s
   PASS  gatesim      24 of 24 items passed, 3171 s
   PASS  mutants      2 of 2 items passed, 3600 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 74 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eom_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Release run of the top: ``elara_eom-release-1``
------------------------------------------------

::

    signoff run signoff/elara_eom.toml --release -j 14 --out <own folder>

in the same clean checkout and build, moved to commit 1ba56e4, on the
outputs of the clean run (the top's layout and views of
``elara_eom-signoff-whole-7``, and the lane's report of
``eom_lane-signoff-12``, which ``levels`` reads), from 22:22:31 on
2026-12-24 to 01:31:47 UTC on 2026-12-25 (3 h 9 min), exit status 0.
Nothing else ran on the machine. The figures line equals that of
``elara_eom-signoff-whole-7``: setup +26.2 ps at SS, hold +22.3 ps at FF,
power 310.81 mW, and ``record`` compared its 18 figures with
``runs/signoff.csv`` and passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 138 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 256 s
   PASS  rtl          6 of 6 items passed, 393 s
   PASS  coverage     9 of 9 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  grid         7 of 7 items passed, 1133 s
   PASS  crossings    7 of 7 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  lvs          7 of 7 items passed, 2041 s
   PASS  power        13 of 13 items passed, 3732 s
   PASS  placement    4 of 4 items passed, 4444 s
   PASS  macros       15 of 15 items passed, 4462 s
   PASS  drc          3 of 3 items passed, 4800 s
   PASS  ir           2 of 2 items passed, 6008 s
   PASS  electrical   13 of 13 items passed, 6580 s
   PASS  parasitics   3 of 3 items passed, 6591 s
   PASS  slack        36 of 36 items passed, 6593 s
   PASS  corners      11 of 11 items passed, 6596 s
   PASS  exceptions   3 of 3 items passed, 10300 s
   PASS  clocks       10 of 10 items passed, 10300 s
   PASS  sdc          32 of 32 items passed, 10304 s
   PASS  constrained  19 of 19 items passed, 10306 s
   PASS  routing      5 of 5 items passed, 10984 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 349 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS elara_eom: 31 passed; not applicable: frozen, antenna, rebuilt

Its notes are those of the whole run: the bench's twelve runs took 108 s
(over the 40 s note), the DRC deck ran on 443 of the die's 2,214 windows,
the memories' power and timing are what their views state, and the
mutant draw left survivors 2, 5 and 20 (all modules) and 91 (control),
the ones that ``doc/verification.rst`` (Mutants and coverage) describes.
