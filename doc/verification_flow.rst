Flow checks
===========

Both levels of elara-EOM, the lane partition ``eom_lane`` and the top
``elara_eom``, are built by the same flow: synthesis, floorplan with scan
flip-flops and power grid, then placement. After placement, CI holds each
level to three checks. Each check has a twin that runs it on a known bad
input and must fail, so that CI can show the check still catches a fault.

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

Each target depends on the placed stage of the levels that it checks, so make
brings the flow up to date first. You can run a check alone, for example
``make check-flow``. Every check prints its progress and, for each failure,
what failed, where and the figure. A check that cannot read an input fails.
Output goes to ``build/checks/``.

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

A row of ``signoff/pending`` reads ``KEY  reason``. Keys that contain a colon
belong to the sign-off command and are skipped. The check reads these keys:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Waives
   * - ``eom_lane.place.setup``
     - negative setup slack of the placed lane
   * - ``eom_lane.place.hold``
     - negative hold slack of the placed lane
   * - ``elara_eom.place.setup``
     - negative setup slack of the placed top
   * - ``elara_eom.place.hold``
     - negative hold slack of the placed top

Only slack can be waived. A listed key whose slack is met is reported as no
longer needed.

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

What the checks leave out
-------------------------

- Equivalence in scan shift, of the glitch rule and of the power-up state.
- Routing: unrouted nets and router DRC violations are not checked until the
  flow routes.
- Inside a lane at the top: the top's checks see the lane as a macro.
- The soft blockages in the lane channels are not keep-outs and are not
  checked.
- A bad-input target also fails if its check crashes. Read its output to see
  that each fault was reported.
