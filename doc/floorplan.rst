Floorplan and power grid
========================

``elara_eom`` is an L-shaped block around the octal's common PLL, which
holds the north-east corner of the outline: 40% of its width and half its
height. The eight lane partitions stand in one row along the south edge, in
lane order from west to east, each facing the DSP whose monitor port it
takes. Lanes 5 to 7 sit under the PLL. The seventeen memories stand in one
row along the north edge of the north-west arm, and the top's own logic fills
the arm below them and the channels between the partitions.

.. image:: images/elara_eom_placed.png
   :alt: Placed top level: the lane row along the south edge, the memory row
         along the north edge of the arm, and the PLL notch at the north-east.

The sizes below are derived from the lane abstract by the floorplan script
(``flow/elara_eom/floorplan.tcl``), which finds the lanes and memories by
their masters and instance names and prints every figure that it derives.
If the lane's size changes, you only rerun the floorplan.

Lane partition
--------------

The lane is hardened once and placed eight times. It is taller than wide, so
that eight of them make a short die.

The placement script fences the rx side, the whole elastic buffer and both
pointer synchronizers into a band along the south edge, and the scanner and
core-side boundary registers into a band along the north edge. Each band
spans the core and is as deep as its registers and their first two levels of
gates take at 65% density, and the counter array fills the core between them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Core
     - 430 rows of 0.27 um by 1,699 sites of 0.054 um: 91.746 x 116.10 um
   * - Outline
     - 93.906 x 118.26 um, with a 1.08 um margin all round
   * - Cells at the 62% utilization target
     - about 6,600 um2 of the 10,652 um2 core
   * - Pins
     - ``ctl_*``, ``sts_*``, ``spill_*``, ``core_clk``, ``core_rst_n`` and
       ``scan_*`` on the north edge, ``rx_clk``, ``rx_rst_n``, ``mon_*`` and
       ``phase_*`` on the south edge, all on M5
   * - Routing
     - M2 to M5
   * - Grid
     - rails on M1 and M2, straps of 0.12 um on M5 at a 5.4 um pitch a net,
       which are the lane's supply pins

Die
---

The die is sized from the lane row and the PLL's share of the outline. You
get it from these steps:

1. Each lane origin stands on a 0.432 um grid (nine M5 tracks and eight
   sites), so that the lane's M5 pins land on the top's tracks. The lane
   pitch is the lane width plus an 8 um channel, rounded up to that grid:
   93.906 + 8.00 rounds to 101.952 um, a channel of 8.046 um.
2. The width is the row of eight lanes plus a 2.16 um margin on each side,
   rounded up to the same grid: 2 x 2.16 + 7 x 101.952 + 93.906 rounds to
   812.16 um.
3. Half the height holds the margin, a 2.16 um strip of rows for the south
   ports' buffers, the lane, an 8 um channel above it and the margin below
   the PLL, rounded up to 1.08 um so that the rows and the memories' M4 pins
   stay on track: 3 x 2.16 + 118.26 + 8 rounds to 132.84 um. The die is
   therefore 265.68 um high, and the channel under the PLL is 8.10 um.
4. The PLL notch starts at 60% of the width, rounded to the lane grid:
   x = 487.296 um, so the notch is 324.864 x 132.84 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 812.16 x 265.68 um, less the 324.864 x 132.84 um notch:
       172,620 um2
   * - Core
     - the die inset by 2.16 um on every edge, the notch's edges included:
       167,982 um2
   * - Lane row
     - origins at x = 2.16 + 101.952 i and y = 4.32, orientation R0
   * - Port strip
     - the rows from y = 2.16 to 4.32 under the lanes, of which the tap
       step keeps the lower four (1.08 um), clear of the lanes' halo
   * - Channels between lanes
     - 8.046 um (at most 10 um)
   * - Channel under the PLL
     - 8.10 um (at most 10 um)
   * - Lanes under the PLL
     - 5, 6 and 7 wholly; lane 4 reaches 16.6 um under it

The outline is a true L: the die is a six-corner DEF polygon, and the rows
follow it. The PLL lies outside the die, so it needs no blockage in the
block. No port, row or cell lies on the notch's edges.

The channels between lanes and the channel under the PLL take the top's
repeaters and the core clock trunk. The floorplan fails if either is wider
than 10 um. The channels between lanes and the port strip carry a soft
placement blockage, so that the global placer leaves them to repair buffers,
port buffers and the trunk. The channel under the PLL is open, since the extra register
stage of lanes 5 to 7 and the long wires to the memories of those lanes run
through it.

Memory row
----------

The result table and the sixteen histogram banks stand along the north edge
of the arm, flush with the core's north edge, so that no short rows form
above them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Orientation
     - Place
   * - ``u_result_table``
     - R0, pins west
     - west end, behind the arm's west channel
   * - ``u_hist_bank[i].u_bank[0]``
     - MY, pins east
     - back to back with the bank on its west
   * - ``u_hist_bank[i].u_bank[1]``
     - R0, pins west
     - facing bank 0 of the same lane across its pin channel

A memory's signal pins all lie on its west edge on M4, so each lane's two
banks face each other across one pin channel, and the pairs stand back to
back in lane order from west to east. The result table faces west into its
own channel beside the west edge, where the APB and fitter logic lie. Lanes
5 to 7 reach the eastmost pairs, whose last bank ends within one site of the
PLL side of the arm.

The arm is 482.976 um wide. The macros take 33.25 + 16 x 16.72 = 300.77 um,
a site of slack is kept for each of the 17 origins, which stand on the
0.054 um site grid, and the eight pairs that stand back to back keep two
sites apart. The nine channels share the rest: 20.034 um each. The row
stands at y = 179.52 um, which keeps the M4 pins on track because the
memories are never mirrored in y.

Each channel carries 276 bank inputs (128 write data, 8 address, write and
enable on each side). About five hold buffers an input, as the memories'
50 ps of hold at every corner takes, are 1,380 BUFx2 cells, or 101 um2: 6%
of the channel's 1,680 um2 of rows.

Each lane's read-modify-write unit and both of its bank ports are fenced
into an exclusive region just south of its pair: as wide as the pair and at
least 10 um deep, or deep enough for the unit's cells at 50% density. The
fence takes the registers of ``u_hist_bank[i].u_rmw`` and
``u_hist_bank[i].g_bank[*].u_port``, found by name, and the gates that feed
only them, about 1,200 cells a lane. It leaves out the pin channel, where
the hold buffers go, because new buffers join no fence. The fitter, fusion,
dwell control, registers and APB logic are placed freely and settle in the
west part of the arm.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Edge
     - Place
   * - ``rx_clk<i>``, ``rx_rst_n<i>``, ``mon<i>_*``, ``phase<i>_*``
     - south
     - each directly under the lane pin that its net reaches, on the pin's
       layer (M5); its buffer stands in the port strip between the port and
       the pin
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``
     - west
     - on M4 at the centre line of the channel above the lanes, where the
       core clock trunk starts
   * - ``apb_*``, ``irq``, ``scan_in[*]``, ``scan_out[*]``
     - west
     - on M4 and M6 between the channel above the lanes and the memory row

The floorplan fails if any port is left unplaced or lies off its edge.

Core clock trunk
----------------

The ``core_clk`` port enters on the west edge at the centre line of the
channel above the lanes. An H-tree of placed repeaters carries it from
there to the eight lanes' ``core_clk`` pins, so that every pin lies as far
from the port as lane 7's pin does (about 750 um of wire).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Build
   * - Run
     - SLVT BUFx16f at most 130 um apart, from the port to the middle of
       the lane row (x = 390 um), 3 um above the lanes
   * - Halves and pairs
     - an SLVT BUFx16f at the middle and midway between each two pairs, and
       an SLVT BUFx12f midway between the two lanes of each pair
   * - Top's own tree
     - the top's scan mux (an SLVT OA222) stands at the middle and takes the
       run's end, and the tree builder drives the top's registers from it in
       SLVT; each memory's clock pin hangs on an SLVT BUFx12f on the leaf
       net of its nearest register
   * - Wires
     - M6 and M7 at twice the least spacing

The plan's double-width wire cannot be drawn: the width tables of M6 and M7
allow 0.032 um, then 0.16 um and wider, and the router keeps any wider rule
at the least width. The trunk therefore takes double spacing alone. The
plan's BUFx24 repeaters were slower than BUFx16f on the extracted trunk,
because of their input load.

The top's registers are balanced to the lanes' registers by delay cells,
either ahead of the top's scan mux or ahead of the middle repeater, once at
the clock stage on estimated wires and again in the ECO on extracted wires.
The earlier side is moved by the gap between the two means, but never so
far that its latest sink passes the other side's latest. The top's tree
spreads wider than a lane's, so matching the means alone would put the
top's latest sink, which sets the insertion, above every lane register.

scan_clk reaches the lanes by a chain of LVT BUFx12f repeaters on M6 and
M7, one above each lane's pin, which also feeds the top's two scan muxes.
The chain reaches lane 0 first and lane 7 about 320 ps later at SS. The
phase outputs, which the lanes launch, count in shift mode from the mean
scan_clk arrival at the top's registers, so the ECO puts RVT BUFx2 delay
cells (``scan_delay*``) at the pins of the lanes that the chain reaches
first, until each lane's phase outputs hold against that mean by 35 ps at
FF. Only the new cells are legalized there, with every other cell held in
place, so that the cells around them stay where routing left them.

Clock insertion budget
----------------------

The specification allows 650 ps of core_clk insertion at SS, 60 ps of skew
inside a partition and 120 ps across the block. The insertion is shared
between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget
     - Build
   * - Trunk, port to the lanes' pins
     - 320 ps
     - the run, halves and pairs above
   * - Lane tree, pin to the latest register
     - 300 ps
     - one port buffer ahead of the scan mux beside the pin, the clock gate
       beside it, and an SLVT tree below
   * - Margin
     - 30 ps
     -

The lane's clock stage keeps the tree builder's root buffer as the port's
own buffer and takes out the leaf buffer that it puts between that buffer
and the mux, since the mux stands beside the pin. The skew figures in this
document are the spread of the latest rising arrivals at SS, with the 5%
late derate, over the registers and memory clock pins that the tree drives:
the lane's own registers for a partition, and the top's registers, memories
and every lane's registers for the block. The sign-off's clock_skew_ns is
its own figure over the registers on port paths.

Power grid
----------

The static drop limit of 3% a rail is shared as 0.5% inside a lane and 2.5%
in the top, since the drops add. The top carries every lane's current from
the chip grid down to the lanes' M5 pins, so its share goes mostly to M6 and
M7.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Layer
     - Straps
     - Share
   * - M7
     - 0.544 um at a 3.392 um pitch a net, over the whole die; the block's
       supply pins
     - 16.0% a rail, 32.1% of the layer
   * - M6
     - 0.544 um at a 3.392 um pitch a net, over the whole die
     - 16.0% a rail, 32.1% of the layer
   * - M5
     - 0.12 um at a 5.4 um pitch a net over the standard cells, and at a
       2.16 um pitch over the memories
     - 2.2% a rail over the cells
   * - M1, M2
     - rails along the rows
     -

The pitch of the M6 and M7 straps is the widest strap that the layers allow,
0.544 um, over 0.16, on the 64 nm tracks. At the kit's 0.38 and 0.40 ohm a
square, each rail's mesh then acts as a sheet of about 2.4 ohm a square in
each direction.

The grid has three parts:

- the core grid, with the rails, the M5 straps and the M6 and M7 straps,
- one macro grid for the lanes, which only adds vias from the lanes' M5
  pins to the M6 straps that cross them (about 600 a net a lane), and
- one macro grid for the memories, which crosses their horizontal M4
  supply pins with M5 straps and joins those to M6.

The M6-M7 vias use a cut pitch of 0.078 um, which gives 46 nm between cuts
against the 45 nm that the deck asks for. The floorplan runs the grid check
on both supplies and fails on any unconnected shape.

Feed points
-----------

The chip grid lands on the top's M7 straps under the chip's bumps, not at
every strap. The sign-off feeds each supply only there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bump array
     - 40 um pitch, from (20, 20) um, VDD and VSS alternating in a
       checkerboard, so each rail's bumps are 56.6 um apart on the diagonal
   * - Pad
     - 16 um; a bump feeds each M7 strap of its net that passes under its
       pad, at the pad's centre line
   * - Bumps in the die
     - 58 VDD and 57 VSS, with 271 and 264 feed points

A 40 um array is the fine bump pitch of a chip of this kind, and it is the
figure that the grid above was sized for. ``scripts/top_power_sources.py``
writes the ``[power]`` sources of the sign-off configuration from the placed
DEF, and ``make drop-elara_eom`` estimates the drop with the layout tool's
grid solver: at 25 mW a lane, 3 mW a histogram bank and 5 mW for the result
table, it gave 1.03% on VDD and 1.31% on VSS. That is an estimate: the
powers are the plan's, the memories have a typical model only, and the
sign-off's own drop check has not run on the top yet.
