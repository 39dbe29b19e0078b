Iksano-ROI interface
====================

This document gives everything that is seen at the ports and registers of
``iksano_roi``. The rules behind the results (tiles, layers, requantizer,
decoder, tracker and map builder) are in the Iksano-ROI specification.

It describes the specification's second revision, which release 1.4
implements. Releases 1.0 to 1.3 implement revision 1: their ``ID`` reads
0x524F4901, ``CONTROL[1]`` reads 0 and is ignored on a write, and ``irq``
follows the pending flag and ``CONTROL[0]`` only.

Ports
-----

All signal pins are on the north edge, in the order of this table from west to
east. Times are budgets in ``func`` mode, from the clock's mean arrival at the
block's registers. They are the same in both speed grades (1.125 GHz and
1.25 GHz) except at the scan ports, whose budget follows the core period.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - budget
     - function
   * - ``pix_tdata[63:0]``
     - in
     - ``clk_core``
     - 355 ps
     - one pixel, channel ``c`` in bits ``[8c+7:8c]``
   * - ``pix_tvalid``
     - in
     - ``clk_core``
     - 355 ps
     - beat valid
   * - ``pix_tready``
     - out
     - ``clk_core``
     - 355 ps
     - beat accepted when high with ``pix_tvalid``
   * - ``pix_tlast``
     - in
     - ``clk_core``
     - 355 ps
     - last beat of a tile
   * - ``pix_tuser``
     - in
     - ``clk_core``
     - 355 ps
     - first beat of a frame
   * - ``pix_tid[2:0]``
     - in
     - ``clk_core``
     - 355 ps
     - camera, sampled with the first beat of a frame
   * - ``wgt_tdata[63:0]``
     - in
     - ``clk_core``
     - 355 ps
     - half a weight word
   * - ``wgt_tvalid``
     - in
     - ``clk_core``
     - 355 ps
     - beat valid
   * - ``wgt_tready``
     - out
     - ``clk_core``
     - 355 ps
     - beat accepted when high with ``wgt_tvalid``
   * - ``wgt_tlast``
     - in
     - ``clk_core``
     - 355 ps
     - last beat of a load
   * - ``map_rd_en``
     - in
     - ``clk_core``
     - 445 ps
     - read request
   * - ``map_rd_addr[7:0]``
     - in
     - ``clk_core``
     - 445 ps
     - word address, 0 to 254
   * - ``map_rd_data[63:0]``
     - out
     - ``clk_core``
     - 445 ps
     - read data, 3 cycles after the request
   * - ``reg_req``
     - in
     - ``clk_reg``
     - 2.25 ns
     - register request
   * - ``reg_wr``
     - in
     - ``clk_reg``
     - 2.25 ns
     - 1 for a write
   * - ``reg_addr[7:0]``
     - in
     - ``clk_reg``
     - 2.25 ns
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - 2.25 ns
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - 2.25 ns
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - 2.25 ns
     - read data, valid while ``reg_ack`` is high
   * - ``irq``
     - out
     - ``clk_reg``
     - 2.25 ns
     - interrupt for a frame done or a stream error, a level
   * - ``clk_core``
     - in
     -
     -
     - core clock, 1.125 GHz or 1.25 GHz by speed grade
   * - ``rst_core_n``
     - in
     -
     - asynchronous
     - core reset, active low
   * - ``clk_reg``
     - in
     -
     -
     - register clock, 200 MHz
   * - ``rst_reg_n``
     - in
     -
     - asynchronous
     - register reset, active low
   * - ``scan_mode``
     - in
     -
     -
     - 1 in test, selects the reset pins directly
   * - ``scan_en``
     - in
     -
     -
     - 1 to shift, opens every clock gate
   * - ``scan_in[15:0]``
     - in
     - both
     - half the ``clk_core`` period, rounded down to whole picoseconds (444 ps or 400 ps)
     - chain inputs, 15 on ``clk_core`` (bits 0 to 14), bit 15 on ``clk_reg``
   * - ``scan_out[15:0]``
     - out
     - both
     - half the ``clk_core`` period, rounded down to whole picoseconds (444 ps or 400 ps)
     - chain outputs, in the same order

Hold ``scan_mode`` and ``scan_en`` at 0 in normal operation.

Pixel stream
------------

The pixel stream is AXI4-Stream. A beat is accepted at a rising edge of
``clk_core`` where ``pix_tvalid`` and ``pix_tready`` are both high. A frame is
84 tiles of 256 beats each (see the specification for the order).
``pix_tuser`` is set on the first beat of a frame, and ``pix_tlast`` on the
last beat of every tile. ``pix_tid`` is read on the first beat of a frame and
ignored on the others.

``pix_tready`` is a register output. It is high when the core is out of reset
and a tile is being loaded or a feature bank is free for the next tile, unless
the frame's 84 tiles have all been accepted and its maps have not yet swapped.
The same condition holds while the ingest discards beats, because any
discarded beat could be the ``pix_tuser`` beat that starts a tile. A bank that
a running tile will need as its next destination does not count as free, and
neither does the last free bank while a loaded tile waits to start. While the
next beat is the last of a frame and none is accepted, ``pix_tready`` is high
only in every other cycle.

Weight stream
-------------

A weight load is a burst of ``2 N`` beats, with ``N`` the word count register,
ending with ``wgt_tlast``. ``wgt_tready`` is a register output, high when the
core is out of reset and either no frame is active or a load is in progress.
Unless a load is in progress, it also drops for one cycle after an accepted
pixel beat that carries both ``pix_tuser`` and ``pix_tlast``. Beats that
arrive while ``wgt_tready`` is low wait at the source.

Offset-map port
---------------

A read request is ``map_rd_en`` high at a rising edge of ``clk_core`` (edge
0), with the word address on ``map_rd_addr``. The data of that word of the
front map is on ``map_rd_data`` after edge 2 and is sampled by the reader at
edge 3. A request can be made at every edge. The front map is the one that was
in front at edge 0, even when the maps swap at edge 1 or 2. Address 255 reads
zero, and every address reads zero until the first swap after a core reset.
``map_rd_data`` is zero in a cycle that answers no request.

Word ``w`` holds blocks ``8w`` to ``8w + 7`` of the 60x34 block raster, block
``b`` in bits ``[8 (b mod 8) + 7 : 8 (b mod 8)]``, each a signed QP offset.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. The block raises ``reg_ack``, with ``reg_rdata``
valid for a read (zero for a write). The master then lowers ``reg_req``, and
the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.
``reg_ack`` rises 4 to 6 ``clk_reg`` cycles after the ``clk_reg`` edge that
first samples ``reg_req`` high with both clocks at their rated rates, and
within 5 ``clk_reg`` cycles plus 6 ``clk_core`` cycles at any allowed ratio
(Iksano-ROI integration notes, section Clocks and resets).

While the core is in reset, no request is acknowledged. A request made while
the core is in reset, or pending when it enters reset, is performed after the
core leaves reset, and acknowledged then. A register reset ends the
handshake with no acknowledge once it reaches the adapter, 3 ``clk_reg``
cycles after ``rst_reg_n`` falls. Until then ``reg_ack`` can still rise for
the request in progress, so ignore ``reg_ack`` while ``rst_reg_n`` is low. A
request that has already reached the core is performed there, and the master
repeats it. The adapter leaves a register reset 3 ``clk_reg`` cycles after
``rst_reg_n`` rises. A request that the master holds at the next
``clk_reg`` edge, acknowledged or not, is taken as a new one and performed
again, so a master that holds its request through the reset must not
repeat it. ``reg_ack`` rises for the repeat only at an edge that samples
``reg_req`` high, and only if no edge since the repeat was taken has sampled
it low. Otherwise the repeat's acknowledge is dropped, and the master's next
request is taken 2 ``clk_reg`` cycles after the core's acknowledge of the
repeat has reached the adapter. Its ``reg_ack`` then rises as for any
request, which at the rated rates is up to 12 ``clk_reg`` cycles after the
edge that first samples it.

Registers
---------

Addresses are word addresses. Unlisted addresses read zero and ignore writes.
Fields not listed read zero. Write-only registers read zero. Every register
resets to the value shown on a core reset. A register reset leaves them
unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x524F4902
     - block identifier and version (``[7:0]`` is the specification's
       revision)
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - ``[0]`` frame interrupt enable, ``[1]`` error interrupt enable
   * - 0x02
     - ``STATUS``
     - read
     - 0x40
     - see below
   * - 0x03
     - ``ERROR_CLEAR``
     - write
     -
     - ``[1]`` clears the weight error flag, ``[2]`` the pixel error flag
   * - 0x04
     - ``IRQ_ACK``
     - write
     -
     - ``[7:0]`` sequence number, clears the pending flag when equal to the
       front map's
   * - 0x05
     - ``MAP_RELEASE``
     - write
     -
     - ``[7:0]`` sequence number, releases the front map when equal to the
       front map's
   * - 0x06
     - ``WEIGHT_WORDS``
     - read, write
     - 0
     - ``[8:0]`` words in a weight load, 1 to 256
   * - 0x07
     - ``THRESHOLD``
     - read, write
     - 0
     - ``[7:0]`` face threshold, ``[15:8]`` salient-region threshold, signed
   * - 0x08
     - ``GATE``
     - read, write
     - 0
     - ``[7:0]`` matching gate in downscaled pixels
   * - 0x09
     - ``RETIRE``
     - read, write
     - 0
     - ``[3:0]`` frames without a match before a track retires
   * - 0x0A
     - ``OFFSET``
     - read, write
     - 0
     - ``[7:0]`` face offset, ``[15:8]`` salient-region offset, signed
   * - 0x0B
     - ``BUDGET``
     - read, write
     - 0
     - ``[11:0]`` per-frame budget of offset magnitudes
   * - 0x0C
     - ``FRAME_COUNT``
     - read
     - 0
     - ``[15:0]`` maps swapped since reset
   * - 0x10 to 0x12
     - ``LAYER0`` to ``LAYER2``
     - read, write
     - 0
     - ``[4:0]`` ``C_in - 1``, ``[9:5]`` ``C_out - 1``, ``[10]`` ReLU,
       ``[14:11]`` ``S - 16``, ``[23:16]`` weight base, ``[31:24]`` constant
       base

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - weights loaded
   * - ``[1]``
     - weight error
   * - ``[2]``
     - pixel error
   * - ``[3]``
     - interrupt pending
   * - ``[4]``
     - frame active
   * - ``[5]``
     - back map ready, waiting for a release
   * - ``[6]``
     - front map released
   * - ``[7]``
     - weight load in progress
   * - ``[15:8]``
     - front map's sequence number
   * - ``[18:16]``
     - camera of the front map
   * - ``[19]``
     - a bank holds a loaded tile, or a tile is running its layers (the
       decoder, tracker and map builder do not count)

A read takes all ``STATUS`` flags at one ``clk_core`` edge. Counting as edge
1 the edge that accepts a stream beat, a read taken at edge 3 or later shows
that beat in ``STATUS[0]``, ``[1]``, ``[2]``, ``[4]`` and ``[7]``.

Interrupt
---------

``irq`` is high when the pending flag is set and ``CONTROL[0]`` is set, or
when either error flag (``STATUS[1]`` or ``STATUS[2]``) is set and
``CONTROL[1]`` is set. The pending flag is set at every swap and cleared by
``IRQ_ACK``. The error flags are set by the weight and pixel streams (see the
specification, sections Weights and Pixel stream framing) and cleared by
``ERROR_CLEAR``.

The level is formed in the core, registered there and synchronized to
``clk_reg``, so ``irq`` follows a change of a flag or an enable within one
``clk_core`` cycle and three ``clk_reg`` cycles. A write that clears the last
term that holds the level (``IRQ_ACK``, ``ERROR_CLEAR`` for the flags that
are set, or ``CONTROL`` with the enable of that term clear) drops ``irq`` in
the same way, while a term that still holds keeps ``irq`` high with no gap.
With ``CONTROL[1]`` at 0 the error flags do not reach ``irq``, as in revision
1 of the specification.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - pixel beat while every bank is busy
     - ``pix_tready`` is low, the beat waits at the source
   * - weight beat and the first pixel beat of a frame in the same cycle,
       both ready
     - both are accepted, the load runs, and no tile starts before its last
       beat
   * - weight beat during an active frame, no load in progress
     - ``wgt_tready`` is low until the frame's swap
   * - map read at the swap edge, or one or two edges before it
     - answered from the map that was in front at the read's edge 0
   * - map read while the builder writes the back map
     - no conflict, the two maps are separate macros
   * - swap and ``IRQ_ACK`` in the same cycle
     - the swap wins, the pending flag stays set, and the write compares with
       the new sequence number
   * - swap and ``MAP_RELEASE`` in the same cycle
     - cannot happen, since a swap needs the released flag that the write would
       set
   * - ``MAP_RELEASE`` or ``IRQ_ACK`` repeated after a register reset
     - no second effect, since the sequence number no longer matches once the
       maps have swapped
   * - ``ERROR_CLEAR`` and a new error in the same cycle
     - the new error wins, and the flag stays set. With ``CONTROL[1]`` set,
       ``irq`` stays high.
   * - ``ERROR_CLEAR`` or ``IRQ_ACK`` while another term of ``irq`` holds
     - ``irq`` stays high
   * - register access during a core reset
     - held pending, performed and acknowledged after the reset
   * - register access during a register reset
     - no acknowledge, the master repeats it
   * - register write during a frame or a weight load
     - takes effect at once. ``LAYER0`` to ``LAYER2``, ``THRESHOLD``,
       ``GATE``, ``RETIRE``, ``OFFSET`` and ``BUDGET`` must be written only
       while no frame is active (``STATUS[4]`` low), and ``WEIGHT_WORDS``
       only while no weight load is in progress (``STATUS[7]`` low). The
       engine does not check this.
