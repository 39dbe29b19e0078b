eco_route_trial: detailed routing of the functional ECO on a routed block
=========================================================================

The functional ECO of release 1.4 adds 9 cells and replaces 2 in the
register file of release 1.3's final database, and changes 25 nets (the 7
new nets and 18 existing ones whose pins changed). The routing attempts
below ran, before commit 3cd7803, on the database that ``eco/place.tcl``
wrote from a copy of release 1.3's final database (run release_1_3), with
the filler cells taken out as the flow's own routing ECO does. Every figure
rests on the abstract SRAM views and is an estimate.

Attempt 1, every net with its guides
------------------------------------

``detailed_route`` with the wires of the 25 changed nets taken off and
every other net keeping its wire and guides ran track assignment over all
nets and worked through the whole die in its first iteration::

    [INFO DRT-0157] Number of guides:     546035
    [INFO DRT-0184] Done with 251257 vertical wires in 9 frboxes and 178128 horizontal wires in 5 frboxes.
        Completing 10% with 0 violations.
        elapsed time = 00:02:43, memory = 8125.78 (MB).

The router treats a net with a guide as a net to route, so it would route
the whole block again. The run was stopped.

Attempt 2, only the changed nets with guides
--------------------------------------------

With the guides of every unchanged net taken off and their wires kept, the
router read 752 guides, but its first iteration still went through every
worker of the die, took 29 minutes on 8 threads and ended with thousands of
markers::

    [INFO DRT-0157] Number of guides:     752
    [INFO DRT-0199]   Number of violations = 3786.

The run was stopped in its second iteration, so the markers were not
classified.

Attempt 3, the unchanged nets held as special nets
--------------------------------------------------

``eco/route.tcl`` then made every unchanged net special for the run, with
the shapes of its wire (read with ``dbWirePathItr``) as special wires, and
detached its regular wire. The router stops on the guides of a special net
(``DRT-0218 Guide is not connected to design``), so those guides are
dropped. The iterations then took seconds, and the run converged to 5
markers and crashed when the router wrote its access points::

    [INFO DRT-0199]   Number of violations = 5.
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

Two of the markers were a short and an end-of-line spacing on M2 between a
held net and a changed net, next to a new cell: a held wire had run over
the filler cells where a new cell now stands. Marking the held nets' pins
special too gave the same crash, and ``-no_pin_access`` failed on the new
cells' pins (an assertion in ``frPinAccess``).

Adopted: held nets with their pins detached
-------------------------------------------

The adopted step detaches the held nets' pins as well as their wires for the
run and attaches both again afterwards, and routes again, in their old
guides, the nets that have a wire on M1 or M2 within 0.15 um of a new cell.
On the same database::

    ECO routes 25 changed nets and 60 nets with wires near the new cells, and holds 60949 nets with 1027001 shapes
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 22.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    ECO routed every net with no router marker
    ECO gave 60949 held nets their pins and wires back
    ECO put 86199 filler cells back and added 23 in the freed sites

The step took 5 min 25 s on 8 threads. The signoff command's ``frozen``
check then counted 78 nets routed again. The held nets keep their wires as
they were.

Corner spacing against the held nets
------------------------------------

Run r14b took this step into ``make signoff``, and the sign-off command's
``routing`` check failed in both configurations, with the deck's M3.S.6 in
``drc`` at the same places::

    fail rules/Corner_Spacing/M2: 7 ... budget[11] and u_register_file/read_budget at 206.221 100.035 um ...
    fail rules/Corner_Spacing/M3: 14 ... clknet_leaf_269_clk_core_regs and u_register_file/_0636_ at 201.303 98.340 um ...
    fail rules/Corner_Spacing/M4: 1 in ...: net2913 and u_register_file/_0636_ at 201.666 98.244 um
    fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (204.29, 96.75) ...

Every marker pairs a routed net with a held one. The router checks spacing
and shorts against the held nets' special wires but not corner spacing, so
it reported no marker. ``drt::check_drc`` on the written database, in a box
around the routed nets, finds the same 22 pairs.

Rounds
------

The step was then split into rounds: each round routes from the placed
database, ``eco/check_route.tcl`` checks a box 2 um around the routed nets'
wires as sign-off's routing check does, and the held net of every marker
joins the next round. Three rounds on 12 threads took 19 min 48 s and did
not converge::

    ECO routes 85 nets and holds 60949 nets with 1027001 shapes
    ECO check of round 1, (96.8 60.7) to (228.3 127.1) um: 22 markers between two nets that touch a routed net, 22 other nets
    ECO routes 107 nets and holds 60927 nets with 1026078 shapes
    ECO check of round 2, (96.8 21.6) to (250.0 128.0) um: 8 markers between two nets that touch a routed net, 8 other nets
    ECO routes 115 nets and holds 60919 nets with 1025618 shapes
    ECO check of round 3, (96.8 21.6) to (250.0 128.0) um: 10 markers between two nets that touch a routed net, 10 other nets
    ERROR: markers remain next to the routed nets

A second run of the same step with six rounds (``make ... ECO_ROUTE_ROUNDS=6``,
40 min on 12 threads) repeated the first three rounds exactly and went on
with 8, 10 and 8 markers::

    ECO check of round 4, (96.8 21.6) to (250.0 128.0) um: 8 markers between two nets that touch a routed net, 8 other nets
    ECO check of round 5, (96.8 21.6) to (250.0 128.0) um: 10 markers between two nets that touch a routed net, 7 other nets
    ECO check of round 6, (96.8 21.6) to (250.0 128.0) um: 8 markers between two nets that touch a routed net, 7 other nets

Each round moves the routed nets, which then meet other held nets, so the
rounds do not close the markers. The committed step keeps three rounds and
stops on the markers that remain, so ``make signoff`` stops there. The next
attempt should let the router see the held nets as ordinary wires in a box
around the edit, or route the changed nets in a copy of the block that
holds only the nearby nets, and check the result in the same way.
