Function 02: the second review's cases
======================================

``signoff run signoff/gaultheria_src.toml --only lock,design,bench,coverage,mutants -j 6``
ran on the RTL and bench of commit 68ed4a2 (recorded with commit 7e5111c).
It took about 11 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 365 s
    figures: bench_alloc_per_kcycle=1000 bench_cpl_per_kcycle=571 bench_vote_to_cpl_cycles=7 bench_cycles=9160

Six cases from a second reading of the plan (design review S1 to S6) got
directed tests in the existing runs. Run on the working RTL before the
injection fix and before the AXI rule was settled, two of them failed:

- ``test=timeout`` swept a final vote over 37 offsets across the timeout
  of a request with six votes. With the vote 27 cycles after allocation
  the request completed normally and its ID was never handed out again::

      ERROR cycle 6010: ID reused after a final vote 27 cycles after allocation: the intake did not offer ID 4 again within 16 requests
      ERROR cycle 10369: intake stopped with 1 free and 1 quarantined entries

  The bank's timeout candidate is registered, so it named an entry that the
  final vote had just completed, and the injection moved the done entry on
  to the timeout states. An injection now acts only on an entry that is
  still expired. After the fix the sweep reads::

      [9682] timeout: outcomes N(ormal) or T(imeout) by offset from 10: NNNNNNNNNNNNNNNNNNNNNTTTTTTTTTTTTTTTT
      [9682] timeout: last normal completion at offset 30, first timeout at 31, timeout completions 37 to 37 cycles after allocation

- ``test=axi`` offered writes and reads on every ``cfg_clk`` edge around a
  core reset. The AXI4-Lite slave used to accept a ``START`` write during a
  core reset and answer ``OKAY`` (design review S6). The RTL fix and the
  interface rule came first, and the first bench run against it showed that
  the rule's wording was one edge off from the design, so the rule was
  rewritten in terms of ``wb_ready`` after each edge. One phase of the sweep::

      writes: F-10:O F-8:O F-6:O F-4:O F-2:O F+0:S R+2:O R+2:O ... R+18:O
      VOTE_DROPS reads: F-10:O F-8:O F-6:O F-4:O F-2:S F+0:S R+2:O ...
      PEER_MASK around a core reset: 36 writes OKAY, 2 SLVERR; VOTE_DROPS reads 34 OKAY, 4 SLVERR

Every run now boots with the four link senders released up to 32 cycles
after the collector, and ``test=core_reset`` repeats a mid-traffic reset
eight times with per-link delays from 0 to 32 cycles. Each sender counts
eight credits, the first 35 or 36 cycles after ``core_rst_n`` rises.

=================================  ==========  ===========  ==========
Figure                             Goal        Function 01  This run
=================================  ==========  ===========  ==========
allocations per 1,000 cycles       1,000       1,000        1,000
completions per 1,000 cycles       571         571          571
final vote to completion, cycles   8 at most   7            7
lines covered                      90%         100%         100%
branches covered                   90%         100%         100%
mutants caught, all modules        26 of 30    30 of 30     30 of 30
mutants caught, control logic      14 of 20    20 of 20     20 of 20
simulation time of all runs        40 s        5.7 s        9.0 s
=================================  ==========  ===========  ==========

The bench's checks were each shown to fail on an altered copy of the bench
that moved one rule by one edge. These copies are not kept. Accesses while
both resets overlap, and accesses in ``test_mode``, are not specified and
not tested.
