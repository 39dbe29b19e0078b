route_trial: clock tree, routing and GDS on an earlier netlist
==============================================================

This run took the placement of an earlier netlist (commit 35baf27 with
``PIXELS`` = 3, before the synthesis cleanup, the moved requantizer cut and
the register copies, 52,377 placed cells, +56.6 ps with ideal clocks) through ``make cts``, ``make global-route``, ``make route`` and
``make final``, to try the stages after placement. It is not a run of the
landed RTL, and no ``signoff`` check was run on it. Times are on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 4 min 41 s
     - SRAM clock pins hung on the register tree; 5,513 hold buffers
   * - global route
     - 6 min 9 s
     - no overflow, 13.6% of M2 to M7 used
   * - detailed route
     - 40 min 38 s, 22 GB
     - 0 markers, 307,101 um of signal wire
   * - fill and GDS
     - 4 min 25 s
     - ``final.odb`` and ``final.gds``

The first detailed route gave the upper clock nets double width and double
spacing. The router reported rectangle-only markers that it could not clear::

    pass 1: 2,384 markers, pass 2: 1,768 markers (rectangle-only, clock nets)

The doubled widths (0.036 and 0.048 um) are not in the width tables of M2 to
M5, so the rule now keeps the default width and doubles only the spacing. The
route then converged (12,976, 1,379, 551, 1, 0 markers).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func, SS
     - +25.0 / 0
     - -9.7 / -9.7
   * - func, FF
     - +215.3 / 0
     - -7.1 / -27.7
   * - shift, SS
     - +41.6 / 0
     - +23.8 / 0
   * - shift, FF
     - +339.9 / 0
     - -2.5 / -4.6

``clk_core`` insertion delay at SS is 294 to 383 ps (mean 343 ps), and its
skew 89 ps at SS and 67 ps at FF, against a plan of about 300 ps and under
30 ps. The gated groups of the snapshot, decoder and map builder arrive about
40 ps early, and the ungated tree alone spreads over about 45 ps. Neither
``-balance_levels`` (64.9 ps) nor smaller leaf clusters (61.3 ps) cured it.

What failed or went unchecked: hold at both corners, with a 10 ps margin that
the extracted parasitics used up (worst at ``u_tracker/valid[5]/SI``,
``u_map_port/request_addr[4]/D`` and the track table's ``wd_in[19]``); the
skew plan; the flow's own IR estimate, which read 5.8% on VDD and 6.7% on VSS
with its default feed points and power, against 3%, and is not the sign-off
figure. The next run starts from the landed placement with a post-route hold
fix on the extracted parasitics and the IR drop judged by ``signoff`` with the
specification's feed points.
