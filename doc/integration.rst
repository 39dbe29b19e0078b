Iksano-ROI integration notes
============================

``iksano_roi`` is a flat hard macro for the encoder partition. Its ports,
registers and timing budgets are given in the interface document, and its
behaviour in the specification. This note says how you bring it up and what
you must provide around it.

Clocks and resets
-----------------

Drive ``clk_core`` at up to 1.125 GHz and ``clk_reg`` at up to 200 MHz. The
two clocks are asynchronous, and every path between them inside the block
goes through a synchronizer or a held, qualified bus. Both resets are
asynchronous inputs with synchronizers inside. Hold ``rst_core_n`` low for at
least 48 ``clk_core`` cycles followed by 4 ``clk_reg`` cycles, and ``rst_reg_n`` for
at least 4 ``clk_reg`` cycles, with both clocks running. The core's state
clears 32 core cycles after its reset reaches the synchronizer, so that the
register port has blocked its acknowledge first.

Bring-up
--------

1. Release both resets. ``STATUS`` reads 0x40 (front map released).
2. Write ``WEIGHT_WORDS`` and the three ``LAYER`` registers, then stream the
   weight words on the weight stream, two beats a word, ending with
   ``wgt_tlast`` on beat 2N - 1. ``STATUS[0]`` rises when the load was whole.
3. Write ``THRESHOLD``, ``GATE``, ``RETIRE``, ``OFFSET`` and ``BUDGET``, and
   set ``CONTROL[0]`` to enable the interrupt.
4. Stream a frame of 84 tiles with ``pix_tuser`` on its first beat and the
   camera on ``pix_tid``.
5. On ``irq``, read ``STATUS``. Its bits 15:8 give the sequence number of
   the new front map. Write that number to ``IRQ_ACK``.
6. Rate control reads the front map through the offset-map port. When it is
   done, write the same sequence number to ``MAP_RELEASE``, which lets the
   next frame's map come to the front.

The engine accepts no beat of a further frame until its map has swapped, so
the pixel source must tolerate ``pix_tready`` low for the time that rate
control holds the front map. Weight loads are accepted only between frames.

Register accesses
-----------------

Write the layer, threshold and tracker registers only while no frame is
active (``STATUS[4]`` low). A request that is pending when either reset
asserts is completed or repeated as the interface document says, and
``MAP_RELEASE`` and ``IRQ_ACK`` are safe to repeat because they carry the
sequence number.

Test
----

Hold ``scan_mode`` and ``scan_en`` at 0 in normal operation. In test, the
16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk_core`` and chain 15 on ``clk_reg``. ``scan_mode`` takes both resets
straight from their pins, and ``scan_en`` opens every clock gate.

Physical
--------

The outline and the pin positions are in the floorplan document. All signal
pins are on M5 along the north edge, in the order of the interface document.
The block uses M1 to M7 for signals and M8 and M9 for its power mesh, and
expects the supply to be fed onto its M9 straps. Figures of the block's
timing and power rest on the abstract SRAM models and are estimates.
