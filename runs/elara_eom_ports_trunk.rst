elara_eom port buffers, scan timing and trunk repeaters
=======================================================

The top's partial sign-off on its earlier final layout failed port buffers
on the 528 south ports, the scan outputs' budgets in both modes and power.
These runs changed the floorplan, the lanes' hand-off views, the
constraints and the clock trunk for those misses, and took the top from
synthesis to GDS again::

    make gds-elara_eom THREADS=10

Port buffers
------------

The lanes stood on the core's south edge, so no row lay between a south
port and its lane pin. The floorplan now places the lanes 2.16 um higher,
on a strip of rows under them (the die grows from 261.36 to 265.68 um in
height), and the placement inserts one buffer for each of the 536 south
ports straight above its pin: BUFx2 for the monitor, phase and reset ports
and BUFx6f for ``rx_clk<i>``, kept from repair. The tap step keeps the
strip's four lower rows, clear of the lanes' halo.

Scan timing at the lane boundary
--------------------------------

The lane's func view has no arcs from ``scan_clk``, so shift mode could not
time the lanes' chains at the top, and ``scan_out[0]`` to ``[39]`` were
unconstrained there. Each corner's view is now written in both modes and
the shift view's ``scan_clk`` arcs are merged into the func view
(``scripts/merge_views.py``, 448 timing groups on 224 pins; the func arcs of
all three corners are unchanged).

That made four more changes necessary:

- The lanes' ``scan_clk`` pins became clock pins, which func mode left
  unclocked (8 pins) with 968 lane pins unconstrained. Func mode now
  defines ``scan_clk`` on its port, physically exclusive with the
  functional clocks, and holds at 0 the output of a ``scan_mux_feed``
  buffer that placement puts in front of each of the top's two scan muxes,
  so that none of the top's registers sees ``scan_clk`` in func mode.
  check_setup on the placed top is then clean apart from the five unread
  APB bits.
- In shift mode the lanes take ``scan_clk`` about 300 ps ahead of the top's
  registers, and hold repair padded the lane-to-top spill paths with up to
  15 buffers, which cost func mode 64 ps of setup. Since ``scan_en`` holds
  every scan flip-flop on its scan input in shift, the paths through the
  lanes' ``ctl_*``, ``sts_*`` and ``spill_*`` pins are false there (the
  layout check ``scan_enable`` shows every flip-flop of both levels taking
  SE from ``scan_en``).
- The phase outputs count from the ``scan_clk`` port in shift mode, since
  the lanes take their scan clock from there. Counted from the top's
  registers, they missed hold by 39 ps and their padding cost func setup
  on the same outputs. Counting the monitor inputs from the port as well
  put eleven hold buffers on each, which cost func setup 65 ps, so the
  monitor inputs keep the top's registers as their reference.
- A one-cycle func budget on the lanes' scan outputs, with their nets held
  to M6 and M7, was missed by 121 ps at global route on lane 6's chain 0
  (25 repeaters over about 700 um). The lanes' chains therefore keep no
  func budget, as before, and the top's own five chains have one.

Clock trunk
-----------

An experiment on the earlier routed trunk gave the new rule of the wide
wire: with ``create_ndr -width {M6 0.16 M7 0.16}`` the router wrote 1,201
um of trunk wire as TAPER at the least width, because M6 and M7 take no
wider wire under their vias (DRT-9973). The trunk therefore keeps double
spacing alone. Swapping the trunk's repeaters on the same extracted wires
gave, at the lanes' pins:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Repeaters (run and branches, pairs)
     - Lanes' pins, SS
   * - BUFx16f and BUFx12f, LVT
     - 417.9 to 427.3 ps
   * - BUFx16f and BUFx12f, SLVT
     - 363.2 to 371.8 ps
   * - BUFx24 and BUFx16f, SLVT
     - 388.3 to 397.0 ps
   * - BUFx24, SLVT
     - 393.8 to 403.0 ps
   * - BUFx24, LVT
     - 448.3 to 458.9 ps

A chain with SLVT BUFx16f and BUFx12f, and a middle repeater for each half
of the lane row, went to the end of the ECO. The lanes' pins came earlier,
but the top's own tree, which hangs below the run's end, could not follow:
after routing the top's registers averaged 675 ps against the lanes'
633 ps, hold repair padded the spill paths from the lanes with up to eleven
buffers, and the ECO's balance then delayed the lanes by two delay cells.
Setup ended at -120.5 ps on ``u_lane[1]/spill_count[20]`` to
``u_hist_bank[1].u_rmw.request_count[20]``. The trunk went back to LVT and
one middle repeater, and the ECO's branch that delays the lanes, which no
earlier run had reached, was mended on the way (a bracket too many, and
the middle repeater's dont_touch).

A memory clock fed one level further up the tree (a BUFx12f ahead of the
nearest register's leaf buffer) took the read paths' skew from 138 ps to
about 50 ps but put the write paths into the banks 75 ps short, so the
earlier hookup was kept.

Final layout
------------

The last chain (commit 6eb83b6) gave these figures in the flow's own
extraction, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cell area
   * - Clock trees (estimate)
     - -3.7 ps
     - +13.6 ps
     - 122,032 um2
   * - Global route, repaired
     - -0.5 ps
     - +19.3 ps
     - 124,506 um2
   * - Routed (extracted)
     - -16.5 ps
     - +12.6 ps
     - 124,506 um2
   * - Final, after the ECO
     - +30.5 ps
     - +25.1 ps
     - 162,381 um2

Shift mode ends at +299.6 ps setup and +25.1 ps hold. The ECO found the
top's registers 44.1 ps ahead of the lanes' registers and put two delay
cells ahead of the top's scan mux. The core clock's latest register is
at 763.2 ps (top registers 678.0 to 763.2 ps, lanes' registers 682.4 to
688.5 ps, skew 85.1 ps), and the raw reset reaches lane 7 at 456.7 ps,
188.7 ps inside its bound. The router's check finds no violation after
fill.

Flat timing
-----------

``make flat-timing MEASURE_FROM=final`` read both netlists with the flow's
parasitics of each level, each lane's by ``read_spef -path``::

    elara_eom.measure.flat_setup_func   WNS 161.4 ps, TNS 0.0 ps        final func FF   PASS
    elara_eom.measure.flat_hold_func    WNS -1.4 ps, TNS -1.4 ps        final func FF   FAIL
    elara_eom.measure.flat_setup_func   WNS -198.9 ps, TNS -33494.1 ps  final func SS   FAIL
    elara_eom.measure.flat_hold_func    WNS 44.6 ps, TNS 0.0 ps         final func SS   PASS
    elara_eom.measure.flat_setup_shift  WNS 423.8 ps, TNS 0.0 ps        final shift FF  PASS
    elara_eom.measure.flat_hold_shift   WNS -11.1 ps, TNS -11.1 ps      final shift FF  FAIL
    elara_eom.measure.flat_setup_shift  WNS 235.2 ps, TNS 0.0 ps        final shift SS  PASS
    elara_eom.measure.flat_hold_shift   WNS 46.0 ps, TNS 0.0 ps         final shift SS  PASS
    elara_eom.measure.boundary_setup    -198.9 ps                       final func SS   FAIL
    elara_eom.measure.boundary_hold     40.5 ps                         final func FF   PASS

Every setup miss read at SS is on a monitor input. In the flat session
``at_mean_arrival rx_clk<i>`` finds the lanes' rx registers and counts the
480 ps budget from their mean arrival (329.4 ps at lane 0), and the lane's
hold padding behind its pin (eight BUFx4 and eleven BUFx2 on ``mon0_tag[10]``)
then takes the rest; the top's own constraints count the budget from the
port, as the plan sets it (design review R10). The hold misses at FF, 1.4 ps
in func and 11.1 ps in shift, were not traced to their paths. Each miss
stands in ``signoff/pending``.
