c1: the parasitic estimate against extraction
=============================================

Run r2 read +9.0 ps of setup slack after global route and -29.1 ps in sign-off on the extracted routes, and 62 pins broke the 320 ps slew limit although global-route repair had aimed 20% below it. Run c1 compared the estimate and the extraction net by net on r2's routed database (``5_2_route.odb``) and its SS SPEF. Nothing was rebuilt.

Wire resistance and capacitance per layer
-----------------------------------------

Each of 82,739 signal nets was decoded into routed length per layer and vias per cut layer, and its total capacitance and resistance summed from the SPEF. Non-negative least squares gave each layer's values. Resistance fits exactly (R² 1.000, median error 0.2%); capacitance fits with R² 0.985 and a median error of 12% a net, and its per-layer values move by up to 10% with the weighting, while their mean stays at 0.188 to 0.190 fF/um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Fitted C
     - Platform R (ohm/um)
     - Fitted R
     - Share of signal wire
   * - M2
     - 0.185
     - 0.197
     - 46.2
     - 29.7
     - 19.5%
   * - M3
     - 0.154
     - 0.158
     - 36.3
     - 31.3
     - 28.2%
   * - M4
     - 0.189
     - 0.210
     - 20.3
     - 18.0
     - 25.6%
   * - M5
     - 0.172
     - 0.178
     - 19.3
     - 19.0
     - 10.9%
   * - M6
     - 0.176
     - 0.202
     - 11.9
     - 11.9
     - 13.9%
   * - M7
     - 0.147
     - 0.150
     - 12.5
     - 12.5
     - 1.8%

The platform's values underestimate capacitance on every signal layer (1.08 times in total) and overestimate resistance (M2 by 1.56 times). Vias matter more than either: signal nets average 48.5 ohm/um with their vias and 23.2 without, and the detailed routes hold about three times the vias of the global routes.

Length and detour
-----------------

Global route is longer than the final route (routed over global length: median 0.63 for all nets, 0.965 for nets of 100 um and more), so the estimate does not miss length there. Against the placement estimate it does: long two- and three-pin nets route at a median of 1.13 times their half-perimeter and 1.80 at the 90th percentile. Two of r2's slew nets::

  net10207   HPWL 137 um   global route 230 um   routed 218 um   64 vias (global route 21)
  net9223    HPWL 153 um   global route 200 um   routed 197 um

Timing on the same database
---------------------------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ps)
     - ``lane_q[8]`` to ``out_q[3]`` (ps)
     - Pins over 320 ps
     - Slew at ``place10206/A`` (ps)
   * - extracted (sign-off)
     - -29.1
     - -29.1
     - 62
     - 346.4
   * - placement estimate, platform RC
     - -2.3
     - +71.9
     - 0
     - 149.4
   * - placement estimate, fitted RC
     - -19.7
     - +48.1
     - 0
     - 153.7
   * - a fresh global route, platform RC
     - -72.7
     - +37.5
     - 95
     - 177.4
   * - a fresh global route, fitted RC
     - -76.7
     - +24.3
     - 100
     - 189.7

The flow's own global-route estimate could not be reproduced, since the tool does not estimate parasitics from a guides file (GRT-0008), so the last two rows come from a new global route of r2's routed database. A second such route read 323.6 ps at ``place10206/A``, so slews from a global route depend strongly on the route taken.

Result
------

The fitted values (``flow/layer_rc.tcl``, from ``scripts/fit_layer_rc.py``) replace the platform's in every stage. They close 17 of the 27 ps between the placement estimate and extraction on WNS. What remains is not a per-um error, and it differs from path to path, so no single setup margin follows from it. The last picoseconds of setup are left to the ECO stage, which works on the extraction itself (run e1).

With the fitted values, extraction read the slew of the four worst pins 1.37 to 1.83 times their global-route estimate. Global-route repair now aims at 320 / 1.83 = 175 ps, a slew margin of 45% in place of 20%.

Not done: the 634 drivers without SPEF annotation, which sign-off's setup shows too, were not examined.
