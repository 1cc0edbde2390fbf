route-5: SIGNOFF PASS at commit 0a170d5; the pin check fails on a stale record
==============================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 0a170d5, beside the project so that signoff's lock check
runs. RTL is the frozen commit 8f9b79b. Every stage ran from an empty work
folder: synthesis to GDS took 57 minutes at 12 threads, and signoff 8
minutes. The floorplan, grid and flow are those of route-4, with hold
repaired to 20 ps before routing.

Verdict
-------

signoff 1.6d read ``SIGNOFF PASS rast: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``rebuilt`` had nothing to compare,
since no view was committed at 0a170d5. Of the own checks, xcheck, vt_share,
fanout, floorplan, scan_shift and clones passed, and pins failed::

    pins         FAIL  check_pins: 739 pins, 572 faults FAIL
    check_pins: pass_in[0]: listed at 0.192,3.024 um, centred at 0.192,8.592 um in the LEF

The committed pin order (``handoff/rast_pin_order.csv``) was route-3's. The
SRAM grid adds M6 straps at 5.4 um over the macros' rows, ``flow/pins.tcl``
clears the tracks beside every M6 strap, and the widest stride that fits fell
from six tracks (0.384 um) to four (0.256 um), so every bus pin moved. The
order written by this run's floorplan passes the check on this run's LEF
(739 pins, 0 faults). The pin order, the views and the clone record of this
run are committed with this record, and route-6 runs the whole flow again
from a clean checkout of that commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - route-3 (sign-off)
     - route-5 (sign-off)
     - Limit
   * - static drop, VDD
     - 4.95%, inside ``u_feat0``
     - 1.40%, clock buffers at (166, 25) um
     - 3%
   * - static drop, VSS
     - 5.22%, inside ``u_feat0``
     - 1.35%, at (171, 25) um
     - 3%
   * - drop estimate (``flow/pdn_drop.tcl``), VDD and VSS
     - 2.2% (SRAMs at Liberty power); 4.23% and 4.39% with the SRAMs at
       full rate
     - 1.14% and 1.15% on the placed database; 1.24% and 1.18% on the
       routed one, worst at signoff's two places
     -
   * - narrowest row strip beside a macro
     - 11.88 um
     - 14.28 um
     - 14 um
   * - setup slack, worst over modes and corners
     - +25.6 ps
     - +19.2 ps
     - 0
   * - hold slack, worst over modes and corners
     - +2.2 ps
     - +11.3 ps
     - 0
   * - cells, buffers and ties included
     - 65,235 (9,326 um²)
     - 71,477 (9,785 um²)
     -
   * - hold buffers
     - 2,634
     - 9,606
     -
   * - power on the workload, an estimate
     - 76.0 mW
     - 77.0 mW
     -
   * - wire length
     - 310.8 mm
     - 320.0 mm
     -
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - pass
     - clean

On the routed database the drop estimate reads 0.87 to 0.88 of signoff's
figure and finds the same worst places; on route-3 it read 0.85 of it once the
SRAMs' full-rate power was counted.

Stages
------

The flow's own timing (``rast_slack.txt``), 5% OCV, 30 ps setup and 8 ps hold
uncertainty::

    cts, after repair            slow  setup WNS     4.0 TNS       0.0  hold WNS    19.5
    cts, after repair            fast  setup WNS   202.0 TNS       0.0  hold WNS    -4.1
    global route                 slow  setup WNS     5.1 TNS       0.0  hold WNS    36.3
    global route                 fast  setup WNS   193.2 TNS       0.0  hold WNS    20.0
    eco, before                  slow  setup WNS    19.2 TNS       0.0  hold WNS    31.6
    eco, before                  fast  setup WNS   200.2 TNS       0.0  hold WNS    11.3

After the tree, hold repair stopped at -4.1 ps on one scan input
(``RSZ-0064``, ``u_walker/g_entry[48].column_low[0]``); the repair after global
routing took it to +20.0 ps. Global routing had no overflow. Detailed routing
took 38 minutes at 12 threads and 24 GB, the violations falling from 15,625
to 1,503, 799, 16, 5, 5 and 0. Routing took 8.7 ps of hold at the fast corner,
so the post-route stage, with extracted parasitics at both corners, found no
setup, hold, slew, capacitance or fanout violation and kept the routing as it
was (``eco.rpt``)::

    ECO on 5_3_fillcell.odb, hold repaired to 10 ps and setup to 0 ps, extracted parasitics at each corner (ps)
    cells added                        0
    router violations after            not routed again (no cell changed)

Hold buffers
------------

The 20 ps margin costs buffers. Of the 9,606 hold buffers, the last of each
chain drives 5,696 scan inputs, 984 register data inputs, 383 SRAM write data
pins and 1,744 other gate inputs. In route-2, at 10 ps, the scan inputs took
429, so most chain links, which join neighbours on one clock leaf with no
logic between, lie between the two margins before repair.
The margin stays: hold of the block at +11.3 ps leaves the 4 to 6 ps by which
hold inside a block can read worse in the chip's flat timing, and the shift
mode is checked at the top as the functional one is. Fewer, slower delay cells
in place of buffers are barred by the platform's don't-use list (``*xp*``), and
were not tried.

Layout
------

``route-5.png`` is the routed layout: the edge and feature banks in the west
column and the channel beside it, the tile buffers east of the lanes, the
passthrough pins on the west and east edges.
