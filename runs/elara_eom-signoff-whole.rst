elara_eom whole sign-off run
============================

``signoff run signoff/elara_eom.toml -j 13 --record --out build/signoff/elara_eom``
ran on the top's final layout of commit 6eb83b6 (flow figures in
``runs/elara_eom_ports_trunk.rst``), with the lane's views and GDS of its
signed-off layout and the toml of commit dc685d2. A first start was
stopped after the lock check failed: a project entry set
``timing.port.against``, which the lock counts as moving the locked
budgets.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 214 s
   PASS  placement    4 of 4 items passed, 255 s
   PASS  coverage     9 of 9 items passed, 343 s
   PASS  rtl          6 of 6 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  lvs          7 of 7 items passed, 1888 s
   FAIL  crossings    6 of 7 items passed, 2219 s
   FAIL  electrical   13 of 14 items passed, 3948 s
   PASS  parasitics   3 of 3 items passed, 3953 s
   PASS  slack        36 of 36 items passed, 3956 s
   PASS  corners      11 of 11 items passed, 3957 s
   PASS  grid         7 of 7 items passed, 4096 s
   PASS  power        13 of 13 items passed, 4381 s
   ERROR ir           0 of 2 items passed, 4386 s
   PASS  drc          3 of 3 items passed, 4639 s

What it shows
-------------

- Slack passed in both modes at both corners, and the 536 south ports now
  pass the port-buffer item; the electrical check failed only on the pending
  row that asked for them.
- Power passed on the workload with the APB clock at 5 ns.
- ir could not run: the feed points in ``signoff/elara_eom.power.toml``
  were generated from the earlier placed top, and the die's notch has since
  moved from x = 503.712 to 487.296 um, so two points lie on no wire. The
  file is generated again from the current placed top.
- crossings found 1,551 crossings between the top's core_clk registers and
  the lanes' boundary pins, which the lanes' views now give both core_clk
  and scan_clk arcs. The constraints keep the two clocks physically
  exclusive, so the check takes them as unrelated. Each is a core_clk path
  in func mode, since scan_mode holds every lane clock mux on core_clk.
  Entries of scheme ``other`` for the 23 groups, from the check's drafts,
  are added to the configuration; no run has judged them yet.

Not finished
------------

At 13:58, 98 minutes in, the run was still in a single-threaded audit of
the func constraints at SS, and clocks, sdc, constrained, exceptions,
routing, levels, goals and record had not reported, so the run has no
verdict here and ``runs/signoff.csv`` has no row for elara_eom from it. The
pending rows for the port buffers, the lane's levels check and the record
are removed, since the port buffers passed here and the lane's own run is
now SIGNOFF PASS; whether the scan outputs' shift-mode endpoints are
constrained, as the merged views intend, was not yet reported.
