elara_eom clock trees, routing and sign-off
===========================================

These runs took the top from placement to a routed, filled layout and its
GDS, first on the placed lane's views and then on the lane's hand-off views,
written from its routed layout. Each stage runs with 4 threads::

    make gds-elara_eom THREADS=4

Clock trunk and trees
---------------------

The core clock trunk is an H-tree from the west port: four LVT BUFx16f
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

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Core clock, slow corner
     - Clock stage (estimate)
     - Routed (extracted)
     - After the ECO's balance
   * - Top registers and memories, mean
     - 634.4 ps
     - 629.9 ps
     - 735.5 ps
   * - Lanes' registers
     - 621.5 to 622.2 ps
     - 707.1 to 729.6 ps
     - 707.1 to 729.6 ps
   * - Insertion, latest register
     - 676.9 ps
     - 729.6 ps
     - 767.5 ps
   * - Skew across the block
     - 55.3 ps
     - 118.2 ps
     - 60.4 ps

The APB tree reaches its registers in 247 ps with 5 ps of skew.

Routing
-------

The first route, on the first floorplan, left 91 violations after 7.6 min:
67 at the west ports, where ports on M6 met the ends of the supply straps
and ports two tracks apart left the router no room, 9 spacing faults between
memories that stood 14 to 20 nm apart with obstructions to their edges, and
21 shorts at the pins of two memories. The floorplan now puts the APB and
scan ports on M4 alone, five tracks apart, and keeps back-to-back memories
two sites apart. The next route closed with no violation.

On the lane's hand-off views the global route ended without overflow, and
detailed routing took 26 min to reach no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage (func, slow corner)
     - WNS
     - TNS
     - Hold (fast)
     - Cell area
   * - Clock trees, repaired (estimate)
     - +2.1 ps
     - 0
     - +11.3 ps
     - 121,883 um2
   * - Global route, before repair
     - -75.2 ps
     - -1,208.8 ps
     - +5.8 ps
     - 121,883 um2
   * - Global route, repaired
     - -6.6 ps
     - -35.2 ps
     - +13.6 ps
     - 123,876 um2
   * - Routed, extracted
     - -41.1 ps
     - -96.3 ps
     - -31.4 ps
     - 123,876 um2

The miss on the routed layout was the clock balance. The worst setup path
ran from ``u_lane[4]`` to ``u_regs.response_data[8]``, 500 um, launched by
lanes clocked late, and the worst hold from ``u_dwell.ctl_phase_load[4]``
into ``u_lane[4]``.
