Clock tree 04: the register files' clock gates in the tree
=========================================================

With each register file's clock pins behind their own clock gates, the
tree has to clock the gates so that the record RAMs stay in step with
their banks' merge registers. These trials built the clock tree of both
revisions from the placed databases of the working tree after commit
f3e3916 (the gated RTL), and compare it with release 1.0's tree, rebuilt
from a clone of commit 7677ef3 (4,494 hold cells, exactly as in route
07). ``make loop-timing`` read the paths at the slow corner in the func
mode with placement parasitics.

Where the gates hang
--------------------

The clock gate's own delay is about 100 ps at the slow corner (85 ps on
the early edge), against about 40 ps for the tree's BUFx8 levels. Fed two
levels above the nearest register leaf, where release 1.0's register-file
clock buffer was fed, a record RAM was clocked up to 42 ps after its merge
registers. Hold repair at the macro's write data, which needs 50 ps of
hold, then put HB4xp67 delay cells (about 110 ps each) on the merge logic
that the read data also passes, and the record loop lost about 230 ps::

    g_bank[4].u_bank.u_read_gate.u_cell/GCLK   336.3   (fed from clkbuf_4_13_0, 233.2)
    g_bank[4].u_bank.u_records.u_macro/rclk     339.0
    ... rdata_out[9] 578.8, four hold9454..9457 cells, 1437.0 at wdata_in[6]
    slack 49.6 ps

Fed three levels up, the gates' clock wire came from an H-tree branch
point tens of micrometres away, and the slow slew at their clock pins made
them slower still (107 to 143 ps), so nothing was gained. The record RAMs'
gates now take the clock net of their bank's merge gate, which clocks the
merge registers through one more gate delay and the merge subtree's
buffers. The RAMs are then clocked 10 to 27 ps ahead of the merge
registers, as release 1.0 clocked them about 6 ps ahead, and the loop's
slack returns to release 1.0's. The table RAMs' gates stay two levels
above the nearest register leaf.

================================= ======= ======= ======= =======
After the clock tree, slow corner 1.0, A  2 up, A peer, A peer, B
================================= ======= ======= ======= =======
bank 0 RAM / merge registers, ps  315/321 324/310 299/316 301/312
bank 4 RAM / merge registers, ps  322/327 339/297 284/305 273/299
record read row                   +214.3  +153.5  +134.7  +145.5
record read gate enable           n/a     +224.4  +204.6  +254.2
record read data to registers     +211.9  +49.6   +200.3  +243.7
record write data                 +274.7  +39.1   +274.9  +317.5
record write gate enable          n/a     +579.8  +560.9  +577.4
write in flight                   +353.3  +88.7   +325.7  +349.6
table read gate enable            n/a     +33.6   +33.6   +63.7
table write gate enable           n/a     +651.5  +651.5  +658.9
table read data                   +801.3  +811.6  +811.6  +803.0
hold margin, ps                   15      20      18      18
hold cells                        4,494   7,445   6,313   5,859
setup after repair, ps            +6.5    +6.8    +17.6   +28.9
hold after repair, ps             +14.1   +19.9   +17.1   +15.6
================================= ======= ======= ======= =======

*2 up*: gates fed two levels above the nearest register leaf; *peer*: the
record RAMs' gates on the merge gate's clock net. Slacks are setup slacks
in ps.

The fine enables are kept for every gate. The tightest is the table RAMs'
read gate, whose enable is the resolver's grant decoded by ``id[8:7]``:
+33.6 ps in revision A and +63.7 ps in revision B after the tree. The
read gate of a record RAM shares its enable (the bank's selected
operation) with the merge gate and has about 200 ps to spare.

Hold margin
-----------

The hold cells follow the repair margin far more than the gates. Revision
A's tree with the gates two levels up took 4,614 hold cells at a 15 ps
margin, 7,445 at 20 ps, and with the gates on the merge gates' nets 7,278
at 20 ps and 6,313 at 18 ps, about 550 cells a picosecond, nearly all on
scan inputs. The flow repairs to 18 ps (release 1.0: 15), to keep +10 ps
at sign-off after the 7 ps that fast-corner hold lost from global to
detailed routing in route 07. Revision B's tree at 18 ps took 5,859.
