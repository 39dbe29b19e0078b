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
check then counted 78 nets routed again, and its ``routing`` check passed in
both configurations (run release_1_4). The held nets keep their wires as
they were, but they leave the step without global route guides, which no
later step reads.
