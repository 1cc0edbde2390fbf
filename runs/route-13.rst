route-13: releases 1.1 and 1.2.1 rebuilt, release 1.2.2 by a second ECO
=======================================================================

The run built every level from an empty work folder on a 15-core, 47 GB
machine, at 12 threads, in the steps of ``make signoff``:

1. ``make NUM_CORES=12`` of release 1.1's timing models, from 01:29 to 02:48
   (no file that release 1.1's stages read changed after b23b992),
2. release 1.1's sign-off (``flow/signoff.sh`` with ``SIGNOFF_ARGS=--record``
   at 4 threads), from 02:48 to 03:13, beside
3. ``make NUM_CORES=12`` of release 1.2.2's timing models: the patched
   synthesis, release 1.2.1's ECO, post-route stage and finish, then the new
   count ECO (``flow/count_eco.tcl``), the post-route stage and finish again,
   and the views,
4. ``make signoff-tone NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``.

The first pass of step 3 (flow files of commit f8feaf6) ended at 04:00 with a
database that sign-off could not read, below. The second pass, with the flow
files of commit 0fd784e, redid the count ECO and what follows it from 04:02
to 04:41, and step 4 ran from 04:41 to 04:58. No file that the run read
changed after 0fd784e.

Release 1.1, the start
----------------------

Synthesis ended at 01:32, placement at 01:37, the tree at 01:39, detailed
routing at 02:21, the post-route stage at 02:35, finish at 02:37 and the views
at 02:48. Two bench runs and two patched syntheses ran beside it. Release 1.1's sign-off
read::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: pass; signoff passed and every own check passed

with ``rebuilt`` holding the committed LEF and both timing models equal to
the rebuilt ones, and every figure equal to route-10's: setup +26.7 ps, hold
+9.4 ps, 9,296.2 um² of cells, 75.94 mW, 2,577 hold cells.
``runs/signoff.csv`` was written again by ``--record`` with its rows for
``rast`` unchanged.

Release 1.2.1, rebuilt
----------------------

``flow/tone_eco.tcl`` now takes its procedures from ``flow/eco_lib.tcl``. Its
ECO ran from 02:48 to 03:04 and reported what eco-9 and route-12 did: 160
cells added, none moved or removed, 332 nets routed again, the tree's rule on
the eight clock nets that the new flip-flops join, no router violation. The
post-route stage (03:04 to 03:18) added 16 cells and moved hold at the fast
corner from -29.6 to +9.7 ps, as in route-12. This database is the start of
the count ECO and is not signed off on its own.

Release 1.2.2, the count ECO
----------------------------

``flow/count_eco.tcl`` (specification, section Release 1.2.2 as a second ECO)
reported::

    cells added                        22
      SDFHx1_ASAP7_75t_L               2
      INVx2_ASAP7_75t_L                1
      AO21x1_ASAP7_75t_L               16
      NOR2x1_ASAP7_75t_L               1
      INVx1_ASAP7_75t_L                1
      OA21x2_ASAP7_75t_L               1
    start cells moved or resized       0
    start cells removed                0
    nets rerouted                      66 of 64363 (0.10%)
    router violations after            0
    spacing rule: tree rule on clknet_leaf_129_clk_regs
    spacing rule: tree rule on clknet_leaf_8_ring_clk
    scan: u_cfg_cdc/rst_delayed$_DFF_P_ ahead of u_cfg_cdc/tile_count\[8\]$_SDFFE_PP0P_
    scan: u_ring/count_hold$_SDFFCE_PN0P_ ahead of u_ring/count_copy\[7\]$_SDFFE_PP0P_
    rewired: u_cfg_cdc/_724_ A        (and 14 more AND2 gates of the Gray code)
    rewired: u_cfg_cdc/gray_next_15 copy of u_cfg_cdc/_741_
    rewired: u_ring/_1423_ A

Fifteen of the Gray register's gates drove only their register, so their
reset input moved to ``rst_delayed``. Bit 15's gate also feeds the counter's
next state and was copied. In the ring, the inverter that turned the
synchronized ``core_in_reset`` into the copy's enable now takes
``count_hold``. The router took six passes (107, 29, 28, 1, 1 and 0
violations). With placement estimates, the new paths kept +244.1 ps of setup
(``count_hold`` from ``test_mode``), +634.5 ps on the Gray registers, +34.8
ps of hold on the Gray registers and +16.3 ps on the new scan link.

The post-route stage then added one hold buffer and routed 6 nets again::

                                           before      after
    slow, worst setup slack                  27.4       27.4
    slow, worst hold slack                   16.5       20.7
    fast, worst setup slack                 219.7      219.7
    fast, worst hold slack                    6.8        9.7

The ECO took 12.7 minutes, the post-route stage 13.7 and finish 3.1, beside
the sign-off of the first pass at 4 threads.

The first pass and its fix
--------------------------

In the first pass the copy of bit 15's gate and its output net were both
named ``u_cfg_cdc/gray_next_15``. The finish and the views read the SPEF with
684 warnings such as::

    [WARNING STA-1652] build/count/results/asap7/rast/base/6_final.spef line 2341492, pin u_cfg_cdc/gray_next_15:12 not found.

and a sign-off run of a copy of that database (4 threads, not recorded) read::

    FAIL  parasitics   0 of 3 items passed, 345 s
            fail SS: 1 of 64342 loaded nets have no or partial parasitics (unrouted or open?): u_cfg_cdc/gray_next_15
    error run: yosys exited with 1: .../layout/final.v:233377: ERROR: Cannot add cell `\u_cfg_cdc/gray_next_15' because a signal with the same name was already created ...
    SIGNOFF FAIL rast_tone (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, goals, record

Every check that could read the netlist passed, timing, DRC, the bench and
the mutants among them. The net is now ``gray_copy_15``, and the script fails
when a new cell and a net, or a new net and a cell, share a name. The second
pass read the SPEF without a warning.

Sign-off of release 1.2.2
-------------------------

::

    SIGNOFF PASS rast_tone: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       4 of 4 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  crossings    8 of 8 items passed, 97 s
    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 642 s
    liberty      PASS  liberty_compare: 4398 rows compared, no arc optimistic PASS
    coupling     PASS  PASS clk to ring_clk coupling 0.7922 fF, limit 1.6589 fF; clk pin 17.2935 fF in
                 build/count/results/asap7/rast/base/views/rast_slow.lib, limit 17.3883 fF (17.2161 in
                 handoff/rast_slow.lib +1%); ...
    make signoff: pass; signoff passed and every own check passed

Every own check passed: xcheck, vt_share, fanout, floorplan, scan_shift (9,138
flip-flops in 8 chains), pins, clones, hold_cells (2,592), liberty and
coupling. ``frozen`` compares the final database with release 1.1's, so its
figures count both ECOs: 199 cells added, none moved, removed or resized, 507
of 64,187 nets routed again (limit 641). The release bars on the ECO'd
database (``signoff run signoff/rast_tone.toml -D flow=build/count
--release``, 04:59 to 05:12) read::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rast_tone: 31 passed; not applicable: antenna, levels, faults

Against route-12
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (release 1.2.1)
     - route-13 (release 1.2.2)
     - Target
   * - Setup, every mode and corner
     - +27.4 ps
     - +27.4 ps
     - at least 0
   * - Hold at FF, every mode
     - +9.7 ps
     - +9.7 ps
     - at least +6 ps
   * - Hold cells
     - 2,591
     - 2,592
     - at most 3,000
   * - Standard-cell area
     - 9,325.8 um²
     - 9,328.3 um²
     - at most 9,400 um²
   * - Power on the workload (estimate)
     - 75.96 mW
     - 75.96 mW
     - below 77.0 mW
   * - Static drop, worse rail (estimate)
     - 1.35%
     - 1.35%
     - at most 3%
   * - Cells added against release 1.1, moved, removed
     - 176, 0, 0
     - 199, 0, 0
     - moved and removed 0
   * - Nets routed again against release 1.1
     - 427
     - 507
     - at most 641
   * - ``clk`` to ``ring_clk`` tree coupling
     - 0.822 fF
     - 0.792 fF
     - at most release 1.1's, 1.659 fF
   * - ``clk`` pin, slow and fast models
     - 17.255, 17.715 fF
     - 17.294, 17.754 fF
     - at most 17.388, 17.853 fF
   * - Clock port skew, ``clk``, SS
     - 24.2 ps
     - 24.2 ps
     - at most 47 ps
   * - Wire length
     - 314.6 mm
     - 314.7 mm
     -
   * - Cells, synthesized and placed
     - 59,586 and 63,948
     - 59,643 and 63,971
     -
   * - Mutants, default draw, release 1.2.2's bench
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 26 of 30, 14 of 20

``runs/count-eco.png`` marks the 22 cells of the count ECO (red) among the
placed cells: they sit in the south-west, beside the configuration crossing
and the ring node.

.. image:: count-eco.png

Bench
-----

The bench of the patched copy (``eco/tb.patch``) checks reads of
``tile_count`` during a core reset against the count at the reset, every
``tile_done`` up to edge ``A + 1``, and accepts an older count only within the
five-ring-cycle lateness of the interface manual (localparam
``COUNT_LATENESS``), where it had accepted any count of the 12 ring cycles
before the reset. Its ``core_reset`` run now also powers up with the ring
reset released first and reads the count while the core is held, sweeps 36
core resets from 4 cycles before to 31 cycles after a ``tile_done`` with
reads during and after each, and puts a ring reset inside a core reset. Both
``core_reset`` entries (seeds 1 and 2) run it. A run of its own was not
possible, since the design file allows at most 12 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - release 1.2.1's RTL (``eco/rtl.patch`` of 08e49af)
     - release 1.2.2's RTL
   * - ``design``
     - 14 of 14
     - 14 of 14
   * - ``bench``, 12 entries
     - 14 of 16 items, both ``core_reset`` entries failing
     - 16 of 16
   * - mutants (default draw)
     - not run
     - 30 of 30, control 20 of 20

The failures on release 1.2.1's RTL::

    BENCH FAIL core_reset at 28682.370 ns, cycle 30481: tile_count read sampled 5 ring cycles into a core reset returned 0, expected 1
    BENCH FAIL core_reset at 28772.370 ns, cycle 30576: tile_count read sent 11 ring cycles into a core reset 0 cycles after tile_done returned 0, expected 1
    BENCH FAIL core_reset at 18342.370 ns, cycle 19492: tile_count read sampled 4 ring cycles into a core reset returned 2, expected 3   (seed 2)

The seed 2 failure comes from the run's random resets in mid-traffic, one of
which fell just after a ``tile_done``; the old window had accepted that read.
With the failure limit lifted in a local build, release 1.2.1's RTL failed
the resets from 3 cycles before to 10 cycles after the ``tile_done`` and
passed the others.

The first version of the mend set the ring's hold flag on every ring reset,
so a read sampled at edge ``B + 2`` of a ring reset alone returned 0 where
release 1.1 returned the count. This was found by reading the interface
manual against the RTL and shown in a simulation of the ring node alone. The
flag now takes the synchronized ``core_in_reset`` during a ring reset. The
bench does not read the count at that edge, so it passed both versions.

Not checked
-----------

The bench reads outside a core reset against the 12-ring-cycle window, and
the count is simulated at 16 lanes only. The count ECO was run on one
database; its structural searches stop the run where release 1.1's netlist
differs. ``scan_shift`` shifts through every chain but capture in test mode is
not simulated.
