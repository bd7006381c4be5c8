# elara-EOM

elara-EOM is the statistical eye and BER-contour monitor for one octal of a
106.25 Gb/s PAM4 receiver, in ASAP7. It takes one monitor word per
recovered-clock cycle from each of eight lane DSPs, histograms every hit by
pattern and voltage bin in a 1.41 GHz core, fits the tails of each pattern
in Q-scale, and keeps bathtub contours of the three eyes at four BERs in a
table that you read over APB. The top `elara_eom` places eight copies of one
hardened lane partition `eom_lane` and 17 SRAM macros.

![the routed lane eom_lane](doc/images/eom_lane_routed.png)

## Status

The RTL of both levels is written at full size (`N_BINS` = 32, set from the
lane's trial synthesis), with its specification in `doc/`, a bit-exact
reference model, model-checked bank and read-modify-write protocols, and a
self-checking testbench of twelve runs. Both levels are taken through scan
stitching, clock trees, routing and an ECO to GDS: the lane at 37,987 cells,
the top on the lane's hand-off views with eight lanes and 17 memories on an
L-shaped die. Both were built from an empty build folder on the committed
files for the figures below. The RTL is frozen at commit e8f32e5: a later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit.

Closed:

- The lane is signed off: `SIGNOFF PASS eom_lane` with `--record`
  (`runs/eom_lane-signoff-whole.rst`), and again on the lane rebuilt on a
  new machine (27 passed, every figure within 2% of the record): setup
  +34.4 ps at SS and hold +12.5 ps at FF in both modes, DRC and LVS clean,
  IR drop 0.19% against its 0.5% share, gate-level simulation,
  equivalence, crossings, power, coverage and mutants.
- The top's whole runs with `--record` on its final layout
  (`elara_eom-signoff-whole-2` and `-3`, `runs/elara_eom-signoff-whole.rst`)
  passed 27 checks: slack in both modes at SS, TT and FF (setup +20.1 ps, hold
  +21.3 ps), DRC, LVS, IR drop (1.69% at its own feed points, limit
  2.5%), power (163.9 mW at TT), crossings, clocks, electrical (536 port
  buffers), routing, grid, levels, goals, equivalence, bench, coverage,
  gate-level simulation and mutants.
- Func mode holds `scan_clk` idle at the top as the lane does, so the
  lanes' scan arcs no longer make crossings at their pins; the early
  sign-off of the placed top passes with one early pending row
  (`runs/elara_eom-early.rst`).
- The lane's hand-off views carry the scan clock's arcs as well as the
  functional ones (one view a corner, func and shift written in sessions of
  their own and merged), so the top times the lanes' chains in shift mode.
- The raw `core_rst_n` reaches every lane inside its 600 ps bound on a
  repeater chain on M6 and M7.
- The four cases of the plan's second review each ran on the design and
  passed (`doc/design_review.rst`, S1 to S4).
- Scan chains are stitched at both levels (lane 4 x 1,864 and 1,101; top
  4 x 2,180 and 94), and the shift and four-state reset simulations of both
  levels' final netlists pass (`make check-scan check-reset
  SIM_STAGE=final`).
- Summed over the levels, the static IR drop is 0.414% of VDD and 0.428%
  of VSS against 3% (own measurement on both sign-off runs).

Open, each with its figure in `signoff/pending`:

- The top is not signed off. Its last whole run (`elara_eom-signoff-whole-3`,
  same layout, `runs/elara_eom-signoff-whole.rst`) passed the same 27
  checks and ended `SIGNOFF FAIL` on two items: `constrained` is open only
  on the lanes' scan outputs `scan_out[0]` to `[39]`, which have no func
  budget (one cycle of their chain's clock is met by 9 of 40 and missed by
  up to 984.9 ps on the final layout, `runs/elara_eom-scan-out.rst`); and
  `sdc` fails on the top's own chain outputs `scan_out[40]` to `[44]`,
  whose func budget of a whole cycle ([0, 0] ns) the command does not take
  as a budget, and on the phase outputs in shift mode, which count from the
  `scan_clk` port and so read a min of 0.597 ns against the mean arrival at
  the top's registers where 0 is asked. Each is a pending row; the first of
  the `sdc` rows was added after the run.
- Core clock insertion: the top 686.8 ps against 650 ps (flat, skew
  56.8 ps against 120 ps), the lane 323.4 ps against 320 ps (own
  measurements on the sign-off outputs).
- Flat timing (own script, sign-off outputs) misses only on port paths
  whose `at_mean_arrival` reference lands on a lane register in the flat
  session: setup on `mon*` by 171.4 ps at SS (design review R10), hold by
  2.1 ps (func, `scan_out[41]`) and 9.9 ps (shift, `scan_in[40]`) at FF.
- The bench's twelve runs take 57 s at the top and 48 s at the lane, over
  the 40 s aimed at.

The figures come from the runs recorded in `runs/`: the lane's layout of
commit 8faf7fc (rebuilt unchanged), and the top's layout and whole run
(`elara_eom-signoff-whole-2`) of commit 47c22bc, with the own measurements
on the sign-off outputs of both. The mutant and coverage figures are those
of `doc/verification.rst` (commit 7890f9e); the same whole run passed both
checks again, with 3 of the 30 drawn mutants surviving.

## RTL freeze

The RTL was frozen at commit e8f32e5, the last change to `rtl/`, once the
whole bench (twelve runs, mutants at both levels, coverage), both levels'
layouts and the lane's whole sign-off run (open only on its record and on a
mutant run with an older bench) had run on it. The layout
flows, constraints and the bench may still change.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, lane | 709 ps, met at sign-off | +34.4 ps, sign-off on the final layout | `runs/eom_lane-signoff.rst` |
| Hold at FF, lane | met at sign-off | +12.5 ps, sign-off, both modes | `runs/eom_lane-signoff.rst` |
| core_clk setup and hold, top | met at sign-off | +20.1 ps and +21.3 ps, sign-off, both modes | `runs/elara_eom-signoff-whole.rst` |
| Crossing and reset bounds | 600 ps | met (sign-off crossings and slack); raw reset to lane 7 +188.7 ps (flow, extracted, earlier layout) | `runs/elara_eom_ports_trunk.rst` |
| Throughput | 4 hits a lane word | 4.0 (bench workload run) | `signoff run --only bench` |
| Hits lost or duplicated with 8 words of skew and the ppm spread | none | none, every bin of every lane (bench run `test=accept`) | `doc/verification.rst` |
| Lane size | about 36,000 instances | 37,987 cells at `N_BINS` = 32 | lane sign-off figures |
| Partition utilization | 62% after routing | 61.2% | `runs/eom_lane-signoff.rst` |
| Lane clock trees | core 320 ps, rx 380 ps, skew 60 ps | core 323.4 ps, rx 251.2 ps, skew 14.1 ps and 8.1 ps (own measurement, sign-off outputs) | `make measure-eom_lane` |
| Top core clock | insertion 650 ps, skew 120 ps | 686.8 ps, 56.8 ps (own flat measurement, sign-off outputs) | `make measure-elara_eom` |
| Gray pointer bit-to-bit skew | 200 ps | 19.1 ps write, 15.2 ps read (lane sign-off outputs) | `make measure-eom_lane` |
| Top channels | at most 10 um | 8.046 um between lanes, 8.100 um under the PLL | `make measure-elara_eom` |
| SLVT share | at most 35% of cells | 12.9% (lane), 24.3% (top), sign-off layouts | `make measure-eom_lane`, `make measure-elara_eom` |
| Spilled carry written | within 8 core cycles | 3 edges in the lane plus 4 in the top (5 for lanes 5 to 7), asserted in every bench run | `doc/lane.rst`, `doc/top.rst` |
| Static IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.19%, top 1.69% (sign-off); summed 0.414% VDD, 0.428% VSS | `make measure-elara_eom` |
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
| `make ci` | The test command, in two tracks side by side: the function checks (bench, coverage and the top's mutants) and the RTL reset simulation; and the lane to GDS and views, the top to placement on them, the early sign-off, the layout, flow and measurement checks, equivalence, and the bad inputs that must fail. It ends with a line `N passed, N failed`. |
| `make signoff` | Both levels to GDS, the sign-off command whole on the lane and then the top, the scan shift and reset simulations of the final netlists, the own measurements and flat timing. |
| `make measure-eom_lane`, `make measure-elara_eom`, `make flat-timing` | The own measurements of clock trees, Gray pointers, utilization, channels, SLVT share, summed IR drop and flat timing, from each level's sign-off outputs (`MEASURE_FROM=placed` or a later stage reads the flow's own). |
| `make check-scan`, `make check-reset` | Scan shift and four-state reset simulations of both levels' netlists (`SIM_STAGE=final` for the final ones). |
| `make place-LEVEL`, `clock-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `gds-LEVEL` | The flow of one level (`eom_lane` or `elara_eom`) up to that stage; `views-eom_lane` writes the lane's abstract and timing views. Each stage reruns only when the content of its inputs changes. |
| `make check-eom_lane` | The floorplan and scan targets of the placed lane. |
| `make model` | The protocol models (outside CI; needs the Debian package rumur). |

The build folder `build/` is made by the first command. The specification
starts at [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the runs are in
[runs/](runs/), and open items with their figures are in
[signoff/pending](signoff/pending).
