eom_lane sign-off
=================

The lane is signed off from its final DEF, its synthesized netlist and the
GDS that the flow merges from the DEF and the kit's cell layouts. Beside
these three files, the configuration lists the twelve sample bits that the
RTL never reads and gives the scan outputs their func mode budgets.

First run
---------

The first whole run (``eom_lane-signoff-1``) was made on the lane as routed
before the scan chains were stitched, from a copy of the configuration. It
met every slack, clock, DRC, LVS, drop and gate-level check, and failed
three for the flow to mend:

.. code-block:: text

   fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
   fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": mon_sample[0], mon_sample[10], ...
   fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_rst_n, scan_clk

The scan outputs were constant because the chains were not yet stitched.
Twelve of the unread inputs are bits 2:0 of each monitor sample, since a
sample selects its bin by its five upper bits, and the other five were the
scan inputs of the synthesized netlist, which the chains read once they
are stitched. The first twelve are listed under ``[[allow]]``. The clock
stage now puts a buffer on every input port (``buffer_ports``, and by hand
on ``scan_clk``, which func mode holds), so no port meets logic directly.

With the chains stitched (``eom_lane-signoff-3``), each scan output is
driven by its chain's last flip-flop in func mode too, and had no output
delay there:

.. code-block:: text

   fail output_delay/func: 5 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]

The constraints now give scan outputs 0 to 3 the core outputs' budget of
354.5 ps and scan output 4 the rx outputs' 540 ps in func mode, both from
their clock's mean register arrival. The same run failed one bench run on the
synthesized and the final netlist alike (``test=errors,seed=7``, two
result rows of phase 14 against the model), while the RTL run passed. The
next runs on the regenerated netlists passed all 16 netlist runs, so the
failure was not found again and its cause is not known.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Failed
   * - eom_lane-signoff-1
     - eom_lane-route-1
     - 25.4
     - 16.9
     - structure, electrical, mutants, record
   * - eom_lane-signoff-3
     - eom_lane-eco-1
     - 35.7
     - 14.7
     - constrained, gatesim, mutants, record
   * - eom_lane-signoff-4, five checks
     - eom_lane-eco-2
     - 34.4
     - 12.5
     - none of the five
   * - eom_lane-signoff-5
     - eom_lane-eco-2
     - 34.4
     - 12.5
     - sdc, mutants, record
   * - eom_lane-signoff-6, constraints only
     - eom_lane-eco-2
     -
     -
     - none
   * - eom_lane-signoff-7
     - eom_lane-eco-2
     - 34.4
     - 12.5
     - mutants and record, both open

Setup is at SS and hold at FF, the worst over func and shift mode, on the
sign-off's own extraction. ``eom_lane-signoff-5`` failed the constraint
check on the new scan output budgets, which no ``[[timing.port]]`` entry
gave in func mode:

.. code-block:: text

   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.3545] ns against the mean clock arrival at SS)

The configuration now gives scan outputs 0 to 3 and scan output 4 the
budgets of the constraints in func mode. The last whole run ends
``SIGNOFF OPEN eom_lane (not signed off): 25 passed; open: mutants,
record``, in 43 minutes with 6 jobs.

Open items
----------

The rows of ``signoff/pending`` give the figures. The lane's mutant draw
catches 22 of 30 (73%, against 85%), since the lane is tested only through
the top's bench. The record check needs a row for the lane in the sign-off
record, which a run with ``--record`` writes.

The sign-off notes that the hold false paths of the crossings lie inside
one clock in shift mode, at six places from line 116 of the constraints
on, and need the project's own proof. The layout check on the scan chains
follows buffers and lockup latches but not inverter pairs, which timing
repair put into chain links, so on the final DEF it finds no whole chain.
A walk through the final DEF that also follows inverters found all five chains whole (1,864, 1,864, 1,864, 1,863 and
1,101 flip-flops), each link through an even number of inverters.
