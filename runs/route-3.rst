route-3: first layout that passes sign-off but for IR drop
==========================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a clean
checkout. Synthesis, floorplan and placement ran at commit 0bb3969; the tree
stage and everything after it ran again at commit ea1d8db, after the fixes
that the sign-off run of route-2 called for (restitch, scan output buffers,
reset hold in the flow SDC, SRAM clock buffers). Those commits change nothing
that acts before the tree, so the placement stands for the committed flow.
RTL is the frozen commit 8f9b79b, and the bin store banks stand 2.16 um apart.

The flow's own timing, the last line with extracted parasitics::

    cts, after repair            slow  setup WNS     5.3 TNS       0.0  hold WNS    19.7
    cts, after repair            fast  setup WNS   217.5 TNS       0.0  hold WNS     8.6
    global route                 slow  setup WNS     5.6 TNS       0.0  hold WNS    21.9
    global route                 fast  setup WNS   216.5 TNS       0.0  hold WNS     6.9
    final, extracted             slow  setup WNS    25.6 TNS       0.0  hold WNS    18.4
    final, extracted             fast  setup WNS   230.4 TNS       0.0  hold WNS     2.1

Global routing had no overflow (16.6% of the tracks). Detailed routing went
from 15,869 violations to 1,338, 626, 6 and 0 in 87 minutes at 12 threads
(23.7 GB). The layout holds 65,235 cells (9,326 um²), 2,634 of them hold
buffers and 1,706 clock tree cells, beside the six macros (``route-3.png``).

Sign-off
--------

signoff 1.6d ran whole in 19 minutes: 26 checks passed and one failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +25.6 ps
   * - hold slack, worst over modes and corners
     - +2.2 ps
   * - power on the workload at 941 ps
     - 76.0 mW (the SRAMs at their stated full-rate power, an estimate)
   * - static drop, VDD and VSS
     - 4.95% and 5.22% (limit 3%), worst inside ``u_feat0``
   * - DRC, LVS, routing, equivalence, RTL comparison, gate simulation
     - pass
   * - wire length
     - 310.8 mm

The drop fails because the SRAMs draw their full-rate power (3 mW for a
feature bank, 4 mW for an edge bank, 7 mW for a tile buffer) through M5
straps of 0.12 um at a 5.4 um pitch, about three over each macro, into their
M4 supply stripes. The flow's drop estimate (``flow/pdn_drop.tcl``) counted
the SRAMs only at their Liberty power and read 2.2%, so it never showed the
problem. Both rails stand in ``signoff/pending``. The fix is a denser or wider
SRAM grid, checked first by an estimate that adds the macros' power, and it
needs a new floorplan run.

The own checks passed (four-state simulation, SLVT share 0.5%, largest
fanout 24, scan shift through all 9,126 scan flip-flops in eight chains)
except the floorplan check. Read with the row halos of the stage files for
the first time, it finds the west column and the tile-buffer channel 11.88
to 11.90 um wide against the specification's 14 um. signoff's placement check
finds every cell within 30 um of a tap, so the rows are tapped. The item
stands in ``signoff/pending``.

The lock check was not applicable in the clean checkout, which lies outside
the project's folder; ``signoff lock`` in the project passes. The figures of
this run are in ``runs/signoff.csv``. ``make views`` wrote the Liberty models
(one corner a run), the LEF abstract, the netlist, SPEF and GDS of this
layout.
