Clock tree 03: long clock leaves and the clock slew
======================================================

Sign-off 03 failed one check: 78.9 ps of clock slew at TT on 16 clock pins
of bank 6's merge registers, against 60 ps. Route 03, without the leaf
upsizing of cts-02, had read 58.1 ps on bank 4's merge registers. These
trials rebuilt revision A's clock tree from one placed database (the work
build of commit 5da963a's flow, whose placement inputs are those of commit
b9bf218) with 4 threads, and read every register clock pin's slew at the
slow corner with placement parasitics, clock wires at M5's resistance as
the flow estimates them.

Cause
-----

Route 04's routed database, read with its own SPEF at the slow corner,
gave 82.4 ps on the same bank 6 pins, so the slow corner reads about 4%
above TT there. Its placement estimate gave only 51 ps for them.

The leaf net of bank 4's worst merge registers, on the tree as commit
e525b25 builds it::

    clknet_3_3_0_g_bank[4].u_bank.merge_clk
      driver  clkbuf_3_3_0_g_bank[4].u_bank.merge_clk  BUFx8  at x 130.8 um
      loads   16 merge registers                       x 89.6 to 95.8 um

The 16 registers lie within 9 um of each other, but the driver sits 42 um
from their centre, at the H-tree branch point where the tree builder put
it. Each bank's merge clock gate drives 76 registers, spread over about
43 x 21 um, and the builder's H-tree for such a small, wide net leaves
some leaf drivers far from their loads. Other leaves of gated subtrees,
most of them the victim buffer's entry clocks, have 4 to 16 registers
spread over up to 68 um. Route 04 upsized the bank 6 driver to BUFx12,
and legalizing moved it about 30 um further off.

Fix
---

``post_cts.tcl`` now shortens every leaf net (a clock net with at least
one register) whose half perimeter, driver included, exceeds
``CLOCK_SPLIT_HPWL`` = 30 um, right after the register files are hung on
the tree and before timing repair:

- where the loads alone span more than 30 um, the driver gets a clone on
  the same input net, the loads are halved along the longer side, and each
  driver moves to the centre of its half;
- otherwise the driver moves to the centre of its loads.

The step repeats up to three times, since a half can still be long. The
level count is unchanged. The drivers are legalized at once, before hold
repair fills the area around them.

Trials
------

======================================  ===============  ===============  ================
Figure                                  e525b25 tree     clones only      commit b9bf218
======================================  ===============  ===============  ================
worst register clock slew (SS, est.)    60.7 ps          61.1 ps          33.5 ps
clock pins over 40 ps / over 50 ps      119 / 38         38 / 16          0 / 0
leaves split (passes 1, 2, 3)           none             46 (one pass)    46, 33, 10
drivers moved to their loads            none             none             5
legalizing moved a driver               n/a              0.0 to 5.5 um    median 0.19, max 9.46 um
hold cells inserted                     4,384            4,348            4,365
setup after repair (SS)                 +36.1 ps         +36.6 ps         +42.1 ps
hold after repair                       +14.7 ps         +14.8 ps         +14.1 ps
======================================  ===============  ===============  ================

The clones alone left bank 4's merge registers at 61 ps, because that
leaf's registers are close together and only its driver was far. Moving
that driver to its loads removed it: bank 4's leaf is among the five
moved, with its driver 42.4 um from its registers' centre before. The
worst pins are now bank 2's merge registers at 33.5 ps.

The estimate read route 04's bank 6 pins 31 ps low, because its driver
was legalized 30 um off after the tree was timed. The routed figure comes
from the sign-off of the clean build of commit b9bf218.
