r2: the clock step under sign-off
=================================

Run r2 checked the clock step of commit 7e688ad under the sign-off command
before release 1.1 was cut. It copied run rc1's build folder into a clean
checkout of 7e688ad and ran ``make signoff NUM_CORES=3
SIGNOFF_ARGS=--record``. The stage stamps of synthesis to routing matched
rc1's, so make rebuilt only the stage balance and the final database, and
then ran sign-off, the own checks and ``make views``. Every figure rests on
the abstract SRAM views and is an estimate.

The verdict was::

    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed, ``clock-skew`` included, and
``make views`` built and read back every view.

.. list-table::
   :header-rows: 1

   * - quantity
     - rc1
     - r2
   * - ``clk_core`` skew at SS / FF (``make clock-skew``)
     - 45.0 / 31.1 ps
     - 24.8 / 23.6 ps
   * - insertion delay at SS
     - 349.1 to 394.1 ps, mean 372.0
     - 359.1 to 383.9 ps, mean 372.9
   * - port register skew at SS (``signoff`` clocks)
     - 15.7 ps
     - 11.3 ps
   * - clock slew at TT (``signoff`` clocks)
     - 58.5 ps
     - 58.5 ps
   * - setup WNS, ``func`` at SS / ``shift`` at SS
     - +44.3 / +79.5 ps
     - +44.3 / +80.1 ps
   * - hold WNS at SS / TT / FF, both modes
     - +4.7 / +7.2 / +5.2 ps
     - +6.6 / +9.4 / +4.8 ps
   * - stage spread (``make stage-table``)
     - 91.6 ps
     - 91.6 ps
   * - cells swapped to SLVT by the stage balance
     - 2,890
     - 2,878, after 19 clock cells (16 to SLVT, 3 to RVT)
   * - power at TT
     - 60.54 mW
     - 60.55 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.23% / 2.29%
     - 2.23% / 2.29%

The worst hold path at FF is now a scan hop from ``u_tracker/step_y[2]``
into ``u_operand_stage/buffer[1].set[3].word[3]``. The stage balance's hold
step slowed one launching flop to RVT, as in rc1. The ``--release`` bars were
not applied to this database.
