eom_lane clock trees
====================

The lane has two functional clock trees. Each root is an ``eom_clock_mux``,
which selects ``scan_clk`` in scan mode, and each mux feeds an ungated
branch and, through an ``eom_clock_gate``, a gated branch. The core_clk
tree reaches 7,456 registers and the rx_clk tree 1,102. The plan gives the
core tree 320 ps of insertion inside the lane, the rx tree 380 ps in all,
and both 60 ps of skew.

Root cells
----------

The first trees were built on the placed database as placement left it.
The core tree's latency at SS came out at 104 to 414 ps, and the worst path
showed why: the core mux stood at the south edge, beside the rx mux, since
both read ``scan_clk`` and ``scan_mode``, while ``core_clk`` enters at the
north edge and the core clock gate stood near the north edge again::

    16.1   16.1 ^ core_clk (in)
    39.1   55.2 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    48.3  103.4 ^ clkbuf_1_0__f_core_clk/Y (BUFx4_ASAP7_75t_L)
    26.9  130.3 ^ clkbuf_leaf_0_core_clk/Y (BUFx4_ASAP7_75t_L)
    36.5  166.8 ^ _39522_/Y (OA222x2_ASAP7_75t_SL)
    ...
    24.3  253.8 ^ u_core_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)

The clock stage now moves each clock's mux and gate beside its clock pin
before the tree is built, and legalizes them. The tree builder still puts a
root and a leaf buffer on the one-load net from the port to the mux, which
costs about 55 ps that no option of the builder removes.

Building the trees on the gate outputs alone (``-clk_nets``) left the gated
and ungated branches unbalanced, with 101 to 477 ps of latency, so the
stock balancing was kept. BUFx16f among the tree cells took the core tree's
latest register from 366 to 327 ps. A slew target of 55 ps gave nothing,
and BUFx24 as well gave 329 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Core latency at SS, tree builder (ps)
     - Latest core register at SS with 5% derate (ps)
   * - As placed, BUFx4 to BUFx12
     - 115 to 425
     - 450
   * - Roots beside the pins, BUFx4 to BUFx12
     - 51 to 366
     - 387
   * - Roots beside the pins, BUFx4 to BUFx16f (kept)
     - 53 to 327
     - 346

These were runs by hand on the placed database of ``eom_lane-place-8``,
before the scan chains were stitched. A skew bound of 50 ps in place of 60
gave the same tree on the stitched lane, since the bound only limits skew
that the builder spends on purpose. On the stitched lane, routed and
extracted (``eom_lane-eco-2``), the sign-off measures these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Plan
   * - core_clk mean register arrival, SS
     - 313.1 ps
     - 320 ps
   * - rx_clk mean register arrival, SS
     - 246.7 ps
     - 380 ps
   * - Clock skew
     - 60.02 ps
     - 60 ps
   * - Clock slew at the registers, TT
     - 35.3 ps
     - 60 ps
   * - Port registers from the mean, SS
     - 9.1 ps (core), 3.4 ps (rx)
     - 35.5 ps, 60.2 ps

The skew is 0.02 ps over the plan's 60 ps, which the sign-off does not
judge. An earlier layout of the same flow (``eom_lane-eco-1``) gave 51.1 ps
and a core arrival of 304.7 ps, so the figure moves by about 10 ps between
placements.

Both modes in one session
-------------------------

Timing repair after the tree runs on func and shift together, at the slow
and the fast corner. The first repair read the shift constraints before the
shift scenes existed. The port budgets then found no scan clock arrival
(``at_mean_arrival`` gave ``-clock scan_clk`` alone), so the ``ctl_*``
inputs were timed from the ideal edge in shift mode. Hold repair started
at -412.8 ps, stopped at -215.6 ps after 1,300 buffers, and the buffers
took setup down to 0.4 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1300 hold buffers.

With the shift scenes defined first, hold repair went from -388.1 ps to
the 10 ps margin with 1,156 buffers, and setup stayed at 26.6 ps. The worst
hold before repair is on ``mon_tag[6]`` to ``u_ports_rx.word_tag[6]``: the
monitor budgets count from the clock pin with a minimum of 0, so the lane
pads hold for its whole insertion, as the constraints intend.

``scan_en`` is left free in the flow's shift mode, because a clock gate
whose SE is held at 1 passes no rising edge in the timer, and the gated
registers' scan paths would go unrepaired. The sign-off holds it at 1 and
met hold in shift mode by 14.7 ps.

Not checked
-----------

The latency of the trees inside the top is not known until the top is
built on the lane's views. The comparison of tree settings above was made
without timing repair, and only at SS.

Port buffers and SLVT trees
---------------------------

The top's core_clk insertion was 686.8 ps at SS against 650 ps on the
sign-off outputs of ``elara_eom-signoff-whole-2``, so the lane's tree was
taken down first. The slowest register of the lane's final layout showed
where its time went::

     8.5    8.5 ^ core_clk (in)
    28.3   36.7 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    16.9   53.7 ^ clkbuf_leaf_1_core_clk/Y (BUFx6f_ASAP7_75t_L)
    35.3   88.9 ^ _39522_/Y (OA222x2_ASAP7_75t_SL)
    ...
    34.6  340.6 ^ clkbuf_leaf_5__08560_/Y (BUFx6f_ASAP7_75t_L)

The tree builder put a root and a leaf buffer between the port and the mux,
which stands beside the pin, and built the tree below the mux of LVT
buffers in up to eight levels. The clock stage now takes the leaf buffers
out and keeps the root buffer as the port's own buffer (a first version took
both out, and the sign-off's electrical check then failed on the bare
clock ports: ``port_buffers: 2 ports meet logic with no buffer or pad
between: core_clk, rx_clk``). The trees are built of SLVT buffers.

.. list-table::
   :header-rows: 1

   * - Figure (SS, 5% derate, own probe on the final layout)
     - LVT tree (eom_lane-eco-3)
     - No port buffer (eom_lane-eco-4)
     - Port buffer, SLVT tree (eom_lane-eco-5)
   * - core_clk registers, earliest to latest
     - 168.6 to 349.6 ps
     - 260.1 to 273.5 ps
     - 284.2 to 298.2 ps
   * - rx_clk registers, earliest to latest
     - 128.1 to 276.2 ps
     - 195.5 to 204.3 ps
     - 226.1 to 235.5 ps
   * - Hold buffers, all (clock stage)
     - 1,280
     - 1,127
     - 1,130
   * - Hold buffers on the monitor inputs (worst port)
     - 692 (17 on mon_sample[22])
     - 662 (16 on mon_sample[22])
     - 662 (16 on mon_sample[22])

The LVT column's earliest registers come from the flow's mixed-corner
report; its hold buffers were counted on a clock stage run with the old
script on the same placement. The monitor inputs keep most of their
padding, since their budget counts from the pin with a minimum of 0 and the
rx tree still takes over 200 ps.
