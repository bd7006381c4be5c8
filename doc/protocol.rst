Protocol models
===============

The bank ownership protocol and the read-modify-write pipeline are checked
by two Murphi models before their RTL is trusted. The messages model,
``formal/bank_protocol.m``, holds two lanes, their read-modify-write units,
the dwell controller and the fitter, and exchanges the messages of the lane
contract in :doc:`interface` ("Lane partition ports" and "When requests
meet"). The pipeline model, ``formal/rmw_pipeline.m``, runs one
read-modify-write unit cycle by cycle with the stages and the forwarding
case of :doc:`top` ("Read-modify-write unit"). Both are checked by Rumur,
which turns a model into a C verifier that explores every reachable state.

Running the models
------------------

``make model`` builds and runs every configuration below. Each run copies
its model into ``build/formal``, sets the constants that the configuration
names, generates the verifier, compiles it with ``-O2 -mcx16`` and runs it
on 4 threads with a limit of 300 s. A run that reaches the limit fails. Each
run prints one line, and the full output with any counterexample is kept in
``build/formal/NAME.log``. You need the Debian package ``rumur``.

.. list-table:: Configurations that must pass (last run, 4 threads)
   :header-rows: 1
   :widths: 26 44 15 15

   * - Run
     - Settings
     - States
     - Time
   * - ``bank_protocol``
     - two rows a bank, core reset, ABORT, time-out
     - 11,141,576
     - 61 s
   * - ``bank_progress``
     - one row, no core reset, no ABORT, no time-out, progress checked
     - 1,880,688
     - 48 s
   * - ``bank_progress_timeout``
     - as above with the time-out
     - 2,498,216
     - 60 s
   * - ``rmw_lanes_5_7``
     - extra register stage, carry budget 8 cycles
     - 16,560
     - 0 s
   * - ``rmw_lanes_0_4``
     - no extra stage, carry budget 7 cycles
     - 6,128
     - 0 s

The whole target takes about 4.5 minutes. It ends with a line that counts
the configurations passed and the broken variants caught.

Messages model
--------------

Each lane has a register stage in each direction. Lane 0 stands for lanes
0 to 4 and holds one message in each stage, and lane 1 stands for lanes 5 to
7 and holds two, for their extra top register stage. Messages move in order
but take any time, so every relative delay between the lanes and the top is
explored. A full stage holds its sender back. The read-modify-write unit
holds one spill and writes it at any later step.

.. list-table:: Messages
   :header-rows: 1
   :widths: 28 18 54

   * - Message
     - Direction
     - Model
   * - ``ctl_phase_load``
     - top to lane
     - carries the command's sequence bit (see "Decisions")
   * - ``ctl_arm``
     - top to lane
     - carries ``ctl_bank``
   * - ``ctl_stop``
     - top to lane
     - taken in any lane state, since the window may end at any time
   * - ``sts_phase_done``
     - lane to top
     - echoes the sequence bit of the command that it answers
   * - ``sts_window_end``
     - lane to top
     - always precedes the flush in the same stage
   * - ``spill_*``
     - lane to unit
     - row, bank bit and last mark of a flush row
   * - drained
     - unit to dwell control
     - sent when the unit writes the row marked last
   * - fitter start and release
     - dwell control, fitter
     - the fitter owns the finished bank from the swap to its release

The lane arms on ``ctl_arm``, ends its window at any step (dwell complete,
no-slot time-out, missed start, rx reset or stop), and then sends every row
of its flush once, marking the last. Its rx side answers a phase command at
any later step, so a stopped rx_clk is a command that stays unanswered. The
environment may assert a core reset, pulse a lane's rx reset, drop a lane's
link for good (rx reset held from then on), give up a lane at the deskew
through ``TIMEOUT``, start and abort sweeps, end a sweep after any phase,
choose the lane set at each phase command, and release the fitter at any
step. A message that a state does not expect stops the check with an
error.

.. list-table:: Properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Checked as
   * - Ownership
     - No write of a read-modify-write unit reaches the bank that the fitter
       owns. No swap happens while a lane armed in the phase still has a
       flush row unwritten, or while the fitter holds the other bank.
   * - Data
     - Every flush row is written exactly once, into a bank that is
       accumulating. A window is armed only on a bank that is clear, after
       the clear that follows a core reset or the fitter's clear.
   * - Order
     - The row marked last is written after every other row of its flush.
       A phase answer taken by the deskew answers the newest command sent
       to that lane. An arm reaches only an idle, enabled lane, and every
       window end comes from a lane with a window.
   * - Enables
     - ``ctl_enable`` changes only while the lane is idle with no arm, window
       end or spill in flight, and no spill arrives from a disabled lane.
   * - Deadlock and progress
     - No reachable state lacks a move. In the progress runs, a window can
       always be armed again and every window can always end, even with a
       lane whose link has dropped for good.

Progress is a property of what stays reachable, so a choice of the
environment could hide a stall. For this reason the progress runs have no
ABORT and no core reset, which would otherwise lead out of any stalled
deskew.

Pipeline model
--------------

The pipeline model has the stages of the read-modify-write unit: the lane's
edge flip-flop, the extra stage of lanes 5 to 7, the request register, the
bank read, the data register and the write, with the forwarding register
and a single-ported memory whose read data is valid on the edge after the
read. The port serves the data stage's write first, so a request waits in
its register for that cycle. A request whose row was written on the edge
before its own data register was loaded takes the forwarding register in
place of the read data. Each edge the lane may launch a spill, to either
row, with an increment of 1 or 2, but never in two edges in a row.

The model checks these properties:

* Every increment is written exactly once. Whenever the pipeline is empty,
  every row of the memory equals the sum of the increments sent to it.
* A request waits at most one cycle, and the request register is always
  free when the next spill arrives.
* A carry is written within the budget of 8 cycles (7 for lanes 0 to 4),
  counting 3 cycles in the lane, when the request did not wait. A request
  that waited takes one cycle more, and never more than that.

Broken variants and counterexamples
-----------------------------------

Each variant changes one design rule, and ``make model`` fails unless the
variant fails with the message given. Each counterexample is also a bench
case of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Variant and message
     - Counterexample
     - Bench case
   * - ``bank_swap_on_status``: swap when every armed lane shows its window
       ended and ``sts_busy`` low. "bank swapped before a lane's flush was
       written"
     - Lane 1 ends its window and sends both flush rows. The first row is
       still in the unit and the last one in the extra register stage when
       the lane goes idle, and the banks swap, so both rows would land in
       the fitter's bank.
     - ``test=fit``: lane 7 flushes last, and its last row is in the extra
       stage as ``sts_busy`` falls. The fit bank is never written, and the
       swap follows the drained report.
   * - ``bank_enable_at_command``: apply the new lane set at the phase
       command. "ctl_enable changed while the lane is busy"
     - Lane 0 ends its window, the next phase command leaves it out, and
       its clocks stop in mid-flush.
     - ``test=enables``: lane 2 is removed from ``LANE_ENABLE`` while its
       window ends, so that the next command falls in its flush. Its rows
       still match the reference model, and ``ctl_enable`` falls only
       after the drain.
   * - ``bank_no_answer_check``: the deskew takes any answer. "phase answer
       to an earlier command taken"
     - Lane 1 takes a phase command, but its rx side does not answer it.
       The sweep is aborted and started again. The rx side then answers the
       old command, and the deskew takes that as the answer to the new one.
     - ``test=errors``: rx_clk2 stops while a command crosses, the sweep is
       aborted and started again, and rx_clk2 runs again in the new
       deskew. The start tag comes from the new command's tag.
   * - ``bank_command_dropped``: the lane drops a command that arrives while
       the previous one crosses. Same message
     - Lane 0 holds an unanswered command, drops the next one and, after a
       second restart, answers the first. Its sequence bit matches the third
       command, so the sequence bit alone does not help.
     - ``test=errors``: as above with two restarts while rx_clk2 is
       stopped. The lane then runs at the newest code.
   * - ``bank_no_rx_give_up``: the deskew waits for a lane in rx reset, with
       ``TIMEOUT`` at 0. "deadlock"
     - Lane 0 is in rx reset when its phase command arrives, so the command
       is dropped, and its link then stays down. The deskew waits forever.
     - ``test=errors``: rx_rst_n6 held low across a phase command with
       ``TIMEOUT`` at 0. The other lanes' rows match the model, and lane 6
       is flagged.
   * - ``rmw_no_forwarding``: the read data is always used. "every
       increment written exactly once"
     - Three spills reach row 0 two cycles apart. The second waits behind
       the first one's write, so the third reads row 0 one edge before the
       second's write and loses its increment.
     - ``test=collide``: three carries on one row at the full spill rate,
       the second behind a write, compared with the reference model.

Decisions
---------

These rules were chosen while writing the messages model. The specification
must state each of them.

* A phase answer must answer the newest command sent to the lane. The lane
  keeps the newest command that arrives while an earlier one is still
  crossing, drops the rx side's answer to any command that has been
  superseded, and then sends the newest command across. The phase command
  carries a sequence bit that flips with each command to that lane, and
  ``sts_phase_done`` echoes it. The dwell controller takes only an answer
  whose bit matches. Both rules are needed, because a stale answer can
  still be in the register stages when the next command is sent. Echoing
  the phase code would not do, because an aborted sweep restarts at the
  same code.
* The deskew gives up a lane on ``sts_rx_reset`` seen at any time from its
  command to its answer, and not only on ``TIMEOUT``. The lane drops a
  command only while its ``sts_rx_reset`` is high, and that level reaches
  the top after the command was sent, so the deskew always sees it. With ``TIMEOUT`` at 0, a lane whose rx_clk
  stops during the deskew still stalls the sweep.
* Commands already in the register stages when ``ctl_enable`` falls reach
  the lane before its clocks stop. A phase answer in flight at that moment
  is harmless, because the top ignores the ``sts_*`` outputs of a lane
  outside the phase's set.
* ``START`` finds every register stage between the lanes and the top empty,
  because an APB write takes tens of core cycles to cross.

The RTL follows the first two rules. The lane keeps the newest command and
echoes its sequence bit (:doc:`lane`, "Phase command"), and the dwell
controller takes only a matching answer and gives a lane up on
``sts_rx_reset`` (:doc:`top`, "Sweeps and dwell control").

What the models leave out
-------------------------

The messages model has no counts, tags, start tag arithmetic or time, so
it shows order and ownership but not the settle margin or the length of a
dwell. The lane's own behaviour is assumed from :doc:`lane`: that every
armed window ends (the no-slot time-out included) and that the flush starts
with the update pipeline empty. Carry spills during a dwell, the clear's
cycles, the fitter's reads and clears, APB reads of the banks and the
result table are left out. Each unit holds one spill instead of its
pipeline, and the pipeline model covers the rest. With two rows the full
run takes about a minute. The progress runs have one row a bank, no core
reset and no ABORT, so they do not show progress across an abort.

The pipeline model has one bank, one count field a row, two rows, counts
modulo 4 and increments of 1 or 2. It compares rows, not bank bits, for
forwarding, which is enough because the messages model shows that a lane's
next window starts only after its last row has been written. The clear
after a core reset, the drained pulse and the APB reads that wait for an
idle port are left out.
