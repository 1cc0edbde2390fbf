eco-9: the ECO routed with the clock tree's spacing rules
=========================================================

Release 1.2's ECO routed the nets that it changed with no non-default rule on
any net. The ``ring_clk`` leaf that the shadow bit joined,
``clknet_leaf_12_ring_clk``, was routed again whole, and its long east run
moved from M4 at y = 41.9 um onto the M4 track next to the ``clk`` root net's
trunk (y = 35.2 um), for 29.1 um at the minimum gap of 0.024 um. The run
eco-9 repeated the ECO with the spacing rules of ``flow/tone_eco.tcl`` at
commit 1d3a0e9, from route-11's start (release 1.1's ``6_final.odb``, equal to
route-10's) and route-11's synthesis of the patched RTL, in a work folder of
its own at 12 threads. It then ran release 1.1's post-route stage, finish and
the views, as make does.

Cause
-----

The clock tree builder gives its rule (double width and spacing, name
``CTS_NDR_*``) only to the root and the first-level nets of each tree: 528 of
the 1,546 clock nets, no leaf among them. Release 1.1's post-route stage takes
the rule off all 528 before its own routing and writes them without it, so the
ECO's start carries no rule at all, and the clearing step of the ECO did
nothing. The ``clk`` root's wires were therefore open to a neighbour on the
next track, and the router put the rerouted leaf there. The measurements below
come from ``scripts/clock_nets.tcl``, ``scripts/clock_coupling.py`` and
``scripts/clock_wire_diff.tcl``, on each run's final SPEF and databases.

Fix
---

The ECO now gives each clock net that it routes again the tree's rule
(``CTS_NDR_0``; all 260 rules of the start are equal), and the ``clk`` and
``ring_clk`` port nets, whose wires it keeps, a rule of its own
(``tone_clock_root``) with the tree's width and spacing on M4 to M7 and the
layers' defaults on M1 to M3. Restoring the full rule on kept wires had failed
in runs eco-2 and eco-3 (``route-7.rst``): the router then judged the kept pin
connections on M1 and M2 beside the supply rails against it and reported 1,440
spacing violations that further passes did not clear. The stage's log::

    [INFO FLW-0925] tone ECO: spacing rules on clknet_leaf_12_ring_clk tree,
      clknet_3_2_0_u_cfg_cdc\/config_clk tree, clknet_leaf_77_clk_regs tree,
      clknet_leaf_72_clk_regs tree, clknet_leaf_70_clk_regs tree,
      clknet_leaf_67_clk_regs tree, clknet_leaf_68_clk_regs tree,
      clknet_leaf_66_clk_regs tree, clk root, ring_clk root
    [INFO DRT-0199]   Number of violations = 827.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Route-11's ECO took six passes to no violation. The same 160 cells were
added and 332 nets routed again. The post-route stage then added 2 buffers
and 14 hold buffers (route-11: 16) and routed 67 nets in four passes::

    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO FLW-0802] 16 cells added, 0 removed, 0 resized, 67 nets to route again
    [INFO DRT-0199]   Number of violations = 179.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Coupling between the clock trees
--------------------------------

Totals between every net of the ``clk`` tree (1,529 nets) and every net of
the ``ring_clk`` tree (17 nets), from each run's final SPEF. signoff's own SS
extraction gives the same figures for route-10 and route-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (release 1.1)
     - route-11 (release 1.2)
     - eco-9
   * - ``clk`` to ``ring_clk`` tree coupling (fF)
     - 1.659
     - 3.959
     - 0.822
   * - ``clk`` root net, total capacitance (fF)
     - 14.893
     - 16.889
     - 14.932
   * - ``clk`` pin in the slow and fast models (fF)
     - 17.216, 17.676
     - 19.213, 19.673
     - 17.255, 17.715
   * - ``ring_clk`` pin in the slow and fast models (fF)
     - 6.144, 6.374
     - 6.135, 6.365
     - 6.134, 6.364

The largest couplings between a net of one tree and a net of the other (fF):

.. list-table::
   :header-rows: 1

   * - Pair
     - route-10
     - route-11
     - eco-9
   * - ``clk`` and ``clknet_leaf_12_ring_clk``
     - 0
     - 3.184
     - 0.266
   * - ``clknet_4_3_0_clk_regs`` and ``clknet_leaf_12_ring_clk``
     - 0.843
     - 0
     - 0
   * - ``clknet_1_1__leaf_u_walker/g_entry[33].gated_clk`` and ``clknet_leaf_12_ring_clk``
     - 0.149
     - 0.201
     - 0
   * - ``clknet_leaf_123_clk_regs`` and ``clknet_leaf_3_ring_clk``
     - 0.138
     - 0.138
     - 0.138
   * - ``clknet_leaf_130_clk_regs`` and ``clknet_leaf_9_ring_clk``
     - 0.095
     - 0.095
     - 0.095
   * - ``clknet_leaf_129_clk_regs`` and ``clknet_leaf_6_ring_clk``
     - 0.072
     - 0.071
     - 0.071
   * - ``clknet_4_10__leaf_u_walker/compare_clk`` and ``clknet_leaf_6_ring_clk``
     - 0.068
     - 0.068
     - 0.068
   * - ``clknet_1_1__leaf_u_walker/g_entry[84].gated_clk`` and ``clknet_leaf_12_ring_clk``
     - 0
     - 0.036
     - 0.059
   * - ``clknet_0_u_walker/g_entry[40].gated_clk`` and ``clknet_1_1__leaf_ring_clk``
     - 0.054
     - 0.054
     - 0.054
   * - ``clknet_3_5_0_u_cfg_cdc/config_clk`` and ``clknet_leaf_2_ring_clk``
     - 0.021
     - 0.021
     - 0.021

In eco-9 the leaf still runs along the ``clk`` trunk, now three M4 tracks
from it (a gap of 0.120 um) for 4.5 um and two tracks (0.072 um) for 0.2 um,
where route-11 ran one track from it for 29.1 um. The ``clk`` pin of the new
models is 0.23% above release 1.1's at both corners, within the 1% target.

Clock nets routed again
-----------------------

``scripts/clock_wire_diff.tcl`` compares the wires of every clock net between
a stage's database before and after it. A clock net that a stage routes again
and that carried the tree's rule in release 1.1's routing would have to get it
back; none of the nets below carried it (``clock_nets.tcl`` on release 1.1's
``5_3_fillcell.odb``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock nets changed
     - Rule while routed
   * - release 1.1's post-route stage (route-10, ``5_3_fillcell`` to ``5_route``)
     - none of 1,546; the 528 rules are taken off, the wires stay
     - none
   * - the ECO (route-11)
     - 10: the eight that the new flip-flops join (seven leaves and the
       configuration net), ``clknet_4_7_0_u_tile_wr/word_clk`` and
       ``clknet_leaf_9_ring_clk``
     - none
   * - the post-route stage after it (route-11)
     - 14 ``clk`` nets, by at most 0.52 um; no ``ring_clk`` net
     - none
   * - the ECO (eco-9)
     - 12: the same eight with the tree's rule, and ``clknet_leaf_69_clk_regs``,
       ``clknet_4_13_0_u_tile_wr/word_clk``, ``clknet_4_7_0_u_tile_wr/word_clk``
       and ``clknet_leaf_9_ring_clk``, which the router moved without one
     - the tree's rule on eight, none on four
   * - the post-route stage after it (eco-9)
     - 12 ``clk`` nets: six of the leaves again, three ``word_clk`` trunk
       nets and three lane leaves, by at most 4.8 um; no ``ring_clk`` net
     - none, since release 1.1's stage takes every rule off

The post-route stage is release 1.1's script and stays as it is, so its few
routes of clock nets run without a rule. The coupling and pin figures above
are those of the final database, after that stage.

Timing
------

The post-route stage's report (``eco.rpt``, ps, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11, after
     - eco-9, after
   * - slow, worst setup slack
     - 30.2
     - 27.4
   * - slow, worst hold slack
     - 19.4
     - 21.1
   * - fast, worst setup slack
     - 217.2
     - 219.7
   * - fast, worst hold slack
     - 11.2
     - 9.7

Not checked
-----------

- Crossing noise between the two clocks is not analysed; the figures are
  capacitances.
- signoff was not run on eco-9's database; route-12 signed the same stage off
  from a clean checkout.

Pictures
--------

.. image:: leaf-route-11.png

.. image:: leaf-eco-9.png

The routed wires from x = 44 to 86 um and y = 24 to 48 um, drawn by
``scripts/wire_picture.py`` from the final DEF of route-11 (above) and eco-9
(below) at 20 pixels a micron: the ``clk`` root net in red,
``clknet_leaf_12_ring_clk`` in blue and every other signal wire in grey. In
route-11 the leaf's east run lies on the trunk's neighbouring track from x = 54
to 83 um. In eco-9 it runs below the trunk from x = 50 to 73 um, 0.12 to
0.31 um from it, and then east on M4 at y = 31.7 um.
