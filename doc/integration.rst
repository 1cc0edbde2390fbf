Integration notes
=================

``rast`` is delivered as a flat hard macro for the data-path chip, which
places eight copies between their west and east neighbours. This manual gives
what the top needs to place, connect, clock and time the block. The ports and
their behaviour are in the interface manual, and the budgets are derived in the
specification.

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
     - ``pass_in[255:0]``, bit 0 at the south, 0.384 um apart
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
through a row of slices. The pin order of both bus edges is generated from the
floorplan database by ``flow/pin_order.tcl`` as ``rast_pin_order.csv`` (edge,
pin, layer and the pin centre in um), and is a hand-off file.

Supplies
--------

``VDD`` and ``VSS`` are reached on M8 and M9 straps at a 21.6 um pitch, which
carry the block's supply pins. The block's own grid uses M1 and M2 rails and
straps on M5 to M7, and the SRAMs are reached from their M4 pins through a
macro grid. The 3% static drop limit is shared between the block and the top,
since their drops add. The block's share is measured by sign-off with the
supply fed at the block's own pins on M9, so the top must keep its own drop
down to the M9 pins within what remains of 3%.

Clocks and resets
-----------------

``clk`` (941 ps) and ``ring_clk`` (10 ns) are asynchronous to each other, and
the block's only paths between them are the configuration crossing, bounded in
the block's constraints. Port budgets count from the mean clock arrival at the
block's port registers, so the top balances its clock to that mean.
``rst_n`` and ``ring_rst_n`` are asynchronous inputs with a synchronizer in the
block, and may be driven from any domain.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6
are on ``clk`` and chain 7 on ``ring_clk``. Chains may invert, because the PDK's
scan flip-flop has only an inverted output. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` drives the test enables of the clock gates. In
mission mode both are held at 0.

Views
-----

The hand-off views are the GDS, a LEF abstract, Liberty models at the slow and
the fast corner (written one corner per tool run, from an SDC without a driving
cell on the clock port), the netlist, SPEF and the constraints of both modes.
Timing and power figures that rest on the SRAM macros' typical-only models are
estimates.
