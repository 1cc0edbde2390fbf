Release 1.0
===========

Release 1.0 of ``rast`` is tag ``v1.0``. It hands the routed block to chip
integration with its views, records and integration notes.

Design and sign-off
-------------------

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

Hand-off files
--------------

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

Known open items
----------------

- Hold buffers: 9,606 of the 71,477 cells, 5,696 of them on scan inputs, the
  price of repairing hold to 20 ps before routing (``runs/route-5.rst``).
  Delay cells were not tried.
- The Liberty models give clock to output 1.5 to 7.9 ps later than STA on the
  routed database; at the fast corner a hold check at the top that starts at
  a ``rast`` output reads up to 3.8 ps optimistic (integration notes, Views).
- signoff's RTL comparison rests 151 of 28,370 compare points on random
  cycles rather than a proof, and equivalence holds ``scan_en`` and
  ``test_mode`` at 0. The own check ``scan_shift`` shifts a pattern through
  every chain of the routed netlist; capture in test mode is not simulated.
- signoff's DRC on ASAP7 runs the flow's deck on 56 of the die's 276 windows
  and does not judge the rules that stock blocks break (25,650 markers).
- Timing, drop and power through the SRAM macros rest on typical-only models
  and stated full-rate power, and are estimates.
