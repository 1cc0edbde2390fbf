route-2: scan chains stitched by clock leaf, first routed layout
================================================================

The run started from the placed database of place-1 (same RTL, same flow
through placement) and ran the clock tree, global and detailed routing, fill
and the final report with the flow of commit c4b77fc, at 12 threads.

Hold buffers
------------

In route-1 most hold buffers served scan inputs, because the chains are
stitched by location before the tree exists and many neighbours in a chain
hang on different leaves. ``flow/scan_restitch.tcl`` now stitches the chains
again after the tree. Each chain keeps its ports, clock and length, and runs
through its registers leaf by leaf, so the chain changes leaf about once in
twenty registers. The hold buffers, counted by the pin they end on:

.. list-table::
   :header-rows: 1

   * - After the tree
     - route-1
     - route-2
   * - scan inputs (``SI``)
     - 4,063
     - 429
   * - register data (``D``)
     - 1,784
     - 1,684
   * - SRAM write data
     - 609
     - 607
   * - other
     - 159
     - 45
   * - total
     - 6,615
     - 2,765

Of the data inputs, 1,280 buffers sit ahead of the 256 passthrough stage 1
registers, since ``pass_in`` has a minimum input delay of 0 from the mean
clock arrival and the capture clock is derated late. The routed layout holds
2,813 hold buffers in all, against 7,640 in route-1.

Slack
-----

The flow's own timing (``rast_slack.txt``), 5% OCV, setup uncertainty 30 ps
and hold uncertainty 8 ps, the last line with extracted parasitics::

    cts, after repair            slow  setup WNS     6.5 TNS       0.0  hold WNS    26.2
    cts, after repair            fast  setup WNS   222.3 TNS       0.0  hold WNS     9.1
    global route                 slow  setup WNS     5.1 TNS       0.0  hold WNS    27.1
    global route                 fast  setup WNS   200.8 TNS       0.0  hold WNS     9.5
    final, extracted             slow  setup WNS    24.2 TNS       0.0  hold WNS    18.4
    final, extracted             fast  setup WNS   206.2 TNS       0.0  hold WNS     3.2

Global routing had no overflow (16.6% of the tracks, 413 mm of wire).

Detailed routing
----------------

The router went from 15,612 violations after its first pass to 1,567, 689,
22 and 5, then ended each of its last thirty passes with the same two M4
spacing markers (98 minutes in all, 23 GB)::

    violation type: Metal Spacing
        srcs: net:edge1_rd_data\[0\] inst:u_feat1/u_mem
        bbox = (51.3000, 70.3200) - (51.3240, 70.3680) on Layer M4

The edge bank of each bin store column abuts its feature bank, and the edge
bank's lowest read-data pin lies 0.048 um above the feature bank's M4
obstruction, so no wire can reach the pin cleanly. The feature banks now
stand 2.16 um lower (commit 0cc6694). That change needs a new floorplan, so
this layout keeps the two markers and is not the one to sign off.

The routed layout, 65,330 cells (9,334 um²) with 2,813 hold buffers and 1,703
clock tree cells, is ``route-2.png``.

Sign-off
--------

``make signoff`` ran whole on this layout (signoff 1.6d, 3 threads, 59
minutes). 19 checks passed, among them DRC, LVS, placement, grid, macros,
crossings, parasitics, corners, constraints, exceptions, the bench, coverage
and mutants, and every own check (four-state simulation, SLVT share 0.4%,
largest fanout 24, floorplan targets, scan shift through all 9,126 scan
flip-flops). Setup slack in ``func`` at SS was +21.9 ps. The failures and
their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - equiv, rtl, gatesim, power, ir
     - 21 registers' next states differ; the bench fails on the final netlist
     - The restitch walked back from each scan output through a repair
       buffer that also fed logic, and gave that logic to the new chain end.
       The walk now stops at a net with other loads (commit c1993e5), and
       the net left behind gives up the port's name (commit 377c115).
   * - electrical
     - ``scan_out[0]``, ``[1]``, ``[2]`` and ``[7]`` meet logic with no buffer
     - Each scan output now gets a buffer of its own after the restitch.
   * - slack
     - hold in ``shift`` at SS, -52.7 ps from ``rst_n`` to the first
       synchronizer stage
     - Shift mode times the resets as plain inputs, while the flow's SDC had
       no hold check on them. The flow SDC now repairs them (commit c1993e5).
   * - clocks
     - slew of 76.2 ps at TT on seven clock pins (limit 60 ps)
     - An SRAM clock pin joined a full leaf. Each SRAM clock pin now has a
       leaf buffer of its own (commit ea1d8db).
   * - routing
     - the two M4 spacing markers at the bin store
     - The banks stand 2.16 um apart (commit 0cc6694).
   * - record
     - no row in ``runs/signoff.csv``
     - The next whole run is made with ``--record``.

The scan shift simulation passed on this netlist although its logic was
wrong, since it only shifts the chains. The equivalence check is what caught
the fault.
