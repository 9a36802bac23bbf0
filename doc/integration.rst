Gaultheria-SRC integration notes
================================

Gaultheria-SRC is placed once per home-agent quadrant. This page lists what
the quadrant around it must provide, beyond the port timing that the
sign-off limits give.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by 2, with every rising edge of
``cfg_clk`` aligned to a rising edge of ``core_clk``. The block times the two
clocks as one synchronous family and has no synchronizer between them, so
the quadrant's clock divider must deliver both clocks to the block's pins
with the same insertion delay, within the skew that the block's timing
model allows for (the timing model lists both clock pins). A divider that
inverts or shifts ``cfg_clk`` by half a ``core_clk`` period breaks every
path between the domains.

Both clocks must run while either reset is asserted, because the resets
are synchronized and every flop has a synchronous reset.

Resets
------

=============== ==============================================================
Reset           Requirement
=============== ==============================================================
``core_rst_n``  Low for at least eight ``core_clk`` cycles. The four link
                senders must clear their credit counters on the same reset
                and be out of reset within 32 ``core_clk`` cycles of
                ``core_rst_n`` rising at the block. The block returns eight
                credits per link, one per cycle, from 36 cycles after the
                rise (37 when the synchronizer takes three edges).
``cfg_rst_n``   Low for at least eight ``cfg_clk`` cycles. The AXI4-Lite
                master must share this reset, because the slave drops every
                transfer in flight when it is reset.
=============== ==============================================================

The AXI4-Lite slave also accepts nothing while the core is in reset, and
answers ``SLVERR`` to an access that a core reset overtakes. Software that
gets ``SLVERR`` from a mapped register around a core reset should wait for
the reset to end and repeat the access.

After a core reset the intake stays closed until software writes
``CONTROL.START``. Software should write ``PEER_MASK`` and ``TIMEOUT`` first
(they keep their values over a core reset) and then ``START``. After a
configuration reset ``PEER_MASK`` is zero and the intake closes as soon as
the requests in flight have completed. Software then writes ``PEER_MASK``
again.

Home agent
----------

- The home agent holds at most ``VB_DEPTH`` writebacks in flight and names
  each by its index on the writeback port. ``INFO.VB_DEPTH`` gives the
  depth. An allocate of a valid entry, a retire of an invalid one or an
  index beyond the depth is dropped and counted.
- ``wb_ready`` depends on reset alone, so the home agent can always retire
  an entry to make room.
- A completion is taken by ``cpl_ready``. The tracker ID is free again from
  the cycle after the transfer, and the intake can hand it out again.
- The race flag covers writeback operations accepted at least two cycles
  before the completion first shows at the port.
- A core reset clears the victim buffer, so the home agent must forget its
  writebacks in flight on the same reset.

Links and peers
---------------

- A peer must answer a snoop only after the request's transfer, because the
  tracker ID is handed out on that edge.
- After a link has been reset on its own, the votes that it lost leave
  their requests to time out. Software then writes ``CONTROL.RELEASE`` to
  return the quarantined entries, once no late vote can still arrive.
  Quarantined entries hold back a peer-mask change, so ``RELEASE`` is also
  needed before a new ``PEER_MASK`` takes effect while any remain.

Physical
--------

=================== ========================================================
Item                Value
=================== ========================================================
supply pins         VDD and VSS straps on M9, 4.0 um wide, one pair every
                    10.8 um across the core
signal layers       M1 to M7
keep-out            15 x 15 um thermal sensor and process monitor site with
                    a 2 um halo, on the horizontal centerline at 40% of
                    revision A's width; M8 and M9 may cross it
pins                response links north, request, writeback and test
                    west, completion, AXI4-Lite, clocks and resets south;
                    none on the east edge and none in the east 8% of the
                    north and south edges
IR drop             the whole 3% per rail is the block's until the chip
                    divides it between levels
=================== ========================================================

The block's static drop is measured from its M9 supply pins at the feed
points below, so the chip's own drop from the bumps to those points comes
on top of it. The feed points stand in for the quadrant's bump map: 16 um
pads on a 50 um grid for each rail, VDD pads centred at (25 + 50i, 25 +
50j) um from the block's lower-left corner and VSS pads 25 um further on
in both axes, each feeding the M9 straps whose centre lines lie under it.
A bump map that differs from this needs the drop to be run again.

In release 1.0 (route 07, commit 7677ef3) ``signoff`` read the block's
own static drop at SS and the workload's power as 1.68% (11.7 mV) on VDD
and 1.51% (10.6 mV) on VSS for revision A, and 1.56% (10.9 mV) on VDD and
1.57% (11.0 mV) on VSS for revision B. Of the 3% per rail, about 1.3% is
left for the chip's drop from the bumps to the feed points.

Revisions
---------

Both revisions are delivered. They share the netlist, the constraints, the
chain order and every west, north and south pin position.

=================== ============================ ============================
Item                Revision A                   Revision B
=================== ============================ ============================
outline             204.120 x 113.400 um         189.810 x 113.400 um
record RAMs         four pairs across the north  as revision A
table RAMs          two pairs along the south    first pair as revision A,
                    edge, east of the keep-out   second pair 9.936 um west
                                                 (x = 139.914 and 159.084
                                                 um)
power grid          M1 and M2 rails, M5 to M7    the same straps over the
                    straps, M8 1.6 um and M9     narrower core
                    4.0 um wide, register-file
                    straps on M5 to M7
feed points         36 VDD and 36 VSS            36 VDD and 30 VSS (the VSS
                                                 pads at x = 200 um are off
                                                 the die)
=================== ============================ ============================

Pins
----

``doc/pins.csv`` lists every signal pin with its direction, edge, layer,
and the centre and size of its shape. It is generated by
``scripts/pin_list.py`` from revision A's LEF abstract (``make
pin-list``). Revision B has the same signal pins with the same shapes:
``make views-check`` compares the two revisions' LEF abstracts pin by pin
(``scripts/compare_pins.py``), and fails on any pin that moved, changed
layer or edge, or lies on revision B's east edge. The supply pins are the
M9 straps of each revision's own grid and are not compared.

Hand-off views
--------------

``make views`` writes, for each revision, into ``build/views/a`` and
``build/views/b``:

=============================== ==================================================
View                            How it is made
=============================== ==================================================
``gaultheria_src.gds``          the flow's final GDS, with the register files as
                                empty cells, since the kit ships no layout for
                                them
``gaultheria_src.lef``          ``write_abstract_lef -bloat_occupied_layers`` on
                                the final database: the pins, the supply straps
                                on M9, and each layer that carries shapes drawn
                                as one obstruction over the block
``gaultheria_src.v``            the final netlist, without the fill and tap cells
``gaultheria_src.sdc``          the constraints of the ``func`` mode, as read into
                                the final database
``gaultheria_src.slow.spef``    extraction of the final database with the kit's
                                one set of extraction rules, written in the slow
                                corner's session
``gaultheria_src.fast.spef``    the same extraction, written in the fast corner's
                                session
``gaultheria_src.slow.lib``     ``write_timing_model`` with only the slow corner's
                                libraries loaded, from the SDC without
                                ``set_driving_cell``
``gaultheria_src.fast.lib``     the same with only the fast corner's libraries
                                loaded
=============================== ==================================================

What the views leave out:

- Each timing model is written in a session that loads only its own
  corner. With both corners loaded, the fast model gets the slow corner's
  clock-to-output, which hides hold misses at the top.
- The models are written from an SDC without the input driving cells,
  because ``write_timing_model`` counts a port's driving cell into every
  arc. The chip's own drivers then add their delay at the top.
- The register files have only a typical-corner Liberty view. Paths into
  and out of them use typical delays at both corners, in the models as in
  the block's own sign-off. They are estimates.
- There is no TT model; sign-off times TT, and the top can do so on the
  netlist and SPEF.
- The models are timing only: no power, noise or signal-integrity data.
- Only the ``func`` mode is modelled. Scan shift at 100 MHz is timed in the
  block's own sign-off.

Test
----

Scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at
100 MHz with ``scan_en`` and ``test_mode`` high. The chains invert, because
the ASAP7 scan flops have only an inverted output. In ``test_mode`` both
resets are taken straight from their ports.
