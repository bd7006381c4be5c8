Top level
=========

The top level ``elara_eom`` holds the eight lane partitions, the seventeen
memories and the logic that joins them: one read-modify-write unit per lane
beside its two histogram banks, the dwell controller, the fitter and fusion,
the register file and the APB3 completer with its crossing. Everything but
the APB completer runs on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Instance
     - Module
     - Function
   * - ``u_lane[0]`` to ``u_lane[7]``
     - ``eom_lane``
     - Lane partitions, one per monitor port.
   * - ``u_hist_bank[i].u_rmw``
     - ``eom_rmw``
     - Adds each spill of lane i into its bank, clears both banks after a
       core reset, and reports when a flush has drained.
   * - ``u_hist_bank[i].u_bank[0..1]``
     - ``eom_hist_ram``
     - Ping-pong histogram banks of lane i (fakeram_256x128).
   * - ``u_hist_bank[i].g_bank[0..1].u_port``
     - ``eom_bank_port``
     - Port multiplexer of one bank: clear, owner, then APB.
   * - ``u_result_table``
     - ``eom_result_ram``
     - Result table (fakeram7_256x256), written by the fusion.
   * - ``u_dwell``
     - ``eom_dwell_ctl``
     - Sweeps the phases, deskews the lanes, arms the windows, swaps the
       banks and hands them to the fitter.
   * - ``u_fitter``
     - ``eom_fitter``
     - Fits each finished bank and writes the result rows.
   * - ``u_regs``
     - ``eom_regs``
     - Register file, holding registers, ``ROW_VALID`` and memory reads for
       APB, in the core domain.
   * - ``u_apb``
     - ``eom_apb``
     - APB3 completer and the apb_clk half of the crossing.
   * - ``u_apb_core``
     - ``eom_apb_core``
     - core_clk half of the APB crossing.

Each lane's read-modify-write unit, bank multiplexers and banks sit in one
generate block, ``u_hist_bank[i]``, so that a macro's path is
``u_hist_bank[i].u_bank[b].u_ram``.

Clock roots
-----------

An ``eom_clock_mux`` at the top's core_clk root and another at its apb_clk
root select ``scan_clk`` when ``scan_mode`` is high. Each lane has its own
muxes, so the ``core_clk`` port goes to every lane's ``core_clk`` port
before the top's mux, and ``rx_clk<i>`` goes straight to lane i. The
memories are clocked by the top's core_clk root, and their chip enables are
held low while ``scan_mode`` is high.

Sweeps and dwell control
------------------------

Writing ``CTRL.START`` copies ``PHASE_RANGE``, ``DWELL_WORDS``,
``SETTLE_WORDS``, ``TIMEOUT`` and the four ``BER_TARGET`` registers into the
dwell controller and sets ``STATUS.BUSY``. ``DWELL_WORDS`` is clamped as it
is copied (0 becomes 1, values above 2^28 become 2^28). If the banks are
still being cleared after a core reset, the sweep starts and the settings
are copied when the clear ends. Each phase then goes through the steps below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Action
   * - Bank wait
     - The phase waits until the previous phase's bank has been swapped
       out, so that the accumulation bank is one that the fitter has
       released and cleared.
   * - Command
     - ``LANE_ENABLE`` is sampled into the phase's lane set. A lane that
       joins the set has ``ctl_enable`` raised, and the command waits 32
       core cycles so that the lane's clocks run. ``ctl_phase_load`` with
       the phase code is then sent to every lane in the set, and each of
       those lanes' ``ctl_phase_seq`` bits is flipped with it.
   * - Deskew
     - Each lane's ``sts_phase_tag`` is taken with its ``sts_phase_done``
       if ``sts_phase_seq`` equals the lane's ``ctl_phase_seq``, and any
       other answer is ignored. A lane is given up for the deskew if it
       shows ``sts_rx_reset`` in any cycle before its answer is taken, the
       cycle of the answer included, or if ``TIMEOUT`` core cycles pass
       after the command without an answer. It is still armed, so that its
       window ends and flushes with its flag. If a lane was given up by the
       time-out, the other lanes' tags have run on while they waited, so
       the command goes once more, with new sequence bits, to the lanes
       that were not given up, and their new answers set the start. This
       happens at most once a phase.
   * - Start tag
     - The start tag is the latest applied tag plus ``SETTLE_WORDS``, taken
       modulo 2^16. The latest tag is the one from which every other
       applied tag lies less than 2^15 behind, and it is found by comparing
       the lanes one a cycle. If every lane was given up, the start tag is
       ``SETTLE_WORDS``.
   * - Arm
     - One ``ctl_arm`` pulse goes to every lane of the set with the start
       tag, the clamped ``DWELL_WORDS``, ``TIMEOUT`` and the accumulation
       bank in ``ctl_bank``.
   * - Window end
     - Each armed lane's ``sts_window_end`` and flags are recorded, and the
       flags are ORed into ``LANE_FLAGS<i>``. Once every armed lane has
       ended, the next phase begins with its bank wait.
   * - Drain
     - Each armed lane's read-modify-write unit reports that it has written
       the row marked last. Once all have, the banks swap.

The sequence bit keeps an answer to an abandoned command from being taken
for a new one. After ``ABORT`` in the deskew and a new ``START`` the
command usually carries the same phase code, so the code can't tell the
answers apart. The lane answers only the newest command that it has taken
(:doc:`lane`), and the bit covers an older answer still in the register
stages.

A lane drops a command only while its elastic buffer is in reset, and it
then shows ``sts_rx_reset``, which reaches the top after the command was
sent. The rx reset rule therefore gives such a lane up even when
``TIMEOUT`` is 0, and the sweep goes on. A lane whose rx_clk stops during
the deskew gives neither an answer nor ``sts_rx_reset``. With ``TIMEOUT``
at 0 it holds the deskew until rx_clk runs again or you write ``ABORT``.

The phase command waits for the swap instead of overlapping the flush,
because a flush takes about ``2 * ROWS`` core cycles (about 230 words at
``N_BINS`` = 40). A start tag taken before the flush would already lie
behind the lanes when they are armed after it. The cost is one flush per
phase, well under 1% of a dwell of the reset length.

The phases run from ``FIRST`` to ``LAST`` in increasing order modulo 32.
``STATUS.PHASE`` shows the phase of the current or last dwell. After the
last phase has swapped, the controller waits until the fitter has released
the last bank, then sets ``STATUS.DONE`` and clears ``STATUS.BUSY``.
``STATUS.FAULT`` sets with any window that ends with a flag. Between sweeps
``ctl_enable`` follows ``LANE_ENABLE``, so that ``LANE_FLAGS<i>`` bit 8
shows the rx reset of every enabled lane. Write 0 to a lane's enable bit to
stop its clocks while no sweep runs.

A lane whose enable bit is cleared keeps ``ctl_enable`` high until its read-
modify-write unit has drained the flush of its last window, because the
lane's clock gates would otherwise stop the flush. The top ignores the
``sts_*`` outputs of a lane that is not in the current phase's set, and the
spills of a lane whose ``ctl_enable`` is low.

Lanes 5 to 7 sit under the PLL, farthest from the memories, so their
``ctl_*``, ``sts_*`` and ``spill_*`` signals, the sequence bits included,
pass one extra register stage in each direction. Their phase command and
arm reach the lane one core cycle after those of lanes 0 to 4, and their
tags and window ends arrive one cycle later. The deskew waits for the
reports whenever they come.

``SETTLE_WORDS`` must cover the time from the latest applied tag to the arm
at the lane, less the words that wait in the lane's elastic buffer. The
table counts that time in core cycles. It comes to about 13 words for lanes
5 to 7, so use ``SETTLE_WORDS`` of 16 or more. A smaller value can make the
farthest lanes miss the start tag and end their windows with that flag.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the path from the applied tag to the arm
     - Lanes 0-4
     - Lanes 5-7
   * - lane: phase report into the core and out
     - about 6
     - about 6
   * - extra register stage, status
     - 0
     - 1
   * - dwell control: input register, deskew, 8 comparisons, start tag, arm
     - 12
     - 12
   * - extra register stage, control
     - 0
     - 1
   * - lane: arm taken and checked
     - 2
     - 2
   * - total, core cycles (words at 0.59 a cycle)
     - about 20 (12)
     - about 22 (13)

Bank ownership and the swap
---------------------------

Each lane has two banks. One accumulates the current phase and the other
belongs to the fit. ``STATUS.FIT_BANK`` gives the fit's bank, and the
accumulation bank is the other one. Every bank has a port multiplexer that
serves its users in a fixed order of priority.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Priority
     - Accumulation bank
     - Fit bank
   * - 1
     - clear after a core reset
     - clear after a core reset
   * - 2
     - the lane's read-modify-write unit
     - the fitter
   * - 3
     - APB read, in a cycle that the owner leaves idle
     - APB read, in a cycle that the owner leaves idle

The swap follows these rules:

* The banks swap only when every lane armed in the phase has reported that
  it drained, and the fitter has released the fit bank (its ``done`` pulse,
  or no fit since the last swap). A lane's own window status is not used,
  because the last flush rows are still in the read-modify-write pipeline
  when the lane ends its flush.
* At the swap the finished bank becomes the fit bank and the released bank
  becomes the accumulation bank. The fitter gets a ``start`` pulse with the
  bank, the phase, the armed lanes and their six flags each. If
  ``CTRL.HOLD`` is set at the swap, the pulse waits until ``HOLD`` is
  cleared, and ``STATUS.HELD`` is high meanwhile, so that you can read the
  raw histograms through the histogram window.
* The next phase's command waits for the swap, so a fit slower than a dwell
  holds the next dwell back and no hit is dropped.

Each spill carries the bank bit that the lane was armed with. The read-
modify-write unit addresses that bank, and an assertion checks that it is
always the accumulation bank.

The fitter's accesses
---------------------

The fitter reads and clears the fit bank of one lane a cycle through
``hist_req``. The request is always granted in its own cycle, registered,
and sent to the bank, and its read data is returned with ``hist_rvalid``
three cycles after the grant. Result rows are written through
``result_req``, which is also granted in its own cycle. The write reaches
the result table on the edge that ends that cycle, and sets the row's bit of
``ROW_VALID`` on the same edge.

Read-modify-write unit
----------------------

Each unit takes one spill at most every second cycle. Every spill needs one
read and one write on a single-ported memory, so at that rate the port is
busy in every cycle. The read is issued from a request register, the read
data is registered, and the sum is formed from that register and written on
the next edge. A read and a write are therefore two edges apart.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Edge (lanes 0-4)
     - Action
   * - spill
     - E0
     - The lane launches ``spill_valid`` from its edge flip-flop.
   * - request
     - E1
     - The request register takes row, bank, increments and the last mark.
       The address goes to the bank in the same cycle.
   * - read
     - E2
     - The bank reads the row.
   * - data
     - E3
     - The row is registered, and so are the increments.
   * - write
     - E4
     - Each count field plus its 12-bit increment is written back. The sum
       is also registered for forwarding.

Lanes 5 to 7 add their extra register stage ahead of the request register,
so each edge is one later. A request waits one cycle in its register when
the cycle after its capture holds the previous request's write. It can
never wait longer, and the register is always free when the next spill
arrives, because spills are at least two cycles apart. An assertion
checks in every bench run that a spill arriving at an idle unit is written
on the fourth edge after it (E4 above), which with the lane's three cycles
gives the 8-cycle carry budget of the interface.

A read returns the row as written on earlier edges. The previous request's
sum is therefore missing from the read only when its read came exactly one
edge before, which happens when that request waited. The unit then takes
the registered sum in place of the read data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Previous request to the same row
     - Base of the addition
   * - read one edge before (previous request waited)
     - the previous sum, from the forwarding register
   * - read two edges before
     - cannot happen, since the port holds that write
   * - read three or more edges before
     - the row as read, which already holds the previous sum

The carry budget runs from the edge that sets a counter's flag to the edge
that writes its bank.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Lanes 0-4
     - Lanes 5-7
     - Limit
   * - lane, flag to ``spill_valid``
     - 3
     - 3
     -
   * - extra register stage
     - 0
     - 1
     -
   * - request, read, data, write
     - 4
     - 4
     -
   * - total with no other row pending
     - 7
     - 8
     - 8
   * - total behind another row's write
     - 8
     - 9
     - not bounded

A request that waits behind another row's write takes one cycle more. The
limit holds only when no other row is pending, as the interface states.

When a unit writes the row marked last, it sends a drained pulse to the
dwell controller on the next edge.

Clear after reset
-----------------

After every core reset each unit writes zero to rows 0 to ``ROWS - 1`` of
both its banks, one row a cycle in both at once, which takes ``ROWS``
cycles (160 at ``N_BINS`` = 40). ``STATUS.CLEARING`` is high until every
unit has finished, and no window is armed before. Rows at and above
``ROWS`` are never used, so they are not cleared. The result table is not
cleared. ``ROW_VALID`` marks the rows written since the core reset instead,
and an unmarked row reads as whatever the memory holds.

The fitter clears each row after it reads it, so a bank is all zero when it
is released and no other clear is needed between phases.

APB completer and crossing
--------------------------

The completer is on apb_clk and the register file on core_clk. A transfer
crosses as a toggle handshake with held data. The completer decodes
``apb_paddr`` in the setup phase, and at the edge that ends it captures the
address, direction and write data and toggles the request. The core side
synchronizes the toggle in three stages, performs the access, holds the read
data in a register and toggles the acknowledge, which the completer
synchronizes in three stages. Every error is decided by the completer
itself, from the address decoded in the setup phase and from the state of
the crossing. ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` are registers, so no path leads from an APB input to an APB
output. An access phase that has no transfer behind it, because its setup
phase came while the completer was still held in reset, ends with
``apb_pslverr`` and zero data in its second cycle. This holds for every
access whose setup phase comes in the four APB cycles in which the
synchronized APB reset still holds the completer.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Access
     - Access phase, APB cycles
   * - unlisted address, write to a read-only register or window,
       histogram row at or above ``ROWS``, or core side in reset
     - 1, with ``apb_pslverr``
   * - setup phase while the completer is still held in reset
     - 2, with ``apb_pslverr``
   * - register, or word 1 and up of a window
     - 5 (6 if the clocks line up badly)
   * - word 0 of a window
     - 5 or 6, plus the wait for an idle memory cycle

A word-0 read waits while the memory's owner uses it. The longest such wait
is a flush, about ``2 * ROWS`` core cycles, or the fitter's pass over the
lane's fit bank. ``irq`` is formed in the core domain and passed through a
three-stage synchronizer into an apb_clk register, so it follows ``STATUS``
and ``IRQ_ENABLE`` about four APB cycles late.

The crossing is reset as one unit. Each half holds itself in reset while its
own domain's reset or the other half's, synchronized in three stages, is
asserted:

* the core half is held by the core reset or the synchronized APB reset, and
* the APB half is held by the APB reset or the synchronized reset of the
  core half.

A half that is held in reset clears its toggles one edge after its reset
register rises, so the other side always sees the reset before the toggle
moves, and never takes that move for a transfer. While the APB half is held,
every access ends with ``apb_pslverr``. A transfer that is waiting when the
APB half enters reset ends with ``apb_pslverr`` at once.

Resets
------

Each raw reset is sampled by a three-stage synchronizer on its own clock.
The top's core reset then passes two pipelined tree stages and its APB reset
one, so the top's core flip-flops are reset five core cycles after the raw
reset is sampled and its APB flip-flops four APB cycles after.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What it does at the top
   * - ``core_rst_n``
     - Resets the dwell controller, the read-modify-write units, the
       fitter, every register and ``ROW_VALID``, and ends any sweep without
       ``DONE``. It holds the core half of the APB crossing, and through it
       the APB half, so accesses end with ``apb_pslverr``. The lanes reset
       their own core sides. After it the units clear both banks of every
       lane. Accesses end with ``apb_pslverr`` until the APB half has seen
       the core half leave reset, about four APB cycles later.
   * - ``apb_presetn``
     - Resets the completer and holds both halves of the crossing. The
       registers keep their values and a sweep goes on. A transfer cut
       short by it is applied once or not at all. Accesses in the first
       eight or so APB cycles after it ends, while the APB half waits for
       the core half, end with ``apb_pslverr``.
   * - ``rx_rst_n<i>``
     - Has no flip-flop of the top's own. Lane i shows ``sts_rx_reset``,
       its window ends with the rx reset flag, and its row is written with
       ``GOOD`` low while the other lanes go on. A lane that shows rx reset
       between its phase command and its answer is given up for the deskew,
       whatever ``TIMEOUT`` holds.

A reset must last until the other half of every crossing that it clears has
entered reset, so that neither half is released with a stale toggle. The
slower clock of the APB crossing is apb_clk (5 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - ``core_rst_n``
     - ``apb_presetn``
   * - sampling, one cycle of its own clock
     - 0.7 ns
     - 5 ns
   * - synchronizer, tree and half reset register on its own clock
     - 6 x 0.709 = 4.3 ns
     - 4 x 5 = 20 ns
   * - three stages and the half reset register on the far side
     - 4 x 5 = 20 ns
     - 4 x 0.709 = 2.8 ns
   * - far half's toggles cleared
     - 5 ns
     - 0.7 ns
   * - sum
     - 30.0 ns
     - 28.5 ns
   * - minimum length
     - 40 ns
     - 40 ns

The lanes' own crossings take less on the core side, because rx_clk is far
faster than apb_clk. Their derivation, and that of ``rx_rst_n<i>``, is in
the lane's section.

Scan
----

``scan_in[44:0]`` and ``scan_out[44:0]`` are declared at the top. Chain
``5i + k`` of the top's ports is connected to chain k of lane i, and chains
40 to 44 belong to the top's own flip-flops. The chains are stitched after
placement, so ``scan_out[44:40]`` is tied low in the RTL, the lanes tie
their own ``scan_out`` low, and ``scan_in[44:40]`` is unused there. The
stitching step ends each of the top's chains in an AND gate with
``scan_mode``, as it does in the lane (:doc:`lane`), so every ``scan_out``
port is low while ``scan_mode`` is low.
