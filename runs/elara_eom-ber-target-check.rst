elara_eom with every BER target bit read back
=============================================

The ``apb`` run's read-write check now writes each ``BER_TARGET`` word
with all ones and then all zeros, reading each back, and then the four
words with four different values, read back after the last write
(commit 41409db, testbench and ``doc/verification.rst`` only). RTL,
constraints and flow are unchanged, so both layouts were rebuilt from the
committed files, and both levels were signed off again on that commit,
the lane first, since the top's ``levels`` check reads its run.

Bench runs that decided the test
--------------------------------

``elara_eom-bench-ber-1``: the simulator, ``+test=apb +seed=9``, four
threads, on the RTL as it stands and on copies of it with one write of
``rtl/eom_regs.sv`` narrowed by one bit, so that the word's top bit keeps
its reset value of 0.

.. code-block:: text

   RTL, bench of 41409db:                      BENCH PASS, 11 s, 117.7 us simulated
   line 139 ber_target[46:32], bench of 983b826: BENCH PASS
   line 139 ber_target[46:32], bench of 41409db: ERROR register 0x002c reads 0x00007fff,
                                                 expected 0x0000ffff; BENCH FAIL
   line 137 ber_target[14:0],  bench of 41409db: register 0x0024 reads 0x00007fff; BENCH FAIL
   line 138 ber_target[30:16], bench of 41409db: register 0x0028 reads 0x00007fff; BENCH FAIL
   line 140 ber_target[62:48], bench of 41409db: register 0x0030 reads 0x00007fff; BENCH FAIL

``elara_eom-bench-ber-2``: the sign-off command's own bench, on commit
41409db with line 139 narrowed
(``signoff run signoff/elara_eom.toml --only bench -j 4``, 104 s):

.. code-block:: text

   FAIL  bench        24 of 25 items passed, 104 s
           fail run/test=apb,seed=9: BENCH FAIL, after: 514300000 ERROR register 0x002c
           reads 0x00007fff, expected 0x0000ffff (mask 0xffffffff)

Layouts
-------

``make THREADS=8 -j2 gds-eom_lane views-eom_lane`` and then ``make
THREADS=12 gds-elara_eom`` into an empty build folder, 13 minutes for
the top. The flow's final figures are those of ``eom_lane-eco-5``
(setup +25.6 ps at SS, hold +14.1 ps at FF, 6,495.5 um2) and of
``elara_eom-eco-10`` (setup +30.5 ps, hold +25.1 ps, 162,380.6 um2).

Own checks of the final layouts
-------------------------------

``make SIM_STAGE=final check-scan check-reset``: all 45 chains of the top
and 5 of the lane shift, and no control output is unknown after reset in
the netlists or the RTL of either level. ``make check-flow-final`` passes.
The equivalence checker proves the lane's final netlist (11 s) and the
top's (20 s) equal to the RTL. ``make handoff check-handoff`` passes for
both levels.

Lane sign-off (``eom_lane-signoff-14``)
---------------------------------------

::

    signoff run signoff/eom_lane.toml -j 4 --record --out build/signoff/eom_lane

on commit 41409db, 35 minutes, the first 13 of them beside the top's
layout: ``SIGNOFF PASS eom_lane: 28 passed``, with the figures of
``eom_lane-signoff-13`` (setup +28.9 ps at SS, hold +12.9 ps at FF,
20.888 mW, 37,987 cells, ``runs/signoff.csv`` unchanged) and its five
mutant survivors. The bench's runs took 91 s in all.

Top sign-off (``elara_eom-signoff-whole-9``)
--------------------------------------------

::

    signoff run signoff/elara_eom.toml -j 14 --record --out build/signoff/elara_eom

on commit 41409db, on the rebuilt layout, after the lane's run had ended,
with nothing else on the machine. 60 minutes (08:34 to 09:34 UTC).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 148 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  rtl          6 of 6 items passed, 289 s
   PASS  coverage     9 of 9 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  grid         7 of 7 items passed, 581 s
   PASS  crossings    7 of 7 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1231 s
   PASS  lvs          7 of 7 items passed, 1290 s
   PASS  power        13 of 13 items passed, 1474 s
   PASS  macros       15 of 15 items passed, 1482 s
   PASS  electrical   13 of 13 items passed, 1737 s
   PASS  parasitics   3 of 3 items passed, 1741 s
   PASS  slack        36 of 36 items passed, 1743 s
   PASS  corners      11 of 11 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 2581 s
   PASS  exceptions   3 of 3 items passed, 2638 s
   PASS  clocks       10 of 10 items passed, 2638 s
   PASS  sdc          32 of 32 items passed, 2639 s
   PASS  constrained  19 of 19 items passed, 2640 s
   PASS  ir           2 of 2 items passed, 2802 s
   PASS  routing      5 of 5 items passed, 3409 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 139 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elara_eom: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every figure equals that of ``elara_eom-signoff-whole-8`` but the bench's
time, and ``runs/signoff.csv`` is unchanged:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Figure
     - ``elara_eom-signoff-whole-9``
   * - Setup at SS, both modes
     - +21.4 ps
   * - Hold at FF, both modes
     - +23.8 ps
   * - Setup into the memories at SS
     - +40.0 ps (result table address)
   * - Setup from the memories' read ports at SS
     - +32.2 ps (histogram read data)
   * - Hold into the memories at FF
     - +26.2 ps (result table write data)
   * - Power
     - 311.0 mW
   * - Static IR drop at the top's feed points
     - 2.066% VDD, 1.848% VSS
   * - Mutants, all and control
     - 27 of 30, 19 of 20, survivors 2, 5, 20 and 91
   * - Line and branch coverage
     - 99.26% (1,344 of 1,354), 98.36% (601 of 611)
   * - Bench runs
     - 80 s in all

The memory rows are the worst slacks of any path that ends at or starts
from a memory pin in the command's own timing tables of this run
(``timing/func/SS/sta.tsv`` and ``FF``); they rest on the memories'
typical view and are estimates. The read-write check of the four words
now makes 24 APB accesses where it made 8, and covers no new line or
branch.

Own checks on the outputs of these two runs (``make measure-eom_lane
measure-elara_eom flat-timing``, 3 minutes), all passing with the
figures of the runs before: flat setup +24.5 ps at SS (lane 7's window
flags into the far register) and hold +13.1 ps at FF, both modes; all
5,468 port delays on their references; the top's core_clk insertion
578.2 ps and skew 84.4 ps at SS; summed IR drop 2.392% of VDD and 2.172%
of VSS; SLVT share 14.2% of the top and 11.0% of the lane; the lane's
utilization 60.98%, its trees and Gray skews unchanged. The raw core
reset reaches lane 7's first synchronizer stages with +61.5 ps (rx side)
and +65.9 ps (core side) of its 600 ps bound, flat at SS, and lane 6's
with +109.2 ps.

Continuous integration
----------------------

``make ci`` in a clean checkout of commit 49bd773 with an empty build
folder: ``23 passed, 0 failed`` in 1,497 s, with the top's function
checks at 23.3 minutes. Both final DEFs of that run are byte for byte
those of ``eom_lane-signoff-14`` and ``elara_eom-signoff-whole-9``.
