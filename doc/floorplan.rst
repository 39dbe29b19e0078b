Iksano-ROI floorplan
====================

The block is a rectangle twice as wide as tall. The eight SRAMs stand upright
along the south edge, and every signal pin is on the north edge, where the
encoder partition abuts. The logic fills the band between the bank row and
the pins, the middle of the core east of the bank row, and the east part
above the offset maps. Scripts find every macro by its master name and an
instance name pattern, and every pin by its port name, so the floorplan
follows the RTL without a fixed instance list.

Figures marked *(trial run)* come from the trial run of the RTL at ``PIXELS``
= 3, synthesized and placed by ``make place``. They rest on the abstract SRAM
views and are estimates.

Outline
-------

Both speed grades keep the outline of release 1.2. That outline was sized
for 54% utilization from release 1.2's synthesized cell area plus the macro
area, with each plain flop counted at the area of the scan flop that replaces
it right after the floorplan is made. It is now fixed in the flow's settings.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - macro area
     - 5 x 16.72 x 84.0 + 2 x 16.72 x 42.0 + 16.72 x 21.6
     - 8,788 um2
   * - core
     - twice as wide as tall, on whole rows of 0.27 um
     - 250.02 x 125.01 um (463 rows), 31,255 um2
   * - die
     - core plus 4 rows at the top and bottom and 2.16 um at each side, so
       that the die is 2:1 as well
     - 254.34 x 127.17 um, 32,344 um2 against the specification's limit of
       32,345 um2

The core is no longer sized from each netlist, because the sizing rule steps
by a whole row. At 54% the row count changes for every 73 um2 of cells and
macros, which is under 1% of the cell area, so any new netlist, such as one
synthesized and repaired at 800 ps for the faster grade, can add or drop a
row. One row more gives a die of 254.88 x 127.44 um (32,482 um2), over the
limit, and a row more or less moves every pin of the north edge.

With the outline fixed, the utilization follows the netlist. The floorplan
hook (``flow/outline.tcl``) checks that the core is a whole number of rows
and that core and die are twice as wide as tall, and reports the cell and
macro area, counted as above, and the utilization. The floorplan check holds
the utilization at the floorplan within 2 points of 54% (see Checking the
floorplan). The floorplan step repairs timing before the scan swap, which
takes back a little of the counted area, so the checked utilization can read
slightly under the reported one.

Macros
------

Every SRAM has all its signal pins on one long edge on M4, the west edge in
R0 and the east edge in MY. Macros keep R0, MY, MX or R180, so that their M4
pins keep the preferred direction. The five 256x128 macros are taller than
half the core, so they stand in one row along the south edge, flush with the
core, and never come near the north edge.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - position
     - faces
   * - feature bank 0
     - MY
     - west edge of the core
     - channel 1
   * - feature bank 1
     - R0
     - channel 1 to its west
     - channel 1
   * - feature bank 2
     - MY
     - back to back with bank 1
     - channel 2
   * - feature bank 3
     - R0
     - channel 2 to its west
     - channel 2
   * - weight bank
     - MY
     - back to back with bank 3
     - the array, to the east
   * - offset map 0
     - MY
     - under the centre of the offset-map pins, west of channel 3
     - channel 3
   * - offset map 1
     - R0
     - east of channel 3
     - channel 3
   * - track table
     - R0
     - back to back with offset map 0
     - the tracker, to the west

A channel is 20 um between the pin edges of the two macros that face it. Two
256x128 banks bring 2 x 267 signal nets into a channel, and these must turn
north through it. Across 20 um, M3, M5 and M7 offer 555, 416 and 312 vertical
tracks, so the 534 nets take under half of them. That leaves room for the
power straps and for the hold buffers that every SRAM input needs (about five
each), which are placed in the channel.

Each macro has a 2 um halo, and no standard cell row comes within 2 um of a
macro. A soft placement blockage covers the mouth of each channel, from 20 um
below the macro tops to 4 um above them, so that the placer does not pack the
channel ends with logic, where the nets of both banks leave.

Pins
----

All 325 signal pins are on the north edge on M5, in the order of the abutting
partition, from west to east: pixel stream, weight stream, offset-map port,
register port, interrupt, clocks and resets, and test. Within a bus the most
significant bit comes first. Pins are at least four M5 tracks (0.192 um)
apart.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - span of the north edge
     - pitch *(trial run)*
   * - pixel stream
     - 71
     - from the west end of the core to feature bank 2, above banks 0 and 1
     - 0.74 um
   * - weight stream
     - 67
     - above banks 2 and 3 and the weight bank
     - 1.05 um
   * - offset-map port, register port, interrupt, clocks and resets, test
     - 73 + 75 + 1 + 4 + 34
     - the last 71.8 um before the east end of the core, eight tracks apart
     - 0.384 um

The offset maps stand under the centre of the offset-map pins. The register
pins follow them toward the north-east corner, where the register port
adapter sits, and the clock, reset and test pins close the row at the east.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width and pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um, 0.54 um for each net
   * - M5
     - vertical straps that lift the rails
     - 0.12 um, a pair every 5.4 um
   * - M5 over the SRAMs
     - vertical straps of the macro grid
     - 0.312 um, one for each net every 2.4 um
   * - M8
     - horizontal mesh
     - 1.6 um, a pair every 10.8 um
   * - M9
     - vertical mesh and the block's supply pins
     - 1.6 um, a pair every 10.8 um

The specification puts the power on M8 and M9, and the mesh there carries the
current across the block. Two lower layers are needed to reach it. The rails
on M1 and M2 are the cells' own supply, and M5 lifts them to the mesh, because
M3 and M4 are the busiest signal layers and a lift on M6 or M7 would still
need stacks through M5. Over each SRAM a macro grid of wider M5 straps crosses
every M4 supply strap of the macro six times for each net and joins it to the
M8 mesh. Via stacks join the rails to the M5 straps, the M5 straps to the M8
mesh, and the mesh layers to each other.

The M5 straps take 4.4% of the core width outside the macros, under the 5%
that the floorplan check allows, so M5 keeps most of its tracks for signals.
The straps over the macros displace no signal that a cell pin needs, and are
counted apart. The stack from M5 to M8 has at most 3 rows of cuts, because a
stack as tall as the 1.6 um M8 strap leaves M6 pads of 1.536 um against the
deck's 640 nm width limit (M6.W.2). The stack through V6 uses a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um, since the stock via arrays break the
deck's spacing rules on those layers.

The SoC's bump map is not known, so the IR analysis feeds each rail at one
point every 40 um in both directions, on the nearest M9 strap of that rail
(18 points a rail). ``scripts/power_sources.tcl`` makes the list from the
grid, and ``make power-sources`` checks that ``signoff/iksano_roi.power.toml``
still matches it.

Where the drop accrues
~~~~~~~~~~~~~~~~~~~~~~

In run first_pass_tree the static drop was 3.58% on VDD and 3.53% on VSS at
the track table, against 3%. Sign-off counts the specification's SRAM power
on top of the fakeram Liberty's own 3.16 mW a macro, so 38.8 mW of the
61.5 mW is drawn in the SRAMs, and the grid must meet 3% under that count.
The track table is the smallest macro, so the fewest M5 crossings of its M4
straps carried the highest current density. The logic's own worst drop was
19.1 mV, at the clock buffers in the middle of the block.

``make grid-trial`` rebuilds a grid on a routed database and solves it with
OpenROAD's analyzer, at the instance power of a sign-off run and the committed
feed points. On the first_pass_tree database it reproduced sign-off's
3.58% and 3.53% with the old grid. With the grid above it gave the following.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, SRAM
     - VDD, logic
     - VSS, SRAM
     - VSS, logic
   * - M5 every 10.8 um, stacks of 20 rows (first_pass_tree)
     - 25.1 mV
     - 19.1 mV
     - 24.7 mV
     - 19.2 mV
   * - macro grid added, stacks of 3 rows
     - 15.8 mV
     - 21.7 mV
     - 16.1 mV
     - 22.1 mV
   * - macro grid, M5 every 5.4 um, stacks of 3 rows (committed)
     - 15.7 mV
     - 11.5 mV
     - 16.1 mV
     - 14.1 mV

The limit is 21 mV (3% of 0.7 V). Release 1.2's sign-off figures are in the
record of run release_1_2.

Scan
----

Right after the floorplan is made, every plain flop is replaced by the scan
flop of the same drive and threshold flavour, with its scan enable on
``scan_en``. After global placement the flops are stitched by location into
16 chains: chains 0 to 14 hold the ``clk_core`` flops, split evenly, and
chain 15 holds the ``clk_reg`` flops, so that no chain crosses domains. Each
chain runs from ``scan_in[n]`` to ``scan_out[n]``, and the flops follow a
serpentine over bands ten rows high. A chain never ends on a flop whose data
input comes from a port or from the other clock, which covers the first stage
of every synchronizer. Each scan port gets a buffer at its pin.

Checking the floorplan
----------------------

``make check-floorplan`` holds the placed database and the flow's settings to
the targets below, and stops with an error when one is missed. ``make
ci-place`` runs the same check after global placement, followed by the setup
checks of each mode.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - utilization
     - 54% at the floorplan, within 2 points
   * - outline
     - core and die twice as wide as tall
   * - macros
     - eight, in R0, MY, MX or R180, fixed inside the core, the 256x128 banks
       on the south edge
   * - keep-outs
     - a 2 um halo on every macro, no row within it, a soft blockage at each
       channel mouth
   * - pins
     - every signal pin on the north edge on M5, in the order above, at least
       four tracks apart
   * - layers
     - signals on M1 to M7, rails on M1 and M2, mesh on M8 and M9, lower
       straps under 5% of a layer
   * - scan
     - every flop a scan flop, and once stitched, 16 chains that cover every
       flop with the clock domains above

To see the check fail, run ``make check-floorplan-broken``. It writes a copy
of the placed database with one pixel pin moved to the south edge and a
feature bank turned on its side, runs the check on the copy, and succeeds only
when the check reports the faults.

Clock tree
----------

The tree builder builds both trees from their pins, ``clk_core`` from the
east end of the north edge and ``clk_reg`` next to it. Every tree buffer is a
BUFx12 in LVT, and the clock wires are estimated on M5 (about 19 ohm/um
against the platform's average of 51), so that the insertion delay stays near
the planned 300 ps.

The eight SRAM clock pins are taken off ``clk_core`` before the tree is
built. Left on, they would get a tree of their own and be clocked well ahead
of the flops, which costs hold buffers on every SRAM input. Once the tree is
built, each SRAM clock pin is connected to the leaf net of the ungated
register tree whose buffer lies nearest to it, so that the SRAMs are clocked
with the flops around them.

The builder puts the clock gates on a short tree of their own from the
root and balances it against the register tree with delay buffers. Each
gate then drives a subtree of two to four levels. Leaf clusters hold at most
10 sinks within 25 um.

Below a clock gate the builder's branch buffers can stand far from the
leaves that they serve. On the placement of release 1.4 it put the eight
last branch buffers of the snapshot gate's subtree (780 flops, leaf buffers
from x = 61 to 245 um) between x = 147 and 207 um, and one of them drove
leaf buffers 111 um apart. Where a last branch net under a clock gate
spreads its loads over more than 60 um, the post-tree hook builds that
subtree's branch levels again (``flow/gated_subtree.tcl``). The loads of the
last level are halved by count across the longer side of each part until
there is one part for each branch buffer, and each load then moves to the
part with the nearest centroid until none moves, so that a few far leaves
get a part of their own. Each branch buffer drives one part from its
centroid, and the level above groups those buffers the same way. The
subtree keeps its buffers and its depth. On release 1.4's placement only
the snapshot subtree qualifies, and the tree stage's skew at SS was
47.5 ps with the rebuild and 74.2 ps without it (run tree_rebuild). The same rebuild of the ungated register
tree made it later (78.6 ps), since its six levels came out with uneven
loads, so the register tree keeps the builder's branches.

The builder still leaves the mean arrival of its leaf clusters spread over
about 85 ps at SS, because some of its lowest branch buffers drive leaves
60 to 80 um away and the gated subtrees come out early. The post-tree hook
therefore balances the leaves (``flow/balance_clock.tcl``). It takes the 90th
percentile of the leaf means as the target and puts BUFx2 buffers in front
of each earlier leaf's driver, one per round, until every leaf lies within
12 ps of the target. About 520 buffers bring the skew at the flops from
87 ps to 51 ps at SS before repair. The late tenth of the leaves is not
touched, so it sets the remaining skew. Where an early leaf net also feeds
tree buffers, the buffer goes in front of that net's registers alone, since
buffering its driver delays every leaf below it as well.

The tree stage's transition target is 54 ps at TT at every pin of the tree,
10% under sign-off's 60 ps limit for clock pins. The far-pin groups and the
split of slow upper nets below serve it.

Register and SRAM clock pins that lie more than 20 um from their leaf
driver are driven apart. Such pins hang on the leaves of small clock-gate
subtrees, whose sinks can be 100 um apart, and in the first routed block 18
of them were over the 60 ps clock slew limit at TT. The far pins of a leaf
move to the net that feeds its leaf buffer, and they are gathered into groups
that reach at most 20 um from the furthest pin left. Each group gets one
BUFx4 at its centroid, which runs in parallel with the leaf buffer, or a
BUFx12 where the group holds an SRAM clock pin, since in run r3 a BUFx4 in
front of one SRAM read 55.9 ps at its output at TT. In
release 1.1 one buffer served all the far pins of a leaf, and it stood up to
59 um from them, so ``u_writeback/staged[73]`` read 58.5 ps at TT. A buffer
at each flop, behind the leaf buffer, clocked it about 50 ps late, and the
balancing then delayed it again with its leaf (run first_pass_tree). Before
the grouping, every branch buffer that drives only buffers and stands 40 um
or more from its loads' centroid moves halfway toward them, so that its
input and output wires share the length.

Some upper nets spread their leaf buffers over 60 to 150 um, and in release
1.1 the far inputs of such a net under the snapshot clock gate read 98.9 ps
at TT. After the grouping, every upper net whose estimated slew exceeds
55 ps at a load at SS is split. A copy of its driver, fed from the same
net so that the tree keeps its depth, takes the far half of the loads, and
the split repeats until no upper net with two or more loads is over 55 ps,
for up to eight rounds, after which the stage reports the nets left.
The copies are made by database edits, so the delays are found again after
each round: without that, the next round read the slews of an earlier state
and the split left upper nets at 65 to 85 ps (run tree_split). The copy
stands halfway between the buffer that feeds it and the far half's centroid,
so that its input and output wires share the length: at the centroid, run
r14c hung one copy on 108 um of wire, whose input read 335 ps of slew on the
routed block. A net whose driver is fed by a clock gate is split only while
the gate drives that driver alone, and then the copy stands beside the
driver, so that the gate's own wire does not grow. A net whose driver is fed
by the port is reported and left alone, and so are the nets of the clock
gates' own tree, whose loads are gates. ``make clock-skew`` reads every pin
of the routed tree, these included. The port's own input pin reads about 108 ps on the SS
estimate, which comes from the port driver that the constraints assume.

Each ICGx1 whose gated net reads over 55 ps at SS then becomes an ICGx2. The
snapshot gate drives its subtree's top buffer at about 87 ps on the estimate
with an ICGx1, and its 780 flops came last in the tree, where the leaf
balance cannot reach them. An ICGx2 moves them about 24 ps earlier. The
leaf balancing comes after these steps.

After the tree is built, the constraints are read again with the tree in
place, so that the port budgets count from the mean clock arrival at the
registers. Setup and hold are then repaired at the slow and fast corners
together, with 20 ps of hold margin, and the repair cells are legalized.
Slew and load are repaired with 10% margin first, here and after global
routing, because the extracted block put 14 flop inputs up to 15 ps over the
320 ps limit that the estimates had met. A
10 ps margin left hold misses of up to 9.7 ps once the routed trial was
extracted. The hold buffers (HB1xp67 to HB4xp67), which the platform bars
with every other xp67 cell, are allowed in this repair only. With the leaves
balanced and the hold buffers allowed, the repair inserted 2,033 hold
buffers in run first_pass. Without either, the same repair stopped at its
buffer limit (RSZ-0060) after 11,228.

The upper clock nets, whose loads are all tree buffers, are routed at double
spacing (0.048 um on M4 and M5). They keep the default width, because the
width tables of M2 to M5 allow no width between the minimum and about five
times it, and doubled wires left the router with rectangle-only markers that
it could not clear. The rule is set after the repair, because timing repair
can stop on a net that carries a non-default rule.

The routed tree spreads wider than the tree stage's estimate. Run
tree_trial estimated 29.6 ps at SS on the placement, and the routed run rc1
read 45.0 ps at SS and 31.1 ps at FF at the flops. Its earliest flops hung
on the leaves of the ``u_tracker`` clock gate, its latest on the gated
subtrees of ``u_writeback`` and ``u_operand_stage`` and on far-pin groups.
The stage balance on the routed block therefore starts with a clock step
(``flow/clock_swap.tcl``). It swaps buffers, inverters and clock gates of the
``clk_core`` tree to the next flavour of the same footprint, faster (LVT to
SLVT) above late flops and slower (LVT to RVT) above early ones, so no wire
moves. The ``clk_reg`` tree is left as it is.

The step sets one window of 24 ps at SS and one at FF, each centred on the
midpoint of the earliest and latest flop arrival at that corner before any
swap. Each step tries, one at a time, every cell above the six flops
furthest outside each window on either side, and keeps the one swap that
most lowers the sum of the squared distances of all flops outside the
windows. A swap stays only while the worst setup slack of both corners stays
at or above 30 ps (or its starting value, if lower), the worst hold slack at
or above zero (likewise), and the slew on the net that the cell drives under
54 ps at SS or no higher than before. Slew at SS bounds slew at TT, so the
guard keeps the tree's target of 54 ps at TT. Release 1.1 used 70 ps at SS,
taken from the ratio of 76.6 to 58.5 ps at a register pin, but inside the
tree, where the wire sets the slew, SS and TT differ by only 7%. The step stops once the spread at both corners is
within 24 ps, when no swap lowers the distance, or after 40 steps.

After the tree changes of release 1.2 the routed block still spread its
flops over about 46 ps at SS and 30 ps at FF before the step, because the
tree stage balances to an estimate that puts about 1.7 times the extracted
capacitance on the clock wires (see Routing). In run r4, and in release
1.2's release run, which repeated it, the step swapped 21 cells. It sped 10 to SLVT on the paths to the latest flops: the
root buffer, the register tree's first buffer, two upper branch buffers,
three of the delay buffers that the tree builder puts in front of the clock
gates' tree, two buffers inside gated subtrees and a driver copy. It slowed 11 to RVT above the earliest flops: the
``u_tracker`` gate's subtree (its first buffer and three of its leaves), the
snapshot clock gate, two upper branch buffers, a driver copy and three
far-pin buffers. Every other clock cell stays LVT, the flavour of the tree
builder, or the SLVT of a buffer that the tree stage's repair put on the
port net.

The step reads both corners in one session in ``func``. Each corner's
midpoint arrival is taken from the latest and earliest arrivals, divided by
the 5% derates, which the step reads from the constraints. This estimate came
within 1 ps of make's one-corner sessions in run clock_trial, and the
clock-skew check of make is what the block is judged by. It measures each
mode at SS, TT and FF, and fails on skew over 30 ps at any corner, or on a
register or tree pin over 54 ps of slew at TT. The hold step at the end of the stage balance then
restores the 8 ps hold margin that the swaps may take.

Routing
-------

Signals are routed on M2 to M7, with M1 used only inside the cells and for
pin access. The platform gives the clock nets M4 to M7, and the tree's long
wires run there. The clock wire on M2 and M3 (half of the total) is the way
up from the M1 pins of about 11,000 clock sinks: three quarters of it lies
in segments under 2 um (run clock_estimate, ``make clock-estimate``).

The routed tree spreads wider than the tree stage's estimate (46.1 ps
against 23.5 ps at SS in run r4), and the clock step closes the difference.
The cause is the estimate's wire capacitance, not the layers. The tree stage
estimates clock wires with M5's figures (19.3 ohm/um, 0.172 fF/um), and on
run r4's routed tree that estimate reads every flop's clock 40 to 76 ps
later than the extraction does. Cells that drive much wire lose the most
(the ``u_tracker`` clock gate: 40.1 ps on the estimate, 31.1 ps routed), so
the flops behind them come out earliest on the routed block. With
0.10 fF/um the same estimate comes within 13.1 ps of the extraction at
every flop. Run r5 tried that figure in the tree stage and was not
adopted: the routed spread before the step fell only from 46.1 to 42.8 ps,
since the leaf balance only delays leaves below its 90th-percentile target
and leaves the latest tenth up to 22 ps late, and one upper net that the
split no longer took read 60.2 ps at TT. Release 1.2 keeps M5's figures.

Sign-off's routing check can find a marker that the detailed router did
not report (one corner spacing on M3 in run r3). Such markers are mended by
a routing ECO on the balanced block (``make eco``, ``flow/eco_route.tcl``),
which takes the fillers out, routes the nets listed in
``flow/eco_nets.tcl`` again with the flow's router settings, and fills the
rows again. It stops with an error on a listed net that is missing, on a net
left unrouted or on a marker of the router. Each entry of the list gives
the net and the marker's place, and the stage stops where the net's pins
span no box within 5 um of that place, since repair names change when an
earlier stage changes. With an empty list the stage passes the database
through. The final database, the views and sign-off all read the ECO's
output, so sign-off's routing check judges the reroute, and its timing and
the clock check judge any wire that the reroute moved. The power grid keeps the shapes that the floorplan gave it: rails
on M1 and M2, the sparse M5 straps and the mesh on M8 and M9. The global
router is run first, and timing is repaired once more on its parasitics. The
detailed router then works from its guides. The kit has no antenna rules, so
the antenna check passes without diodes. Filler and decap cells fill every
row after detailed routing, the final database is written before extraction,
and KLayout streams the GDS, in which the SRAMs are empty cells because the
kit ships no layout for them.

You run the stages after placement with ``make cts``, ``make
global-route``, ``make route`` and ``make final``. Each stage keeps its
database in the build folder (``cts.odb``, ``global_routed.odb``,
``routed.odb``, ``final.odb`` and ``final.gds``), and each reruns only when
its own scripts or settings change. ``make report-route`` times the final
database in each mode at the slow and fast corners, with the extracted
parasitics read into each corner, and writes a picture of the routed layout.

The figures below come from run first_pass, which routed the frozen RTL
with the flow of commit f0f34af, timed in ``signoff`` on its own extraction.
They rest on the abstract SRAM views, so they are estimates. Skew and
insertion delay are taken over the flops at the midpoint of early and late
arrival, in ``func``.

.. list-table::
   :header-rows: 1

   * - quantity
     - plan
     - after routing
   * - ``clk_core`` insertion delay at SS
     - about 300 ps
     - 332.8 to 386.9 ps, mean 359.5 ps
   * - ``clk_core`` skew at SS, FF
     - under 30 ps
     - 54.1 ps, 40.3 ps
   * - ``clk_reg`` skew at SS, FF
     - under 30 ps
     - 2.4 ps, 2.7 ps
   * - skew of the registers on port paths
     - within 30 ps of the mean
     - 15.2 ps
   * - global-route overflow
     - none
     - none, 14.9% of the M2 to M7 capacity used
   * - router markers
     - none
     - 0
   * - signal wire length
     -
     - 334,544 um
   * - setup WNS at SS, ``func`` and ``shift``
     - met
     - +35.0 ps, +77.1 ps
   * - hold WNS at SS and FF
     - met
     - +7.5 ps, +3.2 ps

Run first_pass_tree, which buffered each far clock pin at its flop, brought
the clock slew at the register pins from 87.2 ps to 39.3 ps at TT, but the
buffered pins arrived about 50 ps late. Its skew was 101.9 ps at SS and
66.7 ps at FF, two port registers lay 48.3 ps from the mean, and two scan
inputs missed hold at FF by 1.7 ps. The tree stage of the parallel far-pin
buffers and the moved branch buffers gave 29.6 ps at SS and 30.7 ps at FF on
the first_pass placement, with estimated parasitics (run tree_trial). The
routed figures of release 1.2 are in the record of run release_1_2.

Sessions on the routed block
----------------------------

Every session on the routed block (the stage balance with its clock step, the
post-route checks and the views) reads the extraction before the
constraints. The constraints ask for the mean clock arrival at the
registers and take the register nearest to it as the reference of the port
budgets, so read first they choose on unannotated wires. In run rc1 the
balance session read a worst setup slack of 37.9 ps where sign-off read
44.3 ps for that reason. The sessions read each sequential library through a
copy in which the clock gates' CLK to GCLK arc carries no condition. OpenSTA
passes no clock edge through a gate whose test enable is held at 1, which
left every gated flop untimed in ``shift``. The stage balance reads the
constraints at 800 ps. The post-route checks read them at the period of the
grade that ``GRADE`` names (``iksano_roi`` or ``iksano_roi_1250``, the
latter by default), and ``make signoff`` runs the stage table and the timing
correlation once for each grade. ``make timing-correlation`` holds the
sessions to that grade's sign-off figures on the final database, within
0.5 ps (see the verification notes, Own checks on the layout).

Speed grades
------------

One layout serves both speed grades. It is built for the 1.25 GHz grade, so
synthesis, the timing repair from the clock tree stage on and the stage
balance work at 800 ps, the constraints' default core period. The floorplan
and placement stages keep the 1.125 GHz grade's period (``PLACE_PERIOD`` in
the Makefile), which rebuilds release 1.2's placement and clock tree. Placed
at 800 ps, the block gave a tree whose slow branch left 66.7 ps of skew on
the tree stage's estimate, against 23.5 ps on release 1.2's placement, and
repair could not recover it (run g1). Sign-off judges it twice, side by side in
``make signoff``. The ``iksano_roi`` configuration holds it to the
specification's 1.125 GHz limits with a core period of 888.88 ps. The
``iksano_roi_1250`` configuration, with its own design file
(``design_1250.json``), runs ``clk_core`` at 0.8 ns in ``func``, so the
bench's workload, and with it the power and IR analysis, runs at the grade's
clock. Its limits differ from the specification's only in the core period
and in the SRAM power of the IR analysis, which is scaled by 1.25 / 1.125 to
2.23, 1.34 and 0.89 mW for the 256x128, 256x64 and 128x64 macros. Every
``clk_core`` setup slack is larger at 888.88 ps than at 800 ps, and hold does
not depend on the period, so a layout that meets the faster grade meets the
slower one with the same hold, and the parent sees one LEF. ``make views``
writes the constraints of each grade (``iksano_roi_1125_func.sdc``,
``iksano_roi_1250_func.sdc`` and the two ``shift`` files). Release 1.2 was
built for 888.88 ps and can still be built from its own commit (64a6875).

The budgets below follow from the two periods, with the 27 ps setup
uncertainty of ``clk_core``. A budget inside the block is the period less
the budget outside and the uncertainty.

.. list-table::
   :header-rows: 1

   * - budget
     - rule
     - 1.125 GHz (888.88 ps)
     - 1.25 GHz (800 ps)
   * - stream ports, inside
     - 355 ps outside
     - 506.9 ps
     - 418 ps
   * - offset-map port, inside
     - 445 ps outside
     - 416.9 ps
     - 328 ps
   * - scan ports in ``func``, outside
     - half the core period
     - 444 ps
     - 400 ps
   * - crossings and reset pins, ``func`` and ``shift``
     - one core period
     - 888.88 ps
     - 800 ps
   * - ``clk_core`` skew at the flops
     - at most 30 ps at every corner
     - 3.4% of the period
     - 3.75% of the period
   * - skew of the registers on port paths (sign-off)
     - 5% of the period
     - 44.4 ps
     - 40.0 ps
   * - stage spread
     - 12% of the period, rounded down to 0.1 ps
     - 106.6 ps
     - 96.0 ps
   * - SLVT share
     - the specification's limit
     - 28% of the cells
     - 28% of the cells
   * - register port, ``clk_reg``, shift clocks
     - fixed
     - 2.25 ns, 5 ns, 10 ns
     - 2.25 ns, 5 ns, 10 ns

At 800 ps every setup slack of ``clk_core`` in ``func`` loses 88.9 ps, the
difference of the periods, on the paths between registers and at the stream
and offset-map ports, whose outside budgets are fixed. A path between
registers at release 1.2's worst setup slack, +40.4 ps at SS (run
release_1_2), would read -48.5 ps at 800 ps, so such paths must gain about
49 ps in the layout of the faster grade. The scan ports' outside budget
shrinks with the period, so their slack loses 44.4 ps, and they keep 373 ps
inside. The crossing and reset-pin bounds lose the full 88.9 ps in ``shift``
as well, because that mode bounds them by the functional core period. The
stage balance works to the 96.0 ps spread with the margin and SLVT cap that
the specification gives (Iksano-ROI specification, section Pipeline).
