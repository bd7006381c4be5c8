elara_eom early sign-off on the placed DEF
===========================================

CI runs ``signoff run --early`` on ``build/top_flow/placed.def``
(``make check-early-elara_eom``). On the constraints of commit 7e17571 it
failed; the run was repeated by hand on the same placed DEF
(``elara_eom-early-1``, 4 cores):

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 180 s
           fail output_delay/func: 40 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 35 more
           fail crossings/func: core_clk to scan_clk: no bound on the paths to u_lane[0]/core_rst_n, u_lane[0]/ctl_arm and 582 more; rx_clk0 to scan_clk: no bound on the paths to u_lane[0]/mon_decision[0], u_lane[0]/mon_decision[1] and 46 more; [...] and 6 more
           note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

Diagnosis
---------

The lane's hand-off views carry the scan clock's arcs beside the functional
ones (one view a corner, merged from a func and a shift session). Func mode
defined ``scan_clk`` on its port so that the lanes' ``scan_clk`` pins were
clocked, and kept it physically exclusive with the functional clocks. The
sign-off command accepts exclusive groups only behind a clock mux that it
sees; the lanes' clock muxes lie inside their views, so every path into a
lane pin that also has a ``scan_clk`` check became a crossing without a
bound.

The first row is the open func budget of the lanes' scan outputs (row
``elara_eom.place.unconstrained`` of the pending list). Pending rows of a
whole run do not cover an early run, which needs its own row with the
``early/`` prefix; the early row was missing.

Two changes were tried on the same placed DEF, each in a scratch checkout:

- ``elara_eom-early-2``: the exclusive groups replaced by
  ``set_max_delay -ignore_clock_latency`` of one period between each
  functional clock and ``scan_clk``, with ``set_false_path -hold``. The
  crossings then had a bound, but ``sdc`` failed ``limits/func``
  (``set_max_delay: 5 (at most 0.6)``, the longest bound being 5 ns), so
  this was dropped.
- ``elara_eom-early-3``: in func mode ``scan_clk`` is held idle
  (``set_case_analysis 0`` on its port, no clock defined), as shift mode
  holds the functional clocks; ``scan_mode`` selects the functional clock at
  every clock mux of both levels in func mode, so ``scan_clk`` clocks no
  register there. ``constrained`` then passed 18 of 19 items, failing only
  ``output_delay/func`` on the 40 lane scan outputs; ``sdc`` (32 of 32),
  ``exceptions`` and the taps passed; 41,292 endpoints timed, as before.

The constraints now take the second form, and the 23 ``[[crossing]]``
entries written for the lane-boundary paths of ``core_clk`` and
``scan_clk`` in func mode are gone with those paths. The pending list has
the early row for the scan outputs. The top's flow was run again from
synthesis on the new constraints, since they enter every stage.

The top's flow on the new constraints
-------------------------------------

``make gds-elara_eom THREADS=14`` from synthesis (``elara_eom-route-6`` and
``elara_eom-eco-5`` in ``runs/runs.csv``): routed with no violation at
-57.1 ps of setup (TNS -4,525.3 ps) and +9.4 ps of hold, both on the flow's
extraction; after the ECO +30.4 ps of setup and +25.1 ps of hold in both
modes, against +30.5 and +25.1 on the constraints before. On the new placed
DEF the early run ends ``SIGNOFF PARTIAL``, with ``constrained`` open only on
the scan outputs' early row, and the flow check passes with the pending rows
``elara_eom.place.unclocked`` and ``elara_eom.place.unconstrained``, which
name what check_setup now lists.
