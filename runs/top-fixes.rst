Top: gate-level runs, reset crossing, supply bumps, SLVT share and the rebuilt top
===================================================================================

The whole sign-off of the routed top of d966ef2 left, besides the head's
timing and routing, four misses that did not need a new floorplan: the
gate-level runs, the reset crossing, the static IR drop and the SLVT share of
the top's own cells. This round fixed the first two in the RTL, the third in
the bump plan and the fourth in a new ECO stage, and rebuilt both levels.

Second whole run of d966ef2
---------------------------

``signoff run signoff/mtc_top.toml -j 9 --record`` on the layout of d966ef2
(slice of 58e8b5e) was killed by the kernel's out-of-memory handler after
64 minutes, while the DRC deck had run 550 of its 880 windows and the LVS
trace had not reported. Its sign-off process held 24 GB, and a layout run and
flat timing shared the machine. Besides the checks of the first run it
reported ``constrained``, ``exceptions``, ``sdc`` and ``mutants`` (all
passing) and one miss that had not been listed:

.. code-block:: text

    FAIL  clocks       13 of 16 items passed, 3526 s
            fail port_skew/func/SS/clk_core: 0.053389 ns (at most 0.033335),
            u_head.gen_port[3].u_port.first_valid$_DFF_P_/CLK at 0.6311, mean 0.5777;
            17 of 5225 port registers over

The 17 registers are port 3's input registers in the head, whose clock taps
arrive late at the spine's congested top right corner. The item is now listed
in ``signoff/pending``. The whole run of the rebuilt top below ran at six
jobs, beside CI and then the slice's whole run.

Gate-level runs
---------------

All 24 gate-level runs stopped in their first cycles on the assertion of
``mtc_slice.sv`` that no fill arrives while a forward is under way. In the
top's runs the slices are simulated from their RTL, whose assertions were
gated only by the slice's registered reset. From a random or all-ones start
that register holds garbage until the reset has passed the top's
synchronizer and reset pipeline. Each slice module with assertions now keeps
a flag that starts cleared and is set by the reset, and the assertions check
only after it is set. Nothing in the netlist reads the flag, so synthesis
drops it: the slice netlist, layout and views came out byte-identical.
Sign-off's ``gatesim`` of the top then passes 24 of 24 runs.

Reset crossing
--------------

``crossings`` took ``u_foot.u_reset.mid_rst_n`` as a first synchronizer stage
behind ``rst_core_n``. Synthesis had mapped the scan-mode bypass
``scan_mode ? rst_core_n : core_sync_n`` into one cell:

.. code-block:: text

    OA222x2 .A1(~scan_mode) .A2(rst_core_n) .B1(scan_mode) .B2(core_sync_n)
            .C1(rst_core_n) .C2(core_sync_n)

The third term is the consensus of port and synchronizer. With ``scan_mode``
held at 0 it still carries ``rst_core_n`` structurally, although the function
no longer depends on it, so the search saw a live path. The port terms
``rst_core_n & scan_mode`` and ``rst_csr_n & scan_mode`` are now kept nets of
their own, which constant propagation cuts in the functional mode. On the
rebuilt top ``crossings`` passes 8 of 8.

Supply bumps
------------

The top's drop was spread over the die, not
at one spot (an average of 24.6 mV on VDD and 15.9 mV on VSS), so most of it lay in the M8 and M9 spread between bumps 80 um
apart along every other strap of each rail. Each rail now has a bump every
40 um along every one of its M9 straps (``flow/mtc_top/bumps.py``). Sign-off's
``ir`` on the same layout of d966ef2:

.. list-table::
   :header-rows: 1

   * - bumps
     - VDD worst
     - VDD average
     - VSS worst
     - VSS average
   * - 80 um, every other strap (210 and 189 points)
     - 7.59%
     - 24.6 mV
     - 8.10%
     - 15.9 mV
   * - 40 um, every strap (798 points a rail)
     - 5.19%
     - 9.5 mV
     - 6.99%
     - 9.9 mV

Both rails remain over the top's 2%. The worst VDD point stays at the input
buffer ``input606`` at the spine's left edge in the foot (169.5, 56.7 um),
within 30 um of a bump, and the worst VSS point moved to a clock buffer at
the die's bottom edge (201.9, 1.9 um), 48 um below the first VSS row. Both
point at the grid below M7 at the spine's edges and ends, which was not
analysed further.

SLVT share
----------

Repair after the tree picks SLVT cells, and the top's own cells were 38.9%
SLVT against 35%. The new stage ``flow/mtc_top/eco.tcl`` reads the routed top
with its extraction and swaps SLVT cells for their LVT twins, which have the
same footprint and pins, in order of slack and in rounds at falling
thresholds until the share reaches 33%. No wire changes, and a swapped cell
that falls under 30 ps of setup would go back. The first round, at 150 ps of
slack, was enough on both layouts that it ran on:

.. list-table::
   :header-rows: 1

   * - layout
     - SLVT before
     - swapped
     - SLVT after
     - setup WNS, TNS
   * - d966ef2 (trial)
     - 48,511 of 124,618, 38.9%
     - 7,388
     - 33.0%
     - -548.0 ps, -52.04 ns, unchanged but 0.1 ps of TNS
   * - rebuilt top
     - 49,860 of 122,043, 40.9%
     - 9,586
     - 33.0%
     - -450.8 ps, -67.69 ns, unchanged but 0.8 ps of TNS

``make top-scripts`` counts 40,274 SLVT cells of 122,047 in the top (33.0%)
and 20.7% over the whole block.

The rebuilt top
---------------

The reset change gave a new top netlist (48,057 cells), and the placement and
routing that followed differ from d966ef2 throughout. The flow's own figures,
at SS with the flow's estimates and extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - d966ef2
     - rebuilt
   * - placed WNS, TNS, hold
     - -47.9 ps, -0.49 ns, 19.1 ps
     - -39.2 ps, -0.52 ns, 23.3 ps
   * - clock tree
     - -62.0 ps, -0.67 ns, 6.8 ps
     - -75.4 ps, -3.49 ns, 6.7 ps
   * - global route
     - -572.5 ps, -48.4 ns, 3.2 ps; overflow 218
     - -913.3 ps, -47.3 ns, 7.0 ps; overflow 200 (228 tracks in the map)
   * - routed
     - -548.0 ps, -52.0 ns, -0.5 ps; 10,360 markers
     - -450.8 ps, -67.7 ns, -20.7 ps; 14,344 markers
   * - clock insertion, skew across the block (flow report)
     - 645.0 ps, 107.8 ps
     - 657.7 ps, 121.7 ps

The congestion sits in the same place, at the top right corner of the spine
where the head strip meets the upper right slice (the tightest area at
368 to 371 um, 755 to 757 um, 145% of what detailed routing can fill). Port
2's and port 3's pins pack at the spine's end of their quarters, and
``rsp_data``, ``bvh_out_data`` and their buffer nets make up most of the
overflowing edges (``runs/pictures/mtc_top_congestion_route.png``). The worst
path at global routing is again a BVH output: ``u_head.u_bvh.out_data[419]``
drives its pin through 1.4 ns of slew on an unbuffered detour.

Flat timing of the rebuilt top (``make flat-timing``, slice of 58e8b5e's
layout):

.. code-block:: text

    session  setup WNS  setup TNS  hold WNS  unconstrained  time s  memory MB
    func_SS     -446.8   -65717.5       6.3             31      22       2772
    func_FF     -140.6    -1984.2     -13.8             31      23       2775
   shift_SS      101.3        0.0       6.3             31      22       2774
   shift_FF      350.6        0.0     -13.8             31      27       2772

    FAIL clock insertion func_SS: 657.7 ps in spine (at most 650)
    PASS clock skew block func_SS: 106.5 ps (at most 120)
    PASS clock skew slice func_SS: 47.2 ps in gen_slice[6].u_slice (at most 60)

The flat table now judges the clock limits itself (``make flat-table-bad``
shows it failing on a session that misses all three). The latest sink is a
spine flop at 657.7 ps, 7.7 ps over the limit that d966ef2 met at 645.0 ps.
The worst setup path is ``bvh_out_data[415]`` and the worst hold path
(-13.8 ps at FF) ends at ``u_mid.gen_copy[1].gen_lane[2].hash_q[13]``'s scan
input.

Whole sign-off of the rebuilt top
---------------------------------

``signoff run signoff/mtc_top.toml -j 6 --record`` on the routed top of
5f0a875 ran every check, the DRC deck's 880 windows included, in 2 h 53 min
(excerpt in ``runs/signoff/mtc_top.txt``). It passed 21 checks, among them
``gatesim``, ``crossings``, ``mutants``, ``sdc``, ``constrained`` and
``exceptions``. Against the first run of d966ef2:

.. list-table::
   :header-rows: 1

   * - item
     - d966ef2
     - 5f0a875
   * - setup at SS, endpoints missing
     - -419.5 ps, 594
     - -341.9 ps, 709
   * - output setup at SS
     - -495.1 ps
     - -358.5 ps
   * - hold at FF, endpoints missing
     - -23.4 ps, 131
     - -23.4 ps, 303 (scan inputs of the mid station)
   * - port registers off the mean clock at SS
     - 17 of 5,225
     - 625 of 5,225
   * - slew and load at SS
     - 771 pins, 7 drivers
     - 624 pins, 3 drivers
   * - IR drop VDD, VSS
     - 7.59%, 8.10%
     - 5.54%, 7.08%
   * - LVS shorts
     - 898
     - 1,043
   * - DRC
     - not finished
     - 3,338 markers in 11 rules on 880 windows
   * - gatesim, crossings
     - 0 of 24, reset/rst_core_n failing
     - pass

The verdict was SIGNOFF FAIL and not OPEN for two checks outside the open
list. ``clocks`` was listed only after the run had read ``signoff/pending``.
``levels`` found no judged run of the slice's GDS because the slice's own
whole run (SIGNOFF PASS) was rewriting its folder at the time, and
``--only levels`` passed once it had ended.

A trial that did not place
--------------------------

A region for the head's BVH station over the spine, under its output pins,
was tried on the rebuilt netlist to keep the BVH bus out of the corner. The
station's 514 registers then lay in a region inside the head's own region,
and detailed placement failed on all of them (DPL-0036). It was not pursued.

Not checked
-----------

The d966ef2 layout had no complete whole run: the first was stopped, the
second was killed. The M4.W.3 markers near 139, 107 um were not traced. The top's timing, routing, electrical, IR, LVS and DRC
misses are not addressed here. The grid below M7 at the spine's edges and
ends, where the drop now peaks, was not analysed.
