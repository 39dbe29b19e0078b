Iksano-ROI verification
=======================

The self-checking testbench (``tb/iksano_roi_tb.sv``) drives the block only
at its ports and sees the SRAMs through the simulation models in
``tb/models/``, which report every access to the package ``sram_probe_pkg``.
It reads one command file a run from ``tests/cases/``, which
``model/make_cases.py`` generates from the Python reference model
(``model/iksano_model.py``) with fixed seeds. You run it through the
sign-off command with ``make bench``, and the model's own self-test with
``make model-test``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - the reference network (231 weight words) over 10 tiles of a random
       frame, every destination word of the first 4 tiles against the model,
       the schedule of every layer, and the three figures
   * - ``test=requant``
     - crafted layers at S = 16 to 31, ReLU on and off, rounding ties,
       saturation at both ends, both weight layouts and partial passes, and a
       sweep of every radix-4 digit pattern of the scale on each channel slot
       of both passes
   * - ``test=decoder``
     - a 2x2 plateau of 127, peaks on both sides of tile borders, frame edges
       with scoring padding, rows 54 and 55, face and salient on one pixel
   * - ``test=tracker``
     - three frames: two faces closer than the gate, convergence from below
       and from above, two detections in one gate, retirement
   * - ``test=map``
     - a budget of 0 with a full table, a budget needing k = 3, opposite
       offsets of equal magnitude
   * - ``test=stream``
     - random ``tvalid`` gaps, a weight load started with the first pixel beat
       of a frame, weight beats held during a frame, ``wgt_tready`` at every
       edge, a long weight load with the banks filling, a tile decoded from
       bank 3
   * - ``test=mapport``
     - zero before the first swap, wrong, right and repeated releases, a read
       at every edge across the swap
   * - ``test=registers``
     - reset value and access of every register, unmapped addresses,
       ``IRQ_ACK`` with wrong and right numbers, ``ERROR_CLEAR`` against
       incoming framing errors
   * - ``test=reset_port``
     - each reset alone and both together in each cycle of a register
       handshake, an access in the first cycle after each reset, minimum
       lengths, resets in mid-traffic, a core reset during a weight load
   * - ``test=reset_frame``
     - a register reset with an interrupt pending, a core reset mid-frame
       with live tracks, map reads right after it, and the next frame against
       a model started empty

Every run checks the stream handshakes, the map port's 3-cycle answer, the
register handshake and the ``tready`` levels around each reset. The workload
prints ``FIGURE cycles_per_pixel``, ``FIGURE pixels_parallel`` and
``FIGURE requant_latency_cycles``, measured from the bank accesses with the
two offsets that the specification fixes.

Mutants
-------

The first mutant run in the sign-off command caught the bars' share and left
seven survivors. Each one was applied by hand to a scratch copy of the RTL
and run through all ten runs after new checks were added.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - ``weight_ingest.v``, ``!pin_last`` stuck at 1
     - caught by ``test=stream`` (``wgt_tready`` checked at every edge)
   * - ``bank_switch.v``, ``decode_read_copy[7]`` stuck at 0
     - caught by ``test=stream`` (a tile decoded from bank 3)
   * - ``register_file.v``, ``~cross_ack`` stuck at 1 in ``capture``
     - caught by ``test=registers`` (``ERROR_CLEAR`` against incoming errors)
   * - ``pixel_ingest.v``, ``!synced_next`` inverted
     - caught by every run (``wgt_tready`` at a frame start)
   * - ``register_file.v``, ``hold_copy[0]`` stuck at 0
     - no test: it changes the captured write data only if the adapter moves
       ``cross_wdata`` within one core cycle of the capture, which the
       specified clocks never allow
   * - ``detection_decoder.v``, ``step[2]`` stuck at 1
     - no test: it changes only the decode bank's address while its enable
       is low
   * - ``operand_stage.v``, ``capture_lane == lane`` stuck at 1
     - no test: the extra loads of lane set 3 are always overwritten before
       the set is used

Known weaknesses
----------------

* The ``register_file.v`` survivor above would show at a register clock much
  faster than the core clock, which the bench does not run.
* ``reg_ack`` may rise in the first three ``clk_reg`` edges of a register
  reset, before the adapter's synchronizer asserts. The bench accepts this.
* A swap and an ``IRQ_ACK`` in the same cycle, and an ``ERROR_CLEAR`` with a
  new error in the same cycle, are not targeted by a run.
* ``FIGURE pixels_parallel`` is read from the first tap step's read
  addresses, which assumes that lanes are read in lane order. The exact
  schedule check on every layer backs it up.
* The bench times each layer as ``G P 9 T`` cycles, which holds only while
  ``C_in`` is at least ``PIXELS``. Its timed layers keep to that, and a layer
  with fewer input channels would need the specification's exact span.
* A mutant run after the requantizer cut moved left one more survivor, in the
  scale recoder of lane 3's second slot. The ``requant`` sweep above was added
  for it and fails on that mutant when it is applied by hand.
* The scan shift simulation shifts only. Capture is not simulated, the cell
  models have no delays (the flops get 1 ns of clock-to-output in the
  run-time copy), and the SRAMs are black boxes.
* The four-state reset simulation runs the RTL from all-X, not a netlist and
  not a random start.

Own checks on the layout
------------------------

These targets cover what the sign-off command does not. Each has a
``-broken`` target that runs it on a damaged copy and passes only when the
check reports the damage.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - damaged copy
   * - ``make scan-shift``
     - writes the netlist of ``build/flow/final.odb``, traces all 16 chains
       from ``scan_out`` back through SI and QN, and shifts a 664-bit pattern
       (walking one, walking zero, random) through every chain in Icarus with
       ``scan_mode`` and ``scan_en`` high and both clocks at 10 ns. Each chain
       must deliver the pattern after exactly its length.
     - one SI moved to another flop, one SI tied low, one SE tied low
   * - ``make reset-x``
     - four-state Icarus simulation of the RTL: both resets at their minimum
       lengths at ten clock phases, each reset alone in mid-traffic and from
       power-up, and an access in the first cycle after each. ``pix_tready``,
       ``wgt_tready``, ``reg_ack``, ``irq``, ``scan_out``, ``map_rd_data`` and
       ``reg_rdata`` (while ``reg_ack`` is high) must never be X or Z after
       the reset ends.
     - the reset of the map port's ``written`` flags removed
   * - ``make slvt-share``
     - SLVT cells at most 28% of the logic cells (taps, fill and decap are
       counted apart)
     - every cell swapped to SLVT
   * - ``make clock-skew``
     - skew and insertion delay of both clocks at the flop clock pins (SRAM
       pins apart), and clock slew, in ``func`` and ``shift`` at SS and FF,
       one corner a session, on the sign-off parasitics. It fails over 30 ps
       of skew.
     - a leaf buffer of ``clk_core`` replaced by a hold buffer
   * - ``make stage-table``
     - worst setup slack of each arithmetic stage at SS in ``func`` on the
       sign-off parasitics, and the spread against 106.6 ps
     - the requantizer swapped to RVT
   * - ``make check-final``
     - the floorplan, pin, chain and fanout checks on the final database
     - a pin moved south and a bank turned; one register given another's loads
   * - ``make power-sources``
     - the feed points in ``signoff/iksano_roi.power.toml`` equal those made
       from the grid
     - one feed point moved (``make power-sources-broken``)

The four-state reset simulation found that ``irq`` could be X for one
``clk_reg`` cycle after a power-up reset of 48 ``clk_core`` cycles, because
the ``irq`` register left its reset before the core's cleared pending flag
reached it. The specification now asks for 4 ``clk_reg`` cycles after the 48
core cycles, and ``make reset-x`` passes at all ten phases.
