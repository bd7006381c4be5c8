elara_eom floorplan
===================

These runs set the top's outline, macro rows and fences. The first used
stub views (a 95.04 x 120 um lane with the planned pin sides, and a netlist
of ports, lanes and memories only), the later ones the first synthesized top
netlist with the lanes as black boxes and a draft of the top's constraints
kept in the build folder, before ``constraints/elara_eom.sdc`` existed.

L-shaped die
------------

The layout tool took the die as a six-corner polygon
(``initialize_floorplan -die_area`` with a polygon core), made rows only
inside it and wrote a polygon ``DIEAREA``. Taps, pins and the grid followed
it, and ``check_power_grid`` passed on VDD and VSS. The sign-off's early run
read the DEF and judged the taps of every cell::

    PASS  placement    2 of 2 items passed, 15 s
            note: only taps were judged, by the rows and by the 45047 of 45047 cells that lie on one

No fallback to a rectangle with a PLL keep-out was needed. Global and
detailed routing and the sign-off's routing, grid and drop checks have not
yet run on the polygon die.

Memories overlapping
--------------------

The first placement stopped at ``check_placement``::

    [WARNING DPL-9520] Macro and fixed cell overlap check failed (2).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Banks that stand back to back were snapped to the nearest site each, so
``u_hist_bank[2].u_bank[0].u_ram`` and ``u_hist_bank[6].u_bank[0].u_ram``
overlapped their western neighbours by part of a site. Each origin is now
rounded up and the next one counts from it, and the channel width keeps one
site of slack for each of the 17 origins (21.924 um in place of 21.97 um).

Empty fences
------------

The next placement met timing with ideal clocks, but its read-modify-write
fences held no cell: the database showed ``group rmw_3 insts 0``, with
``u_hist_bank[3].u_rmw.forward_sum[*]`` spread between y = 212 and 250 um in
the pin channels. The fences were made before the scan flip-flops were
swapped in, and the swap deletes and recreates each flip-flop. Also, only
registers keep a module name in the flat netlist, so a fence by name alone
takes 445 registers a lane and would keep their gates outside.

The fences are now made after the swap, and each takes the registers found
by name and the gates that feed only them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Cells in each fence
     - 0
     - 1,142 to 1,252
   * - core_clk worst slack at placement (draft constraints)
     - +8.8 ps
     - +6.9 ps
   * - Named cells of the units in the pin channels, all lanes
     - 2,911
     - at most 20

Open points
-----------

- The fence takes gates by connectivity. If synthesis kept the modules'
  names on gates, the fence could take them by name alone.
- The draft constraints of these runs are not part of the project, so only
  the last row of this record's runs is repeatable with ``make``.
