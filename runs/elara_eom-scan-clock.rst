elara_eom scan clock to the lanes
=================================

In shift mode the phase outputs count from the ``scan_clk`` port, since the
locked ``phase*`` entry gives no ``against = "pin"`` and the project's
shift entry may not set it. The sign-off's ``sdc`` check reads that delay
against the mean scan_clk arrival at the top's registers and fails it. These
runs tried the other way out: a scan clock branch that brings the lanes'
registers to the top's registers, with the phase outputs then timed from
that mean in shift mode. Every figure is the flow's own, on the layout
tool's extraction.

Where the lanes stand
---------------------

A session on the final layout of ``elara_eom-eco-6`` read the scan clock's
arrivals in shift mode (midway between early and late, as the port budgets
take them) and the hold of the phase outputs against the port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Mean at the top's 8,831 registers
     - 514.1 ps
     - 338.5 ps
   * - Lane pins, lane 0 to lane 7
     - 59.6 to 381.4 ps
     - 29.6 to 246.2 ps
   * - Tree delay of the lane's view
     - 307.8 to 316.0 ps
     - 187.9 to 193.5 ps
   * - Worst phase output hold against the port (lane 0)
     - +434.3 ps
     - +236.0 ps
   * - The same against the mean
     - -79.8 ps
     - -102.5 ps

The chain of repeaters above the lanes reaches lane 0 first and lane 7
about 320 ps later at SS, so lanes 0 to 3 launch their phase outputs ahead
of the mean, and lane 0 by over 100 ps at FF.

Delay cells at the early lanes (``elara_eom-clock-9``)
------------------------------------------------------

The clock stage put RVT BUFx2 delay cells at each lane's ``scan_clk`` pin
until the lane's registers (pin and view) came 20 ps after the mean of the
top's registers at FF, and the constraints timed the phase outputs in shift
mode from that mean. A first version stopped with RSZ-3017, since the chain's
nets were already dont_touch; they were released for the insertion and held
again after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (``elara_eom-eco-6``)
     - After
   * - Delay cells
     - none
     - 43 (lanes 0 to 4)
   * - Lane registers at FF
     - 221.5 to 434.1 ps
     - 371.0 to 403.3 ps, against a mean of 348.7 ps
   * - Setup after routing, SS
     - -12.2 ps (``elara_eom-route-11``)
     - -31.7 ps (``elara_eom-route-12``)
   * - Setup after the ECO, SS
     - +42.8 ps
     - -45.1 ps, TNS -2,587 ps (``elara_eom-eco-7``)
   * - Hold after the ECO, FF (both modes)
     - +24.9 ps
     - +21.0 ps
   * - Hold buffers in the final netlist
     - 16,447
     - 18,063

The shift mode itself closed: hold in shift at FF was +21.0 ps after the ECO
with the phase outputs timed from the mean. But the functional layout came
out 88 ps worse than ``elara_eom-eco-6``. Its 36 failing register groups
are the ones that limited the earlier layouts: the ``ctl_*`` fan-out from
``u_dwell`` to the far lanes (lane 4 worst, seven buffers over 346 um, 275
ps of buffer delay), the memories' read data, the write-forward paths into
the memories and the APB read mux. The ECO's repair on extracted wires put
4,219 buffers on 3,836 nets for slew, capacitance and the sharper edges
that nets into the lanes need, which took setup from -31.7 to -192.1 ps;
its setup repair changed only single cells (back to -30.1 ps), and two of
its four rounds were undone.

The placement was byte for byte the same with 8 and 12 threads (same
database checksum), so the flow repeats exactly, and the difference comes
from the clock stage on: the delay cells and the hold repair of the new
shift budgets change what every later repair sees, and the routed top's
timing moves by tens of ps with such a change.

A second ECO on the same routed database (``elara_eom-eco-8``) priced area
low against period in the repairs (the repair had stopped with over a fifth
of the core free, on its own price of area) and closed the ends within
reach. It ended at -44.7 ps: the setup repair on routed wires changes only
single cells, whatever the price. The setting was not kept.

Delay cells in the ECO (``elara_eom-eco-9``)
---------------------------------------------

The same delay cells, put in at the end of the ECO's balance step on the
routed database instead of at the clock stage, leave everything ahead of
the ECO as it was. The constraints time the phase outputs in shift mode
from the ``scan_clk`` port until cells named ``scan_delay*`` stand, and
from the mean of the top's registers once they do, so the synthesis,
floorplan, placement, clock and routing stages read the same constraints
as before: a rebuild from synthesis gave the same netlist and the same
floorplan, placed, clocked and routed databases, byte for byte, as
``elara_eom-eco-6``. The ECO then sets the phase outputs' shift delays
against the mean, puts RVT BUFx2 cells at each lane's ``scan_clk`` pin
until its phase outputs hold by 35 ps at FF (the repair's 25 ps margin and
10 ps), and legalizes only the new cells, with every other cell held in
place. A first session on the final layout of ``elara_eom-eco-6`` had
counted the same 50 cells; there, the lanes' own scan inputs then missed
hold at SS by up to 127.6 ps (``scan_in[4]`` of lane 0, which the tester
drives from the port, held at 0 in func mode), and the lanes' ``ctl_*``,
``sts_*`` and ``spill_*`` pins have no path in shift mode, so only the scan
inputs' nets needed padding.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Lane
     - Delay cells
     - Phase output hold at FF against the mean, before
     - After the cells (flow, estimated new wires)
   * - 0
     - 15
     - -125.4 ps
     - +39.0 ps
   * - 1
     - 13
     - -104.0 ps
     - +39.7 ps
   * - 2
     - 10
     - -72.5 ps
     - +38.8 ps
   * - 3
     - 7
     - -36.8 ps
     - +42.1 ps
   * - 4
     - 4
     - -7.2 ps
     - +39.3 ps
   * - 5
     - 1
     - +21.1 ps
     - +35.5 ps
   * - 6, 7
     - 0
     - +47.7 ps, +67.5 ps
     - unchanged

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow, extracted, after the ECO)
     - ``elara_eom-eco-6``
     - ``elara_eom-eco-9``
   * - Setup, func, SS
     - +42.8 ps
     - +35.0 ps
   * - Hold, func, FF
     - +24.9 ps
     - +25.0 ps
   * - Hold, shift, FF and SS
     - phase outputs from the port
     - +25.0 ps and +44.6 ps, phase outputs from the mean
   * - core_clk insertion and skew (flow)
     - 599.7 ps, 45.0 ps
     - 599.8 ps, 44.7 ps
   * - Routing violations after fill
     - 0
     - 0

The ECO's repair on extracted wires ran as before; its setup came out
7.8 ps lower than in ``elara_eom-eco-6``, since its rounds see the padded
scan inputs and the new cells' wires. The same ECO ran first on a copy of
the routed database (6 threads) and then in the rebuild (8 threads), and
gave the same figures.

Outcome
-------

``elara_eom-eco-9`` is the top's layout from here on (commit 41add7f),
and its whole sign-off run is recorded in ``runs/elara_eom-signoff-whole.rst``.
The layouts of ``elara_eom-clock-9`` to ``elara_eom-eco-8`` are not used. The design stays on the clock
structure of ``elara_eom-eco-6``, and the phase outputs' shift delay stays
in the pending list. The delay cells do give the shift mode what the
specification's budget asks, so a later layout with more functional margin
(the ``ctl_*`` fan-out and the memory paths above) can take them again.
