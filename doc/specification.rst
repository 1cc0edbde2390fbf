==============================
Rasterizer slice specification
==============================

``rast`` is one slice of the data path of a multi-beam mask writer. It
renders tiles of 64 x 64 pixels in 8-bit gray from a distance field. Each
feature of a tile is a list of edges, and each edge is a half-plane value
``a·x + b·y + c``. A pixel's distance to a feature is the running maximum or
minimum of its edge values. The distance is mapped through an erfc profile to
coverage, the coverages of all features are summed with saturation, and the
sum is rounded to gray. The block is a flat hard macro in the ASAP7 PDK with
about 59,000 cells and six SRAM macros, closed at 1.0625 GHz (941 ps) at the
slow corner.

What is seen at the ports and through the ring registers is given in the
interface manual (Rasterizer slice interface) and is not repeated here. The
bit-exact reference model (``model/rast_model.py``) gives the expected data.

Design and data flow
====================

Data enters at the north-west and leaves at the east. The fill port writes a
bin set into the back pair of bin banks. When a tile begins, the banks swap,
and the walker reads the front feature bank to build its range table while it
walks the 256 groups of the tile and reads one edge per cycle from the front
edge bank. The broadcast registers each edge record once beside the bin store
and sends it to all 16 lanes. Lane ``l`` computes pixel ``l`` of the current
4 x 4 group. The tile writer packs the 16 results of a group into one word and
writes it into the tile buffer of that tile, which the formatter port later
sends east. The ring node runs on a separate clock in the south-west and passes
configuration to the core through the configuration crossing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock
     - Function
   * - Fill
     - ``rast_fill``
     - ``u_fill``
     - ``clk``
     - Writes edge and feature records into the back bin bank, and holds the
       word that arrives in the cycle after ``fill_last``
   * - Tile control
     - ``rast_tile_ctrl``
     - ``u_tile_ctrl``
     - ``clk``
     - Holds start requests, begins tiles, swaps the bin banks, assigns tile
       buffers and raises ``tile_done``
   * - Bin walker
     - ``rast_walker``
     - ``u_walker``
     - ``clk``
     - Builds the feature range table and issues one edge per cycle with its
       tags
   * - Broadcast
     - ``rast_bcast``
     - ``u_bcast``
     - ``clk``
     - Registers the front bank's record and the tags into the root bundle,
       and checks ``eof``
   * - Lane (16)
     - ``rast_lane``, ``rast_profile``
     - ``g_lane[l].u_lane``
     - ``clk``
     - Edge value, feature combine, profile map and coverage sum of one pixel
   * - Tile writer
     - ``rast_tile_wr``
     - ``u_tile_wr``
     - ``clk``
     - Rounds the sums to gray, inverts them while the active tone is 1
       (release 1.2), and writes one 128-bit word per group
   * - Formatter port
     - ``rast_fmt``
     - ``u_fmt``
     - ``clk``
     - Sends a finished tile buffer as 512 beats of 64 bits
   * - Passthrough
     - ``rast_pass``
     - ``u_pass``
     - ``clk``
     - Two register stages on the 256-bit blanking bus
   * - Ring node
     - ``rast_ring``
     - ``u_ring``
     - ``ring_clk``
     - Ring packets, shadow configuration, commit request and the
       synchronizers of the core's levels
   * - Configuration crossing
     - ``rast_cfg_cdc``
     - ``u_cfg_cdc``
     - ``clk``
     - Applies a commit, holds the active configuration, the sticky flags and
       the tile counter
   * - Reset synchronizers
     - ``rast_reset_sync``
     - ``u_core_reset``, ``u_ring_reset``
     - own
     - Synchronized early and late resets of each domain
   * - Wrappers
     - ``rast_sram_256x64``, ``rast_sram_128x64``, ``rast_sram_256x128``,
       ``rast_clock_gate``, ``rast_sync``
     -
     -
     - The only places where macros, clock gate cells and synchronizers are
       instantiated

Pipeline
========

Edge 0 is the clock edge at which the edge bank samples its read address. A
token reaches the tile buffer at edge 11, which is the latency that the
chip's tile sequencer expects. The stages are therefore balanced and none is
added.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - walker
     - edge-bank address and read enable into the macro
   * - 1
     - broadcast
     - bank select, record and tags into the root register beside the bin
       store
   * - 2
     - lane
     - root bundle into the input register of every lane (16 sinks)
   * - 3
     - lane
     - corrected coordinates and the products ``a·x`` and ``b·y``
   * - 4
     - lane
     - sum of the two products
   * - 5
     - lane
     - sum with ``c``, the exact 23-bit ``d``
   * - 6
     - lane
     - feature combine, a single-cycle minimum or maximum loop
   * - 7
     - profile
     - clamp to ±4 blur widths, segment select and table read
   * - 8
     - profile
     - interpolation and rounding to 10-bit coverage
   * - 9
     - lane
     - coverage sum, a single-cycle saturating loop, into the lane's ``sum``
   * - 10
     - tile writer
     - gray rounding, the tone inversion (release 1.2), and the word and its
       write request into registers beside the tile buffers, with
       ``tile_last_word``
   * - 11
     - tile buffer
     - the SRAM samples the write, and tile control samples
       ``tile_last_word`` into ``tile_done``

The feature combine and the coverage sum are loops whose latency the function
fixes, and each closes within one stage. A tile runs without stalls once
it has begun, and the lanes carry no stall logic. An assertion in
``rtl/rast.sv`` holds the 11-cycle latency for the last token of each group.

The stage budget follows from the clock. The 941 ps period less 30 ps of setup
uncertainty leaves 911 ps, and the 5% late derate on cells and nets turns that
into 868 ps of delay before derating. The slow Liberty gives the scan flip-flop
(``SDFHx1``, LVT) a clock-to-output delay of about 85 ps and a setup time of
about 40 ps at 20 ps input slew and 6 fF load, which leaves about 740 ps for
logic and wire in a stage. At edge 1 the edge bank's clock-to-output time is
218 ps in its typical view and 240 ps with the 10% derate of the macros. The
bank select and the wire to the root register have the remainder,
(911 − 240) / 1.05 − 40, or about 600 ps.

With ``LANES`` at 8, each group is walked in two passes. Lanes 0 to 7 take
pixels 0 to 7 in pass 0 and pixels 8 to 15 in pass 1. The first pass's gray
values wait in a 64-bit holding register, because the tile buffer has no
write mask, and the word is written 11 cycles after the last edge read of the
second pass.

The passthrough bus is registered into stage 1 along the west edge and one
cycle later into stage 2 along the east edge, so ``pass_out`` follows
``pass_in`` by two cycles. The path between the stages crosses the block in
one cycle on M6. The bus has no reset and runs through a core reset, because
it belongs to the neighbouring slices.

Records
=======

The edge and feature records are defined in the interface manual (section
Records). The broadcast registers the whole edge record at edge 1, sends
``a``, ``b``, ``c`` and ``op`` to the lanes, and compares ``eof`` with the
walker's last-edge tag. A feature record is read twice from the front
feature bank, once by the range table build for its box and once by the walk
for ``first`` and ``count``.

.. include:: number_formats.rst

Bin walker and throughput
=========================

The walker keeps a range table of 128 entries in flip-flops. An entry holds
the first and last group column and row (4 bits each) that the feature's box,
widened by the radius, touches, and a valid bit. The widening and the rules
that make a feature invalid are those of the interface manual (section Walker
rules). The radius is taken from ``cfg_radius`` when the tile begins.

At the begin, the valid bits are cleared and the build reads the ``F`` feature
records one per cycle in index order, while the walk of group 0 starts at
once. For each group, a find-first-set over the remaining hits selects the
features in ascending index order, one per cycle, and never passes an entry
that the build has not yet written. Group 0 therefore closes only when the
build is complete. The selected feature's record is read again for ``first``
and ``count``, and walk reads take priority over the build on the feature
bank. The edges are issued one per cycle with the tags ``first``, ``last``,
``group_last``, ``empty``, ``group``, ``tile`` and ``pass``. A short queue
holds the next selected features, and the edges of successive features issue
back to back. A group that no feature touches issues one empty token, which
writes zero gray.

Four nets are wide by structure, and timing-driven cloning would never pick
them because their paths have large slack. They are replicated in the RTL to
keep each functional net at 24 sinks or fewer. The fourth, the active tone,
comes with release 1.2.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads of one register
     - Copies
   * - walker group column and row
     - about 256 comparators per bit
     - one for each 8 table entries
   * - range table write data
     - 128 entries per bit
     - one for each 16 to 24 entries
   * - formatter half select
     - 64 multiplexers
     - one for each 24 multiplexers or fewer
   * - active tone (release 1.2)
     - 128 XORs of the tile writer
     - eight (``tone_copy`` in ``rast_tile_wr``), one for each 16 XORs

Each copy is listed in the clone record with its reason.

The time of a tile from its begin to ``tile_done`` is bounded in the
interface manual (section Tile sequencing). The build runs ahead of the walk
because both go in index order. Group 0 closes only when the build is
complete, and each of its features issues only after the build has written
its entry, so group 0's edges overlap the build only as far as its features
come early in index order. Later groups find the table complete. With one
range table, a tile of many small features pays up to about 120 cycles. A
second table would hide the build completely for about 3,700 more cells,
which the cell budget does not carry.

The workload tile is built from features of the size that 24 edges per group
implies. It has 40 features of six edges, each touching about 26 groups, and
the walker issues exactly 6,144 edges with the default radius. Group 0
selects 2 features and issues 12 edges, and they come early in index order,
so a tile takes about 6,144 + 22 + (40 + 2 − 12) = 6,196 cycles from its begin
to ``tile_done``, as the latency record measures. The walker starts the next
tile's build as soon as every group of the current tile has been selected, and
the banks swap at the current tile's last edge read, so in a stream part of
the build is hidden and the workload run measures 6,156 cycles between
``tile_done`` pulses against the limit of 6,200 at 16 lanes. The testbench's
workload run keeps a start always pending and prints the mean interval
between successive ``tile_done`` pulses as ``FIGURE tile_cycles``. With 8
lanes the edge cycles double.

Tile sequencing
===============

The rules seen at the ports are in the interface manual (sections Fill port
and Tile sequencing). Tile control counts the pending requests, from 0 to 2,
and begins a tile at an edge at which the begin condition of the interface
manual holds. At the begin, the bin banks swap and the tile is assigned a
tile buffer, alternately from buffer 0 after a core reset.

A tile buffer is written from the begin of its tile until its last word, and
is then full until the formatter port has taken beat 511. A buffer that is
being written or is full cannot be assigned. Tiles overlap in the pipeline by
up to 11 cycles. A tile bit therefore travels with each token, and the tile
writer writes each word into the buffer of the token's tile.

The tile writer registers ``tile_last_word`` at edge 10 together with the
word of group 255 of the last pass. Tile control samples it at edge 11 into
the ``tile_done`` port register, so ``tile_done`` is high in the cycle after
the last word is written. The buffer is then handed to the formatter port,
which reads the full buffers in the order in which they completed.

``pipe_empty`` is high while no buffer is being written, that is while no
tile is begun or in the pipeline. A committed configuration is applied only
then, and a waiting commit holds back the next begin until the pipeline is
empty. The next tile's range table build and walk start then follow the apply
instead of overlapping the current tile. The cost is paid once for each
commit, not for each tile, and is 42 cycles in a stream of workload tiles.

Tone
====

Release 1.2 adds the ``tone`` bit of ``control``, whose effect at the ports
is given in the interface manual (section Tone). The tile writer inverts the
gray values between the gray clamp and the word register, at edge 10. Each of
the 128 bits of the word passes through one XOR with the tone on its way into
the word register, so the edge-bin read to tile-buffer write latency stays 11
cycles and no stage is added. With ``LANES`` at 8 the XORs take the whole
word, the holding register's half included.

The active tone (``cfg_tone`` in ``u_cfg_cdc``) is a register of the active
configuration under the configuration clock gate. The core reset clears it,
and it is loaded only when a commit is applied. It reaches the tile writer
through eight registered copies on ungated ``clk`` (``tone_copy[0]`` to
``tone_copy[7]`` in ``u_tile_wr``). Copy ``k`` drives the 16 XORs of bits
``16k + 15 : 16k``, which are the bytes of two lanes, so no net of the tone
drives more than 24 sinks. The copies are replicas and are listed in the
clone record.

The copies follow ``cfg_tone`` one cycle later. The active tone changes only
while no tile is begun or in the pipeline, and the first word of a tile is
registered at least ten cycles after its begin, so the copies always hold the
tone of the tile whose words they invert. The path from the copies to the word
register is timed as an ordinary single-cycle path.

The shadow bit (``ring_tone`` from ``u_ring``) is clocked by ``ring_clk`` like
the other shadow bits of ``control``, has no reset and is read back in bit 2.
Its copy into ``cfg_tone`` is part of the qualified configuration crossing
(section Configuration handshake).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Registers
   * - ``clk``
     - 941 ps
     - 10 ns
     - core, passthrough and configuration crossing
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, asynchronous to ``clk``

Resets
------

Each reset pin passes through ``rast_reset_sync`` in the domain it resets. The
synchronizer has two plain stages (``sync_stage1``, ``sync_stage2``) and a
third register (``late_stage``). Assertion and release are both synchronous,
because the ASAP7 scan flip-flops have no asynchronous reset, and each
flip-flop that is reset takes the reset as a synchronous input. In
``test_mode`` both outputs come straight from the pin, so that scan capture
controls the reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Used by
   * - ``rst_early``
     - stage 2
     - only as part of the port reset
   * - ``rst_late`` (core ``rst``, ring ``ring_rst``)
     - stage 3
     - all reset control state of the domain
   * - port reset (``rst_port``, ``ring_rst_port``)
     - early or late
     - ``fill_ready``, ``fmt_valid``, ``tile_done``, and the sampling of
       ``tile_start`` and ``ring_in_valid``

The port registers are cleared one cycle before the rest of the domain and
stay cleared until the late reset has ended. A transfer is therefore not
accepted at an edge at which the logic behind the port is already in reset.
``ring_out_valid`` carries no handshake and simply follows the sampled
``ring_in_valid`` one cycle later. It is cleared by the late reset, so the
packet sampled at the edge at which the early reset rises still leaves, and
the cleared input sampling keeps it low until the node runs again. The
resulting edges are given in the interface manual (section Resets).

A core reset alone clears the core's control state. Both bin banks and both
tile buffers become empty (their state, not their contents), the pending
requests and the held fill word are dropped, the active configuration returns
to its defaults, and the sticky flags and the tile counter return to 0. The
Gray register that the ring samples behaves as in section Status and tile
count. The
acknowledge of the configuration handshake keeps its value. The ring node,
the shadow registers and the passthrough are not affected.

A ring reset alone clears the input sampling, the commit request and the
ring's copy of the tile count (section Status and tile count). The shadow
registers have no reset and keep their values, and the core cannot sample a
shadow register while it changes.
A commit that waits in the core is withdrawn with the request. A commit that
the core has already applied keeps its values.

At power-up the commit request is unknown until the ring reset has acted, and
the core must not apply it. ``rst_n`` must therefore stay asserted until at
least five ``ring_clk`` cycles after ``ring_rst_n`` has been asserted.

Configuration handshake
-----------------------

The configuration crosses from ``ring_clk`` to ``clk`` by a four-phase
handshake.

1. A write to ``commit`` with bit 0 set sets the ring's request register, and
   ``busy`` reads 1 from then on.
2. The core samples the request through a two-stage synchronizer. While it is
   high and the acknowledge is low, ``commit_wait`` is high and no tile begins.
3. At the first edge at which ``commit_wait`` and ``pipe_empty`` are high and
   the core is not in reset, the core copies the shadow registers into the
   active configuration and raises the acknowledge. If ``clear_status`` was 1,
   the sticky flags are cleared in the next cycle.
4. The ring sees the acknowledge through its synchronizer and drops the
   request.
5. The core sees the request low and drops the acknowledge.
6. The ring sees the acknowledge low, and ``busy`` falls.

``busy`` is the request or the synchronized acknowledge, and writes to the
shadow registers and to ``commit`` are refused while it is 1. The shadow
registers are therefore stable whenever the core can copy them, and the copy
is a qualified crossing, enabled by the synchronized request, with no
separate synchronizer. From release 1.2 it also copies ``ring_tone`` into
``cfg_tone``. The active configuration registers are clock gated by the copy
enable or the core reset.

The acknowledge is not cleared by the core reset. It falls only once the
synchronized request is low. If the reset cleared it shortly after a copy,
the acknowledge would be high for less than one ``ring_clk`` period. Whether
the ring saw it would then depend on the phase of the two clocks, and the
commit would end either with the defaults or with a second copy after the
reset. As designed, a commit applied before a core reset ends its handshake
normally and its values are lost to the reset, and software commits again. A
commit that is still waiting is applied once the reset has ended.

Status and tile count
---------------------

The sticky flags are set by one-cycle pulses from the fill unit, tile
control and the broadcast, and a set wins over a clear in the same cycle. The
flags and the core reset level (``core_in_reset``, registered from the port
reset) reach the ring as levels through two-stage synchronizers.

The tile counter counts ``tile_done`` pulses in binary and is cleared by the
core reset. A register one cycle behind it holds its Gray code, so the ring
samples a glitch-free value in which one bit changes per completed tile. From
release 1.2.2 the Gray register takes the count once more in the first cycle
of the core reset, holds it through the reset, and returns to 0 one cycle
after the core leaves reset. With the edges ``A`` and ``B`` of the interface
manual (section Resets), it holds the number of ``tile_done`` pulses up to
edge ``A + 1`` and reads 0 from edge ``B + 3``.

The ring samples the Gray count through a two-stage synchronizer and loads
its copy whenever two successive samples agree, whether or not the core is in
reset. The end of a core reset moves several bits at once, and the copy never
takes such a jump half-way. A ring reset that ends while the ring sees the
synchronized ``core_in_reset`` high leaves the copy at 0 until it sees it low,
because at power-up the core's count is unknown until its reset ends. That
hold is registered, so the copy never takes the unknown count even when the
Gray register's clear, one core cycle after ``core_in_reset`` falls, reaches
the ring one edge later than the level. The copy is converted to binary for
reads. What a read returns, and how late, is given in the interface manual
(section Ring registers).

Modes
-----

Sign-off uses two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns.

Scan and clock gating
=====================

All flip-flops become the PDK's scan flip-flop (``SDFH``) after the
floorplan, except the six flip-flops of the two reset synchronizers, which
``test_mode`` bypasses. The chains are stitched by location after global
placement into eight chains from ``scan_in[i]`` to ``scan_out[i]``, and
again after the clock tree, leaf by leaf, with the same ports and lengths. Chains 0
to 6 are on ``clk`` and chain 7 is on ``ring_clk``, and no chain mixes
clocks. Chain 7 holds the 248 flip-flops of the ring node, and 249 with the
shadow tone bit of release 1.2. The core's
flip-flops are spread evenly over chains 0 to 6, and the synthesized netlist
gives their number and so the chain length. In the RTL, ``scan_out`` is tied
low and ``scan_in`` is unread.

The last flip-flop of a chain drives ``scan_out`` directly, with no
multiplexer for the functional mode to turn off. A synchronizer's first stage
(``sync_stage1`` in ``rast_sync``) must therefore never end a chain, because it
would then drive a port as well as its second stage. Inside a chain, its
output reaches the next scan input only through a scan multiplexer that
``scan_en`` holds off in ``func``.

The clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``rast_clock_gate``,
with the test enable on ``scan_en``. The gated registers therefore shift in
``shift`` mode.

.. list-table::
   :header-rows: 1

   * - Gated registers
     - Module
     - Enable
   * - lane pipeline stages, one gate per stage
     - ``rast_lane``, ``rast_profile``
     - stage valid
   * - range table entries
     - ``rast_walker``
     - entry write
   * - active configuration, with ``cfg_tone`` from release 1.2
     - ``rast_cfg_cdc``
     - copy of a commit, or core reset
   * - tile writer word and holding registers
     - ``rast_tile_wr``
     - load

Constraints
===========

The constraints are in ``constraints/rast_func.sdc`` and
``constraints/rast_shift.sdc``, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk``
     - 941 ps
     - 30 ps
     - 8 ps
   * - ``func``
     - ``ring_clk``
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``shift``
     - ``clk``, ``ring_clk``
     - 10 ns
     - 30 ps
     - 8 ps

Setup and hold are checked in both modes at the slow corner (SS, 0.63 V,
100 C) with maximum RC and at the fast corner (FF) with minimum RC. Cells and
nets take a 5% derate, early and late. The SRAM macros have a typical view
only and take 10%. Each port has a ``BUFx4_ASAP7_75t_R`` driver and a 3 fF
load, and the maximum fanout is 24.

All ports are registered next to their pins, and ``fill_ready`` and
``fmt_ready`` feed only registers. The budgets count from the mean clock
arrival at the registers, with a minimum delay of 0. The last column is what
remains inside the block in ``func`` after the budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Inputs
     - Outputs
     - Budget in
     - Budget out
     - Left inside
   * - Fill
     - north
     - ``fill_valid``, ``fill_sel``, ``fill_last``, ``fill_data``
     - ``fill_ready``
     - 425 ps
     - 425 ps
     - 486 ps
   * - Tile control
     - north
     - ``tile_start``
     - ``tile_done``
     - 470 ps
     - 470 ps
     - 441 ps
   * - Formatter
     - east
     - ``fmt_ready``
     - ``fmt_valid``, ``fmt_last``, ``fmt_data``
     - 470 ps
     - 510 ps
     - 441 ps in, 401 ps out
   * - Passthrough
     - west, east
     - ``pass_in``
     - ``pass_out``
     - 375 ps
     - 375 ps
     - 536 ps
   * - Ring
     - south
     - ``ring_in_valid``, ``ring_in_data``
     - ``ring_out_valid``, ``ring_out_data``
     - 4.0 ns
     - 4.0 ns
     - 5.97 ns
   * - Scan
     - south
     - ``scan_in``
     - ``scan_out``
     - 40% of the chain's period
     - 40% of the chain's period
     -
   * - Resets
     - south
     - ``rst_n``, ``ring_rst_n``
     -
     - asynchronous
     -
     -

``rst_n`` and ``ring_rst_n`` are asynchronous. In ``func`` they reach only the
first stage of their synchronizers, and their paths are bounded by a maximum
delay of one core period without a hold check. In ``shift`` they are timed as
plain inputs, because ``test_mode`` takes the reset from the pin.

The paths between ``clk`` and ``ring_clk`` are bounded in both directions by a
maximum delay of one core period, with clock latency ignored and no hold
check. From the ring they are the commit request into its synchronizer and
the shadow bundle, which is held while the core can copy it. Toward the ring
they are the acknowledge, the status levels and the Gray count. One core
period keeps the skew between the Gray bits far below a ring period. There are
no clock groups and no blanket false paths.

Floorplan and clocking
======================

The outline is a 2:1 rectangle with the long side west to east, sized for 53%
starting utilization (standard cells and macros over the core). The initial
estimate assumed about 7,500 um² of cells, which with 4,936 um² of macros
gives a core of 12,436 / 0.53 = 23,464 um², about 217 x 108 um. The first
synthesis gave 8,059 um² of cells, so the core needs 12,995 / 0.53 = 24,519
um², or 221.4 x 110.7 um at 2:1. The flow (``flow/die.tcl``) takes the
smallest outline on the row and site grid at or under 53% from the synthesized
area, which is a die of 226.80 x 113.40 um with a core of 224.64 x 111.24 um
inset by 1.08 um (52.0% at synthesis, run place-1).

The RTL is frozen, and the outline with it. The die is 226.80 x 113.40 um
(25,719 um²) and the core 224.64 x 111.24 um (24,989 um²), both set in
``flow/floorplan.mk``. A later RTL change needs a reason from a report, a
review or a failing test, and the commit that makes it names that reason.

The data flows west to east, and each group of macros lies beside the logic
that it feeds, in the manner of the processing-element arrays fed from
adjacent local memories in the reference on array architectures for the
block-matching algorithm (chapter 6).

- The bin store sits at the north-west, flush with the north core edge, as two
  macro columns. ``u_edge0`` lies above ``u_feat0`` in the west column and
  ``u_edge1`` above ``u_feat1`` in the east column. The west column is
  mirrored (``MY``) so that the pins of both columns face the channel between
  them. The fill unit, the bank select, the broadcast root and the walker's
  control sit in that channel under the fill pins, and the range table sits
  south of the bin store.
- The 16 lanes fill the centre as a 4 x 4 array, so the broadcast from the
  west reaches every lane within about 200 um and each lane's sum reaches the
  tile writer within a similar distance.
- The tile buffers sit at the east, flush with the north core edge, with their
  pins facing a channel between them. A standard-cell column east of them
  holds the formatter's output registers and passthrough stage 2.
- Passthrough stage 1 is a column along the west edge.
- The ring node, the configuration crossing, the test ports and the reset
  synchronizers sit in the south-west.

Each strip of rows beside a macro, each channel and the columns at the west
and east edges hold at least 14 um of rows, because narrower rows get no taps.
The flow keeps a 2.16 um row halo on each side of a macro, so the west and east
columns are 16.42 um wide, the tile buffer channel 18.58 um and the bin store
channel 19.44 um, each rounded outwards to the site grid (14.26 um of rows
leaves room for that rounding). The bin store is 65.76 um tall (42.0 um and
21.6 um macros with a 2.16 um gap, since abutted banks break M4 spacing at the
edge bank's lowest pin), which leaves 45.48 um of the 111.24 um core height for
rows below it. The tile buffers are 84 um tall, which leaves 27.24 um below
them. The bin store and the tile buffers each take about 69 um of the core
width, which leaves about 87 um between them for the lanes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
   * - west
     - ``pass_in``
     - 256
     - M6
     - 0.256 um (four tracks), with a gap at each M6 supply strap
   * - east
     - ``pass_out``
     - 256
     - M6
     - as ``pass_in``, bit ``i`` at the height of ``pass_in[i]``
   * - east
     - formatter
     - 67
     - M4
     - 0.384 um, centred on the tile buffer channel
   * - north
     - fill and tile control
     - 70
     - M5
     - 0.24 um above the bin store channel
   * - south
     - ring, clocks, resets and test
     - 88
     - M5
     - 0.24 um at the south-west

The 256 bits of a bus edge share about 106 um of core height, 0.41 um a bit.
Once the tracks beside the M6 supply straps are cleared (the core's at 10.8 um
and the SRAM grid's at 5.4 um over the macros' rows), the widest stride that
fits is four M6 tracks (0.256 um), and the pins span 8.6 to 101.8 um.
``flow/pins.tcl`` takes that stride from the free tracks. The north pins need 70 x 0.24 = 16.8 um, which makes the
bin store channel wider than the 14 um minimum. It crosses on M6, with M7 for
jogs, because the macros block only M1 to M4. It therefore takes M6 tracks
from the lanes rather than M2 to M5. Bit ``i`` of ``pass_out`` lies at the
same height and on the same layer as bit ``i`` of ``pass_in``, so identical
slices abut. The pin order of both bus edges is a hand-off file written from
the placed database.

Signal routing uses M2 to M7, and power uses M8 and M9. The static drop is at
most 3% per rail, which is 21 mV on each of VDD and VSS at the typical supply
of 0.7 V at which the drop is computed. This is the block's own share from its
M8 and M9 pins. The chip's grid above those pins has a separate budget at the
top level, and the two drops add. The macros are assumed at full rate to draw
4 mW (256x64), 3 mW (128x64) and 7 mW (256x128), which is 5.7, 4.3 and 10 mA
at 0.7 V. The cells' power comes from the power check on the workload run's
activity and the drop from the IR check, both on the routed design. The grid
is sized for about 2.5% per rail, which leaves room under 3% for extraction and
activity.

.. list-table::
   :header-rows: 1

   * - Layer
     - Core grid
     - Over each SRAM
   * - M1, M2
     - rails, 0.018 um
     - none
   * - M4
     - none
     - the macro's own supply stripes, 0.096 um every 0.768 um
   * - M5
     - 0.12 um, 5.4 um pitch
     - 0.12 um, 2.16 um pitch
   * - M6
     - 0.288 um, 10.8 um pitch
     - 0.288 um, 5.4 um pitch
   * - M7
     - 0.544 um, 21.6 um pitch
     - 0.544 um, 5.4 um pitch
   * - M8
     - 1.6 um, 10.8 um pitch (pins)
     - core grid
   * - M9
     - 1.6 um, 21.6 um pitch (pins)
     - core grid

Each pitch holds one VDD and one VSS strap. The kit's sheet resistances are
0.46 ohm on M5, 0.38 on M6 and 0.40 on M7 to M9, and a cut is 11.8 ohm on V4
and V5 and 8.2 ohm on V6 and V7. The SRAM grid is derived from the densest
macro, a feature bank, whose 4.3 mA come from 21.6 x 16.72 um (about
12 uA/um²).

- With M5 straps at 2.16 um, each of the macro's 28 VDD stripes meets eight of
  them, so about 220 V4 cuts carry the current (0.2 mV) and no stripe segment
  is longer than 1.1 um.
- An M5 strap collects 26 uA/um and reaches an M6 strap within 2.7 um
  (0.4 mV). The M6 straps reach M7 within 2.7 um (0.3 mV), and the M7 straps
  reach M8 within 5.4 um (0.7 mV).
- The M8 straps carry the macro's current and that of the cells beside it to
  the nearest M9 strap, at most 10.8 um away, for about 3 mV. At the 21.6 um
  pitch of the first layouts, the M7 straps ran up to 10.8 um to reach them.

With the earlier SRAM grid (M5 straps at 5.4 um only), the current reached
the core's M7 straps through up to 10 um of M6, which is 13 ohm, and the
feature bank alone dropped 26 mV there. The routed layout of that grid showed
4.95% on VDD and 5.22% on VSS inside ``u_feat0`` (run route-3). The flow's
estimate (``flow/pdn_drop.tcl``) reads each rail at the fast corner with an
activity of 0.2 and the macros at full rate. On route-3's clock tree database
it read 4.23% and 4.39% at the same place, which is about 0.85 of the sign-off
figure, and with the grid above it read 2.01% and 1.55%. The cells' field then
lies under 10 mV, and the worst point is a clock buffer on the top row beside
a macro halo, fed by its rails from the nearest M5 strap.

``clk`` enters at the south and drives one tree over the core, with the clock
gates as its last level. The port registers are clocked close to the mean
arrival, from which the port budgets count. ``ring_clk`` drives only the ring
node's 248 flip-flops (249 in release 1.2) and its reset synchronizer in the
south-west. Latency and skew come from the clock tree run.

Hold is repaired after the tree and again after global routing to 15 ps at
the fast corner. That is the sign-off target of 6 ps, which the integration
notes leave for the chip's flat timing, plus the 8.7 ps that detailed routing
took from the worst hold path in runs route-5 and route-6. Route-7 lost
10.2 ps there and kept +4.8 ps, below that target, so the post-route stage
repairs hold again to 8 ps on the extracted parasitics: the target and 2 ps
for the nets that it routes again. Its incremental routing completes only
with the clock tree's spacing rule taken off the already routed clock nets,
which it does before routing (runs eco-3 and eco-4); route-10 added three
delay cells there and kept +9.4 ps. Only these repairs
may use the PDK's hold cells (``HB1xp67`` to ``HB4xp67``), which every other repair
keeps on the don't-use list, because a register clocked 25 to 35 ps after its
launch takes one ``HB4xp67`` (about 36 ps at FF) where it took two to four
buffers. The scan chains are stitched again leaf by leaf after the tree, so
that most links are launched and captured on one clock leaf, where they keep
15 to 19 ps of hold without any delay.

Sizing
======

``LANES`` in ``rtl/rast_pkg.sv`` is 16 or 8, and throughput is in
proportion. The initial estimate was about 52,000 cells at 16 lanes. The first
synthesis of the full design (run place-1) gave 59,397 cells, 14% more, mostly
in the walker, whose 3,032 flip-flops each need an inverter because the PDK's
flip-flops have only an inverted output. With 8 lanes the block would come to
about 38,000 cells, further from that estimate, so ``LANES`` is 16 and the
estimated size is corrected to about 59,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis (run place-1)
   * - lanes
     - 16 x 2,600 cells
     - 33,730 cells (1,976 to 2,230 a lane)
   * - walker with range table
     - 6,700 cells, 2,200 of them flip-flops
     - 9,692 cells, 3,032 of them flip-flops
   * - fill, tile control, tile writer, formatter, broadcast
     - 1,500 cells
     - 2,394 cells
   * - ring node, crossing and reset synchronizers
     - 1,200 cells
     - 1,518 cells
   * - passthrough
     - 512 flip-flops
     - 1,024 cells (512 flip-flops and their output inverters)
   * - total
     - about 52,000 cells
     - 59,397 cells, 8,059 um² of cells and 4,936 um² of macros

Synthesis maps LVT first. Flip-flops and clock buffers are LVT, with RVT
where slack allows. SLVT is at most 28% of the cells for the product's
leakage budget and is used only where repair needs it.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro instances
     - Macro
     - Size (um)
     - Area (um²)
     - Contents
     - Power at full rate
   * - ``u_edge0/u_mem``, ``u_edge1/u_mem``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2 each
     - edge records, bank 0 and 1
     - 4 mW
   * - ``u_feat0/u_mem``, ``u_feat1/u_mem``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.2 each
     - feature records, bank 0 and 1
     - 3 mW
   * - ``u_tile0/u_mem``, ``u_tile1/u_mem``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5 each
     - one tile each, word address equal to the group number
     - 7 mW

The six macros cover 4,936 um². All are single-port and return read data one
cycle after the address edge. They drive ``rd_out`` unknown in the cycle after
an access with ``ce_in`` low, so a reader registers the data in the cycle
after its read and never later. Each wrapper has one write and one read
request port, and at most one of them is asserted in a cycle. The PDK's models
of the 256-word macros OR a write into the old word, and no model is shipped
for ``fakeram7_128x64``. The project's models in ``rtl/models/`` therefore
replace the word on a write.

The macros have typical timing only (218 ps clock to output, 50 ps setup) and
take a 10% derate. Timing and power figures that rest on them are
estimates.

Verification
============

The reference model (``model/rast_model.py``) writes each case in
``tests/cases``: the fill words, the configuration, the gray words of every
tile and the final status. The self-checking testbench (``tb/rast_tb.sv``)
drives the ports from the interface manual alone and compares every
formatter beat with the model's word. In every run it also checks the
valid/ready rules of both ports, the ring's response one ring cycle after
each packet, ``pass_out`` two cycles after ``pass_in``, and the status flags
and tile count read over the ring. In release 1.2.2 every read of
``tile_count`` must return a count of the five ring cycles before the edge
that samples it, or 0 during a core reset that a ring reset overlaps, where
release 1.1's bench accepts any count of the 12 ring cycles before a read.
It checks that ``fmt_valid`` is low at no
more than three successive edges with ``fmt_ready`` high once a finished tile
has waited 16 cycles, counted from its ``tile_done`` or from beat 511 of the
previous tile, whichever is later. The 16 cycles leave room for the delay of
a tile's first beat (interface manual, section Tile buffer word and formatter
beats), which the testbench does not check at its bound. The runs are the
plusargs entries of ``design.json``:

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - ``workload``
     - the workload tiles with a start always pending; prints the tile
       interval and the passthrough latency, and gives the activity for power
   * - ``stalls``
     - the ``edges`` and ``format`` cases with gaps on both ports
   * - ``flags``
     - overflow, format error, the last beat and the gray clamp, one tile at a
       time
   * - ``config``
     - the ``config`` case; the walker limits at an odd radius; two
       checkerboard tiles at radius 12 in which each feature alone touches its
       group, with its widened box on the group's edges, the second mirrored,
       so that every bound bit of every range table entry is used at both
       values, each set with two feature words past the 128th that must be
       dropped and set ``fill_overflow``; a tile that holds group 0 open while
       the range table is built, so a one-edge feature waits before it issues
   * - ``ring``
     - every kind of packet, shadow read-back, refused writes while busy,
       ``enable`` at 0 holding tiles, and ``enable`` back at 1 after a core
       reset while the shadow bit stays 0
   * - ``starts``
     - requests while two are pending, back-to-back sets with a word in the
       cycle after ``fill_last``, the alternation of the tile buffers
   * - ``core_reset``
     - core resets at random phases in mid-traffic, a reset low across a
       single edge, the first access after each reset, and ``tile_count``
       during and after the resets. In release 1.2.2 the resets fall from 4
       cycles before to 31 cycles after a ``tile_done``, and the count is also
       read at power-up and with a ring reset inside a core reset.
   * - ``ring_reset``
     - ring resets in mid-traffic and the first packet after each, which in
       release 1.2.2 includes a ``tile_count`` read at the first edge that
       takes a packet; at the end, test mode with traffic and a ring reset
       straight from its pin
   * - ``reset_commit``
     - core resets at offsets inside a commit, and a commit made during a
       core reset

Three more entries repeat ``stalls``, ``core_reset`` and ``ring_reset`` with
other seeds. Release 1.2 adds its tone runs after a fresh reset inside the
same entries (``+then=NAME``). signoff runs the bench on the RTL and on the
synthesized and final netlists, and draws mutants of the RTL. Each sign-off
run draws the default set, and the sets of ``--seed 2`` and ``--seed 3`` are
drawn beside it for review. All three are caught in full on both releases'
benches (``runs/route-12.rst``).

Release 1.2 as a functional ECO
===============================

Release 1.2 is built as a functional ECO on the routed database of release
1.1, not as a new layout. The RTL (``rtl/``), the testbench (``tb/``), the
cases and the flow scripts of release 1.1 stay unchanged, so make rebuilds
release 1.1's routed database as it was signed off. The RTL change is
``eco/rtl.patch`` and the testbench change is ``eco/tb.patch``. Make copies
``rtl/`` and ``tb/`` into ``build/eco`` and applies the patches to the copy
(``scripts/eco_copy.sh``), and a patch that does not apply cleanly stops the
build. ``eco/design.json`` names the patched sources and the bench runs. The
patched copy is synthesized, and its netlist gives the names and clock nets of
the new registers and is the reference for equivalence.

The ECO is a script on release 1.1's routed database. It is an explicit list
of named changes that finds its objects by query. It adds cells and removes
none:

- one XOR at the D pin of each of the 128 tile-buffer write data registers,
  found by the register's name,
- the new flip-flops of the table below, under the names that synthesis of the
  patched copy gives them,
- the read-back of bit 2 of ``control`` as a gate added at the D pin of the
  ring node's read data register.

.. list-table::
   :header-rows: 1

   * - Register
     - Instance
     - Clock
     - Reset
     - Scan chain
   * - ``ring_tone``
     - ``u_ring``
     - ``ring_clk``
     - none, kept through a ring reset
     - chain 7
   * - ``cfg_tone``
     - ``u_cfg_cdc``
     - ``clk`` under the configuration clock gate
     - 0 on a core reset
     - the nearest of chains 0 to 6
   * - ``tone_copy[0]`` to ``tone_copy[7]``
     - ``u_tile_wr``
     - ungated ``clk``
     - none
     - the nearest of chains 0 to 6

Each new flip-flop is a scan flip-flop. It takes the clock net of its
counterpart in the synthesized patched netlist and joins the scan chain that
passes nearest in its clock domain, so the chain lengths differ from release
1.1's. ``cfg_tone`` is placed with the other active configuration registers.
New cells go into free sites, where filler cells make way, and no placed
standard cell or macro moves. The changed nets are routed incrementally, and
the database is then extracted, timed at both corners and passed through the
post-route hold repair stage.

The clock tree gives its double width and spacing rule only to the root and
first-level nets of each tree, and release 1.1's post-route stage takes it off
them before its own routing, so the start carries no rule. Routed without one,
a new wire may take the next track beside a clock root, and a ``ring_clk``
leaf did so beside the ``clk`` root in release 1.2. In release 1.2.1 the ECO
therefore gives the clock nets that it routes again the tree's rule, and the
``clk`` and ``ring_clk`` port nets, whose wires it keeps, the rule's spacing on
M4 to M7. On M1 to M3 the rule is left off those nets, because the router then
judges their kept pin connections beside the supply rails against it. The ECO
may add no coupling between the two clock trees beyond release 1.1's, and the
clock pin capacitance of its timing models stays within 1% of release 1.1's
(own check ``coupling``).

Release 1.2 has its own sign-off configuration (``signoff/rast_tone.toml``).
It includes the same locked limits as release 1.1, reads the design file of
the patched copy, and has its own targets and a ``[frozen]`` table whose start
is release 1.1's routed database. The equivalence and RTL comparison of the
sign-off command hold the ECO'd netlist to the synthesized patched RTL, and
its frozen comparison holds placement, pins, pin order and outline to the
start. The crossing entries name the new bits. The ECO writes its own scan chain list and
clone record from its final database, and the own checks ``scan_shift`` and
``clones`` of release 1.2 read those rather than release 1.1's.

Release 1.2.2 as a second ECO
-----------------------------

Release 1.2.2 mends the crossing of the tile count (section Status and tile
count) in the patched copy, and is laid out as a second functional ECO on
release 1.2.1's routed database. make builds release 1.2.1's database as
before and then runs ``flow/count_eco.tcl`` on it, followed again by release
1.1's post-route stage and finish. The two ECO scripts share their procedures
(``flow/eco_lib.tcl``), so the second one places, routes and checks its cells
as the first does. It adds cells and removes none:

- a scan flip-flop ``rst_delayed`` in ``u_cfg_cdc`` on a ``clk`` leaf, whose
  D pin takes the nearest net of the core reset's buffer tree with room for a
  sink, and an inverter for its true output,
- an AO21 at the D pin of each of the 16 Gray count registers, which feeds the
  register's own value back while ``rst_delayed`` is high,
- in the gate that gated each register's Gray code with the core reset, the
  reset input moves to ``rst_delayed`` of the same polarity. Where that gate
  also drives the counter's own next state (bit 15 in release 1.1), it stays
  as it is and a copy of it with the delayed reset serves the Gray register,
- a scan flip-flop ``count_hold`` in ``u_ring`` on a ``ring_clk`` leaf, with
  an inverter and an OA21 for its next state,
- in the ring copy's enable, the input that took the synchronized
  ``core_in_reset`` moves to ``count_hold`` of the same polarity. The script
  finds it as the first cell on that level's buffer and inverter tree whose
  output reaches the 16 copy registers and nothing else.

The new flip-flops take the names that synthesis of the patched copy gives
them and join the nearest scan chain of their clock. The script fails when a
gate or pin that it looks for is missing or ambiguous, and lists every pin
that it moved in its report.

The sign-off configuration ``signoff/rast_tone.toml`` judges release 1.2.2 on
the final database. The start of its ``[frozen]`` table stays release 1.1's
routed database, so its limits on moved and removed cells and on rerouted nets
count both ECOs together.
