Herse-MTC integration notes
===========================

Herse-MTC is placed in the ray-tracing core as one hard block, ``mtc_top``.
The four traversal units abut its top edge, and the micromesh decoder, the
L1's BVH port, the register requester and the test controller connect at its
bottom edge. The core clock enters at its left edge. These notes give what
the chip integrator needs to place, clock, power, reset and test the block.
Port behaviour is given in the interface specification (Herse-MTC interface)
and the block's structure in the specification (Herse-MTC specification).

The pin, slice and strap tables are generated from the top's final DEF
built from commit 45055dc, the layout of release 1.0 (see Generating the
tables). Its flat timing is in the run record Flat timing (release layout
run) and its sign-off figures in the README's results. Where a figure below
is of the earlier 548 x 795 um layout, the routed top of commit 5f0a875 with
the slice of commit 58e8b5e, it is marked as the old layout.

Outline and orientation
-----------------------

The block is placed R0, with its top edge against the traversal units. Its
origin is the lower left corner. A mirrored or rotated placement moves
``clk_core`` off the left edge and reverses the order of the pin windows,
and has not been analysed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - value
   * - outline
     - 488.000 x 959.840 um, 468,402 um2, 1.97 times as tall as wide
   * - slice columns
     - x 5.994 to 133.994 um (MY) and 354.024 to 482.024 um (R0)
   * - spine
     - x 139 to 349 um, with 5 um halos to the slices
   * - pairs 0 to 3, top to bottom
     - 220 um tall, on a pitch of 224.64 um from y 25.92 um, with 4.64 um channels between them
   * - head strip, foot strip
     - y 919.84 to 959.84 um, and 0 to 25.92 um
   * - signal routing
     - M2 to M7 in the spine, M1 to M6 inside the slices
   * - supply mesh
     - M8 and M9, which carry no signal
   * - signal pins
     - top and bottom edges on M5 and M7, ``clk_core`` on the left edge on M6, none on the right edge

The outline is 15.16 um lower than the 975 um of the specification (section
Floorplan), because the pairs stand on a grid of 8.64 um, the least common
multiple of the row height and the M4 and M6 track pitches, so that every
slice pin lies on a track of the top. That leaves channels of 4.64 um between
pairs instead of 10 um, and a foot strip of 25.92 um.

The slice instances are listed below, from the same DEF as the pin tables.

.. include:: integration_pins.rst
   :start-after: .. pin_map: outline
   :end-before: .. pin_map: pins

Pins
----

Signal pins on the top and bottom edges alternate between M5 and M7, and
each pin is at least two tracks from the next on its layer (0.096 um on M5,
0.128 um on M7). The top edge carries the four traversal ports and the BVH
output, ports 0 and 1 to the left of the BVH output and ports 2 and 3 to its
right, all above the spine and at most 15 um beyond it. Each port's request
and return pins share one window. The bottom edge carries, from left to
right, the fill and miss ports, ``clk_csr`` and the resets, the register
port, the scan ports and the BVH input. ``clk_core`` is the only signal pin on
the left edge, level with the channel between pairs 1 and 2.

The floorplan gives each group a window in proportion to its pins (at least
4 um on the bottom edge), and the pins are placed inside it. The tables give
the extent of the pin shapes of each group along the edge, and the pin count
and smallest pitch on each layer. The specification (section Floorplan)
gives 1,537 pins for the bottom edge, and the DEF has 1,536 there, with
``clk_core`` on the left edge.

.. include:: integration_pins.rst
   :start-after: .. pin_map: pins
   :end-before: .. pin_map: straps

Core clock
----------

Port and tree
~~~~~~~~~~~~~

``clk_core`` enters on M6 at the left edge, at y 472.896 to 472.928 um (the
left edge's table), level with the mid station. The port's net is about 1.5 um long: the tree's
first buffer stands on eleven short rows in the 6 um side channel at the
port's height, and drives about 141 um of wire along the channel between
pairs 1 and 2, where there are no rows, to the second buffer, 2 um inside
the spine's left edge (x about 141 um). The whole trunk is routed at twice
the default width and spacing, on M6 and M7.

From the first buffer the trunk runs to the spine's midpoint and branches
there as an H-tree to the four pair levels. At each pair level two leaf
buffers in series drive each slice clock pin, the second just inside the
spine, and a tap drives the clock gates and, through one more buffer, the
ungated registers of its band (head, upper and lower mid station, foot). All
41 buffers of the trunk, tree, leaves and taps are ``BUFx16f_ASAP7_75t_SL``,
at most 90 um apart. Ten of them stand between the port and every slice
clock pin: three in the trunk, three and two in the H-tree's levels and two
leaves. The specification budgets six stages from the midpoint to each slice
pin. The flow builds seven, because the H-tree's first level spans 224.64 um
and takes three buffers at 90 um spacing. Each tap's registers and each
clock gate's registers get delay buffers until their mean arrival is that of
the slice pins plus the slice's own tree.

The insertion budget below is that of the specification (section Clock
distribution), at the slow corner with the clock wires extracted. The
insertion figures include flat timing's 5% late derate. The layout limit of
620 ps keeps 30 ps of the 650 ps limit for the difference between the flow's
extraction and sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - budget
     - target
     - limit
   * - port to the first trunk buffer, 1.5 um from the pin
     - 10 ps
     -
   * - trunk to the spine's midpoint (three stages, the first at the pin)
     - 90 ps
     -
   * - H-tree and leaf buffers to each slice clock pin
     - 170 ps
     -
   * - slice pin to its flops and SRAM pins
     - 230 ps
     -
   * - routing detours and the late derate
     - 50 ps
     -
   * - insertion, port to every flop and SRAM pin, flat at SS
     - 550 ps
     - 620 ps for layout, 650 ps limit
   * - skew within a slice, SRAM pins included
     - 45 ps
     - 60 ps
   * - skew across the block
     - 90 ps
     - 120 ps

The old layout, whose trunk climbed from the bottom centre through twelve
stages, put its latest sink 657.7 ps from the port, over the limit, and
reached a skew of 106.5 ps across the block and 47.2 ps within a slice (flat
timing of 5f0a875, in the run record Top: gate-level runs, reset crossing,
supply bumps, SLVT share and the rebuilt top). Flat timing of the release
layout (45055dc) puts the latest sink 572.3 ps from the port at the slow
corner, a flop of ``gen_slice[0]``, with 79.3 ps of skew across the block and
43.0 ps within a slice.

What the parent provides
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints model the outside of every port as follows, in both modes.
A weaker driver at an input takes its extra delay out of the parent's
budget, and a larger load at an output is not covered by the block's
timing.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - port
     - as the constraints model it
     - the parent provides
   * - ``clk_core``
     - driven by a ``BUFx2_ASAP7_75t_R`` at the pin; the block's first clock
       buffer stands 1 um inside the pin
     - a driver of that strength or more, with a short wire to the pin
   * - ``clk_csr``
     - driven by a ``BUFx2_ASAP7_75t_R`` at the pin
     - a driver of that strength or more
   * - every other input
     - driven by a ``BUFx2_ASAP7_75t_R`` at the pin
     - a driver of that strength or more, its wire counted in the port's budget
   * - every output
     - 4 fF of load, 320 ps of transition at most
     - at most 4 fF on the pin, wire included, or a buffer next to it

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers, on
the built tree and at each corner. At the top level the slices are seen
through their views, so the mean is that of the spine's registers, each
taken midway between its early and late arrival. An input budget is the
latest time after that arrival at which the data may reach the pin. An
output budget is the time that the outside needs from the pin to its
capturing register, setup included. Every minimum is 0 ps, so inputs may not
change, and outputs do not change, before the mean arrival. To use the
budgets as they stand, the parent clocks the neighbouring registers at the
block's mean arrival.

The sign-off holds every register on a port path within 33.3 ps (5% of the
period) of that mean. On the old layout the whole sign-off of the top
(5f0a875) put the mean at 584.6 ps at the slow corner, 469.1 ps at the
typical and 408.3 ps at the fast, and found 625 of 5,225 port registers over
the 33.3 ps at the slow corner, by up to 64.9 ps in the head. The hand-off
constraints (see Hand-off views) name the register nearest the extracted
mean at the slow corner as the reference of every budget.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 14 22

   * - ports
     - edge
     - direction
     - clock
     - budget
   * - ``req_valid``, ``req_key``, ``req_tag``
     - top
     - in
     - ``clk_core``
     - 233 ps
   * - ``req_ready``, ``rsp_valid``, ``rsp_hit``, ``rsp_tag``, ``rsp_data``
     - top
     - out
     - ``clk_core``
     - 233 ps
   * - ``fill_valid``, ``fill_key``, ``fill_data``, ``miss_ready``
     - bottom
     - in
     - ``clk_core``
     - 267 ps
   * - ``miss_valid``, ``miss_key``, ``fill_ready``
     - bottom
     - out
     - ``clk_core``
     - 267 ps
   * - ``bvh_in_valid``, ``bvh_in_data``
     - bottom
     - in
     - ``clk_core``
     - 333 ps
   * - ``bvh_in_ready``
     - bottom
     - out
     - ``clk_core``
     - 333 ps
   * - ``bvh_out_valid``, ``bvh_out_data``
     - top
     - out
     - ``clk_core``
     - 333 ps
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - bottom
     - in
     - ``clk_csr``
     - 4 ns
   * - ``csr_ack``, ``csr_rdata``
     - bottom
     - out
     - ``clk_csr``
     - 4 ns
   * - ``scan_in[71:0]``, ``scan_out[71:0]``
     - bottom
     - in, out
     - ``clk_core``
     - 2 ns in ``shift``, 333 ps in ``func``
   * - ``scan_in[72]``, ``scan_out[72]``
     - bottom
     - in, out
     - ``clk_csr``
     - 2 ns in ``shift``, 333 ps in ``func``
   * - ``rst_core_n``, ``rst_csr_n``
     - bottom
     - in
     - none
     - 0 ps, then one core period to the synchronizers

In ``func`` the scan paths are checked 15 core periods out, because the
chains move only at the 100 MHz shift clock. The resets are asynchronous and
have no hold check.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and takes its supply on
M9 only. Its mesh has horizontal M8 straps of 1.6 um, 20 um apart for each
rail, and vertical M9 straps of 2 um, 40 um apart for each rail, across the
outline. Vertical M7 straps over the
slices join M8 to the slices' M6 supply straps, in ``VDD`` and ``VSS`` pairs
at the same slice coordinates in every instance (the specification, section
Power). The table is generated with the pin tables, from the same DEF. Its
last column counts M8 pieces shorter than half the die's width.

.. include:: integration_pins.rst
   :start-after: .. pin_map: straps
   :end-before: .. pin_map: end

The DEF's ``VDD`` and ``VSS`` pins are the ends of rails and straps at the
left edge, on M1, M2, M6 and M8. They are not feed points, and the drop
analysis does not feed the block there.

Feed points
~~~~~~~~~~~

The parent's grid must feed the block's M9 straps at the bumps below, as the
drop analysis assumes. Each bump's 16 um pad is centred on a crossing of an
M9 strap with an M8 strap of the same rail and lies wholly inside the block,
and along each M9 strap whose pads fit a bump stands every 40 um from the
lowest crossing whose pad fits. The positions are in the block's coordinates,
so the parent places the block where its own bumps meet them.

.. list-table::
   :header-rows: 1
   :widths: 10 34 34 22

   * - rail
     - columns (the M9 straps)
     - rows (on M8 straps of the rail)
     - bumps
   * - ``VDD``
     - x = 46 + 40 i um, i = 0 to 10
     - y = 24.27 + 40 j um, j = 0 to 23
     - 264
   * - ``VSS``
     - x = 26 + 40 i um, i = 0 to 11
     - y = 14.27 + 40 j um, j = 0 to 23
     - 288

The M8 straps alternate every 10 um from 4.27 um up, VDD first. The VDD M9
straps at x = 6 and 486 um and the VDD crossings at 4.27 um take no bump,
since a pad there would cross an edge. ``flow/mtc_top/bumps.py`` prints these
positions as the top's sign-off supply table, with each bump fed at three
points 6 um apart along its strap under the pad (a point beyond the end of the
strap is left out), and the top's sign-off configuration holds that table for this
outline.

Static drop
~~~~~~~~~~~

The limit is 3% per rail, shared out as 1.0% inside a slice and 2.0% at the
top. A slice is analysed alone, fed only at the 816 points where the top's
M7 straps cross its M6 straps, which its sign-off configuration takes from
the final DEF of the 128 um slice. The figures below are of the layouts of
fed14cd.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - share
     - limit
     - figure
     - run
   * - inside a slice
     - 1.0%
     - 0.92% on ``VDD``, 0.91% on ``VSS``
     - slice sign-off, fed14cd
   * - top
     - 2.0%
     - 2.45% on ``VDD`` and 2.44% on ``VSS``, at the slices of the right column
     - sign-off of the top, fed14cd, open
   * - slice and top added, at the slice instances
     - 3%
     - 3.38% on ``VDD``, 3.35% on ``VSS``
     - ``make top-scripts``, fed14cd, open

The top's own cells read 15.8 mV on ``VDD`` in the spine 57.2 um above the
bottom edge and 16.4 mV on ``VSS`` at the bottom edge. The parent's grid that
feeds the bumps adds its own drop on top of these.

Scan
----

The block has 73 chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
their pins in the scan window of the bottom edge. Slice ``k`` holds chains
``8k`` to ``8k+7``, the spine's eight core chains follow, and the last chain
holds the ``clk_csr`` flops. Chains are stitched by location, hold at most
2,000 flops and never end on a synchronizer's first stage. In the spine each
chain takes the flops of one clock root (a clock gate or a tap) after
another, so that few links cross from one root to another.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 30 30

   * - bits
     - chains
     - clock
     - flops a chain, 45055dc
     - flops a chain, old layout
   * - ``[63:0]``, eight a slice
     - 64
     - ``clk_core``
     - 7 of 1,807 and 1 of 1,808 in each slice
     - the same
   * - ``[71:64]``
     - 8
     - ``clk_core``
     - 6 of 1,965 and 2 of 1,966
     - 6 of 1,961 and 2 of 1,962
   * - ``[72]``
     - 1
     - ``clk_csr``
     - 50
     - 50

The lengths of 45055dc are the stitcher's, from the placement stages of both
levels, and come to 131,428 scan flops. Those of the old layout are from the
run record Scan shift simulation (slice 58e8b5e, top d966ef2), which shifted
a pattern through all 73 chains and passed. The chains of 45055dc are
shifted by ``make scan-shift-slice scan-shift-top``, which CI runs.

To shift, ``scan_en`` and ``scan_mode`` are held high and both clocks run at
100 MHz. A load takes as many cycles as the longest chain holds flops,
1,966 cycles or 19.66 us. ``scan_en`` is also
the test enable of every clock gate, and ``scan_mode`` takes both resets
straight from their ports. In functional use both are held low. The
constraints hold both constant in each mode, so no path from either is
timed, and the switch between shift and capture has no timing in the
block's sign-off.

Reset
-----

Each domain is reset alone through its own port, active low and asynchronous
at the pin, and sampled by a two-flop synchronizer on its own clock. A reset
takes effect only on rising edges of its clock, so that clock must run while
the reset is low. What each port does during a reset is given in the
interface specification, section Reset of one domain alone. The parent's part
is below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - core reset, ``rst_core_n``
     - register port reset, ``rst_csr_n``
   * - takes effect
     - on the sixth rising edge of ``clk_core`` after the pin changes, the fourth with ``scan_mode`` high, and one edge later when the pin changes within a setup time of an edge
     - on the third rising edge of ``clk_csr``, one edge later when the pin changes within a setup time of an edge
   * - the other domain
     - keeps running, and a register access waits and is carried out after the reset
     - keeps running, and an invalidate in progress completes
   * - traversal units
     - drop the slots reserved for lookups taken before the reset, which get no return
     - nothing
   * - decoder
     - discards every miss taken from the block and every fill held for it
     - nothing
   * - register requester
     - nothing
     - starts the abandoned access again, since an abandoned write may or may not have taken effect

Register accesses are made only with ``clk_core`` at 1.50 GHz. With
``clk_core`` near the speed of ``clk_csr``, a one-cycle ``rst_csr_n`` pulse
can let the next access take an abandoned read's data (Herse-MTC design
review, finding S5, open).

Decoder
-------

During a core reset the block holds ``miss_valid`` and ``fill_ready`` low and
empties its miss tables, so the decoder must discard every miss that it has
taken from the block and every fill that it holds for it (the interface
specification, section Misses and fills). A fill that still arrives without a
miss-table entry is dropped and counted in ``DROPPED``. That drop is a second
guard only, because a stale fill whose key has been looked up again would
complete the new entry with old data (Herse-MTC design review, finding S1).

Each slice has 12 miss-table entries. They, and the block's throughput
figures, are sized for a decoder that takes one miss a cycle and offers each
fill 24 cycles after it took the miss, one fill a cycle, in any order
(Herse-MTC models, section Performance model). The bench's decoder answers
after the same 24 cycles. With eight slices that decoder's one miss a cycle
already limits the throughput. A decoder with a longer latency or a lower
rate has not been modelled, and the throughput figures do not cover it.

BVH pass-through
----------------

The BVH node bus enters at the bottom edge and leaves at the top edge through
three stations, at the foot, at the mid station and at the head (the
interface specification, section BVH pass-through). A node taken on edge 0 is
on ``bvh_out_*`` after edge 2, unchanged. ``bvh_in_ready`` is high whenever
the core domain is out of reset, and the output has no ready, so the
traversal units must take a node in every cycle in which ``bvh_out_valid`` is
high. The ports' budgets are 333 ps in and out.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final stages
into ``build/handoff``: each level's abstract LEF, Liberty views at the SS,
TT and FF corners, netlist, SPEF, the constraints of ``func`` and ``shift``,
and GDS. The top's netlist includes the slice's, and a short script reads
the top's SPEF and the slice's SPEF once for each of the eight instances. The
run fails on a view that is missing, empty or does not load, and lists the
views with the commit and stages in ``MANIFEST.tsv``.

The top's Liberty views are written from the functional constraints without
their input driver, so that the parent's own driver is counted once. Their
port timing, like the hand-off constraints, counts from the extracted mean
clock arrival. The GDS holds the SRAMs as empty cells of their names, into
which the memories' own layout must be merged. No hand-off of this layout is
recorded yet.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - figures
     - rest on
     - status
   * - slice timing at both corners, flat timing, skew inside a slice, and every path through an SRAM
     - the SRAMs' typical-only Liberty views, with 10% derates in place of slow and fast views
     - estimates
   * - the top's timing through a slice seen by a typical view
     - the slice's typical view, with the same 10% derates
     - estimates
   * - area, pins and blockages of the SRAMs, and DRC and LVS inside them
     - the kit's abstract SRAMs (``fakeram7_64x28``, ``fakeram_256x128``), which have no layout, so the GDS holds empty cells
     - unchecked inside the macros
   * - every static drop figure
     - SRAM powers of 6 mW for each ``fakeram_256x128`` and 1.5 mW for each ``fakeram7_64x28``
     - estimates
   * - clock insertion, mean clock arrival, port timing, drop, routing and DRC of this layout
     - no recorded run yet
     - not measured

Generating the tables
---------------------

``make doc-pins`` writes ``doc/integration_pins.rst`` from the top's layout
in ``build/``, its final DEF where there is one and otherwise its placed DEF,
with the port groups given in ``scripts/doc.mk``. It never starts the flow.
The first lines of the generated file name the DEF, its stage and the commit
of the layout's sources. The pins, slice positions and straps are fixed at
the floorplan stage, so the placed and final DEFs give the same tables. The
script fails without writing when the DEF is missing, when a line of its pins
section cannot be read, when a signal pin lies in no group, in two groups or
off the die's edges, or when a group, strap layer or slice instance is
missing (``make doc-pins-bad``). The tables go stale whenever the top's
floorplan, pin or grid scripts, its settings or the slice abstract change.
