ECO 04: the items of revision B's ECO misses
============================================

Revision B's ECO was built again in a clone of commit e4142e1, to name
each item under which it fails, so that each row of ``signoff/pending``
covers one failing item and any other failure still fails the run. Eco
03's sign-off reports were not kept, and its record gives the routing
markers by rule and layer but not the items' names.

What ran
--------

``make eco-gds REV=b`` in the clone, from an empty build folder: revision
A's synthesis and global placement (for revision B's netlist and chain
order), revision B's flow to its final database, the patched copy's
synthesis and cones, and revision B's ECO placement. The flow's routing
(``ECO_ROUTE_ITERATIONS`` 4 then 24) was stopped in its first attempt's
first pass. This machine routes about half as fast as the one of eco 03
(revision B's detailed routing took 1:21:07, against 36:30 in route 09),
so the two attempts would have taken about five hours.

In its place ran one attempt to pass 6, ``make eco-gds REV=b
ECO_ROUTE_ITERATIONS=6``, as in eco 03's *Trial after the run*, with one
change in the clone's ``flow/eco_route.tcl``: ``-drc_report_iter_step 1``,
so that the router wrote its report after every pass. The attempt took
1:05:11 in the router (peak 31.6 GB) and gave eco 03's counts exactly::

    [INFO DRT-0199]   Number of violations = 4707.
    ...                                        684, 565, 433, 424, 416
    [INFO DRT-0199]   Number of violations = 416.

Its pass-4 report holds the eight violations of eco 03's first attempt
among ``eco_net_414`` to ``416`` and ``eco_slew_3_net14635``::

    violation type: Short
            srcs: net:eco_slew_3_net14635 net:eco_net_416
            bbox = (136.3990, 7.9020) - (136.4450, 7.9200) on Layer M2
    violation type: Lef58EolKeepOut
            srcs: net:eco_net_415 net:eco_net_416

Rule names
----------

The router's reports of passes 1 to 6 name the rules as ``Short``,
``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``, ``Lef58CutSpacingTable``,
``Metal Spacing`` and ``Recheck``. The log's summary table calls the same
rules ``Short``, ``eolKeepOut``, ``EOL`` and ``CutSpcTbl``; ``signoff``'s
routing items take the report's names (``rules/RULE/LAYER``). No report
held a corner-spacing marker or a short on a cut layer, so those two rows
name their rule by a pattern (``*Corner*``, ``*Short``).

Eco 03's 58 markers lay in 13 items: shorts on M2, M3, M4 and M5,
end-of-line keep-out and end-of-line spacing on M2, M3 and M4, corner
spacing on M2, and cut spacing and a cut short on V3. A row now stands
for each. These names were not read from a sign-off report of the
two-attempt database, which this run did not reach. A row that matches no
failing item fails the run (``nothing fails under the pending row``), and
an item that no row covers fails it too, so the next full run of revision
B's ECO judges the rows.

Slew
----

``signoff run signoff/gaultheria_src_b_eco.toml --only electrical -v`` on
the pass-6 database, whose slew eco 03's trial found the same as the
release run's (338.9 ps on 24 loads of ``net7793``)::

    OPEN  electrical   7 of 13 items passed, 185 s
            fail slew/func/SS: 24 pins over; worst _101511_/B 0.3389 ns (at most 0.32)
            fail slew/func/TT: 16 pins over; worst _101511_/B 0.3304 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _101511_/B 0.3386 ns (at most 0.32)
            fail slew/shift/SS: 24 pins over; ...
            fail slew/shift/TT: 16 pins over; ...
            fail slew/shift/FF: 20 pins over; ...

Every one of the 24 pins over the limit, in all six items, is a load of
``net7793`` (read from the items' ``max_slew.rpt`` and the database).
``signoff``'s slew items are by mode and corner, so each of the six rows
covers its item as a whole, and a second net over the limit in one of
them would stand under the same row; the row's pin count tells the two
apart. Revision B's base database passes all six items (worst 238.8 ps at
SS, from the same clone).

=====================  ==============  ======================================
Check                  Row before      Rows now
=====================  ==============  ======================================
``routing``            ``rules/*``     13 rows, one for each failing item
``drc``                ``rule/*``      ``rule/M2.S.6``
``lvs``                ``shorts``      ``shorts``
``electrical``         ``slew/*``      six rows, ``slew/MODE/CORNER``
=====================  ==============  ======================================

The same run with the new rows, ``--only electrical,routing`` on the
pass-6 database, ended SIGNOFF FAIL: the six slew items were open under
their rows, and ``routing``, which found no marker there, failed each of
the 13 routing rows with ``nothing fails under the pending row``. That
database is not the flow's: with the flow's two attempts, eco 03's
markers stand, and the rows follow them.

Not run
-------

The flow's two-attempt routing of revision B's ECO and its full sign-off,
for the time given above. ``drc`` and ``lvs`` did not run on either
database here; their rows keep eco 03's figures.
