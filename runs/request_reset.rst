request_reset: a register reset just after a request
=====================================================

The register adapter of commit 5ca5416 registered ``reg_req`` at one
``clk_reg`` edge (``request_pin``) but went on loading ``cross_wr``,
``cross_addr`` and ``cross_wdata`` from the pins until ``cross_req`` rose at
the next. Its own reset acts 3 ``clk_reg`` cycles after the pin, so
``cross_req`` stayed high for about 2 cycles, long enough for the core to
capture and perform the command. A master that was reset with the block, and
drove a write of ``OFFSET`` from the edge after its request, therefore had
the core write ``OFFSET``. Commit 04275da registers a new request only at an
edge that also loads the fields, sets the hold flag from the request pin, and
keeps the fields one edge longer when a reset ends a request.

The bench step ``request_reset`` of ``test=reset_port`` (Iksano-ROI
verification, section Request fields over a register reset) was run on both
adapters.

.. list-table::
   :header-rows: 1

   * - run
     - command and RTL
     - result
   * - h-tb-old
     - ``signoff run signoff/iksano_roi.toml --only lock,design,bench -j 4
       --out build/h-tb-old`` on a scratch copy of commit 04275da with the new
       testbench and case file, and the register adapter of commit 5ca5416
     - ``test=reset_port`` fails with ``BENCH FAIL 10 errors, first: register
       reset 0.00 ns into a read of 0x02: register 0x0a reads 0x00001234,
       expected 0x00007f7f``. With the error limit raised in the copy, all 16
       trials failed in this way, and the ``THRESHOLD`` write was never
       performed.
   * - h-tb
     - ``signoff run signoff/iksano_roi.toml --only
       lock,design,bench,coverage -j 4 --out build/h-tb``, RTL of commit
       04275da
     - ``bench`` 16 of 16 items passed, ``coverage`` 100% of the lines and
       99.3% of the branches. All 16 trials passed, and the ``THRESHOLD``
       write was performed in 8 of 8.
   * - h-tb-1250
     - ``signoff run signoff/iksano_roi_1250.toml --only lock,design,bench
       -j 4 --out build/h-tb-1250``, RTL of commit 04275da
     - ``bench`` 16 of 16 items passed, with the same outcome of the trials

The twelve runs took 27.4 s together in run h-tb and 27.7 s in run
h-tb-1250, with a load average of about 4, and ``test=reset_port`` took
0.46 s and 0.57 s of that. A trial on a scratch copy at 888.89 ps that
changed the pins when ``rst_reg_n`` fell instead, with the reset started in
each quarter of the first nine ``clk_reg`` cycles, also kept every register
on the RTL of commit 04275da. A standalone trial of the adapter alone, with a
model of the core that takes the fields 2.4 ns after ``cross_req`` rises and
the reset started at eight points of the first ``clk_reg`` cycle, saw the
request's own command every time on commit 04275da and the later write 8
times out of 8 on commit 5ca5416.

Not run: the mutants and gatesim checks with the new step (they run in the
release build), and a trial in which the core performs nothing, since the
RTL performed the request in every trial.
