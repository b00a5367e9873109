Top: supply bumps on M8 crossings and M8 every 20 um
====================================================

The top's static drop at sign-off was 5.75% on VDD and 4.02% on VSS against
its 2% share, on the layouts of a5bc103 and dc2c113. This record traces the
drop to the way the bumps met the grid, and gives the runs of the change
that commit 2cac5fd made: each bump on a crossing of its M9 strap with an
M8 strap of its rail, and an M8 strap of each rail every 20 um instead of
40 um.

Diagnosis
---------

The grid of dc2c113 (``flow/mtc_top/pdn.tcl`` at that commit, read back
from its floorplan DEF): M9 straps of 2 um, VDD at x = 6 + 40k and VSS at
26 + 40k um; M8 straps of 1.6 um, VDD at y = 4.27 + 40k and VSS at
24.27 + 40k um; M7 straps every 20 um for each rail, and the slices' own M7
pairs. Both rails' bump rows stood at y = 30 + 40k um, each bump fed at
three points 6 um apart along its strap (24, 30 and 36 um). The VSS bumps
thus had a point 0.27 um from a VSS M8 crossing, but the VDD bumps stood 8
to 20 um from the nearest VDD M8 strap, so their current ran along the
2 um M9 strap first, at 0.4 ohm a square, about 0.2 ohm a micron. From the
crossing the current then runs along M8, up to 20 um at 0.25 ohm a micron,
to the M7 straps over the slices and the spine.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - layout and supply table
     - run
     - VDD
     - VSS
   * - dc2c113, rows at 30 + 40k um for both rails
     - whole sign-off of dc2c113
     - 5.75%, 40.3 mV at ``gen_slice[1]``
     - 4.02%, 28.2 mV at ``gen_slice[3]``
   * - dc2c113, VDD rows at 44.27 + 40k um, VSS rows at 24.27 + 40k um
       (each bump on an M8 crossing of its rail; 884 and 840 points)
     - sign-off ``--only ir``, supply table not committed
     - 3.97%, 27.8 mV at ``gen_slice[5]``
     - 4.02%, 28.2 mV at ``gen_slice[3]``
   * - 2cac5fd: M8 every 20 um for each rail, VDD rows at 24.27 + 40k um,
       VSS rows at 34.27 + 40k um (923 and 828 points)
     - whole sign-off of 2cac5fd
     - 2.21%, 15.5 mV at ``input1038``, in the spine 57.2 um up
     - 3.08%, 21.5 mV at a clock buffer of the foot, 3.0 um up

The second row moved only the bumps. VDD fell by 1.8 points; VSS, whose
bumps already had a point on their crossing, did not move, so what was left
there was the spread along M8 and M7. Halving the M8 pitch took both rails
down, and the worst of each moved from the slices to the bottom edge: the
lowest VDD row stands at 24.27 um and the lowest VSS row at 34.27 um, and
the foot's cells below them draw their current through the lowest M8 straps
(VDD at 4.27 um, VSS at 14.27 um) and M7.

A trial after the release moved the VSS rows to 14.27 + 40k um, whose
lowest pad still lies inside the die (``flow/mtc_top/bumps.py --vss-first
14.27``; 852 VSS points under 288 bumps), on the same layout, with
sign-off's ``--only ir``: VSS 2.46% (at the same foot clock buffer) and VDD 2.43% (at ``gen_slice[7]``). The VDD table was the
same as in the whole run, which read 2.21% on VDD; the cause of that
difference was not traced. The committed table keeps the VSS rows at
34.27 + 40k um.

The layouts of 2cac5fd
----------------------

Changing ``pdn.tcl`` reruns every stage of the top from its floorplan. The
top was built again on eight threads, as the README's build does. M8 carries
no signal, but the run did not repeat that of dc2c113 from placement on:
the placed stage read -112.2 ps of setup against -116.9 ps, the clock tree
-92.7 against -96.2 ps, and the routed stage -86.1 ps and -4.40 ns against
-118.7 ps and -14.27 ns. The detailed router ended with no marker. The ECO
stage, unchanged, swapped 36,920 SLVT cells to LVT (SLVT had reached 60.8%
of the top's cells after the repairs, against 50.0% at dc2c113) and ended
at -58.0 ps and -3.25 ns of setup and +5.4 ps of hold in the flow's own
timing (dc2c113: -67.7 ps, -2.76 ns, +3.2 ps).

``make flat-timing`` on these layouts: clock insertion 589.9 ps at most
(622.4 ps at dc2c113), skew 84.5 ps across the block (111.6 ps) and
42.9 ps in a slice. In the flow's extraction the worst setup is -48.5 ps
at SS (``miss_ready`` into the miss credit counter), and hold -5.8 ps at FF
on the output ``miss_key[29]``; the sign-off figures follow.

Whole sign-off of 2cac5fd
-------------------------

``signoff run signoff/mtc_top.toml`` with every check but DRC, six jobs,
``--record`` (excerpt in ``runs/signoff/mtc_top.txt``). Against the whole
run of dc2c113:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - dc2c113
     - 2cac5fd
   * - setup, func SS: WNS, endpoints, TNS
     - -67.0 ps, 158, -2.40 ns
     - -55.2 ps, 68, -1.10 ns
   * - hold, worst corner
     - +6.8 ps at FF
     - -7.8 ps at FF on 59 endpoints, both modes
   * - port registers over 33.3 ps of the mean, SS, TT, FF
     - 502, 229, 176
     - 1,266, 281, 27
   * - static drop, VDD and VSS
     - 5.75%, 4.02%
     - 2.21%, 3.08%
   * - LVS, slew and load, sdc, power, grid, placement
     - pass
     - pass

The worst setup path is ``miss_ready`` into the miss credit counter
(-55.2 ps), then 19 BVH inputs of the foot (up to -43.5 ps); the run record
Top: the miss credit counter behind ``miss_ready`` follows the first.
The hold misses are 56 request inputs of the head's ports and 3 fill inputs
of the foot: the ECO stage read their hold at 4 to 5 ps or more and so left
them undelayed, while sign-off reads them up to 7.8 ps short. The port
registers over the limit at SS are the head's registers of one return lane
(736) and of the BVH output (512), up to 45.3 ps after the mean; at FF 27
remain.
