First runs of the flow checks
=============================

The equivalence, flow-report and floorplan checks and their bad-input twins
were first run on a copy of the working tree (RTL, constraints, flow,
scripts and tool layer), built by make from synthesis through placement in
``build/checks/snapshot``. The RTL was changing while the checks were
written, and the copy kept the netlists, the stages and the RTL in step.

In that copy the lane's constraints named the read pointer synchronizer as
``u_read_pointer_sync.u_sync.stage[0]*/D``, which the RTL no longer had.
Synthesis dropped the set_max_delay and the hold false path of that pointer
(lines 106 and 107) and ended with exit 2, no verdict. The copy took
``u_read_pointer_sync.stage[0]*/D``, which matches the RTL. The working
tree's constraints have since been changed to the same name. The tools' own
lines of these runs are kept in ``tools/excerpts/flow_checks.txt``.

Equivalence
-----------

The first job used the settings that the tool notes give and passed at both
levels. The gate swap was then tried at each level. On the lane, the first
XOR2 of the netlist turned into an XNOR2 and an inverter turned into a buffer
at ``sts_window_flags[0]`` both failed, but only after 268 s and 262 s,
because the guided search spent its share of the budget before the
counterexample was found. The same swap on the top, an inverter turned into
a buffer at ``apb_pready``, failed in 95 to 126 s, so ``check-equiv-bad``
uses the top. The checker found the difference at ``apb_pready`` and ended
with exit 1.

.. code-block:: text

   swap_gate: _42309_ INVx1_ASAP7_75t_R -> BUFx2_ASAP7_75t_R, driving apb_pready
   equivalence: exit 1 after 126 s

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 16 10 10

   * - Netlist
     - Instances (taps dropped)
     - Compared
     - Verdict
     - Time
     - Memory
   * - lane, placed
     - 41,360 (1,501)
     - 97 points, 91 outputs
     - equivalent
     - 18 s
     - 1.07 GB
   * - top, placed
     - 61,616 (14,326)
     - 3,710 points, 83 outputs and 3,627 pins of 25 boxes
     - equivalent
     - 29 s
     - 1.11 GB
   * - top, one gate swapped
     - 61,616 (14,326)
     - 3,710 points
     - not equivalent (exit 1)
     - 95 to 126 s
     - 1.24 GB

``make check-equiv`` took 41 to 55 s for both levels, with the reference and
the copies. The lane's synthesis gave 37,567 cells and the top's 38,575.
The checker's diagnosis of the swap named a register in the lane 7 far
stage as the suspect, not the swapped inverter. The compared port was right.

Flow reports
------------

On the copy, ``make check-flow`` failed with 7 failures. The script was
also run on the repository's own build folder as it stood. It first gave 10
failures and later, after both levels had been placed again, the same 7 as
the copy.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Level
     - Failure
     - Copy
     - Repository, first read
   * - eom_lane
     - no grid check of VDD and VSS in the lane flow
     - fail
     - fail
   * - eom_lane
     - placement log without figures, read while the lane was being placed
     - no
     - fail
   * - eom_lane
     - placed hold WNS, no ``eom_lane.place.hold`` row
     - -6.4 ps
     - -6.4 ps
   * - elara_eom
     - 6 exceptions dropped in the floorplan log, because the top floorplan
       reads the constraints before it swaps in the scan flip-flops
     - fail
     - fail
   * - elara_eom
     - 40 ``scan_out`` ports without an output delay, so 40 unconstrained
       endpoints
     - fail
     - fail
   * - elara_eom
     - placed setup WNS, no ``elara_eom.place.setup`` row
     - met (28.2 ps)
     - -329.6 ps
   * - elara_eom
     - placed hold WNS, no ``elara_eom.place.hold`` row
     - -4.9 ps
     - -5.6 ps
   * - elara_eom
     - placement log older than the placed DEF
     - no
     - fail

``make check-flow-bad`` opens the placed lane, adds a false path to a pin
that does not exist, deletes rx_clk, sets core_clk to 300 ps, places two
memories outside the die and over each other, and leaves a buffer off the
grid. The check gave 16 failures, one or more of every kind. The failure
for the missing pin quotes the layout tool's warning, and the others read:

.. code-block:: text

   check_flow: FAIL flow_bad unconstrained endpoints: 2198, such as phase_code[0], phase_code[1], phase_code[2]
   check_flow: FAIL flow_bad illegal macro: bad_memory_outside and bad_memory_overlap overlap by 14.720 x 84.000 um
   check_flow: FAIL flow_bad unconnected supply: 113 grid violations on VDD
   check_flow: FAIL flow_bad setup slack: WNS -522.7 ps, TNS -1490808.6 ps at u_buffer_read.slot[21]$_DFFE_PP_ ...

Floorplan and scan targets
--------------------------

``make check-floorplan`` passed every target at both levels but the scan
chains, which are not stitched yet (lane 13 of 14 checks, top 21 of 22).
The script gave the same on the repository's latest placed DEFs. The 40
lane chains of the top pass from ``scan_in`` through their lane to
``scan_out``. The top's figures on the copy:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figure
   * - die outline
     - 6 corners, notch 324.864 x 130.680 um, 40.0% of the width and 50.0% of
       the height
   * - utilization
     - 15.88% of 46,810 um2 of rows. The L core is 165,194 um2 (its bounding
       box 207,647 um2), of which 113,702 um2 are macros.
   * - lane channels, PLL channel
     - 8.046 um, 8.640 um
   * - keep-outs
     - no cell within 1.08 um of a macro, none outside the outline

The first keep-out run found 2,708 end caps inside the halos. Each one only
touched the halo's edge, at exactly 1.08 um, so the check now allows a cell
that touches the edge.

``make check-floorplan-bad`` writes the top's DEF with seven faults: an APB
pin on the east edge, a lane 2 monitor pin under lane 5, a scan pin on M8,
bank 0 of lane 3 turned to N, lane 3 moved 3 um west, a buffer in the PLL
notch and one in the result table's keep-out. Eight checks failed, among
them:

.. code-block:: text

   check pin_sides: FAIL 719 pins, 1 misplaced: apb_psel on east, wanted west
   check layers_used: FAIL pins and wires on M1, M2, M3, M4, M5, M6, M7, M8, top layer M7
   check lane_channels: FAIL 7 channels of 5.046, 8.046, 11.046 um (at most 10.0 um)
   check inside_outline: FAIL 1 instances outside the 6-corner die, such as _72029_

Not run
-------

The six targets were not run on the repository's build folder, where the
flow was being run at the same time. The flow-report and floorplan scripts
were run there directly, on the reports and DEFs as they stood. Routing,
unrouted nets and router DRC are not checked, since the flow stops at
placement.
