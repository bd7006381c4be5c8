Verification
============

The top-level testbench ``elara_eom_tb`` drives ``elara_eom`` only at its
ports, as the :doc:`interface` page describes them, and checks every result
against a reference model. It was written from the specification alone. The
design stands once, as ``dut``, and the bench neither reaches inside it nor
overrides a parameter.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/elara_eom_tb.sv``
     - The top: clocks, resets, the design, eight lane monitors, the APB3
       requester and its checks, and the watchdog.
   * - ``tb/eom_tb_monitor.sv``
     - One lane's recovered clock and monitor port. It drives one word a
       slot and records each ``phase<i>_load`` with the tag and slot number
       of the word captured on the edge that launched it.
   * - ``tb/eom_tb_pkg.sv``
     - The register map, the stimulus, and the histogram scoreboard.
   * - ``tb/eom_tb_fit.sv``
     - The fitter and fusion reference, ported from the fitter and fusion
       section of the specification.
   * - ``tb/eom_tb_bench.sv``
     - The sweep follower, the checks and the runs.
   * - ``model/eom_model.py``
     - The Python reference model of the histogramming.
   * - ``model/gen_cases.py``
     - Writes the bench's data files in ``tests/cases`` from the models.

Compile the package files first (``rtl/eom_pkg.sv``, ``tb/eom_tb_pkg.sv``,
``tb/eom_tb_fit.sv``, ``tb/eom_tb_bench.sv``), then the design, the memory
models in ``tb/models``, ``tb/eom_tb_monitor.sv`` and
``tb/elara_eom_tb.sv``. Run the bench from the project's root, because it
reads ``tests/cases`` by relative path. The tool layer in ``tools/`` gives
the simulator commands.

Each run is chosen by plusargs: ``+test=NAME`` and ``+seed=N``, and
``+period_ns=P`` for the core clock period (0.709 by default). Every run
prints a line per step, ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops
at its watchdog after 200 us of simulated time.

Stimulus and expected values
----------------------------

Each lane's monitor word is a pure function of the run seed, the lane and
the slot number, the count of words that the lane has driven since time 0.
The tag of a slot is the lane's first tag plus its slot number. Skew between
lanes is a difference of first tags, and the ppm offset a difference of
clock periods, so neither changes any word.

The bench sees each phase command at the ports. A lane's applied tag is the
tag that its monitor drove on the edge that launched ``phase<i>_load``. The
start tag is the latest applied tag, in modulo-2^16 order, plus
``SETTLE_WORDS``, and each lane's window is the ``DWELL_WORDS`` slots from
the slot that carries it. The expected histogram of a window is therefore
known from the ports alone. The scoreboard forms it with the model's
algorithm, and the fitter reference turns it into the expected result row.

Three word profiles are used:

* eye: four PAM4 levels at codes -96, -32, 32 and 96, with inter-symbol
  interference of 3 codes per level step and a bell-shaped noise of up to 32
  codes, the sum of four random bytes,
* collide: four equal samples and decisions in a word, so that all four hits
  fall in one bin,
* table: words read from ``tests/cases/stress_words.hex`` (run-length coded)
  from a chosen slot of each lane on, and eye words elsewhere.

``python3 model/gen_cases.py`` writes ``stress_words.hex``,
``hist_vectors.hex`` (six windows and their exact histograms, one of them
across slot 2^32 and two over the stress table) and ``fit_tables.hex`` (the
four tables of the fitter model). ``--check`` compares the files with what
the models give now and exits 1 if they differ. Run it again after a change
of ``N_BINS``.

At time 0 every run compares the scoreboard with ``hist_vectors.hex``, the
port's tables with ``fit_tables.hex``, and the port's result rows with the
38 cases of ``fit_vectors.txt``. Any difference fails the run before the
design is reset. This check was seen to fail on copies of the files with one
count and one result bit changed.

Normal flow of a run
--------------------

A run powers up with every reset asserted and the memories unknown,
releases the resets, waits for ``STATUS.CLEARING`` to fall, and checks that
no control output is unknown.

Each sweep is followed phase by phase. With ``CTRL.HOLD`` set, every lane's
held bank is read through the histogram window and compared bin by bin.
After ``STATUS.DONE`` the bench compares ``STATUS.FAULT``, ``ROW_VALID``,
every result row (contours, ``GOOD``, flags and ``FIT_FAIL``) and
``LANE_FLAGS<i>``, then clears them. Every sweep ends with one phase of no
lane, because the lanes that leave at its command stop their clocks, and the
readback and the last fit then simulate several times faster.

The APB requester checks that ``apb_pready`` and ``apb_pslverr`` are never
unknown out of reset and that no register read returns unknown data. Each
monitor checks that ``phase<i>_load`` is never high in two cycles in a row
and that ``phase<i>_code`` changes only with it or in a reset. The design's
own assertions (Gray pointer steps, guard bits, the bank a read-modify-write
addresses, one spill in two cycles) are enabled once the resets have acted.

Runs
----

The clock periods are exact in the ``accept`` run with ``+workload``: core
0.709 ns, APB 5 ns through the window, scan 10 ns, and the lanes at 830.08
MHz from -100 to +100 ppm (1.204583 to 1.204824 ns). Other runs read back at
an APB period of 0.6 ns to save time, since the crossing is a full handshake
at any ratio.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Plusargs
     - What it checks
     - Findings covered
   * - ``+test=accept +workload +seed=1``
     - Acceptance and sustained workload. Lanes at -100 to +100 ppm in
       equal steps and first tags up to 8 words apart, a window of 1,024
       slots across tag 0xFFFF, every word valid. Every bin of every lane's
       held bank equals the model, no lane flag is set, and the design
       counts four hits a word. Prints ``FIGURE hits_per_word``, and the
       window's start and end times for the power window.
     - R4 (no overflow at +100 ppm)
   * - ``+test=collide +seed=3``
     - Lane 5, with the extra register stage. The stress table fills field
       0 of every row of patterns 5 and 10 to 2,047, and every field of two
       rows of pattern 5, all with four hits to one bin a word. It then
       flags the two rows field by field on successive words, so that each
       spills back to back, flags the other rows in row order, which the
       scanner follows, and sends 4,096 hits to the row served last (three
       carries on one bin). Then a window of same-bin collisions in the same
       bank after the fitter's clear. Both banks compared bin by bin.
     - R1, R5
   * - ``+test=resets +seed=4``
     - The first dwell after power-up, with the memories unknown, and the
       other bank, which must read zero. The core reset alone in mid-dwell,
       with refused accesses during it, a write in the first APB cycle after
       it (applied once or not at all), and every register back at its
       reset value. The core reset and the APB reset at their minimum
       lengths in cycles 0, 2 and 4 (core) and 0, 2, 4 and 6 (APB) of a
       write: the write ends, is applied once or not at all, and later
       writes are applied exactly once. Sweeps go on through the APB
       resets. All resets together from a random point of a sweep. Each
       case is followed by a sweep against the model.
     - R2, R7
   * - ``+test=rx_resets +seed=5``
     - One lane's rx reset at its minimum length with traffic going, at 16
       successive positions of its buffer's write pointer, each eight
       followed by a sweep against the model; then at eight steps of one
       rx cycle across a phase command and the return of its tag, each
       trial ended by a core reset, and a clean sweep after the last.
     - R7
   * - ``+test=enables +seed=6``
     - A sweep with no lane enabled (no command, no row). Every lane idle
       through a core reset and all rx resets, then lane 0 alone against
       the model while no other lane takes a command. Lane 2's enable
       cleared 10 slots before and 2 slots before the end of its window:
       the window's bank against the model, the next phase with or without
       the lane, and no row for a phase that the lane left.
     - R6
   * - ``+test=errors +seed=7``
     - Missed start (``SETTLE_WORDS`` of 1), a tag slip of 3 on lane 4
       (flag and exact row), an overflow on lane 3, rx_clk6 stopped in
       mid-dwell and across the next phase command (lane 0 then takes the
       phase twice, and its window counts from the second answer),
       rx_rst_n6 held low in mid-dwell and across the next command
       (``LANE_FLAGS6`` bit 8 follows it), and ``CTRL.ABORT`` in mid-dwell.
       The other lanes' rows must equal the model.
     - R8
   * - ``+test=fit +seed=8``
     - Lane 0 and then lane 7 end their windows last (-100 ppm against +100
       ppm, 8 words behind), with the four hits of their last word in row
       0, the first row flushed. Both banks against the model and every
       result row against the reference, the second sweep at random BER
       targets. Then three phases of 200 slots on one lane, each shorter
       than a fit.
     - R3
   * - ``+test=apb +seed=9``
     - Every register's reset value, its read-write bits and the ignored
       ``paddr[1:0]``. ``apb_pslverr`` for writes to ``ID``, ``ROW_VALID``
       and both windows, histogram rows at and above ``ROWS``, and twelve
       unlisted addresses, with refused reads returning zero. Back-to-back
       reads and writes at the 5 ns period. ``DONE`` and ``FAULT`` with
       ``irq`` and their clearing, ``LANE_FLAGS`` clearing, ``START`` while
       busy. The result rows of an eight-lane sweep read while the fusion
       writes them, with a ``ROW_VALID`` probe after each word: every read's
       eight words come from one sweep, and the reads are timed so that the
       writes fall in each gap between words.
     - R9, R14

Results
-------

All eight runs were run on the RTL as it stands, with the seeds of the table
above, in the two-state simulator with the design's assertions enabled and in
a four-state simulator. All pass in both. The four-state runs start from
unknown memories and registers, and no control output was unknown after
reset in any of them.

Two earlier results led to changes. The ``errors`` run found that, with
rx_clk6 stopped across a phase command, lane 0 missed its start: the deskew
waited ``TIMEOUT`` core cycles (200, about 118 words) before it gave lane 6
up, and by then the start tag, 64 words beyond lane 0's applied tag, had
passed. The design now commands the phase a second time to the lanes that
answered, and the interface says so. The same run tripped the design's
pointer-step assertion in its overflow case, whose rx clock is faster than
the core clock, so the bench rests the design's assertions while it breaks
the ratio.

.. list-table:: Time of each run, two-state, assertions enabled
   :header-rows: 1
   :widths: 30 18 18 34

   * - Run
     - Simulated
     - CPU
     - Result
   * - ``accept +workload``
     - 38 us
     - 6.4 to 10.0 s
     - pass, ``hits_per_word`` 4.0000
   * - ``collide``
     - 41 us
     - 8.5 to 10.0 s
     - pass
   * - ``resets``
     - 42 us
     - 7.5 to 11.8 s
     - pass
   * - ``rx_resets``
     - 30 us
     - 5.6 to 6.9 s
     - pass
   * - ``enables``
     - 35 us
     - 5.1 to 6.2 s
     - pass
   * - ``errors``
     - 59 us
     - 9.3 to 11.3 s
     - pass
   * - ``fit``
     - 41 us
     - 6.0 to 8.9 s
     - pass
   * - ``apb``
     - 30 us
     - 4.7 to 7.6 s
     - pass, the fusion writes fell in all 7 gaps

The ranges are those of the last two measurements, on a shared machine. The
eight runs take 53 to 73 s together, against the specification's 40 s, so
the bench misses its time limit. The design simulates at about 2 us a
second while its lanes' clocks run and about 10 us a second once they are
gated, and the assertions cost a factor of about 1.7 on top. A lane that
has not taken part in a sweep since the last core reset appears to keep its
clocks running, which the runs can't avoid without an eight-lane fit.

Not covered
-----------

* The stress window flags the 16 rows of patterns 5 and 10, not all 128,
  to stay within time, so the peak reached is below the derived worst case.
  At one word per rx cycle the lanes can't reach that case anyway.
* Resets are placed at every other APB cycle of a write, and the rx reset
  steps are counted from the previous release, not observed at the pointer.
  Which synchronizer stage a pulse meets can't be seen at the ports.
* A lane's enable is cleared at two points near the end of its window. A
  spill in flight when the lane's clocks stop can't be placed from the
  ports.
* An overflow is reachable only by breaking the clock ratio: lane 3 runs at
  2 GHz for 100 ns.
* The rx reset trials and the all-resets case are checked through result
  rows and one held bank, not through every bin of every trial.
* Gate-level runs, coverage and mutants were not run.
