r5: a tree stage that estimates clock wires at 0.10 fF/um (not adopted)
========================================================================

Run r5 tried the fix that run clock_estimate suggested: the tree stage
estimates clock wires at 0.10 fF/um with M5's resistance, in place of M5's
0.172 fF/um, so that the tree builder and the leaf balance work on clock
arrivals close to the routed ones. The change is one line at the head of
``flow/pre_cts.tcl``, on branch ``clock-rc`` (commit f8a2f54, one commit
after 4165b5a on main); main and release 1.2 do not carry it. The run was
``make global-route`` and then ``make signoff NUM_CORES=12`` on a copy of
release 1.1's build folder, so every stage from the tree on was rebuilt;
its tree stage and global route ran beside the release run's placement and
detailed route, and its detailed route after the release run's. Every
figure rests on the abstract SRAM views and is an estimate.

Results
-------

* Tree stage, on its own estimate at SS: skew 34.9 ps (release 1.2: 23.5 ps
  on the M5 estimate). The leaf balance, which delays leaves below the 90th
  percentile of the leaf means, stopped at means of 347.4 to 381.1 ps
  against a target of 359.3 ps: the latest tenth of the leaves, up to
  21.8 ps over the target, is not sped up by the tree stage. The split of
  slow upper nets made 3 driver copies (release 1.2: 15), since the lower
  capacitance reads lower slews.
* Global route: 324 hold buffers (release 1.2: 107), setup -9.7 ps before
  detailed routing (release 1.2: -7.3 ps), no overflow.
* Detailed route: 17,036 markers after the first pass, then 1,943, 1,119,
  28, 1, 1 and 0, in 67.8 minutes.
* Routed tree before the clock step: skew 42.8 ps at SS and 27.1 ps at FF
  (release 1.2: 46.1 and 29.8 ps). The clock step then swapped 27 cells
  (release 1.2: 21) to reach 23.9 ps at SS and 22.0 ps at FF.
* Sign-off: ``SIGNOFF PASS iksano_roi: 29 passed``. Setup +42.3 ps at SS in
  ``func`` and +44.3 ps in ``shift`` (release 1.2: +40.4 and +77.3 ps), hold
  +18.9 / +17.4 / +9.5 ps at SS / TT / FF, port register skew 11.1 ps,
  60,249 cells, 60.79 mW, SLVT share 6.7%.
* ``make clock-skew`` FAILED at TT in both modes: a tree pin,
  ``clkbuf_leaf_115_clk_core_regs/A``, reads 60.2 ps of slew at TT against
  the 54 ps target (60.9 ps at FF). Skew at SS, TT and FF was 25.1, 22.0
  and 22.7 ps, the worst register clock pin 38.5 ps at TT, the SRAM clock
  pins 46.3 ps at TT, and the mean insertion 371.5 ps at SS. The stage
  table (spread 91.6 ps), the session correlation, the scan shift and the
  reset checks passed.

Why it was not adopted
----------------------

The calibrated estimate took only 3.3 ps off the routed spread before the
step, because most of what the step closes is the late tail that the leaf
balance leaves (its target is the 90th percentile and it only adds delay),
which the old estimate hid by reading wire-heavy branches late. It also
broke the slew target: the split threshold of 55 ps at SS and the far-pin
groups were set on the M5 estimate, and with the lower capacitance one
upper net went unsplit and reads 60.2 ps at TT routed. A tree stage that
uses the calibrated estimate needs its slew thresholds set again on it and a
way to speed up the late leaves, not a new capacitance alone. Release 1.2
keeps M5's figures.
