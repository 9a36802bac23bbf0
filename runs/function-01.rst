Function 01: bench, coverage and mutants on the full RTL
========================================================

``signoff run signoff/gaultheria_src.toml --only lock,design,bench,coverage,mutants -j 6``
ran on commit 36d793b (``VB_DEPTH`` 48, ``cpl_peer_state`` on the
completion port, quarantined entries holding back a peer-mask change). It
took about 9 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 282 s
    figures: bench_alloc_per_kcycle=1000 bench_cpl_per_kcycle=571 bench_vote_to_cpl_cycles=7 bench_cycles=9150

=================================  ==========  ==========  ==========
Figure                             Goal        Before      This run
=================================  ==========  ==========  ==========
allocations per 1,000 cycles       1,000       1,000       1,000
completions per 1,000 cycles       571         571         571
final vote to completion, cycles   8 at most   7           7
lines covered                      90%         100%        100%
branches covered                   90%         100%        100%
mutants caught, all modules        26 of 30    27 of 30    30 of 30
mutants caught, control logic      14 of 20    19 of 20    20 of 20
simulation time of all runs        40 s        3.8 s       5.7 s
=================================  ==========  ==========  ==========

The earlier run (commit fa9bbef) left three survivors. An upper rank bit of
the merged peer state in bank 5 reached no output, because the decision
only asks whether the merged state is I. The completion now reports the
merged state as ``cpl_peer_state``, so that the home agent sees it, and the
bench checks it on every completion. An entry whose age was loaded as 1 at
allocation timed out a tick early in a way that no run saw. The new
``test=entries`` run times out all 512 entries with a 32-cycle tick and
fails a timeout before three periods. A timed-out entry whose late final
vote merged on the edge of its transfer went to quarantine instead of the
free pool. The same run sweeps that vote across the transfer for every
entry and fails when the intake cannot hand the entries out again.

``cpl_per_kcycle`` is exactly the goal, because four votes per cycle over
seven votes per request is 571.4, so one lost cycle in the steady window
would miss it. The bench's steady window is 7,000 cycles.

The reference model accepts a timeout completion that carries any prefix
of each link's votes, but still requires every vote that reached the port
more than 16 cycles before ``cpl_valid``. A timeout completion held at a
stalled port while late votes arrive could fail that rule wrongly. No run
does this today.
