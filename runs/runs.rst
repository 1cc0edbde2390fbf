Runs
====

Each row is one run of the flow, from a clean work folder unless it says otherwise. Timing is setup at
the slow corner in ``func`` mode, with 5% OCV and 30 ps uncertainty; before the
clock tree the clocks are ideal and the parasitics are placement estimates.
Figures that rest on the SRAM macros' typical-only timing are estimates. Cells and
cell area leave out the six macros (4,936 um²) and the tap cells. Hold cells are the
cells that hold repair added. Up to route-6 they were counted by names without a
module path, which left out some: route-6's records gave 9,606 of its 10,282. The
rows of route-5 and route-6 give the full count, and the earlier rows are as
recorded.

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
     - Hold cells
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
     - none, before the tree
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
     - not recorded
     - 7,640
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
     - 65,330
     - 2,813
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
     - 65,235
     - 2,634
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
     - 71,477
     - 10,282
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
     - 71,477
     - 10,282
     - 9,785
     - ``route-6.rst``
   * - hold-1
     - 8f9b79b
     - global routing, from route-6's placement; margin 15 ps and delay cells.
       Detailed routing stopped after 20 minutes, to free memory for route-7
     - +5.6 at global route (slow)
     - 0
     - +15.0 at global route (fast)
     - 0
     - not routed
     - 63,769
     - 2,574
     - 9,296
     - ``hold-1.rst``
   * - hold-2
     - 8f9b79b
     - global routing, as hold-1 with the SRAM clocks three levels higher; not
       taken
     - +4.7 at global route (slow)
     - 0
     - +15.0 at global route (fast)
     - 0
     - not routed
     - 63,544
     - 2,349
     - 9,276
     - ``hold-1.rst``
   * - route-7
     - 8f9b79b
     - GDS and whole sign-off, clean checkout of b4c1fb8 with the post-route
       stage of d9a8e0d and the views script of 5f09e14; its views went to
       release 1.1
     - +26.7 sign-off
     - 0
     - +4.8 sign-off
     - 0
     - 0
     - 63,769
     - 2,574
     - 9,296
     - ``route-7.rst``
   * - route-8
     - 8f9b79b
     - GDS and whole sign-off, clean checkout of commit 0bf8569: SIGNOFF OPEN, the hold target alone open
     - +26.7 sign-off
     - 0
     - +4.8 sign-off
     - 0
     - 0
     - 63,769
     - 2,574
     - 9,295.9
     - ``route-8.rst``
   * - eco-1
     - 8f9b79b
     - the post-route stage alone on a copy of route-6's routed database, at a
       16 ps margin (11 cells); stopped in the first routing pass
     - not timed
     - 0
     - not timed
     - 0
     - 614 at a third of the first pass
     - not recorded
     - 11 added
     - not recorded
     - ``route-7.rst``
   * - eco-2
     - 8f9b79b
     - route-7's post-route stage repeated on a copy of its database, two
       routing passes
     - +26.7 extracted before the stage (slow)
     - 0
     - +4.8 extracted before the stage (fast)
     - 0
     - 1,362 after the second pass, all clock nets at supply rails
     - not recorded
     - 3 added
     - not recorded
     - ``route-7.rst``
   * - eco-3
     - 8f9b79b
     - as eco-2 with the clock nets' non-default rule taken off, one routing
       pass
     - +26.7 extracted before the stage (slow)
     - 0
     - +4.8 extracted before the stage (fast)
     - 0
     - 76 after the first pass
     - not recorded
     - 3 added
     - not recorded
     - ``route-7.rst``
   * - eco-4
     - 8f9b79b
     - the post-route stage of commit 4e94891 alone on a copy of route-8's
       routed database: the clock nets' spacing rule taken off, hold repaired
       to 8 ps, two routing passes
     - +26.7 extracted (slow)
     - 0
     - +9.4 extracted (fast)
     - 0
     - 0 after the second pass
     - 63,772
     - 3 added
     - not recorded
     - ``route-9.rst``
   * - route-9
     - 8f9b79b
     - GDS and whole sign-off at commit 4e94891, in a copy of route-8's work
       folder from the post-route stage on; its views went to release 1.1.
       ``goals`` failed on the stale hold row of the pending list alone
     - +26.7 sign-off
     - 0
     - +9.4 sign-off
     - 0
     - 0
     - 63,772
     - 2,577
     - 9,296.2
     - ``route-9.rst``
   * - route-10
     - 8f9b79b
     - GDS and whole sign-off, clean checkout of commit b23b992: SIGNOFF PASS,
       every own check passing; release 1.1
     - +26.7 sign-off
     - 0
     - +9.4 sign-off
     - 0
     - 0
     - 63,772
     - 2,577
     - 9,296.2
     - ``route-10.rst``
   * - eco-5
     - 8f9b79b with ``eco/rtl.patch``
     - the tone ECO stage alone on route-10's routed database: 152 cells, 326
       nets routed again; its netlist could not be read (gates named as
       their nets)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 after six passes
     - 63,924
     - none
     - not recorded
     - ``tone-eco.rst``
   * - eco-6
     - 8f9b79b with ``eco/rtl.patch``
     - as eco-5 with the gates renamed, then the post-route stage, finish,
       views and signoff of ``signoff/rast_tone.toml``: all passed but
       ``frozen`` (an unused ``except``) and ``record``
     - +30.2 sign-off
     - 0
     - +11.1 sign-off
     - 0
     - 0
     - not recorded
     - 7 added
     - 9,326
     - ``tone-eco.rst``
   * - eco-7
     - 8f9b79b with ``eco/rtl.patch``
     - copies through a buffer each, scan enable nets with room; two copies
       on the clock gates' trunk nets
     - +30.2 extracted (slow)
     - 0
     - +11.2 extracted (fast)
     - 0
     - 0
     - not recorded
     - 14 added
     - not recorded
     - ``tone-eco.rst``
   * - eco-8
     - 8f9b79b with ``eco/rtl.patch``
     - copies on real leaves; the ECO stage of route-11; post-route stage
       stopped in routing for memory
     - +29.9 extracted before the post-route stage (slow)
     - 0
     - -35.8 before the post-route stage (slow)
     - 0
     - 0 after six passes
     - not recorded
     - 16 added, not routed
     - not recorded
     - ``tone-eco.rst``
   * - route-11
     - 8f9b79b, and with ``eco/rtl.patch`` for release 1.2
     - GDS and whole sign-off of both configurations, clean checkout of
       commit 2b65781: release 1.1 equal to route-10; release 1.2 SIGNOFF
       PASS, every own check passing
     - +30.2 sign-off
     - 0
     - +11.0 sign-off
     - 0
     - 0
     - 63,950
     - 2,593
     - 9,326.0
     - ``route-11.rst``
   * - eco-9
     - 8f9b79b with ``eco/rtl.patch``
     - the ECO stage of commit 1d3a0e9 (the tree's rule on the clock nets it
       routes again, spacing on the port nets) on route-11's start, post-route
       stage, finish and views
     - +27.4 extracted after the post-route stage (slow)
     - 0
     - +9.7 extracted after the post-route stage (fast)
     - 0
     - 0 after seven passes, and after four in the post-route stage
     - not recorded
     - 14 added by the post-route stage
     - not recorded
     - ``eco-9.rst``
   * - route-12
     - 8f9b79b, and with ``eco/rtl.patch`` for release 1.2.1
     - GDS and whole sign-off of both configurations, clean checkout of
       commit 1d3a0e9: release 1.1 equal to route-10; release 1.2.1 SIGNOFF
       PASS, every own check passing
     - +27.4 sign-off
     - 0
     - +9.7 sign-off
     - 0
     - 0
     - 63,948
     - 2,591
     - 9,325.8
     - ``route-12.rst``
   * - route-13
     - 8f9b79b, and with ``eco/rtl.patch`` for releases 1.2.1 and 1.2.2
     - GDS and whole sign-off, empty work folder, flow files of commit
       0fd784e: release 1.1 equal to route-10, release 1.2.1 rebuilt, and
       release 1.2.2 by the count ECO on it, SIGNOFF PASS with every own check
       passing (a first pass of the count ECO gave a net and a cell one name
       and failed sign-off's netlist reading)
     - +27.4 sign-off
     - 0
     - +9.7 sign-off
     - 0
     - 0; the count ECO in six passes
     - 63,971
     - 2,592
     - 9,328.3
     - ``route-13.rst``

Bench runs that changed no layout have their own records:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - What it decided
     - Record
   * - count-check
     - 8f9b79b with ``eco/rtl.patch`` (release 1.2.2)
     - release 1.2.2's bench holds every ``tile_count`` read to five ring
       cycles and reads the count right after each ring reset; bench 16 of
       16, mutants 30 of 30 and 20 of 20 in three draws, gatesim 24 of 24
     - ``count-check.rst``
