Route 05: both revisions from a clean clone, in one make signoff
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
b9bf218 with an empty build folder and an empty HOME, on the flow's pinned
thread counts (8, and 12 for detailed routing). It built revision A
through global placement, then revision A's clock tree, routing, ECO and
sign-off beside revision B's placement, clock tree and global routing.
Revision B's detailed routing started when revision A's ended
(``scripts/signoff_revisions.sh``). The run started at 19:01.

Revision A
----------

=====================  ==========  ================
Stage                  Elapsed     Peak memory
=====================  ==========  ================
synthesis              7:05        0.8 GB
floorplan and grid     3:37        1.0 GB
global placement       10:10       1.7 GB
resizing, legalizing   7:53        1.4 GB
clock tree             10:19       1.8 GB
global routing         12:21       2.6 GB
detailed routing       1:32:43     26.5 GB
ECO, fill, final, GDS  16:30       2.8 GB
=====================  ==========  ================

From revision A's global placement to the end of its detailed routing,
the branch took 7,481 s, with revision B's placement and global routing
beside it for the first 54 minutes.

The clock tree step split 46, 33 and 10 long leaves in its three passes
and moved the driver of 5 leaves to their registers, as in the trial of
``runs/cts-03.rst``, and hold repair inserted 4,365 delay cells. After
repair the tree read setup +42.1 ps and hold +14.1 ps with placement
parasitics, and global routing +13.8 ps and +15.0 ps, with no overflow::

    M2  50.74%   M3  38.65%   M4  36.71%   M5  8.09%   M6  18.00%   M7  0.26%

Detailed routing needed five passes::

    19529  2511  1905  38  0

The ECO found 19 hold endpoints under the 13 ps target and none for
setup, and made 17 swaps to slower flavours::

    eco: routed         slow  setup   21.50 ps  hold   31.04 ps
    eco: routed         fast  setup  285.35 ps  hold    9.95 ps
    eco: hold vt: 19 endpoints worked, 17 cells changed
    eco: after ECO      fast  setup  285.38 ps  hold   11.11 ps
    eco: 0 path groups below 10.0 ps after the swaps, sizing and buffering off

Revision A's sign-off then ran beside revision B's detailed routing, with
4 threads.

Revision B
----------

=====================  ==========  ================
Stage                  Elapsed     Peak memory
=====================  ==========  ================
floorplan and grid     3:11        1.0 GB
global placement       8:44        1.7 GB
resizing, legalizing   8:15        1.3 GB
clock tree             9:37        1.8 GB
global routing         21:39       2.6 GB
detailed routing       2:21:47     26.4 GB
=====================  ==========  ================

Revision B's branch shared the machine with revision A's clock tree,
routing and sign-off, so its stage times are longer than alone. Its
placement, clock tree and global routing took 3,264 s in all.

The clock tree step split 39, 27 and 8 leaves and moved 4 drivers; hold
repair inserted 4,026 delay cells, and the tree read setup +15.2 ps and
hold +13.7 ps. Global routing ended at setup +7.9 ps and hold +14.5 ps,
with no overflow, but fuller lower layers than revision A::

    M2  58.50%   M3  46.48%   M4  44.45%   M5  13.83%   M6  24.83%   M7  1.07%

Detailed routing started when revision A's ended and needed eleven
passes::

    21262  3280  2270  51  8  6  6  1  1  1  0

The routed database read -26.3 ps of setup at the slow corner, against
+7.9 ps at global routing, and 35 drivers of nets over the slew limit of
the flow's constraints. The ECO swapped 8 of those drivers, 2 cells for
setup and 13 for hold::

    eco: routed         slow  setup  -26.26 ps  hold   33.93 ps
    eco: routed         fast  setup  308.75 ps  hold    9.06 ps
    eco: slew: 35 drivers of violating nets, 8 swapped
    eco: Vt swaps       slow  setup   13.03 ps  hold   23.93 ps
    eco: Vt swaps       fast  setup  313.36 ps  hold    8.12 ps
    eco: 1 path groups below 10.0 ps after the swaps, sizing and buffering off

Hold at the fast corner fell to +8.1 ps in the flow's view, under the
+10 ps aim, and sizing and buffering, which would act below 10 ps, are off
by default (``ECO_RESIZE``). The other 27 drivers over the flow's slew
limit were already at their fastest flavour or would have cost hold.

The ECO's list held 21 swaps, which were made on a fresh copy of the
routed database. Fill, the final report and the GDS followed; revision
B's branch reached its GDS 9,531 s after revision A's global placement
ended, at 00:10. Its own checks then ran: the floorplan check passed on
the final database (final utilization 57.6%, SLVT 12.5%, ``core_clk``
insertion 217.0 to 343.8 ps, skew 126.8 ps, ``cfg_clk`` 261.5 to 307.3
ps), and the four-state and scan shift simulations stopped on the unset
``FLOW_HOME`` as for revision A. Its ``signoff`` run was stopped at about
00:25, before it ended, because the session's landing ends every run.
Every check that had finished by then passed except electrical; slack
passed all 36 items::

    FAIL  electrical   11 of 13 items passed, 259 s
            fail slew/func/SS: 5 pins over; worst _082053_/A 0.3407 ns (at most 0.32), _067799_/A 0.3403 ns (at most 0.32)

Revision B has therefore no ``signoff`` verdict yet. Its hand-off views
were written from its final database in a clone of commit 63d84ab whose
``build`` folder is route 05's.

Hand-off views
--------------

``make views`` for each revision, then ``make views-check``, in the clone
of commit 63d84ab on route 05's build folder (revision A's views took 6:44
at 1.3 GB)::

    PASS  build/views/a/gaultheria_src.fast.lib: gaultheria_src_fast/gaultheria_src, 400 pins
    PASS  build/views/a/gaultheria_src.slow.lib: gaultheria_src_slow/gaultheria_src, 400 pins
    PASS  build/views/b/gaultheria_src.fast.lib: gaultheria_src_fast/gaultheria_src, 400 pins
    PASS  build/views/b/gaultheria_src.slow.lib: gaultheria_src_slow/gaultheria_src, 400 pins
    revision A 204.120 x 113.400 um, revision B 189.810 x 113.400 um
    west    144 signal pins,  144 with the same layer and shapes in both
    north    76 signal pins,   76 with the same layer and shapes in both
    south   144 signal pins,  144 with the same layer and shapes in both
    supply pins: A VDD (19 shapes), VSS (19 shapes); B VDD (17 shapes), VSS (18 shapes)
    pin comparison: every signal pin has the same layer and shapes on the same edge

``make views-check-bad`` moved one pin by 0.216 um in a copy of revision
B's LEF and the comparison failed on it, as it must. The Liberty check
failed on a truncated copy of a view (a syntax error). The first version
of the Liberty check, in commit b9bf218, broke on its own Tcl quoting and
failed every view; ``scripts/check_liberty.tcl`` replaces it.

The fast model's clock-to-output of ``cpl_valid`` is 272 to 377 ps,
against 490 to 722 ps in the slow one, so each corner's model has its
own delays. Timed in the view sessions, with the SDC that has no input
driving cells, hold at the fast corner read +1.1 ps for revision A and
+8.1 ps for revision B; sign-off's +10.8 ps for revision A includes the
driving cells.

