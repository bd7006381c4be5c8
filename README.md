# elara-EOM

elara-EOM is the statistical eye and BER-contour monitor for one octal of a
106.25 Gb/s PAM4 receiver, in ASAP7. It takes one monitor word per
recovered-clock cycle from each of eight lane DSPs, histograms every hit by
pattern and voltage bin in a 1.41 GHz core, fits the tails of each pattern
in Q-scale, and keeps bathtub contours of the three eyes at four BERs in a
table that you read over APB. The top `elara_eom` places eight copies of one
hardened lane partition `eom_lane` and 17 SRAM macros.

![the routed top elara_eom](doc/images/elara_eom_routed.png)

## Status

**Release 1.0 is commit 1ba56e4.** From a clean checkout with an empty
build folder, `make signoff` rebuilt both layouts and signed off both
levels, and the sign-off command with its release bars then passed at
each level: `SIGNOFF PASS eom_lane` (`eom_lane-release-1`, 29 passed) and
`SIGNOFF PASS elara_eom` (`elara_eom-release-1`, 31 passed). The command
lines, verdicts and times are in `runs/release.rst`.

The RTL of both levels is written at full size (`N_BINS` = 32, set from the
lane's trial synthesis), with its specification in `doc/`, a bit-exact
reference model, model-checked bank and read-modify-write protocols, and a
self-checking testbench of twelve runs plus a long acceptance run against
the reference model. Both levels are taken through scan stitching, clock
trees, routing and an ECO to GDS: the lane at 37,987 cells, the top on the
lane's hand-off views with eight lanes and 17 memories on an L-shaped die.
The RTL is frozen at commit e8f32e5: a later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

Closed:

- Both levels are signed off on one commit, from a clean checkout with an
  empty build folder: `make signoff` on commit 6a68adf rebuilt both layouts
  byte for byte and ended `SIGNOFF PASS eom_lane` (28 passed,
  `eom_lane-signoff-12`) and then `SIGNOFF PASS elara_eom` (30 passed,
  `elara_eom-signoff-whole-7`), with every own check of the final layouts
  passing (`runs/release.rst`). The runs with the release bars pass at
  both levels on the same outputs (`eom_lane-release-1`, 29 passed;
  `elara_eom-release-1`, 31 passed, 3 h 9 min), and release 1.0 is
  marked at commit 1ba56e4.
- The lane on its current layout: `SIGNOFF PASS eom_lane`,
  28 passed, with `--record` (`eom_lane-signoff-12`, the
  same figures as `eom_lane-signoff-10` and `-11`, `runs/eom_lane-signoff-whole.rst`):
  setup +28.9 ps at SS and hold +12.9 ps at FF in both modes, DRC and LVS
  clean, power 20.89 mW over the top's dwell, IR drop 0.33% against its
  0.5% share, gate-level simulation, equivalence, crossings, coverage,
  mutants and its own checks' four planted faults.
- The lane's clock roots: one port buffer ahead of each clock mux and SLVT
  trees take its latest core register from 349.6 to 298.2 ps (flow) and
  278.7 ps on the sign-off outputs, against its 300 ps share
  (`runs/eom_lane-clock-tree.rst`).
- Every scan chain, the lanes' and the top's, ends in a gate that holds its
  scan output at 0 while `scan_mode` is 0, as the RTL gives it, so no
  functional path ends at a scan port in func mode; the early sign-off of
  the placed top passes `sdc` and `constrained` with no early pending row
  (`elara_eom-early-4`).
- The acceptance run of the specification: 12,288 slots with the lanes from
  -100 to +100 ppm (2.46 words of drift), first tags 8 words apart in both
  directions and a tag wrap inside the window; every bin and result row
  equals the reference model, with no hit lost or duplicated (`make
  check-accept`, about 25 s, in CI; a planted lost word fails it).
- The phase outputs in shift mode: the ECO puts 50 delay cells at the
  scan_clk pins of the lanes that the scan clock chain reaches first, so
  that each lane's phase outputs hold against the mean scan_clk arrival at
  the top's registers, from which the constraints now count them, as the
  shift entry asks. Everything ahead of the ECO is byte for byte the layout
  of `elara_eom-eco-6` (`elara_eom-eco-9`, `runs/elara_eom-scan-clock.rst`).
- The top on its layout `elara_eom-eco-9`: `SIGNOFF PASS elara_eom`, 30
  passed, with `--record` (`elara_eom-signoff-whole-7`,
  `runs/elara_eom-signoff-whole.rst`, `runs/release.rst`), `sdc` among
  them (32 of 32): setup +26.2 ps at SS and hold +22.3 ps at FF in both
  modes, power 310.8 mW, IR drop 2.066% of VDD and 1.848% of VSS at its
  feed points against its 2.5% share, DRC, LVS, routing, electrical,
  clocks, constrained, exceptions, crossings, levels, equivalence, bench,
  coverage, mutants and the own checks' three planted faults.
- Own checks on those outputs (the same `make signoff`): flat timing met
  in both modes (setup +17.2 ps at SS, hold +13.1 ps at FF) with all 5,468
  port delays on the references of `doc/interface.rst`; the top's core_clk
  insertion 588.4 ps at SS against 650 ps, skew 62.5 ps against 120 ps;
  summed IR drop 2.392% of VDD and 2.172% of VSS against 3%; SLVT share
  17.5%.
- Scan chains are whole at both levels (lane 1,864 x 3, 1,863 and 1,101;
  top 2,180 x 4 and 94; 40 lane chains joined), and the shift and
  four-state reset simulations of both final netlists pass.
- The own checks fail on a pending row whose item they find met, as the
  sign-off command does, and each has a bad input that must fail.
- eqcheck proves both final netlists equal to the RTL (lane 22 s, top
  33 s), and CI now takes the top through routing and the ECO.
- The hand-off views of both levels build from make and read back
  (`make handoff check-handoff`, run on the layouts `eom_lane-eco-5` and
  `elara_eom-eco-9`), and `doc/integration.rst` gives the integration
  notes.

Open:

- Open rows of `signoff/pending` are the placed stage's own (hold and
  setup with ideal clocks, check_setup's unclocked and unconstrained
  lists), each met or explained at the final layout.
- The bench's twelve runs took 108 s in all in the top's sign-off run
  (`elara_eom-signoff-whole-7` and `elara_eom-release-1`; 122 s in
  `elara_eom-signoff-whole-5`), over the 40 s that the command names as
  the point where gate-level simulation and mutants become slow.
- CI takes 45 to 51 minutes (2,686 s on commit 433388b, 3,031 s on
  1ba56e4), over the 30 minutes aimed at; the layout track, which builds
  both levels to GDS at full size one after the other, sets its length.

The figures name their runs in `runs/`. They all come from the clean
`make signoff` on commit 6a68adf (whose design files release 1.0, commit
1ba56e4, holds unchanged), and the release runs gave the same figures: the lane's from `eom_lane-signoff-12`
(layout `eom_lane-eco-5`), the top's from `elara_eom-signoff-whole-7`
(layout `elara_eom-eco-9`), and the own measurements and flat timing from
the same run's own checks.

## RTL freeze

The RTL was frozen at commit e8f32e5, the last change to `rtl/`, once the
whole bench (twelve runs, mutants at both levels, coverage), both levels'
layouts and the lane's whole sign-off run (open only on its record and on a
mutant run with an older bench) had run on it. The layout
flows, constraints and the bench may still change.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, lane | 709 ps, met at sign-off | +28.9 ps (`eom_lane-signoff-12`) | `runs/eom_lane-signoff-whole.rst` |
| Hold at FF, lane | met at sign-off | +12.9 ps, both modes (`eom_lane-signoff-12`) | `runs/eom_lane-signoff-whole.rst` |
| core_clk setup and hold, top | met at sign-off | +26.2 ps at SS and +22.3 ps at FF, both modes (`elara_eom-signoff-whole-7`); flat +17.2 ps and +13.1 ps | `runs/elara_eom-signoff-whole.rst` |
| Crossing and reset bounds | 600 ps | met (sign-off crossings and slack, `elara_eom-signoff-whole-7`); raw core reset to lane 7's first synchronizer stage +17.2 ps in flat timing | `runs/elara_eom-signoff-whole.rst` |
| Throughput | 4 hits a lane word | 4.0 (bench workload run) | `signoff run --only bench` |
| Hits lost or duplicated with 8 words of skew and the ppm spread | none | none in 8 lanes over 12,288 slots, every bin and result row equal to the reference model (`make check-accept`, seed 1) | `doc/verification.rst` |
| Lane size | about 36,000 instances | 37,987 cells at `N_BINS` = 32 | lane sign-off figures |
| Partition utilization | 62% after routing | 60.98% (`eom_lane-signoff-12`) | `make measure-eom_lane` |
| Lane clock trees | core 320 ps, rx 380 ps, skew 60 ps | core 278.7 ps, rx 215.7 ps, skew 17.4 ps and 9.8 ps (own measurement, `eom_lane-signoff-12`) | `make measure-eom_lane` |
| Top core clock | insertion 650 ps, skew 120 ps | 588.4 ps, 62.5 ps (own flat measurement at SS on the outputs of `elara_eom-signoff-whole-7`) | `make measure-elara_eom` |
| Gray pointer bit-to-bit skew | 200 ps | 18.3 ps write, 4.0 ps read (`eom_lane-signoff-12`) | `make measure-eom_lane` |
| Top channels | at most 10 um | 8.046 um between lanes, 8.100 um under the PLL | `make measure-elara_eom` |
| SLVT share | at most 35% of cells | 11.0% (lane, `eom_lane-signoff-12`), 17.5% (top, `elara_eom-signoff-whole-7`) | `make measure-eom_lane`, `make measure-elara_eom` |
| Spilled carry written | within 8 core cycles | 3 edges in the lane plus 4 in the top (5 for lanes 5 to 7), asserted in every bench run | `doc/lane.rst`, `doc/top.rst` |
| Static IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.33% over the dwell (`eom_lane-signoff-12`); top 2.066% VDD, 1.848% VSS (`elara_eom-signoff-whole-7`); summed 2.392% VDD, 2.172% VSS | `make measure-elara_eom` |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 95%, lane 90% and 90% | `doc/verification.rst` |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | `doc/verification.rst` |

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation
and equivalence run on the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step that each runs. KLayout and
OpenROAD draw the pictures, and Verilator runs the bench under `signoff`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, in two tracks side by side: the function checks (bench, coverage and the top's mutants), the RTL reset simulation and the acceptance run; and the lane to GDS and views, the top through routing and the ECO on them at full size, the early sign-off, the layout, flow and measurement checks on the placed and final layouts, equivalence of the final netlists, and the bad inputs that must fail. It ends with a line `N passed, N failed`. CI passed on commit 433388b in 2,686 s (45 minutes) and on commit 1ba56e4 in 3,031 s (51 minutes), over the 30 minutes aimed at: the layout track builds both levels to GDS one after the other at full size (the lane's flow about 10 minutes, the top's about 35), which the function track does not shorten. |
| `make signoff` | Both levels to GDS, the sign-off command whole on the lane and then the top, the scan shift and reset simulations of the final netlists, the own measurements and flat timing (`SIGNOFF_FLAGS=--record` records the figures). From a clean checkout it took 4 h 11 min with `THREADS=14 SIGNOFF_CORES=14` on 15 cores (`runs/release.rst`). |
| `make measure-eom_lane`, `make measure-elara_eom`, `make flat-timing` | The own measurements of clock trees, Gray pointers, utilization, channels, SLVT share, summed IR drop and flat timing, from each level's sign-off outputs (`MEASURE_FROM=placed` or a later stage reads the flow's own). |
| `make handoff`, `make check-handoff` | The hand-off views of both levels in `build/handoff/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF per corner, SDC per mode) from the final databases, and their read-back; see [doc/integration.rst](doc/integration.rst). |
| `make check-accept` | The acceptance run against the reference model (`check-accept-bad` plants a lost word, which must fail). |
| `make check-scan`, `make check-reset` | Scan shift and four-state reset simulations of both levels' netlists (`SIM_STAGE=final` for the final ones). |
| `make place-LEVEL`, `clock-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `gds-LEVEL` | The flow of one level (`eom_lane` or `elara_eom`) up to that stage; `views-eom_lane` writes the lane's abstract and timing views. Each stage reruns only when the content of its inputs changes. |
| `make check-eom_lane` | The floorplan and scan targets of the placed lane. |
| `make model` | The protocol models (outside CI; needs the Debian package rumur). |

The build folder `build/` is made by the first command. The specification
starts at [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the runs are in
[runs/](runs/), and open items with their figures are in
[signoff/pending](signoff/pending).
