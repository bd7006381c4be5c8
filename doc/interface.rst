Interface
=========

This page gives everything that is seen at the ports and registers of
``elara_eom`` and of its lane partition ``eom_lane``, fully enough to verify
the design from it. The sizes come from the package ``eom_pkg``: ``N_BINS``
voltage bins per pattern, ``ROWS = 4 * N_BINS`` histogram rows a bank.

Top-level ports
---------------

All resets are active low and asynchronous at the port. Every other input is
sampled on the rising edge of the clock given in the table.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.41 GHz (709 ps in the constraints).
   * - ``core_rst_n``
     - in
     -
     - Core reset. Minimum length 40 ns.
   * - ``apb_clk``, ``apb_presetn``
     - in
     -
     - APB3 clock (200 MHz) and reset. Minimum reset length 40 ns.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB3 requester signals. Only word accesses exist: ``apb_paddr[1:0]``
       is ignored.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB3 completer signals, each driven by an apb_clk register.
   * - ``irq``
     - out
     - apb_clk
     - Level interrupt, ``(DONE and IRQ_ENABLE.DONE) or (FAULT and
       IRQ_ENABLE.FAULT)``, from an apb_clk register.
   * - ``rx_clk<i>``, ``rx_rst_n<i>``
     - in
     -
     - Recovered clock of lane i (830.08 MHz, within 100 ppm) and its reset.
       Minimum reset length 10 ns.
   * - ``mon<i>_valid``
     - in
     - rx_clk<i>
     - The word carries four symbols. A word with valid low still advances
       the tag and is counted as a slot, with no hits.
   * - ``mon<i>_sample[31:0]``
     - in
     - rx_clk<i>
     - Symbol k's equalized sample, two's complement, in bits ``8k+7:8k``.
       Symbol 0 is the earliest.
   * - ``mon<i>_decision[7:0]``
     - in
     - rx_clk<i>
     - Symbol k's decision (PAM4 level 0 to 3) in bits ``2k+1:2k``.
   * - ``mon<i>_prior[1:0]``
     - in
     - rx_clk<i>
     - Decision of the symbol just before symbol 0.
   * - ``mon<i>_tag[15:0]``
     - in
     - rx_clk<i>
     - Word tag. It advances by one on every word slot, valid or not.
   * - ``phase<i>_code[4:0]``, ``phase<i>_load``
     - out
     - rx_clk<i>
     - Monitor phase command. ``phase<i>_code`` holds the commanded phase.
       ``phase<i>_load`` is high for one rx_clk cycle with each command,
       also when the code is unchanged.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     -
     - Scan clock (100 MHz), scan mode (every clock root takes scan_clk) and
       shift enable. Functional mode needs both low.
   * - ``scan_in[44:0]``, ``scan_out[44:0]``
     - in, out
     - scan_clk
     - Scan chains. Chain ``5i + k`` is chain k of lane i (k = 0 to 3 on the
       lane's core clock tree, k = 4 on its rx clock tree). Chains 40 to 43
       are on the top's core clock tree and chain 44 on its APB clock tree.

Hits
----

Each symbol k of a valid word gives one hit. Its pattern is
``4 * previous_decision + decision_k``, where the previous decision of
symbol 0 is ``mon_prior`` and that of symbol k > 0 is the decision of symbol
k - 1 of the same word. Its voltage bin is
``((sample_k ^ 0x80) * N_BINS) >> 8``, a value from 0 to N_BINS - 1.

Bin b of pattern p lies in histogram row ``p * N_BINS / 4 + b / 4``, in
count field ``b mod 4`` of that row. A histogram row is 128 bits: count field
j is bits ``32j+31:32j``, an unsigned count of hits.

Sweeps
------

A sweep measures the phases from ``PHASE_RANGE.FIRST`` to
``PHASE_RANGE.LAST`` in increasing order modulo 32 (one phase when they are
equal). For each phase the monitor:

1. commands the phase on every lane that ``LANE_ENABLE`` enables at that
   moment, and takes the tag at which each lane applied it,
2. starts one dwell window in each of those lanes at the start tag, which is
   ``SETTLE_WORDS`` beyond the latest of the applied tags, so that every
   lane counts the same symbols,
3. counts every hit of ``DWELL_WORDS`` slots into that phase's histogram
   bank, and
4. fits each pattern's tails and writes one result row per enabled lane at
   address ``phase * 8 + lane``.

A phase whose command finds ``LANE_ENABLE`` at 0 is skipped, with no
command, no row and no bank hand-over, so ``STATUS.FIT_BANK`` does not
change and ``STATUS.HELD`` does not set.

Histogram accumulation of one phase overlaps the fit of the previous one.
If the fit is slower than a dwell, the next dwell waits; no hit is dropped.
At the end ``STATUS.DONE`` sets.

A lane whose rx side is in reset, which delivers no slot for ``TIMEOUT``
core cycles, or which misses the start tag, has its window ended at once
with its flag; its row is still written, with ``GOOD`` low, and the other
lanes go on.

Result rows
-----------

A result row is 256 bits. The contour fields fill bits 239:0 and the status
bits 255:240.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``10f+9:10f``
     - Contour field ``f = (eye * 4 + ber) * 2 + edge``: eye 0 to 2 (between
       levels 0-1, 1-2 and 2-3), ber 0 to 3 (``BER_TARGET<ber>``), edge 0
       for the lower and 1 for the upper contour. The value is a voltage in
       offset-binary sample codes with two fractional bits (unsigned 8.2);
       its exact derivation is in the fitter and fusion section of the
       specification.
   * - 240
     - ``GOOD``: the window ran its full length with no flag below.
   * - 246:241
     - Lane flags of the dwell: missed start, tag slip, overflow, no slot,
       rx reset, stopped (bits 241 to 246 in that order).
   * - 247
     - ``FIT_FAIL``: some tail that a contour needs could not be fitted
       (too few tail points, or a slope of zero or of the wrong sign).
   * - 255:248
     - Zero.

Registers
---------

Registers are 32 bits at word addresses. Bits not listed read as zero and
ignore writes. An access to an address that is not listed, a write to a
read-only register or window, and any access while the core side is in reset
end with ``apb_pslverr`` high; such a write changes nothing and such a read
returns zero.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x454F4D01
     - Identification and version.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``START``: write 1 to start a sweep; ignored while
       ``STATUS.BUSY``; leaves ``STATUS.DONE`` as it is (set until written
       1); reads 0. bit 1 ``ABORT``: write 1 to end the running
       sweep after the current phase; the current windows end at once, with
       the stopped flag, and their rows are written; before the phase's
       windows are armed it ends the sweep with no row for that phase,
       although the lanes have seen ``phase<i>_load``; reads 0. bit 2
       ``HOLD``: while set, a finished bank waits before the fit, so that
       you can read its raw histograms.
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x20
     - bit 0 ``BUSY`` (RO) a sweep is running. bit 1 ``DONE`` (W1C) a sweep
       has ended. bit 2 ``FAULT`` (W1C) some lane flag was set. bit 3
       ``CLEARING`` (RO) the banks are being zeroed after a core reset.
       bit 4 ``HELD`` (RO) a finished bank waits for ``HOLD`` to clear.
       bit 5 ``FIT_BANK`` (RO) the bank that the fit owns. bits 12:8
       ``PHASE`` (RO) the phase of the current or last dwell.
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 1 ``DONE``, bit 2 ``FAULT``.
   * - 0x0010
     - ``LANE_ENABLE``
     - RW
     - 0xFF
     - bits 7:0, one a lane. Sampled at each phase command.
   * - 0x0014
     - ``PHASE_RANGE``
     - RW
     - 0x1F00
     - bits 4:0 ``FIRST``, bits 12:8 ``LAST``.
   * - 0x0018
     - ``DWELL_WORDS``
     - RW
     - 0x10000
     - bits 28:0, slots in each window. 0 is taken as 1 and values above
       2^28 as 2^28.
   * - 0x001C
     - ``SETTLE_WORDS``
     - RW
     - 64
     - bits 15:0, words from the latest applied tag to the start tag. Must
       be at least 16 and below 2^15: the arm reaches lanes 5 to 7 about 13
       words after their applied tag, and a smaller value makes them miss
       the start.
   * - 0x0020
     - ``TIMEOUT``
     - RW
     - 1024
     - bits 15:0, core cycles without a slot, or without a phase tag after a
       phase command, after which a lane is given up for the phase. 0
       disables the time-out. Use 0 or at least 64. A phase answer takes up
       to about 20 core cycles and slots come one or two core cycles apart,
       so a smaller value gives up lanes that answer in time (below about
       16 every lane in the deskew), and 1 ends windows between slots.
   * - 0x0024 + 4k
     - ``BER_TARGET<k>``
     - RW
     - see the fitter section
     - bits 15:0, target k = 0 to 3, coded as the fitter and fusion section
       of the specification gives.
   * - 0x0040 + 4i
     - ``LANE_FLAGS<i>``
     - RO, W1C
     - 0
     - bits 5:0 the lane flags (as in the result row) seen in any of lane
       i's windows since they were last cleared (W1C). bit 8 (RO) lane i's
       rx side is in reset now, 0 while the lane is disabled.
   * - 0x0060
     - ``HIST_BANK``
     - RW
     - 0
     - bit 0, the bank that the histogram window reads.
   * - 0x0080 + 4k
     - ``ROW_VALID<k>``
     - RO
     - 0
     - bit j: result row ``32k + j`` was written since the last core reset.
   * - 0x2000 to 0x3FFC
     - result window
     - RO
     -
     - Result row ``paddr[12:5]``, word ``paddr[4:2]`` (word w holds row bits
       ``32w+31:32w``). Reading word 0 loads the whole row into a holding
       register and returns its word 0. Words 1 to 7 return the holding
       register, whatever row address they carry.
   * - 0x8000 to 0xFFFC
     - histogram window
     - RO
     -
     - Lane ``paddr[14:12]``, row ``paddr[11:4]``, word ``paddr[3:2]`` of
       bank ``HIST_BANK``. Word 0 loads the whole 128-bit row into a second
       holding register; words 1 to 3 return that register. A row at or
       above ``ROWS`` ends with ``apb_pslverr``.

Every register except the windows keeps its value through an APB reset
alone, because the register file is in the core domain. A core reset returns
every register to its reset value.

When requests meet
------------------

Two spills to one row
  Both are added. The read-modify-write unit forwards the sum still in
  flight, so the row ends with the sum of all its increments.

A spill and the fit on one bank
  They never meet. A bank belongs either to accumulation or to the fit, and
  the banks swap only when every enabled lane's read-modify-write unit has
  written its last flush row and the fit has released the other bank.

An APB read and the fit, the fusion or a read-modify-write on one memory
  The unit that owns the memory goes first. The APB read waits for a cycle
  in which the memory is idle, and returns the whole row as it stands then:
  before or after the owner's write, never a mix of the two, since every
  write is a whole row.

A histogram read and the fit's clear of the same bank
  The fit clears each row after it has read it, and the other bank is
  accumulating, so a histogram read outside a hold returns rows of mixed
  age, and the values are not defined. Set ``CTRL.HOLD`` before the dwell
  ends. The finished bank then waits, with ``STATUS.HELD`` high, before the
  fit, and every row of it (bank ``STATUS.FIT_BANK``) reads the whole
  histogram of that phase for as long as ``HOLD`` stays set. The read
  competes only with the accumulation in the other bank, which has its own
  memory. Clear ``HOLD`` to let the fit start.

An APB read of a result row while the fusion writes it
  The word-0 read takes the old row or the new one whole. Words 1 to 7 come
  from the holding register, so the eight words of one read are from one
  sweep.

An APB write during a dwell
  ``PHASE_RANGE``, ``DWELL_WORDS``, ``SETTLE_WORDS``, ``TIMEOUT`` and
  ``BER_TARGET<k>`` are copied when the sweep starts and ``LANE_ENABLE`` at
  each phase command, so a write during a dwell acts at the next sweep or
  the next phase. ``HOLD`` acts at the next bank hand-over. ``IRQ_ENABLE``
  and the W1C bits act at once.

A W1C and the event that sets the same flag
  A W1C of ``STATUS.DONE``, ``STATUS.FAULT`` or a ``LANE_FLAGS<i>`` bit in
  the cycle in which that flag sets leaves the flag set.

A phase command during a flush
  The top sends the next phase command only after the banks have swapped,
  so every lane has drained by then. A flush takes about 2 x ``ROWS`` core
  cycles, more than the settle time, so an earlier command would make the
  lanes miss the next start. A lane that gets a command during a flush
  takes it, since its rx side does not take part in the flush. A lane's
  enable bit, sampled at each command, is applied only after it has
  drained.

START while the banks are cleared after a core reset
  The sweep waits until the clear has ended and copies its settings then,
  so a write made between ``START`` and the end of the clear is taken by
  that sweep.

Two APB transfers
  They complete in order, one at a time, each applied exactly once. A
  transfer cut short by ``apb_presetn`` is applied once or not at all.

Lane partition ports
--------------------

``eom_lane`` has ``core_clk``, ``core_rst_n``, ``rx_clk``, ``rx_rst_n``, the
``mon_*`` and ``phase_*`` ports of one lane without the index, ``scan_clk``,
``scan_mode``, ``scan_en``, ``scan_in[4:0]`` and ``scan_out[4:0]``, and the
ports below towards the top. Each is launched or captured by a core_clk
flip-flop at the partition edge, on both sides. All pulses are one core_clk
cycle long.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``ctl_enable``
     - in
     - Lane enable. The lane's clock gates stop both clock trees while it is
       low and the lane is out of reset. The top changes it only while the
       lane is idle.
   * - ``ctl_phase_load``, ``ctl_phase_code[4:0]``, ``ctl_phase_seq``
     - in
     - Phase command (pulse, code and sequence bit). The top flips the
       sequence bit with every command to the lane. Dropped while the rx
       side is in reset. A command that arrives while an earlier one is
       still crossing replaces it: the lane keeps the newest command, sends
       it across once the earlier one has returned, and answers only the
       newest.
   * - ``ctl_arm``, ``ctl_start_tag[15:0]``, ``ctl_dwell_words[28:0]``,
       ``ctl_bank``
     - in
     - Start of a window (pulse), its start tag, its length in slots (1 to
       2^28) and the bank bit that its spills carry. Ignored while a window
       or its flush is in progress.
   * - ``ctl_stop``
     - in
     - Pulse. Ends the window at once, with the stopped flag, if one is in
       progress; ignored otherwise.
   * - ``ctl_timeout[15:0]``
     - in
     - No-slot time-out in core cycles (0: none).
   * - ``sts_phase_done``, ``sts_phase_tag[15:0]``, ``sts_phase_seq``
     - out
     - Pulse when the rx side has driven ``phase_load``, with the tag of the
       monitor word that the lane captured on the same rx_clk edge and the
       sequence bit of the command that it answers. The top takes an answer
       only if its sequence bit equals that of its newest command to the
       lane, so an answer to an abandoned command is never taken for a new
       one.
   * - ``sts_window_end``, ``sts_window_flags[5:0]``
     - out
     - Pulse when a window ends, normally or early, with the flags seen in it
       (missed start, tag slip, overflow, no slot, rx reset, stopped in bits
       0 to 5). The flush follows.
   * - ``sts_busy``
     - out
     - A window is armed, counting or flushing.
   * - ``sts_rx_reset``
     - out
     - The lane's rx side or its elastic buffer is in reset.
   * - ``spill_valid``, ``spill_row[7:0]``, ``spill_bank``,
       ``spill_count[47:0]``, ``spill_last``
     - out
     - One histogram row's increments: count field j of the row gets
       ``spill_count[12j+11:12j]``. ``spill_valid`` is never high in two
       cycles in a row. ``spill_last`` marks the last row of a flush.

The top gives a lane up for a phase's deskew if ``sts_rx_reset`` is high
in any cycle from the command to the answer, or if ``TIMEOUT`` core cycles
pass without an answer. It still arms the lane. A lane whose rx side is
still in reset at the arm ends its window at once with its flag, and one
whose rx clock has stopped ends it with the no-slot flag after ``TIMEOUT``
cycles. After a give-up by the time-out the top commands the
phase once more to the lanes that answered, so they see ``phase<i>_load``
twice, and the start tag counts from their second answers.

Every window that ``ctl_arm`` starts ends with exactly one
``sts_window_end`` followed by exactly one flush, which sends every row
``0`` to ``ROWS - 1`` once and marks the last. A lane that is disabled or in
core reset holds its ``sts_*`` and ``spill_*`` outputs low, and the top
ignores the outputs of a disabled lane.

A carry is written to its bank within 8 core cycles of the edge that sets
its flag, when no other row is pending: at most 3 cycles in the lane, up to
the edge that launches ``spill_valid``, and at most 5 in the top, including
the extra register stage of lanes 5 to 7.

Port timing
-----------

Each port of both levels has a clock, a budget and a reference point in
each mode. The budget is the input or output delay that the constraints set,
as a minimum and a maximum in ns. It counts either from the clock's port,
with no clock latency (``port`` in the table), or from the mean clock arrival
at the registers of the same level on that clock (``mean``). For a port of
``elara_eom`` that mean is taken over the top's registers alone, not over a
lane's, and for a port of ``eom_lane`` over the lane's registers. In shift
mode all ports are timed on scan_clk. The table also shows where case
analysis holds a port.

.. list-table::
   :header-rows: 1
   :widths: 8 30 6 10 12 12 10 12

   * - Level
     - Ports
     - Dir
     - Func clock
     - Func (ns)
     - Func reference
     - Shift (ns)
     - Shift reference
   * - top
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - 0 / 2.5
     - mean
     - 0 / 2.5
     - mean
   * - top
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - apb_clk
     - 0 / 2.75
     - mean
     - 0 / 2.75
     - mean
   * - top
     - ``mon<i>_valid``, ``mon<i>_sample[31:0]``, ``mon<i>_decision[7:0]``,
       ``mon<i>_prior[1:0]``, ``mon<i>_tag[15:0]``
     - in
     - rx_clk<i>
     - 0 / 0.48
     - ``rx_clk<i>`` port
     - 0 / 0.48
     - mean
   * - top
     - ``phase<i>_code[4:0]``, ``phase<i>_load``
     - out
     - rx_clk<i>
     - 0 / 0.54
     - ``rx_clk<i>`` port
     - 0 / 0.54
     - mean
   * - top
     - ``scan_in[44:0]``
     - in
     -
     - held at 0
     -
     - 0 / 5
     - mean
   * - top
     - ``scan_out[43:0]``
     - out
     - core_clk
     - 0 / 0.3545
     - mean
     - 0 / 5
     - mean
   * - top
     - ``scan_out[44]``
     - out
     - apb_clk
     - 0 / 2.75
     - mean
     - 0 / 5
     - mean
   * - top
     - ``core_rst_n``
     - in
     - core_clk
     - 0 / 0, bound 0.6
     - ``core_clk`` port
     - 0 / 5, held at 1
     - ``scan_clk`` port
   * - top
     - ``apb_presetn``
     - in
     - apb_clk
     - 0 / 0, bound 0.6
     - ``apb_clk`` port
     - 0 / 5, held at 1
     - ``scan_clk`` port
   * - top
     - ``rx_rst_n<i>``
     - in
     - rx_clk<i>
     - 0 / 0, bound 0.6
     - ``rx_clk<i>`` port
     - 0 / 5, held at 1
     - ``scan_clk`` port
   * - top
     - ``scan_mode``, ``scan_en``
     - in
     -
     - held at 0
     -
     - held at 1
     -
   * - lane
     - ``mon_*``
     - in
     - rx_clk
     - 0 / 0.48
     - ``rx_clk`` port
     - 0 / 0.48
     - ``scan_clk`` port
   * - lane
     - ``phase_*``
     - out
     - rx_clk
     - 0 / 0.54
     - ``rx_clk`` port
     - 0 / 0.54
     - ``scan_clk`` port
   * - lane
     - ``ctl_*``
     - in
     - core_clk
     - 0 / 0.3545
     - mean
     - 0 / 0.3545
     - mean
   * - lane
     - ``sts_*``, ``spill_*``
     - out
     - core_clk
     - 0 / 0.3545
     - mean
     - 0 / 0.3545
     - mean
   * - lane
     - ``scan_in[4:0]``
     - in
     -
     - held at 0
     -
     - 0 / 5
     - mean
   * - lane
     - ``scan_out[3:0]``
     - out
     - core_clk
     - 0 / 0.3545
     - mean
     - 0 / 5
     - mean
   * - lane
     - ``scan_out[4]``
     - out
     - rx_clk
     - 0 / 0.54
     - mean
     - 0 / 5
     - mean
   * - lane
     - ``core_rst_n``
     - in
     - core_clk
     - 0 / 0, bound 0.6
     - ``core_clk`` port
     - 0 / 0, bound 0.6
     - ``scan_clk`` port
   * - lane
     - ``rx_rst_n``
     - in
     - rx_clk
     - 0 / 0, bound 0.6
     - ``rx_clk`` port
     - 0 / 0, bound 0.6
     - ``scan_clk`` port
   * - lane
     - ``scan_mode``, ``scan_en``
     - in
     -
     - held at 0
     -
     - held at 1
     -

The clock ports have no budget. core_clk, apb_clk and the rx_clk ports are
held at 0 in shift mode, and scan_clk is held at 0 in func mode.

The top has no rx_clk registers, so its ``mon<i>`` and ``phase<i>`` ports
count from the ``rx_clk<i>`` port in func mode. Each runs through a port
buffer to the lane, which times the same pins against its ``rx_clk`` port
and pads hold behind them for its clock insertion. In shift mode both
count from the mean scan_clk arrival at the top's registers, as the scan
ports do. The lanes take scan_clk from a chain of repeaters along the lane
row, which reaches lane 0 first and lane 7 about 320 ps later at the slow
corner. The last repairs put delay cells at the scan_clk pins of the lanes
that the chain reaches first, until each lane's phase outputs, which it
launches, hold against that mean by 35 ps at the fast corner; until those
cells stand, the layout steps time the phase outputs in shift mode from the
``scan_clk`` port.

Each scan chain ends in a gate that holds its ``scan_out`` at 0 while
``scan_mode`` is 0, so in func mode no path reaches ``scan_out[44:0]`` of
the top or ``scan_out[4:0]`` of a lane. Their func budgets serve only to
constrain all outputs. Chain 44 of the top runs on apb_clk and takes the
budget of the APB outputs. Chain 4 of the lane runs on rx_clk and takes that
of the phase outputs, and the other chains take that of the lane's core_clk
outputs.

Each raw reset enters only the first stages of its synchronizers. It is
bounded to 0.6 ns from the port to those stages, with clock latency left
out and no hold check, and its input delay of 0 only gives it a clock. In
shift mode case analysis holds the top's raw resets released, so the tester
must keep them high while it shifts. Also in shift mode, the top's
paths through the lanes' ``ctl_*``, ``sts_*`` and ``spill_*`` pins are
false paths, because ``scan_en`` holds all scan flip-flops on their scan
inputs.

The sign-off configurations of both levels hold the constraints to these
budgets, with ``against = "pin"`` for the lane's ``mon_*`` and ``phase_*``
ports. Flat timing of the whole
block (``make flat-timing``) reads the top's constraints with the lanes'
registers left out of the means, and fails if a port delay counts from
another reference than the table gives.
