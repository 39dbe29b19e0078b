session_order: the routed-database sessions against sign-off
============================================================

In run rc1 the stage balance's session read a worst setup slack of 37.9 ps
at SS in ``func`` where sign-off read 44.3 ps. The sessions read the
constraints before the parasitics, and the constraints take the register
nearest the mean clock arrival as the reference pin of the port budgets, so
that choice rested on unannotated wires. This trace compared one-corner
sessions on the sign-off SPEF with sign-off's own figures (commits 6c07fae
to 865d5db). Every figure rests on the abstract SRAM views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - database, figure
     - constraints first
     - parasitics first
     - sign-off
   * - run rc1 final, setup at SS
     - 37.937 ps
     - 44.293 ps
     - 44.293 ps
   * - release 1.1 final, setup at SS
     - 44.330 ps
     - 44.330 ps
     - 44.330 ps
   * - release 1.1 final, hold at SS
     - 11.925 ps
     - 6.565 ps
     - 6.565 ps

With the parasitics first, the sessions choose sign-off's reference
registers (``u_register_file/threshold[2]`` and
``u_register_adapter/cross_wdata[9]``). Release 1.1's worst setup path is a
register path, which is why its setup slack agreed in both orders.

The first correlation run missed in ``shift`` by up to 9.9 ps. The ASAP7
clock gate's CLK to GCLK arc carries the condition ``(ENA) + (!ENA * SE)``,
and OpenSTA passes no clock edge through it where ``scan_en`` is held at 1,
so the sessions left every gated flop untimed in ``shift`` while sign-off
timed them. The sessions now read each sequential library through a copy
with that condition removed from the combinational arc only (one per clock
gate, else the session stops).

``make timing-correlation`` on release 1.1's final database and sign-off run
then gave every pair within 0.001 ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, session / sign-off
     - hold, session / sign-off
   * - ``func`` SS
     - 44.330 / 44.330
     - 6.565 / 6.565
   * - ``func`` TT
     - 167.396 / 167.396
     - 9.356 / 9.356
   * - ``func`` FF
     - 211.111 / 211.111
     - 4.811 / 4.811
   * - ``shift`` SS
     - 80.065 / 80.065
     - 6.565 / 6.565
   * - ``shift`` TT
     - 264.861 / 264.861
     - 9.356 / 9.356
   * - ``shift`` FF
     - 362.761 / 362.761
     - 4.811 / 4.811

``make timing-correlation-broken`` ran the same sessions with the
constraints first. Nine of the twelve pairs failed, for example setup in
``shift`` at SS (70.395 ps against 80.065 ps) and hold in ``func`` at TT
(16.734 ps against 9.356 ps), so the target passed, as it must. The check
also failed on a report with a figure removed, on a report of another
database (``balanced.odb``) and without its logs.

The balance's own session loads SS and FF together. There the reference
register is the one nearest the mean at both corners
(``u_map_builder/right_half_width[6]``), not sign-off's, since each port
budget counts from one register in every corner. On release 1.1's balanced
database that session read 44.33 ps of setup and 4.81 ps of hold in either
order. ``make clock-skew`` at TT on release 1.1's final database read
58.5 ps at ``u_writeback/staged[73]`` and 98.9 ps inside the tree at
``clkbuf_leaf_80_u_conv_array/snapshot_clk/A``, and failed on both against
54 ps, as release 1.1's tree was expected to.
