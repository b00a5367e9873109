Slice: port budget and whole sign-off
=====================================

After the clock tree every failing slice path was a port path
(``slice-first-layout``). The plan's share of a boundary path inside the slice,
100 ps from the mean clock arrival at its registers, was kept, and these
attempts were made against it (flow figures at SS with SS and FF loaded unless
marked sign-off):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - attempt
     - result
   * - base (5e90c88): SDFHx1 port flops, tree 233 to 247 ps
     - sign-off: input -38.2 ps (a 37 ps hold buffer on the path), output -26.6 ps
   * - SDFHx4 SLVT output flops, output registers clocked 20 ps early by the tree builder
     - tree 40 ps longer; -25.8 ps after the tree
   * - no early clock (sign-off)
     - input -27.9 ps, output -12.5 ps
   * - outputs 16 ps early (sign-off)
     - outputs pass; input -20.2 ps; hold -3.2 ps
   * - an SLVT buffer at every input, port registers in a strip beside their pins
     - registers still 9 um (median) from their pins: no rows beside the tag SRAMs
   * - tag SRAMs moved from x = 10 to 17.5 um, ICGx4 SLVT clock gates
     - registers 0.2 um from their pins, tree 30 ps shorter; -11.6 ps routed
   * - outline 158 um (63.5% routed, 64.5% at 156 um) (sign-off)
     - -14.0 ps on 286 ends
   * - every input register SDFHx2 SLVT (82e7f7e, sign-off)
     - -10.0 ps on 16 ends, TNS 0.088 ns

The remaining 16 inputs (``lkp_valid``, ``ret_grant``, ``fil_valid``, ``cfg_*``)
pass the input buffer, a reset AND gate and the register's setup within 100 ps,
against about 31 ps of early and late clock spread. Two ways to close them were
left for the next round: clock those registers up to 12 ps after the mean
(sign-off allows 30 ps), or take the reset gate behind the register in the
RTL.

Whole sign-off
--------------

``signoff run signoff/mtc_slice.toml -j 8 --record`` on 82e7f7e gave SIGNOFF
FAIL with 23 checks passed, among them equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, drc, lvs, clocks, electrical, sdc and
constrained::

    setup_slack_func_SS_ns -0.010    hold_slack_func_FF_ns 0.0046
    clock_skew_ns 0.028              clock_latency_ns 0.183
    utilisation_pct 63.46            placed_cells 47,551
    ir_drop_pct 7.71                 power_mw 118.0 (macros 85.4)
    router_violations 0              drc_violations 0

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - cause
   * - slack
     - the 16 reset-gated inputs above, -10.0 ps in func and shift
   * - ir
     - 3.03% on VDD and 7.71% on VSS against 1%, at the tag SRAMs, with the grid
       fed only where the top's M7 straps cross the slice's M6 straps (S3). The
       tag stack's current runs through 0.12 um M5 straps to the nearest feed; the
       slice grid needs wider or denser M5 and M6 straps over the tags.
   * - gatesim
     - the bench took the spine's ports for active in the first cycles of the
       power-up reset from random start states; the bench now waits for the
       reset to pass the synchronizer (87af85a), and a gatesim run of the slice
       on that commit passed all 24 items
   * - mutants
     - 83.3% of 30 slice mutants caught against 85%; the survivors need better
       bench tests

The first whole run also failed grid on eight scan-chain end buffers with no
supply connection; ``route.tcl`` now connects supplies after the last
insertion. The project's own scripts (``make slice-scripts``: insertion and
skew with SRAM pins, hold-buffer area 0.83%, SLVT share 17.6%, utilization)
pass, and each failed on its bad input (``make slice-scripts-bad``).

Second round
------------

The slice grid's M6 straps were widened from 0.288 to 0.544 um, the widest the
layer allows, at the same 4.32 um pitch, and each register of a reset-gated
input (``lkp_valid``, ``ret_grant``, ``fil_valid``, ``cfg_invalidate``,
``cfg_inject``, ``mis_grant``) got one SLVT buffer in front of its clock pin,
so it is clocked later than the mean; asking the tree builder for a later
latency had moved nothing. Whole sign-off of that layout (trial run
``b3_slice``, the committed configuration with the trial's paths):

.. list-table::
   :header-rows: 1

   * - figure
     - before (82e7f7e)
     - after
   * - IR drop VDD
     - 3.03%
     - 2.45%
   * - IR drop VSS
     - 7.71%
     - 5.44%
   * - setup func and shift, SS
     - -10.0 ps on 16 ends
     - -1.8 ps on 1 end
   * - hold FF
     - +4.6 ps
     - +5.2 ps
   * - clock skew, latency (sign-off)
     - 28, 183 ps
     - 39, 207 ps
   * - router violations
     - 0
     - 0

The verdict was FAIL with 25 checks passed (gatesim and mutants among them);
ir and slack remain. The last setup path is a plain input, ``lkp_hash[96]``,
whose register is clocked about 14 ps before the mean. Most of the IR drop is
sideways current along M6 from the tag SRAMs to the nearest feed column: a
trial with M5 and M6 straps at a 2.16 um pitch reached 1.34% and 2.94% but lost
126 ps of setup, and denser M5 alone lost about 180 ps at global route, so
neither was kept. Meeting the 1% share needs the tag stack nearer a feed column
or straps from the top over it.

Third round
-----------

Two changes closed both items (commit 58e8b5e):

- The top's M7 straps over each slice stand in VDD and VSS pairs 1.28 um
  apart, centred 7.96, 24.60, 41.88 and 61.72 um from either edge, so a pair
  lies over the tag stack, over the outer data column and over the logic
  between, mirrored about the slice's centre line. The tag SRAMs get M5 straps
  of their own every 0.96 um over the macros only, because the drop analysis
  draws a macro's current from the middle of each 0.096 um M4 supply pin and
  the slice's 4.32 um M5 pitch left up to 2 um of pin between load and via.
  ``scripts/power_sources.py`` prints the 656 feed points for the slice's
  configuration.
- An ECO stage on the routed slice (``eco.tcl``) gives each input register
  with less than 3 ps of setup slack a clock buffer of its own, where its
  hold and the paths it launches can spare the buffer's delay. One register
  (``g_lane[2].hash[29]``) qualified; the rest had under 27 ps of hold at FF.
  The ECO stage is now the slice's final layout.

At the flow's own extraction the routed TNS went from -63 to -607 ps with the
new grid, while the WNS stayed near -9 ps. The cause was not traced, and
sign-off's timing meets.

Whole sign-off of the final slice, ``signoff run signoff/mtc_slice.toml -j 4
--record`` on 58e8b5e with the bench of 5cc243a, gave SIGNOFF PASS with 27
checks passed and none open (``runs/signoff/mtc_slice.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - second round
     - third round
   * - IR drop VDD
     - 2.45%
     - 0.73% (5.11 mV at tag way 1)
   * - IR drop VSS
     - 5.44%
     - 0.74% (5.2 mV at tag way 3)
   * - setup func and shift, SS
     - -1.8 ps
     - +2.6 ps (``fil_data[426]``)
   * - hold FF
     - +5.2 ps
     - +4.4 ps
   * - output setup SS, output hold FF
     - 
     - +11.6 ps, +13.6 ps
   * - port register clock spread, SS
     - 
     - 24.5 ps against 33.3 ps
   * - mutants, all and control
     - 96.7%, 100%
     - 100% of 30, 100% of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (512 lines), 100% (168 branches)

The flow gate (``make slice-gate``, OpenROAD at SS and FF in both modes) on the
same layout passes every rule, with hold +5.4 ps and output hold +14.3 ps.
