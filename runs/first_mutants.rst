First mutant run
================

The first run of the sign-off command's mutant check on a passing bench (commit 4afac02,
``signoff run signoff/ilkn_bridge.toml --only lock,design,bench,mutants -j 8``, 12 minutes):

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 699 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The survivors point at behaviour the bench did not check: which queue's head pointer moves
(egress), the EG_REGION write of channel 31, pause timers of single classes, calendar bit 10, a
half-domain reset having any effect, the test-mode clock select, the egress fill when two
segments of one priority arrive together, and tag write decode in the ingress buffer. Each gets
a better test in the bench; the design is not changed for them. Both items stand in
signoff/pending with these figures until a run catches enough.
