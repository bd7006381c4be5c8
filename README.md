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

Both levels are signed off on commit 41409db: `SIGNOFF PASS eom_lane`
(28 passed, `eom_lane-signoff-14`) and `SIGNOFF PASS elara_eom` (30
passed, `elara_eom-signoff-whole-9`), each run whole with `--record`, the
lane's first, and every own check of the final layouts passes
(`runs/elara_eom-ber-target-check.rst`). Since release 1.0 (commit
1ba56e4, `runs/release.rst`), two faults of the dwell controller are
mended, the memories' setup and hold checks carry the same 10% derate as
their delays, the top is laid out again from synthesis with the same flow
(`elara_eom-eco-10`, rebuilt for these runs with the same figures), and
the `apb` run reads back every bit of the four BER target registers. The
lane's RTL, constraints and flow are unchanged, and its rebuilt layout
gives the same sign-off figures. No earlier ECO or
metal-change script was set aside: the new layout runs every flow script
of release 1.0 as it stands.

The RTL of both levels is written at full size (`N_BINS` = 32, set from the
lane's trial synthesis), with its specification in `doc/`, a bit-exact
reference model, model-checked bank and read-modify-write protocols, and a
self-checking testbench of twelve runs plus a long acceptance run against
the reference model. Both levels are taken through scan stitching, clock
trees, routing and an ECO to GDS: the lane at 37,987 cells, the top on the
lane's hand-off views with eight lanes and 17 memories on an L-shaped die.

Timing through the memories rests on their typical-only Liberty view,
with a 10% derate on their delays and on their setup and hold checks, so
every figure of the top's timing and power is an estimate.

Closed:

- BER targets: the `apb` run writes each `BER_TARGET` word with all ones
  and all zeros and then the four words with four different values, each
  read back. A register write that keeps the top bit of a word at its
  reset value now fails the run, in the simulator and in the sign-off's
  bench (`elara_eom-bench-ber-1` and `-2`); the earlier values never set
  bit 15 of any word.
- Fitter accuracy: `doc/fitter.rst` (Accuracy and the model) gives the
  contour tolerance and the sigma below which `FIT_FAIL` can be set at
  `N_BINS` = 32 for each dwell length, from model runs on 8,000 random
  eyes at each dwell and sigma (`elara_eom-fit-accuracy-1` to `-3`,
  `runs/elara_eom-fit-accuracy.rst`).
- Dwell control: `STATUS.BUSY` now holds until `STATUS.DONE` is set, so no
  read at the end of a sweep shows neither, and the deskew repeats its
  phase command only after the time-out has given a lane up. The `apb`
  and `errors` runs check both: they fail on the controller before the
  fix, in the simulator and in the sign-off's bench
  (`elara_eom-bench-dwell-1` and `-3`), and pass after it
  (`elara_eom-bench-dwell-2`).
- The memories' setup and hold checks are derated by 10% (55 ps against
  the typical 50 ps) and met: at sign-off the worst path into a memory
  has +40.0 ps of setup at SS and +26.2 ps of hold at FF, and the worst
  from a read port +32.2 ps of setup (estimates).
- The lane on its layout: `SIGNOFF PASS eom_lane`, 28 passed, with
  `--record` (`eom_lane-signoff-14`, the figures of `eom_lane-signoff-10`
  to `-13`): setup +28.9 ps at SS and hold +12.9 ps at FF in both modes,
  DRC and LVS clean, power 20.89 mW over the top's dwell, IR drop 0.33%
  against its 0.5% share, gate-level simulation, equivalence, crossings,
  coverage, mutants and its own checks' four planted faults.
- The lane's clock roots: one port buffer ahead of each clock mux and SLVT
  trees take its latest core register from 349.6 to 298.2 ps (flow) and
  278.7 ps on the sign-off outputs, against its 300 ps share
  (`runs/eom_lane-clock-tree.rst`).
- Every scan chain, the lanes' and the top's, ends in a gate that holds its
  scan output at 0 while `scan_mode` is 0, as the RTL gives it, so no
  functional path ends at a scan port in func mode.
- The acceptance run of the specification: 12,288 slots with the lanes from
  -100 to +100 ppm (2.46 words of drift), first tags 8 words apart in both
  directions and a tag wrap inside the window; every bin and result row
  equals the reference model, with no hit lost or duplicated (`make
  check-accept`, about 25 s, in CI; a planted lost word fails it).
- The phase outputs in shift mode: the ECO puts delay cells at the
  scan_clk pins of the lanes that the scan clock chain reaches first (71 on
  `elara_eom-eco-10`, 18 at lane 0 down to 1 at lane 7), so that each
  lane's phase outputs hold against the mean scan_clk arrival at the top's
  registers, from which the constraints count them
  (`runs/elara_eom-scan-clock.rst`).
- The top on its layout `elara_eom-eco-10`: `SIGNOFF PASS elara_eom`, 30
  passed, with `--record` (`elara_eom-signoff-whole-9`, the figures of
  `elara_eom-signoff-whole-8`), `sdc` among them
  (32 of 32): setup +21.4 ps at SS and hold +23.8 ps at FF in both modes,
  power 311.0 mW, IR drop 2.066% of VDD and 1.848% of VSS at its feed
  points against its 2.5% share, DRC, LVS, routing, electrical, clocks,
  constrained, exceptions, crossings, levels, equivalence, bench,
  coverage, mutants and the own checks' three planted faults. These
  figures are estimates, since they include the memories.
- Own checks on those outputs: flat timing met in both modes (setup +24.5
  ps at SS, hold +13.1 ps at FF) with all 5,468 port delays on the
  references of `doc/interface.rst`; the top's core_clk insertion 578.2
  ps at SS against 650 ps, skew 84.4 ps against 120 ps; summed IR drop
  2.392% of VDD and 2.172% of VSS against 3%; SLVT share 14.2%; the raw
  core reset to lane 7's first synchronizer stages +61.5 ps of its 600
  ps bound, flat at SS.
- Scan chains are whole at both levels, and the shift and four-state
  reset simulations of both final netlists pass.
- The own checks fail on a pending row whose item they find met, as the
  sign-off command does, and each has a bad input that must fail.
- The equivalence checker proves both final netlists equal to the RTL
  (lane 11 s, top 20 s, on the rebuilt layouts), and CI takes the top
  through routing and the ECO.
- The hand-off views of both levels build from make and read back
  (`make handoff check-handoff`, on the layouts `eom_lane-eco-5` and
  `elara_eom-eco-10`), and `doc/integration.rst` gives the integration
  notes.

Open:

- Open rows of `signoff/pending` are the placed stage's own (hold and
  setup with ideal clocks, check_setup's unconstrained lists), each met or
  explained at the final layout.
- The bench's twelve runs took 80 s in all in the top's sign-off run
  (`elara_eom-signoff-whole-9`; 94 s in `elara_eom-signoff-whole-8`),
  over the 40 s that the command names as the point where gate-level
  simulation and mutants become slow.
- The `STATUS` check of the `apb` run finds a one-cycle gap between
  `BUSY` and `DONE` with a chance of about one sweep in ten, so it is a
  likely catch, not a sure one (`doc/verification.rst`, Not covered).
- The read-write check sets and clears every bit of `IRQ_ENABLE`,
  `DWELL_WORDS` and the BER targets, but reads `LANE_ENABLE`,
  `PHASE_RANGE`, `SETTLE_WORDS` and `TIMEOUT` back after two or three
  values each, so a bit of theirs that those values leave at its reset
  value is seen only where a sweep depends on it (`doc/verification.rst`,
  Not covered).
- The fitter's accuracy table holds bounds seen on the model for the eye
  shapes and dwells that were run, with a margin over the largest error
  seen, and is not a proof. The RTL was not run on those eyes, and the
  shapes, dwells and sigmas that were not run are listed in the record.
- CI on the service passed in 1,521 s (25 minutes) on commit f65fc56 and
  in 1,445 s on 983b826, within the 30 minutes aimed at, after 45 to 51
  minutes on earlier commits (2,686 s on 433388b, 3,031 s on 1ba56e4); its
  time on the commits after f65fc56 is not yet known. `make ci` in a clean checkout of commit
  49bd773 with an empty build folder took 1,497 s (23 passed, 0 failed)
  on a 15-core machine, whose layout track rebuilt both final layouts
  byte for byte those of the sign-off runs.
- No run with the release bars was made after release 1.0.

The figures name their runs in `runs/`. The lane's come from
`eom_lane-signoff-14`, the top's from `elara_eom-signoff-whole-9` (layout
`elara_eom-eco-10`, rebuilt), both on commit 41409db, and the own
measurements and flat timing from the outputs of those runs.

## RTL freeze

The RTL was frozen at commit e8f32e5, once the whole bench, both levels'
layouts and the lane's whole sign-off run had run on it. Since then
`rtl/` changed once, at commit d6ba48d, for the two dwell-control faults
that the `apb` and `errors` runs show. A further change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, lane | 709 ps, met at sign-off | +28.9 ps (`eom_lane-signoff-14`) | `runs/elara_eom-ber-target-check.rst` |
| Hold at FF, lane | met at sign-off | +12.9 ps, both modes (`eom_lane-signoff-14`) | `runs/elara_eom-ber-target-check.rst` |
| core_clk setup and hold, top | met at sign-off | estimate, through the memories' typical views: +21.4 ps at SS and +23.8 ps at FF, both modes (`elara_eom-signoff-whole-9`); flat +24.5 ps and +13.1 ps | `runs/elara_eom-ber-target-check.rst` |
| Memory setup and hold, 10% derate on delays and checks | met at sign-off | estimate: into the memories +40.0 ps at SS and +26.2 ps at FF, from their read ports +32.2 ps at SS (`elara_eom-signoff-whole-9`) | `runs/elara_eom-ber-target-check.rst` |
| Crossing and reset bounds | 600 ps | met (sign-off crossings and slack, `elara_eom-signoff-whole-9`); raw core reset to lane 7's first synchronizer stages +61.5 ps in flat timing | `runs/elara_eom-ber-target-check.rst` |
| Throughput | 4 hits a lane word | 4.0 (bench workload run) | `signoff run --only bench` |
| Hits lost or duplicated with 8 words of skew and the ppm spread | none | none in 8 lanes over 12,288 slots, every bin and result row equal to the reference model (`make check-accept`, seed 1) | `doc/verification.rst` |
| Lane size | about 36,000 instances | 37,987 cells at `N_BINS` = 32 | lane sign-off figures |
| Partition utilization | 62% after routing | 60.98% (`eom_lane-signoff-14`) | `make measure-eom_lane` |
| Lane clock trees | core 320 ps, rx 380 ps, skew 60 ps | core 278.7 ps, rx 215.7 ps, skew 17.4 ps and 9.8 ps (own measurement, `eom_lane-signoff-14`) | `make measure-eom_lane` |
| Top core clock | insertion 650 ps, skew 120 ps | 578.2 ps, 84.4 ps (own flat measurement at SS on the outputs of `elara_eom-signoff-whole-9`) | `make measure-elara_eom` |
| Gray pointer bit-to-bit skew | 200 ps | 18.3 ps write, 4.0 ps read (`eom_lane-signoff-14`) | `make measure-eom_lane` |
| Top channels | at most 10 um | 8.046 um between lanes, 8.100 um under the PLL | `make measure-elara_eom` |
| SLVT share | at most 35% of cells | 11.0% (lane, `eom_lane-signoff-14`), 14.2% (top, `elara_eom-signoff-whole-9`) | `make measure-eom_lane`, `make measure-elara_eom` |
| Spilled carry written | within 8 core cycles | 3 edges in the lane plus 4 in the top (5 for lanes 5 to 7), asserted in every bench run | `doc/lane.rst`, `doc/top.rst` |
| Static IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.33% over the dwell (`eom_lane-signoff-14`); top 2.066% VDD, 1.848% VSS (`elara_eom-signoff-whole-9`, estimate, with the memories' power from their typical views); summed 2.392% VDD, 2.172% VSS | `make measure-elara_eom` |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 95%, lane 90% and 90% (`elara_eom-signoff-whole-9`, `eom_lane-signoff-14`) | `doc/verification.rst` |
| Coverage | 90% of lines and branches | 99.3% and 98.4% (`elara_eom-signoff-whole-9`) | `doc/verification.rst` |

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation
and equivalence run on the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step that each runs. KLayout and
OpenROAD draw the pictures, and Verilator runs the bench under `signoff`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, in two tracks side by side: the function checks (bench, coverage and the top's mutants), the RTL reset simulation and the acceptance run; and the lane to GDS and views, the top through routing and the ECO on them at full size, the early sign-off, the layout, flow and measurement checks on the placed and final layouts, equivalence of the final netlists, and the bad inputs that must fail. It ends with a line `N passed, N failed`. CI passed on commit f65fc56 in 1,521 s (25 minutes) and on 983b826 in 1,445 s, within the 30 minutes aimed at, after 2,686 s on commit 433388b and 3,031 s on 1ba56e4: the layout track builds both levels to GDS one after the other at full size, which the function track does not shorten. |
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
