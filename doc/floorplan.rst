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
     - 440 rows of 0.27 um by 1,760 sites of 0.054 um: 95.04 x 118.80 um
   * - Outline
     - 97.20 x 120.96 um, with a 1.08 um margin all round
   * - Cells at the 62% utilization target
     - about 7,000 um2 of the 11,290 um2 core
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
   97.20 + 8.00 rounds to 105.408 um, a channel of 8.208 um.
2. The width is the row of eight lanes plus a 2.16 um margin on each side:
   2 x 2.16 + 7 x 105.408 + 97.20 = 839.376 um.
3. Half the height holds the lane, an 8 um channel above it and the margin
   below the lane and below the PLL, rounded up to 1.08 um so that the rows
   and the memories' M4 pins stay on track: 2 x 2.16 + 120.96 + 8 rounds
   to 133.92 um. The die is therefore 267.84 um high, and the channel under
   the PLL is 8.64 um.
4. The PLL notch starts at 60% of the width, rounded to the lane grid:
   x = 503.712 um, so the notch is 335.664 x 133.92 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 839.376 x 267.84 um, less the 335.664 x 133.92 um notch:
       179,870 um2
   * - Core
     - the die inset by 2.16 um on every edge, the notch's edges included:
       175,100 um2
   * - Lane row
     - origins at x = 2.16 + 105.408 i and y = 2.16, orientation R0
   * - Channels between lanes
     - 8.208 um (at most 10 um)
   * - Channel under the PLL
     - 8.64 um (at most 10 um)
   * - Lanes under the PLL
     - 5, 6 and 7 wholly; lane 4 reaches 17 um under it
   * - Standard-cell area of the top
     - 55,800 um2 of core outside the macros, of which the top's own cells
       take about 7,200 um2 after placement

The outline is a true L: the die is a six-corner DEF polygon, and the rows
follow it. The PLL lies outside the die, so it needs no blockage in the
block. No port, row or cell lies on the notch's edges.

The channels between lanes and the channel under the PLL take the top's
repeaters and the core clock trunk. The floorplan fails if either is wider
than 10 um. The channels between lanes carry a soft
placement blockage, so that the global placer leaves them to repair buffers
and the trunk. The channel under the PLL is open, since the extra register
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

The arm is 499.392 um wide. The macros take 33.25 + 16 x 16.72 = 300.77 um,
and a site of slack is kept for each of the 17 origins, which stand on the
0.054 um site grid. The nine channels share the rest: 21.924 um each. The
row stands at y = 181.68 um, which keeps the M4 pins on track because the
memories are never mirrored in y.

Each channel carries 276 bank inputs (128 write data, 8 address, write and
enable on each side). About five hold buffers an input, as the memories'
50 ps of hold at every corner takes, are 1,380 BUFx2 cells, or 101 um2: 6%
of the channel's 1,660 um2 of rows.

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
       layer (M5), so that the wire is 2.16 um long
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``
     - west
     - on M4 at the centre line of the channel above the lanes, where the
       core clock trunk starts
   * - ``apb_*``, ``irq``, ``scan_in[*]``, ``scan_out[*]``
     - west
     - on M4 and M6 between the channel above the lanes and the memory row

The floorplan fails if any port is left unplaced or lies off its edge.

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
