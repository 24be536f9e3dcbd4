Detailed route: the first pass
==============================

Detailed routing started on the global route's database (193,909 cells, overflow 220) with 8
threads and at most 30 iterations. Pin access and track assignment took about 13 minutes, and the
first iteration 37 minutes::

    [INFO DRT-0199]   Number of violations = 73116.
    [INFO DRT-0267] cpu time = 04:40:26, elapsed time = 00:37:11, memory = 34225.80 (MB), peak = 37536.35 (MB)

The second iteration took 45 minutes::

    [INFO DRT-0199]   Number of violations = 15237.
    [INFO DRT-0267] cpu time = 05:35:20, elapsed time = 00:44:36, memory = 33758.93 (MB), peak = 38599.22 (MB)

The router's peak of 38.6 GB is most of the machine's 47 GB, so nothing else of this size can run
beside it. At this commit the third iteration had just started. Its result, and the stages after
it (fill, ECO, final database, GDS, views and the whole sign-off run, which ``make signoff`` runs in
that order), are not recorded here yet.
