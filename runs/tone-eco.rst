eco-5 to eco-8: the tone reversal as a functional ECO
=====================================================

Release 1.2 adds the ``tone`` bit to release 1.1's routed layout without a new
layout (``doc/specification.rst``, section Release 1.2 as a functional ECO).
These four runs took the ECO stage (``flow/tone_eco.tcl``) from its first
version to the one that the sign-off run route-11 used. Each started from
route-10's routed database (``6_final.odb``), ran the stage in a work folder
of its own at 12 threads, and then release 1.1's post-route hold stage
(``flow/eco.tcl``, unchanged) and finish. The patched RTL was synthesized once
for all four, in 3 minutes 22 seconds.

Bench
-----

The patched testbench carries six tone runs after the release 1.1 runs of its
twelve entries (``eco/design.json``). Each was seen failing on broken copies
of the patched RTL, built in a scratch folder that is not kept:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Runs that failed
   * - XOR removed, tone never committed, or release 1.1's RTL
     - every tone run, first at group 0 of the first tile at tone 1
   * - tile writer fed from the shadow bit, without a commit
     - ``tone_write`` (tile 0 inverted from beat 170 on), ``tone_commit``,
       ``tone_reset``
   * - core reset leaves the active tone
     - ``tone_reset``
   * - ring reset clears the shadow bit
     - ``tone_reset``
   * - tone applied at the formatter's read instead of the write
     - ``tone_commit`` (the held beats of the previous tile)
   * - copies loaded only when a word is written
     - every tone run, at beats 0 and 1
   * - bit 2 not read back
     - ``ring``, ``tone_write``, ``tone_reset``

On release 1.1's RTL the patched testbench gives logs equal byte for byte to
the release 1.1 testbench's in 11 of the 12 entries; the twelfth, ``ring``,
fails on the new read-back of bit 2. Coverage of the patched RTL is 99.56% of
lines and 98.62% of branches, and the default mutant draw caught 30 of 30 and
20 of 20, none of them in the tone logic.

eco-5: cells and nets of one name
---------------------------------

The first version added 152 cells: ten scan flip-flops under the names that
synthesis of the patched copy gives them (``u_ring/ring_tone$_DFFE_PP_``,
``u_cfg_cdc/cfg_tone$_SDFF_PP0_`` and ``u_tile_wr/tone_copy[0..7]$_DFF_P_``),
128 ``XNOR2x1`` at the word registers' D pins, and 14 gates of the ring
read-back, the shadow write enable and the active tone's next state. It
placed them with every start cell locked (largest move 11.0 um, from the
place given by the script to a free site) and routed 326 of the start's
64,187 nets again (0.51%)::

    [INFO DRT-0199]   Number of violations = 548.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The stage took 19 minutes 41 seconds, of which detailed routing took 14
minutes 34 seconds. signoff, run with ``--only equiv,frozen,crossings,structure``
on this database, could not read the netlist that OpenROAD wrote from it::

    ERROR: Cannot add cell `\u_cfg_cdc/tone_active_next' because a signal with
    the same name was already created

The script had given each gate the name of the net it drives, which Verilog
does not allow. Fix: gates that drive a net of their own name take the suffix
``_gate``.

eco-6: slew and scan enable left to the repair
----------------------------------------------

With the names fixed, placement and routing repeated eco-5's exactly. The
post-route stage then found the copies' outputs at 400 ps of slew against the
320 ps limit, since one ``SDFHx1`` drove 16 XNORs spread along the tile
buffer's write data pins, and one scan enable buffer at 25 sinks, because the
new flip-flops took the scan enable of the register they were stitched ahead
of::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0802] 22 cells added, 0 removed, 4 resized, 297 nets to route again

The four resized cells were copies of the tone (to ``SDFHx2``), not start
cells. signoff on the finished database passed every check but two: ``record``,
which had no row yet, and ``frozen``, whose ``except`` of the filler cells
matched nothing, since signoff does not count filler cells as changes. The
``except`` was taken out. Figures: setup +30.2 ps, hold +11.1 ps, 174 cells
added, none moved, removed or resized among the start's, 425 nets rerouted.

Fix: each copy drives its 16 XNORs through a ``BUFx4`` placed among them, and a
new flip-flop takes the scan enable net of the nearest register whose net has
fewer than 24 sinks.

eco-7: copies on the clock gates' trunk
---------------------------------------

The ECO stage added 160 cells and routed 333 nets again (0.52%), and the
post-route stage added 16 cells, 14 of them hold buffers, and resized none.
The hold repair worked on the new scan links::

    [INFO RSZ-0046] Found 29 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -72.047 | -277.609 | u_tile_wr/tbuf_wr_data[78]$_SDFF_PP1_/SI

The LEF abstract equalled release 1.1's, but the slow model's ``clk`` pin
showed the fault: its minimum clock tree path fell from 267.0 to 178.2 ps and
its capacitance rose from 17.22 to 19.22 fF. Copies 2 and 3 sat on
``delaynet_1_clk`` and ``delaynet_3_clk``, nets of the trunk that feed only
clock gates. The script took every register clock pin as a leaf's sink, and
the database marks a clock gate as sequential, so a trunk net that reaches a
gate passed for a leaf. eco-5 and eco-6 had the same fault.

Fix: a leaf is a net of the tree that reaches a flip-flop's clock pin
(``DFF*`` or ``SDF*``), and a clock gate is not one.

eco-8: the ECO stage of route-11
--------------------------------

Copies 2 and 3 now take ``clknet_leaf_72_clk_regs`` and
``clknet_leaf_70_clk_regs``, beside the other copies' leaves, and copy 4 moved
from ``clknet_leaf_37_clk`` to ``clknet_leaf_67_clk_regs``. The stage added 160
cells and routed 332 nets again (0.52%) in about 19 minutes, six routing
passes from 623 violations to none (15 minutes 17 seconds)::

    [INFO DRT-0199]   Number of violations = 623.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The post-route stage found one slew violation left (the active tone's output,
which reaches the inverter placed among the word registers, at 334 ps) and 16
hold endpoints on the new scan links, and was then stopped during its routing,
because route-11's full routing had started beside it and the two routers
together left 4 GB of the machine's 47 GB free::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    [INFO FLW-0802] 18 cells added, 0 removed, 0 resized, 75 nets to route again

route-11 (``route-11.rst``) ran this version of the stage from a clean
checkout.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO cells
     - Nets routed again
     - Post-route repair
     - Outcome
   * - eco-5
     - 152
     - 326
     - not run
     - netlist unreadable: gates named as their nets
   * - eco-6
     - 152
     - 326
     - 22 cells: 15 buffers, 7 hold buffers; 4 copies resized
     - signoff passed all but ``frozen`` (an unused ``except``) and ``record``
   * - eco-7
     - 160
     - 333
     - 16 cells: 2 buffers, 14 hold buffers
     - two copies on the clock gates' trunk, clock pin model 89 ps early
   * - eco-8
     - 160
     - 332
     - 18 cells: 2 buffers, 16 hold buffers; stopped in routing
     - the version that route-11 ran
