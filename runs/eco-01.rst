ECO 01: the RACES counter on route 09's final databases
=======================================================

This is the first run of the release 1.2 ECO (*Gaultheria-SRC
specification*, *Releases*), on the final databases of route 09 (release
1.1, commit 3b6f17a), from the working checkout at commit 722136c and the
routing changes after it. It is a trial of the ECO's scripts, not the
release run: the stages were started one by one, the routing stage was
changed while it ran, and the release 1.2 figures must come from one
``make signoff`` in a clean clone.

Cone comparison
---------------

``make eco-cones`` synthesized the patched copy with the flow's settings
(3 minutes) and compared it with release 1.1's netlist
(``scripts/eco_cones.py``, 3.5 minutes). Flat synthesis maps the whole
block afresh, so gate names and even the gates of unchanged registers
differ: a structural match found the link receivers' pointer logic
changed, which the RTL change can't reach. The comparison is therefore by
function. Register, macro and clock-gate outputs and input ports are the
leaves, matched by name. Each endpoint's cone is simulated on 8,192 random
patterns, and z3 then proves every endpoint that simulated alike, since a
decode of a 10-bit offset is too rare for random patterns (all 32
``axil_rdata`` cones simulated alike and z3 showed them changed)::

    unnamed registers matched by their inputs: 13 of 13
    endpoints compared: 9063
    endpoints whose cone changed: 34
      _104972_ D                            (the read's mapped-offset decode)
      u_config.axil_bresp[1]$_SDFFE_PP0P_ D
      u_config.axil_rdata[0..31]$_SDFFE_PP0P_ D
    registers added: 33
      u_control.race_count[0..31]$_SDFF_PP0_, u_resolver.race_taken$_SDFF_PP0_
    gates added: 400 (AND2 55, AND3 39, AND4 6, AO21 12, AO22 8, AOI221 1,
      INV 21, NAND2 37, NOR2 2, OA21 4, OA211 25, OA22 36, OA222 28, OA33 4,
      OAI21 14, OAI22 49, OR2 13, OR3 21, OR4 15, OR5 3, XNOR2 1, XOR2 6)
    old nets reused inside the changed cones: 47, proved equal by z3
    z3 questions: 9176

``axil_bresp[1]`` changes because a write to 0x038 is now answered
``OKAY``, as for every mapped read-only register. The patch copies the
changed cones from the new netlist down to the leaves or to an old net
that z3 proves equal, and follows the 20 synthesis buffers through, since
the floorplan removes them. A clone of commit 722136c made the same patch
(``make eco-cones``, identical but for the header's paths, which are now
relative).

Placement on each revision
--------------------------

``make eco-place`` (``flow/eco_function.tcl``) on route 09's final
databases, as its log ``eco_function.txt`` gave them:

=================================  ==============  ==============
                                   Revision A      Revision B
=================================  ==============  ==============
patch cells (33 flops, 400 gates)  433             433
slew buffers on the changed nets   33              28
hold delay cells on the endpoints  23              20
cells added in all                 489             481
dead gates removed                 237             239
changed nets                       838             848
=================================  ==============  ==============

Revision A's removed gates by kind: OA222 43, OA22 34, OA21 24, AO21 24,
OA211 20, NOR2 17, AND2 16, OAI22 15, OR2 13, BUF 9, and fewer of the
others (two HB4 hold cells among them). The new cells stand in the south
between the table RAMs, x 114 to 156 um and y 2 to 28 um. The new flops
went into chain 2, one into chain 0, giving chain lengths 1093 1093 1124
1093 1092 1093 1092 1093 in revision A (2.9% over the shortest) and the
same 1,125-flop chain in revision B; their clock pins hang on 12 leaf nets
of the existing tree, at most three new flops on a leaf.

Routing trial
-------------

``flow/eco_route.tcl`` destroys the wires of the changed nets and of the
nets whose M1 to M3 guides come within 0.5 um of a new cell (about 1,480
in revision A), gives every net guides by global routing and clears the
guides of all other nets, so that the detailed router keeps their wires.
A detailed route on the routed database with every net's guides, tried
first, routed all nets afresh (21,000 violations after the first pass).

Revision A, in attempts that each start from the placed database and add
the held nets that the previous attempt left in violations:

- attempt 1, passes 0 to 2: 3,432, 675 and 577 violations; 169 held nets
  added;
- attempt 2, passes 0 and 1: 4,496 and 338 violations; 72 held nets added.

Each of the first three passes took about 7 minutes on 14 threads and
27 GB, the same as a pass over the whole block, since these passes search
every routing window however few nets changed. Stopping an attempt
within them paid that cost without the short repair passes that follow
(route 09's own routing fell from 1,972 to 46 violations in its fourth
pass). The flow therefore runs two attempts of up to 12 and 24 passes
from commit cb248dd. A third attempt of this trial, up to pass 4, was
running when the machine that held the trial's build folder was replaced;
its result and the rest of the trial (fill, final report, ``signoff`` on
the ECO database) were lost and are not reported. Revision B was not
routed in the trial. The release run gives both revisions' figures
(``runs/eco-02.rst``).
