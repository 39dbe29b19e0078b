Iksano-ROI integration notes
============================

``iksano_roi`` is a flat hard macro for the encoder partition. Its ports,
registers and timing budgets are given in the interface document, and its
behaviour in the specification. This note says how you bring it up and what
you must provide around it.

One layout, with one LEF, serves two speed grades. You can clock the block at
up to 1.25 GHz in the 1.25 GHz grade (sign-off configuration
``iksano_roi_1250``), or at up to 1.125 GHz, the specification's target, in
the 1.125 GHz grade (``iksano_roi``).

Release 1.5 (commit e4195f6) is the block to integrate. It delivers the
specification's second revision (see Revision 2 below) with the register
port's acknowledge given only to a request that the master still holds
(section Register accesses), on a new layout. Figures from a layout come
from run r15, release 1.5's layout, where a section names it, then from
run r14d, release 1.4's layout,
and otherwise from run release_1_3, the release build of release 1.3 at
commit 3e2faa3; each section says which. Both configurations passed
sign-off in both runs. Every such figure rests on the abstract SRAM views,
so it is an estimate.

Clocks and resets
-----------------

Drive ``clk_reg`` at up to 200 MHz, and ``clk_core`` at up to the rate of the
grade that you integrate. Keep ``clk_core`` at least three times as fast as
``clk_reg``, and the ``clk_reg`` period at most 8 ``clk_core`` periods
(``clk_reg`` at 140.6 MHz or more at 1.125 GHz, 156.25 MHz or more at
1.25 GHz). Outside
these ratios the register port can return stale or cleared data and lose
writes. The constraints of the two grades differ only in the core period,
which also sets the scan ports' budget in ``func`` and the bound on the
crossings and the reset pins, so each grade has its own SDC in the views.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core`` period
     - sign-off configuration
     - SDC of the views
   * - 1.25 GHz
     - 800 ps
     - ``iksano_roi_1250``
     - ``iksano_roi_1250_func.sdc``, ``iksano_roi_1250_shift.sdc``
   * - 1.125 GHz
     - 888.88 ps
     - ``iksano_roi``, with the specification's limits
     - ``iksano_roi_1125_func.sdc``, ``iksano_roi_1125_shift.sdc``

The two clocks are asynchronous, and every path between them inside the block
goes through a synchronizer or a held, qualified bus. Declare them
asynchronous in your own constraints as well.

The port budgets below count from the mean arrival of each clock at the
block's registers, so balance your tree to each clock pin as to a sink with
the mean insertion delay of the table. The spread inside the block is its own
and is not yours to balance. The insertion delays are the same in both
grades, because they do not depend on the period.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion at the registers, estimate (ps)
     - range at the registers, estimate (ps)
     - range at the SRAM clock pins, estimate (ps)
   * - ``clk_core``
     - SS
     - 369.2
     - 354.4 to 380.1
     - 370.7 to 394.3
   * - ``clk_core``
     - TT
     - 278.6
     - 266.1 to 288.6
     - 279.7 to 298.1
   * - ``clk_core``
     - FF
     - 228.1
     - 215.9 to 238.0
     - 228.9 to 244.5
   * - ``clk_reg``
     - SS
     - 74.2
     - 73.5 to 75.3
     -
   * - ``clk_reg``
     - TT
     - 54.6
     - 53.9 to 55.7
     -
   * - ``clk_reg``
     - FF
     - 43.1
     - 42.3 to 44.3
     -

The figures were measured by ``make clock-skew`` in run r15 (release 1.5)
on the final database with the sign-off parasitics, in ``func``. Sign-off's
port register skew in that run counts from the same mean (369.2 ps at SS).
Release 1.4 read 372.8 ps at SS and 229.9 ps at FF, so a parent balanced to
release 1.4 sees release 1.5's registers 3.6 ps earlier at SS and 1.8 ps
earlier at FF. Note that the mean insertion of ``clk_core`` falls by 142.9 ps
from SS to FF. If your tree is
balanced at one corner only, the residue at the other corner must fit your
own port timing.

Both resets are asynchronous inputs with synchronizers inside, and each must
be held low with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 48 ``clk_core`` cycles followed by 4 ``clk_reg`` cycles (62.7 ns at
       1.125 GHz and 58.4 ns at 1.25 GHz, with ``clk_reg`` at 200 MHz)
     - the engine, its registers, the track valid flags, the written flags of
       both maps, the weights-loaded flag and the interrupt's pending flag
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the register port adapter and the ``irq`` output register

The Iksano-ROI specification (section Core reset) gives the ``clk_core``
edges at which the streams stop accepting in a core reset and accept again
after it. The core's state clears 32 core cycles after its reset reaches the
synchronizer, so that the register port has blocked its acknowledge first. A
register request made during a core reset is held and performed after it. A
register reset ends a handshake with no acknowledge, and the master repeats
the access. The reset pins are timed only by a maximum delay of one
``clk_core`` period of the grade (888.88 ps or 800 ps) from the pin to the
synchronizers, in both modes, so a plain asynchronous reset tree is enough.

Bring-up
--------

1. Release both resets. ``STATUS`` reads 0x40 (front map released).
2. Write ``WEIGHT_WORDS`` and the three ``LAYER`` registers, then stream the
   weight words on the weight stream, two beats a word, ending with
   ``wgt_tlast`` on beat 2N - 1. ``STATUS[0]`` rises when the load was whole.
3. Write ``THRESHOLD``, ``GATE``, ``RETIRE``, ``OFFSET`` and ``BUDGET``, and
   set ``CONTROL[0]`` to enable the frame interrupt. From release 1.4 on,
   set ``CONTROL[1]`` as well if a stream error is to raise ``irq``.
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

Revision 2
----------

Release 1.5 keeps release 1.4's registers, ports, pins, outline, budgets
and scan chains. It changes the register port's behaviour over a register
reset only (Register accesses below), and its clock insertion is its own
(Clocks and resets).

Release 1.4 changes the register file and is laid out anew. Its ports,
outline, pin order and timing budgets are release 1.3's, since the flow
fixes them, so a parent built for release 1.3 takes it apart from this
register change, the scan chains (section Test) and its clock insertion,
12.0 ps later at SS (Clocks and resets).

.. list-table::
   :header-rows: 1

   * - register
     - release 1.3
     - release 1.4
   * - ``ID`` (0x00)
     - 0x524F4901
     - 0x524F4902
   * - ``CONTROL`` (0x01)
     - bit 0 frame interrupt enable, bit 1 reads 0
     - bit 1 error interrupt enable, read and write, 0 after a core reset
   * - ``irq``
     - pending flag and ``CONTROL[0]``
     - as before, or a weight or pixel error flag and ``CONTROL[1]``

A driver written for release 1.3 that checks the whole ``ID`` sees the new
revision in the low byte and must accept 0x02. One that writes ``CONTROL``
with bit 1 clear gets release 1.3's behaviour. One that wrote 1 into bit 1,
which release 1.3 ignored, now gets an interrupt on a stream error, and must
clear it with ``ERROR_CLEAR`` or by clearing ``CONTROL[1]``.

Register accesses
-----------------

Write the configuration registers only at the times that the interface
document allows (Iksano-ROI interface, section Where requests meet). A
request that is pending when either reset asserts is completed or repeated as
the interface document says, and ``MAP_RELEASE`` and ``IRQ_ACK`` are safe to
repeat because they carry the sequence number. A master that keeps its
request up through a register reset has it performed again and must not
repeat it itself. A repeated ``ERROR_CLEAR`` clears again any error flag
that was set between the two, so read ``STATUS`` after a register reset
that met an ``ERROR_CLEAR``.

Port timing
-----------

Each budget is the share of the clock period that belongs to your side of the
port, counted from the clock's mean arrival at the block's registers. For an
input, your register and wiring must bring the data to the pin within the
budget. For an output, your wiring and your capture register's setup may take
the budget from the pin. The block meets the rest of the period inside. The
budgets are the same in both grades, except at the scan ports in ``func``,
which get half the core period rounded down to whole picoseconds.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input budget (ps)
     - output budget (ps)
   * - ``pix_*``, ``wgt_*``
     - ``func``, ``shift``
     - ``clk_core``
     - 355
     - 355
   * - ``map_rd_en``, ``map_rd_addr``, ``map_rd_data``
     - ``func``, ``shift``
     - ``clk_core``
     - 445
     - 445
   * - ``reg_*``, ``irq``
     - ``func``, ``shift``
     - ``clk_reg``
     - 2,250
     - 2,250
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``func``
     - ``clk_core``
     - 444 at 1.125 GHz, 400 at 1.25 GHz
     - 444 at 1.125 GHz, 400 at 1.25 GHz
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``func``
     - ``clk_reg``
     - 444 at 1.125 GHz, 400 at 1.25 GHz
     - 444 at 1.125 GHz, 400 at 1.25 GHz
   * - ``scan_*``
     - ``shift``
     - ``clk_core`` (chain 15 ``clk_reg``), 10 ns
     - 4,000
     - 4,000

The minimum delay is 0 ps on both sides of every port. The block's own hold
check therefore assumes that an input changes no earlier than the clock edge
at its registers, and your capture registers must meet hold on the block's
outputs with their own wiring. When you time the block flat, from its
netlist and SPEF, keep at least 6 ps of hold slack at every port. A block
timed flat inside its parent typically reads hold 4 to 6 ps worse than in
its own timing, because the wiring and clock arrival at the boundary change.
This block has not yet been timed flat in a parent, so the 6 ps is an
allowance, not a measured figure. When you time against the Liberty models,
keep the 9 ps that Timing models gives.

The block's own worst hold slack is the same in both grades and in both
modes, because hold does not depend on the period.

.. list-table::
   :header-rows: 1

   * - corner
     - worst hold slack, release 1.5 (ps)
     - worst hold slack, release 1.4 (ps)
   * - SS
     - +15.8
     - +22.1
   * - TT
     - +15.5
     - +20.7
   * - FF
     - +9.6
     - +9.8

In release 1.3 the worst path at FF was a scan hop inside the block, from
``u_tracker/held_y[1]`` to ``u_operand_stage/buffer[0].set[3].word[83]``;
in release 1.5 the worst hold path at SS and TT is the scan input hop from
``scan_in[11]`` to ``u_operand_stage/weight_word[107]``, and the one at FF
was not traced here. Hold inside a block typically reads 4 to 6 ps worse
when the block is timed flat, and release 1.5 keeps +9.6 ps for that. It has not been timed flat in a
parent, so time it flat, with its netlist and SPEF, before you rely on its
hold, inside the block as well as at its ports.

The budgets were checked with every input driven by ``BUFx2_ASAP7_75t_L`` and
every output loaded with 5 fF. Drive each input at least that strongly, and
keep each output's load at 5 fF or below, or time the port again with your
own driver and load. Sign-off read 10.8 ps of skew across the ``clk_core``
registers on port paths in release 1.5 (12.8 ps in release 1.4), and the
``clk_reg`` flops arrive within 2.8 ps of one another at every corner.

The SDC of each mode sources the sign-off command's ``sdc.tcl``, which places
every port delay at the mean clock arrival of the block's registers. Outside
that environment, use the Liberty views, which give the port timing against
the block's clock pins.

Test
----

Hold ``scan_mode`` and ``scan_en`` at 0 in normal operation. In test,
hold ``scan_mode`` at 1, which takes both resets straight from their pins
past the synchronizers and the core's delay line. Set ``scan_en`` to 1 to
shift, which also opens every clock gate, and to 0 for a capture cycle. Shift with both clocks at 10 ns (100 MHz), drive ``scan_in`` and
strobe ``scan_out`` within 4 ns of the clock edge.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop
passes its data on through its inverting output, so a chain with an odd
number of flops delivers the shifted pattern inverted. The chain lengths
follow the layout. The lengths below, which hold all 9,085 scan flops of
releases 1.4 and 1.5, were read from the final databases of runs r14d and
r15, where ``make scan-shift`` shifted a 664-bit pattern through all 16
chains and passed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - pattern at ``scan_out``
   * - 0, 2, 5, 7, 10, 12
     - ``clk_core``
     - 599
     - inverted
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk_core``
     - 600
     - as shifted in
   * - 15
     - ``clk_reg``
     - 91
     - inverted

Release 1.3 had 9,084 scan flops, with 599 on chains 0, 2, 4, 6, 8, 10 and
12. Release 1.4 adds the ``CONTROL[1]`` register and stitches its chains
anew, so a parent test built for release 1.3 must take this table.

Capture has not been simulated, and no test patterns are delivered with the
block.

Physical
--------

The die is 254.34 x 127.17 um, with a core of 250.02 x 125.01 um, in both
grades and as in release 1.2. The block
uses M1 to M7 for signals and M8 and M9 for its power mesh. The outline and
the macro placement are in the floorplan document.

All 325 signal pins are on M5 on the north edge, each 0.024 um wide and
reaching 0.384 um in from the die edge. They follow the order
of the abutting partition from west to east, with the most significant bit of
each bus first. The positions below were read from the placed pins of the
final database of run first_pass_tree, and those of run rc1 are the same.

.. list-table::
   :header-rows: 1

   * - group
     - pins, west to east
     - count
     - centre of the first and last pin (um)
     - pitch (um)
   * - pixel stream
     - ``pix_tdata[63:0]``, ``pix_tvalid``, ``pix_tready``, ``pix_tlast``,
       ``pix_tuser``, ``pix_tid[2:0]``
     - 71
     - 3.516 to 55.212
     - 0.720 to 0.768
   * - weight stream
     - ``wgt_tdata[63:0]``, ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``
     - 67
     - 56.124 to 125.244
     - 1.008 to 1.056
   * - offset-map port
     - ``map_rd_en``, ``map_rd_addr[7:0]``, ``map_rd_data[63:0]``
     - 73
     - 179.580 to 207.228
     - 0.384
   * - register port
     - ``reg_req``, ``reg_wr``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - 75
     - 207.612 to 236.028
     - 0.384
   * - interrupt
     - ``irq``
     - 1
     - 236.412
     -
   * - clocks and resets
     - ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``
     - 4
     - 236.796 to 237.948
     - 0.384
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 238.332 to 251.004
     - 0.384

The supply pins are the 23 vertical M9 straps of each net, 1.6 um wide,
running from y = 1.07 um to 126.10 um at a pitch of 10.8 um. The ``VDD``
straps are centred at x = 7.26 um plus multiples of 10.8 um, and the ``VSS``
straps at x = 4.86 um plus multiples of 10.8 um.

Supply and IR drop
------------------

The static IR analysis feeds each rail at 18 points, one every 40 um in both
directions, each on the nearest M9 strap of that rail (``VDD`` at x = 18.06,
61.26, 104.46, 136.86, 180.06 and 223.26 um, ``VSS`` at x = 26.46, 58.86,
102.06, 145.26, 177.66 and 220.86 um, both at y = 21.08, 61.08 and
101.08 um). Feed the straps at least that densely from your grid, because the
block's drop figure holds only for that feed.

The specification limits the static drop to 3% per rail. In a hierarchy the
drops of the levels add, so the 3% is shared between the block, measured from
its feed points, and your grid up to those points. The sign-off command runs
the bench's workload at the grade's clock for the power and IR analysis, so
the block's drop, and with it your share, depends on the grade.

.. list-table::
   :header-rows: 1

   * - grade
     - power at TT, estimate
     - of it in the SRAMs, estimate
     - block's drop on the worst rail, estimate
     - drop left to your grid up to the feed points
   * - 1.125 GHz
     - 61.27 mW
     - 38.8 mW
     - 2.30% (16.1 mV)
     - 0.70%
   * - 1.25 GHz
     - 67.94 mW
     - 43.0 mW
     - 2.55% (17.8 mV)
     - 0.45%

The figures are release 1.4's (run r14d). Note that your share shrinks from
0.70% to 0.45% in the 1.25 GHz grade; release 1.3 left 0.71% and 0.47%. If
the 3% is to hold from your bumps to the cells with the block at 1.25 GHz,
your grid may drop at most 0.45% up to the feed points.

The SRAM power counts the fakeram Liberty's own power on top of the macro
power that the IR analysis is given. That is the specification's 2.0, 1.2
and 0.8 mW per 256x128, 256x64 and 128x64 macro at 1.125 GHz (13.2 mW in
all), scaled with the clock to 2.23, 1.34 and 0.89 mW at 1.25 GHz (14.7 mW).

Views
-----

``make views`` builds the hand-off views from the final database under
``build/flow/views/``, and ``make signoff`` runs it. The views of release 1.4
were made by run r14d at commit 73322dc. Both grades use the same
views, except for the SDC and the stage table, of which there is one for each
grade.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of the final database
   * - routed database
     - the final OpenROAD database
   * - LEF abstract
     - the outline, every signal pin on M5, the M9 straps as ``VDD`` and
       ``VSS`` pins, and obstructions on every layer that the block uses
   * - Liberty
     - ``func`` at SS and at FF, each measured on the routed block in an
       OpenROAD session of its own with only that corner loaded (see Timing
       models below). The models do not depend on the core period, so one set
       serves both grades. Their figures rest on the abstract SRAM views and
       are estimates.
   * - netlists
     - one logical netlist without the physical-only cells (taps, fill and
       decap), and one with every cell
   * - SPEF
     - one for each corner (SS, TT, FF), all from one extraction with the
       sign-off rules, which hold a single model
   * - SDC
     - one for each grade and mode (see Clocks and resets), as the sign-off
       run of that grade reads them. Each file still takes the core period
       from the environment variable ``CORE_PERIOD`` when that is set, so
       leave it unset when you read them.
   * - stage table
     - the worst post-route setup slack of each arithmetic stage, one table
       for each grade

To check that the LEF of another release has the same outline and pins, run
``make views-lef-compare VIEWS_REFERENCE_LEF=`` with the path of that LEF
(release 1.2's, for example, built from its commit 64a6875). It compares the
size and every pin's direction, use and shapes, and fails on any difference.
On release 1.3's views against release 1.2's it read the same size and all
327 pins (``compare-lef: PASS, size 254.34 x 127.17 um and all 327 pins
equal``), run on release_1_3's build folder after the run. Release 1.4's LEF
(run r14d) read the same against an abstract written from release 1.3's
floorplan database and against run r14c's LEF, since no build of release 1.3
was on the machine.

Timing models
~~~~~~~~~~~~~

The Liberty views ``iksano_roi_func_ss.lib`` and ``iksano_roi_func_ff.lib``
describe the ports in the ``func`` mode, in which ``scan_mode`` and
``scan_en`` are held at 0 and have no arcs. Each view is measured on the
routed block with the sign-off extraction at its corner, with propagated
clocks, the sign-off derates and no clock uncertainty. Every arc counts from
the block's clock pin, so the clock's insertion delay inside the block is part
of it.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
     - table indices
   * - every data input, ``scan_in`` included
     - ``setup_rising`` and ``hold_rising`` against its clock
     - clock pin transition (10 to 90 ps) by data pin transition (5 to
       160 ps)
   * - ``rst_core_n``, ``rst_reg_n``
     - ``setup_rising`` against each clock that they reach, and no hold arc,
       since the mode leaves the resets without a hold check
     - as above
   * - every output, ``scan_out`` included
     - two ``rising_edge`` arcs, the latest and the earliest arrival
     - clock pin transition (10 to 90 ps) by load (1.44 to 92.16 fF)
   * - ``clk_core``, ``clk_reg``
     - ``min_clock_tree_path`` and ``max_clock_tree_path``, for your tree
       builder
     -

A Liberty timing group holds one delay, so each output has two arcs with
conditions that are always true. OpenSTA keeps both and takes the later for
setup and the earlier for hold. A timer that merges arcs of the same type
and sense keeps only one, which could read hold optimistic by the spread
between the two arrivals, so time the models with OpenSTA. The models
describe ``func`` only. In ``shift``, time the scan ports and the resets
against the block's own ``shift`` budgets (see Port timing), or time the
block flat. The output pins have no capacitance, because
the tables already hold the wiring inside the block. The clock tree path arcs
are written by ``write_timing_model`` without derates and with an ideal edge
at the pin (316.6 ps and 364.4 ps for a rising ``clk_core`` at SS in
release 1.2's models), and
OpenSTA uses them in no timing check.

When you time your design against the models, apply the following.

- The block's derates (5% early and late on cells and nets, 10% on the SRAM
  macros) are already in every arc. Set the cell derate of the model to 1.0,
  early and late (``set_timing_derate -cell_delay -early 1.0`` and
  ``-late 1.0`` on ``[get_lib_cells */iksano_roi]``), and keep any
  ``-cell_check`` derate off it. If your own 5% stays on the model, its
  clock-to-output arcs read 5% pessimistic (up to 36.6 ps for the latest
  and 28.9 ps for the earliest arrival at SS in run views_trace, on release
  1.1's database), and its
  setup and hold arcs do not change.
- Your derates on your own cells and wiring up to the pins apply as usual.
- The arcs hold no clock uncertainty. Apply your clock uncertainty to the
  checks at the model's pins and at your registers that capture its outputs,
  as for any register (27 ps for setup and 8 ps for hold on ``clk_core``,
  150 ps and 8 ps on ``clk_reg`` in the block's own constraints).
- Drive ``clk_core`` and ``clk_reg`` from a clock buffer at least as strong as
  ``BUFx12_ASAP7_75t_L``, and each data input at least as strongly as
  ``BUFx2_ASAP7_75t_L``. A timer loads the driver with the pin capacitance
  as one lumped load, while the block's clock pins sit behind a long wire. With
  ``BUFx2_ASAP7_75t_L`` on ``clk_core`` the model read the clock 3.8 ps
  later than the extracted block at SS (run views_trace, on release 1.1's
  database), which made input setup and the earliest output arrival up to
  3.8 ps optimistic.
- Keep at least 9 ps of hold slack at every port. ``make views-compare``
  lets a model through that is up to 3 ps optimistic, and the 6 ps allowance
  of Port timing comes on top.
- The comparison holds the models to the block with each data input driven
  by ``BUFx2_ASAP7_75t_L`` and each output loaded with 5 fF. The other
  points of the tables are measured on the block in the same way but are not
  compared, so keep to that drive and load, as Port timing asks.

``make views-compare`` checks each model against the block. At each corner it
times every signal port of the routed block with the views' extraction in
one session, and every port of the model, wrapped in a top with the block's
port declarations, in another. Both sides get the ``func`` mode, the sign-off
derates, the clock at its pin with no external delay and no uncertainty,
``BUFx2_ASAP7_75t_L`` on every data input, ``BUFx12_ASAP7_75t_L`` on each
clock and 5 fF on every output, and the model side sets its cell derate to
1.0 as above. The comparison covers input setup and hold, and the latest and
earliest output arrival, for each rising and falling edge of each port
against each clock. It fails where a port or figure is missing on either side
or where the model is optimistic by more than 3 ps, and prints one summary
line per corner. ``make views`` runs it after the read-back, so ``make
signoff`` does too. ``make views-compare-broken`` shows it failing on a model
table with one hold figure 4 ps optimistic and on one without
``pix_tvalid``. ``VIEWS_MODELS`` points the comparison at another set of
models.

The comparison gave the following, as the worst optimism of each kind over
all 321 signal ports (1,282 figures at each corner, in ps, negative where the
model is pessimistic). Release 1.1's models were compared on release 1.1's
final database (run views_trace) with your 5% derates left on the model
cell, as their notes asked, by a copy of the comparison script with the
derate lines removed, which is not a make target. Release 1.2's models were
compared on run release_1_2's database by ``make views-compare`` with the
derate set to 1.0 (on release 1.1's database the models measured there read
the same but for input setup at FF, 1.1 ps). ``make views-compare`` itself sets the derate to 1.0 for both, and then
reads release 1.1's models up to 76.8 ps optimistic at SS and 42.2 ps at FF.
Release 1.3's models were compared on run release_1_3's database by ``make
views-compare`` in the same way, and the record of that run gives their
figures. Release 1.4's models, on run r14d's database, read a worst
optimism of 1.7 ps at SS (``map_rd_data[37]`` early fall) and 1.1 ps at FF
(``wgt_tready`` early fall), against the limit of 3.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 models, SS
     - release 1.1 models, FF
     - release 1.2 models, SS
     - release 1.2 models, FF
   * - input setup
     - 37.6
     - 20.9
     - 1.7
     - 1.2
   * - input hold
     - 30.9
     - 17.1
     - 1.0
     - 0.3
   * - earliest output arrival
     - 43.7
     - 22.5
     - 1.7
     - 1.2
   * - latest output arrival
     - -8.3
     - -4.7
     - -0.4
     - -0.3
   * - result
     - fail
     - fail
     - pass
     - pass

Release 1.1's models were optimistic because ``write_timing_model`` leaves the
derates out of every arc and writes a single clock-to-output arc from the late
path, which a parent also reads for hold. They also added a pin capacitance
to each output's load, on top of tables that already held the block's
wiring.
