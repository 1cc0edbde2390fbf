Design review
=============

The architecture was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
The budgets that held are the cell estimate (about 51,500), the macro area and
outline (4,936 um² of macros, about 217 x 108 um at 53%), the pin pitch on
every edge (0.33 um or more), the per-stage timing at 941 ps, the 11-stage
pipeline and the two-cycle passthrough. A second reading of the architecture
gave findings 12 to 16. Each row gives the failing case, its severity, the fix
now in the design and what covers it. Bench runs are named by their ``+test``
argument.

Release 1.2, the tone reversal built as a functional ECO on release 1.1's
routed database, was reviewed in the same way against the requirements and the
plan. Findings 17 to 20 concern how the ECO is built and signed off. In their
rows, a check of signoff or an own check is that of the release 1.2 sign-off
configuration (``signoff/rast_tone.toml``) in run route-11. Finding 21, from
the measurements of release 1.2's layout, is answered in release 1.2.1 and
covered in run route-12. Row 10 also gives a fault of the tile count's
crossing in release 1.1, found after release 1.2.1, which release 1.2.2
answers and run route-13 covers.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fully covered pixel has a sum of 1023, and (1023 + 2) >> 2 = 256
       wraps to gray 0.
     - serious
     - The gray value is clamped to 255.
     - ``flags`` (case ``gray_clamp``, sums 1017 to 1023 and saturated sums)
   * - 2
     - A commit copied while tile n drains gives its last groups the new
       corrections, and a buffer swap at the begin writes word 255 of tile n
       into tile n+1's buffer.
     - serious
     - A tile bit travels with every token, and a waiting commit holds back
       the next begin until the pipeline is empty.
     - ``config`` (three tiles, a commit between each pair, every word checked)
   * - 3
     - A core reset half a cycle after the configuration acknowledge rises
       leaves the outcome to the phase of the two clocks.
     - serious
     - The acknowledge is cleared only by a low synchronized request, never by
       the core reset. Software commits again after a core reset.
     - ``reset_commit`` (core reset at eight offsets inside a commit)
   * - 4
     - A synchronous reset lets ``fill_ready`` and ``fmt_valid`` stay high for
       one edge into reset, so a word is retired into logic in reset.
     - serious
     - Replaced by finding 14: the port registers drop one cycle before the
       rest of the domain enters reset.
     - ``core_reset``, ``ring_reset``
   * - 5
     - 129 features with ``fill_last`` on the 129th: the dropped word never
       completes the set and the tile hangs.
     - serious
     - ``fill_last`` completes the set even on a dropped word, and the overflow
       flag is set.
     - ``flags`` (case ``overflow``), and ``config`` (two feature words past
       the 128th in each checkerboard set, dropped with ``fill_overflow``)
   * - 6
     - The word sent in the cycle after ``fill_last`` is taken into a complete
       bank.
     - serious
     - The fill unit holds that word in a skid register until the next bank is
       free.
     - ``starts`` (the next set's first word sent in the cycle after
       ``fill_last``), and every streamed run
   * - 7
     - The throughput figure counted from an accepted start that was pending
       during the previous tile, and the limit was set above the target.
     - serious
     - The figure is the mean interval between ``tile_done`` pulses with a
       start always pending, and the limit is 6,200 cycles.
     - ``workload``, figure ``tile_cycles`` against the goal
   * - 8
     - Rows beside the bin store and between macros narrower than 14 um get
       no taps.
     - serious
     - Every strip of rows beside a macro is at least 14 um wide.
     - ``signoff run --early`` and the floorplan check in CI
   * - 9
     - Nets wide by structure (group column and row, range-table write data,
       formatter half select) have slack, so timing-driven cloning never
       splits them.
     - minor
     - These registers are replicated in the RTL and listed in the clone
       record.
     - the fanout check on the synthesized and placed netlists
   * - 10
     - A core reset changes several bits of the Gray tile counter at once. In
       release 1.1, whose ring copy also freezes while the synchronized core
       reset is high, a count that changes up to about two ring cycles before
       a core reset arrives after the copy has frozen, and reads during the
       reset return one tile short.
     - minor
     - The ring side takes a new count only when two successive samples
       agree. From release 1.2.2 the Gray register holds the count through a
       core reset and clears after it, and the copy freezes only after a ring
       reset that ends during a core reset.
     - Release 1.2.2's bench holds every read to the count at most five ring
       cycles before it, with 0 in its place only during a core reset that a
       ring reset overlaps. ``core_reset`` reads it during and after resets
       from 4 cycles before to 31 cycles after a ``tile_done``, at power-up
       and with a ring reset inside a core reset, and ``ring_reset`` at the
       first edge that takes a packet after each ring reset. Release 1.1's
       bench accepts any count of the 12 ring cycles before a read, so it
       does not check the rule.
   * - 11
     - With 8 lanes the first pass's gray values wait for the second pass.
     - minor
     - They wait in a 64-bit holding register, and the latency is counted from
       the second pass.
     - the RTL latency assertion, in the configuration that is built
   * - 12
     - A 9-bit feature box cannot describe a feature that reaches past the
       tile, so a feature from x = 200 to 300 is dropped as inverted.
     - serious
     - Box fields are signed 11 bits, and upstream sends unclipped
       coordinates.
     - ``stalls`` (case ``edges``)
   * - 13
     - With the formatter stalled, a start sent on ``tile_done`` finds the
       single pending slot full and is dropped, and the stream hangs.
     - serious
     - Two requests are held pending, and a sequencer may keep two starts
       outstanding.
     - ``starts`` (two pending, a third dropped with ``start_overrun``)
   * - 14
     - Gating port outputs with the asynchronous reset sends an unsynchronized
       edge into a neighbour that is still running.
     - serious
     - Reset assertion is synchronized too, and the port registers are cleared
       one cycle before the rest of the domain.
     - ``core_reset``, ``ring_reset``
   * - 15
     - Near a sharp corner the feature distance can stay below four blur
       widths well outside the widened box, so the walker skips a visibly
       covered group.
     - minor
     - Upstream enlarges the box at sharp corners so that the box widened by
       the radius holds every such pixel. The block and the model trust the
       box.
     - the record rules in the interface manual
   * - 16
     - Shadow writes refused while a commit is busy were answered as if taken,
       so a later commit could apply a mixture of old and new corrections.
     - serious
     - Bit 20 of a response marks a refused write, and the commit register
       reads busy until the handshake has ended.
     - ``ring`` (writes while busy, busy polled until it falls)
   * - 17
     - The active ``tone``, placed beside its loads and clocked from the
       nearest ungated leaf, copies the shadow bit at every edge, so a
       ``control`` write of tone 1 during a tile, with no commit, inverts the
       rest of that tile through an unqualified crossing. On a word register
       leaf it loads only with a word, so group 0 of the first tile after a
       commit keeps the old tone.
     - serious
     - Each new flip-flop takes the clock net of its counterpart in the
       synthesized patched netlist. ``cfg_tone`` is a leaf under the
       configuration clock gate, placed with the other active configuration
       registers, its copies run on ungated ``clk``, and the qualified
       crossing entry names ``ring_tone`` and ``cfg_tone``.
     - ``equiv`` (register clocks) and ``crossings``, and the bench runs
       ``tone_write`` (a tone write without a commit during a tile),
       ``tone_commit`` (a commit between tiles, every group of the next tile
       inverted, group 0 included) and ``tone_reset`` (a core reset, the next
       tile at tone 0), on the RTL and in ``gatesim``, in route-11
   * - 18
     - A diff of release 1.1's synthesized netlist against the patched one
       lists hundreds of renumbered combinational cells whose old versions
       are still placed. New names clash with placed instances, removing the
       old gates breaks the frozen placement, and routed nets no longer match
       synthesized ones after repair and 2,577 hold cells.
     - serious
     - The ECO is an explicit list of named changes that removes nothing (an
       XOR at the D pin of each tile-buffer write data register, the new
       registers under their synthesized names, and the read-back of bit 2 as
       a gate added at the ring's read data register). Equivalence with the
       synthesized patched RTL proves it.
     - the ECO stage's report of cells added, removed and moved, and
       ``frozen``, ``equiv`` and ``rtl``, in route-11
   * - 19
     - With ``rtl/`` and ``tb/`` at release 1.2, the locked testbench fails
       CI's lock step, and ``make signoff`` lays out release 1.2 from scratch
       instead of rebuilding release 1.1's database. A changed script of a
       release 1.1 stage also changes the start.
     - serious
     - ``rtl/``, ``tb/``, the cases and every script of the release 1.1
       stages stay unchanged. The change is a patch in ``eco/`` that make
       applies to a copy, and release 1.2 has its own sign-off configuration
       with the same limits, a ``[frozen]`` start and its own targets.
     - CI's ``lock`` check on the landing, and the rebuilt start matching
       route-10's figures in route-11
   * - 20
     - The own check ``scan_shift`` compares the flushed chain lengths with
       the chain list of release 1.1's clock tree stage, so a chain that
       gains a flip-flop fails. The own check ``clones`` reads release 1.1's
       placed database, so a tone copy listed in the clone record is not
       found, and the test of that check expects six groups.
     - serious
     - The ECO writes its own scan chain list and clone record from its final
       database, and the own checks of release 1.2 read those.
     - ``scan_shift`` and ``clones`` of release 1.2 on the ECO's records, in
       route-11
   * - 21
     - The start carries no clock tree rule, since release 1.1's post-route
       stage takes it off, so the ECO routes the ``ring_clk`` leaf of
       ``ring_tone`` on the next M4 track beside the ``clk`` root for 29 um:
       3.18 fF between two asynchronous clocks, and the ``clk`` pin of the
       timing models rises from 17.22 to 19.21 fF.
     - serious
     - The ECO gives the clock nets that it routes again the tree's rule, and
       the two port nets, whose wires stay, its spacing on M4 to M7.
     - own check ``coupling`` (tree coupling no higher than release 1.1's,
       clock pins within 1%), in route-12
