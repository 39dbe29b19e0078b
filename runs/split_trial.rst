split_trial: split clock copies placed halfway to their loads
=============================================================

The tree stage splits each slow upper clock net by a copy of its driver,
fed from the same net, for the far half of its loads. Run r14c placed each
copy at the centroid of that far half, so that ``clock_clone_24`` under the
snapshot clock gate hung on 108 um of wire, read 335 ps of slew at its input
and clocked the latest leaves of the block. This trial places each copy
halfway between the buffer that feeds it and the far half's centroid, so
that its input and output wires share the length (``runs/split_trial.patch``
against ``flow/post_cts.tcl``, the same rule as the step that moves upper
tree buffers toward their loads).

The trial ran ``make cts`` and ``make final NUM_CORES=10`` on a copy of run
r14c's placement (commit 04275da with the patch), then ``signoff run
signoff/iksano_roi_1250.toml --only slack,electrical,clocks``, ``signoff run
signoff/iksano_roi.toml --only electrical`` and ``make clock-skew`` on that
sign-off extraction. Detailed routing ended with 0 markers. No other check
ran, and the patch is not in the flow.

.. list-table::
   :header-rows: 1

   * - quantity
     - run r14c
     - this trial
   * - tree stage: leaf means before the balance, target, balance buffers
     - 353.4 to 482.4 ps, 438.8 ps, 1,201
     - 353.4 to 450.8 ps, 429.2 ps, 687
   * - routed skew at SS before and after the clock step (stage balance)
     - 113.3 and 86.9 ps
     - 73.2 and 47.8 ps
   * - setup and hold WNS at the stage balance (800 ps)
     - +11.4 and +8.2 ps
     - +15.2 and +10.0 ps
   * - sign-off ``electrical``, both configurations
     - FAIL, 335 ps at ``clock_clone_24/A``
     - PASS, 13 of 13
   * - sign-off ``slack`` at 800 ps
     - FAIL, ``shift`` at SS -31.7 ps
     - PASS, 36 of 36
   * - ``clock-skew``: ``clk_core`` skew at SS and TT, mean insertion at SS
     - 81.6 and 89.2 ps, 403.6 ps
     - 48.0 and 37.6 ps, 371.5 ps
   * - ``clock-skew``: worst tree pin slew at TT (limit 54 ps)
     - 335.4 ps at ``clock_clone_24/A``
     - 111.2 ps at ``clock_clone_51/A``

The change cures sign-off's slew and the reset pins' shift budget, and
brings the skew two thirds of the way back, but the block still misses the
specification's 30 ps and the project's 54 ps tree-pin slew at TT. The
remaining late leaves and the slow pin are the next thing to read on this
trial's database.
