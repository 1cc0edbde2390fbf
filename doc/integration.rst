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

The block's own static drop, from sign-off of run route-10 with each supply
ideal at the block's eleven M9 pin shapes of its net and the workload's
activity, is 1.35% of VDD (9.5 mV) and 1.33% of VSS against the block's
limit of 3%. The worst points are a filler and a clock buffer in the south of the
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
routed database of run route-10 with its extracted parasitics (``make
integration-figures``), late arrivals.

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
     - 330.9
     - 362.8
     - 389.1
     - 58.3
   * - ``clk``
     - fast
     - 8,887
     - 195.3
     - 215.6
     - 231.5
     - 36.2
   * - ``ring_clk``
     - slow
     - 251
     - 123.1
     - 127.0
     - 133.6
     - 10.6
   * - ``ring_clk``
     - fast
     - 251
     - 70.7
     - 74.2
     - 78.0
     - 7.2

The skew is taken over all sinks of a clock. Over the 674 port registers of
``clk``, sign-off of the same run reads a spread of 23.9 ps at the slow corner
and 14.4 ps at the fast one, against the 47 ps (5% of the period) that the
port budgets allow.

Hold inside the block is closed for a target of +6 ps at the fast corner,
because a block's hold paths read a few picoseconds worse in the chip's flat
timing (with both netlists and their parasitics) than alone. Release 1.1
reaches +9.4 ps at the fast corner in both modes (run route-10). The block's
post-route stage repairs hold to 8 ps with delay cells after routing, so
that the target holds once the repaired nets are extracted again.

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

The models are written so that a check at the top is never optimistic. The
fast model gives each output STA's early arrival and the slow model its late
arrival, both with the block's 5% derates, and every setup and hold value is
at least STA's requirement with the derates. OpenSTA's own model writer is not
used as it stands, because it counts the output load twice (the routed nets
keep the parasitic reduction made with the SDC's 3 fF), writes the late
arrival at both corners and drops the derates: release 1.0's fast model gave
clock to output 13.6 to 32.0 ps later than STA's early arrival, and its
constraints were 4.9 to 29.6 ps short. ``flow/views.tcl`` therefore replaces
each clock-to-output table with STA's arrivals, measured with the pin alone,
with the SDC's load and at each table load above that, and raises each
constraint to STA's figure. Values are rounded outward to 0.01 ps.

Three consequences for the top follow. A top that derates the ``rast``
instance again adds about 5% to figures that already carry the block's
derates. The slow model carries late arrivals, so hold is checked with the
fast model, as the block is. Between two table loads, linear interpolation gave
up to 0.26 ps later than STA at the fast corner (``scan_out[6]`` at
10 fF) and 0.13 ps earlier at the slow one (``fill_ready`` at 30 fF), in a
check of eight outputs on route-6's database at loads from 0 to 90 fF.

``scripts/liberty_compare.tcl`` (``make integration-figures``) compares
every arc of both models with STA on the routed database and its extracted
parasitics, at the SDC's load plus the pin's own capacitance, and fails on
any arc that is optimistic or that it cannot compare. On the release 1.0
models it failed all 4,396 arcs. On the models of run route-10 it passed
every one. The models' values lie 0.005 to 0.015 ps on the safe side of STA's,
and a few examples, rise, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Pin
     - Liberty
     - STA
   * - slow
     - clock to output (late)
     - ``pass_out[0]``
     - 443.41
     - 443.40
   * - slow
     - clock to output (late)
     - ``fmt_data[0]``
     - 453.68
     - 453.67
   * - slow
     - setup
     - ``fmt_ready``
     - 38.63
     - 38.62
   * - slow
     - hold
     - ``pass_in[0]``
     - 165.04
     - 165.03
   * - fast
     - clock to output (early)
     - ``pass_out[0]``
     - 231.26
     - 231.27
   * - fast
     - clock to output (early)
     - ``fill_ready``
     - 227.91
     - 227.92
   * - fast
     - setup
     - ``fmt_ready``
     - 8.47
     - 8.46
   * - fast
     - hold
     - ``fill_valid``
     - 127.22
     - 127.21

The clock pin capacitance agrees (17.22 fF slow, 17.68 fF fast). All 4,396
compared arcs are in the report ``rast_liberty_compare.csv`` of that run.

Release 1.2.2
-------------

Release 1.2.2 has the ``tone`` bit of ``control`` (interface manual, section
Tone) of releases 1.2 and 1.2.1, and mends the crossing of ``tile_count``
(section Ring registers), by two functional ECOs on release 1.1's layout. It
changes nothing at the pins. The LEF abstract, the pin order and the outline
are release 1.1's (``handoff/rast.lef``, ``handoff/rast_pin_order.csv``), and
signoff holds the abstract rebuilt from the ECO'd layout equal to them. The
chip's floorplan, power grid and routing around the block need no change.

The timing models are new (``handoff/release-1.2.2/rast_slow.lib`` and
``rast_fast.lib``, from route-13 at commit 0fd784e). Against release 1.1's
and release 1.2.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2.1
     - Release 1.2.2
   * - area (um²)
     - 14,112.8
     - 14,142.4
     - 14,144.9
   * - ``clk`` pin capacitance, slow and fast (fF)
     - 17.22, 17.68
     - 17.26, 17.72
     - 17.29, 17.75
   * - minimum clock tree path, rise, slow and fast (ps)
     - 267.0, 167.3
     - 267.9, 167.8
     - 267.9, 167.8
   * - maximum clock tree path, rise, slow and fast (ps)
     - 336.4, 208.6
     - 336.9, 209.0
     - 336.9, 209.1

The ECOs route with the clock tree's spacing rules, and the ``clk`` pin lies
0.45% above release 1.1's (the limit of the own check ``coupling`` is 1%).
The coupling between the two clock trees is 0.79 fF, where release 1.1 had
1.66 fF. Against release 1.1, the first entry of each delay table moves by up
to 8.7 ps at the slow corner (clock to ``ring_out_data[0]``, earlier) and 4.4
ps at the fast corner. ``scripts/liberty_compare.tcl`` holds all 4,398
compared arcs of the new models to STA on route-13's ECO'd database, on the
safe side. The clock port skew over the port registers is 24.2 ps at SS
(release 1.1: 23.9).

The scan chains gain the twelve new flip-flops: chains 0 to 6 hold 1,269,
1,268, 1,268, 1,270, 1,268, 1,273 and 1,272, and chain 7 holds 250. The clone
record of release 1.2.2 (``handoff/release-1.2.2/clone_record.csv``) adds the
eight tone copies. The edge-bin read to tile-buffer write latency stays 11
cycles, so ``handoff/latency_record.csv`` holds for every release.
