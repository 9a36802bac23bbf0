Power 01: release 1.0's power and the register files' activity
==============================================================

Release 1.0's power
-------------------

A clone of commit 7677ef3 built revision A to its final database with an
empty build folder, as route 07 did, and its ``signoff run --only power``
gave ``power_mw`` = 99.738 mW, release 1.0's figure to the third decimal
(the rebuild's global routing, detailed routing passes and ECO also match
route 07's lines). ``make power-groups`` on that report sorts
``power/instances.tsv`` by kind::

    figures: power_mw 99.74, internal_power_mw 64.04, switching_power_mw 6.01, leakage_power_mw 1.68,
             clock_power_mw 6.82, sequential_power_mw 6.97, combinational_power_mw 4.54, macro_power_mw 81.41
    group                          count  internal switching   leakage  total mW
    register files, Liberty           12    51.805     0.056     1.547    53.408
    clock gates                       65     0.037     0.005     0.000     0.042
    clock tree buffers              1732     3.896     2.874     0.009     6.779
    flops and lockup latches        8742     6.733     0.209     0.023     6.965
    hold delay cells                4612     0.054     0.058     0.000     0.113
    other logic                   134158     1.516     2.810     0.105     4.431
    register files, the limits        12                                  28.000
    standard-cell leakage 0.137 mW; instances 71.738 mW and the limits' 28.000 mW make 99.738 mW

The twelve register files are 81.4 mW: 53.4 mW from their Liberty views,
51.8 mW of it internal power on the clock pins (4.323 mW a file), and the
28.0 mW that the specification adds to each instance (2.0 mW for a 64x64
file, 3.0 mW for a 128x64 file) for the IR analysis. The added share does
not follow activity, so 28.0 mW is a floor for every release. The top
instances of each group are the register files (4.46 mW each), the
register files' own clock buffers (``regfile_clkbuf_*``, 0.024 mW each,
mostly switching on their 50 fF), bank and link port registers (about
5 uW each) and the placement buffers of the widest nets (7 uW).

Register-file activity
----------------------

Release 1.0 drives both clock pins of all twelve register files with the
ungated ``core_clk``. Their Liberty views (``fakeregfile_64x64`` and
``fakeregfile_128x64``, one typical corner) give each clock pin 1.345 pJ
on every rising and every falling edge, flat over the slew range, so each
file draws 4.30 mW at 1.25 ns whether or not it is read or written. The
twelve files are 51.65 mW of that kind, against ``power_mw`` = 99.74 mW
for revision A in release 1.0 (``runs/signoff.csv``).

``make regfile-activity`` runs the bench's workload (``+test=workload``,
1.25 ns) on the gated RTL with a monitor beside the bench. For each
register file it counts the ``core_clk`` edges, the edges on which the read
and write enables are high, with and without the reset cycles (the gates
also open during reset), and the rising edges that reach the macro's own
``rclk`` and ``wclk`` pins, which must equal the enabled edges. It ran on
the RTL of commit f3e3916 and printed::

    macro                           cycles   read rd+rst  write wr+rst rd+rst % wr+rst % ungated mW  gated mW
    g_bank[0].u_bank.u_records        9161   4129   4144   4129   4144    45.24    45.24      4.304     1.947
    g_bank[1].u_bank.u_records        9161   4150   4165   4150   4165    45.46    45.46      4.304     1.957
    g_bank[2].u_bank.u_records        9161   4136   4151   4136   4151    45.31    45.31      4.304     1.950
    g_bank[3].u_bank.u_records        9161   4149   4164   4149   4164    45.45    45.45      4.304     1.956
    g_bank[4].u_bank.u_records        9161   4136   4151   4136   4151    45.31    45.31      4.304     1.950
    g_bank[5].u_bank.u_records        9161   4142   4157   4142   4157    45.38    45.38      4.304     1.953
    g_bank[6].u_bank.u_records        9161   4129   4144   4129   4144    45.24    45.24      4.304     1.947
    g_bank[7].u_bank.u_records        9161   4143   4158   4143   4158    45.39    45.39      4.304     1.954
    u_table.g_macro[0].u_ram          9161   3028   3043   3028   3043    33.22    33.22      4.304     1.430
    u_table.g_macro[1].u_ram          9161   1712   1727   1712   1727    18.85    18.85      4.304     0.811
    u_table.g_macro[2].u_ram          9161      0     15      0     15     0.16     0.16      4.304     0.007
    u_table.g_macro[3].u_ram          9161      0     15      0     15     0.16     0.16      4.304     0.007
    clock pins at 1.25 ns: 51.65 mW ungated, 17.87 mW gated (17.78 mW without the reset cycles), 33.78 mW saved

Every vote operation on a record is read in one cycle and written in the
next, so each bank's read and write counts are equal, at about 45% of the
cycles. The workload uses tracker IDs below 256 only, so table RAMs 2 and
3 are never accessed and their gates open only in the 15 reset cycles.

The plan's figure is therefore a saving of 33.8 mW on the clock pins, for
about 66 mW in all against release 1.0's 99.7 mW, before the 24 new clock
gates' own power (a few femtojoules an edge each) and any change in the
clock tree. ``make regfile-activity-bad`` runs the same count with a wrong
bench path and fails, as it must.
