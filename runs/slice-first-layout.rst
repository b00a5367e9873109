Slice: first layout to routing
==============================

The slice was laid out from the RTL of a0a2b8e with ``make slice-gds`` (4
threads): synthesis at SS with RVT, LVT and SLVT, floorplan, scan swap, global
placement, location stitching, repair, detailed placement, clock tree, repair,
global and detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
     - time
   * - synthesis
     - -26 (estimate)
     -
     -
     - 5 s
   * - placed, ideal clock
     - -17.2
     - -0.32
     - 5.9
     - 47 s
   * - clock tree and repair
     - -55.7
     - -36.3
     - 0.8
     - 78 s
   * - routed, extracted, SS and FF
     - -57.2
     - -40.6
     - -0.9
     - 16 s

Synthesis gave 38,921 cells (14,457 flops, 12 clock gates), so the outline
grew from the plan's 120 x 175 um to 156 x 175 um for 62% utilization (62.8%
placed, 64.7% routed). Routing left no global-route overflow and no router DRC
marker. The tree reaches the flops 233 to 247 ps after the slice's clock pin,
with 14 ps of skew, and the SRAM clock pins 3 ps early to 9 ps late against the
flops' mean. Hold buffers are 3.2% of cell area, SLVT 24.2% of cells.

Earlier runs on RTL that was still changing found three paths that the RTL then
fixed: the SRAM read into the parity and key check into return-entry bit 736
(-170 ps), ``ret_hit`` and ``evt_hit`` driven by one register to two pins
(-57 ps), and ``fil_valid`` and ``lkp_valid`` wired straight into clock-gate
enables (-146 ps after the tree).

Open: the boundary share
------------------------

Every path that misses after the tree is a port path. The slice's share of a
boundary path is 100 ps, counted from the mean clock arrival at its registers.
After the tree the launching flop is clocked late against the reference
register, which eats about 47 ps with 5% derates; a scan flop and its output
inverter need 65 to 100 ps more, so ``ret_data``, ``ret_tag`` and ``mis_hash``
miss by 30 to 60 ps, and inputs miss setup and hold together. A trial with a
150 ps share and a 50 ps input hold share met timing after the tree and was
-25.3 ps after routing; that would change the plan's budget and was not
adopted. The next attempts keep the 100 ps: faster port flops, output-port
registers clocked up to 25 ps early, and a 50 ps minimum input delay from the
spine.
