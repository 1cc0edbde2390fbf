Runs
====

Each row is one run of the flow, from a clean work folder unless it says otherwise. Timing is setup at
the slow corner in ``func`` mode, with 5% OCV and 30 ps uncertainty; before the
clock tree the clocks are ideal and the parasitics are placement estimates.
Figures that rest on the SRAM macros' typical-only timing are estimates. Cells and
cell area leave out the six macros (4,936 um²).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um²)
     - Record
   * - place-1
     - 8f9b79b
     - detailed placement
     - +17.4
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - not recorded
     - 8,690
     - ``place-1.rst``
   * - route-1
     - 8f9b79b
     - detailed routing, stopped in the router's third pass
     - +5.4 at global route (slow); +201.2 (fast)
     - 0
     - +10.0 at global route (fast); +24.3 (slow)
     - 0
     - 15,562 after the router's first pass, 1,409 after the second
     - not recorded (7,640 hold buffers)
     - 9,586 after hold repair
     - ``route-1.rst``
   * - route-2
     - 8f9b79b
     - final report and GDS, from the placement of place-1
     - +24.2 extracted (slow); +206.2 (fast)
     - 0
     - +3.2 extracted (fast); +18.4 (slow)
     - 0
     - 2 router markers (M4 spacing at the bin store pins)
     - 65,330 (2,813 hold buffers)
     - 9,334
     - ``route-2.rst``
   * - route-3
     - 8f9b79b
     - GDS and whole sign-off, clean checkout (tree stage onward at ea1d8db)
     - +25.6 sign-off
     - 0
     - +2.2 sign-off
     - 0
     - 0
     - 65,235 (2,634 hold buffers)
     - 9,326
     - ``route-3.rst``
   * - route-4
     - 8f9b79b
     - detailed routing at commit b615859; the post-route repair was stopped and
       the unrepaired layout went through fill, GDS and sign-off
     - +26.0 extracted (slow)
     - 0
     - +2.2 extracted (fast)
     - 0
     - 0 after detailed routing
     - not recorded
     - not recorded
     - ``route-4.rst``
   * - route-5
     - 8f9b79b
     - GDS and whole sign-off, clean checkout of commit 0a170d5: SIGNOFF PASS,
       own pin check failed on the stale pin order record
     - +19.2 sign-off
     - 0
     - +11.3 sign-off
     - 0
     - 0
     - 71,477 (9,606 hold buffers)
     - 9,785
     - ``route-5.rst``
   * - route-6
     - 8f9b79b
     - GDS and whole sign-off, clean checkout of commit 276baf6: SIGNOFF PASS,
       every own check passing; the same layout as route-5
     - +19.2 sign-off
     - 0
     - +11.3 sign-off
     - 0
     - 0
     - 71,477 (9,606 hold buffers)
     - 9,785
     - ``route-6.rst``
