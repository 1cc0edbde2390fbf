route-7: hold-1's settings from a clean checkout, and the post-route stage
==========================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean checkout of commit
b4c1fb8 (RTL of the frozen commit 8f9b79b), to write the views that release
1.1 commits. Its placement equals route-6's and its global-route database
equals hold-1's, byte for byte. The post-route stage failed twice and was
rewritten while the run waited, so the run stands for that stage's last
version (commit d9a8e0d) from the routed database on, and its views for the
script of commit 5f09e14.

Routing
-------

Detailed routing took 44.5 minutes at 12 threads beside other runs, peaked at
23.9 GB, and ended with no violation. It took 10.2 ps of hold from the worst
path, more than the 8.7 ps of route-5 and route-6:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
   * - tree, after repair
     - +10.5 ps
     - +14.8 ps
   * - global route, after repair
     - +5.6 ps
     - +15.0 ps
   * - detailed route, extracted
     - +26.7 ps
     - +4.8 ps

Three endpoints lay under the post-route stage's 7 ps.

Post-route stage
----------------

The first pass placed the three new delay cells with a site of padding on the
``HB4xp67`` master, and the placement check then failed on the 2,097 placed
cells of that master, which abut their neighbours::

    [WARNING DPL-0011] Padding check failed (2097).
    [ERROR DPL-0033] detailed placement checks failed.

With the padding taken off before the check, the stage inserted the three
cells and routed again the 21 nets of them and of the 11 cells beside them.
No pin lost its access point this time (DRT-1231 in route-4), but the
router did not converge::

    [INFO FLW-0802] 3 cells added, 0 removed, 0 resized, 11 cells beside them, 21 nets to route again
    [INFO DRT-0199]   Number of violations = 1440.
        Completing 90% with 1380 violations.

Each pass over the die took about ten minutes at 24.8 GB, and the stage was
stopped in its second pass. A forced trial on route-6's routed database
(run eco-1: a 16 ps margin, 11 cells, 79 nets) had shown the same rise, 614
violations at a third of its first pass, before it was stopped to leave
memory to this run.

Run eco-2 repeated this stage on a copy of route-7's database with the router
held to two passes, after route-8 had routed, and wrote the violation report
(``eco_drc.rpt``). The counts repeated (1,440 after the first pass, 1,362
after the second), and every violation was a metal spacing on M1 (544) or M2
(816, and 2 on M3) between a supply rail and one of 491 clock nets: the roots
of the gated trees (``clknet_0_*``) and the clock-gate outputs. None lay at
the new cells, so the router judged the pin connections of clock nets that
the stage had not touched, all over the die, and found them too close to the
rails, where the full routing had ended with none::

    violation type: Metal Spacing
            srcs: net:VSS net:clknet_0_u_walker\/g_entry\[96\].gated_clk
            bbox = (7.5780, 17.2890) - (7.6140, 17.3070) on Layer M1

These nets carry the tree's non-default rule of double width and spacing.
Run eco-3 repeated eco-2 with that rule taken off all 528 clock nets that
carry it, just before the routing, and the router held to one pass. The
pass ended with 76 violations instead of 1,440, all of them on M2 to M4 around
the rerouted nets (26 shorts, 18 end-of-line keep-outs, 22 to recheck and 10
others), the kind that further passes clear::

    [INFO FLW-0899] non-default rules taken off 528 nets
    [ERROR FLW-0806] detailed routing of the ECO ends with 76 violations (eco_drc.rpt)

So the post-route stage can route new cells once it takes the clock nets'
rule off for its routing. That change, with the 7 ps margin that the release
target needs, was found after route-8 had started and is not in the first
issue of release 1.1; runs eco-4 and route-9 (``route-9.rst``) put it into
the flow at an 8 ps margin.

The third pass of the stage moved one driver of each failing path to a slower
flavour of the same layout instead, which needs no routing, and kept a move
only if the path's hold rose and setup stayed met. Three launch registers
went from LVT to RVT, and the stage's own timing then read no path under
7 ps. Extracted again, the database read -6.3 ps: the moved register's clock
pin showed no wire delay (2.8 ps before) and its output net a lighter load
(clock to output 36.0 ps for 40.6 in LVT), so the nets of a moved cell lost
their wires to the extractor::

    [INFO FLW-0783] eco, after                   fast  setup WNS   219.3 TNS       0.0  hold WNS    -6.3

The stage now repairs only a hold check that fails, which left route-7 at
+4.8 ps with no cell changed after routing. The release target of +6 ps is
open in ``signoff/pending``.

Sign-off
--------

signoff ran whole on that layout in the run's checkout, which still held
release 1.0's views and no pending list, so ``rebuilt`` (the committed
models), ``goals`` (hold against +6 ps) and ``record`` (figures against
route-6's) failed, as expected there. The other 27 checks passed, and every
own check passed::

    hold_cells   PASS  check_hold_cells: 2574 hold cells (260.8 um2), limit 3000 PASS
    vt_share     PASS  check_vt: SLVT 225 of 63769 standard cells, 0.4% (limit 28%) PASS

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-6
     - route-7
   * - Setup WNS
     - +19.2 ps
     - +26.7 ps
   * - Hold WNS
     - +11.3 ps
     - +4.8 ps
   * - Hold cells
     - 10,282 (749.6 um²)
     - 2,574 (260.8 um²)
   * - Cells, cell area
     - 71,477, 9,784.6 um²
     - 63,769, 9,295.9 um²
   * - Power on the workload (estimate)
     - 77.04 mW
     - 75.94 mW
   * - clock tree, registers, logic, SRAMs
     - 7.46, 10.63, 13.00, 45.95 mW
     - 7.45, 10.73, 11.81, 45.95 mW
   * - Static drop, worst rail
     - 1.40%
     - 1.35%
   * - Port skew, ``clk``, SS
     - 24.4 ps
     - 23.9 ps
   * - Wire length
     - 320.0 mm
     - 313.3 mm

Its views, written by the new ``flow/views.tcl``, are the committed models of
release 1.1, which route-8 rebuilds from a clean checkout.
