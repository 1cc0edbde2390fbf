Integration notes
=================

``rast`` is delivered as a flat hard macro for the data-path chip, which
places eight copies in a row between the west neighbour and the beam column.
The block has no hierarchy in its layout and no partitions of its own. The
ports and their behaviour are in the interface manual, and the budgets are
derived in the specification.

Outline and pins
----------------

The die is 226.80 x 113.40 um with the long side west to east, and the core is
inset by 1.08 um on every side. The outline was set from the first synthesis
(run place-1) and was frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``pass_in[255:0]``, bit 0 at the south, from 8.6 to 101.8 um, 0.256 um
       apart with a gap at each M6 supply strap
     - M6
   * - east
     - ``pass_out[255:0]`` at the heights of ``pass_in``, and the formatter
       port (``fmt_*``) around the middle of the tile-buffer channel
     - M6, formatter on M4
   * - north
     - fill port (``fill_*``) and tile control (``tile_start``, ``tile_done``)
       above the bin-store channel
     - M5
   * - south
     - ring port, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n`` and the test
       ports, at the south-west
     - M5

Bit ``i`` of ``pass_out`` lies at the same height and on the same layer as bit
``i`` of ``pass_in``, so identical slices abut and the bus runs straight
through a row of slices. No signal pin lies above M7. The pin order of both
bus edges is written from the floorplan database by ``flow/pin_order.tcl`` as
``handoff/rast_pin_order.csv`` (edge, pin, layer and pin centre in um).
``scripts/check_pins.py`` holds the LEF abstract to these rules and to that
order, and CI runs it on the committed ``handoff/rast.lef`` together with bad
copies of it that must fail.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's M8 straps (horizontal, 1.6 um,
10.8 um pitch) and M9 straps (vertical, 1.6 um, 21.6 um pitch). Each pitch
holds one strap of each net. The block's own grid below uses M1 and M2 rails,
straps on M5 to M7, and a denser grid over each SRAM, as the specification
derives. The top joins the block on M9, or on M8 between the M9 straps. Signal
routing inside the block uses M2 to M7 only, so the top may route signals
over the block on M8 and M9 clear of the supply straps, and may run its own
supply straps there on the block's pitches.

The block's own static drop, from sign-off of run route-6 with each supply
ideal at the block's eleven M9 pin shapes of its net and the workload's
activity, is 1.40% of VDD (9.8 mV) and 1.35% of VSS (9.4 mV) against the
block's limit of 3%. The worst points are clock buffers in the south of the
tile-buffer channel, near (166, 25) um. The SRAMs are counted at their
full-rate power, so the figures are estimates. The drop in the chip's grid
above the block and in its bumps comes on top of these figures.

Clocks
------

``clk`` (941 ps) and ``ring_clk`` (10 ns) enter at the south and are
asynchronous to each other. The block's only paths between them are the
configuration crossing, which the block's constraints bound. The port budgets
count from the mean clock arrival at the block's port registers, so the top
balances its clock to that mean. The block's Liberty models give the port
timing with the tree inside the model.

Clock insertion delay from the ``clk`` and ``ring_clk`` ports to the
register and SRAM clock pins, measured by ``scripts/clock_report.tcl`` on the
routed database of run route-5 with its extracted parasitics (``make
integration-figures``), late arrivals. The sign-off run route-6 rebuilt that
database byte for byte.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - Skew (ps)
   * - ``clk``
     - slow
     - 8,887
     - 333.6
     - 364.6
     - 392.3
     - 58.7
   * - ``clk``
     - fast
     - 8,887
     - 196.0
     - 215.8
     - 232.2
     - 36.2
   * - ``ring_clk``
     - slow
     - 251
     - 122.2
     - 125.9
     - 133.8
     - 11.6
   * - ``ring_clk``
     - fast
     - 251
     - 70.3
     - 73.6
     - 78.4
     - 8.1

The skew is taken over all sinks of a clock. Over the 674 port registers of
``clk``, sign-off of the same run reads a spread of 24.4 ps at the slow corner
and 14.9 ps at the fast one, against the 47 ps (5% of the period) that the
port budgets allow.

Resets and configuration
------------------------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and may be driven
from any domain. Each has a two-stage synchronizer in its own domain. After
power-up, both resets are asserted with their clocks running for at least four
cycles, and ``rst_n`` stays asserted until at least five ``ring_clk`` cycles
after ``ring_rst_n`` was asserted, so that the core never sees the unknown
commit request of an unreset ring node.

The configuration is written over the ring into shadow registers and reaches
the core only by a commit. Software writes the shadow registers, writes
``commit``, and reads ``commit`` until it returns 0. The core applies a commit
between tiles. After a core reset the active configuration returns to its
defaults, and software commits again.

Passthrough
-----------

``pass_out`` equals ``pass_in`` delayed by exactly two rising edges of
``clk``, in every mode but scan shift and whatever the state of ``rst_n``.
Stage 1 sits in a column along the west edge and stage 2 along the east edge,
so a row of slices adds two cycles a slice. The block's constraints give
375 ps of each cycle to the path outside the block on ``pass_in`` and on
``pass_out`` (counted from the mean clock arrival, minimum 0). Abutted pins
meet, so a path from one slice's stage 2 to the next slice's stage 1 holds
only the two blocks' own parts, each within its budget.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6
are on ``clk`` and hold 1,268 or 1,269 flip-flops each. Chain 7 is on
``ring_clk`` and holds 248. Chains may invert, because the kit's scan
flip-flop has only an inverted output. The chains shift in mode ``shift``
(``constraints/rast_shift.sdc``) at a 10 ns period on both clocks, with
``scan_en`` and ``test_mode`` held at 1. ``test_mode`` bypasses the reset
synchronizers and opens the clock gates. In mission mode both are held at 0.
``scripts/scan_shift.sh`` shifts a pattern through every chain of the routed
netlist.

Views
-----

``make views`` writes the hand-off views from the routed database. The LEF
abstract and the Liberty models at the slow and fast corners are committed in
``handoff/``, and sign-off holds them equal to the ones rebuilt. The GDS, the
netlist, the SPEF and the constraints of both modes are build products.
The kit has one extraction rule set, so one SPEF serves both corners. Each
Liberty model is written in a tool run of its own, from an SDC without driving
cells, since with both corners loaded the fast model takes the slow
clock-to-output, and a driving cell on the clock port would add its delay to
every arc. Timing and power figures that rest on the SRAM macros'
typical-only models are estimates.

Liberty models against STA on the routed database of run route-5, with its
extracted parasitics, one arc of each kind (``scripts/liberty_compare.tcl``,
``make integration-figures``). Setup and hold are the models' constraint
values at the inputs; clock to output is the delay with the models' output
load. Rise shown; each fall value lies within 14 ps of the rise value, and its
difference within 1 ps of the rise difference:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Pin
     - Liberty (ps)
     - STA (ps)
     - Difference (ps)
   * - slow
     - setup
     - ``fill_valid``
     - -154.03
     - -154.03
     - 0.00
   * - slow
     - hold
     - ``pass_in[0]``
     - 145.08
     - 145.08
     - 0.00
   * - slow
     - clock to output
     - ``pass_out[0]``
     - 430.01
     - 422.11
     - +7.90
   * - slow
     - clock to output
     - ``fmt_data[0]``
     - 431.88
     - 425.45
     - +6.43
   * - fast
     - setup
     - ``fmt_ready``
     - 13.40
     - 13.40
     - 0.00
   * - fast
     - hold
     - ``fill_valid``
     - 125.67
     - 125.67
     - 0.00
   * - fast
     - clock to output
     - ``pass_out[0]``
     - 253.83
     - 250.08
     - +3.75
   * - fast
     - clock to output
     - ``fill_ready``
     - 250.16
     - 248.64
     - +1.53

The constraint arcs agree exactly. The models give clock to output 1.5 to
7.9 ps later than STA: safe for setup at the top, but a hold check at the top
that starts at one of these outputs reads up to 3.8 ps better at the fast
corner than flat timing would, so the top keeps that much hold margin on
paths from ``rast`` outputs. The clock pin capacitance agrees (18.12 fF slow,
18.58 fF fast). All 38 compared arcs are in the report
``rast_liberty_compare.csv`` of that run.
