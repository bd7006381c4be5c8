# elara-EOM

elara-EOM is the statistical eye and BER-contour monitor for one octal of a
106.25 Gb/s PAM4 receiver, in ASAP7. It takes one monitor word per
recovered-clock cycle from each of eight lane DSPs, histograms every hit by
pattern and voltage bin in a 1.41 GHz core, fits the tails of each pattern
in Q-scale, and keeps bathtub contours of the three eyes at four BERs in a
table that you read over APB. The top `elara_eom` places eight copies of one
hardened lane partition `eom_lane` and 17 SRAM macros.

![elara_eom after placement](doc/images/elara_eom_placed.png)

## Status

The RTL of both levels is written at full size (`N_BINS` = 32, set from the
lane's trial synthesis), with its specification in `doc/`, a bit-exact
reference model, model-checked bank and read-modify-write protocols, and a
self-checking testbench of eight runs that passes under `signoff`. Both
levels are synthesized and placed on the designed floorplan: the lane at
37,567 cells and the top's own logic at 38,329 cells, with eight lanes and
17 memories on an L-shaped die. Nothing is routed yet, so the design is not
signed off.

Open, with figures in `signoff/pending`:

- The raw `core_rst_n` reaches lane 7 in 639 ps against its 600 ps bound.
- Hold is not yet repaired (there is no clock tree), and the scan chains are
  swapped in but not stitched.
- The bench's eight runs take 53 to 73 s together, over the 40 s aimed at.
- The bench catches 24 of 30 mutants of the first draw (80%, against 85%);
  the control draw passes (`runs/elara_eom-function.rst`).
- The top's core_clk slack at placement is -26.5 ps, on the register read
  multiplexer, within the placement goal but not yet met.
- Clock trees, routing, GDS, views, IR drop and the whole sign-off run are
  the next stage of the flow. Every target that needs them below is open.

The figures below come from the runs recorded in `runs/` at commit
dc2cda9 (placement), 16f7ac6 (early sign-off and the checks) and
3d6aedd (function checks).

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, lane | 709 ps, met at sign-off | +34.9 ps placed, ideal clock | `runs/eom_lane-place-guides.rst` |
| core_clk setup at SS, 5% OCV, top | 709 ps, met at sign-off | -26.5 ps placed, ideal clock | `runs/elara_eom_placed.rst` |
| rx_clk setup, lane | 1204.5 ps | +469.2 ps placed | `runs/eom_lane-place-guides.rst` |
| Crossing and reset bounds | 600 ps | -39.3 ps on `core_rst_n` to lane 7; met elsewhere | `signoff/pending` |
| Hold at FF | met at sign-off | open: -6.4 ps (lane), -5.6 ps (top) before repair, ideal clocks | `signoff/pending` |
| Throughput | 4 hits a lane word | 4.0 (bench workload run) | `signoff run --only bench` |
| Hits lost or duplicated with 8 words of skew and the ppm spread | none | none, every bin of every lane (bench run `test=accept`) | `doc/verification.rst` |
| Lane size | about 36,000 instances | 37,567 cells at `N_BINS` = 32 | `runs/eom_lane-synth-nbins.rst` |
| Partition utilization | 62% after routing | 58.7% placed | `runs/eom_lane-place-guides.rst` |
| Top channels | at most 10 um | 8.2 um between lanes, 8.6 um under the PLL | `make check-floorplan` |
| SLVT share | at most 35% of cells | 8.9% (lane), 10.7% (top), placed | `make check-floorplan` |
| Spilled carry written | within 8 core cycles | 3 in the lane plus 4 in the top (5 for lanes 5 to 7), unit runs | `doc/lane.rst`, `doc/top.rst` |
| Static IR drop, top share | 2.5% | 1.03% VDD, 1.31% VSS, estimate from the layout tool's solver at planned powers, on an earlier placement | `runs/elara_eom_placed.rst` |
| core_clk insertion and skew, rx_clk insertion and skew, Gray bit skew, static IR drop at sign-off | as specified | open: no clock tree or routing yet | |

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation
and equivalence run on the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step that each runs. KLayout and
OpenROAD draw the pictures, and Verilator runs the bench under `signoff`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the function checks of both levels, the flow to placement at full size, the early sign-off, the layout and flow checks and equivalence. It ends with a line `N passed, N failed`. |
| `make place-eom_lane`, `make place-elara_eom` | Synthesis, floorplan and placement of one level. Each stage reruns only when the content of its inputs changes. |
| `make check-eom_lane` | The floorplan and scan targets of the placed lane. |
| `make model` | The protocol models (outside CI; needs the Debian package rumur). |

The build folder `build/` is made by the first command. The specification
starts at [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the runs are in
[runs/](runs/), and open items with their figures are in
[signoff/pending](signoff/pending).
