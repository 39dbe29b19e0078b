Iksano-ROI specification
========================

Iksano-ROI is the region-of-interest engine of the surveillance encoder SoC.
It takes 96x54 downscaled frames from eight cameras, runs a three-layer
convolutional detector over each frame in tiles, tracks the detected boxes of
each camera across frames, and builds a map of signed QP offsets, one for each
32x32 block of the 1080p frame, which the encoder's rate control reads.

The block is one flat ASAP7 hard macro, ``iksano_roi``, in two speed grades.
Its core clock runs at 1.125 GHz, the specification's target, or at 1.25 GHz
in the faster grade, both at the SS corner (0.63 V, 100 C) with hold met at
FF. The grades share the function, the RTL, the outline, the pins and one
layout, which is built for 1.25 GHz. This document fixes every rule that the
RTL, the reference model (``model/``) and the testbench share.
What is seen at the ports and registers is given in the interface document
(Iksano-ROI interface), and the floorplan in the floorplan document.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module and sign-off level
     - ``iksano_roi``
   * - sizing parameter
     - ``PIXELS``, pixels computed in parallel, 4 (accepted 2 to 5)
   * - core clock
     - ``clk_core``, 888.88 ps (1.125 GHz) or 800 ps (1.25 GHz)
   * - sign-off configurations
     - ``iksano_roi`` at 888.88 ps, ``iksano_roi_1250`` at 800 ps, on the
       same layout
   * - register clock
     - ``clk_reg``, 5 ns (200 MHz), asynchronous to ``clk_core``
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - resets
     - ``rst_core_n`` and ``rst_reg_n``, active low, one for each clock domain
   * - bench figures
     - ``FIGURE cycles_per_pixel``, ``FIGURE pixels_parallel``,
       ``FIGURE requant_latency_cycles``

Frames and tiles
----------------

A frame is 96 columns by 54 rows of pixels with up to 8 INT8 channels. The
downscaler sends it as 84 tiles in raster order of tiles, 12 tiles across
(``tx`` = 0 to 11) and 7 down (``ty`` = 0 to 6). Tile (``tx``, ``ty``) holds
the 16x16 input pixels whose frame coordinates are

    x = 8 tx - 4 + i,  y = 8 ty - 4 + j,  for i, j = 0 to 15.

Pixels outside the frame arrive as zeros. Each tile is sent as 256 beats in
raster order (``j`` outer, ``i`` inner). The engine counts beats and tiles
itself, so the position of every beat follows from its place in the frame.

The detector has three 3x3 layers without padding. A layer with an input of
``W`` x ``W`` pixels gives ``W - 2`` x ``W - 2`` output pixels, so a tile goes
from 16x16 through 14x14 and 12x12 to 10x10. Output pixel (i, j) of the last
layer, i and j from 0 to 9, lies at frame position

    x = 8 tx - 1 + i,  y = 8 ty - 1 + j.

The detection decoder judges only the inner 8x8 pixels (i and j from 1 to 8),
which tile the frame without overlap. Positions outside the frame (x < 0,
x > 95, y < 0 or y > 53) are never candidates and never neighbours in the
3x3 comparison.

Feature banks and their roles
-----------------------------

A feature word holds 16 INT8 channels of one pixel, channel ``c`` in bits
``[8c+7:8c]``. Tile pixel (i, j) of any layer is stored at address
``16 j + i``, whatever the layer's width.

The four feature banks are single-port. Each bank is in one of five states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - free
     - holds nothing of use
   * - loading
     - the pixel ingest writes the tile being received
   * - loaded
     - holds a complete input tile that has not started
   * - source or destination
     - read or written by the layer that runs
   * - decode
     - holds the last layer's output until the decoder has read it

The pixel ingest takes the lowest-numbered free bank when the first beat of a
tile is accepted, and marks it loaded after the tile's last beat. The ingest
writes channels 0 to 7 of each beat into bits ``[63:0]`` and zeros into bits
``[127:64]``.

The tile sequencer starts a tile when a bank is loaded, the weights are
loaded (see below), no weight load is in progress, and a free bank is left
after those held for the running tile's next layer and for a tile whose
first beat the pixel ingest may be about to accept.
For each layer it takes the lowest-numbered free bank as destination. The
source of layer 1 is the loaded bank, and the source of each later layer is
the previous layer's destination. A source bank is freed when its layer's last
read has been made. The destination of layer 3 becomes the decode bank, and is
freed when the decoder has read it. Tiles run in the order in which they were
received, and one tile runs at a time.

Because a layer reads one bank and writes another, and the ingest and the
decoder use banks of their own, no bank is ever asked for two accesses in one
cycle.

Layers
------

Each of the three layers is set by a layer register (see the interface
document). Layer ``L`` has ``C_in`` input channels (1 to 16), ``C_out``
output channels (1 to 16), a shift ``S`` (16 to 31), a ReLU flag, a weight
base address and a constant base address in the weight bank. Layer 1 reads
the ingest's channels, of which channels 8 to 15 are zero. The last layer
must have at least 4 output channels, since the decoder reads channels 0 to 3.

For each output pixel (i, j) and output channel ``o`` the layer computes the
24-bit two's-complement sum

    acc = sum over ky, kx in 0..2 and c < C_in of  in[c](i + kx, j + ky) * w[o][c][ky][kx]

where ``in`` and ``w`` are signed INT8. The sum cannot overflow 24 bits
(16 x 9 x 128 x 128 < 2^23). Channels ``o`` >= ``C_out`` of the output word
are written as zero.

Requantizer arithmetic
~~~~~~~~~~~~~~~~~~~~~~

Each output value is converted to INT8 from ``acc`` (signed 24 bits), the
channel's ``bias`` (signed 24 bits) and ``scale`` (unsigned 16 bits), and the
layer's ``S`` and ReLU flag:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bias add
     - ``sum = acc + bias``, signed 25 bits, exact
   * - scale
     - ``product = sum * scale``, signed 41 bits, exact
   * - round and shift
     - ``rounded = (product + 2^(S-1)) >> S``, arithmetic shift (round half up)
   * - ReLU
     - if the flag is set and ``rounded`` < 0, ``rounded = 0``
   * - saturate
     - ``out = min(127, max(-128, rounded))``

Weight and constant words
~~~~~~~~~~~~~~~~~~~~~~~~~

The weight bank holds 256 words of 128 bits. A layer with ``C_out`` > 4 runs
``P = ceil(C_out / 8)`` passes of 8 output channels and uses the 8x2 layout.
A layer with ``C_out`` <= 4 runs one pass and uses the 4x4 layout.

.. list-table::
   :header-rows: 1

   * - layout
     - words per tap and pass
     - word address
     - weight ``w[8p+o][c][ky][kx]`` at bits
   * - 8x2
     - ``Q = ceil(C_in / 2)``
     - ``W_base + (9p + t) Q + floor(c / 2)``
     - ``[64 (c mod 2) + 8o + 7 : 64 (c mod 2) + 8o]``, o = 0 to 7
   * - 4x4
     - ``Q = ceil(C_in / 4)``
     - ``W_base + t Q + floor(c / 4)``
     - ``[32 (c mod 4) + 8o + 7 : 32 (c mod 4) + 8o]``, o = 0 to 3

Here ``t = 3 ky + kx``. Unused weight slots must be zero, and the engine
does not check this.

Each pass has three constant words at ``K_base + 3p``, ``K_base + 3p + 1`` and
``K_base + 3p + 2``. Channel ``8p + k`` (k = 0 to 7) is in word
``K_base + 3p + floor(k / 3)``, slot ``k mod 3``. Slot ``s`` holds the bias in
bits ``[40s+23:40s]`` and the scale in bits ``[40s+39:40s+24]``. Bits
``[127:120]`` and slot 2 of the third word are unused. These bits and the
constant slots of channels ``C_out`` and above may hold any value.

The reference network (4 to 16, 16 to 16 and 16 to 4 channels) takes 36, 144
and 36 weight words and 6, 6 and 3 constant words, 231 of the 256.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer forms pixel groups of ``PIXELS`` consecutive output pixels in
raster order of the layer's output, wrapping across rows. The last group of a
layer may be partial, and its missing lanes are computed but never written.
For each group the sequencer runs the passes in order. A pass has 9 tap steps
(``t`` = 0 to 8). A tap step lasts ``T = max(C_in, PIXELS)`` cycles, and in
its first ``C_in`` cycles the array takes input channel ``c`` = 0, 1, ... of
every pixel lane. Passes and groups follow one another with no idle cycle, so
a layer of ``G`` groups spans ``G P 9 T - (T - C_in)`` cycles from its first
accumulate to its last, since the last tap step ends with its last input
channel.

For the 16-to-16 layer at ``PIXELS`` = 4 this is 2 x 9 x 16 = 288 cycles for
a group of 4 pixels, 72 cycles per output pixel. The bench's figure
``cycles_per_pixel`` is the number of cycles from that layer's first
accumulate to its last, plus one, divided by its 144 output pixels.

A read or write of a bank is said to take place in the cycle in which the
macro's enable is presented (the macro captures it at the end of that cycle).
An accumulate takes place in the cycle in which the accumulator's adder works
on the products (the accumulator loads at the end of it). The pipeline fixes
two offsets that the bench uses, since it sees only the banks:

* a layer's first accumulate is exactly ``PIXELS + 4`` cycles after its first
  source read, and
* the next layer's first source read is exactly 17 cycles after a layer's last
  accumulate (below).

Latency bound
~~~~~~~~~~~~~

The sequencer starts the next layer's first source read exactly 17 cycles
after the current layer's last accumulate (cycle ``a``, at ``a + 17``), and
the first layer of the next tile no earlier than that. The last destination
word of the layer must therefore be written by cycle ``a + 16``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - snapshot of the accumulators
     - 1
   * - issue of 8 x ``PIXELS`` values to 4 lanes, in pixel order
     - 2 x ``PIXELS``
   * - requantizer stages
     - 3
   * - staging to bank write
     - 1
   * - total at ``PIXELS`` = 4
     - 13, against a bound of 16

The bench reports ``requant_latency_cycles`` as the largest difference, over
the layer boundaries inside the tiles of the workload, between a layer's last
accumulate (the next layer's first source read less 17) and the cycle in which
its last destination word is written. The path has the same length for the
last layer of a tile.

Detection decoder
-----------------

When a tile's last layer is done, the decoder reads the decode bank. For each
class (0 face, from channel 0; 1 salient region, from channel 1) and each
inner output pixel inside the frame, the pixel is a detection when

* its score is at least the class's threshold (signed), and
* it is strictly greater than every in-frame neighbour earlier in raster
  order (the row above, and the pixel to its left), and greater than or
  equal to every in-frame neighbour later in raster order (the pixel to its
  right, and the row below).

A plateau of equal scores therefore keeps exactly its first pixel in raster
order. The detection carries the class, the centre (frame x and y of the
pixel), the width and height (channels 2 and 3, negative values taken as 0,
in downscaled pixels) and the score. Detections leave the decoder tile by
tile, in the order in which the tiles were received, and in raster order of
the inner pixels within a tile, face before salient region at the same pixel.
Two neighbouring pixels are never both detections of one class, so a tile
gives at most 16 detections of each class.

Tracker
-------

The track table holds 16 tracks for each of the 8 cameras, camera ``k``'s
track ``n`` at address ``16 k + n``. A track holds its class, its box (centre
x and y, width and height, each in quarter pixels, that is with 2 fraction
bits), its score and a miss count. A valid flag for each of the 128 entries
and a matched flag for each of the current frame's 16 tracks live in
registers. The matched flags are cleared when a frame starts.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - centre x, quarter pixels (0 to 383)
     - ``[8:0]``
   * - centre y, quarter pixels (0 to 215)
     - ``[16:9]``
   * - width, quarter pixels (0 to 508)
     - ``[25:17]``
   * - height, quarter pixels (0 to 508)
     - ``[34:26]``
   * - score
     - ``[42:35]``
   * - miss count
     - ``[46:43]``
   * - class
     - ``[47]``
   * - unused, written as zero
     - ``[63:48]``

For each detection, in the order in which the decoder gives them, the tracker
takes the detection's box in quarter pixels (``4x``, ``4y``, ``4w``, ``4h``)
and looks, among the camera's valid tracks of the same class that are not yet
matched in this frame, for the nearest one by the distance
``|track x - 4x| + |track y - 4y|``. A track is in the gate when its distance
is less than ``4 G``, with ``G`` the gate register. On equal distance the
lower track number wins.

* Match: each of the four box fields moves by a quarter of the difference,
  ``field += (d + 2) >> 2`` with ``d = detection - field`` (arithmetic shift,
  so the quarter step is rounded half up). The score is replaced by the
  detection's, the miss count is cleared and the track is marked matched.
* No match: the detection starts a track in the lowest-numbered invalid entry
  of the camera, with the detection's box and score, miss count 0, and marked
  matched. With no invalid entry the detection is dropped.

No track is filtered twice in one frame, and a second object inside the gate
of a matched track starts a track of its own.

When the frame's last detection has been handled, every valid track of the
camera that was not matched in this frame has its miss count raised by one,
and is retired (valid flag cleared) when the count reaches or exceeds the retire
register's value (a value of 0 acts as 1).

Map builder
-----------

The offset map has one signed 8-bit offset for each 32x32 block of the 1080p
frame, 60 blocks across and 34 down, 2,040 blocks. Block ``b = 60 by + bx`` is
in word ``floor(b / 8)`` (words 0 to 254), bits ``[8 (b mod 8) + 7 : 8 (b mod 8)]``.

After the tracker's end-of-frame step, the map builder takes the camera's
valid tracks (matched in this frame or not). The region offset of a track is
the offset register's field for its class. The builder finds the smallest
``k`` from 0 to 8 such that the sum over these tracks of ``|offset| >> k`` is
at most the budget register, and shifts every offset by ``k`` as a magnitude
toward zero (``sign(offset) (|offset| >> k)``). With ``k`` = 8 every offset is
zero, so a budget of 0 gives an empty map.

A track covers the blocks from ``bx0`` to ``bx1`` and from ``by0`` to ``by1``:

    x0 = max(0, cx - (w >> 1)),  x1 = min(383, cx + (w >> 1))
    y0 = max(0, cy - (h >> 1)),  y1 = min(215, cy + (h >> 1))
    bx0 = floor(5 x0 / 32), bx1 = floor(5 x1 / 32), by0 = floor(5 y0 / 32), by1 = floor(5 y1 / 32)

with the box fields in quarter pixels. One downscaled pixel is 20 pixels of
the 1080p frame, so a quarter pixel is 5 pixels and a block is 32 pixels.

Each block takes the strongest shifted offset of the tracks that cover it,
that is the one of largest magnitude, and on equal magnitude the negative one.
A block that no track covers takes 0. The builder writes all 255 words of the
back map.

Map swap
~~~~~~~~

There are two offset maps, front and back. The offset-map port reads the
front map, and the builder writes the back map. The front map carries a
sequence number (8 bits, 0 after reset) and a released flag, which is set
after reset. When the builder has written the back map and the front map is
released, the maps swap: the back map comes to the front, the sequence number
rises by one, the released flag is cleared and the interrupt's pending flag is
set. A
release write releases the front map only when it carries the front map's
sequence number, so a repeated release has no second effect.

At every accepted ``PIXELS`` the back map is written, and ``STATUS[5]`` set
or the maps swapped, at most 5,927 ``clk_core`` cycles after the last feature
bank write of the frame's last tile:

    5,927 = 4 + (1 + 64 x 12 + 1) + 32 x 26 + (16 x 4 + 1) + (1 + 9 x 19 + 255 x 16 + 3) + 1

The terms are the decoder's start, its 64 pixels, 26 tracker cycles for each
of up to 32 detections, the tracker's end-of-frame step over 16 tracks, the
builder's nine sums and 255 words, and the swap. None of them depends on
``PIXELS``. The decoder and tracker have finished the earlier tiles by then,
because a tile's layers take longer than the decoding and tracking of one
tile. With the smallest layers (one input channel, one output channel in
layers 1 and 2, four in layer 3) the three layers span at least 3,951 cycles
at any accepted ``PIXELS`` (3,951 at 4, 3,957 at 2, 3,990 at 3 and 3,993 at
5, from the span formula of section Schedule and throughput), and decoding
and tracking one tile take at most 4 + 770 + 32 x 26 = 1,606 cycles.

Each read on the offset-map port carries the front-map select of the cycle in
which it was sampled, and is answered from that map. Until the first swap
after a core reset, ``map_rd_data`` reads zero.

Frame control
~~~~~~~~~~~~~

A frame starts when the ingest accepts a beat with ``pix_tuser`` set. It is
active until its swap. The engine accepts no pixel beat after the frame's
84th tile until the swap, and accepts no weight beat during an active frame
unless a weight load had already started.

Weights
-------

A weight load writes words 0, 1, ... of the weight bank from the weight
stream, two beats a word, the first beat in bits ``[63:0]``. A load starts at
the first weight beat accepted when no load is in progress, and ends at the
beat with ``wgt_tlast``. The weights-loaded flag is cleared when a load
starts, and set at its end only when ``wgt_tlast`` came on beat
``2 N - 1`` of the load, with ``N`` the word count register (1 to 256).
Any other end sets the weight error flag and leaves the weights-loaded flag
clear. Beats past beat ``2 N - 1`` are accepted and dropped. While a load is
in progress, no tile starts, and tiles start only while the weights-loaded
flag is set. A frame that starts while the weights are not loaded, or during
a load that ends with the weight error, runs no tile, and weight beats are
refused while it is active, so it waits until a core reset. Reset the core to
recover. The weights stay in the bank across frames and across a register
reset, and the weights-loaded flag is cleared by a core reset.

Pixel stream framing
--------------------

After a core reset, and after a framing error, the ingest discards pixel beats
until a beat with ``pix_tuser`` set, which is beat 0 of tile 0 of a new frame.
Between frames, a beat without ``pix_tuser`` is discarded without an error.
The beat that carries a framing error is discarded too.
A framing error is a ``pix_tlast`` that is set on a beat other than the last
of a tile or clear on the last beat of a tile, or a ``pix_tuser`` on a beat
other than the first of a frame (``pix_tuser`` and ``pix_tlast`` on one beat
are an error). It sets the pixel error flag and abandons the tile being
loaded, while tiles already received still run. The next beat with
``pix_tuser`` then starts a new frame at tile 0. The tracks and the map of a
frame interrupted this way are not defined, so the host should reset the core
to recover from a framing error in mid-frame.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - domain
     - contents
     - gating
   * - ``clk_core``
     - everything except the register port adapter and the interrupt output
     - a clock gate for each lane register set, requantizer lane, snapshot,
       staging, decoder, tracker and map builder
   * - ``clk_reg``
     - register port adapter, interrupt output
     - none

Every flop has a synchronous reset or none. Every clock gate's enable includes
the synchronized reset, so each gated flop sees its reset. ``scan_en`` drives
the test enable of every clock gate, and ``scan_mode`` selects each reset pin
directly in place of its synchronizer's output.

The constraints of both modes take the core period in ps from the
environment variable ``CORE_PERIOD``, which is 800 unless it is set. Sign-off
of ``iksano_roi`` sets it to 888.88. The bounds below that are given in
``clk_core`` periods follow it.

Core reset
~~~~~~~~~~

``rst_core_n`` enters a three-stage synchronizer on ``clk_core``, whose output
stops both streams (``pix_tready`` and ``wgt_tready`` low). The core's state
is reset 32 cycles later, through a 32-stage delay line, so that the register
clock domain has blocked acknowledges before the core's registers are cleared
(see Register port crossing below). The core leaves reset 32 cycles after the
synchronizer's output releases. Counting as edge 1 the first ``clk_core``
edge that samples ``rst_core_n`` low, a stream beat can still be accepted at
edges 1 to 4 and none from edge 5. Counting as edge 1 the first edge that
samples it high again, beats are accepted again from edge 37.

``rst_core_n`` must be low for at least 48 ``clk_core`` cycles followed by 4
``clk_reg`` cycles (62.7 ns at 1.125 GHz and 58.4 ns at 1.25 GHz, with
``clk_reg`` at 200 MHz), with both clocks running. The ``clk_reg`` cycles let
the cleared pending flag reach the ``irq`` output register before the reset
ends. At power-up that register can leave its own reset while the flag behind
it is still unknown, and with 48 ``clk_core`` cycles alone ``irq`` could show
a false interrupt for one ``clk_reg`` cycle. A core reset alone clears the
engine, its registers, the valid flags of the track table, the written flags
of both maps, the weights-loaded flag and the interrupt's pending flag. The
SRAM contents are kept but are never used without their flags.

Register reset
~~~~~~~~~~~~~~

``rst_reg_n`` enters a three-stage synchronizer on ``clk_reg`` and must be low
for at least 4 ``clk_reg`` cycles. A register reset alone clears the register
port adapter and the ``irq`` output register. A request that has already
reached the core completes there, and the master, which sees no acknowledge,
repeats it. ``irq`` follows the core's interrupt level again within 4
``clk_reg`` cycles of the reset's end.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The adapter on ``clk_reg`` registers the port's inputs, and forwards a
request to the core by a four-phase handshake: it holds the address, data and
direction stable and raises its request, the core performs the access and
raises its acknowledge with the read data held stable, the adapter captures
the data and raises ``reg_ack``, and both sides lower their signals in turn.
Each handshake signal crosses through a two-stage synchronizer.

``rst_core_n`` also enters a three-stage synchronizer on ``clk_reg``. While its
output shows the core in reset, the adapter raises no ``reg_ack`` and keeps
its request pending. The request is performed once the core is out of reset,
and acknowledged then. While the ``clk_reg`` period is at most 8 ``clk_core``
periods, the core's 32-cycle reset delay (28.4 ns at 1.125 GHz, 25.6 ns at
1.25 GHz) is at least that synchronizer's worst latency (4 ``clk_reg``
cycles, 20 ns at 200 MHz), so an acknowledge that the adapter accepts always
carries data of the core before its reset. The adapter starts its next
request without waiting to see the core's acknowledge fall, which takes up to
4 ``clk_core`` cycles, so ``clk_core`` must run at least as fast as
``clk_reg``. A register reset can also end a request whose acknowledge is
still on its way, which the adapter then takes for the next request unless
``clk_core`` runs at least three times as fast as ``clk_reg`` (Iksano-ROI
integration notes, section Clocks and resets).

A register reset clears the adapter's registered request pin, so a request
that the master still holds when the reset ends is taken as a new one and
performed again. When its acknowledge comes back, the adapter loads
``reg_ack`` from ``reg_req`` as sampled at that edge, and-ed with the
registered request pin, which falls at the first edge that samples
``reg_req`` low and stays low while the command fields are held. A master
that has lowered the request, and perhaps raised its next one, therefore
gets no acknowledge for the repeat. The adapter takes the next request at
the second edge after it has accepted the repeat's acknowledge, when the
hold on the command fields has fallen.

The interrupt's pending flag, the error flags and both enables live in the
core, which registers the interrupt level from them (see the interface
document, section Interrupt). The level crosses to ``clk_reg`` through a
two-stage synchronizer and drives the ``irq`` output register, so a reset of
either side leaves ``irq`` and the status consistent.

Every crossing, and every path from a reset pin, is bounded by a maximum
delay of one functional ``clk_core`` period of the grade (888.88 ps or
800 ps), in ``shift`` as in ``func``.

Scan
----

Full scan uses 16 chains, 15 on ``clk_core`` and 1 on ``clk_reg``, so that no
chain crosses domains. Flops are swapped to scan flops and stitched by
location in the flow. The scan ports stand in the RTL, with ``scan_out`` tied
low until the chains are stitched.

Pipeline
--------

The convolution path has these stages, each sized for at most 600 ps of logic
at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - operand
     - bank read data into the lane registers, channel select, weight half select
   * - broadcast
     - copies of the feature, weight, clear and valid registers
   * - multiply
     - partial products compressed to carry-save form
   * - accumulate
     - carry-save rows and accumulator into a 24-bit carry-propagate add, with
       the clear and valid selects, in one cycle
   * - snapshot and issue
     - accumulators copied at the end of a pass, 4 values a cycle to the lanes
   * - requantizer 1
     - issue select, 25-bit bias add, and selection of the scale's radix-4
       digits for the channel's half
   * - requantizer 2
     - selection of the partial products, and their compression with the
       rounding constant to two rows
   * - requantizer 3
     - carry-propagate add, arithmetic shift, ReLU and saturation
   * - writeback
     - staging of pass 1 results and the 128-bit bank write

The arithmetic stages judged for balance are multiply, accumulate and the
three requantizer stages. The specification's spread limit holds their worst
setup slacks at SS in ``func`` within 12% of the core period of one another,
which is 106.6 ps at 888.88 ps and 96.0 ps at 800 ps. No register drives
more than 24 sinks, counted through buffers and inverters to the first logic
or register input.

The balance is set on the routed block, at SS in ``func`` with the extracted
wires and the 800 ps constraints. It starts with the clock step of the
floorplan document's clock tree section, which swaps clock cells toward 24 ps
of skew at the flops at SS and at FF, so that the 30 ps target holds with
margin. It comes first because every stage's slack follows the clock arrivals.
The multiply stage comes out fastest, and its cells are moved to the highest
threshold flavour (RVT) that keeps its slack above 120 ps. In run
first_pass_tree 6,082 of its 6,370 cells were RVT already, so the stage cannot
be slowed further without added cells. The accumulate and requantizer stages
are therefore raised instead: the cells on their worst paths move to SLVT
until each stage's slack lies within the spread limit of the multiply stage's,
with 5 ps to spare. A cell whose hold slack at FF is under 15 ps keeps its
flavour. The step stops with an error if the SLVT share of the placed standard
cells, those it found and those it adds, would pass 25%, 3 points under the
specification's 28%. The flavours share one footprint, so the swaps move no
wire. A last round swaps the cells of any path that is still under 5 ps of
setup slack at SS to SLVT, under the same hold guard and cap, and the hold
round then slows cells on paths under 8 ps of hold slack at FF where their
setup slack allows. The settings are kept in ``flow/balance.mk``. In run
release_1_3 the step swapped 2,870 cells and left a spread of 91.0 ps
against 96.0 ps, with the SLVT share at 6.2%.

Release 1.2 balanced at 888.88 ps with 15 ps to spare and a cap of 20%. On
the first_pass_tree database those settings took 3,727 cells and brought the
spread from 242.0 ps to 91.6 ps (run stage_trial), and release 1.2 ended at
91.4 ps (run release_1_2). At 800 ps a margin of 15 ps would ask more of the
first requantizer stage than it can give. Every stage's setup slack is
88.9 ps lower at 800 ps, so release 1.2's multiply stage (266.8 ps) would
read about 178 ps, and the target of the slower stages would be about 97 ps.
With every requantizer cell in SLVT the first requantizer stage reached
184.6 ps at 888.88 ps (run stage_trial), about 95.7 ps at 800 ps. With 5 ps
to spare the target is about 87 ps.

RTL freeze
----------

The RTL of release 1.5 is frozen at commit ba56ee8, which holds revision 2,
the register adapter's capture of the command fields with the request, and
its acknowledge only for a request that the master still holds. Release 1.4
was built from the RTL of commit 04275da, and releases 1.1 to 1.3 from that
of commit 3dcd36e. A change to
``rtl/`` needs a new run of the whole flow and of sign-off. Every release
keeps a core of 250.02 x 125.01 um inside a die of 254.34 x 127.17 um
(Iksano-ROI floorplan, section Outline).

Revisions
---------

The low byte of the ``ID`` register gives the revision that the block
implements.

.. list-table::
   :header-rows: 1

   * - revision
     - releases
     - ``ID``
     - change
   * - 1
     - 1.0 to 1.3
     - 0x524F4901
     - first issue
   * - 2
     - 1.4
     - 0x524F4902
     - ``CONTROL[1]`` enables an error interrupt (read and write, 0 after a
       core reset). ``irq`` is the pending flag and ``CONTROL[0]``, or either
       error flag and ``CONTROL[1]``, registered in the core and synchronized
       to ``clk_reg`` as before. With ``CONTROL[1]`` at 0 the block behaves
       as revision 1 apart from the ``ID``.
