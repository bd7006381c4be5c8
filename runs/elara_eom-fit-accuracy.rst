elara_eom fitter accuracy at N_BINS 32
======================================

The fitter page (section Accuracy and the model) had stated that at the
built ``N_BINS`` of 32 every contour lay within the self-test's 2 quarter
codes for sigma from 3.5 to 8 codes, and that only narrower eyes set
``FIT_FAIL``. That figure came from a run of the model on the five
self-test eye shapes, which carry 2^22 to 2^26 hits a pattern and so far
more hits a lane than the 2^18 of a dwell at the reset value of
``DWELL_WORDS``. The statement was wrong, and the section now gives the
accuracy by dwell, from a model sweep of random eyes. The RTL, the model
and the tests are unchanged, and no layout was run.

Eyes that break the old figure
------------------------------

``elara_eom-fit-accuracy-0``: four eyes through ``gaussian_histogram``,
``fit_lane`` and ``closed_form`` of the model at ``N_BINS`` 32, targets
1e-6, 1e-9, 1e-12 and 1e-15. The first three give pattern p
2^22 x (1 + p mod 3) hits with an inter-symbol interference of 0.06, as the
self-test does. The fourth gives pattern p
floor(2^26 x w[p div 4] x w[p mod 4] / (w0 + w1 + w2 + w3)^2) hits, with
w = (0.89, 0.68, 1.36, 0.65) and an interference of 0.059.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Levels, codes
     - Sigma
     - Result, quarter codes
   * - 40, 100, 156, 216
     - 8.0
     - eye 2, 1e-12, edge 0: 855 against 852.97, error +2.03
   * - 36, 106, 162, 232
     - 8.0
     - eye 1, 1e-12, edge 0: 669 against 666.84, error +2.16
   * - 40, 100, 156, 216
     - 3.5
     - ``FIT_FAIL`` set
   * - 29.4, 92.7, 156.1, 219.4
     - 8.0
     - eye 1, 1e-15, edge 0: 644 against 641.32, error +2.68

Cause
-----

The tail points of a pattern stop where fewer than 16 hits lie beyond the
boundary, so a short dwell fits each line over a smaller range of Q and
extrapolates it further to 1e-12 and 1e-15. The error and the sigma at
which a tail can no longer be fitted both depend on the hits in the dwell,
and five shapes at large hit counts showed neither the errors nor the
failures of a short dwell.

The sweep
---------

``scripts/fit_accuracy.py`` draws eyes with three level gaps of 56 to 72
codes each, centred at 124 to 132 codes, an interference of 0 to 0.1 and
per-level weights of 0.6 to 1.4, all uniform, and gives pattern p the hits
of the fourth eye above for a lane total of 2^18, 2^20 and so on to 2^30.
Sigma runs from 2.5 to 8 codes in steps of 0.25. Each eye is drawn from a
generator seeded by the run's seed, the hit count, sigma and the eye's
number, so a run repeats exactly at any process count (seen on a short run
at 14 and at 5 processes). The error is the contour minus the closed form,
over the three eyes, both edges and the four targets of every row without
``FIT_FAIL``.

.. code-block:: text

   python3 scripts/fit_accuracy.py --seed 1 --eyes 2000 --jobs 14   elara_eom-fit-accuracy-1
   python3 scripts/fit_accuracy.py --seed 2 --eyes 2000 --jobs 14   elara_eom-fit-accuracy-2
   python3 scripts/fit_accuracy.py --seed 3 --eyes 4000 --jobs 14   elara_eom-fit-accuracy-3

Runs 1 and 2 took 485 s together, run 3 took 486 s.

The outputs are ``runs/elara_eom-fit-accuracy-1.txt`` to ``-3.txt``, one
line for each hit count and sigma, then one summary line for each hit
count. From the summary of run 1:

.. code-block:: text

   hits last_sigma_with_fit_fail first_sigma_clear worst_error worst_at
   2^18 5.50 5.75 5.01 sigma=7.50/eye1340/eye=0/ber=1e-15/edge=1
   2^22 4.25 4.50 3.24 sigma=8.00/eye128/eye=2/ber=1e-15/edge=1
   2^26 3.50 3.75 2.75 sigma=7.75/eye859/eye=2/ber=1e-15/edge=1
   2^30 3.25 3.50 2.30 sigma=8.00/eye999/eye=1/ber=1e-15/edge=0

Runs 1 and 2 set the table. Each tolerance is 1.2 times the largest error
of the two, rounded up to a whole quarter code, and each sigma is 0.5 codes
above the largest at which an eye of the two set ``FIT_FAIL``. Run 3 was
held out, on other eyes, to see whether the bounds hold.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 16 14

   * - Hits a lane
     - Largest error, runs 1 and 2
     - Tolerance
     - Largest error, run 3
     - Last ``FIT_FAIL``, runs 1 and 2
     - Table sigma
     - Last ``FIT_FAIL``, run 3
   * - 2^18
     - 5.05
     - 7
     - 5.09
     - 5.75 (1 of 4,000)
     - 6.25
     - 5.75 (2 of 4,000)
   * - 2^20
     - 4.06
     - 5
     - 3.93
     - 5.00 (1 of 4,000)
     - 5.5
     - 5.00 (2 of 4,000)
   * - 2^22
     - 3.24
     - 4
     - 3.30
     - 4.25 (313 of 4,000)
     - 4.75
     - 4.25 (335 of 4,000)
   * - 2^24
     - 3.14
     - 4
     - 3.10
     - 4.00 (21 of 4,000)
     - 4.5
     - 4.00 (24 of 4,000)
   * - 2^26
     - 2.75
     - 4
     - 2.64
     - 3.75 (1 of 4,000)
     - 4.25
     - 3.75 (2 of 4,000)
   * - 2^28
     - 2.45
     - 3
     - 2.32
     - 3.50 (1 of 4,000)
     - 4.0
     - 3.50 (6 of 4,000)
   * - 2^30
     - 2.30
     - 3
     - 2.45
     - 3.25 (34 of 4,000)
     - 3.75
     - 3.25 (43 of 4,000)

Errors are in quarter codes and sigma in codes, and the counts are the
eyes that set ``FIT_FAIL`` at that sigma. Every largest error lies
at 1e-12 or 1e-15 and at sigma from 6 to 8 codes. Before and after, at
the reset dwell:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Before
     - After
   * - Tolerance at 2^18 hits a lane
     - 2 quarter codes
     - 7 quarter codes (largest seen 5.09)
   * - ``FIT_FAIL`` possible below
     - 3.5 codes
     - 6.25 codes (seen up to 5.75)
   * - Eyes behind the figure
     - 5 self-test shapes, sigma in steps of 0.5
     - 8,000 random eyes at each hit count and each of 23 sigmas

Not run or unchecked
--------------------

- The RTL was not run on these eyes. The bench's fitter reference equals
  the model on the 38 cases of ``tests/cases/fit_vectors.txt``, and every
  bench run compares the RTL's result rows with that reference.
- In run 3 the largest error at 2^18 (5.09), 2^22 (3.30) and 2^30 (2.45)
  exceeded that of runs 1 and 2, and rare ``FIT_FAIL`` rows lie one step above the
  bulk (1 to 6 eyes in thousands), so the largest error still grows with
  the number of eyes. The margin covered it here, but the tolerances are
  bounds seen on these shapes, not proven ones.
- Hit counts between the rows, below 2^18 or from other weightings, sigma
  above 8 codes, level gaps outside 56 to 72 codes, eyes off mid-scale,
  noise that is not Gaussian and ``N_BINS`` other than 32 were not run.
- The sweep is not part of ``make`` or CI. A run of 2,000 eyes at each
  step takes about 4 minutes on 14 processes.
