route-6: the sign-off run, SIGNOFF PASS with every own check passing
=====================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 276baf6, beside the project so that signoff's lock check
runs. RTL is the frozen commit 8f9b79b. The commit adds to route-5's commit
the views, pin order and clone record that route-5 wrote, and the
``[[rebuilt]]`` entries that hold the committed views equal to the rebuilt
ones. Synthesis to the views took 53 minutes at 12 threads, and signoff with
the own checks 9 minutes.

Verdict
-------

::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    xcheck       PASS  XCHECK PASS
    vt_share     PASS  check_vt: SLVT 245 of 71477 standard cells, 0.3% (limit 28%) PASS
    fanout       PASS  check_fanout: largest fanout 24 on g_lane\[6\].u_lane/u_profile/u_table/net4481, 0 of 70344 nets over 24 PASS
    floorplan    PASS  check_floorplan: 8 of 8 targets met PASS
    scan_shift   PASS  scan shift: PASS, 9126 flip-flops in 8 chains
    pins         PASS  check_pins: 739 pins, 0 faults PASS
    clones       PASS  test_clone_record: every case as expected PASS
    make signoff: pass; signoff passed and every own check passed

``lock`` compared the project's limits with the locked ones, and ``rebuilt``
found the committed LEF and both Liberty models equal to those that this run
wrote. The not-applicable checks have nothing to judge in this block: it
freezes no placement, the kit has no antenna rules, the block holds no
hardened partition, lists no fault, and ``--record`` writes the figures rather
than comparing them.

Same layout as route-5
----------------------

The run repeated route-5 exactly, as runs at a fixed thread count do. Every
stage printed the same slack, the final database (``6_final.odb``) and
netlist are byte for byte route-5's, the GDS holds the same layout
(KLayout's layout comparison), the SPEF differs only in its date, and
``runs/signoff.csv`` came out unchanged. The stage figures, the drop
estimate, the hold buffers and the before-and-after table against route-3
are therefore those of ``route-5.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +19.2 ps
   * - hold slack, worst over modes and corners
     - +11.3 ps
   * - static drop, VDD and VSS
     - 1.40% and 1.35% (limit 3%), an estimate: SRAMs at their full-rate power
   * - power on the workload at 941 ps
     - 77.0 mW, an estimate
   * - cells
     - 71,477 (9,785 um²), 9,606 of them hold buffers, beside six SRAMs
   * - wire length
     - 320.0 mm
   * - DRC
     - no marker outside the rules that stock blocks break (25,650 markers
       there, not judged), on the 56 of 276 windows that signoff drew
   * - LVS, routing, equivalence, RTL comparison, gate simulation
     - pass

Release bars
------------

``signoff run signoff/rast.toml --release -j 12`` on this run's database, in
the same checkout, read::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars leave nothing open, and ``record`` found the run's figures
equal to ``runs/signoff.csv``. Its DRC drew the same 56 windows as the
sign-off run.
