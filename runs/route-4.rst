route-4: SRAM grid, 14 um row strips, and the first post-route repair
=====================================================================

``make signoff NUM_CORES=12`` in a clean checkout of commit b615859, with the
post-route stage (``flow/eco.tcl``) of commit 7151087 copied in as it was
being written. RTL is the frozen commit 8f9b79b. The run tried the floorplan
and grid of the closure work on the whole block: the macros moved so that
every strip beside a macro holds 14 um of rows, the SRAM grid goes straight up
from the macros' M4 stripes to M8, and the core's M8 straps stand at half the
former pitch. The run's work folder was lost with its machine, so the figures
below are those read from its logs while it ran.

Floorplan and grid
------------------

The floorplan check (``scripts/check_floorplan.tcl``) passed all eight targets,
the narrowest strip holding 14.28 um of rows (route-3: 11.88 um). The drop
estimate (``flow/pdn_drop.tcl``), which now counts each SRAM at its full-rate
power, read 1.14% on VDD and 1.15% on VSS after placement and 1.21% and
1.16% after the tree. On route-3's layout the same estimate reads 4.23% and
4.39% against signoff's 4.95% and 5.22%, so it reads about 0.85 of signoff's
figure there, and the grid was chosen from it (see the specification,
Floorplan and clocking):

.. list-table::
   :header-rows: 1

   * - Grid, on route-3's tree database
     - VDD
     - VSS
   * - route-3's grid
     - 4.23%
     - 4.39%
   * - SRAM grid of M5, M6 and M7 straps only
     - 2.22%
     - 1.93%
   * - and M7 at 10.8 um in the core
     - 2.15%
     - 1.84%
   * - and M8 at 10.8 um in the core (chosen)
     - 2.01%
     - 1.55%
   * - both
     - 1.94%
     - 1.49%

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
   * - tree, after repair
     - +3.8 ps
     - +9.0 ps
   * - global route, after repair
     - +5.2 ps
     - +9.9 ps
   * - detailed route, extracted (post-route stage's reading)
     - +26.0 ps
     - +2.2 ps

Global routing took 4.7 minutes and had no overflow (M2 at 33.4% of its
tracks). Detailed routing took about 50 minutes at 12 threads and 24 GB, the
violations falling from 15,720 to 1,473, 761 and on to 0.

Post-route repair
-----------------

The post-route stage read the routed database with extracted parasitics at
both corners, found no setup, slew or capacitance violation, and repaired
hold to its 10 ps margin with 117 buffers, which changed 393 nets. Routing
those nets again stopped twice on a pin without an access point::

    [ERROR DRT-1231] ... g_lane[13] ... stage2_c[1] ... SI
    [ERROR DRT-1231] ... g_lane[14] ... coverage[9] ... D

Both pins lie next to a new hold buffer on nets that the repair did not
touch. The stage cleared each such net and ran the router again, as it is
written to, but each restart took over 20 minutes, and the run was stopped
after the second. The routed database without the repair then went through
fill, the final report, the views and sign-off.

Sign-off
--------

signoff ran whole on that layout. lock, placement, size, structure, design,
equiv, lvs, crossings, grid, parasitics, electrical, slack, corners, bench,
power, exceptions, constrained, clocks, sdc, coverage, rtl and routing
passed. The results of ir, drc, gatesim and macros were not read before the
machine stopped, and rebuilt was bound to fail, since the checkout held no
committed views yet. The run decided no sign-off figure.

What it changed
---------------

- Hold before routing: detailed routing took 7.7 ps of hold at the fast
  corner here and 4.8 ps in route-3. The flow now repairs hold to 20 ps
  before routing (``flow/cts.mk``), so that the post-route stage, at its own
  10 ps, should find nothing to insert. Each buffer that it does insert costs
  a routing pass of the changed nets, and a stop on a pin without access
  costs another.
- The SRAM grid and the floorplan stand as route-4 placed them; route-5 runs
  them from a clean checkout of one commit.
