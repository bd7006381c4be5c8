elara_eom first placement
=========================

The top was synthesized with the lanes as black boxes and placed with
``constraints/elara_eom.sdc``, at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, the clocks' uncertainty and ideal clocks::

    make place-elara_eom LANE_DB=<placed lane database>

The lane's abstract and its slow, typical and fast timing views were written
by ``flow/elara_eom/lane_views.tcl`` from the only placed lane database that
existed then: a stand-in of the lane used to develop its flow, 97.2 x
120.96 um, in which ``ctl_phase_code`` and ``ctl_phase_load`` go straight
into an rx_clk synchronizer. The lane's RTL registers them on core_clk at
its edge instead. Every figure below therefore rests on a stand-in lane view
and on the memories' typical view, and is an estimate.

A second placement of the same floorplan, with the repair of the ports that
case analysis holds (``scan_en``, ``scan_mode``) moved to a hook of the
layout tool that is not defined yet, gave the same figures.

Synthesis gave 36,252 cells, 8,407 of them registers, and 5,390 um2 of the
top's own cells beside the macros.

Failing paths
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Slack
     - Ends
     - Path
   * - -0.6 ps
     - 1
     - ``u_fitter.pair_high[1]`` to ``u_fitter.stream_total[31]``: the
       32-bit running total is added in one cycle through a chain of FAx1
       full adders, 657.5 ps of 656.9 ps. The fitter's owner can split the
       add or carry-select its upper half.
   * - -329.6 ps
     - 25
     - ``u_dwell.ctl_phase_code[*]`` to ``u_lane[0..4]/ctl_phase_code[*]``,
       timed against ``rx_clk<i>`` by the stand-in lane view
   * - -237.9 ps
     - 15
     - ``far_wide[*]`` to ``u_lane[5..7]/ctl_phase_code[*]``, the same
   * - -171.8 ps
     - 8
     - ``u_dwell.ctl_phase_load[*]`` and ``g_lane[*].g_far.pulse_out[*]``
       to ``u_lane[*]/ctl_phase_load``, the same

The last three rows come from the stand-in lane and go away with the real
lane's views, in which these pins are captured on core_clk. Only the first
row is a path of the top: core_clk's worst slack is -0.6 ps, within the
-35 ps aimed for at placement.

Paths near the limit
--------------------

``core_rst_n`` reaches ``u_lane[7]/core_rst_n`` through 15 buffers over
about 800 um, in 556.2 ps of its 600 ps bound (4.4 ps to spare). The clock
tree and extracted wires will take more. Either the bound or the route of the
raw reset to lanes 5 to 7 needs a decision before the tree is built.

The lane interface meets with margin. The worst of each kind:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Slack
     - Ends
   * - ``sts_*`` to the top
     - 43.6 ps
     - ``u_lane[4]/sts_rx_reset`` to ``u_regs.response_data[8]``
   * - ``spill_*`` to the top
     - 74.5 ps
     - ``u_lane[7]/spill_row[4]`` to ``g_lane[7].g_far.spill_in[54]``
   * - memory write data
     - 13.1 ps
     - ``u_hist_bank[2].u_rmw.write_forward`` to
       ``u_hist_bank[2].u_bank[1].u_ram/wd_in[57]``
   * - memory read data
     - 32.7 ps
     - ``u_hist_bank[7].u_bank[1].u_ram/rd_out[119]`` to
       ``hist_read_data[119]``

Hold reads -5.6 ps with ideal clocks. It is not repaired at placement.

Drop estimate
-------------

``make drop-elara_eom`` fed each supply at its bumps' points (a 40 um
array, VDD and VSS alternating, 16 um pads), with 25 mW a lane, 3 mW a
histogram bank and 5 mW for the result table::

    Net              : VDD
    Percentage drop  : 1.03 %
    Net              : VSS
    Percentage drop  : 1.31 %

That is within the top's 2.5%. An earlier estimate on the stub floorplan,
with 16 um square sources in a 50 um array in place of points on the
straps, read 2.24% on VDD, so the figure depends on the bump pitch.

Early sign-off
--------------

``signoff run --early`` on the placed DEF, with a draft configuration of the
top (lane views as above, both modes from ``constraints/elara_eom.sdc``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 227 s
    FAIL  sdc          25 of 32 items passed, 227 s
            fail output_delay/func: irq: no [[timing.port]] gives output_ns (the SDC has [0, 2.75] ns as written at SS)
            fail driver/func: apb_clk, core_clk, core_rst_n and 16 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
            fail load/func: irq, scan_out[0], scan_out[10] and 38 more: no [[timing.port]] gives load_ff (the SDC has 3)

The remaining sdc items are those of the shift mode, where the same port
delays stand but the limits give the ports for func only. These fail on the
pairing of the constraints with the limits, not on the layout.

Not run
-------

No clock tree, routing or extraction; no hold repair; no buffer tree on
``scan_en`` in the second placement; no scan stitching of the top's own
chains; the sign-off's grid, drop and routing checks have not
run on the top.

Placement with the lane's own views
-----------------------------------

The top was placed again on views written from the lane placed at
``N_BINS = 32`` with its bands (run ``eom_lane-place-8``), after the phase
sequence bit and the second phase command were added to the RTL. Synthesis
gave 38,329 cells of the top's own, 8,814 of them registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Stand-in lane view
     - Lane's own view
   * - core_clk worst slack
     - -0.6 ps
     - -26.5 ps
   * - Worst bound (``core_rst_n`` to ``u_lane[7]``)
     - +4.4 ps
     - -39.3 ps
   * - rx_clk worst slack
     - -329.6 ps (stand-in)
     - +474.2 ps
   * - Hold, ideal clocks
     - -5.6 ps
     - -5.6 ps

The worst core_clk path runs from ``u_apb_core.access_addr[3]`` to
``u_regs.response_data[4]``: the register read multiplexer, 258 ps of logic
and 195 ps of wire. It is within the 35 ps aimed at for placement, and
splitting the read decode over two cycles would recover it, since APB
accesses take several core cycles.

The raw ``core_rst_n`` crosses 754 um to lane 7 through 15 buffers in
639.3 ps of its 600 ps bound. The layout tool buffers it on the lower
metals. The next run gives the reset to lanes 5 to 7 sized repeaters on M6
and M7, or launches those lanes' resets from registers placed beside them;
until then the miss stands in the pending list.
