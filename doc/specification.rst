elara-EOM specification
=======================

elara-EOM is the statistical eye and BER-contour monitor for one octal of a
106.25 Gb/s PAM4 receiver, built in ASAP7. It takes one monitor word per
recovered-clock cycle from each of eight lane DSPs, histograms every hit by
pattern and voltage, fits the tails of each pattern in Q-scale, and keeps
bathtub contours for the three eyes in a table that you read over APB.

This page gives the design as a whole: its units, clocks, resets, modes and
main sizes. The ports and registers are in :doc:`interface`, and each unit's
own section gives its pipeline and derivations: :doc:`lane` for the lane
partition, :doc:`top` for dwell control, read-modify-write, memories and
APB, :doc:`fitter` for the fitter and fusion, and :doc:`floorplan` for the
floorplan and power grid. :doc:`protocol` gives the model-checked bank
ownership protocol, and :doc:`design_review` the faults found in the plan
with the test or run that covers each. What a chip needs is in :doc:`integration`.

Data flow
---------

A monitor word carries four symbols (an 8-bit two's-complement equalized
sample and a 2-bit decision each), the prior decision, a 16-bit tag and
valid. The tag advances by one on every word slot.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Unit
     - Level
     - Clock
     - Function
   * - Front end
     - lane
     - rx_clk
     - Forms each hit's pattern and voltage bin, in two register stages.
   * - Elastic buffer
     - lane
     - rx_clk, core_clk
     - A 16-entry asynchronous FIFO with Gray pointers carries every word
       slot into the core clock.
   * - Dwell window
     - lane
     - core_clk
     - Counts exactly ``DWELL_WORDS`` slots from the start tag, and checks
       the tags.
   * - Counter array
     - lane
     - core_clk
     - Adds all four hits of a slot to 13-bit counters in one cycle, same-bin
       collisions included.
   * - Spill scanner
     - lane
     - core_clk
     - Sends flagged rows of counters to the top, and flushes every row at
       the end of a window.
   * - Deskew and dwell control
     - top
     - core_clk
     - Commands each phase, takes the applied tags, broadcasts one start
       tag, and swaps the histogram banks.
   * - Read-modify-write
     - top
     - core_clk
     - One unit per lane adds each spill into its ping-pong histogram bank,
       with forwarding.
   * - Fitter and fusion
     - top
     - core_clk
     - Fits each pattern's tails in Q-scale and writes the bathtub
       contours of the three eyes at four BERs.
   * - APB and registers
     - top
     - apb_clk, core_clk
     - The APB3 completer, its crossing, the registers and the holding
       registers.

Throughput is four hits per lane word, on every word. Neither lane skew nor
the ppm offset stalls a lane, since each lane runs its own window from the
common start tag.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 46

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Reaches
   * - ``core_clk``
     - 709 ps
     - 20 / 8 ps
     - the top and every lane
   * - ``rx_clk0`` to ``rx_clk7``
     - 1204.5 ps
     - 30 / 8 ps
     - one lane each (``rx_clk`` in the lane)
   * - ``apb_clk``
     - 5 ns
     - 150 / 8 ps
     - the top only
   * - ``scan_clk``
     - 10 ns
     - 20 / 8 ps
     - every flip-flop in shift

The rx period is that of 830.08 MHz plus 100 ppm. The recovered clocks are
asynchronous to the core, to APB and to one another. Every crossing is a
synchronizer, a Gray-coded pointer or held data qualified by a synchronized
toggle. Each Gray pointer bit is bounded to 600 ps, and the bits of one
pointer arrive within 200 ps of each other.

An ``eom_clock_mux`` at each functional clock root selects ``scan_clk`` when
``scan_mode`` is high: the top's ``core_clk`` and ``apb_clk`` roots, and
each lane's ``core_clk`` and ``rx_clk`` roots. In each lane an
``eom_clock_gate`` after each root stops the gated branch while the lane is
disabled. It is enabled by the lane enable or by the lane's own reset, and
forced on by ``scan_en``. The reset synchronizers, the enable capture and
the partition-edge flip-flops stay on the ungated branch, so a disabled lane
still resets, can be enabled again, and holds its outputs low.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift on ``scan_clk``; the memories are disabled

Resets
------

Every reset is active low and asynchronous at its port. ASAP7's scan
flip-flops have no reset pin, so each domain samples its raw reset in a
three-stage synchronizer and distributes it synchronously through a
pipelined tree. A reset takes effect a few cycles after it is asserted and
ends a few cycles after it is released, on the domain's own clock.

Each clock crossing is reset as one unit. Each side also synchronizes the
other side's reset and holds its half in reset until both are out, so a
reset of one domain alone never leaves a Gray pointer or a toggle half
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - What it does alone
   * - ``core_rst_n``
     - 40 ns
     - Resets the top's core logic and every lane's core side, returns every
       register to its reset value, ends any sweep and clears ``ROW_VALID``.
       The elastic buffers and the APB crossing are held in reset on both
       sides, so the monitor ports drop slots and APB accesses end with
       ``apb_pslverr``. After it, the read-modify-write units zero both
       banks of every lane before the first dwell can be armed.
   * - ``apb_presetn``
     - 40 ns
     - Resets the APB completer and holds the APB crossing. The registers
       keep their values, and sweeps go on. An access cut short is applied
       once or not at all.
   * - ``rx_rst_n<i>``
     - 10 ns
     - Resets lane i's rx side and holds its elastic buffer on both sides.
       The monitor port drops slots, lane i's window ends with the rx reset
       flag, its row is written with ``GOOD`` low, and the other lanes go
       on.

Each minimum covers three synchronizer stages and the reset tree on the
slower clock of every crossing that the reset clears, with margin. The
derivations are in :doc:`lane` and :doc:`top`.

Sizes
-----

The sizing parameter is ``N_BINS``, the voltage bins per pattern, in the
package ``eom_pkg``. It is set from the first synthesis of the lane, within
24 to 56 in steps of 4, to come nearest 36,000 instances a lane.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Bins a lane
     - 16 patterns x ``N_BINS``
   * - Histogram rows a bank
     - ``ROWS = 4 * N_BINS``, four 32-bit counts a row
   * - Count field
     - 32 bits. A dwell is at most 2^28 words, so 2^30 hits a lane, and one
       bin can hold them all: 31 bits and a guard bit.
   * - Short counter
     - 13 bits, carry flag at bit 11. The peak is derived in :doc:`lane`:
       3,875 at ``N_BINS`` = 56, which needs 12 bits, and a guard bit makes
       13.
   * - Spill increment
     - 12 bits a bin, four a row
   * - Elastic buffer
     - 16 entries of 58 bits (four 10-bit hits, tag, valid, drop mark)
   * - Result row
     - 256 bits, one per lane and phase, 256 rows

Memories
--------

All are kit macros, used behind one wrapper module per kind, at the top
level only. They are clocked by ``core_clk`` and disabled in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_hist_bank[lane][0..1]``
     - fakeram_256x128
     - 16
     - ping-pong histograms, two a lane
   * - ``u_result_table``
     - fakeram7_256x256
     - 1
     - contours by lane and phase, read over APB

Both have a typical Liberty view only, so timing through them carries a 10%
derate, on their delays and on their setup and hold checks alike, and
their figures are estimates. The kit's Verilog models OR the
write data into the row, which would break every read-modify-write and
clear, so the project simulates its own models of both (plain write, X
contents at power-up, read data valid on the edge after the read) and names
them in the sign-off configuration.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Module
     - Copies
   * - Top
     - ``elara_eom``
     - 1
   * - Lane partition
     - ``eom_lane``
     - 8, ``u_lane[0]`` to ``u_lane[7]``, hardened once

Every partition output is launched by a flip-flop at its edge and every
input is captured by one. The ``ctl_*``, ``sts_*`` and ``spill_*`` paths of
lanes 5 to 7 take one extra top register stage, because those lanes sit
under the PLL, farthest from the memories.

Power and IR drop
-----------------

The static drop limit of 3% per rail is shared between the levels, since
their drops add: 0.5% inside a lane and 2.5% in the top. Each active
fakeram_256x128 is taken at 3 mW and the result table at 5 mW. The grid is
derived in :doc:`floorplan`.

Test
----

The design is full scan. Every flip-flop is a scan flip-flop (ASAP7's has
only an inverted output, so chains invert). Each chain stays inside one
clock tree: each lane has four chains on its core clock tree and one on its
rx clock tree, and the top has four on its core clock tree and one on its
APB clock tree, 45 in all. No chain ends on a synchronizer's first stage.
