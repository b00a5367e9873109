Top: spine width, clock trunk and first routing
===============================================

The top was run with the RTL of 673b0db and the slice's views and GDS of 03:32
(158 x 175 um), with ``make TOP_OUT=build/mtc_top_flow`` through
``top-route`` (4 threads).

Congestion (R5)
---------------

Global routing of the placed top, without layer adjustment, by spine width:

.. list-table::
   :header-rows: 1

   * - spine
     - overflow (tracks)
     - picture
   * - 130 um (plan)
     - 52,048
     - ``pictures/mtc_top_congestion_placed_spine130.png``
   * - 170 um
     - 27,597
     - ``pictures/mtc_top_congestion_placed_spine170.png``
   * - 210 um
     - 97
     - ``pictures/mtc_top_congestion_placed_spine210.png``

In every case the overflow sits at the spine's mouth under the head strip,
where the return lanes turn to their quarters of the top edge. A 70 um head
strip (83,993), wider register padding (57,855), lower placement density
(74,687), a 15 um soft blockage in the mouth (60,515) and head lane registers
under their own quarters (216,067) were all worse at 130 um. The spine is 210 um
and the die 548 x 795 um. After the clock tree global routing left 432 tracks,
and after repair 147, all at the spine's top right corner
(``pictures/mtc_top_congestion_route.png``).

Clock trunk
-----------

A scripted trunk of 43 ``BUFx16f`` SLVT buffers runs from the bottom centre to
the spine's midpoint and branches as an H-tree to the four pair levels and the
eight slice pins, two leaf buffers a pin, with a tap for the head, the upper
and lower mid station and the foot. The spine's registers below the taps are
balanced to the slice pin arrival plus the slice's own tree path from its
Liberty view (195 to 208 ps), with 118 delay buffers at 49 of 61 roots.

.. list-table::
   :header-rows: 1

   * - stage
     - slice pins (ps)
     - spine flops (ps)
     - insertion (ps)
     - skew across the block (ps)
   * - after the tree
     - 333
     - 511 to 555
     - 555
     - 62.5
   * - routed, extracted
     - 374 to 402
     - 543 to 640
     - 640
     - 106

Routing moved the upper pairs' slice pins about 25 ps later than the lower
pairs', so the trunk needs balancing after routing.

Lane, grant and fill paths (R4)
-------------------------------

Worst slack in ps at SS, from ``make TOP_PATH_STAGE=STAGE top-paths``:

.. list-table::
   :header-rows: 1

   * - group
     - placed
     - global route
     - routed
   * - request lanes
     - +18.2
     - -25.0
     - -45.9
   * - return lanes
     - +23.6
     - -106.6
     - -69.5
   * - return grants
     - +49.4
     - +43.0
     - +96.3
   * - fill broadcast
     - +35.0
     - -55.5
     - -10.1
   * - misses and miss grants
     - +52.9 / +87.0
     - +48.7 / +28.6
     - +16.5 / +99.8

Routing
-------

Detailed routing, limited to 23 minutes, stopped with 32,309 violations, 10,660
of them unfinished wires; an unlimited run had 34,464 after four rounds, mostly
shorts and end-of-line faults on M3, M5 and M7 along the spine. The global
router at no layer adjustment seems to count vertical tracks that the M5 and M7
straps take. Setup after extraction is -451.8 ps on ``bvh_out_data`` and
``rsp_data``, whose head registers sit 200 um or more from their pins and whose
wires detour round the congested corner; hold is -14.9 ps. Slices had to be
placed on a 0.192 um grid (M4 and M6 tracks), not exactly at their computed
origins, or 7,160 slice pins had no access point.

The routed netlist and the clock tree's netlist were each proved equivalent to
the RTL with the slices as black boxes (``make top-equiv``). The early sign-off
of the placed top passes lock, placement, exceptions, constrained and sdc.
SLVT is 43.7% of the top's own cells, about 29% over the whole block.
