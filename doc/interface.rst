Rasterizer slice interface
==========================

``rast`` is seen from outside only at its ports and through its ring
registers, and both are described here completely. A testbench written from
this manual alone can check the block cycle by cycle at the ports that have a
fixed timing, and word by word where only the order is fixed.

Ports
-----

Every input is sampled by a register next to its pin, and every output is
driven by a register next to its pin, except the scan outputs in ``func``
mode. Timing budgets are in the specification (section Constraints).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``fill_valid``
     - in
     - 1
     - clk
     - north
     - a fill word is offered
   * - ``fill_ready``
     - out
     - 1
     - clk
     - north
     - the fill unit takes a word at the next edge if ``fill_valid`` is high
   * - ``fill_sel``
     - in
     - 1
     - clk
     - north
     - 0 edge record, 1 feature record
   * - ``fill_last``
     - in
     - 1
     - clk
     - north
     - this word completes the bin set
   * - ``fill_data``
     - in
     - 64
     - clk
     - north
     - record
   * - ``tile_start``
     - in
     - 1
     - clk
     - north
     - request to render the next bin set
   * - ``tile_done``
     - out
     - 1
     - clk
     - north
     - one-cycle pulse, a tile is complete in its tile buffer
   * - ``fmt_valid``
     - out
     - 1
     - clk
     - east
     - a formatter beat is offered
   * - ``fmt_ready``
     - in
     - 1
     - clk
     - east
     - the formatter takes the beat at the next edge if ``fmt_valid`` is high
   * - ``fmt_last``
     - out
     - 1
     - clk
     - east
     - last beat of a tile (beat 511)
   * - ``fmt_data``
     - out
     - 64
     - clk
     - east
     - eight gray pixels
   * - ``pass_in``
     - in
     - 256
     - clk
     - west
     - blanking bus from the west neighbour
   * - ``pass_out``
     - out
     - 256
     - clk
     - east
     - ``pass_in`` delayed by exactly two cycles
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - a ring packet arrives
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - south
     - ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - a ring packet leaves
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - south
     - ring packet
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - 
     - south
     - scan chain inputs, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - 
     - south
     - scan chain outputs, tied low in the RTL until scan insertion

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both signals are high. ``fill_ready`` and ``fmt_valid`` are driven from
registers, so a sender sees them one cycle after the state that decided them.
``fmt_valid`` stays high and ``fmt_data`` and ``fmt_last`` stay unchanged
until the beat is taken. While ``fmt_ready`` stays high, the beats of a tile
leave in consecutive cycles. After ``fmt_ready`` has been low, the held beat
is taken at the first edge at which ``fmt_ready`` is high again, and
``fmt_valid`` may then be low at the next three edges.

Records
-------

Edge record, one word of an edge bank:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - ``a``
     - signed, blur widths per eighth of a pixel, binary point as in Number formats
   * - 23:12
     - ``b``
     - signed, as ``a``
   * - 43:24
     - ``c``
     - signed, blur widths, binary point as in Number formats
   * - 44
     - ``op``
     - 0 maximum, 1 minimum
   * - 45
     - ``eof``
     - last edge of its feature
   * - 63:46
     - 
     - zero

Feature record, one word of a feature bank:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 10:0
     - ``x0``
     - signed, eighths of a pixel from the tile centre
   * - 21:11
     - ``y0``
     - signed
   * - 32:22
     - ``x1``
     - signed
   * - 43:33
     - ``y1``
     - signed
   * - 51:44
     - ``first``
     - index of the first edge, 0 to 255
   * - 60:52
     - ``count``
     - number of edges, 0 to 256
   * - 63:61
     - 
     - zero

The box fields are 11 bits, so a feature that reaches past the tile keeps
its true extent. Upstream sends unclipped coordinates, saturated only at the
11-bit limits (−1024 and 1023). Upstream also enlarges the box of a feature
with a sharp corner so that the box widened by the walker radius contains
every pixel whose feature distance is below four blur widths. The block
trusts the box and renders nothing outside it.

Bits marked zero are ignored on input.

Number formats
--------------

Pixel ``p`` of a row (column 0 to 63, west to east) has its centre at
``x = 8p − 252`` and pixel row ``q`` (0 to 63, north to south) at
``y = 8q − 252``, in eighths of a pixel. Pixel ``l`` of a group (section Tile
buffer word and formatter beats) takes the beamlet correction ``dx[l]``,
``dy[l]`` (signed 3 bits, −4 to 3), also when 8 lanes compute the group in two
passes. Corrected coordinates therefore lie in −256 to 255.

The edge value ``d = a·x + b·y + c`` is exact in 23 bits. It is a distance in
blur widths with ``DIST_FRAC`` fraction bits, positive outside the half-plane.
``DIST_FRAC`` is given in the specification (section Number formats). For an
edge at unit blur-width scale, upstream scales the normal so that ``a`` and
``b`` carry ``DIST_FRAC`` fraction bits per eighth of a pixel and ``c`` carries
``DIST_FRAC`` fraction bits.

A feature's distance ``D`` is combined over its edges in issue order. The first
edge loads ``D = d``. Each later edge ``e`` sets ``D = min(D, d_e)`` when its
``op`` is 1 and ``D = max(D, d_e)`` when its ``op`` is 0. The ``op`` of the first
edge is not used. A convex polygon is therefore a list of edges with ``op`` 0.

Coverage of a feature is the profile ``P(D)`` of the specification (section
Number formats, Profile), an integer from 0 to 1023. ``P`` is 1023 below
−4 blur widths and 0 at or above 4 blur widths. Between those it follows one
of 64 linear segments, one every 1/8 blur width, each with its own base and
slope, rounded to nearest with ties up. The table and the arithmetic are given
bit-exactly in the specification (section Number formats) and in the reference
model, and the model is the authority for expected values.

A pixel's sum ``S`` starts at 0 for each group and adds the coverage of each
feature of the group, saturating at 1023. Its gray value is
``G = min(255, (S + 2) >> 2)``.

Tile buffer word and formatter beats
------------------------------------

A tile has 256 groups of 4 x 4 pixels, numbered ``g = 16·r + c`` with group
row ``r`` and column ``c``. Group ``g`` holds pixels ``p = 4c + i``,
``q = 4r + j`` for ``i, j`` in 0 to 3, and pixel ``(i, j)`` of the group is lane
``l = 4j + i``. The group's word is 128 bits with ``G`` of lane ``l`` in bits
``8l + 7 : 8l``, inverted while the active ``tone`` is 1 (section Tone).

The formatter port sends each tile as 512 beats. Beat ``2g`` is bits 63:0 of
word ``g`` (lanes 0 to 7) and beat ``2g + 1`` is bits 127:64 (lanes 8 to 15).
``fmt_last`` is high on beat 511 only. Tiles are sent in the order of their
``tile_done`` pulses, and the beats of two tiles never interleave.
``fmt_valid`` rises for the first beat of a tile at most four edges after the
edge at which ``tile_done`` rises, or at most five edges after the edge that
takes beat 511 of the previous tile if that is later.

Tone
----

Release 1.2 adds bit 2 of ``control``, ``tone``. While the active ``tone`` is
0, every lane's byte of a tile buffer word holds ``G`` as above. While it is 1,
the byte holds ``255 − G``, which is ``G`` with its 8 bits inverted. Pixels
outside every feature and the pixels of an empty group then read 255, and a
pixel with ``G`` at 255, which includes every saturated sum, reads 0. The sum,
its rounding and clamping, the order of words and beats, ``fmt_last``, tile
sequencing, the status flags and ``tile_count`` do not depend on the tone.

``tone`` is a shadow bit like the others. It is copied into the active
configuration only when a commit is applied, a ring reset keeps it, and a read
of ``control`` returns it as written. The active ``tone`` is 0 after a core
reset. A commit is applied only while no tile is begun or in the pipeline, so
every word of a tile is written with the tone that was active when the tile
began. A commit may be applied while the formatter port is still reading a
full tile buffer. That buffer keeps the values it was written with, and its
remaining beats leave unchanged. Only tiles that begin after the commit take
the new tone.

In release 1.1 bit 2 of ``control`` is not named, so a write of it has no
effect and a read returns 0.

Fill port
---------

A bin set is a sequence of edge records and feature records, in any
interleaving, ended by a word with ``fill_last``. Edge records are written to
the back edge bank at consecutive addresses from 0, and feature records to the
back feature bank at consecutive addresses from 0. The set's edge count ``E``
and feature count ``F`` are the numbers of each kind written.

Words beyond 256 edge records or 128 feature records are taken and dropped,
and set the sticky ``fill_overflow`` flag. A word with ``fill_last`` completes
the set even when it is itself dropped. Every set holds at least its word
with ``fill_last``. A set with no edge records or no feature records renders as
empty groups.

``fill_ready`` falls in the cycle after a word with ``fill_last`` is taken, so
the sender may have one more word taken at the next edge. That word belongs
to the next bin set and is held in the fill unit until the back bank is
free again. ``fill_ready`` stays low while the back bank holds a complete set,
and rises at the second edge after the begin at which the set moves to the
front. From an idle block whose back bank holds a complete set, with
``enable`` at 1 and no commit waiting, the begin is the second edge after the
edge that samples ``tile_start``. At all other times after the core reset has
ended, ``fill_ready`` is high, whatever ``fill_valid``. ``fill_valid`` may rise
and fall freely.

Tile sequencing
---------------

Each edge at which ``tile_start`` is sampled high is one request, also at
adjacent edges. The block holds up to two requests pending. A request that
arrives while two are pending is dropped and sets the sticky
``start_overrun`` flag. A sequencer may keep at most two starts outstanding
without their ``tile_done``, and never loses one that way.

A tile begins at an edge at which a request is pending, the back bank holds a
complete set, the previous tile has made its last edge read, the ``enable``
configuration bit is 1,
no configuration commit is waiting, and the tile buffer that the tile will use
is free. Tiles use tile buffers 0 and 1 alternately, starting with 0 after a
core reset. At the begin, the pending count drops by one, the banks swap, and
the back bank becomes free for the next set.

Each tile writes one word per group into its own tile buffer. ``tile_done``
pulses for one cycle after the last word of the tile is written. The
formatter port then sends the tile. A tile buffer is free again once beat
511 of its tile has been taken. The walk of the next tile may begin while the
last words of a tile are in the pipeline.

A tile of ``E`` issued edges and ``F`` features takes at most
``E + F + f0 + 22`` cycles from its begin to ``tile_done``, with ``f0``
features in group 0. When group 0's features, with their ``e0`` edges, come
first in index order, it takes about ``E + 22 + max(0, F + f0 − e0)``. With 8
lanes ``E`` counts both passes. Groups that no feature touches issue one
cycle each. In a sustained stream the walker latches the next tile's radius
and starts building its range table once every group of the current tile has
been selected, so part of that build is hidden behind the current tile's last
edges.

Walker rules
------------

A feature is rendered in the groups that its box, widened by the walker
radius ``R`` on each side, touches. Group column ``c`` spans ``x`` from
``32c − 256`` to ``32c − 225`` and group row ``r`` spans ``y`` from ``32r − 256``
to ``32r − 225``. The feature touches columns ``(x0 − R + 256) >> 5`` to
``(x1 + R + 256) >> 5`` and rows ``(y0 − R + 256) >> 5`` to ``(y1 + R + 256) >> 5``
(arithmetic shifts), clamped to 0 to 15.

A feature is skipped when its ``count`` is 0, when ``x0 > x1`` or ``y0 > y1``,
when ``first + count > E``, or when its widened box misses the tile. Only the
walk sees these cases, and none sets a flag.

The features of a group are rendered in ascending index order, and each
feature's edges in address order from ``first``. ``count`` is authoritative. An
edge whose ``eof`` bit does not match its position (set on an edge that is not
the feature's last, or clear on its last) sets the sticky ``format_error``
flag, and the edge is used as ``count`` places it.

Passthrough
-----------

``pass_out`` equals ``pass_in`` as it was two rising edges of ``clk`` earlier,
in every mode but scan shift, whatever the state of ``rst_n``. The bus has no
reset, and its value before two edges after power-up is unknown.

Ring packets
------------

A packet is one 32-bit word, taken from ``ring_in_data`` at a rising edge of
``ring_clk`` with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``write``
   * - 30:28
     - ``hop``
   * - 27:22
     - ``address``
   * - 21
     - ``response``
   * - 20
     - ``refused``
   * - 19:16
     - zero
   * - 15:0
     - ``data``

Every packet taken leaves on ``ring_out_valid`` and ``ring_out_data`` exactly
one ``ring_clk`` cycle later, one packet per cycle. A packet sampled at edge
``t`` is driven from edge ``t + 1``, and the next node samples it at edge
``t + 2``. A packet with ``response``
set leaves unchanged. Otherwise a packet with ``hop`` not zero leaves with
``hop`` decremented by one. A packet with ``hop`` zero is taken by this node. A
read leaves with the register's value in ``data`` and ``response`` set. A write
updates the register and leaves with ``response`` set and its ``data``
unchanged. A write that the node refuses leaves with ``response`` and
``refused`` set and changes nothing. Reads are never refused. A taken packet that is not refused leaves with
``refused`` at 0. Bits 19:16 leave as they arrived.

Ring registers
--------------

Values read from a register are zero in the bits that the table does not
name.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Function
   * - 0x00 to 0x0F
     - ``lane_corr[l]``
     - 2:0 ``dx``, 5:3 ``dy``
     - shadow
     - beamlet correction of lane ``l``, signed
   * - 0x10
     - ``radius``
     - 8:0
     - shadow
     - walker radius ``R``, unsigned, eighths of a pixel
   * - 0x11
     - ``control``
     - 0 ``enable``, 1 ``clear_status``, 2 ``tone``
     - shadow
     - tiles begin only with ``enable`` 1. ``clear_status`` clears the sticky flags when the commit is applied. ``tone`` 1 inverts the gray values of tiles that begin after the commit (section Tone, release 1.2)
   * - 0x12
     - ``commit``
     - 0 ``busy``
     - write, read
     - a write with bit 0 at 1 commits the shadow registers, and ``busy`` reads 1 from the commit until its handshake has ended
   * - 0x13
     - ``status``
     - 0 ``fill_overflow``, 1 ``start_overrun``, 2 ``format_error``, 3 ``core_in_reset``
     - read only
     - sticky flags of the core, and the core reset level
   * - 0x14
     - ``tile_count``
     - 15:0
     - read only
     - number of ``tile_done`` pulses since the core reset, modulo 65536

A shadow register is written by the ring and copied to the core only by a
commit. A write to a shadow register or to ``commit`` is refused while
``busy`` is 1. A write to ``commit`` with bit 0 clear is taken and does
nothing, and bits 15:1 are ignored. Writes to read-only or unmapped addresses
are refused. Reads of unmapped addresses return 0.

The core applies a commit when no tile is begun or in the pipeline. It then
copies every shadow register into the active configuration and, if
``clear_status`` is 1, clears the sticky flags. While a commit waits, no tile
begins. ``busy`` falls at most eight ring cycles after the core has applied
it, so software reads ``commit`` until it returns 0.

The status flags and the tile count reach the ring through synchronizers. A
read returns a flag as it was at most three ring cycles, and the count as it
was at most five ring cycles, before the edge that samples the read.

Around resets, ``tile_count`` reads as follows in release 1.2.2, with the
edges ``A`` and ``B`` of section Resets:

- A read during a core reset returns the number of ``tile_done`` pulses up
  to edge ``A + 1`` of the core reset, at which the port registers drop
  ``tile_done``. Reads in the first five ring cycles of the reset may return
  an older count, by the lateness above.
- When the core reset ends, the count returns to 0, and reads return 0 after
  the same lateness until a tile completes.
- At power-up, with both resets asserted, reads during the core reset return
  0.
- When a ring reset, counted up to its edge ``B``, overlaps a core reset, a
  read during the core reset returns 0 or the count from before it.

Resets
------

Both resets are active low and may be asserted or released at any time
without a relation to a clock edge. A reset that is low at one rising edge of
its clock acts as a complete reset of its domain, and a shorter pulse that no
edge samples is ignored. Each passes through a two-stage
synchronizer in its own domain, assertion and release alike. Counting edges
of the domain's clock after the reset pin changes, the synchronized reset
changes at the second edge, or at the third if the first stage resolves late.
Call that edge ``A`` after assertion and ``B`` after release.

Core reset, ``rst_n`` low:

- At edge ``A + 1`` the port registers drop ``fill_ready``, ``fmt_valid`` and
  ``tile_done``, while the rest of the core still runs, so a transfer at edge
  ``A + 1`` completes normally. The rest of the core is in reset from edge
  ``A + 2``. No transfer takes place at a later edge until the reset ends.
- Both bin banks become empty, any held word is dropped, pending requests are
  dropped, both tile buffers become free, the tile in progress and any tile
  not yet fully sent are abandoned, and the sticky flags are cleared.
  ``tile_count`` reads as given in section Ring registers.
- The active configuration returns to its defaults (corrections 0, radius 64,
  enable 1, tone 0). Software commits again after a core reset.
- The ring node, the shadow registers and a commit in progress are not
  affected. A commit that is waiting is applied after the reset ends. One that
  was already applied keeps ``busy`` until its handshake ends, and its values
  are lost to the reset.
- The passthrough keeps running.

The core leaves reset at edge ``B + 2``, and ``fill_ready`` rises at that edge.
A ``tile_start`` sampled at that edge or later is taken, and one sampled from
edge ``A + 1`` up to edge ``B + 1`` is ignored.

Ring reset, ``ring_rst_n`` low:

- A packet sampled at edge ``A`` or earlier leaves normally. A packet sampled
  from edge ``A + 1`` up to edge ``B + 1`` is dropped, and ``ring_out_valid``
  is low from edge ``A + 2`` until a packet sampled at edge ``B + 2`` or later
  leaves.
- The node and a commit in progress are cleared. ``busy`` may read 1 for up
  to eight ring cycles after the reset ends, until the core has dropped its
  acknowledge. ``tile_count`` reads as given in section Ring registers. The
  shadow registers keep their values. The core is not affected. A commit
  that the core has applied keeps its values there, and one that is still
  waiting in the core is withdrawn when the core sees the request fall,
  unless the core applies it in the same cycle.

A testbench can rely on edges ``A`` and ``B`` lying at the second or third
edge after the pin changes, so a packet or request sent at the first edge
after assertion is handled normally, and one sent at the fourth edge after
release is taken.

After power-up, both resets must be asserted with their clocks running for at
least four cycles, and ``rst_n`` must stay asserted until at least five
``ring_clk`` cycles after ``ring_rst_n`` was asserted, so that the core never
sees the unknown commit request of an unreset ring node. The shadow registers are undefined until written.
