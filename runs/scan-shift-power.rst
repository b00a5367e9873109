Scan shift power and static IR drop
===================================

``make shift-power`` takes both levels' final layouts through three runs each.
In ``func`` the testbench's workload run (``+test=workload``, seed 1) drives
the final netlists, all eight slices at gate level, for 21,022 core cycles
(14.0 us). In ``random`` the scan shift simulation shifts a pseudo-random
pattern through every chain at 100 MHz, and in ``alternating`` every chain
takes 0101 bits, so that every scan cell toggles on every shift edge. A shift
run's activity is taken over the 1,000 cycles after the longest chain is
full. The simulator writes the activity as SAIF, and
``scripts/shift_power.py`` turns it into each net's toggle density and duty.
A net that is unknown for part of the window is taken at its rate while
known.

Each run then has its power at the typical corner (0.70 V), with parasitics
from OpenROAD's extractor on the final DEF and the mode's constraints, and its
static drop from OpenROAD's grid solver, fed at the configuration's sources
(the slice's 816 M6 crossings under the top's M7 straps, the top's M9 bumps).
The SRAM estimates of 6 and 1.5 mW are added at full value in ``func`` and at
100 MHz over 1.50 GHz (0.06667) while shifting. Each slice instance of the top
carries the slice's total of the same mode, and the top's own figures leave
those instances out. The shift drops are judged against the limits (1.0% in
the slice, 2.0% at the top, 3% for both), and the ``func`` drops are shown
without a verdict.

Layouts and runs
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - level
     - layout
     - run
   * - slice
     - ``final.def`` and ``eco.v`` of 2026-12-23 07:58 UTC
     - f5bb692, 2026-12-23 08:00 to 08:17 UTC
   * - top
     - ``final.def`` and ``eco.v`` of 2026-12-23 07:33 UTC, read with the
       slice's abstract and typical timing view of 07:59 UTC
     - f5bb692, 2026-12-23 08:00 to 09:08 UTC

The layouts were copied into the run's own build folder first, since the
slice was rebuilt during an earlier attempt of this run. The build folder does
not record the commit that built them. The top was laid out with the views of
an earlier slice (07:22 UTC). The later views have the same 128 x 220 um
outline, their pins were not compared, and the top's slice instances carry
the power of the 07:58 slice.

The scan shift runs traced and passed every chain of the final netlists::

    SCAN SHIFT PASS mtc_slice: 8 chains, 14457 flops, 2808 cycles, 8007 bits compared
    SCAN SHIFT PASS mtc_top: 73 chains, 131428 flops, 2966 cycles, 85090 bits compared
    workload: 21022 cycles, 66271 lookups, 66271 returns, 9879 BVH nodes

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 8 8 8 8 8 8 8 8

   * - level
     - mode
     - toggles
     - own
     - internal
     - switching
     - leakage
     - SRAM estimate
     - total
     - VDD drop
     - VSS drop
   * - mtc_slice
     - func
     - 0.120
     - 116.76
     - 60.97
     - 12.27
     - 1.52
     - 42.00
     - 116.76
     - 0.92%
     - 0.91%
   * - mtc_slice
     - random
     - 0.450
     - 13.24
     - 6.45
     - 2.51
     - 1.48
     - 2.80
     - 13.24
     - 0.08%
     - 0.08%
   * - mtc_slice
     - alternating
     - 0.666
     - 15.19
     - 7.60
     - 3.29
     - 1.50
     - 2.80
     - 15.19
     - 0.08%
     - 0.08%
   * - mtc_top
     - func
     - 0.259
     - 177.83
     - 63.56
     - 113.59
     - 0.67
     - 0.00
     - 1111.91
     - 6.04%
     - 7.08%
   * - mtc_top
     - random
     - 0.474
     - 20.41
     - 6.92
     - 12.85
     - 0.64
     - 0.00
     - 126.34
     - 0.69%
     - 0.72%
   * - mtc_top
     - alternating
     - 0.880
     - 35.67
     - 11.01
     - 23.99
     - 0.67
     - 0.00
     - 157.19
     - 0.79%
     - 0.87%

Power is in mW. The slice's own figures are its total; the top's own are the
spine's cells alone, and its total adds the eight slices at the slice's total
of the same mode. Toggles are per net and per clock cycle of the mode
(0.6667 ns in ``func``, 10 ns while shifting).

While shifting, each level draws about a ninth of its functional power
(the slice 13.24 against 116.76 mW, the block 126.3 against 1,111.9 mW).
Per cycle, however, a shift with random bits takes 1.70 times the energy of a functional cycle at both levels, and with alternating
bits 1.95 times in the slice and 2.12 times at the top, where the spine's
long chain links toggle with every bit. In the slice with random bits the
SRAMs make half of the shift power (3.99 mW from their Liberty view and the
2.80 mW estimate on top of it, as sign-off's configuration adds it), the
flops 3.38 mW and the clock tree 1.19 mW. Alternating bits add 1.64 mW to the
flops and 0.31 mW elsewhere, so the data toggling that a low-power fill
reduces is a small share of the slice's shift power.

Every shift drop is within its limit, and so are the sums of the slice's
worst drop and the top's worst drop at a slice instance. In ``func`` the top
drops 6.04% on VDD and 7.08% on VSS against its 2.0%, as sign-off found on
the earlier outline. The table's last lines::

    INFO sources mtc_top VSS: 36 feed points off every VSS stripe left out, such as M9 26.000 4.000
    func:
    INFO ir sum VDD: 0.92% in the slice at u_tags.g_way[1].u_sram.u_macro (6.4 mV) and 6.04% at gen_slice[1].u_slice (42.3 mV), 6.96% of 0.7 V (at most 3.0%)
    INFO ir sum VSS: 0.91% in the slice at u_tags.g_way[1].u_sram.u_macro (6.4 mV) and 6.27% at gen_slice[3].u_slice (43.9 mV), 7.18% of 0.7 V (at most 3.0%)
    random:
    PASS ir sum VDD: 0.08% in the slice at u_tags.g_way[1].u_sram.u_macro (0.6 mV) and 0.69% at gen_slice[1].u_slice (4.8 mV), 0.77% of 0.7 V (at most 3.0%)
    PASS ir sum VSS: 0.08% in the slice at u_tags.g_way[1].u_sram.u_macro (0.6 mV) and 0.72% at gen_slice[3].u_slice (5.0 mV), 0.80% of 0.7 V (at most 3.0%)
    alternating:
    PASS ir sum VDD: 0.08% in the slice at u_tags.g_way[1].u_sram.u_macro (0.6 mV) and 0.79% at gen_slice[1].u_slice (5.6 mV), 0.87% of 0.7 V (at most 3.0%)
    PASS ir sum VSS: 0.08% in the slice at u_tags.g_way[1].u_sram.u_macro (0.6 mV) and 0.83% at gen_slice[3].u_slice (5.8 mV), 0.91% of 0.7 V (at most 3.0%)
    SHIFT POWER PASS


Feed points
-----------

The top's bottom row of VSS bumps (y 4, 10 and 16 um, 36 of the 864 VSS feed
points) lies below the VSS M9 straps of this layout, which start at
y 23.47 um. The grid solver stopped on them (``PSM-0069``, unconnected shapes
on VSS), so ``scripts/shift_power.py`` now leaves out a feed point that lies
on no stripe of its net, writes it to ``off_stripes.txt`` and the table
notes it. The top's VSS drops above are therefore fed from 828 points. The
configuration's bump rows and the top's grid disagreed. Commit 800b38c
settles it in the configuration: the VSS rows now start 30 um up, like
VDD's, which gives the same 828 VSS feed points that this run used.

Not run or not checked
----------------------

No sign-off run of these layouts was read, so the grid set-up (the layer
resistances of ``flow/common/static_ir.tcl``) was not compared with
sign-off's drop on them. The shift runs cover shifting alone: capture cycles
with ``scan_en`` low, at either speed, were not simulated. A low-power fill
was not simulated, and random and alternating bits bound it from above. The
simulation has no delays, so glitches are not counted in either mode. SRAM
power is the configuration's estimate, scaled by frequency, and not
simulated. Only the typical corner and the static drop were analyzed. The
dynamic drop of a shift edge, on which every flop switches within a few tens
of picoseconds, and current density were not.
