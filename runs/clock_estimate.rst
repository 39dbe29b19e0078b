clock_estimate: the tree stage's clock estimate against the routed tree
======================================================================

The routed clock tree of runs r3 and r4 spread its flops over about 46 ps at
SS before the clock step, against about 24 ps on the tree stage's own
estimate. The records of runs tree1_trial, r3 and r4 gave as the cause that
half of the routed clock wire lay on M2 and M3. This run tested that cause
and found it wrong.

``make clock-estimate`` (``scripts/clock_estimate.tcl``) reads run r4's
routed database before the clock step (``routed.odb``) and the extraction
that the stage balance made of it (``balance/parasitics/SS.spef``), times
``clk_core`` at SS in ``func`` once on the placement estimate and once on the
extraction, and sums the routed clock wire per layer by segment length. It
was run with the tree stage's clock wire figures (M5: 19.3 ohm/um,
0.172 fF/um) and with 0.10 fF/um at the same resistance
(``CLOCK_ESTIMATE_WIRE="0.0193 0.10"``), at commit 4165b5a with the script
as it was then; the run with M5's figures was repeated at commit 58fcaed,
where the script's tree tracing moved to a shared file, with the same lines. Every figure rests on the abstract SRAM views and is an
estimate.

::

    CLOCK-ESTIMATE wire layer M5: 8993 flops, late arrival mean 451.6 ps estimated and 396.5 ps routed, spread 27.2 ps estimated and 48.4 ps routed
    CLOCK-ESTIMATE wire layer M5: routed minus estimated -55.1 ps on average, -76.3 to -40.0 ps (range 36.3 ps, deviation 5.61 ps)
    CLOCK-ESTIMATE wire 0.0193 0.10: 8993 flops, late arrival mean 393.4 ps estimated and 396.5 ps routed, spread 44.0 ps estimated and 48.4 ps routed
    CLOCK-ESTIMATE wire 0.0193 0.10: routed minus estimated +3.2 ps on average, -2.3 to +10.8 ps (range 13.1 ps, deviation 2.04 ps)
    CLOCK-ESTIMATE routed clock wire M2   6906 um: 5136 um under 2 um, 1401 um 2 to 5 um, 310 um 5 to 10 um, 59 um 10 um and over
    CLOCK-ESTIMATE routed clock wire M3   7319 um: 5182 um under 2 um, 1351 um 2 to 5 um, 592 um 5 to 10 um, 193 um 10 um and over
    CLOCK-ESTIMATE routed clock wire M4   6610 um: 1217 um under 2 um, 2049 um 2 to 5 um, 1319 um 5 to 10 um, 2025 um 10 um and over
    CLOCK-ESTIMATE routed clock wire M5   5245 um: 532 um under 2 um, 1246 um 2 to 5 um, 1113 um 5 to 10 um, 2354 um 10 um and over
    CLOCK-ESTIMATE routed clock wire M6    883 um: 18 um under 2 um, 34 um 2 to 5 um, 0 um 5 to 10 um, 831 um 10 um and over
    CLOCK-ESTIMATE routed clock wire M7     35 um: 1 um under 2 um, 4 um 2 to 5 um, 0 um 5 to 10 um, 30 um 10 um and over

Findings
--------

* The clock wire on M2 and M3 is the short way from the M1 pins of about
  11,000 clock sinks up to the tree: three quarters of it lies in segments
  under 2 um, and only 252 um of it in segments of 10 um or more. The tree's
  long wires run on M4 to M6, as the platform's layer range for clock nets
  asks. The layers do not explain the spread.
* The estimate is late everywhere, by 40 to 76 ps at the flops, and
  unevenly. Cells that drive much wire lose the most: in the run's table
  (``clock_estimate.tsv``, one row for each pin of the tree) the
  ``u_tracker`` clock gate, an ICGx1, takes 40.1 ps on the estimate and
  31.1 ps routed, and the port buffer's input reads 108.1 ps of slew on the
  estimate and 67.8 ps routed. The flops behind such branches come out
  earliest on the routed block, so a tree that the estimate balanced to
  27 ps spreads over 48 ps.
* With 0.10 fF/um the estimate of the same tree reads its routed spread
  (44.0 against 48.4 ps) and every flop within 13.1 ps of its routed arrival
  (mean 3.2 ps early), against 36.3 ps with the M5 figures.

The tree builder balances to the estimate, so a tree stage that estimates
clock wires at 0.10 fF/um should leave less skew for the clock step. That
is a change of the tree stage; run r5 tried it, and it was not adopted
(see its record). The slew targets of the tree
stage (far-pin groups, the 55 ps split threshold at SS) were set on the
M5 estimate, which reads slews higher than the routed tree has them.
