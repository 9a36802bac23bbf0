ECO 03: held wires in the ECO's routing, and the release 1.2 run
=================================================================

ECO 02 (``runs/eco-02.rst``) lost hold on revision A's ECO to clock wires
that the ECO's routing moved far from the change. This record holds the
trials that led to holding every kept wire while the router runs
(``flow/eco_hold.tcl``), and the release run after them.

Trials
------

All trials routed the placed ECO database of revision A that commit
739c817's ``flow/eco_function.tcl`` wrote from eco 02's release 1.1
database (835 changed nets, 1,287 beside them), each on 14 threads with
``flow/eco_route.tcl`` as it stood at the time, by hand through the flow's
``run`` target. None wrote a database that was timed or judged, except the
last (below).

1. Held as special nets, wires left on the nets: 64,371 held nets got
   special wires with their wires' shapes (1,226,876 shapes, 16 s).
   Passes 0 to 12 left 3,379, 654, 554, 451 and then 447 violations in
   each of passes 4 to 12, as in eco 02's first attempt. The router took
   55:38 (peak 33.7 GB). The stage then stopped on its own check: the held
   nets' wires had changed. On writing its result, the router destroys
   every net's ordinary wires, special nets' included, and writes them
   again from its own copy.
2. Wires detached from the held nets while the router runs: passes 0 to 4
   left the same counts (23:28 in the router, peak 30.9 GB). The router
   wrote its copy of the stand-ins onto every held net as ordinary wires;
   with those dropped and each net's own wires attached again, every held
   net's encoding was the same as before. Of the 447 violations left, none
   names a net routed here or a new cell: 443 are metal spacing at clock
   nets (371 of them against VDD or VSS on M1 and M2, 35 against the
   net's own clock gate), and 4 are end-of-line rules on M4 between two
   held nets, ``_023231_`` and ``_023410_``, at (142.3, 50.8) um. 403 of
   the 447 lie west of x = 110 um, beyond the new cells (114 to 156 um).
3. As 2, with the clock tree's non-default rule also taken off the held
   nets: passes 0 and 1 left the same 3,379 and 654 violations, so the
   rule does not cause them. Stopped after pass 1; the rule stays on.

The router's own check (``drt::check_drc``) on release 1.1's final
database of revision A (eco 02's clone) found 78 violations in the box
(0, 0) to (60, 60) um (47 end-of-line keep-out, 9 corner spacing, 9
end-of-line spacing, 9 metal spacing, 4 minimum width) and none in
(138, 47) to (146, 54) um; the whole die was not checked. That layout
passes sign-off's deck (``drc`` in route 09 and eco 02). The router thus
reads routed shapes more strictly than the deck, and its violations do
not match the 447 one for one.

From this, ``flow/eco_route.tcl`` counts a violation against the change
only where it names a net routed here or a new cell. One that names only
held nets, supply nets and old cells lies between shapes that are the
same as in release 1.1's final database: it is listed in the log and
left, and no held net is routed again for it. Sign-off's ``drc`` judges
the ECO's layout. The first attempt ends after pass 4
(``ECO_ROUTE_ITERATIONS`` 4 then 24).

``make eco-hold-check`` (``scripts/eco_hold_check.tcl``) on the same
placed database: 65,658 nets held and released with no router between
passed, and with the first held net's and ``clknet_0_core_clk_regs``'s
wires swapped in the list, the release failed naming both, as it must.
