grid_trial: where the static drop accrues, and the grid that fixes it
=====================================================================

Run first_pass_tree dropped 3.58% on VDD and 3.53% on VSS at the track table,
against 3%. This trial rebuilt the power grid of that routed database with a
changed ``flow/pdn.tcl`` and solved it with OpenROAD's analyzer
(``make grid-trial``, ``scripts/grid_trial.tcl``), at the instance power of
the first_pass_tree sign-off run (61.46 mW, of which 13.2 mW is the
specification's SRAM power on top of the fakeram Liberty) and the committed
feed points, one per rail every 40 um on the M9 straps. Signal wires stay in
place, since only the supply nets are analysed. Every figure rests on the
abstract SRAM views and is an estimate.

With the old grid the trial gave 25.06 mV (3.58%) on VDD and 24.69 mV (3.53%)
on VSS at ``u_track_table/u_macro``, the same as sign-off, so the trial and
the sign-off analysis agree on this database.

Cause
-----

The SRAMs carry their supply on M4 straps 0.096 um wide along their whole
16.72 um width. The core's M5 straps, 0.12 um wide and a pair every 10.8 um,
crossed each of those straps once or twice, so each M4 strap carried its
macro's current up to 8 um sideways, and a single thin M5 strap carried it on
to the M8 mesh. The track table is the smallest macro, with the fewest straps
for the same clock power, and dropped the most. Apart from the SRAMs, the
logic dropped 19.1 mV at the clock buffers in the middle of the block.

The same grid had M6 pads 1.536 um tall in its M5 to M8 via stacks (20 rows of
cuts under each 1.6 um M8 strap), against the deck's 640 nm limit (M6.W.2).
Three rows of cuts give pads of 0.21 um, but cost the logic 2.6 mV.

Trials
------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, SRAM
     - VDD, logic
     - VSS, SRAM
     - VSS, logic
   * - first_pass_tree: M5 0.12 um every 10.8 um, stacks of 20 rows
     - 25.06
     - 19.10
     - 24.69
     - 19.15
   * - v1: macro grid of M5 0.312 um every 1.2 um, stacks of 3 rows
     - 15.82
     - 21.66
     - 16.13
     - 22.11
   * - v2: v1 with the core's M5 pairs every 5.4 um
     - 15.68
     - 11.52
     - 16.07
     - 14.06
   * - v3: v1 with core M5 straps 0.312 um wide every 10.8 um, stacks of 5 rows
     - 14.88
     - 15.90
     - 15.24
     - 17.85

Drops are in mV, against a limit of 21 mV (3% of 0.7 V). Grid v2 was
committed (f7c0af2). Its stacks keep 3 rows of cuts, whose pad sizes were read
back from the floorplan database: M6 pads 0.054 x 0.21 um and M7 pads 0.032 x
0.21 um in the core stacks, and 0.288 x 0.21 um over the SRAMs. The core's M5
straps take 4.4% of the core width outside the macros, under the 5% that the
floorplan check allows, and the straps over the macros are counted apart
(``make check-floorplan``).

Not checked here
----------------

The trial does not run the DRC deck, so the via stacks of grid v2 are judged
only by the routed block's sign-off run. The instance power of the new block
differs from first_pass_tree's, and its drop is the sign-off figure of its own
run.
