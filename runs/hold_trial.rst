hold_trial: the stage balance's hold round at 8 ps on run r13a's routed block
=============================================================================

Run r13a left hold at FF at +3.6 ps, on a scan hop from
``u_tracker/step_y[2]`` to ``u_operand_stage/buffer[1].set[3].word[3]``. The
balance step's hold round slows the launching flop of such a hop, or a
logic cell of a short path, to RVT where its setup slack allows, but only on
paths under ``BALANCE_HOLD_MARGIN`` of hold slack, which was 3 ps. The
trial copied r13a's build folder and ran ``make final
BALANCE_HOLD_MARGIN=8 NUM_CORES=4`` at commit 51a65c5, so the stage balance
ran again on the same routed database, followed by the routing ECO (which
passes the database through) and the final stage. Every figure rests on the
abstract SRAM views and is an estimate.

::

    r13a:        BALANCE hold round 1: 0 cells slowed to RVT
                 BALANCE 2870 cells swapped to SLVT, SLVT share 6.2%, setup WNS 12.1 ps, hold WNS 3.1 ps
    hold_trial:  BALANCE hold round 1: 3 cells slowed to RVT
                 BALANCE hold round 2: 3 cells slowed to RVT
                 BALANCE 2870 cells swapped to SLVT, SLVT share 6.2%, setup WNS 12.1 ps, hold WNS 8.4 ps

The three cells were the launching flops of the two worst hops
(``u_tracker/step_y[2]`` and ``u_detection_decoder/det_height[2]``, SDFHx1
from LVT to RVT) and the port buffer of ``scan_in[4]``. Setup, the stage
spread (91.0 ps) and the skew after the clock step (26.2 ps at SS) did not
move. The balance session had read 3.1 ps where sign-off read 3.6 ps on
r13a's block, so the trial's figure is the session's and sign-off
was not run on the trial's database.

The setting is now 8 ps in ``flow/balance.mk`` (commit 3e2faa3), and the
release build of release 1.3 redid its stages from the stage balance on
with it, where sign-off read +8.4 ps at FF (run release_1_3).
