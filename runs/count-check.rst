count-check
===========

Runs of release 1.2.2's bench (``eco/tb.patch`` of commit d92d82b) after
route-13, on the release's RTL
(``eco/rtl.patch``) and route-13's netlists, with ``signoff run
signoff/rast_tone.toml`` at 12 threads on the 15-core machine, in the main
checkout's work folder that route-13 had left. Neither the
design nor the layout changed.

Cause
-----

The interface manual (section Ring registers) gives the count at most five
ring cycles before the edge that samples a read, and a read of 0 in its
place only when a ring reset overlaps a core reset. Route-13's bench held
only the reads of a core reset period to that figure. Every other read passed
if it returned any count of the 12 ring cycles before it, and a read of 0
passed for 12 ring cycles after any ring reset, also in a core reset that
began after the ring reset had ended. The crossing reason of
``signoff/rast_tone.toml`` and review row 10 stated the five-cycle check for
every read.

Fix
---

``eco/tb.patch`` now holds every read of ``tile_count`` to the counts of the
five ring cycles before its sampling edge (localparam ``COUNT_LATENESS``),
against the same count model that the core reset reads use. A read of 0 in
place of another count passes only during a core reset that a ring reset
overlaps, until the count is cleared. The 12-cycle window and the record of
the last ring release are gone from the count check.

With only that change, a copy that holds the first version of the mend (the
copy's hold flag set by every ring reset) still passed, because no read
reached the node at the one edge where that copy reads 0. ``ring_reset`` now
sends a read of ``tile_count`` that the node samples at the fourth edge after
the pin's release, the first that can take a packet, in both passes of each
entry.

Results
-------

Release 1.2.1's RTL is ``eco/rtl.patch`` of commit 617e361. The three broken
copies change only ``rtl/rast_ring.sv`` of release 1.2.2's RTL and are not
kept.

.. list-table::
   :header-rows: 1

   * - RTL
     - Route-13's bench
     - Narrowed check
     - Narrowed check and the read after each ring reset
   * - release 1.2.2
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - release 1.2.1
     - 14 of 16
     - not run
     - 14 of 16; both ``core_reset`` entries fail
   * - copy taken one ring cycle late (from the second and third samples)
     - not run
     - not run
     - 16 of 16
   * - copy taken two ring cycles late (from the third and fourth samples)
     - 16 of 16
     - not run
     - 15 of 16; ``core_reset`` seed 2 fails
   * - hold flag set by every ring reset
     - 16 of 16
     - 16 of 16
     - 14 of 16; both ``ring_reset`` entries fail

The copy two cycles late and the hold flag copy failed with these lines:

::

    BENCH FAIL core_reset at 29912.370 ns, cycle 31788: tile_count read returned 0, expected 1
    BENCH FAIL ring_reset at 10972.370 ns, cycle 11660: tile_count read returned 0, expected 2

Release 1.2.2's checks with the new bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench
     - 14 of 14, 16 of 16; tile interval 6,156 cycles, passthrough 2 cycles
   * - coverage
     - 99.56% of lines, 99.32% of branches
   * - mutants, default draw
     - 30 of 30 and control 20 of 20
   * - mutants, draws of ``--seed 2`` and ``--seed 3``
     - 30 of 30 and 20 of 20 in both
   * - gatesim, on route-13's synthesized and final netlists
     - 24 of 24

Not checked
-----------

The simulated synchronizers always settle at the second edge, so the count
reaches a read one ring cycle before the five-cycle bound, and edge ``B`` of a
ring reset is always the second edge after the release. A copy one ring cycle
later than the design therefore still passes, as the table shows, although
with a late first stage it would break the bound. Nor can the copy be seen
holding 0 after a ring reset whose pin is released just before a core reset
begins, which the manual counts as an overlap up to edge ``B``. The bench
runs at 16 lanes only.
