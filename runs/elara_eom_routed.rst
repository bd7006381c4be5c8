elara_eom clock trees, routing and sign-off
===========================================

These runs took the top from placement to a routed, filled layout and its
GDS, first on the placed lane's views and then on the lane's hand-off views,
written from its routed layout. Each stage runs with 4 threads::

    make gds-elara_eom THREADS=4

Clock trunk and trees
---------------------

The clock stage first stitches the top's own chains by location (2,180
flip-flops in each of chains 40 to 43 on the core tree, 94 in chain 44 on
the APB tree), so that hold is repaired on them with the rest. The core
clock trunk is an H-tree from the west port: four LVT BUFx16f
repeaters along the channel above the lanes to the middle of the lane row,
then two halves and four pairs, each lane's pin at the same depth. The scan
mux of the top's own tree was first left where the placer put it, 125 um
from the port, and fed from the port's repeater. Its tree then had to reach
lane 7's far registers 690 um away, and the top's registers averaged
457 ps. The mux now stands at the middle of the lane row and takes its clock
from the end of the run, and the tree builder builds the register trees of
the core and APB roots alone. The memories are taken off the core root
before the tree and each is then driven by a copy of the leaf buffer of its
nearest register; hung directly on leaves up to 89 um away, banks 4 to 7
were clocked up to 135 ps after the registers and gave the worst hold
(-10.1 ps into bank 4). ``scan_clk`` reaches the lanes by one repeater above
each lane's pin.

Delay cells balance the top's registers and memories against the lanes'
registers, whose arrival is the lane pin's plus the tree delay of the lane's
view (308 to 354 ps at the slow corner, by input slew). The clock stage
balances on placement estimates. After routing, the extracted trunk was
about 90 ps slower than its estimate, since the router draws the trunk's
wide rule at the least width (M6 and M7 have no double width in their width
tables, DRT-9973), so the ECO stage balances once more on extracted wires.
The figures are those of the last chain, on the lane's hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Core clock, slow corner
     - Clock stage (estimate)
     - Routed (extracted)
     - Final, after the ECO's balance
   * - Top registers and memories, mean
     - 643.7 ps
     - 634.3 ps
     - 711.5 ps
   * - Lanes' registers
     - 630.9 to 631.6 ps
     - 716.9 to 725.9 ps
     - 716.9 to 725.9 ps
   * - Insertion, latest register
     - 697.4 ps
     - 725.9 ps
     - 773.3 ps
   * - Skew across the block
     - 66.5 ps
     - 111.3 ps
     - 81.5 ps

The APB tree reaches its registers in 245 ps with 8 ps of skew.

Routing
-------

The first route, on the first floorplan, left 91 violations after 7.6 min:
67 at the west ports, where ports on M6 met the ends of the supply straps
and ports two tracks apart left the router no room, 9 spacing faults between
memories that stood 14 to 20 nm apart with obstructions to their edges, and
21 shorts at the pins of two memories. The floorplan now puts the APB and
scan ports on M4 alone, five tracks apart, and keeps back-to-back memories
two sites apart. Every later route closed with no violation. The global
routes ended without overflow, and detailed routing took 8.9 to 26 min.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage (func), last chain
     - WNS (SS)
     - TNS (SS)
     - Hold (FF)
     - Area, cells and macros
   * - Clock trees, repaired (estimate)
     - +0.2 ps
     - 0
     - +16.3 ps
     - 121,997 um2
   * - Global route, before repair
     - -59.3 ps
     - -1,016.7 ps
     - +4.2 ps
     - 121,997 um2
   * - Global route, repaired
     - -48.3 ps
     - -810.5 ps
     - +17.4 ps
     - 124,380 um2
   * - Routed, extracted
     - -38.4 ps
     - -2,179.0 ps
     - -11.4 ps
     - 124,380 um2
   * - Final, after the ECO (extracted)
     - +23.2 ps
     - 0
     - +25.0 ps
     - 124,462 um2

Shift mode meets setup and hold with more than 12 ps at every stage. The
misses on the routed layout came from the clock balance: the worst setup
paths ran from the lanes, clocked late, to the top (``u_lane[4]`` to
``u_regs.response_data[8]``, 500 um), and the worst hold from the top into
the lanes (``u_dwell.ctl_phase_load[4]`` into ``u_lane[4]``).

ECO
---

The ECO stage balances the trees on the extracted wires (3 delay cells
ahead of the scan mux in the last chain), buffers the west inputs that
still reach logic bare (``apb_clk``, ``apb_presetn`` and ``scan_in[2]`` to
``scan_in[4]``), routes them, and repairs setup, hold and limits on
extracted wires round by round. Its margins, 30 ps for setup and 25 ps for
hold, come from the first sign-off run, which read the layout tool's
-41.3 ps as -68.7 ps and its +10.0 ps of hold as -6.1 ps::

    fail setup/func/SS: -0.06871 ns (at least 0), u_lane[4]/sts_rx_reset to u_regs.response_data[8]$_DFFE_PP_/D
    fail hold/func/FF: -0.006117 ns (at least 0), far_wide[10]$_DFF_P_/QN to u_lane[5]/ctl_timeout[10]

Fill goes in last, plain fillers of each threshold, and the router's check
finds no violation after it. The raw reset reaches lane 7 in 478.9 ps, with
169.1 ps to spare.

Sign-off
--------

The one whole run judged the layout of the first ECO (``elara_eom-eco-1``),
before the lane's views were handed off again and the top followed them::

    signoff run signoff/elara_eom.toml -j 6 --out build/top_flow/signoff

It took 191 min, and drc ran for about 170 of them, on 443 of the die's
2,214 windows. drc, routing, lvs, grid, placement, equivalence and the RTL and bench checks
passed there. The final layout was then judged by the checks that the ECO
could change (``--only`` structure, crossings, equiv, placement, macros,
grid, lvs, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, power, ir and levels, ``--out build/top_flow/signoff_final``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Whole run, layout of elara_eom-eco-1
     - Final layout
   * - slack
     - fail: setup -68.7 ps, hold -6.1 ps
     - pass: setup +9.4 ps (SS), hold +15.0 ps (FF), shift hold +23.7 ps
   * - structure
     - fail: 5 APB input bits unread
     - pass, with the bits listed and their reason
   * - crossings
     - fail: 99 crossings unlisted
     - pass, with five entries
   * - electrical
     - fail: 531 bare ports
     - fail: 528 bare ports, the south ports to the lanes
   * - power, ir
     - fail: the workload runs apb_clk at 0.3 ns
     - the same
   * - constrained
     - fail: scan_out[0] to [44] without an output delay in func mode, 40
       scan outputs unconstrained in both modes
     - the same
   * - clocks, sdc, exceptions
     - pass
     - pass
   * - drc, routing
     - pass
     - not run
   * - levels
     - fail: no run of the lane's own had judged its GDS
     - fail: the lane's own run says FAIL
   * - record
     - fail: no row for elara_eom in runs/signoff.csv
     - not run

The verdicts were SIGNOFF FAIL on both. The final's own figures::

    figures: ... setup_slack_ns=0.009376 hold_slack_ns=0.015026 timed_endpoints=40788

The raw reset reaches lane 7 in 483.1 ps at sign-off, 164.9 ps inside its
bound. Each open item stands in the pending list with its figure.

Not checked
-----------

The core clock's insertion misses 650 ps by 123 ps. drc and routing have
not judged the final layout, which the last chain routed afresh on the
lane's newer views. The whole run read the lane's earlier views with the
lane's newer GDS. The memories have no layout in the kit, so the GDS holds
them as empty cells, and the layout check and LVS take them by their LEF
pins. Power and drop were not computed on the routed top.
