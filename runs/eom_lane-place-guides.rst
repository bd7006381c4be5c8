eom_lane placement bands
========================

Run ``eom_lane-place-6`` met the core clock with 41.2 ps to spare, but its
picture showed the placer ignoring the lane's floorplan. The write side of the
elastic buffer (``u_buffer_write``, 939 registers) sat in the north-west
corner, far from the rx pins on the south edge, and the spill scanner
(``u_scanner``) sat in the middle of the counter array instead of at the north
edge beside the ``spill_*`` pins. The placement script had no regions, so the
placer was free to trade the units' positions for wire length.

Fix
---

The placement script now makes two exclusive regions before global placement,
each a band across the full core width:

- a south band for every register on the rx_clk tree (``u_ports_rx``,
  ``u_front``, ``u_buffer_write``, ``u_phase_apply``, ``u_reset_rx``,
  ``u_enable_sync``, ``u_read_pointer_sync`` and the clock gate
  ``u_rx_gate``), with the buffer's read side (``u_buffer_read``) and the
  core-side pointer synchronizer (``u_write_pointer_sync``),
- a north band for ``u_scanner`` and ``u_ports_core``.

Registers are found by their unit name, which the flat netlist keeps. Gates
carry no unit name, so a gate joins a band when every reader of its outputs is
already in the band. The depth of each band is the members' area at 65%
density, rounded up to whole rows. The script stops if a band finds no cells,
as it did on a copy of it that named a unit missing from the netlist.

The first try (``eom_lane-place-7``) followed the fan-in to the registers at
any depth. The north band then took 5,315 cells (841 um2), because the
scanner's and core ports' cones reach far into the counter array. Timing held,
but the wire length doubled and the placer's routing estimate rose to over
three times its target in the worst 1% of the core::

    [INFO GPL-0047] Routing estimate: top 1% at 3.558 of the target, top 5% 1.938 horizontal, 2.302 vertical, wire 482186 um.
    [INFO GPL-1018] Final HPWL (um): 432147.46

The second try (``eom_lane-place-8``, the script as it stands) takes only the
first two levels of gates before the registers::

    placement: south_band, 3181 cells of 606 um2 in 38 rows (10.26 um) at the south edge
    placement: north_band, 1755 cells of 356 um2 in 23 rows (6.21 um) at the north edge

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk slack (ps)
     - rx_clk slack (ps)
     - Gray pointer slack (ps)
     - Cell area (um2)
     - Utilization
     - HPWL (um)
     - Routing estimate, top 1%
   * - eom_lane-place-6, no bands
     - 41.2
     - 421.7
     - 201.1
     - 6,258.4
     - 58.75%
     - 208,849
     - 1.048
   * - eom_lane-place-7, whole cones
     - 38.6
     - 477.9
     - 233.8
     - 6,446.5
     - 60.52%
     - 432,147
     - 3.558
   * - eom_lane-place-8, two levels
     - 34.9
     - 469.2
     - 183.5
     - 6,252.4
     - 58.70%
     - 219,895
     - 1.669

The Gray pointer slack is against the 600 ps bound of each pointer bit. All
slacks are at SS on placement-estimated wires with ideal clocks, and the hold
figure of -6.4 ps is unchanged before hold repair. The worst core_clk path is
still the counter update, ``u_decode.pattern_lines[54]`` to
``u_array.g_row[55].g_field[3].u_counter.count[10]``. In the picture the
buffer and rx logic fill the south band beside the rx pins, the scanner and
core ports fill the north band, and the decode registers cluster in the middle
of the array.

Open points
-----------

These runs were made by hand on the floorplan database of
``eom_lane-place-6``, in a build folder of their own, and not through make,
so the lane's picture in the documents still shows the old placement.

The routing estimate of the kept run is still 1.669 of the target in the worst
1% of the core, against 1.048 without bands, and the lane has not been routed,
so overflow and DRC are not known. The placer warns twice that its 62% target
is too low for the bands (GPL-0302), as expected, since they are sized at 65%.
Buffers that repair adds after global placement join no band, and a thin strip
above the south band was left nearly empty by the placer.
