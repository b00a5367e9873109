Tall outline: both levels re-floorplanned from the data flow
============================================================

The routed top of 9378364 (548 x 795 um) missed routing, timing, clocks and
IR at the spine's mouth under the head strip, and was 1.45 times as tall as
wide. The slice became 128 x 220 um at the same area, and the top 488 x
959.84 um around it, with the pins in windows over the spine and the clock
port on the left edge (design review T1 to T3, U1 to U8). This record covers
the layouts of that floorplan from dd25e12 to the release commit, which the
runs table names.

Floorplan
---------

The data SRAMs stand in two tiers of three in the slice, which keeps its
6,633-net spine edge on M4 and M6 at 0.122 um pitch. The pairs stand on an
8.64 um grid in y (least common multiple of the row height and the M4 and M6
pitches), 224.64 um apart, so that every slice's pins lie on the top's
tracks; the channels between pairs are 4.64 um. The top edge's 3,681 pins
stand in five windows over the spine, 15 um beyond it on either side, and
the head's registers in a region under them. The bottom edge's 1,536 pins
stand in windows under the spine. ``make top-check`` holds the ratio and the
channel widths and fails on ``tests/cases/top_bad_outline.def`` (the old
outline).

Global route of the first placement:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup at global route (ps)
   * - 1
     - first placement, ``clk_core`` driven by the SDC's BUFx2
     - 2
     - -109
   * - 2
     - ``clk_core`` driven as from the parent's tree (BUFx16f), wide port wire
     - 0
     - -135 (clock gate enables)
   * - 3
     - clock gates padded at their clock input
     - 0
     - -418 (tree estimate against global route)
   * - 4, 5
     - scan chains stitched across clock roots
     - 7,472 at slice 5's pins
     - -
   * - 6, 7
     - chains grouped by clock root (hold buffers at the tree 5,418 to 309)
     - 0
     - -63.6

The port wire went from 104.6 to 18.8 ps at the first tree estimate with the
parent's driver and the wide wire. Runs 4 and 5 overflowed because chains
that crossed from one clock root to another took 11,337 hold buffers, most of
them at the slices' pins; grouping the chains by root removed them. Run 7
routed with no router marker, where the old outline's top left 14,344.

Slice
-----

At 128 x 220 um the slice's tree is deeper (eight levels, mean about 251 ps
against 209 ps), and its input registers stand up to 15 ps before the mean
clock arrival. Every input has a window of about 22 ps between setup (a
100 ps share less 20 ps uncertainty, the input buffer and the flop's setup)
and hold (the spine's 50 ps), and the lag buffer moves a register by 18 ps
of setup and 20 ps of hold. Sign-off read the layout of c017ad3 at -11.1 ps
on 170 input endpoints.

The ECO stage now decides on OpenROAD's extraction of the routed slice
(``routed.spef``), which read the failing endpoints within 1 ps of sign-off;
the place-and-route tool's own extraction had read them up to 14 ps better.
On that view it takes out a surplus hold buffer that the resizer refused to
remove, gives a short register and the gate ahead of it their SLVT twins,
gives a short register the x1 scan flop where its launch can spare it, and
lags a register by one buffer where its hold can spare the buffer's 20 ps.

.. list-table::
   :header-rows: 1

   * - ECO
     - lagged
     - setup at sign-off (ps)
     - hold at sign-off (ps)
   * - c017ad3: hold budget 25 ps, flow's own extraction
     - 4
     - -11.1 on 170 endpoints
     - met
   * - 53bac5b: hold budget 21 ps, OpenROAD extraction, hold buffer by hand
     - 298
     - -0.18 on 2 endpoints
     - +0.66 (SS)

The release layout's figures are in the section below.

Top
---

At the first routed top of the tall outline (a940936) sign-off read setup
-92.6 ps on 109 endpoints and hold -18.8 ps on 63 endpoints; electrical
passed. The worst setup paths were the foot's BVH inputs: the global route's
hold repair had put an 88 ps delay cell on each, and sized 57 port buffers
into delay cells, where the routed hold had 87 ps to spare. The head's
ungated root was 64 ps late against the spine's mean clock arrival, so its
output registers missed sign-off's port-register limit of 33.3 ps, and the
foot's registers were about 30 ps early.

The new ECO stage (flow/mtc_top/eco.tcl) works on the routed top with
OpenROAD's parasitics. It takes out surplus input hold buffers, makes the
delay-cell port buffers plain again, sizes within a footprint for setup,
takes a pad buffer out of a clock root more than 40 ps late against the
spine's mean and adds one to a root more than 28 ps early, and gives every
pin short of 5 ps of hold buffers of its own. Its cells are placed with all
others locked and only the changed nets are routed again. On the layout of
4355334 (with the limit for late roots at 30 ps) every port register at SS
stood within 22 ps of the mean, and sign-off read setup -59.9 ps on 223
endpoints, 52 of them mid-to-head return lanes that lost a head root's pad.

Release layouts
---------------

The layouts of 45055dc (slice scripts of 9ddbae6) are those of release 1.0.
The slice's whole run (``signoff run signoff/mtc_slice.toml -j 4 --record``,
32 minutes) passed 27 checks and left ``slack`` open:

.. code-block:: text

    OPEN  slack        34 of 36 items passed
            fail hold/func/SS: -0.001423 ns (at least 0), lkp_tag[41] to g_lane[2].tag[9]$_DFF_P_/D;
            2 of 29898 endpoints miss
    SIGNOFF OPEN mtc_slice (not signed off): 27 passed; open: slack

Its setup slack is +0.13 ps, its static drop 0.92% on VDD and 0.91% on VSS
against 1.0%, and the project's slice scripts pass (utilization 63.7%, hold
cells 3.07% of cell area, SLVT 19.7% of cells, skew 43.0 ps at SS).

The top's run of every check but drc (``-j 4 --record``, 130 minutes)
ended SIGNOFF FAIL with 21 checks passing, LVS and routing among them:

.. code-block:: text

    OPEN  slack        setup -72.2 ps at SS on 66 endpoints, hold -13.6 ps at FF on 19
    OPEN  electrical   2 pins over 320 ps (322.6 ps)
    FAIL  clocks       997 of 5225 port registers over, up to 38.9 ps after the mean
    FAIL  sdc          clk_core driven by BUFx16f, the limits give BUFx2
    OPEN  ir           6.18% on VDD, 4.05% on VSS against 2%
    FAIL  gatesim      12 of 24: the synthesized top's runs stopped at 2 ns

The gate-level runs stopped on a slice assertion whose reset flag a random
reset pulse from the spine's reset pipeline had set; with the flag needing
eight cycles of reset (83488cb) a run of ``gatesim`` alone passed 24 of 24.
DRC was left out for time. The port-register and IR misses, the clock
port's driver and the remaining setup and hold paths are open.

Not done
--------

- The top's IR drop (T5): the grid below M7 was not changed.
- The mid-to-head lanes (up to 475 um a cycle) and the foot's BVH inputs,
  whose registers spread along the foot strip, still miss setup at the
  release layout.
