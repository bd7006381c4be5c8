elara_eom core clock insertion
==============================

The top's core_clk insertion was 686.8 ps at SS against the specification's
650 ps (own flat measurement on the sign-off outputs of
``elara_eom-signoff-whole-2``), with the top's sinks from 630.0 to 686.8 ps
and the latest at a memory's clock pin. These runs took it apart and rebuilt
the trunk, the lane's tree and the balance between them. Every figure below
is the flow's own, at SS with the 5% late derate, on estimated wires at the
clock stage and on the layout tool's extraction after routing.

Causes
------

- The lane's tree put a root and a leaf buffer between each clock port and
  its mux and built LVT levels below it: 349.6 ps to the latest register
  (``runs/eom_lane-clock-tree.rst``).
- The top's scan mux was an RVT OA222, which took 98.4 ps on the slew at
  the end of the trunk's run::

     1   22.2   24.5   45.9  127.3 ^ core_run27027/Y (BUFx16f_ASAP7_75t_SL)
     1    2.5   33.4   98.4  225.7 ^ _41426_/Y (OA222x2_ASAP7_75t_R)

- Each memory hung on a copy of its nearest register's leaf buffer. A BUFx4
  copy took 78.1 ps to drive the memory's clock pin, 40 ps after its
  registers, and so set the top's latest sink.
- The flow read clock arrivals from the pin's arrival property, which takes
  the latest over both modes. After both modes were read, the top's
  registers showed their scan_clk arrival (the scan clock reaches the top's
  mux about 100 ps after core_clk), so the ECO's balance took the top's
  tree for the later one and delayed the lanes, and the flow's figures were
  80 ps high. The arrivals are now read from ``report_arrival`` for the
  functional clocks alone.

Fixes
-----

- The lane keeps one port buffer ahead of each mux and builds its trees of
  SLVT buffers (278.7 ps to the latest core register, own measurement on
  ``eom_lane-signoff-10``).
- The trunk, the top's register tree and its scan mux are SLVT.
- The balance moves the earlier side by the gap between the means, but
  never past the other side's latest sink.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock stage, top sinks / lanes (ps)
     - After routing (extracted)
     - ECO balance, insertion and skew (ps)
   * - ``elara_eom-clock-5``
     - SLVT trunk and tree, RVT mux, old lane
     - 531.8 to 584.0 / 566.2 to 567.4 (own probe, func only)
     - routed with setup -34.5 ps
     - stopped for the next change
   * - ``elara_eom-clock-6``
     - SLVT mux, memories on a BUFx12f, lane without port buffers
     - 529.4 to 575.4 / 564.8 to 566.1
     - global route: setup -10.9 ps after repair, insertion 608.4
     - 568.6, skew 47.1 (one delay cell); stopped when the lane changed
   * - ``elara_eom-clock-7``
     - lane with one port buffer a clock (``eom_lane-eco-5``)
     - 528.8 to 586.1 / 586.9 to 587.9 (two delay cells)
     - setup -116.8 ps, TNS -10,703 ps
     - 583.9, skew 39.9; repair did not converge (setup stayed near -118
       ps), stopped
   * - ``elara_eom-clock-8``
     - memories on copies of the leaf buffer again
     - 528.8 to 589.6 / 586.9 to 587.9 (two delay cells)
     - setup -121.2 ps, TNS -8,170 ps
     - 596.8, skew 52.5; repair did not converge (six rounds taken back,
       setup near -95 ps, over 500 pins at their slew or capacitance
       limit), stopped
   * - ``elara_eom-route-11``
     - no repair_design at global route (same clock stage)
     - as above
     - setup +3.5 ps after the repair at global route, -12.2 ps
       (TNS -64.2 ps) after detailed routing, which took 9 minutes
     - 599.7 (top 555.0 to 599.7, lanes 586.9 to 592.3), skew 45.0; the
       ECO's repair took setup to +42.8 ps and hold to +24.9 ps with the
       routing clean (``elara_eom-eco-6``)

The insertion itself is within the limit on the flow's figures of every
run, 568.6 to 596.8 ps after the balance on extracted wires against 650 ps.
No sign-off run was made on these layouts, so the flat measurement of the
specification's figure is still that of the older layout.

Setup after routing
-------------------

From ``elara_eom-clock-7`` on, routing missed setup by over 100 ps. At
global route, ``repair_design`` found 4,077 long wires and inserted 26,394
buffers in 21,034 nets, setup repair then removed 8,771 buffers, and hold
repair put 2,979 back. Setup was worse after this repair than before it
(-58.0 ps before and -102.4 ps after in ``elara_eom-clock-8``), and the
global routes overflowed by about 5,000 tracks. After detailed routing 21
register groups missed setup, the worst by far the write paths of
histogram bank 3 into its two memories::

    -121.2  u_hist_bank[3].u_bank[1].u_ram/wd_in <- u_hist_bank[3].u_rmw.write_forward
            logic 335.9 ps, buffers 211.8 ps, wire 148.6 ps
    -100.4  u_hist_bank[3].u_bank[0].u_ram/wd_in <- u_hist_bank[3].u_rmw.write_forward
    -32.0   u_regs.response_data <- u_apb_core.access_addr
    -29.0   u_result_table.u_ram/wd_in <- u_fitter.lane

``write_forward`` selects the forwarded sum for all 128 bits of a bank's
write data, and its buffer tree alone takes over 200 ps. The ECO's repair
on extracted wires reports the wires round these paths as crowded, and each
round that changed them brought routing violations and was taken back. With
memories on a BUFx12f (``elara_eom-clock-7``) the same paths missed by
116.8 ps; restoring the later memory clock (``elara_eom-clock-8``) did not
help, so the cause is the repair at global route and the crowding it leaves
round bank 3, not the memory clock.

The global routes were clean before that repair (no congestion report was
written), so the route stage now repairs only setup and hold on them and
leaves slew and capacitance to the ECO on extracted wires. On the same
clock stage (``elara_eom-route-11``) setup came out at +3.5 ps after the
repair at global route and -12.2 ps after detailed routing. The ECO found
12,930 pins at or over a slew or capacitance limit on the extracted wires,
and its rounds left setup at +42.8 ps, hold at +24.9 ps, no routing
violation and an empty report of electrical violators
(``elara_eom-eco-6``).

The figures of the earlier runs in the table use the run names of
``runs/runs.csv``: ``elara_eom-clock-7`` was routed as
``elara_eom-route-9`` and ``elara_eom-clock-8`` as ``elara_eom-route-10``.
