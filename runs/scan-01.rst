Scan 01: shift through every chain of the placed netlist
========================================================

``make scan-shift`` wrote the netlist of the database after detailed
placement (flow build of 01:59, RTL of commit 36d793b with ``VB_DEPTH``
48), mapped every threshold flavour to the regular cells whose models the
platform ships, and shifted a pseudo-random stream through all eight
chains in Icarus, with ``scan_en`` and ``test_mode`` high and both clocks at
10 ns. Each chain's output must repeat its input exactly one chain length
later, with one polarity for the whole stream. The lengths come from the
chain file that the stitching step writes. The run took about 3 minutes,
most of it in Icarus.

::

    scan-shift: chain lengths +length0=1091 +length1=1092 +length2=1091 +length3=1092 +length4=1092 +length5=1091 +length6=1092 +length7=1092
    scan-shift: chain 0 passes, 1091 flops,     inverting, 65 bits compared
    scan-shift: chain 1 passes, 1092 flops, not inverting, 64 bits compared
    ...
    scan-shift: PASS, every chain shifts its full length

Chains of odd length invert, because every ``SDFHx1`` passes its inverted
output to the next scan input. The two lockup latches add no cycle.

``make scan-shift-bad`` moves the last flop of chain 3 to chain 4 in a copy
of the chain file. Both chains then fail and the target passes::

    scan-shift: chain 3 FAILS, 1091 flops: 0 unknown bits, ...
    scan-shift: chain 4 FAILS, 1093 flops: 0 unknown bits, 30 upright and 34 inverted
    scan-shift: FAIL, 2 of 8 chains broken
    scan-shift-bad: the check failed the moved flop as expected

The simulation checks each chain's continuity and length. Ahead of it, a
trace of the database walks every chain from ``scan_in`` through its scan
inputs, lockup latches and buffers to ``scan_out``, and compares the order
with the chain file, which revision B will reuse::

    scan-trace: chain 0 matches the chain file, 1092 elements to scan_out[0]
    ...
    scan-trace: PASS, every chain matches the chain file

``make scan-order-bad`` swaps the flops at positions 10 and 11 of chain 3 in
a copy of the chain file. The simulation alone cannot see that, and the
trace fails it::

    scan-trace: FAIL, 1 chains differ from the chain file
    scan-order-bad: the check failed the swapped flops as expected

The routed netlist has not been simulated yet.
