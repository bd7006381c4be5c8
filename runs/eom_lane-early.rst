eom_lane early sign-off on the placed DEF
==========================================

``signoff run --early`` was run on ``build/eom_lane/placed.def`` with a draft
sign-off configuration (in the build folder, not in the repository).

The first run (``eom_lane-early-1``) failed the ``sdc`` check in both modes:

.. code-block:: text

   fail input_delay/func: ctl_arm, ctl_bank, ctl_dwell_words[0] and 68 more: no [[timing.port]] gives input_ns
   fail driver/func: core_clk, core_rst_n, ctl_arm and 131 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The lane's limits give no port budgets, so the configuration must. The
draft now lists the budgets of the constraints: ``mon*`` 480 ps in and
``phase*`` 540 ps out against the rx_clk pin (``against = "pin"``),
``ctl_*``, ``sts_*`` and ``spill_*`` 354.5 ps against the mean arrival,
``scan_*`` 5 ns in shift mode, and a BUFx2 driver and 3 fF load on every
port. The second run (``eom_lane-early-2``) gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, sdc and exceptions passing in both modes:
40,750 timed endpoints, 20 exceptions covering 392 endpoints, and no
set_max_delay over 0.6 ns. On the placement at ``N_BINS = 32``
(``eom_lane-early-3``) the same five checks pass, with 34,424 timed endpoints
and the same 20 exceptions over 392 endpoints.

Before these runs, a session that timed the placed design showed that a
crossing exception written as ``u_buffer_read.slot[*]`` matched nothing,
because the register cells end in a tag such as ``$_DFFE_PP_``. The buffer
read path was then timed as a core_clk path from rx_clk registers and missed
by 450 ps. Every cell pattern of the constraints now ends in ``*``, and the
exceptions name the D pins of the capturing registers, so that a scan path
into the same register keeps its hold check in shift mode.

The run notes that the hold false paths on the crossings lie inside one clock
in shift mode, where they need the project's own proof. Not judged in an
early run: slack, clock latencies, the electrical checks and whether a port
delay counts from the right reference.
