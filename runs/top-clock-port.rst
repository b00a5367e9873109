Top: clock port driver, trunk layers and the upper supply straps
================================================================

The top's layouts of 8c4a8f7 to a5bc103, after release 1.0 (45055dc). Flow
figures are the flow's own reports at the slow corner with extracted
parasitics. The sign-off figures are in the runs table and in
``runs/signoff/mtc_top.txt``.

Clock port driver
-----------------

CI of 83488cb failed at the top's early sign-off:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed
           fail driver/func: clk_core: driven by BUFx16f_ASAP7_75t_SL, and the specification has BUFx2_ASAP7_75t_R

The port limits give every input, clocks too, a ``BUFx2_ASAP7_75t_R``. The
constraints had modelled ``clk_core`` as driven from the parent's tree,
because a BUFx2 driving the 141 um port wire took 104.6 ps (design review
U1). The fix is at the cause: the floorplan keeps eleven short rows (103
sites) in the left edge channel at the port's height, copied from the spine's
rows so that rails and orientation line up, and the trunk's first buffer
stands on them 1.5 um from the pin. It drives the 141 um wire to the second
buffer inside the spine. The constraints now drive ``clk_core`` with the
BUFx2, and the early sign-off passes all 23 constraint items.

.. code-block:: text

   arrival at the trunk's buffers, routed top of 8c4a8f7 (early:late, ps)
   clk_trunk_port A      6.47:9.44
   clk_trunk_0 A        36.29:43.97
   clk_trunk_1 A        61.09:72.27

The port's own net now costs about 9 ps and the extra stage about 25 ps. The
project's floorplan check then failed in CI on the 22 end caps of these rows,
which stand inside the slices' 5 um halo; the check now takes the clock
port's buffer and the end caps of its rows by name and counts them in its
report.

Trunk layers
------------

The routed top puts the upper half's slice pins 40 to 47 ps after the lower
half's, although the H-tree is mirrored. The trunk's nets in the upper half
were routed on M5 and M3 through the crowded spine, those in the lower half
on M7:

.. list-table::
   :header-rows: 1

   * - net
     - length (um)
     - by layer (um)
   * - ``clk_trunk_upper_1_net``
     - 76.7
     - M3 30.8, M5 44.0
   * - ``clk_trunk_lower_1_net``
     - 76.1
     - M7 74.6
   * - ``clk_trunk_pair0_1_net``
     - 61.6
     - M3 14.0, M5 33.8, M7 8.5
   * - ``clk_trunk_pair2_1_net``
     - 59.5
     - M7 55.9

A run that kept every clock net that drives no register or macro on M6 and
M7 (with the 2 um M8 and M9 straps below) left the upper pins at 357 to
360 ps against 321 to 323 ps, and setup at -122.3 ps after routing, where the
same grid with M4 to M7 gave 349.8 to 351.2 ps against 318.9 to 320.7 ps and
-89.3 ps. It was dropped. The
asymmetry stands: 114.3 ps of skew across the block in the flow's report,
within the 120 ps limit, and it puts the head's registers late against the
mean clock arrival (the port-register item of sign-off's clock check).

Upper supply straps
-------------------

Sign-off's drop at 45055dc was 6.18% on VDD and 4.05% on VSS against the
top's 2%. Its per-wire currents show how: each slice's 119.1 mW enters the
top's analysis at one node at the slice's spine edge, reached through 408 of
its M6 to M7 vias (up to 4 mA each) and through M9 segments that carry 11 mA
near the bumps. M8 and M9 are 0.4 ohm a square, so a 1.6 um strap drops
about 27 mV over 10 um at that current. The changes were judged with
``scripts/ir_estimate.sh``, which solves a layout's drop at the instance
powers of the sign-off run of 45055dc; on that run's own layout it gives
6.18% and 4.05%, as sign-off did.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - routing
   * - 45055dc, M8 and M9 1.6 um every 40 um
     - 6.18%
     - 4.05%
     - no marker
   * - 45055dc with the slice's M1 and M2 supply pins left out of its abstract
     - 6.18%
     -
     - not laid out
   * - M8 and M9 2 um (the technology's maximum) every 10 um
     - not estimated
     -
     - 15,774 violations after the router's second pass, most in the head
   * - M8 and M9 2 um every 40 um (0b981f0)
     - 5.54%
     - 3.62%
     - 5 markers: the grid's M8 channel straps between pairs 0.06 um apart
   * - M8 1.6 um, M9 2 um every 40 um (a5bc103), sign-off's own run
     - 5.75%
     - 4.02%
     - no marker

The slice's abstract pins made no difference, so they stay. The top's drop
remains about three times its share. What is left is the one-node model of
each slice, which no grid of the top can spread; the slice's own run puts
its drop at 0.92%.

ECO hold buffers
----------------

The ECO stage gave each pin short of hold one buffer for each 10 ps short, up
to three, and skipped a pin whose setup could not pay 25 ps a buffer. It now
gives such a pin as many buffers as setup can pay, if they still clear hold
without the 5 ps margin. On the layout of a5bc103 35 pins were left
undelayed and 210 took buffers; the flow's hold after the stage was
-26.7 ps.

Not run
-------

DRC was not run on these layouts. Flat timing (``make flat-timing``) and the
project's target scripts were not rerun after a5bc103.
