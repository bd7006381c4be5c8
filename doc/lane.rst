Lane partition
==============

``eom_lane`` turns the monitor words of one lane into histogram increments
for the top. Its rx side forms four hits from each word and writes every word
slot into an elastic buffer. Its core side reads one slot a cycle, runs the
dwell window, adds the hits of each counted slot into a flop counter array,
and sends rows of counters to the top as spills. The lane is hardened once and
placed eight times. Its ports and the ``ctl_*``, ``sts_*`` and ``spill_*``
contract are in :doc:`interface`, and its sizes come from ``eom_pkg``.

The rx front end and the write side of the buffer sit at the south edge,
facing the DSP. The counter array fills the middle, with pattern lines
running across it and bin lines running up it. The spill scanner and the
boundary registers of the core side sit at the north edge.

Pipeline
--------

Every port is captured or launched by a flip-flop at the partition edge.
The table gives each register stage from a monitor word to a spill.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Clock
     - Contents
   * - Capture
     - rx_clk
     - ``mon_*`` as they arrive (boundary register)
   * - Hit
     - rx_clk
     - four hits (pattern and bin), tag and valid
   * - Buffer
     - rx_clk
     - 16 entries, written on every rx_clk cycle
   * - Read
     - core_clk
     - the slot read from the buffer
   * - Window
     - core_clk
     - the four hits and one count enable for the slot
   * - Decode
     - core_clk
     - one-hot pattern and bin lines, one register set a quadrant
   * - Counter
     - core_clk
     - 16 x ``N_BINS`` counters of 13 bits
   * - Pending, select
     - core_clk
     - flagged rows, then the row that the scanner grants
   * - Spill
     - core_clk
     - ``spill_*`` (boundary register)

Hits
----

The hit stage forms the four hits of a word as :doc:`interface` defines
them. The pattern of symbol k is ``4 * previous + decision_k`` and its bin is
``((sample_k ^ 0x80) * N_BINS) >> 8``. The bin is a product by a constant
and takes one rx_clk cycle. A word with ``mon_valid`` low still fills a slot,
with its tag, so that the core side sees every tag.

Phase command
-------------

A phase command crosses to rx_clk by a toggle handshake. The core side takes
``ctl_phase_load`` with ``ctl_phase_code`` and ``ctl_phase_seq``, holds the
code and the sequence bit, and flips a request toggle. The rx side
synchronizes the toggle in three stages. On the rx_clk edge after it sees the
toggle change, it loads ``phase_code`` and raises ``phase_load`` for one
cycle. On that same edge the capture register takes a monitor word, and the
tag of that word is the applied tag. The rx side holds it and flips a done
toggle, which the core side synchronizes in three stages. The core side then
pulses ``sts_phase_done`` with ``sts_phase_tag`` and, in ``sts_phase_seq``,
the sequence bit of the command in flight. The sequence bit stays on the core
side, since only one command is in flight at a time.

A command that arrives while another is in flight is kept in a register on
the core side, and a newer one overwrites it. When the command in flight
returns, its answer is dropped if a command is kept, and the kept command
crosses on the same edge. The lane therefore answers only the newest command
that it has taken, with that command's sequence bit, and the top takes no
other answer (:doc:`top`).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ctl_phase_load`` while the core half of the buffer is in reset
     - Dropped. No ``sts_phase_done`` follows. A command taken after the
       core half is out, while the rx half is still in reset, is applied
       when the rx half comes out.
   * - ``ctl_phase_load`` while an earlier command has not yet returned
     - Kept, in place of any command kept before. The command in flight
       still reaches ``phase_load``, but its answer is dropped, and the kept
       command crosses as soon as it returns. A command replaced while kept
       never reaches ``phase_load``.
   * - ``ctl_phase_load`` on the edge on which the command in flight returns
     - The same. The answer is dropped and the new command crosses at once.
   * - rx_clk stopped while a command is in flight
     - No answer until rx_clk runs again. Commands taken meanwhile are kept
       as above, so the one answer that follows is to the newest.
   * - A reset of either domain while a command is crossing or kept
     - The command in flight either completes once or is lost, a kept
       command is lost, and both toggles restart from zero. A loss in an
       rx reset is followed by ``sts_rx_reset``.

One command takes at most 6 rx_clk and 6 core_clk cycles (11.5 ns) from the
capture of ``ctl_phase_load`` to the launch of ``sts_phase_done``, far
shorter than any dwell. A command kept behind another takes up to twice
that.

``phase_code`` holds the last applied code and returns to 0 in reset,
without a ``phase_load`` pulse.

Elastic buffer
--------------

The buffer is a 16-entry asynchronous FIFO. Its storage and its write side
are on rx_clk, its read side on core_clk. The pointers are five bits wide,
in Gray code, and each crosses in a three-stage synchronizer. The writer
writes on every rx_clk cycle and can't stall. The reader takes one slot in
every core_clk cycle in which it sees the buffer not empty.

.. list-table:: Buffer entry (58 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``10k+9:10k``
     - hit k (k = 0 to 3), with the pattern in the upper 4 bits and the bin in
       the lower 6
   * - 55:40
     - tag
   * - 56
     - valid
   * - 57
     - drop mark, set when the writer dropped at least one word since the
       previous entry

A write that finds the buffer full, as the writer sees it, drops the word and
sets the drop mark of the next entry written. The core side reports it as
the overflow flag of the window in progress.

Writer's worst-case view
~~~~~~~~~~~~~~~~~~~~~~~~~

The writer sees the fill through the round trip of the pointers. Each Gray
bit crosses within 600 ps. A synchronizer may miss the first edge after the
bit arrives, so it can take two edges to settle its first stage and two more
to reach its third. The logic then acts on the next edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Bound
     - Value
   * - Write edge to the read of that entry
     - 600 ps + 5 x 709 ps
     - 4,145 ps
   * - Read edge to the writer's use of the new read pointer
     - 600 ps + 5 x 1,204.5 ps
     - 6,622.5 ps
   * - Round trip
     -
     - 10,767.5 ps

At +100 ppm the writer writes every 1,204.5 ps. Fewer than 9 writes fit in
the round trip (9 x 1,204.5 ps = 10,840.5 ps), so when it decides a write the
writer counts at most 8 entries that it has not yet seen read. The true fill
is at most 4, since every entry is read within 4,145 ps of its write. The
reader takes one slot per 709 ps and finds at most one new slot a cycle,
because the writer delivers at most 0.589 of a slot a core cycle. A full
buffer needs 16 entries in the writer's view, so the overflow flag never
sets while both clocks run at their nominal rates.

Dwell window
------------

The window runs on core_clk and has five states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - idle
     - No window. ``ctl_arm`` is taken only here.
   * - armed
     - Waiting for the slot whose tag equals the start tag.
   * - counting
     - Counting ``ctl_dwell_words`` slots from the start slot.
   * - drain
     - The window has ended. The hits of its last slot are still moving
       through the decode and counter stages.
   * - flush
     - The scanner sends every row once.

The current tag is one more than the tag of the last slot that the window
stage has taken from the buffer, modulo 2^16. It is unknown after a reset of
the buffer until the first slot arrives. On ``ctl_arm`` the lane takes the
start tag, the dwell length and the bank, clears its flags and applies these
rules in order:

1. If the buffer is in reset, that is while the lane shows
   ``sts_rx_reset``, the window ends at once with the rx reset flag.
2. If the current tag is known and ``(start - current) mod 2^16`` is not in
   1 to 2^15 - 1, the window ends at once with the missed-start flag.
3. Otherwise the window is armed.

While the window is armed, each slot is compared with the start tag. A slot
whose tag equals it starts counting and is counted itself. A slot for which
``(start - tag) mod 2^16`` is 2^15 or more, other than the start slot, shows
that the start has passed, and the window ends with the missed-start flag.
This also catches a start tag lost in an overflow.

While counting, slot n of the window (n = 0 for the start slot) must carry
tag ``start + n`` modulo 2^16. A slot that does not sets the tag-slip flag,
and counting goes on. The hits of every valid slot are counted. The window
ends normally after exactly ``ctl_dwell_words`` slots (a length of 0 is
taken as 1).

.. list-table:: Window flags (``sts_window_flags``)
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Flag
     - Set when
   * - 0
     - missed start
     - the rules above find the start passed (ends the window)
   * - 1
     - tag slip
     - a counted slot carries the wrong tag
   * - 2
     - overflow
     - a slot taken while armed or counting carries the drop mark
   * - 3
     - no slot
     - ``ctl_timeout`` is not 0 and that many core cycles pass in a row,
       while armed or counting, without a slot (ends the window)
   * - 4
     - rx reset
     - the buffer is in reset while armed or counting (ends the window)
   * - 5
     - stopped
     - ``ctl_stop`` arrives while armed or counting (ends the window)

Conditions that meet in one cycle all set their flags. A slot taken in the
cycle that ends the window early is still counted if it would have been.
The time-out counts from the arm or the last slot, with the value of
``ctl_timeout`` at that moment. Every window ends with exactly one
``sts_window_end``, which carries the flags seen in it, and then
exactly one flush. ``sts_busy`` is high from the arm to the end of the flush.

Counter array
-------------

The array holds one 13-bit counter for each pattern and bin, 16 rows of
``N_BINS`` columns. It is split into four quadrants, eight patterns by
``N_BINS / 2`` bins each. The decode stage turns each hit into 16 pattern
lines and ``N_BINS`` bin lines, one-hot, and keeps one register set a
quadrant with the lines of that quadrant. A pattern line then drives
``N_BINS / 2`` counters and a bin line drives 8. The pattern lines of a
quadrant also carry the condition that the bin lies in its half and the count
enable, and its bin lines the condition that the pattern lies in its half, so
that no two of these registers hold the same function.

In each cycle a counter adds its matches among the four hits:

.. code-block:: text

   match_h = pattern_line_h AND bin_line_h          h = 0 to 3
   base    = {count[12], 12'b0}   when its row is taken by the scanner
             count                otherwise
   next    = base + match_0 + match_1 + match_2 + match_3

The sum is a population count of four bits and a 13-bit add, split into a
3-bit low part and a 10-bit upper part whose increment is computed ahead and
selected by the low part's carry. A same-bin collision of four hits adds 4.

Bit 11 is the carry flag. Bit 12 is a guard bit that never sets in correct
operation, and an assertion checks it.

Counter peak
~~~~~~~~~~~~

A counter sets its flag at 2,048 or above, so it holds at most 2,051 on the
edge that sets the flag. A flagged row then waits for the scanner. In the worst
case every other row is flagged and served first, two cycles each, and the
carry budget of the design allows 8 cycles of pipeline, so the row is taken
within ``2 * ROWS + 8`` cycles. Four hits a cycle give the peak:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``N_BINS``
     - ``ROWS``
     - Hits while waiting
     - Peak
   * - 32 (``eom_pkg``)
     - 128
     - 4 x (256 + 8) = 1,056
     - 2,051 + 1,056 = 3,107
   * - 56
     - 224
     - 4 x (448 + 8) = 1,824
     - 2,051 + 1,824 = 3,875

Both need 12 bits, and the guard bit makes 13. The lane's own pipeline from
flag to take is 3 cycles (below), so the figures hold with margin.

Spill scanner
-------------

A histogram row holds four bins, as :doc:`interface` gives (row
``pattern * N_BINS / 4 + bin / 4``, field ``bin mod 4``). The scanner keeps a pending bit for each row, set when
any of the row's four counters has its flag. A round-robin arbiter grants the
first pending row above the last granted row, or else the first pending row
from row 0. It never grants in the cycle after a grant, so it grants at most every
second cycle.

The granted row's select line is a register, kept in two copies. One drives
the spill multiplexer and the row encoder, and the other the counters' take
inputs. The copies differ only in reset, where the take lines are all high
so that every counter clears. On the next edge the boundary
registers take ``spill_row``, ``spill_bank`` (the bank from ``ctl_arm``) and,
for each of the four bins, bits 11:0 of its counter in
``spill_count[12j+11:12j]``. On that same edge each of the row's counters
loads ``{count[12], 12'b0}`` plus the hits of that cycle. What is sent and
what stays therefore add up to the count before the edge plus the new hits,
so no hit is lost or counted twice.

Spill latency
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - E0
     - The counter crosses 2,047 and its bit 11 sets.
   * - E1
     - The row's pending bit sets.
   * - E2
     - The arbiter grants the row and its select line sets.
   * - E3
     - ``spill_valid`` is launched at the partition edge, and the row's
       counters take the value sent.

With no other row pending, a carry leaves the lane 3 core cycles after the
edge that sets its flag. The pending bit of a granted row is masked for one
cycle, so the row is not granted twice on the same flag.

Flush
~~~~~

Once the window has ended, the drain state waits two cycles so that the hits
of the last slot reach the counters. The scanner then sets every row pending
and points its arbiter at row 0, and sends rows 0 to ``ROWS - 1`` in order,
one every second cycle, whatever their flags. ``spill_last`` marks row
``ROWS - 1``. A grant of the normal kind still in flight when the flush begins
finishes first. After the flush every counter is zero, and the window returns
to idle.

Clocks and enables
------------------

Each functional clock root has an ``eom_clock_mux`` that selects
``scan_clk`` when ``scan_mode`` is high. Each root then feeds an ungated
branch and, through an ``eom_clock_gate``, a gated branch. ``scan_en`` forces
both gates on.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Branch
     - Gate enable
     - Registers
   * - core, ungated
     -
     - reset synchronizers and trees, the enable capture, the write pointer
       synchronizer, every ``ctl_*``, ``sts_*`` and ``spill_*`` boundary
       register
   * - core, gated
     - ``ctl_enable`` or a core or buffer reset
     - buffer read side, phase request, window, decode, counters, scanner
   * - rx, ungated
     -
     - reset synchronizers, the enable synchronizer, the read pointer
       synchronizer, the ``mon_*`` capture and ``phase_*`` boundary
       registers
   * - rx, gated
     - ``ctl_enable`` (synchronized) or a buffer reset
     - hit stage, buffer storage and write side, phase apply

A disabled lane therefore still resets and can be enabled again. Its ``sts_*``
and ``spill_*`` registers load 0 while ``ctl_enable`` is low or the core side
is in reset. Its rx side stops writing the buffer, and ``phase_load`` stays
low. Both gated branches stop with their state held. A spill granted just
before the core gate stops is sent once, when the lane is enabled again.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are raw asynchronous inputs. Each is sampled
on each clock by an ``eom_reset_sync``, which has three synchronizer stages
and one tree register. The elastic buffer and the phase handshake form one
crossing, reset as one unit with two halves:

- The core half is reset by the core reset or the rx reset, as seen on
  core_clk, through two more registers. Once in reset it stays there until it
  also sees the rx half in reset.
- The rx half is reset by the rx reset or the core reset, as seen on rx_clk,
  and is held until it sees the core half out of reset through a three-stage
  synchronizer.

The core half thus always leaves reset first, with both pointers at zero, and
the rx half writes nothing until the core half can read. If rx_clk stops, the
core half stays in reset, ``sts_rx_reset`` stays high, and the lane recovers
when rx_clk runs again.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Resets the core side. The window returns to idle without
       ``sts_window_end``, the counters clear, and the ``sts_*`` and
       ``spill_*`` outputs are held low. Both halves of the buffer are
       reset, so the monitor port drops slots and a phase command in flight
       is lost. ``phase_code`` returns to 0.
   * - ``rx_rst_n``
     - Resets both halves of the buffer and the phase handshake, and holds
       ``sts_rx_reset`` high until the rx half is out again. A window that is
       armed or counting ends with the rx reset flag and flushes. The
       counters and the window state are otherwise kept.
   * - both
     - The union of the two. The core half leaves reset once both inputs are
       high and the rx half has been seen in reset, and the rx half follows.

A side that is out of reset never sees the other side's pointer return to
zero, because the halves enter reset early enough. After a reset is asserted, the
core half's registers take it on core edge 7 or 8 (4,254 to 5,672 ps) and the
rx half's on rx edge 5 or 6 (4,818 to 7,227 ps). A side acts on a pointer
change at least three of its own edges after the change. The rx half is
therefore in reset 640 ps before it could act on the core half's reset
pointer, and the core half 1,273 ps before it could act on the rx half's.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must be held until every register that it clears has taken it, so
that each synchronizer sees it through its three stages and its tree on the
slowest clock that samples it. The slowest is rx_clk at -100 ppm
(1,204.8 ps). The last registers to take a reset are those of the buffer's
halves.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Reset
     - Last register to take it
     - Time
     - Minimum
   * - ``rx_rst_n``
     - The rx half on rx edge 6 (3 stages, the tree, 1 edge to act and
       1 edge of sampling, 6 x 1,204.8 ps), and the core half on core
       edge 8 (5,672 ps)
     - 7.2 ns
     - 10 ns
   * - ``core_rst_n``
     - The same two paths. The counters clear by core edge 7
       (4,963 ps).
     - 7.2 ns
     - 40 ns

Both minimums cover these times. The core reset's 40 ns is set by the top,
whose APB crossing samples it on apb_clk (:doc:`top`).

Scan
----

The lane has five chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
chains of the core clock tree and chain 4 is the chain of the rx clock tree.
The chains are stitched after placement, so the RTL ties ``scan_out`` low.
The stitching step ends each chain in an AND gate with ``scan_mode``, placed
beside the chain's last flip-flop, so ``scan_out`` stays low whenever
``scan_mode`` is low, as the RTL gives it. In func mode nothing toggles at
these ports and no functional path ends there. In scan mode the gate passes
the chain, and each chain inverts its data once per flip-flop, since the scan
flip-flops have only an inverted output.

Assertions
----------

The RTL checks these invariants in simulation:

- The write pointer seen at the core side moves by at most one code a
  core_clk cycle while the core half is out of reset. The pointer
  synchronizers are on the ungated branches, so they keep sampling while the
  lane is disabled.
- The read pointer seen at the rx side never passes the write pointer while
  the rx half is out of reset. It is not bounded by step, because the reader
  can take two slots in one rx_clk cycle, and several while rx_clk is
  stopped.
- The core side of the phase handshake sees the done toggle change only
  while a command is in flight.
- No counter sets its guard bit.
- ``spill_valid`` is never high in two cycles in a row.
- A row whose flag rises while no other row is flagged or pending and no
  flush starts is selected on the second edge after its flag. The edge
  register then launches it on the third, which is the lane's share of the
  8-cycle carry budget.
