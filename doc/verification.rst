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

The sign-off command clocks the bench at the core period of the
configuration's design file, 888.89 ps for ``iksano_roi`` (``design.json``)
and 800 ps for ``iksano_roi_1250`` (``design_1250.json``). ``make bench``
runs the first. ``make ci-function`` runs the bench in both configurations,
and coverage and mutants in ``iksano_roi`` only, on the same RTL and bench.
``make signoff`` runs every check of the sign-off command in both.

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
     - each reset alone and both together in each ``clk_reg`` cycle of a
       register handshake, the core reset and both resets in each
       ``clk_core`` cycle of one, a register reset in each quarter of the
       first two ``clk_reg`` cycles of a request while the master drives
       another write, an access in the first cycle after each reset, minimum
       lengths, resets in mid-traffic, a core reset during a weight load
   * - ``test=reset_frame``
     - a register reset with an interrupt pending, a core reset mid-frame
       with live tracks, map reads right after it, and the next frame against
       a model started empty
   * - ``test=reset_cross``
     - resets against a swap while its pending flag crosses to ``irq``, a
       register reset in each ``clk_reg`` cycle of that crossing, and a
       register reset inside random traffic and from the state it leaves
   * - ``test=error_irq``
     - the error interrupt of revision 2 (see Error interrupt below): the
       ``ID``, ``CONTROL[1]``, each error flag with the enable set and clear,
       each way to drop the error term, an error while a frame interrupt is
       pending, ``ERROR_CLEAR`` against a framing error in every core cycle,
       and each reset alone and both together with the error interrupt raised
   * - ``test=reset_swap_reg_first``, ``test=reset_swap_core_first``
     - a core reset in each core cycle of a swap's crossing to ``irq``, one
       frame for each cycle (see Reset tests below)

The last two runs take about 30 s each, because every step of their sweep
needs a whole frame of about 345,000 core cycles. They are therefore listed
as an extra bench in the settings that both configurations share
(``signoff/iksano_roi.common.toml``) and not in the design files, which
hold the 12 runs that the sign-off command allows. The
sign-off command runs an extra bench in its ``coverage`` and ``mutants``
checks only, so these two runs are not part of the ``bench`` and ``gatesim``
checks, and together with the other runs they exceed the 40 s that the
command asks for. Their case files come from ``tests/make_reset_swap.py``,
which uses the case writer and the reference model of ``model/``.

Every run checks the stream handshakes, the map port's 3-cycle answer, the
register handshake and the ``tready`` levels around each reset. The workload
prints ``FIGURE cycles_per_pixel``, ``FIGURE pixels_parallel`` and
``FIGURE requant_latency_cycles``, measured from the bank accesses with the
two offsets that the specification fixes.

Acceptance
----------

Every ``test=`` run that computes tiles checks the requantizer latency bound
at each layer boundary. A layer whose last destination word is written more
than 16 cycles after its last accumulate fails the run, and ``test=workload``
prints the largest value over the 20 boundaries of its 10 tiles. Results are
checked bit-exact against the reference model: every destination word of the
layers that an ``expect`` command names, every word of a full map read, every
track that a ``tracks`` command names, and every weight word written to the
bank.

Bench run docs_bench (``signoff run signoff/iksano_roi.toml --only
lock,design,bench -j 4`` at commit 1a4ca07) passed all ten runs with these
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``bench_requant_latency_cycles``
     - 13
     - at most 16
   * - ``bench_cycles_per_pixel``
     - 72
     -
   * - ``bench_pixels_parallel``
     - 4
     -

.. list-table::
   :header-rows: 1

   * - run
     - layer outputs compared
     - full map reads compared
     - track tables compared
     - result
   * - ``test=workload``
     - 12
     - 0
     - 0
     - pass
   * - ``test=requant``
     - 81
     - 0
     - 0
     - pass
   * - ``test=decoder``
     - 6
     - 1
     - 1
     - pass
   * - ``test=tracker``
     - 0
     - 3
     - 3
     - pass
   * - ``test=map``
     - 0
     - 3
     - 3
     - pass
   * - ``test=stream``
     - 21
     - 2
     - 3
     - pass
   * - ``test=mapport``
     - 6
     - 3
     - 1
     - pass
   * - ``test=registers``
     - 0
     - 1
     - 1
     - pass
   * - ``test=reset_port``
     - 9
     - 0
     - 0
     - pass
   * - ``test=reset_frame``
     - 3
     - 2
     - 2
     - pass

Run first_pass_tree recorded the same three figures in ``runs/signoff.csv``,
and its ``gatesim`` check passed all ten runs on the synthesized and on the
final netlist, each from three random register states and from all ones.
Run docs_bench did not simulate the netlists.

Run release_1_3 (``make signoff`` at commit 3e2faa3) gave these results in
the two configurations.

.. list-table::
   :header-rows: 1

   * - check
     - ``iksano_roi``, 888.89 ps
     - ``iksano_roi_1250``, 800 ps
   * - ``bench``
     - 15 of 15 items passed
     - 15 of 15 items passed
   * - ``gatesim``
     - pass
     - pass
   * - ``coverage``
     - pass, 100% of the lines and 99.3% of the branches
     - pass
   * - ``mutants``
     - pass
     - pass

The bench also passed at 800 ps in CI, where ``make ci`` runs the bench and
the early checks of both configurations.

Revision 2 of the specification changes the ``ID`` that ``test=registers``,
``test=reset_port``, ``test=reset_frame``, ``test=reset_cross`` and the two
``swap_sweep`` runs read, and the ``CONTROL`` value that ``test=registers``
reads after writing every bit. Their case files were generated again from
the changed model, and ``test=error_irq`` was added. These
runs were made on commit aecd456 with the model, cases and testbench that
commit cccb9f0 then committed unchanged:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - h-bench
     - ``signoff run signoff/iksano_roi.toml --only lock,design,bench -j 4
       --out build/signoff/h-bench``
     - ``bench`` 16 of 16 items passed
   * - h-bench-1250
     - ``signoff run signoff/iksano_roi_1250.toml --only lock,design,bench
       -j 4 --out build/signoff/h-bench-1250``
     - ``bench`` 16 of 16 items passed
   * - h-function
     - ``signoff run signoff/iksano_roi.toml --only
       lock,design,bench,coverage,mutants -j 4 --out
       build/signoff/h-function``
     - ``coverage`` 100% of the lines and 99.3% of the branches,
       ``mutants`` 30 of 30 and 18 of 20 (see Mutants)

The sign-off command asks for the runs of the design file to take at most
40 s together. Before the change they took 30.0 s at 888.89 ps on an idle
machine. ``test=error_irq`` adds about 1.3 s there. Runs h-bench,
h-bench-1250 and h-function were made while other jobs loaded the machine
(a load average of 10 to 12), and the same runs then took 36.0 s at
888.89 ps in run h-bench, 41.7 s at 800 ps in run h-bench-1250 and 42 s in
run h-function, where the command noted the last two as over 40 s. Single
runs varied by up to 70% between these runs (``test=map`` took 4.7 s to
8.1 s). The netlists were not simulated, because the layout of revision 2
was not built for these runs.

Reset tests
-----------

The specification gives what each reset does on its own and how long it must
last (Iksano-ROI specification, section Clocks and resets). The table below
names, for each reset case that the project asks for, the run that covers it
and what that run checks. A ``test=`` run is named with the command of its
case file that makes the case. ``make reset-x`` runs are named by their test.

The bench holds ``rst_reg_n`` low across exactly 4 rising edges of ``clk_reg``
(16 to 19 ns), and ``rst_core_n`` across 48 rising edges of ``clk_core``
followed by 5 of ``clk_reg``, so that its core reset is at most one
``clk_reg`` cycle longer than the minimum. ``make reset-x`` holds
``rst_core_n`` for exactly 48 core edges and then 4 register edges. In every
``test=`` run the bench also checks at each edge that the streams are not
ready from the fourth core edge of a core reset until 35 edges after its
release, that both are ready at the 36th, that ``reg_ack`` never rises while
either reset blocks it, that ``irq`` is low while the register reset holds
the adapter, and that ``irq`` is low when each core reset after the first
ends.

.. list-table::
   :header-rows: 1

   * - case
     - reset
     - run
     - what is checked
     - result
   * - each reset alone
     - core
     - ``test=reset_port``: ``random_traffic`` seeds 1 to 3, each followed by
       ``core_reset 48``. ``test=reset_frame``: the core reset in mid-frame.
       ``test=error_irq``: the core reset with both error flags set and
       ``CONTROL`` at 3.
     - every register reads its reset value, ``STATUS`` reads 0x40 (weights
       loaded and pending flag clear), 64 map reads answer zero, ``irq`` is
       low, and the next frame matches a model started with no tracks. After
       the ``test=error_irq`` reset ``CONTROL`` reads 0 and ``irq`` stays low
       for 8 ``clk_reg`` edges.
     - covered
   * - each reset alone
     - register
     - ``test=reset_port``: ``reg_reset 4`` and ``reg_reset 7`` while tiles
       run. ``test=reset_frame``: ``irq_reg_reset`` with an interrupt pending.
       ``test=error_irq``: ``irq_reg_reset`` with the pixel error raising
       ``irq``.
     - every register keeps its value, the weights stay loaded, the tiles in
       progress are written bit-exact, and ``irq`` shows its level (the
       pending flag, or the error flag) again 7 ``clk_reg`` edges after the
       reset
     - covered
   * - in mid-traffic
     - core
     - ``test=reset_port``: core reset in mid-traffic (6 tiles queued), core
       reset during a weight load, ``sweep core 12``. ``test=reset_frame``:
       core reset 150,000 cycles into an 84-tile frame.
     - beats after the reset are discarded until a ``pix_tuser`` beat (no
       bank write without an accepted beat), map reads answer zero, the cut weight load ends in the weight error flag
       (``STATUS`` 0x42) and a full reload sets weights loaded again
     - covered. Map reads in flight over a core reset run only in ``make
       reset-x`` (``core_alone``), which checks for unknown values alone.
   * - in mid-traffic
     - register
     - ``test=reset_port``: ``reg_reset 4`` and ``reg_reset 7`` while 3 tiles
       run, ``sweep reg 9``
     - the 9 layer outputs of the 3 tiles match the model word for word, and
       every register keeps its value
     - covered
   * - an access in the first cycle after the reset ends
     - register
     - ``test=reset_port``: ``sweep reg 9`` and ``sweep both 10``
     - an access cut by the reset is repeated with ``reg_req`` high at the
       first ``clk_reg`` edge at which both resets are released, and the read
       data and the value of ``GATE`` afterwards are compared
     - covered
   * - an access in the first cycle after the reset ends
     - core, register port
     - ``test=reset_port``: ``sweep core 12``
     - the request is held over the reset, so it is present at the first edge
       after it. It must be acknowledged, with data from before the reset only
       when the acknowledge came before the release.
     - covered
   * - an access in the first cycle after the reset ends
     - core, offset-map port
     - ``test=reset_port`` and ``test=reset_frame``: ``map_zero`` right after
       each ``core_reset``
     - the first read is made at the first ``clk_core`` edge after
       ``rst_core_n`` rises, and every answer must be zero
     - covered
   * - an access in the first cycle after the reset ends
     - core, pixel stream
     - ``test=reset_port``: core reset in mid-traffic (``core_reset 48 0``
       keeps the beats offered)
     - a beat is offered at every edge after the release. It must be refused
       until the 36th edge, accepted there and then discarded.
     - covered
   * - an access in the first cycle after the reset ends
     - core, weight and pixel stream
     - ``test=reset_port``: weight and pixel beats offered from the first
       cycle after a core reset (``first_beats 1 1``)
     - the tail of a cut weight load and the ``pix_tuser`` beat of a new
       frame are offered at every edge over the reset and after it. Both
       must be refused until the 36th edge after the release and taken
       exactly there. The tail then ends in the weight error, since
       ``WEIGHT_WORDS`` reads 0 after the reset, and ``STATUS`` reads 0x52
       (weight error, frame active, front map released) with no tile
       started.
     - covered
   * - the minimum length alone
     - core
     - ``test=reset_port``: ``random_traffic`` seeds 1 to 3, ``sweep core
       12``, both mid-traffic cases. ``test=reset_frame``. ``make reset-x``:
       ``core_alone`` and ``core_power_up``.
     - as in the rows above, and for ``make reset-x`` no unknown value on a
       control output after the reset
     - covered
   * - the minimum length alone
     - register
     - ``test=reset_port``: ``sweep reg 9``, ``reg_reset 4``.
       ``test=reset_frame``: ``irq_reg_reset``. ``make reset-x``:
       ``reg_alone`` and ``reg_power_up``.
     - as in the rows above
     - covered
   * - the minimum length together
     - both
     - ``test=reset_port``: ``random_traffic`` seed 4 followed by
       ``both_reset 48 4``, ``sweep both 10``. ``test=error_irq``:
       ``both_reset 48 4`` with the weight error raising ``irq``. ``make
       reset-x``: ``both`` at ten phases from 0 to 4.5 ns.
     - every register reads its reset value, ``irq`` is low when the core
       reset ends and stays low after ``test=error_irq``'s reset, and for
       ``make reset-x`` ``STATUS`` reads 0x40 and no control output is
       unknown
     - covered
   * - from a random start state
     - core
     - ``test=reset_port``: ``random_traffic`` seeds 1 to 3 (3,000 core
       cycles of random beats, register accesses at random addresses and map
       reads), each followed by ``core_reset 48``
     - every register reads its reset value, map reads answer zero, ``irq``
       is low
     - covered
   * - from a random start state
     - both
     - ``test=reset_port``: ``random_traffic`` seed 4 followed by
       ``both_reset 48 4``. Run first_pass_tree, ``gatesim``: every run's
       first reset on the netlists from three random register states and from
       all ones.
     - every register reads its reset value (the map and ``irq`` are not
       read after the seed 4 reset), and each netlist run then passes
     - covered
   * - from a random start state
     - register
     - ``test=reset_cross``: ``random_reg_reset 5 4000`` (a register reset
       at a random edge inside 4,000 core cycles of random traffic, started
       with the interrupt pending), then ``registers_save``, ``reg_reset 4``
       and ``registers_same``. ``make reset-x``: ``reg_power_up``.
     - every access after the reset inside the traffic is acknowledged. After
       the second reset all 20 registers read as before it (``STATUS``
       without bit 19), and ``irq`` equals the level of the saved flags and
       enables five ``clk_reg`` edges after the reset ends.
     - covered
   * - in each cycle of a transfer between clocks
     - register, core, both
     - ``test=reset_port``: ``sweep reg 9``, ``sweep core 12``, ``sweep both
       10``, ``sweep_core core -40 8``, ``sweep_core both -40 8``
     - the reset starts in each ``clk_reg`` cycle of a write and of a read of
       ``GATE``, from the rise of the request to the fall of the acknowledge.
       ``sweep_core`` drops ``rst_core_n`` in each ``clk_core`` cycle from 40
       before to 8 after the rise of ``reg_req``, so that the core's delayed
       reset (35 cycles after the pin) lands on each core cycle from 5 before
       to 43 after it. At 888.89 ps an undisturbed read spans 48 core edges
       from ``reg_req`` rising to ``reg_ack`` falling, and the core's side
       ends a few core cycles after ``reg_ack`` rises. The outcome is
       compared as for the ``clk_reg`` sweeps.
     - covered
   * - in each cycle of a transfer between clocks
     - register
     - ``test=reset_port``: ``request_reset``
     - the reset starts in each quarter of the first two ``clk_reg`` cycles
       of a read and of a write, while the master drives a write of another
       register. Only the request's own write may change a register (see
       Request fields over a register reset below).
     - covered
   * - in each cycle of a transfer between clocks
     - register
     - ``test=reset_port``: ``held_reset 4 16 08 07 0a 00002143``
     - the master holds an acknowledged read of ``GATE`` (0x5A) for 4 to 16
       ``clk_reg`` cycles, and the reset starts 0.1 ns into each quarter of a
       ``clk_reg`` cycle from the acknowledge to the fall of ``reg_req`` (546
       trials). The master keeps
       its request over the reset and waits for ``reg_ack`` low after lowering
       it. A repeat of the held read may be acknowledged while it is held and
       must return 0x5A. The next read of ``THRESHOLD`` must return 0x1234,
       and a write of ``OFFSET`` must be acknowledged with zero read data and
       read back, in either order. With an adapter that raises ``reg_ack`` for
       every accepted request, the run fails from a hold of 8 cycles.
     - covered
   * - in each cycle of a transfer between clocks
     - register
     - ``test=reset_cross``: ``swap_reset reg 0`` at the first swap, then
       ``irq_sweep``
     - ``swap_reset`` starts the register reset in the ``clk_reg`` cycle
       after the swap, found from the last write of the map build.
       ``irq_sweep`` keeps the pending flag of that swap set and raises the
       same level with a write of ``CONTROL``, and starts the reset in each of
       the 8 ``clk_reg`` cycles from the rise of the request to two cycles
       after ``irq`` rises. ``irq`` must be low while the adapter is held, and
       high five ``clk_reg`` edges after the reset when the write was
       acknowledged (else after the repeated write). The map, tracks,
       ``STATUS`` and ``FRAME_COUNT`` are compared after the swap.
     - covered
   * - in each cycle of a transfer between clocks
     - core
     - ``test=reset_cross``: ``swap_reset core -34`` at a second frame whose
       map build repeats the first. ``test=reset_swap_reg_first`` and
       ``test=reset_swap_core_first``: ``swap_sweep``, ``swap_step`` and
       ``swap_next``.
     - ``swap_reset core -34`` drops ``rst_core_n`` 34 cycles before the
       swap predicted from the first build, so that the core's delayed reset
       clears the pending flag two cycles after the swap sets it. The last
       map write confirms the swap edge. ``irq`` must be low when the reset
       ends, every register reads its reset value, and 64 map reads answer
       zero. The ``swap_sweep`` runs time a reference frame, check its map,
       tracks and ``STATUS`` against the model, and then repeat the same
       frame after a core reset. At step ``d`` the core's reset is active in
       the cycle ``d`` cycles after the swap cycle (``d`` = 0 is the swap
       cycle itself), and the sweep ends at the first step at which ``irq``
       was high at two ``clk_reg`` edges before the reset cleared the pending
       flag. Each frame starts in the core cycle that puts a ``clk_reg`` edge
       within 0.13 ns before the core edge that sets the pending flag
       (``reg_first``), or within 0.13 ns after the core edge that follows it
       (``core_first``). The step fails if the frame start, the pin's fall or
       the last map write is not in the planned cycle. ``irq`` must stay low
       before the flag is set, rise at most once, be low from 4 ``clk_reg``
       cycles after the flag is cleared, follow the flag within 4 ``clk_reg``
       cycles when the flag was set for 4 or more, and be low when the reset
       ends. After each reset every register reads the model's reset value,
       64 map reads answer zero, and ``irq`` is low. At the end, every
       ``clk_reg`` edge of the crossing must have met a clear in the core
       cycle before it and in the core cycle after it.
     - covered (see the results below)

Run function (``signoff run signoff/iksano_roi.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/function`` at commit
af26519) ran both sweeps at 888.89 ps in its ``coverage`` and ``mutants``
checks, and both passed. The printed steps give these results.

.. list-table::
   :header-rows: 1

   * - run
     - steps
     - steps with an ``irq`` pulse
     - ``irq`` rise after the flag is set
     - ``clk_reg`` edges met on both sides
   * - ``test=reset_swap_reg_first``
     - 24 (``d`` = 0 to 23)
     - 18 (``d`` = 6 to 23)
     - 14.87 to 14.99 ns
     - 1 to 4
   * - ``test=reset_swap_core_first``
     - 19 (``d`` = 0 to 18)
     - 17 (``d`` = 2 to 18)
     - 10.89 to 11.02 ns
     - 1 to 4

In the ``core_first`` order a pending flag that the reset clears two core
cycles after the swap already reaches ``irq``, which then shows a pulse of one
``clk_reg`` cycle before the reset ends. The specification allows this,
because the interrupt was raised and then cleared by the reset, and ``irq``
and ``STATUS`` agree once the reset ends.

Request fields over a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register adapter must take the command fields at the ``clk_reg`` edge
that takes the request, so that a master that is reset with the block, and
drives anything on the bus during its reset, never has the core perform a
command that no request carried. ``test=reset_port`` checks this with
``request_reset 02 07 00005a5a 0a 00001234``, which runs 16 trials with a
known value in every read-write register (``OFFSET`` at 0x7F7F,
``THRESHOLD`` at 0x3C1E).

In each trial the master raises a read of ``STATUS``, or a write of 0x5A5A to
``THRESHOLD``, 0.1 ns after a ``clk_reg`` edge. From the next edge on it
drives ``reg_req`` low and a write of 0x1234 to ``OFFSET``. ``rst_reg_n``
falls 0 to 8.75 ns after the request, in steps of 1.25 ns (the start of each
quarter of the first two ``clk_reg`` cycles), and stays low across 4
``clk_reg`` edges. The master then reads all 20 registers, and each must hold
its value from before the request. The one other accepted outcome is 0x5A5A
in ``THRESHOLD`` after the write, because a request that has reached the core
is performed there (Iksano-ROI interface, section Register port). A read of
``STATUS`` changes nothing, and the ``OFFSET`` write came with no request,
so neither may show. A changed register is written back before the next
trial. With an adapter that takes the fields one edge after the request, all
16 trials fail (run request_reset).

Error interrupt
---------------

Revision 2 of the specification lets the error flags raise ``irq`` when
``CONTROL[1]`` is set (Iksano-ROI interface, section Interrupt).
``test=error_irq`` checks the new term against the model. The case writer
follows every write, weight load and reset of the run with the model and
writes the model's ``irq`` level after each step, as ``irq`` (the level must
be reached within 12 ``clk_reg`` edges) or as ``irq_hold`` (the level must
hold at each of the next 4 or 8 ``clk_reg`` edges, after a write that must not
change it). Between ``irq_guard`` and ``irq_unguard`` the bench checks the
level at every ``clk_reg`` edge. The run holds one frame and takes about
1.3 s.

.. list-table::
   :header-rows: 1

   * - step
     - what is checked
   * - ``ID`` and ``CONTROL``
     - ``ID`` reads 0x524F4902. ``CONTROL`` written with every bit set reads
       0x3, and 2, 1 and 0 read back, with ``irq`` low at each.
   * - weight error, enable clear
     - a short load sets the weight error with ``CONTROL`` at 0 and then at
       1, and ``irq`` stays low. ``CONTROL`` at 2 raises it. ``CONTROL`` at 3
       and an ``ERROR_CLEAR`` of the pixel flag keep it high, and an
       ``ERROR_CLEAR`` of the weight flag drops it.
   * - weight error, enable set
     - a long load raises ``irq``. ``CONTROL`` at 0 drops it while
       ``STATUS`` still shows the flag, ``CONTROL`` at 2 raises it again, and
       ``ERROR_CLEAR`` drops it.
   * - error with a frame interrupt pending
     - a frame swaps with ``CONTROL`` at 3 and raises ``irq``. ``CONTROL`` at
       2 drops it with the pending flag set, and a short load raises it
       again. Under the guard, ``CONTROL`` goes to 3, ``ERROR_CLEAR`` leaves
       the pending flag holding ``irq``, a short load sets the error again,
       ``CONTROL`` at 1 and then 3 changes the term that holds it, and
       ``IRQ_ACK`` leaves the error holding it. The last ``ERROR_CLEAR``
       drops it. The map, tracks and ``STATUS`` are compared with the model.
   * - pixel error
     - beats that carry both ``pix_tuser`` and ``pix_tlast`` are framing
       errors outside a frame, and start none. With ``CONTROL`` at 1 ``irq``
       stays low. ``CONTROL`` at 2 raises it, an ``ERROR_CLEAR`` of the
       weight flag keeps it, and one of the pixel flag drops it. A new error
       raises it, ``CONTROL`` at 0 drops it and ``CONTROL`` at 2 raises it.
   * - a new error in the cycle of a clear
     - ``error_race 16``, below
   * - register reset
     - with the pixel error raising ``irq``, ``irq`` is low while the
       adapter is held and high again 7 ``clk_reg`` edges after the reset.
       ``STATUS`` and ``CONTROL`` keep their values.
   * - core reset
     - with both error flags set and ``CONTROL`` at 3, ``irq`` is low when
       the reset ends, every register reads its reset value, and ``irq``
       stays low
   * - both resets
     - the weight error, raised by a load while ``WEIGHT_WORDS`` reads 0
       after the core reset, raises ``irq``. Both resets of the minimum length
       together leave every register at its reset value and ``irq`` low.

``error_race`` offers a framing error beat at every core edge from the rise
of an ``ERROR_CLEAR`` request to its acknowledge, and fails if an edge has
none, so the core performs the clear in a cycle with a new error. The new
error must win, so the flag and ``irq`` must not drop. ``irq`` is guarded at
every ``clk_reg`` edge until ``STATUS`` has been read with the pixel error
set. A flag that the clear dropped for one core cycle would reach ``irq`` only
if a ``clk_reg`` edge sampled that cycle. Trial ``k`` therefore raises its
request at a ``clk_reg`` edge whose number is ``k`` modulo 8, which steps
the request through the 8 phases in which the two clocks repeat at
888.89 ps (4 at 800 ps). With the pixel ingest's priority turned round by
hand on a scratch copy of the RTL, so that the clear wins, the run failed at
both periods.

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
     - no test (see below)
   * - ``operand_stage.v``, ``capture_lane == lane`` stuck at 1
     - no test (see below)

Run baseline (at commit ce1b8cc, before the ``swap_sweep`` runs and the
shared bench tasks) and run function (at commit af26519, with both) drew the
same 54 mutants and caught the same 48 of them. The bars read 30 of 30 and 18
of 20 in both runs, and the survivors are the ``detection_decoder.v`` and
``operand_stage.v`` mutants above. The two new runs caught no further mutant.
Both runs covered 100% of the lines and 99.3% of the branches.

The two survivors change no port in any run that the specification allows,
so no test can catch them:

* ``detection_decoder.v`` line 160: bit 2 of ``step`` stuck at 1 in the
  value that ``step`` keeps when no branch assigns it (the idle, done and
  emit states). In the emit state ``step`` is 11 and becomes 15, which
  selects the same neighbour offset and issues no read. After the done state
  the decoder goes idle with ``step`` at 4 in place of 0, so the decode
  address points at another neighbour while ``decode_rd_en`` is low, and the
  ``fetch_centre`` tag taken in that cycle goes with no valid read. The
  decoder sets ``step`` to 0 before its first read of the next tile. The bank
  switch routes the decode address only to the bank that holds the decode
  role, which no other role uses in that cycle, so that bank sees the address
  with its enable low and makes no access. In the idle state with no tile
  waiting the decoder's clock is gated, so the stuck bit has no other cycle
  in which to act (the one branch that coverage lists as unreached in the
  decoder is that case).
* ``operand_stage.v`` line 99: the lane compare of set 3 of buffer 0 stuck
  at 1, so that set loads every feature word captured for buffer 0. In every
  tap step the sequencer reads lanes 0 to 3 of one buffer in that order, and
  the operand stage uses the four lanes of a buffer in the same cycles,
  channel by channel. Set 3's extra loads therefore start at the cycle in
  which lane 0's word is loaded, which the design already keeps after the
  last use of the buffer, and end with its own word, which arrives before
  the first use. Between uses the set holds the same word as in the design,
  for any layer shape, any ``C_in`` and any reset.

Run h-function (``signoff run signoff/iksano_roi.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/h-function`` on
commit aecd456 with the model, cases and testbench that commit cccb9f0 then
committed unchanged) covered 100% of the lines and 99.3% of the branches, and drew 54
mutants in all, of which four were replaced (three proved equivalent and one
set aside by rule). It caught 30 of 30 and 18 of 20, and the survivors are
the two above. The mutant check took 832 s of the run's 14 minutes. Its draw
put one mutant in the new logic (bit 1 of the write data inverted into
``error_irq_enable``), which ``test=reset_port`` caught. The new term was
therefore also changed by hand in scratch copies of the patched register
file and run through ``test=error_irq`` at 888.89 ps. Each copy failed.

.. list-table::
   :header-rows: 1

   * - change to ``register_file.v`` (revision 2)
     - first failure in ``test=error_irq``
   * - error term removed from ``irq_level``
     - ``irq`` is 0, expected 1
   * - error term not gated by ``CONTROL[1]``
     - ``irq`` is 1, expected it to stay 0
   * - weight error alone in the term
     - ``irq`` is 0, expected 1
   * - pixel error alone in the term
     - ``irq`` is 0, expected 1
   * - error term gated by ``CONTROL[0]``
     - ``irq`` is 1, expected it to stay 0
   * - frame term gated by either enable
     - ``irq`` is 1, expected 0
   * - the two terms ANDed
     - ``irq`` is 0, expected 1
   * - no core reset of ``error_irq_enable``
     - ``CONTROL`` reads 0x2 after the core reset, expected 0
   * - ``error_irq_enable`` written from bit 0
     - ``CONTROL`` reads 0x0, expected 0x2
   * - ``CONTROL[1]`` not in the read data
     - ``CONTROL`` reads 0x1, expected 0x3
   * - ``ID`` left at 0x524F4901
     - ``ID`` reads 0x524F4901, expected 0x524F4902

Known weaknesses
----------------

* The ``register_file.v`` survivor above would show at a register clock much
  faster than the core clock, which the bench does not run.
* ``reg_ack`` may rise in the first three ``clk_reg`` edges of a register
  reset, before the adapter's synchronizer asserts. The bench accepts this.
* ``irq`` may also rise in the first ``clk_reg`` edges of a register reset,
  before the adapter's synchronized reset takes hold (seen in
  ``test=reset_cross``). The bench accepts this.
* A swap and an ``IRQ_ACK`` in the same cycle are not targeted by a run.
  An ``ERROR_CLEAR`` with a new error in the same cycle is targeted for the
  pixel error only (``error_race`` in ``test=error_irq``). A lost race shows
  there only through ``irq``, at the clock phases at which a ``clk_reg`` edge
  samples the cleared cycle.
* ``test=error_irq`` raises the pixel error only with framing errors outside
  a frame. A framing error inside a frame with ``CONTROL[1]`` set is not run,
  because the specification leaves that frame undefined.
* The changes to the new term in the table under Mutants were run through
  ``test=error_irq`` alone, at 888.89 ps.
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
* The two ``swap_sweep`` runs are not simulated on the netlists, because
  ``gatesim`` runs only the bench list of the design file.
* The ``sweep_core`` window of ``test=reset_port`` was set at 888.89 ps. A
  register handshake is paced by ``clk_reg``, so at 800 ps it spans more
  core edges. Whether the window still reaches the end of the core's side at
  800 ps must be read from the span that the run prints, and no record gives
  that span for run release_1_3 yet.
* The step results of the two ``swap_sweep`` runs (see Reset tests) and the
  mutant counts (see Mutants) were read at 888.89 ps only.
* ``make reset-x`` clocks ``clk_core`` at the 1.125 GHz grade's period only.

Own checks on the layout
------------------------

These targets cover what the sign-off command does not. Each has a
``-broken`` target that runs it on a damaged copy and passes only when the
check reports the damage. ``make stage-table`` and ``make
timing-correlation`` judge one grade a run, the one that ``GRADE`` names
(``iksano_roi``, or ``iksano_roi_1250`` by default), and ``make signoff``
runs them for both. The others judge the layout once. In run release_1_3
``make scan-shift`` passed through all 16 chains, ``make reset-x`` passed,
and ``make timing-correlation`` found the sessions equal to sign-off in every
pair of both grades, to the 0.001 ps that the sessions print.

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
       power-up, and after each a map read in the first ``clk_core`` cycle
       and a register access within two ``clk_reg`` cycles. ``pix_tready``,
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
       pins apart), the worst slew at a register clock pin and at any other
       pin of the tree, in ``func`` and ``shift`` at SS, TT and FF, one corner
       a session, on the sign-off parasitics. It fails over 30 ps of skew at
       any corner, and where a register clock pin, an SRAM clock pin or a
       tree pin reads more than 54 ps of slew at TT.
     - a leaf buffer of ``clk_core``, the branch buffer that drives the most
       clock cells and the buffer in front of an SRAM clock pin replaced by a
       hold buffer; each of the skew, register, tree and SRAM lines must fail
       (on run r4's database: SRAM clock pins 223.2 ps at TT)
   * - ``make timing-correlation``
     - the worst setup and hold slack of the project's own sessions on the
       final database (the libraries, names, sign-off extraction and
       constraints that the stage balance and the post-route checks read),
       in ``func`` and ``shift`` at SS, TT and FF, at the grade's core
       period, beside the figures of that grade's sign-off run for the same
       database. It fails where a pair differs by more than 0.5 ps, where a
       figure is missing, or where sign-off's report belongs to another
       database.
     - the sessions run with the constraints read before the parasitics
       (``make timing-correlation-broken``)
   * - ``make views-compare``
     - every signal port of each Liberty model against the routed block at
       SS and FF (see the integration notes, Timing models). It fails where
       the model is optimistic by more than 3 ps or a figure is missing.
     - one hold figure made 4 ps optimistic, and ``pix_tvalid`` removed
       (``make views-compare-broken``)
   * - ``make stage-table``
     - worst setup slack of each arithmetic stage at SS in ``func`` on the
       grade's sign-off parasitics, and the spread against 12% of the
       grade's core period (106.6 ps at 888.88 ps, 96.0 ps at 800 ps)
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
