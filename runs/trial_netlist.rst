Trial netlist: choice of PIXELS
===============================

The specification accepts ``PIXELS`` from 2 to 8 and asks for about 50,000
placed cells. The first full-size runs synthesized and placed the whole block
at three values with ``make place`` and counted cells with
``make report-place`` (SS corner, ``func``, clocks ideal, abstract SRAM
views, so every figure is an estimate).

.. list-table::
   :header-rows: 1

   * - run
     - PIXELS
     - cells synthesized
     - cells placed
     - core (um)
     - WNS (ps)
   * - trial_p4
     - 4
     - 60,265
     - 60,207
     - 251.1 x 125.6 (first datapath)
     - +126.0
   * - trial_p2
     - 2
     - 44,756
     - 44,429
     - 241.4 x 120.7
     - +86.2
   * - trial_p3
     - 3
     - 53,130
     - 53,013
     - 251.6 x 125.8
     - -4.4

``PIXELS`` = 3 comes nearest 50,000 placed cells (53,013, 6% over), so the RTL
now defaults to 3. A 16-to-16 layer then takes 96 cycles per output pixel,
288 for a group of three, and the requantizer latency is 2 x 3 + 5 = 11
cycles. All ten bench runs pass at 3 (``FIGURE cycles_per_pixel 96.000``,
``FIGURE requant_latency_cycles 11``).

The trial_p4 run used an earlier datapath and allowed SLVT cells in
synthesis, which took 35% of the cells against the limit of 28%. trial_p2
allowed SLVT as well. trial_p3 bars SLVT in synthesis and kept the copy
registers apart through ``flow/synth_keep.tcl``. Without that script Yosys
merged the bank-select copies of the operand stage from 32 flops to 4, which
the fanout rule forbids.

Cause of the -4.4 ps in trial_p3: the path from the bank role state to the
ingest write select in ``u_bank_switch``::

    -4.4  u_bank_switch/port[2].data[3].take$_DFF_P_/D <- u_bank_switch/state[0]$_SDFF_PP0_/QN

Stage slack at placement of trial_p3 (``make stage-slack``)::

    STAGE multiply       registers   672  worst slack    374.4 ps
    STAGE accumulate     registers   576  worst slack    196.3 ps
    STAGE requantizer_1  registers   964  worst slack     33.4 ps
    STAGE requantizer_2  registers   312  worst slack    384.1 ps
    STAGE requantizer_3  registers    32  worst slack     81.9 ps
    STAGE spread 350.7 ps against 106.6 ps (12% of 888.88 ps)

The first requantizer stage holds the bias add and the selection of the
scale's partial products, while the second only compresses them. The cut
between them is moved next, as the plan foresees.

Second look after the synthesis cleanup
---------------------------------------

Hierarchical synthesis kept the small adder and recoder modules apart, so
their constant inputs could not fold away: the floorplan step added 4,936
tie cells and kept the adder cells behind them. ``flow/synth_keep.tcl`` now
keeps only the units, the multiply-accumulates and the requantizer lanes as
modules and dissolves the small ones into them, and the moved requantizer cut
took out a further 1,972 cells. The counts then changed enough to reverse the
choice:

.. list-table::
   :header-rows: 1

   * - run
     - PIXELS
     - cells placed
     - WNS (ps)
   * - trial_p3_clean
     - 3
     - 43,953
     - +31.5
   * - trial_p4_clean
     - 4
     - 50,749
     - +12.6

``PIXELS`` = 4, the planned value, now comes nearest 50,000 placed cells, and
the RTL defaults to it again. trial_p4_clean ran while the fanout copies were
being added, so its count is a few hundred cells short of the final RTL's.
