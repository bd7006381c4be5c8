Integration notes
=================

``elara_eom`` is placed in the chip as one hard block. It is an L-shaped
macro that wraps the common PLL of the octal, with the eight copies of the
lane partition ``eom_lane`` along its south edge, each facing the DSP whose
monitor port it takes, and the seventeen memories along the north edge of
its north-west arm. The chip gives it the core clock from the PLL, eight
recovered lane clocks with their monitor ports, an APB3 port on the clock of
the control fabric, and a scan port. The ports and registers are in
:doc:`interface`, and the floorplan and power grid in :doc:`floorplan`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Port
     - Source
     - Frequency
     - What the block expects
   * - ``core_clk``
     - chip core PLL
     - 1.41 GHz (709 ps)
     - Setup uncertainty 20 ps and hold 8 ps at the port, which the PLL's
       jitter must stay within.
   * - ``rx_clk0`` to ``rx_clk7``
     - DSP of lane i, recovered clock
     - 830.08 MHz within 100 ppm (1204.5 ps)
     - Setup uncertainty 30 ps and hold 8 ps. One monitor word per cycle.
   * - ``apb_clk``
     - control fabric
     - 200 MHz (5 ns)
     - Setup uncertainty 150 ps and hold 8 ps.
   * - ``scan_clk``
     - scan controller, in test only
     - 100 MHz (10 ns)
     - Setup uncertainty 20 ps and hold 8 ps. Held low in func mode.

The four kinds of clock are asynchronous to each other, and the eight
recovered clocks are asynchronous to one another. The block synchronizes
each crossing inside, and the chip needs no timing relation between them.
No functional port is timed on ``core_clk``, so the chip's core clock tree
does not need to be balanced to the insertion inside the block.

The PLL sits in the notch of the outline, outside the die, but
``core_clk`` enters on the west edge, at the centre line of the channel
above the lanes, where the core clock trunk starts. The chip carries the
PLL output round to that port. The elastic buffers are sized for a core
clock of 709 ps against the fastest recovered clock (:doc:`lane`, Elastic
buffer). A slower core clock is not covered, and a lane can then set its
overflow flag.

The DSP of each lane must meet these conditions at the pins of the block:

- ``rx_clk<i>`` runs continuously while the lane is enabled, and while
  ``rx_rst_n<i>`` is held low, so that the reset can take effect.
- One monitor word arrives in each ``rx_clk<i>`` cycle. Its tag advances
  by one on each word, valid or not.
- The eight DSPs count their tags from a common origin, so that one tag
  names the same symbols in all lanes. The start of each dwell is one tag
  for all eight lanes. The testbench covers first tags up to 8 words apart
  between lanes, with the lanes spread from -100 to +100 ppm.
- ``phase<i>_code`` holds the commanded phase, and ``phase<i>_load`` is high
  for one ``rx_clk<i>`` cycle with each command, also when the code is
  unchanged. The applied tag is the tag
  of the word on the monitor port at the edge that launches
  ``phase<i>_load``. After a reset ``phase<i>_code`` returns to 0 with no
  pulse, and a lane can see two pulses for one phase when the deskew
  repeats its command (:doc:`interface`).
- Words taken at the new phase reach the port within ``SETTLE_WORDS`` words
  of the applied tag. Set ``SETTLE_WORDS`` to at least the phase latency
  of the DSP in words, and to at least 16 and below 2^15.

Port timing
-----------

The budget of each port, in both modes, is in :doc:`interface`, section
Port timing, and the sign-off constraints hold the design to it. The table
below gives only the point from which each budget counts, which the chip
must honour. "Block registers" is the mean clock arrival at the top's
registers on that clock. The budget takes the chip's register at the other
end as clocked at that same time, as a balanced chip clock tree gives.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Func mode
     - Shift mode
   * - ``apb_*`` inputs and outputs, ``irq``
     - block registers on ``apb_clk``
     - block registers on ``scan_clk``
   * - ``mon<i>_*`` inputs
     - ``rx_clk<i>`` pin
     - block registers on ``scan_clk``
   * - ``phase<i>_code``, ``phase<i>_load``
     - ``rx_clk<i>`` pin
     - block registers on ``scan_clk``
   * - ``scan_in[44:0]``, ``scan_out[44:0]``
     - held at 0 (inputs) or gated to 0 (outputs)
     - block registers on ``scan_clk``
   * - ``core_rst_n``, ``apb_presetn``, ``rx_rst_n<i>``
     - 0.6 ns bound from the pin to the first synchronizer stages, no hold
       check
     - held at 1
   * - ``scan_mode``, ``scan_en``
     - held at 0
     - held at 1
   * - clock pins
     - ``scan_clk`` held at 0
     - ``core_clk``, ``apb_clk``, ``rx_clk<i>`` held at 0

The monitor and phase ports of a lane count from the ``rx_clk<i>`` pin
itself, since the top has no rx_clk registers. The DSP must therefore drive
``rx_clk<i>`` and its monitor word so that, at the pins of the block, each
bit settles within 480 ps after the rising edge and changes no earlier than
that edge. The phase outputs leave 540 ps before the next edge at the pin
for the wires and the DSP's setup, and they change no earlier than the edge.

Hold each clock that a mode does not use at 0, and hold the raw resets
released while you shift. The constraints assume these values, and no path
through the other values has been timed. The constraints take each input
as driven by a BUFx2_ASAP7_75t_R and each output as loaded with 3 fF, and
the hand-off SDC files keep these lines. The hand-off Liberty views leave
the driving cell out and carry the clock trees of the block in the arcs of
each port, so timing at the chip needs no separate insertion figure.

Resets
------

Each reset is active low and asynchronous at its pin, and each clock
domain synchronizes it in three stages and a reset tree on its clock
(:doc:`specification`, Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Pin
     - Clears
     - Minimum
     - Clocks that must run
   * - ``core_rst_n``
     - the core logic of the top and of each lane, the elastic buffers
       and the APB crossing
     - 40 ns
     - ``core_clk``, ``apb_clk`` and all eight ``rx_clk<i>``
   * - ``apb_presetn``
     - the APB completer and crossing, not the registers
     - 40 ns
     - ``apb_clk``, ``core_clk``
   * - ``rx_rst_n<i>``
     - lane i's rx side and its elastic buffer
     - 10 ns
     - ``rx_clk<i>``, ``core_clk``

The resets need no order. You can assert them together or alone, at any
time, and release them in any order. Each crossing is reset as one unit
and releases its two halves in a safe order by itself. A reset held for
less than its minimum, or while a clock that it needs is stopped, is not
covered. A lane reset while its ``rx_clk<i>`` is stopped keeps its buffer
in reset, which ``LANE_FLAGS<i>`` bit 8 shows, until the clock runs again.

After a reset ends, APB accesses end with ``apb_pslverr`` for a few APB
cycles, about four after ``core_rst_n`` and about eight after
``apb_presetn`` (:doc:`top`, Resets). After ``core_rst_n`` the block
clears its histogram banks, with ``STATUS.CLEARING`` high, and a
``START`` written meanwhile waits for the clear. The result table is not
cleared, and ``ROW_VALID`` marks the rows written since the reset.

Scan
----

The design is full scan, with 45 chains on ``scan_in[44:0]`` and
``scan_out[44:0]``. Chain ``5i + k`` of the top is chain k of lane i, and
chains 40 to 44 belong to the top. Each chain stays on one clock tree. The
lengths below are those of the stitched chains in the chain reports of the
flow (``scan_chains.txt`` in the build folder of each level, which also
lists the flip-flops of each chain in shift order).

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 34

   * - Top chains
     - Clock tree
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - ``5i``, ``5i + 1``, ``5i + 2`` (i = 0 to 7)
     - lane core_clk
     - 1,864 each
     - true
   * - ``5i + 3``
     - lane core_clk
     - 1,863
     - inverted
   * - ``5i + 4``
     - lane rx_clk
     - 1,101
     - inverted
   * - 40 to 43
     - top core_clk
     - 2,180 each
     - true
   * - 44
     - top apb_clk
     - 94
     - true

The kit's scan flip-flops have only an inverted output, so each flip-flop
inverts the data once, and a chain of odd length delivers the complement of
the bits shifted in. The longest chain sets the load: 2,180 cycles of
``scan_clk``, 21.8 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pin
     - Func
     - Shift
     - Effect in shift
   * - ``scan_mode``
     - 0
     - 1
     - each clock root takes ``scan_clk``, memories disabled
   * - ``scan_en``
     - 0
     - 1
     - scan inputs selected, clock gates forced on
   * - ``scan_clk``
     - 0
     - 100 MHz
     -
   * - ``core_clk``, ``apb_clk``, ``rx_clk<i>``
     - running
     - 0
     -
   * - ``core_rst_n``, ``apb_presetn``, ``rx_rst_n<i>``
     - as needed
     - 1
     -

A gate at the end of each chain holds its ``scan_out`` at 0 while
``scan_mode`` is 0, so the scan outputs are quiet in func mode. The memories
are in no chain. The constraints define only the func and shift modes, so
the timing of a capture cycle (``scan_mode`` high, ``scan_en`` low) has not
been checked. ``make check-scan SIM_STAGE=final`` shifts a pattern through
each chain of both levels' final netlists and checks the length and
inversion of each chain.

Power and IR drop
-----------------

Power is taken at the TT corner over the dwell of the sustained workload,
in which all lanes count four hits a word and APB runs at 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Part
     - Power
     - Source
   * - One lane, ``eom_lane``
     - 20.89 mW
     - sign-off run ``eom_lane-signoff-14`` of the lane (the same figure
       since ``eom_lane-signoff-10``)
   * - Each active fakeram_256x128
     - 3 mW
     - estimate of the specification, used for the grid
   * - Result table, fakeram7_256x256
     - 5 mW
     - estimate of the specification, used for the grid
   * - Whole block, ``elara_eom``
     - 311.0 mW, of which 286.8 mW in the lanes and memories
     - whole sign-off run ``elara_eom-signoff-whole-9`` of the top, with
       each lane at 20.89 mW, see ``runs/elara_eom-ber-target-check.rst``

The memories have a typical Liberty view only, so any figure that
includes them is an estimate.

The static drop limit of 3% a rail is shared between the levels, since
their drops add. The drops count from the feed points below, so the drop in
the chip's layers above M7 is not included.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Level
     - Share
     - Result
   * - Lane
     - 0.5%
     - 0.33% of VDD (``eom_lane-signoff-14``)
   * - Top
     - 2.5%
     - 2.066% of VDD and 1.848% of VSS at the top's feed points
       (``elara_eom-signoff-whole-9``)
   * - Both, summed at the lanes
     - 3%
     - 2.392% of VDD and 2.172% of VSS (``make measure-elara_eom`` on the
       sign-off outputs of ``elara_eom-signoff-whole-9``)

The result of the top holds only for the feed points that its sign-off
assumes. The chip grid lands on the M7 straps under the bumps of a 40 um
array, starting at (20, 20) um from the origin of the block, with VDD and
VSS alternating in a checkerboard and 16 um pads. Each bump feeds each M7
strap of its net that passes under its pad. If your bump array differs,
write the feed points again with ``scripts/top_power_sources.py``
(``--pitch``, ``--pad``) and run the ``ir`` check of the top again.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bounding box
     - 812.16 x 265.68 um, origin at the south-west corner
   * - Die
     - an L of six corners, the box less the PLL notch: 172,620 um2
   * - PLL notch
     - 324.864 x 132.84 um at the north-east corner, from x = 487.296 um
       and y = 132.84 um
   * - Core
     - the die inset by 2.16 um on every edge, the notch's edges included
   * - Routing layers
     - M1 to M7. The abstract obstructs the layers that the block uses
       over the die alone, so the notch is free on all layers.
   * - Supply pins
     - ``VDD`` and ``VSS`` on M7, straps of 0.544 um at a 3.392 um pitch a
       net over the whole die

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``rx_clk<i>``, ``rx_rst_n<i>``, ``mon<i>_*``, ``phase<i>_*``
     - south
     - M5
     - under lane i, each below the lane pin that it reaches
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``
     - west
     - M4
     - at the centre line of the channel above the lanes
   * - ``apb_*``, ``irq``, ``scan_in[*]``, ``scan_out[*]``
     - west
     - M4
     - between that channel and the memory row

No pin lies on the north or east edge or on the edges of the notch. The
LEF abstract gives the shape of each pin.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, for ``eom_lane`` and ``elara_eom``. It copies
or writes them from the final layout and builds no layout itself, so build
the layouts and the timing views of the lane first:

.. code-block:: shell

   make gds-eom_lane views-eom_lane gds-elara_eom
   make handoff
   make check-handoff

A view is not written if the final database has changed since the stage
that it comes from, and the target then names the stage to remake.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``<level>.gds``
     - Final layout. That of the top holds the kit's cells and the
       layout of the lane. The kit has no layout of the memories, which
       stay empty cells that you replace.
   * - ``<level>.lef``
     - Abstract, with pins, supply pins and obstructions over the die
   * - ``<level>.v``
     - Final netlist, with the scan chains. That of the top instantiates
       ``eom_lane`` and the memories as cells.
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF, with the func arcs and the
       ``scan_clk`` arcs of shift mode in one view
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the final layout at each corner
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of each mode as the timer writes them on the built
       clock trees

The kit's extraction rules hold a single model, so the three SPEF files
carry the same values. The LEF and Liberty of the memories come from the
kit and are not copied. To work below the abstract of the top, for a flat
netlist or gate-level simulation, you need the views of the lane as well.

``make check-handoff`` reads each level's views back. It links the netlist,
reads both SDC files and each SPEF in the timer and checks that each driver
with loads has parasitics. It compares the abstract with the final DEF
(size, pin shapes on the edge of the die, pin layers, supply pins on M7 for
the top and M5 for the lane, obstructions inside the die), checks that the
SPEF files agree in their nets, and opens the GDS. The top is read against
the views of the lane, as the chip reads it. ``make check-handoff-bad`` runs
the same read-back on a lane whose typical Liberty is cut short, and must
fail.

What is not signed off
----------------------

Both levels are signed off on commit 41409db: ``SIGNOFF PASS eom_lane``
(``eom_lane-signoff-14``) and ``SIGNOFF PASS elara_eom``
(``elara_eom-signoff-whole-9``, layout ``elara_eom-eco-10`` rebuilt), and
the figures on this page come from those runs
(``runs/elara_eom-ber-target-check.rst``). The runs with the release bars
were made for release 1.0 (commit 1ba56e4, ``runs/release.rst``) and not
since.

The memories have a typical Liberty view only. Their delays and their
setup and hold checks carry a 10% derate, and every timing figure of the
top, in its sign-off (setup +21.4 ps at SS, hold +23.8 ps at FF) and in
its hand-off views, rests in part on that view and is an estimate. The
worst paths into the memories meet the derated checks by 40.0 ps of
setup at SS and 26.2 ps of hold at FF, and the worst from their read
ports by 32.2 ps of setup. Nothing of the sign-off stands open; the
status section of the README lists what the project still notes (the
bench's run time, the time CI takes).
