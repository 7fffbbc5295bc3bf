ci1: CI on the release 2.1 sources
==================================

Release 2.1 is handed off from ``rtl/`` and ``tb/`` with ``eco/*.patch`` applied to a copy (``make eco-src``), signed off with ``signoff/cozad_ntt_eco.toml``. Until commit dc9bed3, ``make ci`` ran the bench, mutants, coverage, unit benches and four-state check on the release 2.0 sources only. The release 2.1 targets ran only inside ``make eco-signoff``, hours into ``make signoff``, so a landing that broke a patch or interface revision 3 passed CI. ``make -n ci-tests`` showed one ``signoff run``, on ``signoff/cozad_ntt.toml``, and nothing from ``eco/eco.mk``.

Fix
---

``ci-tests`` now also runs ``eco-src``, ``eco-unit`` (the unit benches and the AXI bench's self-test on the patched copy, at CI's test thread count), ``eco-xcheck`` (the four-state check of the patched RTL) and ``eco-bench-ci``, which is ``signoff run signoff/cozad_ntt_eco.toml --only lock,design,bench,mutants,coverage`` with its own ``--out``.

Runs
----

Each run is ``bash .ci/run`` in a clean clone with an empty HOME, at low priority beside run r16's placement (8 flow threads).

.. list-table::
   :header-rows: 1

   * - Clone
     - Change in the clone
     - Result
     - Time
   * - dc9bed3
     - none
     - passed
     - 585 s
   * - dc9bed3, patch broken
     - a comment on the ``ID_VALUE`` line of ``rtl/axi_regs.sv``, which the release 2.0 bench passes
     - failed in ``eco-src``
     - 444 s
   * - dc9bed3, revision 2 ID
     - ``eco/rtl.patch`` writes ``ID_VALUE`` 0x435A4E02
     - failed in ``eco-unit``
     - 379 s

The clean clone's new steps gave::

    build/eco/src: 4 patches applied
    previous revision ID: FAIL at 225000 in reset values: read 000 gave 435a4e02/00, expected 435a4e03/00
    xcheck: 901 passed, 0 failed
    PASS  bench        15 of 15 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 242 s
    SIGNOFF PARTIAL cozad_ntt_eco (not signed off): 5 passed; not run: ...

The first line under it is the self-test, whose planted fault must fail. Mutants left the one known survivor, mutant 21 (verification plan, Surviving mutants). The broken patch stopped CI with::

    1 out of 5 hunks FAILED -- saving rejects to file rtl/axi_regs.sv.rej
    make[1]: *** [eco/eco.mk:21: build/eco/src/design.json] Error 1

and the revision 2 ID with::

    axi_regs unit: 21304 passed, 11 failed
    make[1]: *** [eco/eco.mk:40: eco-unit] Error 2

CI stops at its first failing step, so in that clone ``eco-bench-ci`` did not run. ``signoff run signoff/cozad_ntt_eco.toml --only lock,design,bench`` was run there on its own and failed every one of its 12 runs with ``FAIL register 000 reads 435a4e02, expected 435a4e03``.

The release 2.1 sign-off groups ended 242 s after they started, which sign-off reports with the mutants. The whole run took 9 min 45 s, against 7 min 9 s for commit 37420f8 beside run r15, within the 20-minute aim. The other new steps were not timed on their own.
