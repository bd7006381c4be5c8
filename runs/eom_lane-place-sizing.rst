eom_lane placement and the size of the core
============================================

The first placement used a fixed core of 104.2 x 130.7 um, derived from the
first synthesis at ``N_BINS = 40`` (6,756 um2 of cells). It met the core clock
with 30.7 ps to spare and filled 57.2% of the core after placement repair.

The counter's carry-select rewrite then took synthesis to 7,575 um2, and the
same core came out 63.6% full after placement (run ``eom_lane-place-2``),
above the specification's 62% after routing before the clock tree and hold
buffers had been added.

The floorplan now sizes the core from the netlist it reads. It adds the area
of the scan twins (0.0729 um2 a flip-flop) and a tenth for placement repair,
the clock tree and hold buffers, divides by 0.62 and keeps the core 1.26
times as tall as wide. Placement repair alone added 3.2 to 3.6% in these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized area (um2)
     - Core (um)
     - Placed utilization
     - core_clk slack (ps)
   * - eom_lane-place-2
     - 7,575.3
     - 104.2 x 130.7, fixed
     - 63.58%
     - 24.4
   * - eom_lane-place-3
     - 7,575.3
     - 108.0 x 136.6, from the netlist
     - 58.86%
     - 33.4
   * - eom_lane-place-4
     - 6,515.0
     - 100.8 x 128.0, from the netlist
     - 58.90%
     - 38.5
   * - eom_lane-place-5, ``N_BINS = 32``
     - 5,368.7
     - 91.6 x 116.1, from the netlist
     - 58.52%
     - 30.9

Slacks are at SS with 5% OCV and the specification's uncertainty, on
placement-estimated wires and ideal clocks. The hold figure of -6.4 ps in the
run table is also with ideal clocks, before any hold repair, which comes with
the clock tree. Nothing was routed, so overflow and DRC are not known.

At ``N_BINS = 40`` (``eom_lane-place-4``) the worst core_clk path was the
scanner's round-robin grant, ``u_scanner.pending[97]`` to
``u_scanner.select[142]``, with 38.5 ps through 14 cells, a chain of AND
gates across the pending rows. At ``N_BINS = 32`` (``eom_lane-place-5``,
38,056 cells) the counter update binds instead, and every path meets:

.. code-block:: text

   30.9  u_decode.pattern_lines[84] -> u_array.g_row[96].g_field[2].u_counter.count[10]
   33.5  u_decode.pattern_lines[42] -> u_array.g_row[20].g_field[1].u_counter.count[10]
   35.9  u_decode.pattern_lines[84] -> u_array.g_row[96].g_field[2].u_counter.count[11]
   37.8  u_decode.bin_lines[133] -> u_array.g_row[97].g_field[1].u_counter.count[10]

The worst of these spends 102 ps from the decode register through two
inverters to a load of 9 pins (19 fF), then three full adders of the
population count and eight gates of the carry select (627 ps arrival against
658 ps required). It has the least margin for the skew that the clock tree
will add.

The picture of ``eom_lane-place-5`` shows that the placer puts the buffer's
storage and write side in a column along the east edge and the scanner in the
middle of the array, not at the south and north edges that the floorplan
plans. The flow has no placement regions yet.
