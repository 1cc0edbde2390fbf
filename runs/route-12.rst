route-12: release 1.1 rebuilt and release 1.2.1 by ECO
======================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a
clean checkout of commit 1d3a0e9, on a 15-core, 47 GB machine, from 14:45 to
18:09 (203 minutes). The run rebuilt release 1.1 from its committed
files, signed it off with ``signoff/rast.toml``, then ran the ECO of release
1.2.1 on that database and signed the result off with
``signoff/rast_tone.toml``. Beside release 1.1's synthesis, placement and
tree, two gate-level simulations and four mutant draws ran at 3 threads each,
and beside most of its detailed routing a sign-off run of eco-9's database at
3 threads, so its stage times are longer than route-10's.

Release 1.1, the start
----------------------

No file that release 1.1's stages read changed after b23b992. Synthesis ended
at 14:50, placement at 14:57, the tree at 14:59 and global routing at 15:05.
Detailed routing took 58 minutes (route-10: 38.7, route-11: 52), the
post-route stage 17 and finish 2; the views were written by 16:32. The routed
database (``6_final.odb``, and ``5_route.odb`` before it), the netlist, the
LEF abstract and both timing models equal route-10's byte for byte. Release
1.1's sign-off read::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: pass; signoff passed and every own check passed

with every figure equal to route-10's: setup +26.7 ps, hold +9.4 ps, 9,296.2
um² of cells, 75.94 mW, 2,577 hold cells. Its bench ran the new checks below.

Release 1.2.1
-------------

The ECO stage ran from 16:45 to 17:04 (19 minutes) and wrote a database equal
to eco-9's byte for byte (``runs/eco-9.rst``): 160 cells added, none moved or
removed, 332 nets routed again, the tree's rule on the eight clock nets that
the new flip-flops join and its M4 to M7 spacing on the two clock port nets,
seven router passes to no violation. Release 1.1's post-route stage then
added 2 buffers and 14 hold buffers in 20 minutes, and its database also
equals eco-9's. Its report (``eco.rpt``, ps, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - slow, worst setup slack
     - 27.2
     - 27.4
   * - slow, worst hold slack
     - -36.4
     - 21.1
   * - fast, worst setup slack
     - 219.5
     - 219.7
   * - fast, worst hold slack
     - -29.6
     - 9.7
   * - max slew violations
     - 3
     - 0
   * - router violations after
     -
     - 0

Finish ended at 17:29, so the ECO database was finished 44 minutes after the
patched synthesis (ECO 18.8, post-route stage 20.0, finish 4.9; route-11:
35), and the views were written by 17:46. The sign-off of release 1.2.1,
finished at 18:09, read::

    SIGNOFF PASS rast_tone: 30 passed; not applicable: antenna, levels, faults, record
    liberty      PASS  liberty_compare: 4398 rows compared, no arc optimistic PASS
    coupling     PASS  PASS clk to ring_clk coupling 0.8216 fF, limit 1.6589 fF; clk pin 17.2553 fF in
                 build/tone/results/asap7/rast/base/views/rast_slow.lib, limit 17.3883 fF (17.2161 in
                 handoff/rast_slow.lib +1%); ...
    make signoff: pass; signoff passed and every own check passed

Every own check passed: xcheck, vt_share, fanout, floorplan, scan_shift (9,136
flip-flops in 8 chains), pins, clones, hold_cells (2,591), liberty and
coupling. The limit of ``coupling`` is release 1.1's figure, measured in the
same run on the rebuilt start. The release bars on the ECO'd database
(``signoff run signoff/rast_tone.toml --release``, 18:09 to 18:39) read::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rast_tone: 31 passed; not applicable: antenna, levels, faults

Against route-11
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11 (release 1.2)
     - route-12 (release 1.2.1)
     - Target
   * - ``clk`` to ``ring_clk`` tree coupling
     - 3.959 fF
     - 0.822 fF
     - at most release 1.1's, 1.659 fF
   * - ``clk`` pin, slow and fast models
     - 19.213, 19.673 fF
     - 17.255, 17.715 fF
     - at most 17.388, 17.853 fF
   * - minimum clock tree path, rise, slow model
     - 273.8 ps
     - 267.9 ps
     - (release 1.1: 267.0 ps)
   * - Setup, every mode and corner
     - +30.2 ps
     - +27.4 ps
     - at least 0
   * - Hold at FF, every mode
     - +11.0 ps
     - +9.7 ps
     - at least +6 ps
   * - Hold cells
     - 2,593
     - 2,591
     - at most 3,000
   * - Standard-cell area
     - 9,326.0 um²
     - 9,325.8 um²
     - at most 9,400 um²
   * - Power on the workload (estimate)
     - 75.96 mW
     - 75.96 mW
     - below 77.0 mW
   * - Static drop, worse rail (estimate)
     - 1.35%
     - 1.35%
     - at most 3%
   * - Cells added, moved, removed
     - 178, 0, 0
     - 176, 0, 0
     - moved and removed 0
   * - Nets routed again
     - 402
     - 427
     - at most 641
   * - Clock port skew, ``clk``, SS
     - 25.0 ps
     - 24.2 ps
     - at most 47 ps
   * - Wire length
     - 314.4 mm
     - 314.6 mm
     -
   * - Mutants, default draw, both benches
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - Bench, twelve runs, release 1.1's and release 1.2.1's
     - not recorded
     - 6.2 s and 11.0 s
     - at most 40 s

The worst setup path at SS is a lane multiplier path
(``g_lane[9].u_lane/stage2_a[8]`` to ``stage3_ax[18]``), away from the ECO;
the worst hold path at FF is a new scan link, ``tone_copy[1]`` to
``tbuf_wr_data[22]`` SI. The new functional paths (``tone_paths.rpt``) keep
+468.5 ps of setup at the word registers and +33.1 ps of hold.

Coupling between the clock trees
--------------------------------

``scripts/clock_coupling.py`` on each run's final SPEF (route-12's database
equals eco-9's, so ``eco-9.rst`` gives the pairs and the pictures):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
     - route-12
   * - ``clk`` to ``ring_clk`` tree coupling (fF)
     - 1.659
     - 3.959
     - 0.822
   * - largest pair (fF)
     - ``clknet_4_3_0_clk_regs`` and ``clknet_leaf_12_ring_clk``, 0.843
     - ``clk`` and ``clknet_leaf_12_ring_clk``, 3.184
     - ``clk`` and ``clknet_leaf_12_ring_clk``, 0.266
   * - ``clk`` root net, total (fF)
     - 14.893
     - 16.889
     - 14.932

The own check ``coupling`` was seen failing on route-11's database::

    FAIL clk to ring_clk coupling 3.9586 fF, limit 1.6589 fF; clk pin 19.2128 fF in
      build/tone/results/asap7/rast/base/views/rast_slow.lib, limit 17.3883 fF (17.2161 in
      handoff/rast_slow.lib +1%); clk pin 19.6728 fF in ... rast_fast.lib, limit 17.8529 fF

The clock nets that each stage routed again are listed in ``eco-9.rst``: none
of them carried the tree's rule in release 1.1's routing, the ECO gave its
eight the rule, and release 1.1's post-route stage moved 12 ``clk`` nets by at
most 4.8 um without one.

Bench checks for the mutant survivors
-------------------------------------

Draws of other seeds (``signoff run ... --only mutants --seed N``) left six
survivors at seed 2 and three at seed 3, the same on release 1.1's bench and
release 1.2's. Each got a check written from the interface manual or the
specification, in ``tb/rast_tb.sv`` (``eco/tb.patch`` regenerated; the twelve
entries, the cases and the RTL unchanged):

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - New check (run)
     - Failing line with the mutant
   * - 2, 8
     - ``rast_reset_sync.sv:22``, the ring reset synchronizer's bypass stuck
       in test mode
     - test mode at the end of the ``ring_reset`` runs: traffic with both
       pins high, then a ring reset straight from its pin
     - ``ring packet 00060000 sampled at ring edge 3231 did not leave one ring
       cycle later``
   * - 2, 10
     - ``rast_fill.sv:98``, ``!feature_full`` stuck at 1
     - ``config``: two feature words past the 128th in each checkerboard set,
       dropped with ``fill_overflow``
     - ``case range table tile 0 beat 2 (group 1, lanes 0 to 7): expected
       data 0000000000000000 ... got data ffffffffffffffff``
   * - 2, 19
     - ``rast_fmt.sv:106``, ``!fmt_valid`` inverted in the read condition
     - every run: ``fmt_valid`` low for at most three cycles with
       ``fmt_ready`` high while a finished tile waits
     - ``fmt_valid low for 4 cycles with fmt_ready high while beat 0 of a
       completed tile waits`` (``starts``)
   * - 2, 24
     - ``rast_walker.sv:404``, ``row_high[0]`` of range table entry 106 stuck
       at 0
     - ``config``: two checkerboard tiles at radius 12, every bound bit of
       every entry at both values
     - ``case range table tile 0 beat 426 (group 213 ...) expected data
       ffffffffffffffff ... got data 0000000000000000``
   * - 2, 28
     - ``rast_walker.sv:414``, ``walk_col_copy[33]`` stuck at 0
     - the same tiles
     - ``case range table tile 0 beat 286 (group 143 ...)``
   * - 2, 104 (control)
     - ``rast_walker.sv:663``, ``issue`` stuck at 1 for ``current_first``
     - ``config``: a one-edge feature that waits while group 0 stays open
     - ``case range table tile 2 beat 0 (group 0 ...) expected data
       ffffffffffffffff ... got data 0000000000000000``
   * - 3, 0
     - ``rast_walker.sv:404``, ``column_high[2]`` of entry 119 inverted
     - the checkerboard tiles
     - ``case range table tile 0 beat 476 (group 238 ...)``
   * - 3, 94 (control)
     - ``rast_cfg_cdc.sv:78``, ``cfg_enable`` loses its reset
     - ``ring``: commit ``enable`` 0, core reset, a tile must run with no new
       commit
     - ``no tile began after a core reset with the shadow enable at 0``
   * - 3, 95 (control)
     - ``rast_ring.sv:172``, the condition of ``count_copy`` stuck at 1
     - ``core_reset``: a ``tile_count`` read during a long core reset returns
       the count from before it
     - ``tile_count read during a core reset returned 0, expected the count
       before the reset (5 to 6)``

Each line comes from the mutant's own repeat file (``mutants/runs/N.log.cmd``)
of a draw on the new bench; the same builds without the mutant pass. The
release 1.2 bench fails on each in the same way. Two statements of the
interface manual were corrected to what the design does and the specification
says: ``fmt_valid`` can stay low for three cycles after ``fmt_ready`` rises
again (two were stated), and a ``tile_count`` read during a core reset returns
the count from before it. The first figure the gap check uses, 16 cycles from
a finished tile to the first beat, is the bench's own, since no latency to the
first beat is stated.

Draws on the committed bench, caught of drawn (all modules, control logic):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Default (route-12)
     - ``--seed 2``
     - ``--seed 3``
   * - ``signoff/rast.toml``
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``signoff/rast_tone.toml``
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Before the change, seed 2 caught 25 of 30 (below the bar of 26) and 19 of
20, and seed 3 29 of 30 and 18 of 20, on both benches. A few mutants are
caught as hung (the run passes the draw's 14 s limit) rather than by a
failing run, and which ones depends on the machine's load: one of 50 in the
seed 2 draw on release 1.1's bench and two in the seed 3 draw on release
1.2.1's, none in route-12's default draws. The twelve bench runs took 6.2 s
on release 1.1's bench and 11.0 s on release 1.2.1's in route-12, against the
limit of 40 s (about 4 s and 8 s in earlier runs of the old bench).

The liberty check's last line
-----------------------------

``scripts/liberty_compare.tcl`` now ends with a PASS line when no arc is
optimistic. On route-11's ECO'd database it read PASS on the committed models
and FAIL on a copy of the slow model with the setup arc of ``fill_last``
moved 100 ps to the optimistic side::

    liberty_compare: slow setup fill_last rise on clk: model -242.750 ps is smaller than STA -142.757 ps by 99.993 ps FAIL
    liberty_compare: 1 arcs optimistic or not compared FAIL
    liberty_compare: 4398 rows compared, no arc optimistic PASS

Hand-off views
--------------

The LEF abstract of release 1.2.1 equals release 1.1's. Both timing models
equal eco-9's byte for byte and are committed in ``handoff/release-1.2.1/``
with the clone record written from route-12's final database; release 1.2's
stay in ``handoff/release-1.2/`` at commit f25b7b0.

Not checked
-----------

- Crosstalk between the two clocks is not analysed; the targets are on
  capacitance.
- The post-route stage after the ECO is release 1.1's script, which takes
  every rule off before it routes, so the 12 clock nets that it moves are
  routed without one.
- signoff's RTL comparison rests 208 of 28,400 compare points on random
  cycles, and equivalence holds ``scan_en`` and ``test_mode`` at 0. Capture in
  test mode is not simulated.
- Which mutants show as hung rather than failing depends on the machine's
  load; a hang counts as caught.
