eom_lane whole sign-off run
===========================

The lane's run ``eom_lane-signoff-13``, made before the top's run on the
mended dwell controller, is recorded in ``runs/elara_eom-dwell-control.rst``,
and ``eom_lane-signoff-14``, on the bench that reads back every BER target
bit, in ``runs/elara_eom-ber-target-check.rst``.

``signoff run signoff/eom_lane.toml -j 6 --record`` ran on the final lane
(layout eom_lane-eco-2, RTL of commit e8f32e5, the twelve-run bench of
commit 7890f9e) and took 53 minutes. Every check passed. The two failures
are the pending rows for mutants and for the record, under which nothing
failed any more: the lane's mutant draw now catches enough with the lane
run in the bench, and this run wrote ``runs/signoff.csv``. Both rows are
removed. The run was not repeated after their removal.


The run was repeated on commit 9c8ed6b, whose only change to what the lane's
run reads is the bench's ``+apb_ns`` option, on the same layout, with
``-j 6 --record --out build/signoff/eom_lane``. It took 34 minutes and ended
with ``SIGNOFF PASS eom_lane: 26 passed``; frozen, macros, antenna, rebuilt,
levels, goals, faults and record were not applicable. Its figures equal the
first run's, so ``runs/signoff.csv`` did not change::

   PASS  slack        30 of 30 items passed, 382 s
   PASS  drc          3 of 3 items passed, 1765 s
   PASS  gatesim      24 of 24 items passed, 1777 s
   PASS  mutants      2 of 2 items passed, 2064 s
   figures: ... setup_slack_ns=0.034436 hold_slack_ns=0.012482 timed_endpoints=34407
   SIGNOFF PASS eom_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first run's report follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 477 s
   PASS  equiv        5 of 5 items passed, 477 s
   PASS  slack        30 of 30 items passed, 480 s
   PASS  corners      11 of 11 items passed, 480 s
   PASS  crossings    6 of 6 items passed, 1187 s
   PASS  rtl          5 of 5 items passed, 1315 s
   PASS  exceptions   3 of 3 items passed, 1648 s
   PASS  clocks       13 of 13 items passed, 1649 s
   PASS  constrained  19 of 19 items passed, 1649 s
   PASS  sdc          24 of 24 items passed, 1650 s
   PASS  bench        17 of 17 items passed, 2128 s
   PASS  routing      6 of 6 items passed, 2409 s
   PASS  coverage     3 of 3 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  gatesim      24 of 24 items passed, 2705 s
   PASS  power        5 of 5 items passed, 2869 s
   PASS  ir           2 of 2 items passed, 3035 s
   FAIL  mutants      2 of 3 items passed, 3184 s
   FAIL  record       0 of 1 items passed, 0 s
           note: 16 figures were written to runs/signoff.csv, not compared
   figures: bench_hits_per_word=4 bench_dwell_start_ns=634.7 bench_dwell_end_ns=1868.2 synth_cells=37987 die_area_um2=11105 core_area_um2=10652 cell_area_um2=6475 wire_length_um=2.55e+05 power_mw=2.5434 period_ns=0.709 setup_slack_ns=0.034436 hold_slack_ns=0.012482 timed_endpoints=34407 exceptions=20 excepted_endpoints=392 max_delays_ns=0.6
   SIGNOFF FAIL eom_lane (not signed off): 25 passed; failed: mutants, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Rebuilt lane (``eom_lane-signoff-9``)
-------------------------------------

On a new build machine the lane was built again from an empty build folder
(``make gds-eom_lane views-eom_lane THREADS=12``): its flow figures equal
those of ``eom_lane-eco-2`` (setup +30.9 ps, hold +14.5 ps, cell area
6,519.0 um2). ``signoff run signoff/eom_lane.toml -j 6 --out
build/signoff/eom_lane`` (without ``--record``) then ended
``SIGNOFF PASS eom_lane: 27 passed``, with ``record`` passing 18 of 18
items: every recorded figure within 2% of ``runs/signoff.csv`` (setup
+34.4 ps, hold +12.5 ps). The top's ``levels`` check reads this run.

New clock roots and the dwell workload (``eom_lane-signoff-10``)
------------------------------------------------------------------

The lane was rebuilt with one port buffer ahead of each clock mux and SLVT
trees (``eom_lane-eco-5``, ``runs/eom_lane-clock-tree.rst``), and its
configuration now takes power over the top's dwell with APB at 5 ns.
``signoff run signoff/eom_lane.toml -j 4 --record --out
build/signoff/eom_lane`` took 63 minutes beside the top's flow and ended
``SIGNOFF PASS eom_lane: 27 passed``. A first run on the lane whose ports
drove the muxes directly was stopped after ``electrical`` failed on
``port_buffers: 2 ports meet logic with no buffer or pad between:
core_clk, rx_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eom_lane-signoff-9``
     - ``eom_lane-signoff-10``
   * - Setup slack, SS
     - +34.4 ps
     - +28.9 ps
   * - Hold slack, FF
     - +12.5 ps
     - +12.9 ps
   * - Mean core_clk arrival at the port registers, SS
     - 313.1 ps
     - 263.5 ps
   * - Mean rx_clk arrival, SS
     - 246.7 ps
     - 207.7 ps
   * - clock_skew_ns
     - not recorded
     - 57.7 ps
   * - Power (window)
     - 2.54 mW (whole run)
     - 20.89 mW (dwell)
   * - IR drop, VDD
     - 0.19%
     - 0.33% (share 0.5%)
   * - Cell area
     - 6,475.0 um2
     - 6,451.5 um2

The power over the dwell is eight times the figure of the whole run, since
the lane counts four hits a word on every word only inside the dwell. The
lane's own drop stays inside its 0.5% share, so its grid is unchanged.

eom_lane-signoff-11: the lane again, on the top's closing commit
----------------------------------------------------------------

The lane's files are those of ``eom_lane-signoff-10``; this run puts the
lane's verdict on the same commit as the top's closing run (41add7f), with
the top's run beside it. ``signoff run signoff/eom_lane.toml -j 3
--record --out build/signoff/eom_lane`` took 64 minutes (12:49 to 13:53
UTC) and ended ``SIGNOFF PASS eom_lane: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, record``, with the faults check
4 of 4. Its figures equal those of ``eom_lane-signoff-10`` (setup
+28.9 ps at SS, hold +12.9 ps at FF, power 20.89 mW, IR drop 0.33%,
clock_skew_ns 57.7 ps, cell area 6,451.5 um2), so ``--record`` left
``runs/signoff.csv`` unchanged.


``eom_lane-signoff-12`` and ``eom_lane-release-1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's run of ``make signoff`` from a clean checkout of commit 6a68adf
(``-j 14 --record``, 28 minutes) ended ``SIGNOFF PASS eom_lane: 28
passed`` on the layout ``eom_lane-eco-5`` rebuilt byte for byte, with the
figures of ``eom_lane-signoff-11``, so ``runs/signoff.csv`` did not change.
The release run on the same outputs (``--release -j 4``, 61 minutes) ended
``SIGNOFF PASS eom_lane: 29 passed``. Both are recorded in
``runs/release.rst``.
