eom_lane trial synthesis at four values of N_BINS
===================================================

The lane was synthesized at the SS corner against its 709 ps core clock, with
every register kept and stored as written, at four values of ``N_BINS``. The
package value was replaced in a copy of ``eom_pkg`` for the three trial values,
because ``N_BINS`` is a package constant and ``eom_lane`` has no parameter for
it. The counts are of synthesized cells, before the scan flip-flops are
swapped in (which changes sizes, not counts) and before layout adds buffers.

.. list-table::
   :header-rows: 1

   * - N_BINS
     - Cells
     - Registers
     - Area (um2)
     - Slack by the estimate (ps)
   * - 24
     - 29,841
     - 6,846
     - 4,267.6
     - 0
   * - 28
     - 33,027
     - 7,710
     - 4,769.4
     - 1
   * - 32
     - 38,688
     - 8,562
     - 5,440.7
     - 0
   * - 40
     - 45,725
     - 10,302
     - 6,515.0
     - 1

A lane grows by 3,186 cells from 24 to 28 bins, 5,661 from 28 to 32, and 3,518 for each 4 bins from 32 to 40. The nearest
values to 36,000 instances are 32 (2,688 over) and 28 (2,973 under). About a
fifth of the cells are inverters, mostly behind the QN outputs of the
flip-flops, since every register keeps the polarity of the RTL.

The RTL changed twice while these trials ran: a carry-select rewrite of the
counter first took the lane at ``N_BINS = 40`` from 47,699 to 56,887 cells,
and a later version gave the 45,725 above. The table holds one version of the
lane's RTL throughout. The slack is synthesis's own estimate of the layout,
not a timing of a placement.

The package now sets ``N_BINS = 32``. With the lane's RTL of run
``eom_lane-place-5`` that gives 38,056 cells, 8,562 registers and 5,368.7 um2.
