Releases
========

Each release of ``rast`` hands the routed block to chip integration with its
views, records and integration notes. A release is named by its commit,
since a tag does not travel with a branch that is handed over.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off run
     - Verdict
     - What changed
   * - 1.0
     - 21276c7 (tag ``v1.0``)
     - route-6, a clean checkout of 276baf6
     - SIGNOFF PASS, every own check passing; ``--release`` SIGNOFF PASS
     - the first hand-off
   * - 1.1, first issue (superseded)
     - 1b3fe81
     - route-8, a clean checkout of 0bf8569
     - SIGNOFF OPEN, the hold target alone open; ``--release`` SIGNOFF FAIL on the open hold target alone
     - hold repaired to 15 ps before routing with the PDK's hold cells:
       2,574 hold cells for 10,282, 9,295.9 um² of cells for 9,785, 75.94 mW
       for 77.0; timing models that are never optimistic; the hold target of
       +6 ps missed at +4.8 ps
   * - 1.1
     - 41d815b
     - route-10, a clean checkout of b23b992
     - SIGNOFF PASS, every own check passing; ``--release`` SIGNOFF PASS
     - as the first issue, and the post-route stage repairs hold to 8 ps with
       delay cells, routed with the clock tree's spacing rule taken off the
       routed clock nets: hold +9.4 ps against the target of +6 ps, 2,577 hold
       cells, 9,296.2 um², 75.94 mW

Release 1.1: design and sign-off
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - frozen at commit 8f9b79b
   * - flow, constraints and hand-off files
     - commit b23b992
   * - sign-off run
     - route-10: ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
       SIGNOFF_ARGS=--record`` in a clean checkout of b23b992
       (``runs/route-10.rst``)
   * - verdict
     - SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels,
       faults and record not applicable; every own check passed (xcheck,
       vt_share, fanout, floorplan, scan_shift, pins, clones, hold_cells)
   * - release bars
     - ``signoff run signoff/rast.toml --release`` on route-10's database:
       SIGNOFF PASS, 30 checks passed, nothing open; ``record`` holds the
       run's figures equal to ``runs/signoff.csv``
   * - release commit
     - 41d815b, which adds this note. After b23b992 only the documents
       and ``runs/`` (with ``runs/signoff.csv``, which the run's ``--record``
       wrote) changed; no file that the flow reads changed

Figures of the sign-off run: setup slack +26.7 ps and hold slack +9.4 ps over
both modes and all corners at 941 ps, static drop 1.35% on VDD and 1.33% on
VSS, 75.94 mW on the workload (clock tree 7.45, registers 10.73, logic 11.81,
SRAMs 45.95), 63,772 cells (9,296.2 um²), 2,577 of them hold cells, beside
six SRAM macros in 226.80 x 113.40 um. Drop and power rest on the SRAMs'
stated full-rate power and are estimates, as is all timing through the SRAMs'
typical-only models. ``runs/signoff.csv`` holds the figures.

Against release 1.0 (route-6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.1 target
   * - Hold-repair cells
     - 10,282 (9,606 by that release's count)
     - 2,577
     - at most 3,000
   * - Standard-cell area
     - 9,784.6 um²
     - 9,296.2 um²
     - at most 9,400 um²
   * - Power on the workload (estimate)
     - 77.04 mW
     - 75.94 mW
     - below 77.0 mW
   * - Hold slack, every mode, fast corner
     - +11.3 ps
     - +9.4 ps
     - at least +6 ps
   * - Setup slack, every mode
     - +19.2 ps
     - +26.7 ps
     - at least 0

Release 1.1: hand-off files
---------------------------

The files of release 1.0, rebuilt from route-10's layout: ``handoff/rast.lef``
(unchanged since the first issue), ``handoff/rast_slow.lib`` and
``handoff/rast_fast.lib`` (timing models with STA's late and early arrivals
and the block's derates), ``handoff/rast_pin_order.csv``,
``handoff/clone_record.csv`` (naming route-10) and
``handoff/latency_record.csv``, with the integration notes
(``doc/integration.rst``). ``scripts/liberty_compare.tcl`` passed all 4,396
arcs of the models on route-10's routed database.

Release 1.1: open items
-----------------------

- The 679 scan links between clock leaves (route-6's count) take a delay cell
  each; ordering the leaves by clock arrival was not tried.
- The post-route stage routes its delay cells with the clock tree's spacing
  rule taken off the routed clock nets, whose wires keep the spacing of the
  full routing. It has routed three cells so (route-10); larger changes after
  routing have not been tried with it.
- signoff's RTL comparison rests 199 of 28,370 compare points on random
  cycles rather than a proof, and equivalence holds ``scan_en`` and
  ``test_mode`` at 0. ``scan_shift`` shifts a pattern through every chain of
  the routed netlist; capture in test mode is not simulated.
- signoff's DRC on ASAP7 runs the flow's deck on 56 of the die's 276 windows
  and does not judge the rules that stock blocks break (25,391 markers).
- Timing, drop and power through the SRAM macros rest on typical-only models
  and stated full-rate power, and are estimates.

Release 1.1, first issue (superseded)
-------------------------------------

Commit 1b3fe81 handed over route-8 (a clean checkout of 0bf8569), which read
SIGNOFF OPEN: 28 checks and every own check passed, and the release's hold
target was missed at +4.8 ps, since detailed routing took 10.2 ps from the
15 ps repaired before it and the post-route stage could not route new cells
(``runs/route-7.rst``, ``runs/route-8.rst``). Its views were written from
that layout; the release above replaces them.

Release 1.0: design and sign-off
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - frozen at commit 8f9b79b
   * - flow, constraints and hand-off files
     - commit 276baf6
   * - sign-off run
     - route-6: ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
       SIGNOFF_ARGS=--record`` in a clean checkout of 276baf6
       (``runs/route-6.rst``)
   * - verdict
     - SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and
       record not applicable; every own check passed (xcheck, vt_share,
       fanout, floorplan, scan_shift, pins, clones)
   * - release bars
     - ``signoff run signoff/rast.toml --release`` on route-6's database: SIGNOFF
       PASS, 30 checks passed, nothing open
   * - tag ``v1.0``
     - the commit that adds this note. After 276baf6, the checks and reports
       in ``scripts/`` share one way of reading a design (their outputs on
       route-5's databases are unchanged), and the README, this note and
       ``runs/`` changed. No file that the flow or the signoff command reads
       changed; CI runs three of the changed checks on the placed database

Figures of the sign-off run: setup slack +19.2 ps and hold slack +11.3 ps
over both modes and all corners at 941 ps, static drop 1.40% on VDD and 1.35%
on VSS, 77.0 mW on the workload, 71,477 cells (9,785 um²) beside six SRAM
macros in 226.80 x 113.40 um. Drop and power rest on the SRAMs' stated
full-rate power and are estimates, as is all timing through the SRAMs'
typical-only models. ``runs/signoff.csv`` holds the figures.

Release 1.0: hand-off files
---------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``handoff/rast.lef``
     - LEF abstract of the routed block
   * - ``handoff/rast_slow.lib``, ``handoff/rast_fast.lib``
     - timing models at the slow and the fast corner
   * - ``handoff/rast_pin_order.csv``
     - pin order of the west and east edges
   * - ``handoff/clone_record.csv``, ``handoff/latency_record.csv``
     - clone and latency records
   * - ``doc/integration.rst``, ``doc/interface.rst``
     - integration notes and interface manual

``make views`` at the tagged commit writes the GDS, the netlist, the SPEF
and the constraints of both modes from the same database.

Release 1.0: open items
-----------------------

- Hold buffers: 9,606 of the 71,477 cells by the count of that release, and
  10,282 with the 676 whose names carry a module path (``runs/hold-1.rst``),
  the price of repairing hold to 20 ps before routing (``runs/route-5.rst``).
  Delay cells were not tried. Release 1.1 takes this up.
- The Liberty models give clock to output 1.5 to 7.9 ps later than STA on the
  routed database; at the fast corner a hold check at the top that starts at
  a ``rast`` output reads up to 3.8 ps optimistic. Compared with STA's early
  arrival and with the derates, as release 1.1 compares them, they were 13.6
  to 32.0 ps optimistic at the fast corner. Release 1.1 takes this up.
- signoff's RTL comparison rests 151 of 28,370 compare points on random
  cycles rather than a proof, and equivalence holds ``scan_en`` and
  ``test_mode`` at 0. The own check ``scan_shift`` shifts a pattern through
  every chain of the routed netlist; capture in test mode is not simulated.
- signoff's DRC on ASAP7 runs the flow's deck on 56 of the die's 276 windows
  and does not judge the rules that stock blocks break (25,650 markers).
- Timing, drop and power through the SRAM macros rest on typical-only models
  and stated full-rate power, and are estimates.
