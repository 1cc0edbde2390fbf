eco-4 and route-9: the post-route stage routes its delay cells
===============================================================

Release 1.1 first went out from route-8 with hold at +4.8 ps against its
target of +6 ps (``route-8.rst``). Runs eco-2 and eco-3 (``route-7.rst``)
had found why the post-route stage could not route new cells: every router
violation was a clock net with the tree's double-spacing rule beside a supply
rail, far from the new cells, and with that rule taken off one routing pass
left 76 ordinary violations. These two runs put that change into the flow.

The change (commit 4e94891)
---------------------------

- ``flow/eco.tcl`` takes the non-default rule off every net that carries it
  (528 clock nets) after the repairs and before ``global_route
  -end_incremental``. The wires of those nets stay as the full routing left
  them; only the incremental router no longer holds their existing wires to
  double spacing.
- ``flow/eco.mk`` sets the post-route hold margin to 8 ps: the 6 ps of the
  release target and 2 ps for the nets that the stage routes again and
  extracts anew. The stage repairs with the PDK's delay cells, as before
  routing (``flow/hold_repair.tcl``).

eco-4
-----

The post-route stage of commit 4e94891 alone, on a copy of route-8's routed
database (``5_3_fillcell.odb``) in a work folder of its own, at 12 threads.
Three endpoints lay under 8 ps, all register data of the lane correction
registers fed from ``u_cfg_cdc``; three ``HB4xp67`` cells went in, and the
router finished in two passes (8 minutes 39 seconds) with no violation::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0802] 3 cells added, 0 removed, 0 resized, 9 nets to route again
    [INFO FLW-0817] non-default rules taken off 528 nets before routing again
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0783] eco, after                   fast  setup WNS   219.2 TNS       0.0  hold WNS     9.4

Its report (``eco.rpt``), in ps, with extracted parasitics at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - slow, worst setup slack
     - 26.7
     - 26.7
   * - slow, worst hold slack
     - 21.4
     - 21.4
   * - fast, worst setup slack
     - 219.2
     - 219.2
   * - fast, worst hold slack
     - 4.8
     - 9.4
   * - router violations after
     -
     - 0
   * - antenna violations after
     -
     - 0

route-9
-------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean checkout of commit
4e94891 whose work folder was a copy of route-8's, so that the stages up to
detailed routing, whose inputs had not changed, were kept, and the run began
at the post-route stage. Its post-route database equalled eco-4's byte for
byte. The run wrote the timing models that commit b23b992 put in
``handoff/``; the LEF abstract was unchanged. The clock pin's capacitance
rose from 17.188 to 17.216 fF and clock-to-output by up to 0.1 ps.

signoff read every check as passing but ``goals``, which failed only because
``signoff/pending`` still held the hold row::

    FAIL  goals        12 of 13 items passed, 0 s
            fail pending/hold_slack_ns: nothing fails under the pending row rast:goals:hold_slack_ns: remove the row
    hold_cells   PASS  check_hold_cells: 2577 hold cells (261.1 um2), limit 3000 PASS

Its figures against route-8's:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-9
   * - Hold WNS, fast corner, ``func`` and ``shift``
     - +4.8 ps
     - +9.4 ps
   * - Hold WNS, slow corner
     - +24.8 ps
     - +31.9 ps (``shift``), +32.3 ps (``func``)
   * - Setup WNS, slow corner
     - +26.7 ps
     - +26.7 ps
   * - Hold cells
     - 2,574 (260.8 um²)
     - 2,577 (261.1 um²)
   * - Standard-cell area
     - 9,295.9 um²
     - 9,296.2 um²
   * - Power on the workload (estimate)
     - 75.94 mW
     - 75.94 mW
   * - Wire length
     - 313,280 um
     - 313,284 um

The worst hold path is now the one that eco-4's repair reported last, from
``u_cfg_cdc/cfg_corr[87]`` through one inverter to
``g_lane[14].u_lane/correction[3]``: clock arrival 177.0 ps at launch and
207.7 ps at capture, clock to output 42.4 ps, 8 ps of uncertainty, a hold
requirement of 4.9 ps, slack +9.4 ps.
