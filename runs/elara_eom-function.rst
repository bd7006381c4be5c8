elara_eom function checks
=========================

``make check-function-elara_eom`` ran ``signoff run signoff/elara_eom.toml
--only lock,design,bench,mutants`` on the RTL of commit bd4bf13.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        21 of 21 items passed, 128 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   ERROR mutants      0 of 1 items passed, 439 s
           error run: with no mutant on, run test=collide,seed=3 of elara_eom_tb
           does not pass on the RTL as Yosys reads it
   figures: bench_hits_per_word=4

Every bench run passes on the RTL as Verilator reads it, and the workload
run gives 4.0 hits per word. The mutant check first reads the RTL with Yosys
and writes it back, and on that version the collide run reads every contour
field of lane 5's result rows as 0 where the model gives its values. The
status bits agree, so the histograms and the flags are right and the
difference lies in the fitter or the fusion. Some construct there is read
one way by Verilator and another by Yosys. Until it is found and written
plainly, no mutant is judged, and the item stands in the pending list.

An earlier run of the bench check on the same RTL failed ``test=errors``:
with rx_clk6 stopped across a phase command, the deskew waited out the
time-out while lane 0's tag ran past its start. The top now commands the
answering lanes once more after a give-up by the time-out, and that run
passes.

Second run, after the fix
-------------------------

The fitter wrote each contour field at an offset that depended on the edge.
Yosys writes such a write back as a part-select with a negative base, which
Verilator reads as zero. With one loop over the 24 fields at constant
offsets (commit 3d6aedd), the same check gave:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 138 s
   OPEN  mutants      1 of 2 items passed, 1073 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw passes. The six survivors of the first draw are in the
window's arm check (``arm_distance`` bit 5 stuck), the ``ARM`` case of dwell
control (``ctl_bank``), one decoded bin line of lane 0, the scanner's prefix
(``selected_below``), the divider's reset, and a bank's scan-mode enable.
Each needs a bench case that reaches it: an arm exactly 32 words ahead, two
phases in a row with their banks checked, and a bin of every quadrant row.
