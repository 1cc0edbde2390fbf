route-11: release 1.1 rebuilt and release 1.2 by ECO
====================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a
clean checkout of commit 2b65781, on a 15-core, 47 GB machine, from 09:57 to
13:01 (184 minutes). The run rebuilt release 1.1 from its committed
files, signed it off with ``signoff/rast.toml``, then ran the release 1.2 ECO
on that database and signed the result off with ``signoff/rast_tone.toml``.
For part of release 1.1's detailed routing a CI run and run eco-8 ran beside
it, so its stage times are longer than route-10's.

Release 1.1, the start
----------------------

The stages of release 1.1 ran from the committed files of release 1.1,
since no file that they read changed after b23b992. Synthesis ended at 10:02,
placement at 10:11, the tree at 10:14 and global routing at 10:20. Detailed
routing took 52 minutes (route-10: 38.7), the post-route stage 15 minutes, and
finish and views 12 minutes. The routed database (``6_final.odb``, and
``5_route.odb`` before it) equals route-10's byte for byte, as do the LEF
abstract, the two timing models and the netlist of the views; the GDS and the
SPEF differ from route-10's in their time stamps alone
(``scripts/gds_compare.py``: the BGNLIB record and 148 BGNSTR records; the
SPEF's ``*DATE`` line). Release 1.1's sign-off, finished at 11:50, read::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: pass; signoff passed and every own check passed

with every figure equal to route-10's: setup +26.7 ps, hold +9.4 ps, 9,296.2
um² of cells, 75.94 mW, 313.3 mm of wire, 2,577 hold cells.

Release 1.2
-----------

The ECO stage added the same 160 cells as eco-8 and routed 332 (0.52% of 64,187) nets
again, and its database equals eco-8's byte for byte. Release 1.1's post-route
stage then repaired slew on one net, the active tone's output, and hold at 16
endpoints, all of them scan inputs that the new flip-flops drive or take::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    [INFO FLW-0802] 18 cells added, 0 removed, 0 resized, 75 nets to route again
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Its report (``eco.rpt``), in ps, with extracted parasitics at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - slow, worst setup slack
     - 29.9
     - 30.2
   * - slow, worst hold slack
     - -35.8
     - 19.4
   * - fast, worst setup slack
     - 217.2
     - 217.2
   * - fast, worst hold slack
     - -28.6
     - 11.2
   * - max slew violations
     - 3
     - 0
   * - router violations after
     -
     - 0
   * - antenna violations after
     -
     - 0

After placement, with placement estimates for the new nets
(``tone_eco_placed.rpt``), the worst new paths read +442.1 ps of setup (the D
pin of ``tone_copy[7]``) and +34.5 ps of hold (the D pin of
``tbuf_wr_data[127]``). That report, taken through the new cells, left out the
scan inputs that the new flip-flops drive, where the post-route stage then
found its 16 hold endpoints. The worst new paths (``tone_paths.rpt``) after
routing and extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Slack (ps)
   * - setup, slow, ``clk``
     - ``u_tile_wr/tbuf_wr_data[46]`` D, through its XNOR
     - +473.4
   * - setup, slow, reset path
     - ``u_cfg_cdc/cfg_tone`` D, from ``rst_n``
     - +399.4
   * - setup, slow, ``ring_clk``
     - ``u_ring/ring_out_data[2]`` D, the read-back
     - +9,302.5
   * - hold, fast, ``clk``
     - ``u_tile_wr/tbuf_wr_data[127]`` D
     - +33.0
   * - hold, fast, ``clk``
     - ``u_cfg_cdc/cfg_enable`` SI, from ``cfg_tone``
     - +34.0
   * - hold, fast, ``clk``
     - ``u_cfg_cdc/cfg_tone`` D
     - +36.1
   * - hold, fast, ``ring_clk``
     - ``u_ring/ring_enable`` SI, from ``ring_tone``
     - +38.6

The XNOR costs the word registers little: before the ECO their worst setup
slack was +509.4 ps (route-10), and their hold slack rose from +28.1 ps.

signoff read::

    PASS  frozen       4 of 4 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  crossings    8 of 8 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 505 s
    PASS  rtl          7 of 7 items passed, 613 s
            note: not a full proof: 208 of 28400 compare points rest on 20000 random cycles
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast_tone: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/rast_tone.toml --release`` on the same database then
read ``SIGNOFF PASS rast_tone: 31 passed; not applicable: antenna, levels,
faults``, with ``record`` passing 17 of 17 against the figures that the run
wrote.

The own checks of release 1.2::

    xcheck       PASS  XCHECK PASS
    vt_share     PASS  check_vt: SLVT 225 of 63950 standard cells, 0.4% (limit 28%) PASS
    fanout       PASS  check_fanout: largest fanout 24 on g_lane\[6\].u_lane/u_profile/u_table/net4481, 0 of 62817 nets over 24 PASS
    floorplan    PASS  check_floorplan: 8 of 8 targets met PASS
    scan_shift   PASS  scan shift: PASS, 9136 flip-flops in 8 chains
    pins         PASS  check_pins: 739 pins, 0 faults PASS
    clones       PASS  test_clone_record: every case as expected PASS
    hold_cells   PASS  check_hold_cells: 2593 hold cells (262.8 um2), limit 3000 PASS
    liberty      PASS
    make signoff: pass; signoff passed and every own check passed

``scan_shift`` read the chain list that the ECO stage traced from its
database (chains of 1,268, 1,268, 1,268, 1,270, 1,268, 1,273, 1,272 and 249
flip-flops), and ``clones`` the seven groups of ``eco/clone_groups.csv`` on the
final database, the tone copies at 16 sinks each. ``liberty`` held all 4,398
compared arcs of the new models to STA, 0.005 to 0.015 ps on the safe side.

Times from the start database: synthesis of the patched copy 3 minutes, the
ECO stage 17.0 minutes (detailed routing 15 of them), the post-route stage
15.2, finish 3.0, views 9.3 and release 1.2's sign-off with its own checks 20
minutes. The ECO'd database was finished 35 minutes after the patched copy's
synthesis, against 93 minutes for release 1.1's full build to GDS in the same
run.

Cells the ECO added, by kind (``tone_eco.rpt`` and ``eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Added by
   * - ``XNOR2x1``
     - 128
     - the ECO: one at each word register's D pin
   * - ``SDFHx1``
     - 10
     - the ECO: ``ring_tone``, ``cfg_tone`` and ``tone_copy[0..7]``
   * - ``BUFx4``
     - 8
     - the ECO: one after each copy, driving its 16 XNORs
   * - ``AND4x1``, ``AND3x1``, ``AND2x2``, ``NOR2x1``, ``INVx1``, ``OAI22x1``, ``OR2x2``
     - 2, 3, 1, 3, 2, 1, 1
     - the ECO: address decode, write enable, shadow next state, read-back
       and the active tone's next state
   * - ``INVx2``
     - 1
     - the ECO: the active tone to the copies
   * - ``HB4xp67``
     - 16
     - the post-route stage: hold on the new scan links
   * - ``BUFx2``
     - 2
     - the post-route stage: slew on the active tone's output
   * - total
     - 178
     - signoff's ``cells_added``; ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` are 0

Against route-10:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (release 1.1)
     - route-11 (release 1.2)
     - Release 1.2 limit
   * - Setup slack, slow corner, every mode
     - +26.7 ps
     - +30.2 ps
     - at least 0
   * - Hold slack, fast corner, every mode
     - +9.4 ps
     - +11.0 ps
     - at least +6 ps
   * - Cells (placed, without fillers and taps)
     - 63,772
     - 63,950
     -
   * - Hold cells
     - 2,577 (261.1 um²)
     - 2,593 (262.8 um²)
     - at most 3,000
   * - Standard-cell area
     - 9,296.2 um²
     - 9,326.0 um²
     - at most 9,400 um²
   * - Power on the workload (estimate)
     - 75.94 mW
     - 75.96 mW: clock tree 7.46, registers 10.74, logic 11.82, SRAMs 45.95
     - below 77.0 mW
   * - Static IR drop, worst rail (estimate)
     - 1.35%
     - 1.35%
     - at most 3%
   * - Clock port skew, ``clk``, slow corner
     - 23.9 ps
     - 25.0 ps
     - at most 47 ps
   * - Largest functional fanout
     - 24
     - 24
     - at most 24
   * - SLVT share
     - 0.4% (225 cells)
     - 0.4% (225 of 63,950)
     - at most 28%
   * - Wire length
     - 313.3 mm
     - 314.4 mm
     -
   * - Nets routed again
     -
     - 402 (0.63% of 64,187; signoff's ``nets_rerouted``)
     - at most 641 (1%)
   * - Scan flip-flops in 8 chains
     - 9,126
     - 9,136
     -
   * - Tile interval, workload
     - 6,156 cycles
     - 6,156 cycles
     - at most 6,200

The ECO region
--------------

.. image:: tone-eco.png

The placed cells of the ECO'd layout at 4 pixels a micron, drawn by
``scripts/eco_picture.py`` from route-11's ``6_final.def``: the 160 cells that
the ECO stage added in red, the other standard cells in grey, the SRAM macros in blue. Most
of the XNORs and tone copies lie in the channel between the two tile buffers,
beside the word registers, with a few in the lane columns west of them; the
ring gates and the shadow bit are in the south-west and the active tone
beside the configuration registers.

Hand-off views
--------------

The release 1.2 views were written twice from route-11's ECO'd database, by
the run and again in a copy of its work folder: the LEF abstract, both timing
models, the netlist, the SPEF and the GDS of the two came out equal byte for
byte. Between runs, the time stamps differ: route-11's rebuilt start and
route-10 wrote equal databases, and their GDS and SPEF differ only in the GDS
header's BGNLIB record, the 148 BGNSTR records and the SPEF's ``*DATE`` line. The
GDS comparison is ``scripts/gds_compare.py``, which reads FAIL on two
different layouts (route-9's GDS against eco-7's: 8,739,331 records against
8,762,710).

The LEF abstract equals release 1.1's (``handoff/rast.lef``). The timing
models differ from release 1.1's in area (14,112.8 to 14,142.6 um²), in the
``clk`` pin's capacitance (17.22 to 19.21 fF slow, 17.68 to 19.67 fF fast) and
clock tree path (minimum 267.0 to 273.8 ps slow, 167.3 to 172.6 ps fast), and
in the arcs that follow from those. The capacitance comes from the SPEF: the
``clk`` port net keeps its wire, and its coupling capacitance rose from 3.50
to 6.45 fF, 2.56 fF of it to ``clknet_leaf_12_ring_clk``, the ``ring_clk`` leaf
that the shadow bit joined. That leaf was routed again without the tree's
double-spacing rule, which the ECO takes off every clock net as the post-route
stage does, and now runs beside the ``clk`` root net.

Not checked
-----------

- The rerouted clock leaves lost the tree's spacing rule, and one of them,
  ``clknet_leaf_12_ring_clk``, couples 2.56 fF to the ``clk`` root net, a
  clock of another domain. Timing at both corners includes the coupling and
  passes; crosstalk was not analysed. Keeping the rule on the clock nets that
  the ECO routes again is the change to make; it was not run.
- The ECO stage's placement and routing repeat exactly (its database equals
  eco-8's byte for byte); the post-route stage, finish and views of release
  1.2 ran once, in route-11, apart from the second writing of the views.
- signoff's RTL comparison rests 208 of 28,400 compare points on random
  cycles, as in release 1.1, and equivalence holds ``scan_en`` and
  ``test_mode`` at 0. Capture in test mode is not simulated.
