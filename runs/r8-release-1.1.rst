r8: release 1.1 from a clean clone
==================================

Run r8 is ``make signoff SIGNOFF_ARGS=--record`` at the default thread counts (8 flow threads, 12 sign-off threads) on a clean clone with the locked limits beside it. The clone was made at 41d3b7a, whose 1.0 flow is that of every later commit, and ``make flow-gds`` built the 1.0 layout from an empty build folder in 2 h 6 min (global route 2,985 s, detailed route 2,700 s at 27.0 GB). The routed and final databases are bit-identical to run r7's. The clone was then fast-forwarded to {COMMIT}, the sign-off, check and hand-off folders were emptied, and ``make signoff`` ran from the saved 1.0 stages: the 1.0 sign-off and the project's checks, the revision 2 ECO, its sign-off and checks, and the 1.1 package. {EARLIER}

Results
-------

{RESULTS}

The ECO
-------

{ECO}

Margins
-------

{MARGINS}

Not checked
-----------

{UNCHECKED}
