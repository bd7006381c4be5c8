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
     - The Python reference model of the histogramming and of the word
       tables.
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
clock periods, so neither changes any word. A run may also move a lane's
tags, or hold them at one value, while the lane has no window, which changes
no word either.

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
* table: words read from a run-length coded table of the model from a
  chosen slot of each lane on, and eye words elsewhere.

There are three tables. ``bin_words.hex`` hits every bin of every pattern at
every symbol position, in 512 words at ``N_BINS`` = 32. The prior and the
decisions of word w come from the low 8 bits of w, so that each symbol's
pattern is 4 of those bits, and its bin comes from the other 4 bits and from
w / 256. ``stress_words.hex`` fills field 0 of one row of every pattern to
2,047, each row at a different place in its pattern's rows, and every field
of rows 42 and 44 (pattern 5). It then flags rows 42 and 44 field by field
on successive words, so that each spills back to back, flags the other rows
in a shuffled order, two or three on one edge, and ends with the hot row
127, which it flags last and then sends 4,096 more hits in four-hit words.
The table is 13,838 words long. ``carry_words.hex`` is the bin table four
times over, which takes every counter through two carries of its low three
bits, followed by words with prior 0 and decisions (3, 0, 3, 0). These give
two hits a word to bin 16 of pattern 3 (row 28, field 0) and two to bin 29
of pattern 12 (row 103, field 1), since neither pattern can follow itself.
For four words the pattern-3 hits go to bin 0 instead, so that row 103 flags
first and is served, and row 28 then flags below the last grant, where the
arbiter has to wrap. The two bins end with 4,104 and 4,112 hits, so each is
spilled twice within the window. The table is 4,096 words long, and the
bench checks these counts before it uses it.

``python3 model/gen_cases.py`` writes the three tables, ``hist_vectors.hex`` (six
windows and their exact histograms, one of them across slot 2^32 and two
over the stress table) and ``fit_tables.hex`` (the four tables of the
fitter model). ``--check`` compares the files with what the models give now
and exits 1 if they differ. Run it again after a change of ``N_BINS``.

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

Each sweep is followed phase by phase. The lane set of each phase is written
to ``LANE_ENABLE`` while the phase before it runs. With ``CTRL.HOLD`` set,
every chosen lane's held bank is read through the histogram window and
compared bin by bin, row by row across the lanes, so that every lane is read
while the next phase accumulates in the other bank. Each held phase must
lie in the other bank from the phase held before it. After
``STATUS.DONE`` the bench compares ``STATUS.FAULT``, ``ROW_VALID``, every
result row (contours, ``GOOD``, flags and ``FIT_FAIL``) and
``LANE_FLAGS<i>``, then clears them. Every sweep ends with one phase of no
lane, because the lanes that leave at its command stop their clocks, and the
readback and the last fit then simulate several times faster.

The APB requester changes its inputs a fifth of a period after each APB
edge. It checks that ``apb_pready`` and ``apb_pslverr`` are never unknown
out of reset and that no register read returns unknown data. Each monitor
checks that ``phase<i>_load`` is never high in two cycles in a row and that
``phase<i>_code`` changes only with it or in a reset. The design's own
assertions (Gray pointer steps, guard bits, the bank a read-modify-write
addresses, one spill in two cycles, the carry latencies) are enabled once
the resets have acted.

Runs
----

The clock periods are exact in the ``accept`` run with ``+workload``: core
0.709 ns, APB 5 ns through the window, scan 10 ns, and the lanes at 830.08
MHz from -100 to +100 ppm (1.204583 to 1.204824 ns). Other runs read back at
an APB period of 0.3 ns to save time, since the crossing is a full handshake
at any ratio. The ``crossing`` run and the APB parts of ``resets`` and
``apb`` keep 5 ns where the timing of a transfer matters.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Plusargs
     - What it checks
     - Covers
   * - ``+test=accept +workload +seed=1``
     - Acceptance and sustained workload. Lanes at -100 to +100 ppm in
       equal steps and first tags up to 8 words apart, a window of 1,024
       slots across tag 0xFFFF, every word valid, the last 512 from the bin
       table. Every bin of every lane's held bank equals the model, no lane
       flag is set, and the design counts four hits a word. Prints
       ``FIGURE hits_per_word``, and the window's start and end times for
       the power window.
     - R4, every counter of every lane
   * - ``+test=collide +seed=3``
     - Lane 5, with the extra register stage, over the stress table: rows
       spilled back to back, 16 rows from row 1 to row 126 flagged on few
       edges in shuffled order, so that the scanner serves rows pending on
       both sides of its last grant, and three carries on one bin of the
       row served last. Then a window of same-bin collisions in the same
       bank after the fitter's clear. Both banks compared bin by bin.
     - R1, R5
   * - ``+test=resets +seed=4``
     - The first dwell after power-up, with the memories unknown, and the
       other bank, which must read zero. The core reset alone in mid-dwell,
       with refused accesses during it, a write in the first APB cycle after
       it (applied once or not at all), and every register back at its
       reset value. The APB reset at its minimum length in cycles 0, 2, 4
       and 6 of a write, with a sweep going on: the write ends, is applied
       once or not at all, and later writes are applied exactly once. All
       resets together from a random point of a sweep. A core reset 900 ns
       into a fit, while ``STATUS`` shows the sweep busy and nothing held.
       Each case is followed by a sweep against the model.
     - R2, R7
   * - ``+test=rx_resets +seed=5``
     - One lane's rx reset at its minimum length with traffic going, at 16
       successive positions of its buffer's write pointer, each eight
       followed by a sweep against the model. Then nine one-phase sweeps of
       that lane and the lane four above it, each run to ``DONE`` with no
       core reset. The first measures the time from the ``START`` write to
       the lane's ``phase_load``, and each other places an rx reset at one
       rx cycle more, from 5 cycles before that ``phase_load`` to 2 after.
       The other lane must match the model. The reset lane must end with
       the rx reset flag, or with no flag and the model's counts if it
       applied the phase, and a lane that never applied the phase must have
       a flag.
     - R7, review case 1 (b)
   * - ``+test=enables +seed=6``
     - A sweep with no lane enabled (no command, no row). Every lane idle
       through a core reset and all rx resets, then lane 0 alone against
       the model while no other lane takes a command. Lane 2's enable
       cleared 10 slots before and 2 slots before the end of its window:
       the window's bank against the model, the next phase with or without
       the lane, and no row for a phase that the lane left. Lane 3's rx
       reset at its minimum length while its clocks are stopped, after 4 and
       after 5 phase commands, each followed by a phase of lane 3 whose held
       bank must equal the model.
     - R6, review case 2
   * - ``+test=errors +seed=7``
     - Missed start (``SETTLE_WORDS`` of 1), a tag slip of 3 on lane 4
       (flag and exact row), an overflow on lane 3. rx_clk3 stopped in
       mid-dwell of lanes 0, 3 and 6 with ``TIMEOUT`` at 200: lane 3 stays
       enabled, so the next phase gives it up by the time-out and commands
       lanes 0 and 6 twice. Once rx_clk3 runs and the lane is enabled
       between sweeps, it must apply only its newest command. rx_rst_n6
       held low in mid-dwell and across the next command (``LANE_FLAGS6``
       bit 8 follows it). rx_clk2 stopped across a command with ``TIMEOUT``
       at 0, ``ABORT`` in the deskew and ``START`` again: once rx_clk2
       runs, the lane applies the old command and then the newest, and the
       start tag counts from the newest answer. ``CTRL.ABORT`` in mid-dwell
       with ``DWELL_WORDS`` above 2^28. The other lanes' rows must equal
       the model. Then one-phase sweeps of a lane from 0 to 4 and one from
       5 to 7 with ``TIMEOUT`` stepped from 8 to 30, twice each, and eight
       times each across the values where answers and give-ups were both
       seen, counting ``phase<i>_load``. Neither lane may get more than two
       pulses, both never two, the missed-start flags must agree, both
       lanes must be given up at 8, and from 26 each gets one pulse and no
       flag.
     - R8, review case 1 (a)
   * - ``+test=fit +seed=8``
     - Lane 0 and then lane 7 end their windows last (-100 ppm against +100
       ppm, 8 words behind), with the four hits of their last word in row
       0, the first row flushed. Both banks against the model and every
       result row against the reference, the second sweep at random BER
       targets. Then three phases of 200 slots on one lane, each shorter
       than a fit, and a window of ``DWELL_WORDS`` 0, which counts one
       slot.
     - R3
   * - ``+test=apb +seed=9``
     - Every register's reset value, its read-write bits and the ignored
       ``paddr[1:0]``. Each ``BER_TARGET`` word is written with all ones and
       then all zeros, each read back, and then the four words with four
       different values, read back after the last write. ``apb_pslverr`` for
       writes to ``ID``, ``ROW_VALID`` and both windows, histogram rows at
       and above ``ROWS``, and twelve unlisted addresses, with refused reads
       returning zero. Back-to-back reads and writes at the 5 ns period.
       ``DONE`` and ``FAULT`` with ``irq`` and their clearing, ``LANE_FLAGS``
       clearing, ``START`` while busy. The result rows of an eight-lane sweep
       read while the fusion writes them, with a ``ROW_VALID`` probe after
       each word: every read's eight words come from one sweep, and the reads
       are timed so that the writes fall in each gap between words. Then 24
       one-phase sweeps on one or two lanes (plain, aborted and with an rx
       reset, eight each), ``STATUS`` read back to back from ``START`` until
       ``DONE``: every read must show ``BUSY`` or ``DONE``.
     - R9, R14
   * - ``+test=banks +seed=10``
     - Two phases in a row of lanes 1 and 6 with ``HOLD``, 2,048 slots
       each, every word valid. Each held bank is read whole, bank
       ``STATUS.FIT_BANK``, while the next phase accumulates in the other
       bank and flushes, and must equal the model. The two phases must lie
       in different banks. Then ``HOLD`` is cleared and every result row
       compared.
     - review case 4, both banks of lane 6
   * - ``+test=arm +seed=11``
     - Three phases of all eight lanes with every lane's tag held through
       the command and moved, on the word after its ``phase_load``, to the
       start tag less a chosen distance. The distances are 0, 1, 2, 3, 31,
       32, 33, 63, 64, 2^15 + 1 and 2^16 - 1, with lane 2 at 1, 0 and 2 in
       turn. A lane at 0 or 1, or at 2^15 + 1 and above, must set the
       missed-start flag alone, and any other must count from the slot that
       carries the start tag with no flag, which a start on a held tag or a
       late start would break. ``LANE_FLAGS`` is compared, and one lane's
       held bank in two of the phases. A core reset then cuts the fit short.
     - the arm check of the lane window
   * - ``+test=crossing +seed=12``
     - A core reset at its minimum length at 36 offsets 1.15 ns apart (1.6
       core cycles, so that the offsets fall at every part of a core cycle)
       from 6 ns before the setup phase of a read of ``SETTLE_WORDS`` to
       past its completion, and at 29 offsets 2.45 ns apart across a write
       of it followed at once by a read. Each offset comes after an even
       and after an odd number of transfers since the previous core reset.
       Every transfer must complete. A read that completes without
       ``apb_pslverr`` must return the value last written, never the reset
       value 64, and a refused read must return zero.
     - R7, review case 3
   * - ``+test=lane +seed=13``
     - Corner cases of the lane window and counters, in three sweeps whose
       fits are cut short by a core reset. Lane 2 counts the carry table.
       All eight lanes are armed with their tags held 40 short of a start
       tag on a multiple of 64, then jump for 8 words to the start plus 1,
       2, 32, 33 or 2^15, which must end the window with the missed-start
       flag, or less 1, 32 or 2^15 - 1, which must not, and back to 3 short
       of the start. With ``TIMEOUT`` at 301, the core clock runs at 5 ns for
       40 words, so lanes 1, 3, 5 and 6 drop words while armed and their
       start slots come 12 to 15 words after the clock is back: the overflow
       flag and exact counts. Lane 3 then loses its slots for 261 core
       cycles, with no flag, and lane 6 for 341, with the no-slot flag. The
       held banks of lanes 2, 6, 1 and 3 are compared bin by bin, and every
       lane's ``LANE_FLAGS`` and ``STATUS.FAULT`` after each sweep.
     - the lane's counters, arbiter, window and buffer

Review cases
------------

Four cases were added to the plan after it was reviewed. Each is a directed
case of one of the runs above, and each passes on the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Case
     - Run
     - Outcome
   * - 1 (a), a lane whose rx clock stops stays in the sweep
     - ``errors``
     - Pass. Lane 3 ends both phases with the no-slot flag (``phase 2 lane
       3: flags 0x08``, ``phase 3 lane 3: flags 0x08``), the second phase
       gives it up (``given up 0x08``) and commands lanes 0 and 6 twice,
       and their rows equal the model. The sweep reaches ``DONE``.
   * - 1 (b), an rx reset between a command and its answer, no core reset
     - ``rx_resets``
     - Pass. All nine sweeps reach ``DONE``, lane 3 matches the model, and
       lane 7 ends every trial with the rx reset flag (``flags 0x10``). At
       5 and 4 rx cycles before the expected ``phase_load`` the lane never
       applied the phase. Otherwise the reset fell 4.4, 3.5, 1.0 and 0.1 ns
       before it and 1.1 and 2.1 ns after it.
   * - 2, an rx reset of a disabled lane
     - ``enables``
     - Pass. After 4 and after 5 phase commands, lane 3's next held bank
       equals the model (``128 rows ... 0 mismatches``).
   * - 3, a core reset during an APB transfer
     - ``crossing``
     - Pass. Reads alone: 52 completed OKAY with the value written and 20
       with ``apb_pslverr`` and zero data. Writes followed by a read: 48
       OKAY and 10 with ``apb_pslverr``, and every read that completed OKAY
       after them returned the value of the last write that completed
       OKAY. No transfer hung.
   * - 4, held histograms while the other bank accumulates
     - ``banks``
     - Pass. Phase 3 in bank 0 and phase 4 in bank 1, every row of lanes 1
       and 6 equal to the model, then both phases' result rows.

These rules were assumed where the specification leaves the behaviour open:

* In case 1 (b) a lane that never applied the phase must end with a flag,
  since its counts belong to another phase. A lane that applied it may end
  clean, with the model's counts. The design flagged every trial.
* In case 3 a read that completes OKAY must return the value last written,
  and a refused read must return zero. A write that completes OKAY before
  the reset begins can only be seen by the read that follows it, because
  the reset returns the register to 64.
* A phase of no lane inside a sweep passes at once, even while the phase
  before it is held. The design does so, so a bench can't give a later phase
  a different lane set after such a phase.

Results
-------

All twelve runs were run on the RTL as it stands, with the seeds of the
table above, in the two-state simulator through the sign-off bench check,
and in the four-state simulator. All pass in both. The four-state runs start
from unknown memories and registers, and no control output was unknown
after reset in any of them.

.. list-table:: Time of each run, two-state, on a shared machine
   :header-rows: 1
   :widths: 30 18 18 34

   * - Run
     - Simulated
     - CPU
     - Result
   * - ``accept +workload``
     - 28 us
     - 6.0 to 7.7 s
     - pass, ``hits_per_word`` 4.0000
   * - ``collide``
     - 39 us
     - 9.3 to 11.4 s
     - pass
   * - ``resets``
     - 42 us
     - 7.8 to 10.6 s
     - pass
   * - ``rx_resets``
     - 66 us
     - 12.4 to 13.9 s
     - pass
   * - ``enables``
     - 45 us
     - 8.8 to 9.1 s
     - pass
   * - ``errors``
     - 85 us
     - 15.2 s
     - pass
   * - ``fit``
     - 41 us
     - 8.0 to 9.8 s
     - pass
   * - ``apb``
     - 118 us
     - 14.3 s
     - pass, the fusion writes fell in 6 of the 7 gaps
   * - ``banks``
     - 32 us
     - 7.0 to 8.2 s
     - pass
   * - ``arm``
     - 10 us
     - 3.1 to 3.4 s
     - pass
   * - ``crossing``
     - 12 us
     - 4.9 to 5.5 s
     - pass
   * - ``lane``
     - 21 us
     - 6.1 to 6.3 s
     - pass

The ``errors`` and ``apb`` times were taken with their deskew and
``STATUS`` checks, on four threads with two runs at a time, where the
twelve runs took about 83 s together. The eleven runs took 90 to 98 s together in earlier measurements, on a
machine shared with other work (load about 10). With the ``lane`` run the
twelve took 119 s in the sign-off bench check, at a load of about 17 on 15
cores, where ``lane`` took 6.2 s and ``arm`` 4.0 s. The ``lane`` time above
was measured at that load and above, so it is high against the others. An earlier state of this
bench took 78 s on a quiet machine, where the eight runs before it took
53 s. Against the specification's 40 s the bench therefore misses its time
limit by more than before. The fit costs about 2.7 us of simulated time for
each lane and phase, and an enabled lane slows the simulation by about
0.065 s per simulated microsecond, so every case that must reach ``DONE``
with several lanes is expensive. The ``errors`` run lost 14 us to a lane
whose stopped clock had left its tags 11,800 words behind the others. The
bench now puts such a lane's tags level with the others before the next
sweep.

Acceptance against the reference model
--------------------------------------

In the ``accept`` run the 200 ppm between the fastest and the slowest lane
moves them by only 0.2 words over its 1,024 slots. The ``accept_long`` run
holds a window long enough for the ppm offset to move the lanes by whole
words, and its histograms and result rows are compared with the Python
reference model as well as with the bench's scoreboard. It is not one of
the sign-off runs.

The run measures one phase of all eight lanes, with ``HOLD`` set and a
window of 12,288 slots of valid eye words. The lanes run from -100 to +100
ppm in equal steps, so the fastest and the slowest drift 2.46 words apart
within the window. Their first tags lie 8, 6, 3 and 1 words behind a middle
lane and 3, 6 and 8 words ahead of it. The slowest lane is the one furthest
behind and the fastest the one furthest ahead, so their windows end about 18
words apart. The start tag lies 6,100 to 7,200 slots before the tag wraps
from 0xFFFF to 0, inside the window. The bin table is left out, because its
flat floor closes every eye and the result rows would then carry no contour.

With ``+dump`` the bench prints the dump as lines headed ``DUMP`` and a file
name, since the bench writes no file itself. The comparison splits them into
these files:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``run.txt``
     - The seed, ``N_BINS``, ``DWELL_WORDS``, ``SETTLE_WORDS``, the phase,
       the bank and the BER targets, and for each lane its offset in ppm, its
       rx period and the slot, tag and code of its ``phase<i>_load``.
   * - ``words_lane<i>.txt``
     - Every word that lane i drove, with its slot and tag, from before the
       phase command to past the end of the window.
   * - ``histogram.txt``
     - Every row of every lane's held bank, as read through the histogram
       window.
   * - ``results.txt``
     - Each lane's result row and its ``ROW_VALID`` bit.

Each file ends with its count of lines. ``scripts/accept_compare.py`` uses
none of the bench's stimulus. It forms the start tag from the applied tags
and ``SETTLE_WORDS`` as the deskew does, takes each lane's ``DWELL_WORDS``
words from the slot that carries the start tag, and passes them through the
histogram model in ``model/eom_model.py`` and the fitter model in
``model/fit.py``. It compares every bin of every lane and every result row,
and prints the hits lost and duplicated in each lane. It also checks the
conditions of the run in the dump: first tags at least 8 words on both sides
of the middle lane, at least two words of drift, the wrap inside the window
and every word valid. Any difference fails the comparison, and so does a
dump file that is missing, empty, cut short or holds a line that does not
parse.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Target
     - What it runs
     - Output
   * - ``make check-accept``
     - ``+test=accept_long +seed=1 +dump`` in the four-state simulator with
       4 threads, then the comparison. It fails if either fails. Give
       another seed with ``ACCEPT_PLUSARGS``.
     - ``build/accept/run/``
   * - ``make check-accept-bad``
     - The same on a copy of the RTL with
       ``tests/faults/accept_lost_word.patch`` applied, whose elastic buffer
       stores the word with tag 0 as invalid. It must fail.
     - ``build/accept/bad/``

On the RTL as it stands, ``check-accept`` passed with no hit lost or
duplicated in any lane and every result row equal, for seeds 1, 2 and 7.
``check-accept-bad`` failed, with 4 hits lost in each lane (``accept
compare: FAIL, 32 hits lost and 0 duplicated, 3 result rows differ``), and
the bench's own scoreboard failed the run too. The run simulates 76 us and
took 20 to 31 s of wall time and 73 to 112 s of CPU time, on a machine with
a load of about 3, and the comparison 1.5 s, so the check is short enough to run in CI.
The same run also passed in the two-state simulator of the sign-off bench
check, in 19 s, on another draw of the base tag.

Mutants and coverage
--------------------

The sign-off mutant check (30 mutants over all modules, 20 in control
logic) was run on this bench, without the abort in the deskew and the
window of ``DWELL_WORDS`` 0, which came later and can only add catches. It
was run again with all twelve runs and gave the same figures and survivors,
as did the run on the mended dwell controller with the ``STATUS`` and
deskew checks (``elara_eom-signoff-whole-8``) and the run with every BER
target bit read back (``elara_eom-signoff-whole-9``), whose coverage is in
the table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Before
     - After
     - Bar
   * - Mutants, all modules
     - 24 of 30
     - 27 of 30 (90%)
     - 85%
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20 (95%)
     - 70%
   * - Line coverage
     - 97.95%
     - 99.26% (1,344 of 1,354)
     - 90%
   * - Branch coverage
     - 96.31%
     - 98.36% (601 of 611)
     - 90%

The ``arm`` run catches the mutant of lane 2's arm check, ``accept`` the
inverted bin line of lane 0 and the lost counter take of lane 5, and
``banks`` the dead second bank of lane 6. Three mutants survive:

* The ARM case of dwell control inverted for ``ctl_bank`` changes the bank
  sent with an arm only if the banks swap between the start-tag step and the
  arm. Every phase's command waits for the swap of the phase before it, so
  no input seen so far reaches it, and the ``banks`` run shows the banks
  alternating.
* The divider without its reset counts a division in flight to its end.
  A division takes 28 core cycles and the core reset lasts at least 56, so
  the stale end falls inside the reset. The ``resets`` run resets the core
  in mid-fit and the next sweep matches the reference.
* One bit of the prefix of lane 5's spill scanner stuck at 0. The
  ``collide`` stress flags rows across the whole bank in shuffled order.
  Rows packed in four patterns, two rows of each pattern, and three other
  orders were tried on the mutant, and none failed. Only some sets of rows
  pending at once reach that bit.

In control logic, lane 7's arbiter pointer updated in every cycle without a
grant survives. It changes only the order in which pending rows are served.

The lane's own sign-off draws 30 mutants over the lane's modules and 20
more in its control logic, and runs this bench on them. A mutant changes the
module, so it acts in every lane. With the eight runs before ``banks``, 22 of
30 and 16 of 20 were caught. The draw was run again with all twelve runs.

.. list-table:: Mutants of the lane
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Eight runs
     - Twelve runs
     - Bar
   * - Mutants, all modules
     - 22 of 30
     - 27 of 30 (90%)
     - 85%
   * - Mutants, control logic
     - 16 of 20
     - 18 of 20 (90%)
     - 70%

Of the survivors of the eight runs, the ``lane`` run catches six: an upper
bit of one counter's increment (the bin table four times over), a row flag
that never reaches the scanner and a stuck bit of the arbiter's prefix (the
two hot bins), a stuck bit of the start distance (tags past the start), the
drop branch of the write pointer (the overflow before the start) and a bit
of the no-slot counter (the gap of 261 cycles). The ``arm`` run catches the
lost flag of a known last tag. Five survive, and no run at the top's ports
can reach them:

* The scan clock stuck at 0 in the clock mux. The bench holds ``scan_mode``
  low, as functional mode needs, and the RTL ties ``scan_out`` low.
* The core gate's enable stuck at 1. The top changes ``ctl_enable`` only
  while the lane is idle, so a gate that never stops changes only power.
* The arbiter's pointer held in reset, so that it always starts from row 0.
  This changes only the order of service. A row can't wait long enough to
  lose a carry, since a flag takes 2,048 hits and a grant 2 cycles.
* The drain state's wait cut to one cycle. The flush then starts a cycle
  early, but the hits of the last slot still reach row 0 before it is sent
  (the ``fit`` run puts them there), so only the timing moves.
* ``sts_busy`` inverted. The top leaves the lane's ``sts_busy`` unconnected.

The coverage figures count with the exclusions in
``signoff/elara_eom.coverage.toml``: the default items of three state
machines, the lane's own clamp of a zero dwell, which the top's clamp keeps
from it, and the fitter's waits for a grant, which the top always gives in
the cycle of the request. The uncovered rest is the scan clock mux, an
abort in the start-tag step, the 32-cycle wait for a lane that
joins a sweep, the saturation of a wait counter, one branch of the fit
line check, one of the fitter's own checks and one branch of the result
holding register.

Not covered
-----------

* The stress window flags 16 rows, one of each pattern, and not all 128,
  to stay within time, so the peak reached is below the derived worst case.
  At one word per rx cycle the lanes can't reach that case anyway.
* Resets are placed at every other APB cycle of a write for the APB reset.
  The core reset steps across a transfer in parts of a core cycle, but
  which synchronizer stage it meets can't be seen at the ports.
* The rx resets around a phase command are timed from the ``START`` write,
  so each lands within about one rx cycle of its plan. Two rx cycles before
  the ``phase_load`` no trial fell.
* The ``banks`` run holds two lanes, not eight, and only the first third of
  its reads fall while the other bank accumulates and flushes, because the
  lanes of a held sweep keep their clocks running and each microsecond of
  reads then costs three times as much.
* Case 1 (a) runs lanes 0, 3 and 6, not all eight, for the same reason.
* A lane's enable is cleared at two points near the end of its window. A
  spill in flight when the lane's clocks stop can't be placed from the
  ports. The wait for a lane that joins a running sweep was not reached,
  since a lane's clocks already run when ``LANE_ENABLE`` is written ahead of
  its command.
* An overflow is reachable only by breaking the clock ratio. The ``errors``
  run drives lane 3 at 2 GHz for 100 ns in mid-dwell, where the counts that
  follow can't be predicted. The ``lane`` run slows the core clock to 5 ns
  for 40 words while the windows are armed, and checks the counts that
  follow, but only with the drops ended before the start slot.
* The carry table takes every counter through two carries of its low three
  bits and two bins past 4,096 hits, not every counter through every value
  of its upper bits.
* The rx reset trials and the all-resets case are checked through result
  rows and one held bank, not through every bin of every trial.
* The gap between ``BUSY`` and ``DONE`` lasts one core cycle, and a
  ``STATUS`` read samples one cycle in about nine at the bench's fast APB
  period, so each sweep of the ``apb`` run finds it with a chance of about
  one in ten. In the controller that had the gap, seed 9 found it once in
  the four-state simulator (sweep 20, with an rx reset) and three times in
  the sign-off's bench, and in a trial of an earlier form of the check
  seed 2 did not find it. The check is therefore a likely catch, not a sure one.
* The deskew's repeat shows only where ``TIMEOUT`` is one cycle past the
  last answer, which the clock phases move by three or four cycles from
  sweep to sweep. The ``errors`` run finds that edge by stepping and runs
  it again. Whether a lane was given up is seen only through its pulse
  count and the missed-start flag, and each of these sweeps is cut by a
  core reset after the deskew, so their windows and rows are not checked.
* The read-write check sets and clears every bit of ``IRQ_ENABLE``,
  ``DWELL_WORDS`` and the four ``BER_TARGET`` words. ``LANE_ENABLE``,
  ``PHASE_RANGE``, ``SETTLE_WORDS`` and ``TIMEOUT`` are read back after
  two or three values each, fixed or drawn from the seed, so a bit of theirs that
  both values leave at its reset value is seen only where a sweep depends
  on it. Which bits these are was not worked out.
* Gate-level runs were not run.
