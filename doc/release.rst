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
   * - 1.2
     - f25b7b0
     - route-11, a clean checkout of 2b65781
     - SIGNOFF PASS, every own check passing; ``--release`` SIGNOFF PASS
     - the ``tone`` bit, as a functional ECO on release 1.1's routed
       database: 160 cells by name and 18 of hold repair, none moved or removed, 402 nets
       routed again; hold +11.0 ps, 2,593 hold cells, 9,326.0 um², 75.96 mW
   * - 1.2.1 (superseded)
     - 617e361
     - route-12, a clean checkout of 1d3a0e9
     - SIGNOFF PASS, every own check passing; ``--release`` SIGNOFF PASS
     - release 1.2's function; the ECO routes with the clock tree's spacing
       rules, so the coupling between the two clock trees falls from 3.96 to
       0.82 fF (release 1.1: 1.66) and the ``clk`` pin of the models from
       19.21 to 17.26 fF (release 1.1: 17.22); bench checks that catch every
       survivor of the mutant draws of seeds 2 and 3
   * - 1.2.2
     - 5d02001
     - route-13, the flow files of 0fd784e
     - SIGNOFF PASS, every own check passing; ``--release`` SIGNOFF PASS
     - release 1.2.1's function with the crossing of ``tile_count`` mended, so
       a read during a core reset returns every ``tile_done`` before it; a
       second functional ECO on release 1.2.1's routed database: 22 cells by
       name and 1 of hold repair, none moved or removed, 72 nets routed
       again; hold +9.7 ps, 2,592 hold cells, 9,328.3 um², 75.96 mW

Release 1.2.2: design and sign-off
----------------------------------

Release 1.2.2 keeps release 1.2.1's function, pins and outline and mends the
crossing of the tile count (specification, section Status and tile count;
interface manual, section Ring registers). In releases 1.1 to 1.2.1 a read of
``tile_count`` during a core reset could return the count without a tile that
completed up to about two ring cycles before the reset (section Release 1.1:
open items). The Gray register now holds the count through the core reset and
clears after it, and the ring's copy takes every pair of agreeing samples,
holding 0 only after a ring reset that ends during a core reset. The change is
in ``eco/rtl.patch`` and is laid out by ``flow/count_eco.tcl`` as a second
functional ECO on release 1.2.1's routed database (specification, section
Release 1.2.2 as a second ECO). The testbench of the patched copy checks every
read during a core reset against the count at the reset, with resets from 4
cycles before to 31 cycles after a ``tile_done``, and failed on release
1.2.1's RTL (``runs/route-13.rst``, Bench). After route-13 the bench was
narrowed further, without a change to the design: every read is held to the
count at most five ring cycles before it, and ``ring_reset`` reads the count
at the first edge after each ring reset (``runs/count-check.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - release 1.1's (commit 8f9b79b) with ``eco/rtl.patch``
   * - flow, constraints and hand-off files
     - commit 0fd784e
   * - sign-off run
     - route-13: the steps of ``make signoff`` at 12 threads with
       ``SIGNOFF_ARGS=--record``, from an empty work folder, with the flow
       files of 0fd784e (``runs/route-13.rst``)
   * - verdict
     - SIGNOFF PASS for ``signoff/rast_tone.toml``: 30 checks passed,
       ``frozen`` among them, and antenna, levels, faults and record not
       applicable; every own check passed (xcheck, vt_share, fanout,
       floorplan, scan_shift, pins, clones, hold_cells, liberty, coupling).
       Release 1.1 on the rebuilt start: SIGNOFF PASS, 29 passed, every own
       check passing, its views equal to the committed ones
   * - bench after the release
     - count-check: the narrowed bench of commit d92d82b on the release's RTL and on route-13's
       netlists, bench 16 of 16, coverage 99.56% of lines, mutants 30 of 30
       and 20 of 20 in the default draw and those of seeds 2 and 3, gatesim
       24 of 24 (``runs/count-check.rst``)
   * - release bars
     - ``signoff run signoff/rast_tone.toml --release`` on route-13's ECO'd
       database: SIGNOFF PASS, 31 checks passed, nothing open; ``record``
       holds the run's figures equal to ``runs/signoff.csv`` (17 of 17)
   * - release commit
     - 5d02001; this note names it from the next commit. After 0fd784e only
       the documents, ``runs/`` (with
       ``runs/signoff.csv``, which the run's ``--record`` wrote) and the views
       and clone record in ``handoff/release-1.2.2/`` changed, and no file
       that the flow or signoff reads

Figures of release 1.2.2 in route-13: setup slack +27.4 ps and hold slack
+9.7 ps over both modes and all corners at 941 ps, static drop 1.35% on the
worse rail, 75.96 mW on the workload (clock tree 7.45, registers 10.74, logic
11.82, SRAMs 45.95), 63,971 cells (9,328.3 um²), 2,592 of them hold cells.
Against release 1.1's database the two ECOs added 199 cells (160 and 22 by
name, 16 and 1 by the post-route stage), moved, removed and resized none, and
routed 507 of its 64,187 nets again. Drop and power are estimates, as is all
timing through the SRAMs' typical-only models. ``runs/signoff.csv`` holds the
figures under ``rast_tone``.

Release 1.2.2: hand-off files
-----------------------------

``handoff/rast.lef`` and ``handoff/rast_pin_order.csv`` are release 1.1's and
hold for release 1.2.2. ``handoff/release-1.2.2/`` holds ``rast_slow.lib`` and
``rast_fast.lib`` (written from route-13's ECO'd layout by ``make
count-views``) and ``clone_record.csv`` (from route-13's final database).
Release 1.2.1's files stay in ``handoff/release-1.2.1/`` at its commit
617e361.

Release 1.2.2: open items
-------------------------

The open items of release 1.2.1 stand, except the ``tile_count`` fault of
release 1.1, which this release mends. In addition:

- A read sampled in the few ring cycles after a core reset ends may return
  the count from before the reset, by the five-cycle lateness; the bench
  rejects an older count once a read has returned 0.
- The ECO's scripts find the Gray register's gates and the copy's enable by
  their structure in release 1.1's netlist and stop when it differs; they
  have run on this one database.
- The bench runs at 16 lanes only, since ``LANES`` is a package parameter.
- The simulated synchronizers always settle at the second edge, so a ring
  copy one ring cycle later than the design still passes the bench's
  five-cycle check (``runs/count-check.rst``).

Release 1.2.1: design and sign-off
----------------------------------

Release 1.2.1 keeps release 1.2's function, pins and outline and changes how
the ECO routes (specification, section Release 1.2 as a functional ECO): the
clock nets that it routes again get the clock tree's double width and spacing
rule, and the ``clk`` and ``ring_clk`` port nets, whose wires stay, its
spacing on M4 to M7. Release 1.2 had routed the ``ring_clk`` leaf of the
shadow bit on the M4 track next to the ``clk`` root for 29 um
(``runs/eco-9.rst``). The testbench gained checks that catch every survivor of
the mutant draws of seeds 2 and 3 on both releases' benches
(``runs/route-12.rst``), and the own check ``liberty`` now ends with a PASS or
FAIL line.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - release 1.1's (commit 8f9b79b) with ``eco/rtl.patch``, as release 1.2
   * - flow, constraints and hand-off files
     - commit 1d3a0e9
   * - sign-off run
     - route-12: ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
       SIGNOFF_ARGS=--record`` in a clean checkout of 1d3a0e9
       (``runs/route-12.rst``)
   * - verdict
     - SIGNOFF PASS for ``signoff/rast_tone.toml``: 30 checks passed, ``frozen``
       among them, and antenna, levels, faults and record not applicable;
       every own check passed (xcheck, vt_share, fanout, floorplan,
       scan_shift, pins, clones, hold_cells, liberty, coupling). Release 1.1
       on the rebuilt start: SIGNOFF PASS, 29 passed, its database equal to
       route-10's
   * - release bars
     - ``signoff run signoff/rast_tone.toml --release`` on route-12's ECO'd
       database: SIGNOFF PASS, 31 checks passed, nothing open; ``record``
       holds the run's figures equal to ``runs/signoff.csv`` (17 of 17)
   * - release commit
     - 617e361; this note came with d86bddf. After 1d3a0e9 only the documents,
       ``runs/`` (with ``runs/signoff.csv``, which the run's ``--record``
       wrote), ``scripts/wire_picture.py`` (the records' wire pictures), the
       views and clone record in ``handoff/release-1.2.1/``, and the latency
       record, written again from the new bench with the same latencies
       over more samples (``scripts/latency_record.py``, CI step
       ``latency``); no file that the flow or signoff reads changed

Figures of release 1.2.1 in route-12: setup slack +27.4 ps and hold slack
+9.7 ps over both modes and all corners at 941 ps, static drop 1.35% on the
worse rail, 75.96 mW on the workload (clock tree 7.45, registers 10.74, logic
11.82, SRAMs 45.95), 63,948 cells (9,325.8 um²), 2,591 of them hold
cells. The ECO added 176 cells (160 by the ECO stage, 16 by the post-route
stage), moved, removed and resized none of the start's, and routed 427 of its
64,187 nets again. Drop and power are estimates, as is all timing through the
SRAMs' typical-only models. ``runs/signoff.csv`` holds the figures under
``rast_tone``.

Against release 1.2 (route-11):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
     - Target
   * - ``clk`` to ``ring_clk`` tree coupling
     - 3.96 fF
     - 0.82 fF
     - at most release 1.1's 1.66 fF
   * - ``clk`` pin capacitance, slow and fast models
     - 19.21, 19.67 fF
     - 17.26, 17.72 fF
     - within 1% of release 1.1's 17.22, 17.68 fF
   * - Hold-repair cells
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
   * - Hold slack, every mode, fast corner
     - +11.0 ps
     - +9.7 ps
     - at least +6 ps
   * - Setup slack, every mode
     - +30.2 ps
     - +27.4 ps
     - at least 0
   * - Cells moved, removed
     - 0, 0
     - 0, 0
     - 0
   * - Nets routed again
     - 402 (0.63%)
     - 427 (0.67%)
     - at most 641
   * - Mutants caught, seeds 1, 2 and 3, both benches
     - 30, 25 and 29 of 30; 20, 19 and 18 of 20
     - all
     - 26 of 30 and 14 of 20 each

Release 1.2.1: hand-off files
-----------------------------

``handoff/rast.lef`` and ``handoff/rast_pin_order.csv`` are release 1.1's and
hold for release 1.2.1. At its commit 617e361, ``handoff/release-1.2.1/``
holds ``rast_slow.lib`` and ``rast_fast.lib`` (written from route-12's ECO'd
layout by ``make tone-views`` of that commit) and ``clone_record.csv`` (from
route-12's final database). Release 1.2's files stay in
``handoff/release-1.2/`` at its commit f25b7b0.

Release 1.2.1: open items
-------------------------

The open items of release 1.1 stand. In addition:

- The post-route stage is release 1.1's script, which takes every clock rule
  off before its routing, so the few clock nets that its router moves (12 in
  route-12, by at most 4.8 um) are routed without one. The coupling and pin
  figures are those of the final database, after that stage.
- The shadow bit's ``ring_clk`` leaf still runs beside the ``clk`` root for
  4.5 um, three M4 tracks from it, at 0.27 fF. Crosstalk between the two
  clocks is not analysed; the limits are on capacitance.
- The new scan links take 14 hold buffers, since each new flip-flop is
  stitched ahead of a register on another clock leaf.
- signoff's ``rebuilt`` check of release 1.2.1 compares the LEF abstract only;
  the timing models are held to STA by the own check ``liberty``.

Release 1.2: design and sign-off
--------------------------------

Release 1.2 adds the ``tone`` bit of ``control`` (interface manual, section
Tone) as a functional ECO on release 1.1's routed database, which make
rebuilds unchanged from release 1.1's committed RTL and scripts. The RTL and
testbench change is a patch in ``eco/``, and the layout change is the ECO
stage ``flow/tone_eco.tcl`` followed by release 1.1's post-route stage and
finish (specification, section Release 1.2 as a functional ECO).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - release 1.1's (commit 8f9b79b) with ``eco/rtl.patch``
   * - flow, constraints and hand-off files
     - commit 2b65781
   * - sign-off run
     - route-11: ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
       SIGNOFF_ARGS=--record`` in a clean checkout of 2b65781
       (``runs/route-11.rst``), which signs off release 1.1 on the rebuilt
       start and release 1.2 on the ECO's database
   * - verdict
     - SIGNOFF PASS for ``signoff/rast_tone.toml``: 30 checks passed, ``frozen``
       among them, and antenna, levels, faults and record not applicable;
       every own check passed (xcheck, vt_share, fanout, floorplan,
       scan_shift, pins, clones, hold_cells, liberty). Release 1.1 on the
       rebuilt start: SIGNOFF PASS, 29 passed, every figure equal to
       route-10's
   * - release bars
     - ``signoff run signoff/rast_tone.toml --release`` on route-11's ECO'd
       database: SIGNOFF PASS, 31 checks passed, nothing open; ``record``
       holds the run's figures equal to ``runs/signoff.csv`` (17 of 17)
   * - release commit
     - f25b7b0, which adds this note. After 2b65781 only the documents,
       ``runs/`` (with ``runs/signoff.csv``, which the run's ``--record``
       wrote) and the release 1.2 views and clone record in
       ``handoff/release-1.2/`` changed; no file that the flow or signoff
       reads changed

Figures of release 1.2 in route-11: setup slack +30.2 ps and hold slack
+11.0 ps over both modes and all corners at 941 ps, static drop 1.35% on the
worse rail, 75.96 mW on the workload (clock tree 7.46, registers 10.74, logic
11.82, SRAMs 45.95), 63,950 cells (9,326.0 um²), 2,593 of them hold cells.
The ECO added 178 cells (160 by the ECO stage, 18 by the post-route stage),
moved, removed and resized none of the start's, and routed 402 of its 64,187
nets again. Drop and power are estimates, as is all timing through the SRAMs'
typical-only models. ``runs/signoff.csv`` holds the figures under
``rast_tone``.

Against release 1.1 (route-10):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.2 target
   * - Hold-repair cells
     - 2,577
     - 2,593
     - at most 3,000
   * - Standard-cell area
     - 9,296.2 um²
     - 9,326.0 um²
     - at most 9,400 um²
   * - Power on the workload (estimate)
     - 75.94 mW
     - 75.96 mW
     - below 77.0 mW
   * - Hold slack, every mode, fast corner
     - +9.4 ps
     - +11.0 ps
     - at least +6 ps
   * - Setup slack, every mode
     - +26.7 ps
     - +30.2 ps
     - at least 0
   * - Cells moved, removed
     -
     - 0, 0
     - 0
   * - Nets routed again
     -
     - 402 (0.63%)
     - at most 1% of 64,187

Release 1.2: hand-off files
---------------------------

``handoff/rast.lef`` and ``handoff/rast_pin_order.csv`` are release 1.1's and
hold for release 1.2: the ECO keeps every pin and the outline, and signoff
holds the rebuilt abstract equal to the committed one. New for release 1.2 in
``handoff/release-1.2/`` (at commit f25b7b0; release 1.2.1's files replace
them): ``rast_slow.lib`` and ``rast_fast.lib`` (written
from route-11's ECO'd layout by ``make tone-views``) and
``clone_record.csv`` (the seven replicated registers, the tone copies among
them, measured on route-11's final database). ``handoff/latency_record.csv``
holds for both releases, since the tone adds no stage.

Release 1.2: open items
-----------------------

The open items of release 1.1 stand. In addition:

- The new scan links take 16 hold buffers, since each new flip-flop is
  stitched ahead of a register on another clock leaf.
- signoff's ``rebuilt`` check of release 1.2 compares the LEF abstract only;
  the timing models are held to STA by the own check ``liberty``.
- No mutant of the default draw falls in the tone logic; the tone runs were
  seen failing on seven broken copies of the patched RTL instead
  (``runs/tone-eco.rst``).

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

- A read of ``tile_count`` during a core reset can return the count without
  the last tile. The ring's copy of the count freezes once it sees the
  synchronized core reset, while a count that changed up to about two ring
  cycles before the reset is still in its synchronizer and filter, and the
  core clears its Gray register one cycle into the reset. Reads during the
  whole reset then return the older count. Release 1.2.2's bench, run on
  release 1.2.1's RTL, which has the same crossing, saw it with the reset
  asserted from 3 core cycles before to 10 after a ``tile_done``. The window
  moves with the phase of the two clocks. The interface manual (section Ring
  registers) asks for the count at the reset.
  Release 1.1's ``core_reset`` run accepts any count of the 12 ring cycles
  before a read, so it does not check this. Release 1.2.2 mends it.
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
