Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the specification now carries its fix. The last column names the bench run,
model or flow run that covers it; :doc:`verification` describes the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 33 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's memory models OR the write data into the row: a second
       carry of 2,048 into one bin reads back as 6,144, and cleared rows keep
       old bits.
     - high
     - The project's own model of each macro (plain write, X at power-up),
       named in the sign-off configuration.
     - Bench run ``test=collide``: two and three carries on one bin, then a
       second dwell in the same bank after the fitter's clear.
   * - R2
     - Neither bank nor the result table is cleared before first use, so the
       first dwells after power-up or a core reset add to junk.
     - high
     - After every core reset the read-modify-write units zero both banks
       before the first dwell; a 256-bit row-valid vector marks written
       result rows.
     - Bench run ``test=resets``: memories at X, reset, one dwell, banks and
       result row compared; core reset alone in mid-dwell.
   * - R3
     - The swap followed the lanes' flush status, so lane 0's last row could
       land in the next phase's bank, and a flush could start before the
       last slot reached the counters.
     - high
     - Each spill carries its bank bit, the last flush row is marked, the
       swap waits for every unit's drained report, and the flush starts with
       the update pipeline empty.
     - Bench run ``test=fit``: lane 0 and lane 7 flushing last, last word's
       hits in the first flushed row; assertion that no read-modify-write
       touches the fitter's bank; the messages model in :doc:`protocol`.
   * - R4
     - With 8 entries the writer sees up to 7 through the pointer round trip
       while the true fill is 4 or 5, so one more register gives a false
       overflow.
     - medium
     - 16 entries; :doc:`lane` derives the writer's worst-case view.
     - Bench run ``test=accept``: overflow never sets with the lanes spread
       over +-100 ppm; the lane's unit runs saw the writer's view at most 5
       entries against a derived bound of 8.
   * - R5
     - The short counter peaks at 3,875, so 12 bits leave no guard bit.
     - medium
     - 13-bit counters, carry flag still at bit 11.
     - Bench run ``test=collide``: every row flagged, then every hit sent to
       the row served last.
   * - R6
     - The lane clock gates also stopped the reset synchronizers and edge
       flip-flops: a lane disabled through reset stayed X, and one disabled
       after a spill repeated it.
     - high
     - Reset synchronizers, enable capture and edge flip-flops on the
       ungated branch; the gate also enabled by reset; enables applied after
       the flush; the top ignores a disabled lane.
     - Bench run ``test=enables``: all lanes disabled through reset, then
       lane 0 enabled; lane 2 disabled in each cycle of a spill.
   * - R7
     - The two halves of each crossing were reset apart: an rx reset alone
       moved three Gray bits at once, a core reset alone gave a false
       overflow, and a toggle handshake repeated the last APB write.
     - high
     - Each crossing reset as one unit; the monitor port drops slots and
       APB accesses that need the core end with ``apb_pslverr`` meanwhile;
       minimum reset lengths derived.
     - Bench runs ``test=resets`` and ``test=rx_resets``: each reset alone
       at its minimum length across transfers between clocks (the coverage
       cuts are listed in :doc:`verification`); assertion on Gray pointer
       steps.
   * - R8
     - One lane whose link drops never applies a phase or never flushes, so
       no swap follows and all eight lanes stall.
     - medium
     - The lane reports rx-in-reset and a no-slot time-out; the top ends
       that lane's window and flags its row, and the others go on.
     - Bench run ``test=errors``: rx_rst_n6 held low, and rx_clk3 stopped,
       across a phase command and in mid-dwell.
   * - R9
     - A 256-bit result row takes eight APB reads, and a fusion write
       between them gives a row mixed from two sweeps.
     - medium
     - The first word's read loads a holding register; the other words come
       from it (histogram rows too).
     - Bench run ``test=apb``: a row read with the fusion write in each gap.
   * - R10
     - The lane's ``mon*`` inputs padded for hold against its own mean clock
       arrival miss hold at FF at the top, whose budget counts from the
       port.
     - high
     - The lane's constraints time its rx-side ports against its rx_clk
       pin, so the lane pads hold beside its south pins.
     - The top's whole sign-off run ``elara_eom-signoff-whole-2``: hold
       met at FF in both modes (+21.3 ps, ``mon*`` included). Flat timing
       now counts every port from the reference of ``doc/interface.rst``
       (the ``rx_clk<i>`` port for ``mon*``): on the final layouts of
       ``elara_eom-eco-6`` with the flow's extraction, ``mon*`` meets setup
       by 141.8 ps at SS and hold by 72.6 ps at FF.
   * - R11
     - At 48 bins the lane estimates at about 48,600 instances, and neither
       36,000 instances nor 62% utilization fits.
     - medium
     - ``N_BINS`` set from the first synthesis; the floorplan redone from
       it, with lanes taller than wide.
     - First synthesis of ``eom_lane`` at two values of ``N_BINS``, and the
       placement utilization report (``runs/``).
   * - R12
     - 840 um from the west edge to lane 7 gives a stock core clock trunk
       of 365 to 420 ps plus a lane tree of 260 to 300 ps, against 650 ps.
     - medium
     - A designed trunk budgeted at 300 ps, the lane tree at 320 ps in LVT,
       and an extra register stage for lanes 5 to 7.
     - Trunk runs on the routed top (``runs/elara_eom_routed.rst``,
       ``runs/elara_eom_ports_trunk.rst``), and the own measurement on the
       sign-off outputs of ``elara_eom-signoff-whole-2``
       (``make measure-elara_eom``, flat): 686.8 ps to the latest sink at
       SS, over the 650 ps limit, with the lane tree at 323.4 ps against
       its 320 ps. With the lane's port buffers and SLVT trees
       (278.7 ps, ``eom_lane-signoff-10``) and an SLVT trunk, the flow
       gives 599.7 ps on the top's current layout
       (``runs/elara_eom-clock-insertion.rst``), and the own flat
       measurement on the sign-off outputs of ``elara_eom-signoff-whole-5``
       587.8 ps with 62.5 ps of skew; on those of
       ``elara_eom-signoff-whole-7`` (layout ``elara_eom-eco-9``) 588.4 ps
       with 62.5 ps, and on those of ``elara_eom-signoff-whole-8`` (layout
       ``elara_eom-eco-10``) 578.2 ps with 84.4 ps.
   * - R13
     - The top must carry every lane's current to the lane pins on M6 and
       M7, and a top fed at every strap shows no drop.
     - medium
     - Shares of 0.5% in the lane and 2.5% in the top; top straps of about
       16% per rail; feed points at the chip grid's pitch.
     - Sign-off ``ir`` on both levels with the top fed at a 40 um bump
       array (``runs/eom_lane-signoff-whole.rst``,
       ``runs/elara_eom-signoff-whole.rst``): the top 1.69% of VDD at its
       own feed points in ``elara_eom-signoff-whole-2`` with the lane's
       power of its whole run. With the lane's power over the dwell (20.89
       mW), 2.07% in ``elara_eom-signoff-whole-5`` and 2.066% in
       ``elara_eom-signoff-whole-7`` and ``-8``, and summed over the levels 2.392%
       (VDD) and 2.172% (VSS) against 3% (``make measure-elara_eom``, on
       both runs' outputs).
   * - R14
     - APB budgets of 2.5 ns in and 2.75 ns out with 150 ps of uncertainty
       leave no time for a path from an APB input to an APB output.
     - medium
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from
       registers, and ``apb_paddr`` is decoded in the setup phase.
     - Sign-off timing port items on ``apb_*``; bench run ``test=apb``
       with back-to-back reads and writes.

Second review
-------------

A second reading of the plan against the requirements gave four more
cases. Each was run as a directed test on the design as it stood, and each
passed, so the design was left as it was. Where the specification left the
behaviour open, it now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Outcome
     - Why it holds
     - Covered by
   * - S1
     - A lane whose rx_clk stops, or whose rx side is reset between the
       phase command and its answer, never returns a tag, and the deskew
       waits for it with all eight lanes.
     - already handled
     - The deskew gives a lane up on ``sts_rx_reset`` seen at any time
       from the command to the answer, whatever ``TIMEOUT`` holds, and on
       the time-out; a given-up lane is still armed and ends flagged.
     - Bench run ``test=errors``: rx_clk3 stopped in mid-dwell and across
       the next command. Run ``test=rx_resets``: an rx reset in each rx
       cycle around the command, with no core reset after it, and the sweep
       reaching ``DONE`` every time.
   * - S2
     - An rx reset of a disabled lane clears the rx half of its crossings
       while the gated core half, with no clock, keeps a stale toggle.
     - already handled
     - The core half synchronizes rx_rst_n on the ungated core branch and
       enters reset from it, and a core or buffer reset opens the core
       gate, so both halves clear together.
     - Bench run ``test=enables``: rx reset of disabled lane 3 after odd
       and even command counts, then the lane's held bank read exactly.
   * - S3
     - A core reset clears the acknowledge, which the APB half takes for
       the answer to a waiting transfer, so a lost write ends without
       ``apb_pslverr``.
     - already handled
     - The core half's reset register rises one core cycle before it clears
       the acknowledge, and both bits are bounded to 600 ps, so the APB half
       always sees the reset no later than the cleared acknowledge and ends
       the transfer with ``apb_pslverr``.
     - Bench run ``test=crossing``: a core reset stepped across reads and
       writes after even and odd transfer counts (52 reads OKAY with the
       written value, 20 with ``apb_pslverr``, none with the reset value).
   * - S4
     - The fit clears the finished bank row by row as software reads it, so
       no complete histogram can be read.
     - already handled
     - ``CTRL.HOLD`` keeps the finished bank from the fit while
       ``STATUS.HELD`` is high. The interface now says that a histogram
       read outside a hold is not defined.
     - Bench run ``test=banks``: two held phases in a row on lanes 1 and 6,
       each bank read whole while the other accumulates under traffic.

