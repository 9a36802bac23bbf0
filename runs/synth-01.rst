Synthesis 01: first full netlist and the outline
=================================================

The first synthesis of the complete RTL ran with the slang frontend, the
slow corner (``CORNER = WC``), ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4*`` in
``DONT_USE_CELLS``. ABC mapped for a 1,250 ps clock. It took 12 minutes on
six threads (9.5 of them in ABC).

Yosys reported::

    64250 1.11E+04 cells
     9644  2812.19   DFFHQNx1_ASAP7_75t_L
       81   21.258   ICGx1_ASAP7_75t_R
        4  1.1E+03   fakeregfile_128x64
        8 1.83E+03   fakeregfile_64x64

==========================================  ============
Figure                                      Value
==========================================  ============
standard cells                              64,238
flops (all ``DFFHQNx1``, none with reset)   9,644
standard-cell area                          8,199 um2
area with scan flops (``SDFHx1``)           8,902 um2
register files (LEF area)                   2,996 um2
SLVT share                                  20.5%
==========================================  ============

The netlist is about twice the plan's rough count of 30,000 cells and
5,000 um2. The flop count matches the plan, so the difference lies in the
logic around the tracker entries and the victim-buffer compare.

Outline
-------

Each ``DFFHQNx1`` (0.2916 um2) becomes an ``SDFHx1`` (0.3645 um2), which
adds 703 um2. Cells and macros then need 11,898 um2, and at 50% of the core
less the 19 x 19 um keep-out the core must hold 24,158 um2. With a core
margin of 1.08 um (four rows) on every side and a die 1.8 times as wide as
tall, the die height comes to 117.5 um. Rounded up to whole rows (428 rows
of 0.27 um) and whole sites (3,884 sites of 0.054 um), the outline is:

=====================  ===================
Item                   Value
=====================  ===================
die                    211.896 x 117.720 um
core                   209.736 x 115.560 um
keep-out               19 x 19 um at (84.758, 58.860) um
utilization            49.8%
=====================  ===================

``BLOCK_WIDTH_A`` and ``BLOCK_HEIGHT`` in ``flow/config.mk`` hold these
figures. Later synthesis of revised RTL is checked against the band of the
floorplan check (47% to 58%) without moving the outline.
