Flow checks
===========

Both levels of elara-EOM, the lane partition ``eom_lane`` and the top
``elara_eom``, are built by the same flow: synthesis, floorplan with scan
flip-flops and power grid, then placement. After placement, CI holds each
level to three checks, and the layout check runs again on each final layout.
Each check has a twin that runs it on a known bad input and must fail, so
that CI can show the check still catches a fault.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Checks
     - Bad input (target must fail)
   * - ``check-equiv``
     - the placed netlist of each level against its RTL
     - ``check-equiv-bad``: the top's netlist with one gate swapped
   * - ``check-flow``
     - the placed reports and stage logs of each level
     - ``check-flow-bad``: the placed lane with constraint, placement and
       supply faults added
   * - ``check-floorplan``
     - the placed DEF and the flow's settings against the floorplan and
       scan targets
     - ``check-floorplan-bad``: the top's placed DEF with seven faults
   * - ``check-layout-final``
     - the final DEF of each level against the same targets, scan chains
       included
     - ``check-layout-final-bad``: the lane's final DEF with three broken
       chains

Each placed target depends on the placed stage of the levels that it checks,
so make brings the flow up to date first. ``check-layout-final`` and its
per-level targets ``layout-final-eom_lane`` and ``layout-final-elara_eom``
read the final DEF as it stands and make nothing, and so do
``flow-eom_lane`` and ``flow-elara_eom``, which run the flow-report check on
one level. You can run a check alone, for example ``make check-flow``. Every
check prints its progress and, for each failure, what failed, where and the
figure. A check that cannot read an input fails. Output goes to
``build/checks/``.

Pending rows
------------

A row of ``signoff/pending`` reads ``KEY  reason``. Keys that contain a colon
belong to the sign-off command. The others belong to the own checks:
``LEVEL.place.NAME`` to the flow-report check, ``LEVEL.layout.NAME`` to the
layout check and ``LEVEL.measure.NAME`` to the measurements. An item that
fails under its row stays open and is printed as pending.

A row is needed only while its item fails. When a check judges an item and
finds it passing while its row is still listed, the check fails and names the
row as no longer needed, as the sign-off command fails a row under which
nothing fails. Remove the row in the same change that makes the item pass. A
check leaves alone the rows of items that it does not judge in that run, such
as the flat timing rows in a layout measurement, or the lane's rows in a run
on the top alone. An item that can't be measured fails whatever the list
says.

The bad-input targets of the flow-report check, the placed layout check and
the measurements also run their check under a list with a row for an item
that the input meets, and require that stale row to fail:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Target
     - Check
     - Stale row
   * - ``check-flow-bad``
     - flow reports of the placed lane
     - ``eom_lane.place.unconstrained``
   * - ``check-floorplan-bad``
     - layout check of the top's bad DEF
     - ``elara_eom.layout.slvt_share``
   * - ``measure-bad``
     - layout, clock, flat timing and IR measurements on their bad inputs
     - ``elara_eom.measure.slvt_share``, ``eom_lane.measure.read_gray_skew``,
       ``elara_eom.measure.boundary_hold``, ``elara_eom.measure.ir_drop_VSS``

Such a target passes, which CI reports as a bad input passed, unless every
planted fault and every stale row was caught.

Equivalence
-----------

``make check-equiv`` proves the last netlist of each level's flow, which is
the placed netlist until the clock tree and routing stages exist, equal to
the RTL. Both levels are checked even if the first fails. For each level, the
target:

1. writes a flat reference of the RTL with the synthesis tool, without the
   scan outputs,
2. copies the placed netlist without the scan outputs,
3. copies the stages that synthesis kept for this purpose, which guide the
   search but are not trusted,
4. writes the job from the template in ``tools/`` and runs the equivalence
   checker with 4 threads and a budget of 600 s.

Only a proof passes. A difference fails, and so does a run that ends without
an answer (the budget spent, a refused input).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Reason
   * - ``scan_en`` held at 0
     - the scan flip-flops are added after synthesis, so only the functional
       mode is compared. ``scan_mode`` stays free.
   * - ``scan_out`` left out on both sides
     - the RTL ties the scan outputs low until the chains are stitched
   * - clocks: ``core_clk``, ``rx_clk`` (``rx_clk0`` to ``rx_clk7`` at the
       top), ``apb_clk`` at the top, ``scan_clk``
     - every clock port of the level
   * - glitch rule off
     - needed with several clocks, so glitches on clocks and resets and the
       clock crossings are not judged here
   * - registers free, power-up of the RTL chosen to fit
     - synthesis and placement may merge or copy registers. Reset behaviour
       is left to simulation.
   * - lanes and memories as boxes at the top
     - the 8 lanes and 17 memories are compared at their pins (25 boxes).
       Each lane is proved at its own level.

The checker drops the tap and end-cap cells of the placed netlist, which have
no function, and says how many it dropped.

Flow reports
------------

``make check-flow`` runs ``scripts/check_flow.py`` on the build folder of each
level. The layout tool's messages that it looks for are listed in
``tools/flow_messages.toml``, so that another tool needs only that file
changed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Failure
     - Found in
   * - missing report
     - a stage log, ``placed.def``, ``reports/placed_check_setup.txt`` or
       ``reports/placed_figures.txt`` that is absent or unreadable
   * - unfinished stage, stale log
     - a placement log without the stage's figures, or a log older than its
       stage's DEF
   * - unconstrained endpoint and other constraint gaps
     - every kind of gap that check_setup lists: unconstrained endpoints,
       unclocked registers, ports without a delay, loops
   * - constraint that matches nothing
     - SDC warnings of the floorplan and placement logs: an object not
       found, a command that does nothing, an exception dropped
   * - illegal macro or placement
     - check_placement errors in the logs, and every hard macro of
       ``placed.def`` unplaced, outside the die outline (an L at the top) or
       overlapping another
   * - unconnected supply
     - a global connection that matches no pin, grid shapes or cells cut off,
       a grid report with violations, and any supply net (VDD, VSS) that no
       grid check shows whole
   * - negative slack
     - setup or hold WNS below 0 in ``reports/placed_figures.txt`` whose key
       is not in ``signoff/pending``. The failure names the worst path.

The check reads these keys of ``signoff/pending``, for each level
(``eom_lane`` or ``elara_eom``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Waives
   * - ``LEVEL.place.setup``
     - negative setup slack of the placed level
   * - ``LEVEL.place.hold``
     - negative hold slack of the placed level
   * - ``LEVEL.place.unconstrained``
     - unconstrained endpoints and ports without a delay in check_setup
   * - ``LEVEL.place.unclocked``
     - register and latch clock pins without a clock in check_setup

A slack row is judged whenever the figures report is read, and a gap row
whenever the check_setup report is read whole. A listed key whose slack is
met, or whose kind of gap check_setup does not list, fails as a stale row.

Floorplan and scan targets
--------------------------

``make check-floorplan`` runs ``scripts/check_layout.py`` on the placed DEF of
each level, with the settings of the level's flow scripts. The top is held to
these targets:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Target
   * - die outline
     - six corners, the notch at the north-east corner, 40% of the width and
       half the height (within 1%)
   * - utilization
     - standard cells and taps at most 62% of the rows. The rows leave out
       the notch and the macros with their keep-outs, so the figure rests on
       the real core of the L and not its bounding box.
   * - pin sides
     - ``core_clk``, ``core_rst_n``, ``apb_*``, ``irq`` and ``scan_*`` on the
       west edge, and ``rx_clk*``, ``rx_rst_n*``, ``mon*`` and ``phase*`` on
       the south edge, each within the span of its own lane
   * - macro orientation
     - lanes and the result table R0 (``N`` in DEF), bank 0 of each lane
       mirrored (``FN``) and bank 1 R0
   * - keep-outs
     - no standard cell within 1.08 um of a macro, and no instance outside
       the die outline, so none in the PLL corner
   * - channels
     - between lanes and under the PLL, more than 0 and at most 10 um
   * - routing layers
     - signal layers up to M7 in the flow settings, and no pin or wire above
       M7
   * - scan
     - every flip-flop a scan flip-flop with SI and SE connected, the 40 lane
       chains joined through their lanes, and 5 stitched chains of the top's
       own flip-flops

The lane is held to its own targets: a core taller than wide, 62%
utilization, its pin sides, M5 and five chains.

The clock stage stitches the chains after placement, so a placed DEF holds SI
on each flip-flop's own QN. The check is told the stage with ``--stage``.
On the placed DEF it prints the scan chain check as not judged, with the
number of flip-flops that hold SI on their own QN, and judges the chains on
the final DEF, which is the default.

The chain walk starts at each ``scan_in`` port and follows SI and QN,
buffers, inverters, lockup latches and, at the top, the lanes' scan pins.
Timing repair puts buffers and inverter pairs into the links, so the walk
counts the inverters of each link and fails a link with an odd number, which
would turn the data that the chain report gives. A chain of the level's own
flip-flops must end in its output gate and then reach its ``scan_out`` port
through buffers or inverter pairs. The gate is an AND2 with one input from the chain's
last flip-flop and the other from ``scan_mode``, through buffers or inverter
pairs, so that the scan output is held at 0 outside scan mode. A chain that
reaches its port without the gate, meets another cell, or goes on after the
gate, fails. The failure names the first broken chain and where it stops.

``make check-layout-final-bad`` breaks chain 2 of the lane's final DEF in
three copies and needs each to fail the chain check:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Copy
     - Fault
   * - swap
     - the SI pins of two flip-flops a third of the chain apart swapped, so
       part of the chain is skipped
   * - invert
     - the first buffer in a link from a third of the chain on made an
       inverter
   * - ungate
     - the output gate's other input moved from ``scan_mode`` to ``scan_en``

Planted faults
--------------

The sign-off command's ``faults`` check plants the faults below in a copy of
the project and its build. Each names an own test that must pass on a clean
copy, fail on the fault and print the line given. Each build step is a script
in ``tests/faults/`` that damages built files in place, with paths relative
to the project's root.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Fault
     - Damage
     - Test
     - Needs, time
   * - ``scan_links_swapped``
     - SI of two flip-flops of lane chain 2 swapped in the lane's final
       netlist
     - ``make SIM_STAGE=final scan-eom_lane``
     - the lane's final netlist and chain report, a few seconds
   * - ``reset_dropped``
     - the register behind ``sts_busy`` fed its own output in place of its
       reset path
     - ``make SIM_STAGE=final reset-eom_lane``
     - the lane's final netlist, a few seconds
   * - ``chain_ungated``
     - the output gate of lane chain 2 held by ``scan_en`` in the final DEF
     - ``make layout-final-eom_lane``
     - the lane's final DEF and chain report, about 20 s
   * - ``unclocked_register``
     - one register clock pin added to the placed lane's check_setup report
     - ``make flow-eom_lane``
     - the lane's placed reports, logs and DEF, under a second
   * - ``gray_bit_long``
     - the net into one write pointer synchronizer bit made 200 times as long
       in the lane's final parasitics at SS
     - ``make measure-eom_lane`` on the final stage (``MEASURE_FROM=final``)
     - the lane's final database, DEF and netlist, its extraction and two
       lane sessions, about 30 s
   * - ``lane_clock_late``
     - the clock net of one receive register behind the lane's ``mon``
       pins made 15 times as long in the lane's final parasitics at FF
     - ``make flat-timing`` on the final stage, func mode at FF alone
     - both levels' final databases and netlists, their extraction and one
       flat session, about 2 minutes

The lane's four faults stand in the lane's configuration, and the
acceptance and measurement faults in the top's. The command's copy of the
project holds no sign-off outputs, so the measurement faults read the
flow's final stage. Their tests keep make from rebuilding the final
databases or any stage stamp (``-o``), so that the flow never reruns in the
copy. In ``elara_eom-signoff-whole-5`` the top's three faults passed: the
acceptance run printed ``32 hits lost``, the Gray skew measurement
``FAIL eom_lane.measure.write_gray_skew`` and flat timing
``FAIL elara_eom.measure.boundary_hold`` (lane 0's ``mon0_prior[1]``
missing hold by 58.4 ps), each with exit 2, and each passed on the clean
copy.

What the checks leave out
-------------------------

- Equivalence in scan shift, of the glitch rule and of the power-up state.
- Routing: unrouted nets and router DRC violations are not checked until the
  flow routes.
- Inside a lane at the top: the top's checks see the lane as a macro.
- The soft blockages in the lane channels are not keep-outs and are not
  checked.
- The flow-report, layout and measurement bad-input targets look for the
  line of each planted fault and stale row, so a crash is not taken for a
  catch. The scan and reset bad inputs pass only where the testbench itself
  reports the failure.
- ``check-layout-final`` and ``check-layout-final-bad`` are not among the
  CI steps yet. Run them after the lane's ECO.
