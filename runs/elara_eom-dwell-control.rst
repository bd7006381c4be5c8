elara_eom after the dwell control fixes and the memory check derate
===================================================================

Two faults of the dwell controller were mended in the RTL (commit
d6ba48d), and the top's constraints now derate the memories' setup and
hold checks by 10% as well as their delays (commit c2faa6f). The lane
partition is unchanged. The top was therefore laid out again from
synthesis with the unchanged flow, and both levels were signed off again,
the lane first, since the top's ``levels`` check reads its run.

Bench runs that decided the tests
---------------------------------

Both new checks sit in existing runs, since the bench holds twelve runs at
most: the ``STATUS`` poll in ``apb`` (seed 9) and the ``TIMEOUT`` steps in
``errors`` (seed 7). Each ran on a copy of the RTL with the controller of
commit e8f32e5 (``elara_eom-bench-dwell-1``) and on commit d6ba48d
(``elara_eom-bench-dwell-2``), four simulator threads each.

.. code-block:: text

   e8f32e5, apb:     ERROR rx reset sweep 20: STATUS read 547 after START is 0x00001504, neither BUSY nor DONE
                     BENCH FAIL
   e8f32e5, errors:  ERROR TIMEOUT 18: lanes 4 and 7 both commanded twice, though a second command needs one given up
                     (twice at TIMEOUT 18, twice at 19), BENCH FAIL
   d6ba48d, apb:     24 sweeps, 0 STATUS reads with neither BUSY nor DONE, BENCH PASS
   d6ba48d, errors:  BENCH PASS, give-ups seen up to TIMEOUT 19, answers from 17

The sign-off command's own bench, which builds the testbench in another
simulator, was run on commit 9d1c0f8 with the controller of e8f32e5 put
back (``signoff run signoff/elara_eom.toml --only bench -j 4``,
``elara_eom-bench-dwell-3``): ``FAIL bench 23 of 25 items passed``, with
``apb`` failing on three reads (the first ``plain sweep 12: STATUS read
557 after START is 0x00000d20, neither BUSY nor DONE``) and ``errors`` on
eleven (``TIMEOUT 17: lanes 3 and 6 both commanded twice``), so both
checks catch the faults there too, on other draws of the same seeds.

All twelve runs passed on d6ba48d, in about 83 s together (``apb`` 14.3 s
and ``errors`` 15.2 s, against 5.1 s and 7.5 s before the checks), and the
acceptance run passed. The ``STATUS`` check catches a gap of one core cycle
only where a read samples that cycle, about one sweep in ten at the
bench's fast APB period, so it is a likely catch, not a sure one.

Layout (``elara_eom-route-13``, ``elara_eom-eco-10``)
-----------------------------------------------------

``make THREADS=12 gds-elara_eom`` on the lane's rebuilt hand-off views,
23 minutes from synthesis to GDS. Synthesis gave 37,618 cells, 8,815 of
them registers. The figures are the flow's own, on the layout tool's
extraction after routing.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS
     - Hold FF
     - Before (``eco-9`` chain)
     - Note
   * - clocked
     - +2.0 ps
     - +10.5 ps
     -
     -
   * - global route, repaired
     - +2.6 ps
     - +11.4 ps
     -
     -
   * - routed, extracted
     - -17.5 ps
     - -10.8 ps
     - -12.2 ps (``route-11``)
     - 0 router violations
   * - final, after the ECO
     - +30.5 ps
     - +25.1 ps
     - +35.0 ps, +25.0 ps
     - 0 router violations

The ECO found the top's tree level with the lanes (0 delay cells on the
trunk) and put 71 delay cells at the early lanes' ``scan_clk`` pins (18 at
lane 0 down to 1 at lane 7), against 50 on the earlier layout, until every
lane's phase outputs held by 35 ps in shift mode at the fast corner.

The memory pins alone, read on the final layout with the flow's
extraction (a session that opened ``final.odb``, read both modes and
reported the worst path to the 2,491 memory input pins):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Checks
     - Setup at SS
     - Hold at FF
   * - Derated by 10% (55 ps)
     - +33.5 ps, ``u_hist_bank[1].u_bank[1].u_ram``
     - +27.3 ps, ``u_result_table.u_ram``
   * - Typical (50 ps), for comparison
     - +38.5 ps
     - +32.3 ps

The derated checks cost exactly their 5 ps and are met. They rest on the
memories' typical view, so these figures are estimates.

Own checks of the final netlists
--------------------------------

``make SIM_STAGE=final check-scan check-reset``: all 45 chains of the top
and 5 of the lane shift, and no control output is unknown after reset in
the netlists or the RTL of either level. ``make check-flow-final`` passes.
The equivalence checker proves the lane's final netlist (16 s) and the
top's (21 s) equal to the RTL.

Lane sign-off (``eom_lane-signoff-13``)
---------------------------------------

::

    signoff run signoff/eom_lane.toml -j 12 --record --out build/signoff/eom_lane

on commit 9d1c0f8, 17 minutes: ``SIGNOFF PASS eom_lane: 28 passed``, with
the figures of ``eom_lane-signoff-12`` (setup +28.9 ps at SS, hold +12.9 ps
at FF, 20.888 mW, 37,987 cells, ``runs/signoff.csv`` unchanged). The five
mutant survivors are the five that ``doc/verification.rst`` lists. A first
start on commit d6ba48d, before the testbench commit, was stopped after a
few minutes, so that the lane's run reads the bench as committed.

Top sign-off (``elara_eom-signoff-whole-8``)
--------------------------------------------

::

    signoff run signoff/elara_eom.toml -j 14 --record --out build/signoff/elara_eom

on commit 9d1c0f8, on the layout of ``elara_eom-eco-10``, after the lane's
run had ended, with nothing else on the machine. 69 minutes (11:10 to
12:19 UTC).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 161 s
   PASS  crossings    7 of 7 items passed, 240 s
   PASS  placement    4 of 4 items passed, 246 s
   PASS  rtl          6 of 6 items passed, 261 s
   PASS  coverage     9 of 9 items passed, 302 s
   PASS  grid         7 of 7 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 617 s
   PASS  lvs          7 of 7 items passed, 1189 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  macros       15 of 15 items passed, 1762 s
   PASS  electrical   13 of 13 items passed, 1937 s
   PASS  parasitics   3 of 3 items passed, 1944 s
   PASS  slack        36 of 36 items passed, 1947 s
   PASS  corners      11 of 11 items passed, 1949 s
   PASS  power        13 of 13 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  clocks       10 of 10 items passed, 2981 s
   PASS  exceptions   3 of 3 items passed, 2981 s
   PASS  constrained  19 of 19 items passed, 2983 s
   PASS  sdc          32 of 32 items passed, 2983 s
   PASS  ir           2 of 2 items passed, 3422 s
   PASS  routing      5 of 5 items passed, 3961 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 148 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elara_eom: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``elara_eom-signoff-whole-7``
     - ``elara_eom-signoff-whole-8``
   * - Setup at SS, both modes
     - +26.2 ps
     - +21.4 ps (lane 7's window flags into the far register)
   * - Hold at FF, both modes
     - +22.3 ps
     - +23.8 ps (a scan path in a read-modify-write unit)
   * - Setup into the memories at SS
     - not read
     - +40.0 ps (result table address)
   * - Setup from the memories' read ports at SS
     - not read
     - +32.2 ps (histogram read data)
   * - Hold into the memories at FF
     - not read
     - +26.2 ps (result table write data)
   * - Power
     - 310.8 mW
     - 311.0 mW
   * - Static IR drop at the top's feed points
     - 2.066% VDD, 1.848% VSS
     - 2.066% VDD, 1.848% VSS
   * - Synthesized cells (the command's own synthesis)
     - 37,979
     - 37,593
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors
   * - Line and branch coverage
     - 99.11%, 98.19%
     - 99.26%, 98.36%
   * - Bench runs
     - 108 s
     - 94 s

The memory rows come from the command's own timing tables of this run
(``timing/func/SS/sta.tsv`` and ``FF``), the worst slack of any path
that ends at or starts from a memory pin. They carry the 10% derate on
the memories' delays and on their setup and hold checks, and rest on the
memories' typical view, so they are estimates, as the command notes for
every path that touches a memory. The worst paths of the whole top touch
no memory. The memory pins' margins in the flow's reading are above.

Own checks on the outputs of this run and of ``eom_lane-signoff-13``
(``make measure-eom_lane measure-elara_eom flat-timing``, 2 minutes),
all passing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (``whole-7``)
     - Now
   * - Flat setup at SS, func
     - +17.2 ps (raw core reset to lane 7)
     - +24.5 ps (lane 7's window flags into the far register)
   * - Flat hold at FF, both modes
     - +13.1 ps
     - +13.1 ps (inside lane 0)
   * - Raw core reset to the lanes' first synchronizer stages, flat, SS
     - +17.2 ps
     - +61.5 ps (lane 7)
   * - Port delays on their references
     - 5,468 of 5,468
     - 5,468 of 5,468
   * - Top core_clk insertion and skew, flat SS
     - 588.4 ps, 62.5 ps
     - 578.2 ps, 84.4 ps (limits 650 and 120)
   * - Summed IR drop
     - 2.392% VDD, 2.172% VSS
     - 2.392% VDD, 2.172% VSS
   * - SLVT share of the top
     - 17.5%
     - 14.2%
   * - Lane figures (utilization, trees, Gray skew)
     - as in ``eom_lane-signoff-12``
     - the same

``make handoff check-handoff`` wrote and read back the hand-off views of
both levels from these layouts.

Continuous integration
----------------------

``make ci`` in a clean checkout of commit 6f3577c with an empty build
folder: ``23 passed, 0 failed`` in 1,466 s (layout track at 10 threads,
function track at 4 sign-off cores, beside no other work but a
four-core bench check). The top's flow through the ECO took 11.4 minutes
and the top's function checks 22.8. Both final DEFs of that run are byte
for byte those of ``eom_lane-signoff-13`` and ``elara_eom-eco-10``, built
at 8 and 12 threads.
