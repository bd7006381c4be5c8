eom_lane routing
================

The lane is routed on M2 to M5, since the top's M6 straps cross it, with
the global router's capacity cut by a quarter on every layer. The placement
bands had raised the placer's routing estimate in the worst 1% of the core
from 1.05 to 1.67 of its target, so each global route was judged before
any detailed routing.

Global route
------------

In the kept run (``eom_lane-route-3``) the router started with 1,232
tracks over capacity on 940 gcell edges and ended with none after four
extra rounds. No layer is over half full::

    M2              229769         57627           25.08%
    M3              385875        150042           38.88%
    M4              287759        133693           46.46%
    M5              274317        103864           37.86%
    [INFO GRT-9011] Tightest area (31.9, 109.4) (34.2, 111.7) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies at the lower edge of the north band, beside the
core clock's mux and gate, where the scanner's and core ports' cones meet
the counter array. The earlier runs ended with 1 and 5 tracks over on as
many edges, each with free tracks beside it, in the same place. The bands
were left as they are, since the detailed router cleared every run: 228
violations in its first pass of ``eom_lane-route-2`` and none from the
fourth on.

Repair on the global routes resized about 6,500 cells and added 105 to 180
buffers for setup, and about 500 hold buffers for the ends that missed
hold or met it narrowly.

ECO round
---------

The ECO stage repairs the routed lane on its extracted wires in both modes
and corners, routes the changed nets again and fills the rows. On the
stitched lane it found no setup miss and added 530 hold buffers for the
ends that met hold by less than the 10 ps margin. The router ended clean.

Results
-------

Slacks are the flow's own, on wires extracted with the platform's rules,
the worst over func and shift mode, setup at SS and hold at FF. Cell area
counts taps and leaves out fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Router violations
     - Cell area (um2)
   * - eom_lane-route-1, chains not stitched
     - 19.2
     - 17.5
     - 1
     - 0
     - 6,470.0
   * - eom_lane-route-2, stitched
     - 32.1
     - 6.2
     - 5
     - 0
     - 6,460.6
   * - eom_lane-eco-1
     - 31.4
     - 15.7
     -
     - 0
     - 6,499.5
   * - eom_lane-route-3, scan outputs constrained in func mode
     - 30.9
     - 14.0
     - 0
     - 0
     - 6,480.1
   * - eom_lane-eco-2
     - 30.9
     - 14.5
     -
     - 0
     - 6,519.0

The sign-off's own extraction gave 34.4 ps of setup and 12.5 ps of hold on
``eom_lane-eco-2``.

.. image:: ../doc/images/eom_lane_routed.png
   :alt: Routed lane: signal wires over the whole core, the rx band at the
         south edge and the scanner band at the north edge.

Not checked
-----------

Crosstalk is timed by neither the flow nor the sign-off. The routing of
the bands was not compared with a placement without bands.
