elara_eom whole sign-off runs
=============================

The top's run on the mended dwell controller, ``elara_eom-signoff-whole-8``,
is recorded in ``runs/elara_eom-dwell-control.rst``, and the run with every
BER target bit read back, ``elara_eom-signoff-whole-9``, in
``runs/elara_eom-ber-target-check.rst``.

``elara_eom-signoff-whole-7``
-----------------------------

The top's run of ``make signoff`` from a clean checkout of commit 6a68adf
with an empty build folder, after the lane's run of the same command had
ended (``signoff run signoff/elara_eom.toml -j 14 --record``, 187 minutes):
``SIGNOFF PASS elara_eom: 30 passed; not applicable: frozen, antenna,
rebuilt, record``. The layout is ``elara_eom-eco-9``, rebuilt byte for
byte. ``levels`` passes, and ``power`` (310.8 mW) and ``ir`` (2.066% of
VDD, 1.848% of VSS) read the lane's power again, as in
``elara_eom-signoff-whole-5``; ``--record`` wrote the power back to
``runs/signoff.csv``. Setup +26.2 ps at SS and hold +22.3 ps at FF in both
modes, as in ``elara_eom-signoff-whole-6``. The verdict lines, the time of
each step and the own checks of the same outputs are in
``runs/release.rst``.


``elara_eom-signoff-whole-6``
-----------------------------

::

    signoff run signoff/elara_eom.toml -j 12 --record --out build/signoff/elara_eom

on commit 41add7f, on the layout of ``elara_eom-eco-9`` (50 delay cells at
the early lanes' ``scan_clk`` pins, ``runs/elara_eom-scan-clock.rst``),
with the lane's run ``eom_lane-signoff-11`` started beside it at the same
minute. 178 minutes (12:49 to 15:47 UTC).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 134 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 250 s
   PASS  coverage     9 of 9 items passed, 385 s
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  gatesim      24 of 24 items passed, 921 s
   PASS  lvs          7 of 7 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 1896 s
   PASS  grid         7 of 7 items passed, 3433 s
   PASS  power        13 of 13 items passed, 3704 s
   PASS  crossings    7 of 7 items passed, 3856 s
   PASS  placement    4 of 4 items passed, 3973 s
   PASS  drc          3 of 3 items passed, 4448 s
   PASS  electrical   13 of 13 items passed, 5234 s
   PASS  parasitics   3 of 3 items passed, 5236 s
   PASS  slack        36 of 36 items passed, 5240 s
   PASS  corners      11 of 11 items passed, 5242 s
   PASS  macros       15 of 15 items passed, 5252 s
   PASS  ir           2 of 2 items passed, 5762 s
   PASS  exceptions   3 of 3 items passed, 9454 s
   PASS  clocks       10 of 10 items passed, 9454 s
   PASS  sdc          32 of 32 items passed, 9459 s
   PASS  constrained  19 of 19 items passed, 9461 s
   PASS  routing      5 of 5 items passed, 10133 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail eom_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 327 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL elara_eom (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

What it shows
-------------

- ``sdc`` passes 32 of 32: the phase outputs now count from the mean
  scan_clk arrival at the top's registers in shift mode, as the shift
  entry asks, and their hold is met. The pending row of the phase outputs
  is removed.
- ``levels`` failed on the order of the runs, not on the design: the
  lane's run emptied ``build/signoff/eom_lane`` when it started and wrote
  its ``report.json`` (``SIGNOFF PASS eom_lane``) only at 13:53, while the
  top's run read that folder near its start. ``signoff run
  signoff/elara_eom.toml --only levels`` on the same files after both runs
  passed (1 of 1, ``SIGNOFF PARTIAL``).
- The top's ``power`` and ``ir`` came out far lower, most likely for the
  same reason (the lanes counted without their own run's power, which was
  not read here): 143.7 mW in all (119.7 mW of it in the
  lanes and memories) and 1.66% of drop, against 310.8 mW and 2.07% in
  ``elara_eom-signoff-whole-5``, whose run read the lane's 20.89 mW. These
  two figures of this run are undercounted and are not used; ``--record``
  wrote them to ``runs/signoff.csv`` as the command gives them. The grid
  and the lanes' power are unchanged since ``elara_eom-signoff-whole-5``.
- Slack in both modes at all corners: setup +26.2 ps at SS, hold +22.3 ps
  at FF (func and shift), shift hold +53.2 ps at SS. DRC, LVS, routing,
  electrical, clocks, constrained, exceptions and the three planted faults
  pass.

The top is therefore not signed off by this run. The next whole run of the
top has to start after the lane's run has ended, as ``make signoff`` orders
them.

Own checks on the outputs of this run and of ``eom_lane-signoff-11``
(``make measure-eom_lane flat-timing``, ``make SIM_STAGE=final check-scan
check-reset``): flat setup +17.2 ps at SS (raw core reset to lane 7's
first synchronizer stage) and hold +13.1 ps at FF in both modes, all 5,468
port delays on the references of ``doc/interface.rst``; the lane's clock
and Gray measurements pass; the scan shift and reset simulations of both
final netlists pass. ``make measure-elara_eom`` was not run on this run's
outputs.


``elara_eom-signoff-whole-5``
-----------------------------

::

    signoff run signoff/elara_eom.toml -j 14 --record --out build/signoff/elara_eom

on commit 6e0d569, on the top's final layout rebuilt from the committed
files of that commit (``make gds-elara_eom``): the flow gave exactly the
figures of ``elara_eom-eco-6`` again (clock stage area 122,059.8 um2,
setup +3.5 ps at global route, -12.2 ps routed, +42.8 ps and +24.9 ps after
the ECO), with the lane of ``eom_lane-signoff-10``. Nothing else ran
beside it but the final-netlist simulations and the own measurements. 169
minutes, of which the sdc check's audit of func and shift mode at SS took
about 47, one after the other on one thread each.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  bench        25 of 25 items passed, 247 s
   PASS  coverage     9 of 9 items passed, 383 s
   PASS  rtl          6 of 6 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 1875 s
   PASS  crossings    7 of 7 items passed, 2369 s
   PASS  lvs          7 of 7 items passed, 2612 s
   PASS  placement    4 of 4 items passed, 4095 s
   PASS  power        13 of 13 items passed, 4889 s
   PASS  grid         7 of 7 items passed, 5055 s
   PASS  drc          3 of 3 items passed, 5189 s
   PASS  electrical   13 of 13 items passed, 5506 s
   PASS  parasitics   3 of 3 items passed, 5508 s
   PASS  slack        36 of 36 items passed, 5511 s
   PASS  corners      11 of 11 items passed, 5514 s
   PASS  exceptions   3 of 3 items passed, 8152 s
   PASS  clocks       10 of 10 items passed, 8152 s
   OPEN  sdc          31 of 32 items passed, 8157 s
           fail output_delay/shift: phase0_code[0], phase0_code[1], phase0_code[2] and 45 more: [0.5236, 1.064] ns against the mean clock arrival at SS (min at most 0, max at least 0.54) [open: ...]
   PASS  constrained  19 of 19 items passed, 8160 s
   PASS  ir           2 of 2 items passed, 9177 s
   PASS  macros       15 of 15 items passed, 9295 s
   PASS  routing      5 of 5 items passed, 9635 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 323 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN elara_eom (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, record

Figures of the run (``report.json``): setup +32.7 ps at SS and hold +23.3 ps
at FF (func and shift alike for hold; shift setup +276.2 ps at SS); power
310.8 mW at TT over the dwell, 286.8 mW of it in the lanes, at the 20.89 mW
of the lane's own run, and the memories, whose figure is an estimate; static
IR drop 2.07% of VDD at the top's own 255 feed points (limit 2.5%); clock
latency 538.8 ps and clock skew 283.7 ps as the command counts them; 41,292
timed endpoints, 18 exceptions over 1,617 endpoints; DRC on 443 of the
die's 2,214 windows with no judged violation.

The only item that fails is the phase outputs' delay in shift mode, which
the pending list holds with its reason and the attempts made
(``runs/elara_eom-scan-clock.rst``). ``constrained`` passes with every
endpoint constrained, and ``faults`` passes with the acceptance, Gray skew
and flat timing faults, each read from the flow's final stage in the
command's copy of the project.

Own checks on the outputs of this run and of ``eom_lane-signoff-10``
(``make measure-eom_lane measure-elara_eom flat-timing``, the top's with
``-o build/signoff/elara_eom/report.json`` while the run was still going,
and ``measure-elara_eom`` again once it had ended, for the summed IR drop),
and the scan shift and four-state reset simulations of both final netlists
(``make SIM_STAGE=final check-scan check-reset``), all pass:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Result
     - Limit
   * - core_clk insertion, flat at SS
     - 587.8 ps (u_lane[4]'s reset tree register)
     - 650 ps
   * - core_clk skew across the block, SS
     - 62.5 ps
     - 120 ps
   * - rx_clk insertion, worst lane, SS
     - 253.9 ps (lane 0)
     - 380 ps
   * - Flat setup, func at SS
     - +15.0 ps (core_rst_n to lane 7's reset synchronizer)
     - 0
   * - Flat hold, func and shift at FF
     - +13.1 ps
     - 0
   * - Flat setup, shift at SS
     - +242.3 ps
     - 0
   * - Port delays against the interface table
     - 0 of 5,468 off
     - 0
   * - Static IR drop summed over the levels
     - VDD 2.392% (lane 0.325% and top 2.066%), VSS 2.172%
     - 3%
   * - SLVT share of the top's cells
     - 16.9% (11,856 of 70,007)
     - 35%
   * - Scan shift, 45 chains through the lanes
     - pass
     -
   * - Reset, control outputs known after reset
     - pass, 11 outputs in 2,817 samples
     -

``elara_eom-signoff-whole-4``
-----------------------------

::

    signoff run signoff/elara_eom.toml -j 12 --record --out build/signoff/elara_eom

on ``elara_eom-eco-6`` (commit 782144b: gated scan outputs, SLVT trunk and
tree, the lane of ``eom_lane-eco-5``), started at 01:41 UTC with the
configuration of that commit, which lists the acceptance and Gray-skew
faults. These checks had passed when this record was written, 115 minutes
in, with DRC still running::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  bench        25 of 25 items passed, 234 s
   PASS  coverage     9 of 9 items passed, 320 s
   PASS  rtl          6 of 6 items passed, 321 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  grid         7 of 7 items passed, 2352 s
   PASS  crossings    7 of 7 items passed, 4309 s
   PASS  power        13 of 13 items passed, 4661 s
   PASS  placement    4 of 4 items passed, 4667 s
   PASS  parasitics   3 of 3 items passed, 5124 s
   PASS  electrical   13 of 13 items passed, 5124 s
   PASS  slack        36 of 36 items passed, 5131 s
   PASS  macros       15 of 15 items passed, 5143 s
   PASS  corners      11 of 11 items passed, 5145 s
   PASS  lvs          7 of 7 items passed, 5477 s

``slack`` passes in both modes at SS, TT and FF on the sign-off's own
extraction, and ``electrical`` passes with every port buffered. ``ir``,
``drc``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``,
``levels``, ``goals``, ``faults`` and ``record`` had not reported. The
``sdc`` item of the phase outputs in shift mode is expected to stay open
(``signoff/pending``).


``elara_eom-signoff-whole-3``
-----------------------------

::

    signoff run signoff/elara_eom.toml -j 12 --record --out build/signoff/elara_eom

on the same layout as ``elara_eom-signoff-whole-2`` below, with the
configuration and pending list of commit 60779f3 (the endpoint rows
removed, a func-mode ``[[timing.port]]`` entry for the scan outputs, the
phase outputs' shift row). 91 minutes.

.. code-block:: text

   PASS  (27 checks, as in the run below; slack +20.1 ps setup, +21.3 ps hold)
   OPEN  constrained  18 of 19 items passed, 4557 s
           fail output_delay/func: 40 outputs have no set_output_delay: scan_out[0], scan_out[10], ... [open: ...]
   FAIL  sdc          30 of 32 items passed, 4557 s
           fail output_delay/func: scan_out[40], scan_out[41], scan_out[42] and 2 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
           fail output_delay/shift: phase0_code[0], phase0_code[1], phase0_code[2] and 45 more: [0.597, 1.137] ns against the mean clock arrival at SS (min at most 0, max at least 0.54) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL elara_eom (not signed off): 27 passed; failed: sdc; open: constrained; not applicable: frozen, antenna, rebuilt, faults, record

The endpoint rows are gone and ``constrained`` is open only on the lanes'
scan outputs. The new entry gives ``scan_out[40]`` to ``[44]`` a budget of
[0, 0] ns, which is what the constraints give them (a whole cycle), but the
command wants a max above 0: a func budget of zero is no budget. The
specification sets none for the scan ports, so the item is listed in the
pending list with that reason (added after this run, so no run has judged
it). With it, every failing item of this run stands on the pending list; the
run's own verdict stays FAIL, since the row came after it.

``elara_eom-signoff-whole-2``
-----------------------------

::

    signoff run signoff/elara_eom.toml -j 9 --record --out build/signoff/elara_eom

on the top's final layout of commit 47c22bc (flow: ``elara_eom-eco-5``,
setup +30.4 ps and hold +25.1 ps on the flow's extraction), built from an
empty build folder on the committed files, with the lane rebuilt the same way
(its own whole run on this machine: ``SIGNOFF PASS eom_lane``, 27 passed,
figures equal to its record). 88 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  bench        25 of 25 items passed, 159 s
   PASS  coverage     9 of 9 items passed, 210 s
   PASS  rtl          6 of 6 items passed, 264 s
   PASS  placement    4 of 4 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 546 s
   PASS  crossings    7 of 7 items passed, 649 s
   PASS  lvs          7 of 7 items passed, 1085 s
   PASS  grid         7 of 7 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1437 s
   PASS  power        13 of 13 items passed, 2381 s
   PASS  parasitics   3 of 3 items passed, 3109 s
   PASS  electrical   13 of 13 items passed, 3109 s
   PASS  slack        36 of 36 items passed, 3114 s
   PASS  corners      11 of 11 items passed, 3115 s
   PASS  ir           2 of 2 items passed, 3284 s
   PASS  macros       15 of 15 items passed, 3411 s
   PASS  drc          3 of 3 items passed, 3473 s
   PASS  clocks       13 of 13 items passed, 4967 s
   PASS  exceptions   3 of 3 items passed, 4968 s
   FAIL  sdc          30 of 32 items passed, 4969 s
           fail output_delay/func: scan_out[40], scan_out[41], scan_out[42] and 2 more: no [[timing.port]] gives output_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
           fail output_delay/shift: phase0_code[0], phase0_code[1], phase0_code[2] and 45 more: [0.597, 1.137] ns against the mean clock arrival at SS (min at most 0, max at least 0.54)
   FAIL  constrained  18 of 21 items passed, 4969 s
           fail pending/endpoints/func: nothing fails under the pending row elara_eom:constrained:endpoints/func: remove the row
           fail pending/endpoints/shift: nothing fails under the pending row elara_eom:constrained:endpoints/shift: remove the row
           fail output_delay/func: 40 outputs have no set_output_delay: scan_out[0], scan_out[10], ... [open: ...]
   PASS  routing      5 of 5 items passed, 5277 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL elara_eom (not signed off): 27 passed; failed: sdc, constrained; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run (``report.json``): setup +20.1 ps at SS and hold +21.3 ps
at FF, the same in func and shift mode; shift setup +334.2 ps at SS; power
163.9 mW at TT over the dwell of the workload run (140.0 mW of it in the
memories and lanes); static IR drop 1.69% of VDD at the top's own 255 feed
points (limit 2.5%); clock latency 644.6 ps and clock skew 372.7 ps as the
command counts them (the top's registers only); 41,297 timed endpoints, 18
exceptions over 1,617 endpoints.

What it shows
-------------

- Every layout, function and timing check passed: slack in both modes at
  all three corners, DRC, LVS, IR drop, power, crossings (no lane-boundary
  crossings now that func mode holds ``scan_clk`` idle), clocks, electrical
  and routing. The checks that ran out of time in the earlier run
  (``elara_eom-signoff-whole-1`` below) reported here.
- ``constrained``: the two pending rows on endpoints have nothing under them
  and are removed. The scan outputs' row stays open.
- ``sdc``, ``output_delay/func``: the top's own chains end at
  ``scan_out[40]`` to ``[44]``, which have an output delay of 0 from the
  mean arrival in func mode, but the configuration gave no func-mode budget
  for scan ports. A ``[[timing.port]]`` entry for them is added.
- ``sdc``, ``output_delay/shift``: the phase outputs count from the
  ``scan_clk`` port in shift mode, since the lanes take ``scan_clk`` well
  ahead of the top's registers. Against the mean arrival at the top's
  registers that is [0.597, 1.137] ns, where the shift entry asks for a min
  of at most 0. Counting them from the mean arrival left a hold miss of
  39 ps in an earlier run, whose padding comes out of the func setup of the
  same outputs (+52.6 ps at SS here). This stands open in the pending list;
  the way out is a scan_clk branch to the lanes that arrives with the top's
  registers, which is a layout change not made here.

The own measurements on the outputs of this run and of the lane's
(``make measure-eom_lane measure-elara_eom flat-timing``) are in the pending
list and the README: lane core_clk insertion 323.4 ps against 320 ps; the
top's core_clk insertion 686.8 ps against 650 ps (flat, skew 56.8 ps); IR
drop summed over the levels 0.414% (VDD) and 0.428% (VSS) against 3%; flat
timing misses only where its ``at_mean_arrival`` reference lands on a lane
register (setup on ``mon*`` -171.4 ps at SS, hold -2.1 ps func and -9.9 ps
shift at FF, each on a port path).

``elara_eom-signoff-whole-1``
-----------------------------

The earlier whole run with ``--record``, on the final layout of commit
6eb83b6 (constraints that defined ``scan_clk`` in func mode), passed lock,
size, structure, design, equivalence, bench, placement, coverage, RTL,
gate-level simulation, mutants, LVS, parasitics, slack (36 of 36), corners,
grid, power and DRC; crossings failed on 1,551 lane-boundary paths that the
lanes' ``scan_clk`` arcs made look like crossings, and ir could not run on
feed points from an older notch. After 98 minutes it was still in a
single-threaded audit of the func constraints, and the session ended before
clocks, sdc, constrained, exceptions, routing, levels and record reported.
