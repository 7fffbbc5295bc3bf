e5: the corner loop's early stop
================================

Run e5 exercises the early stop of the ECO scripts' corner loop (design review R4-4), which no release run has reached: in runs e4 and r14 the first corner pass left the layout clean, so the loop ended on the clean check. It runs the release 2.1 ECO with the scripts of commit ea8d1c2 on run r14's 2.0 final database (SHA-256 of ``6_final.odb`` 6ae70a3a..., the same as runs r12 and r13), in a folder of its own, with 2 routing rounds and 3 corner passes in place of the release's 5 rounds and 2 passes, so that the rounds leave more faults to the corner passes. The steps are those of ``make eco-route`` (``eco/eco_metal.py plan`` and ``start``, then ``eco/eco_layout.sh``), called by a makefile outside the repository with ``ECO_ROUTE_ROUNDS=2 ECO_CORNER_PASSES=3``, since those settings on make's command line would also change the 2.0 flow's ECO stage. It ran at 8 threads beside run r15's placement. The run stops at the routed ECO database; it has no final stage, GDS or sign-off, and its layout is not a release.

The plan mapped the edit list as in run e4 (23 nets change, 244 pins connected, 1 output opened), and the log of ``eco/eco_layout.sh`` reads::

    eco route, round 1: .../layout/logs/eco_route_1.log
    [INFO FLW-0105] 1 violations after routing, 1 held nets among their sources
    eco route, round 2: .../layout/logs/eco_route_2.log
    [INFO FLW-0105] 0 violations after routing, 0 held nets among their sources
    24 nets spliced, 0 vias added
    13 new violations at the rerouted nets, 13 held nets among them
    eco corners, pass 1: .../layout/logs/eco_corners_1.log
    12 line ends lengthened on 10 rerouted nets, 1 faults left
    1 new violations at the rerouted nets, 1 held nets among them
    1 violations at the rerouted nets that the 1.0 layout has not at their place
    eco corners, pass 2: .../layout/logs/eco_corners_2.log
    0 line ends lengthened on 0 rerouted nets, 1 faults left
    warning: after 2 rounds and 3 corner passes the rule check still finds 1 held nets in new violations (.../layout/reports/eco_check_eco.rpt), which sign-off judges
    24 nets rerouted: .../layout/eco_rerouted.txt

The second pass lengthened no line end, and the loop stopped there: it ran neither the rule check after that pass nor the third pass, and the database was written with the warning. The fault that was left is a corner-spacing fault on M3 between the clock net ``clknet_0__068211_`` and the rerouted ``net6589`` at (102.690, 17.995) um, which the corner pass leaves because it is "not two line ends of the wire width on adjacent tracks" (the clock net has the tree's non-default rule). Sign-off would judge that fault; with the release's 5 rounds (runs e4 and r14) the rounds reroute ``net6589`` again and the fault does not arise.

Two messages of the scripts are worded for release 1.1 and were read as such, not changed, since the release run r15 uses these scripts: the offender count says "the 1.0 layout" and the finish step "kept their 1.0 wires" where the layout before the change is that of release 2.0, and the warning names the configured 3 corner passes where the loop stopped after 2.

The rounds took 194 and 169 s at up to 7.5 GB, the mapping and change steps under a minute each. The run's databases and logs stay in the build cache and are not committed.
