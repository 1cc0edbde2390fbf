route-10: release 1.1 sign-off
==============================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a
clean checkout of commit b23b992 beside the project, with an empty work
folder, on a machine of 15 cores and 47 GB. RTL is the frozen commit 8f9b79b.
The run took 93 minutes at 12 threads from the first synthesis step to the
verdict, with nothing else running: detailed routing 38.7 minutes, the
post-route stage 15.4 minutes (its routing 9.8), sign-off 10.5.

Its stages up to detailed routing repeat route-8's, and its post-route,
final and routed databases equal route-9's byte for byte (``6_final.odb``),
so its LEF abstract and both timing models equal the committed ones, which
route-9 wrote (``rebuilt``). The post-route stage read +4.8 ps of hold at the
fast corner before it and +9.4 ps after it, with three delay cells::

    [INFO FLW-0783] eco, before                  fast  setup WNS   219.2 TNS       0.0  hold WNS     4.8
    [INFO FLW-0802] 3 cells added, 0 removed, 0 resized, 9 nets to route again
    [INFO FLW-0817] non-default rules taken off 528 nets before routing again
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0783] eco, after                   fast  setup WNS   219.2 TNS       0.0  hold WNS     9.4
    [INFO FLW-0783] final, extracted             fast  setup WNS   217.7 TNS       0.0  hold WNS     9.4

Verdict
-------

::

    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    hold_cells   PASS  check_hold_cells: 2577 hold cells (261.1 um2), limit 3000 PASS
    make signoff: pass; signoff passed and every own check passed

Every own check passed (xcheck, vt_share, fanout, floorplan, scan_shift,
pins, clones, hold_cells), and ``signoff/pending`` is empty. signoff's RTL
comparison rests 199 compare points on random cycles, and its DRC drew 56 of
the die's 276 windows, with 25,391 markers in the rules that stock blocks
break, as in route-8.

Release bars
------------

``signoff run signoff/rast.toml -D flow=build/flow --release -j 10`` on the
run's database, with its ``runs/signoff.csv``, read every check again and
held the recorded figures::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 (release 1.0)
     - route-8 (release 1.1, first issue)
     - route-10 (release 1.1)
     - Target
   * - Hold cells
     - 10,282 (749.6 um²)
     - 2,574 (260.8 um²)
     - 2,577 (261.1 um²)
     - at most 3,000
   * - Standard-cell area
     - 9,784.6 um²
     - 9,295.9 um²
     - 9,296.2 um²
     - at most 9,400 um²
   * - Power on the workload (estimate)
     - 77.04 mW
     - 75.94 mW
     - 75.94 mW
     - below 77.0 mW
   * - clock tree
     - 7.46 mW
     - 7.45 mW
     - 7.45 mW
     -
   * - registers
     - 10.63 mW
     - 10.73 mW
     - 10.73 mW
     -
   * - combinational logic
     - 13.00 mW
     - 11.81 mW
     - 11.81 mW
     -
   * - SRAMs
     - 45.95 mW
     - 45.95 mW
     - 45.95 mW
     -
   * - Hold WNS, every mode, fast corner
     - +11.3 ps
     - +4.8 ps
     - +9.4 ps
     - at least +6 ps
   * - Setup WNS, every mode
     - +19.2 ps
     - +26.7 ps
     - +26.7 ps
     - at least 0
   * - Cells
     - 71,477
     - 63,769
     - 63,772
     -
   * - Static drop, VDD and VSS
     - 1.40%, 1.35%
     - 1.35%, 1.33%
     - 1.35%, 1.33%
     - at most 3%
   * - Port skew, ``clk``, SS
     - 24.4 ps
     - 23.9 ps
     - 23.9 ps
     - at most 47 ps
   * - Wire length
     - 320.0 mm
     - 313.3 mm
     - 313.3 mm
     -

Against route-8, the three delay cells took the worst hold paths (lane
correction registers fed from ``u_cfg_cdc``) from +4.8 to above +9.4 ps, and
the slow corner's hold from +24.8 to +31.9 ps; area, power and setup moved
in the last digit only. ``make integration-figures`` on this run's database
gave the clock insertion and the Liberty comparison in the integration notes:
all 4,396 arcs of both models pass, 0.005 to 0.015 ps on the safe side of STA.

``route-10.png`` is the routed layout.
