elara_eom raw core reset
========================

The raw ``core_rst_n`` enters the first synchronizer stage of every lane and
of the top's own core reset, under the specification's 600 ps bound. After
the first placement it reached ``u_lane[7]`` 39.3 ps late: the placer had
buffered it with 15 BUFx6f cells about 50 um apart on the lower metals, each
hop taking about 34 ps.

Cause
-----

The hops were short and the buffers small, so the cells' own delay, not the
wire, set the arrival. Holding the placer's own tree to M6 and M7 only moved
the estimate: at placement it read +44.0 ps, and at global route, where the
routes' real layers count, -46.2 ps.

Fix
---

Placement now replaces the placer's buffers on ``core_rst_n`` by one LVT
BUFx16f repeater above each lane's reset pin, one lane pitch (102 um) apart,
fed from the west port. Each load goes to the repeater at or west of it, so
the top's own synchronizer hangs on the repeater of lane 1. The chain's nets
carry a wide rule, are held to M6 and M7, and are kept out of repair.

The trials below were made on the first placement, with the placed lane's
views, and read at global route.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reset route
     - Arrival at lane 7
     - Slack
   * - Placer's buffers, lower metals (placement estimate)
     - 517.7 ps
     - -39.3 ps
   * - Placer's buffers held to M6 and M7
     - 502.2 ps
     - -46.2 ps
   * - Repeater chain, BUFx12f, no wide rule
     - 468.3 ps
     - -8.9 ps
   * - Repeater chain, BUFx16f, wide rule
     - 416.5 ps
     - +43.3 ps

With the lane's hand-off views, whose setup at ``core_rst_n`` counts the
lane's own clock tree, the final layout reads at sign-off (func, SS)::

    0.4831   data arrival time
    0.1649   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Final layout
     - Arrival at lane 7
     - Slack
   * - Layout tool, extracted
     - 478.9 ps
     - +169.1 ps
   * - Sign-off
     - 483.1 ps
     - +164.9 ps

Not checked
-----------

The router draws the wide rule at the least width on M6 and M7, whose width
tables have no double width (DRT-9973), so the routed chain is single-width
metal, and the figures for the final layout are for that metal. The
bound counts from the port, with no allowance for the chip's wiring to it.
