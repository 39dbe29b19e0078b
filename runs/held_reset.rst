held_reset: a register reset across a held, acknowledged request
=================================================================

A master that keeps ``reg_req`` up after its acknowledge, while a register
reset passes, had that access performed again once the reset ended, and the
repeat's acknowledge could reach the master's next access. At the rated
clocks (``clk_core`` 888.89 ps, ``clk_reg`` 5 ns), with ``GATE`` = 0x5A and
``THRESHOLD`` = 0x1234, a read of ``GATE`` held 9 ``clk_reg`` cycles after
its acknowledge, with a minimum register reset just after the acknowledge,
was followed by a read of ``THRESHOLD`` that returned 0x5A.

Cause and fix
-------------

The reset clears the adapter's registered request pin, so the held request
counts as new when the reset ends, and the core performs it again. The
adapter then set ``reg_ack`` on the core's acknowledge whether or not the
request was still up. By then the master had lowered ``reg_req``, seen
``reg_ack`` low and raised its next request, which the adapter does not take
while its hold flag is set, so the repeat's acknowledge and data went to the
next access. Commit ba56ee8 sets ``reg_ack`` from ``request_next`` on the
core's acknowledge, so an acknowledge goes only to a request that is still
held, and the next request is taken once the hold flag falls.

The bench step
--------------

``test=reset_port`` gained ``held_reset 4 16 08 07 0a 00002143``: the master
holds an acknowledged read of ``GATE`` for 4 to 16 ``clk_reg`` cycles, a
register reset of the minimum length starts 0.1 ns into each quarter cycle
from the acknowledge to the fall of ``reg_req`` (546 trials), and each trial
ends with a read of ``THRESHOLD`` and a write of ``OFFSET`` read back, in
either order. The monitor's check that ``reg_ack`` never rises without a
request now compares with ``reg_req`` as sampled at the edge that raised it:
a master that lowers ``reg_req`` in the half cycle after that edge was
reported although the adapter had sampled the request high.

Runs, ``signoff run signoff/iksano_roi.toml --only lock,design,bench`` with
the adapter of each commit:

.. list-table::
   :header-rows: 1

   * - adapter
     - ``bench``
     - failing trials by hold length
   * - before ba56ee8
     - FAIL, 15 of 16 items (the bench stops at 10 errors)
     - 0 at holds 4 to 7, 4 at 8, 8 at 9, 12 at 10, 16 at each of 11 to 16
       (120 of 546, in a scratch run without the error limit)
   * - ba56ee8
     - PASS, 16 of 16 items
     - none; the held read was performed and acknowledged again while held
       in 60 trials, at holds 12 to 16

The first errors on the earlier adapter::

    ERROR at core edge 122302: read of 0x08 held 8 cycles, reset 0.10 ns after reg_ack: the next read of 0x07 gave 0x0000005a, expected 0x00001234
    ERROR at core edge 122561: reg_rdata 0x0000005a on a write to 0x0a

Coverage (100% of lines, 99.3% of branches) and mutants (30 of 30; control
18 of 20, the two survivors of release 1.2) passed on ba56ee8 with the new
step. The step adds about 1 s to ``test=reset_port``. Not tested: a held
write, other clock ratios than the two grades' rated clocks, and a sweep of
the clocks' phase.
