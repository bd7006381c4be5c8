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
L-shaped die. The RTL is frozen at commit e8f32e5: a later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its
commit.

Closed:

- The lane is signed off: its whole run with `--record` ended with
  `SIGNOFF PASS eom_lane` (`runs/eom_lane-signoff-whole.rst`): setup
  +34.4 ps at SS and hold +12.5 ps at FF in both modes, DRC and LVS clean,
  IR drop 0.19% against its 0.5% share, gate-level simulation, equivalence,
  crossings, power, coverage and mutants.
- The lane's hand-off views carry the scan clock's arcs as well as the
  functional ones (one view a corner, func and shift written in sessions of
  their own and merged), so the top times the lanes' chains in shift mode.
- The top's 536 south ports each have a buffer, in a strip of rows under
  the lanes (`doc/floorplan.rst`).
- The top's power workload keeps the APB clock at the 5 ns that func mode
  signs off (`+apb_ns=5`): 143.3 mW at TT over the sustained dwell, on the
  earlier final layout.
- The bench passes with mutants at both levels (top 27 of 30 and 19 of 20;
  lane 27 of 30 and 18 of 20) and coverage of 99.1% of lines and 98.2% of
  branches.
- The raw `core_rst_n` reaches every lane inside its 600 ps bound on a
  repeater chain on M6 and M7 (+188.7 ps at lane 7 on the final layout,
  flow's extraction).
- The four cases of the plan's second review each ran on the design and
  passed (`doc/design_review.rst`, S1 to S4).
- Scan chains are stitched at both levels (lane 4 x 1,864 and 1,101; top
  4 x 2,180 and 94), and a shift and a four-state reset simulation of the
  final lane netlist pass.

Open, with figures in `signoff/pending` where a check has a key:

- The top is not signed off. Its whole run with `--record` on the final
  layout (`runs/elara_eom-signoff-whole.rst`) passed lock, size, structure,
  design, equivalence, bench, placement, coverage, RTL, gate-level
  simulation, mutants, LVS, parasitics, slack in both modes at both
  corners, corners, grid, power and DRC, and the 536 port buffers. It
  failed crossings (1,551 lane-boundary paths that the lanes' scan_clk arcs
  made look like crossings; entries are now listed, not yet judged) and ir
  (two feed points in the die's old notch; regenerated, not yet judged).
  Its remaining checks had not ended when this was written.
- The lanes' scan outputs (`scan_out[0]` to `[39]`) have no func-mode
  budget: one cycle from the far lanes to the west edge was missed by
  121 ps at global route.
- The top's core clock insertion is 763.2 ps against 650 ps (skew 85.1 ps
  against 120 ps), in the flow's extracted timing of the final layout. The
  trunk is drawn at the least width, since M6 and M7 have no double width,
  and SLVT repeaters left the top's own tree behind the lanes
  (`runs/elara_eom_ports_trunk.rst`).
- Flat timing of the final layout (own script, flow's parasitics) misses
  setup at SS by 198.9 ps on the monitor inputs, where the flat session
  counts their budget from the lanes' rx registers and the top's
  constraints from the port (design review R10), and hold at FF by 1.4 ps
  (func) and 11.1 ps (shift) on paths not yet read.
- The lane's core_clk skew is 60.02 ps against 60 ps.
- The bench's twelve runs take about 100 s, over the 40 s aimed at.

The figures below come from the runs recorded in `runs/` at commits
8faf7fc and e6c64ff (lane layout and sign-off), 6eb83b6 (top layout),
7890f9e (bench, mutants and coverage) and 857fd45 (own measurements).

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
| core_clk setup and hold, top | met at sign-off | +0.5 ps and +14.9 ps in the flow's extracted timing after the ECO; no sign-off yet | `runs/elara_eom_routed.rst` |
| Crossing and reset bounds | 600 ps | met; raw reset to lane 7 +188.7 ps (flow, extracted) | `runs/elara_eom_ports_trunk.rst` |
| Throughput | 4 hits a lane word | 4.0 (bench workload run) | `signoff run --only bench` |
| Hits lost or duplicated with 8 words of skew and the ppm spread | none | none, every bin of every lane (bench run `test=accept`) | `doc/verification.rst` |
| Lane size | about 36,000 instances | 37,987 cells at `N_BINS` = 32 | lane sign-off figures |
| Partition utilization | 62% after routing | 61.2% | `runs/eom_lane-signoff.rst` |
| Lane clock trees | core 320 ps, rx 380 ps, skew 60 ps | core 313.1 ps, rx 246.7 ps, skew 60.02 ps | `runs/eom_lane-clock-tree.rst` |
| Top core clock | insertion 650 ps, skew 120 ps | 763.2 ps, 85.1 ps (flow, extracted, final layout) | `runs/elara_eom_ports_trunk.rst` |
| Gray pointer bit-to-bit skew | 200 ps | 18.6 ps write, 3.2 ps read (lane trial layout) | `make measure-eom_lane` |
| Top channels | at most 10 um | 8.046 um between lanes, 8.100 um under the PLL | `make measure-elara_eom` |
| SLVT share | at most 35% of cells | 13.4% (lane), 9.7% (top, clock stage) | `make measure-eom_lane` |
| Spilled carry written | within 8 core cycles | 3 edges in the lane plus 4 in the top (5 for lanes 5 to 7), asserted in every bench run | `doc/lane.rst`, `doc/top.rst` |
| Static IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.19% (sign-off); top open | `runs/eom_lane-signoff.rst` |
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
