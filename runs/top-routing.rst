Top: placement for routing, slice views and the first GDS
=========================================================

The top of ``top-spine-210`` (spine 210 um, die 548 x 795 um) left 32,309
router violations at the spine's top right corner, where the right upper
slice's corner meets the head strip. The runs below tried to clear that
corner and took the top to GDS.

Placement for routing
---------------------

Each run below used the same slice views and was judged by the placer's
routability check (tracks over 115% of what they hold) and by the detailed
router's count after its first rounds.

.. list-table::
   :header-rows: 1
   :widths: 10 40 15 35

   * - run
     - change
     - overfull tracks at placement
     - outcome
   * - base
     - ``top-spine-210``
     - 21,060
     - 217k, then 61k violations after two rounds
   * - e1
     - every port register moved beside its pin
     - 89,000
     - not routed
   * - e3
     - input registers only beside their pins, strong port flops, input
       buffers
     - 17,000
     - with slew repair and track-bound global routing: 491k violations
       after one round, stopped
   * - e4
     - e3 with a 70 um head strip
     - 43,800
     - not routed
   * - e5, e7
     - e3, and the BVH output registers beside their pins
     - 25,800
     - placed WNS -85.6 ps; 317k, then 157k violations, stopped
   * - e6
     - e3 with the plain global-route stage and the reset bound of one
       period with clock latency
     - 17,000
     - 99,387, then 41,767 violations

Each return port register is fed by a merge of three slice lanes, so moving
it to its pin (e1) stretched three wires a bit across the spine instead of
one. The BVH station's output registers by their pins (e5) pulled the whole
station into the corner. The e6 placement was kept (commit d5bcca6).

Slice views
-----------

The first top run of this round timed -1,473.8 ps at global routing with
-703.8 ps of hold. Its slice views had been written from the placed slice,
which has no clock tree, so each slice's clock pin carried 2.7 pF and the
trunk reached the slices with 2.5 ns of slew (insertion 1,757 ps). The views
now come from the slice's final stage (3.6 fF on the clock pin), and the top's
keys wait for them (commits 0322db6, 1554e55).

Slice power grid
----------------

The slice closed its IR drop and last input path in the same round (third
round of the slice closure record). The top then carries its M7 straps over
each slice in four VDD and VSS pairs, and was run again on that slice.

Two runs on the e6 placement, both with the corrected views, compare the
slices (flow figures at SS; detailed routing cut at 45 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - slice of the second round
     - slice of the third round
   * - placed WNS
     - -59.9 ps
     - -47.9 ps
   * - WNS after the tree, hold
     - -82.4 ps, +5.2 ps
     - -62.0 ps, +6.8 ps
   * - WNS at global route, after repair
     - -518.6 ps
     - -514.8 ps
   * - router violations, first round
     - 249,592
     - 84,188
   * - router violations at 16 minutes
     - 36,225 (third round)
     - 13,463 (fifth round)

The third-round slice was kept. A trial that added slew and capacitance repair
at global routing (run ``x1``) inserted 29,485 buffers and moved the WNS from
-514.8 to -311.5 ps but the TNS from -42.1 to -218.7 ns, so it was not taken.

Final run
---------

The run of commit d966ef2 (``make top-gds`` on eight threads) fixed two
faults found on the way. The trunk had moved the ``clk_core`` port to a new
net under another name, which sign-off's netlist read as an unread port and an
undriven trunk (15,690 spine registers without a clock). The port now keeps
its own net. The detailed route had a 45 minute limit, so its result depended
on the machine's load, and now ends after eight rounds. CI's run of the same
commit gave the same figures.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other
   * - placed
     - -47.9
     - -0.49
     - +19.1
     - 2,977 input registers beside their pins
   * - clock tree
     - -62.0
     - -0.67
     - +6.8
     - insertion 551.8 ps, skew 64.1 ps
   * - global route, first
     - -695.6
     - -114.9
     - -6.9
     - 218 tracks of overflow on 212 gcell edges
   * - global route, repaired
     - -572.5
     - -48.4
     - +3.2
     -
   * - routed, flow extraction
     - -548.0
     - -52.0
     - -0.5
     - insertion 645.0 ps, skew 107.8 ps

Detailed routing went from 84,437 violations after the first round to 27,900,
23,819, 20,745, 16,428, 11,046 and 9,900, and the router's clean-up left
10,360 markers. The worst windows lie at (371.5, 751.5) and (347.0, 752.8) um,
both reported as more nets than tracks::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    eolKeepOut         335      0   1272      0    467      0   1220      0    132      0    118
    EOL                159      0    623      0    183      0    446      0     51      0     68
    Short              100      0    960      0     58      0    902      0    117      0    837

The congestion map of the global route (R5,
``pictures/mtc_top_congestion_route.png``, ``make top-congestion-map``) shows
98 congested gcell edges with 114 tracks of overflow, all in the spine's top
right corner under the head strip and down the inner edge of the right upper
slice. Every other part of the spine is below capacity.

The failing paths are the head's: the BVH station's outputs and
``bvh_out_data`` (flop to pin in under 20 um, but wires that detour round the
corner and slews of 200 to 600 ps), the return ports' ``rsp_data``, the return
lanes' payload registers and port 3's clock-gate enables. The head's registers
are also clocked about 90 ps after the mean arrival that the output budgets
count from. The slices meet timing.

Lane, grant and fill paths (R4)
-------------------------------

Worst slack in ps at SS of the final run, from ``make TOP_PATH_STAGE=STAGE
top-paths`` (failing paths of those examined in brackets):

.. list-table::
   :header-rows: 1

   * - group
     - placed
     - global route
     - routed
   * - request lanes
     - +21.2
     - +9.5
     - +60.8
   * - request credits
     - +150.1
     - +174.0
     - +166.9
   * - return requests
     - +3.4
     - +46.2
     - +35.0
   * - return lanes
     - -8.1 (1 of 1,000)
     - -296.6 (35 of 1,000)
     - -87.9 (23 of 1,000)
   * - return grants
     - -2.7 (1 of 32)
     - +29.7
     - +77.6
   * - fill broadcast
     - -21.2 (5 of 1,000)
     - -3.9 (6 of 1,000)
     - +1.7
   * - fill credits
     - +169.2
     - +219.0
     - +204.6
   * - misses and miss grants
     - +62.1 / +122.9
     - +45.9 / +69.2
     - +46.3 / +37.9

Only the return lanes miss after routing, on their way into the head.

What was not tried: moving the ``bvh_in`` pins towards the spine's centre, a
region that holds the head's BVH station over the spine, balancing the trunk
after routing, and a taller head strip with the return ports spread over the
top edge.
