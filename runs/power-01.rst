Power 01: register-file activity on the workload
================================================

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
the working tree of commit 7677ef3 with the gates in place and printed::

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
