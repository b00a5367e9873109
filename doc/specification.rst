Herse-MTC specification
=======================

Herse-MTC is the micromesh tessellation cache of one ray-tracing core. It keeps
decoded displaced-micromesh subtriangle blocks, so that rays revisiting a patch
skip the micromesh decoder. A block holds 15 vertices of three FP16
coordinates (720 bits), which the cache stores with its key and parity in a
768-bit line. The block is built in ASAP7 at 1.50 GHz as eight identical slice
partitions (``mtc_slice``) in four mirrored pairs on either side of a vertical
spine, which is the top level's own logic (``mtc_top``). Each slice holds 256
lines, so the block holds 2,048.

The ports, registers, reset behaviour and the outcome of colliding requests are
given in the interface specification (Herse-MTC interface). This document gives
the structure, the pipeline, the floorplan, clocking, power and scan, and
derives the main sizes and margins.

Function
--------

Four traversal ports send a 36-bit key and a 16-bit ray tag. The key is mixed by
the invertible function ``H`` of the interface specification. With eight
slices the mixed key ``h`` selects the slice with ``h[2:0]`` and the set with
``h[8:3]``, and the remaining 27 bits are the tag. With four slices the slice is
``h[1:0]`` and ``h[2]`` is not stored, so two keys can share a tag. The line
holds the whole mixed key, which is compared on every hit and resolves that
case.

Each slice is 4-way set associative with 64 sets. A tag word is the 27-bit tag
and one even-parity bit. A data line is 720 bits of vertex data, the 36-bit
mixed key and 12 even-parity bits, one for each 64 bits. Valid bits (256 a
slice) and pseudo-LRU state (3 bits for each of 64 sets) are flops.

A lookup that misses allocates one of the slice's 12 miss-table entries, which
holds the key and up to four waiting rays (ray tag and port), and sends one
miss to the decoder. Further lookups of the key merge into the entry. A fifth
ray on one key, or a new key while the table is full, is replayed through the
slice pipeline. The decoder answers every miss once, in any order. The fill is
written to the way of its set whose valid tag equals its own, or else to the
pseudo-LRU victim (an invalid way first), and is then forwarded to each waiting
ray, one return a cycle. A fill that finds no entry is dropped. A set
therefore never holds one tag in two valid ways, and the compare stage can rely
on at most one hit.

A lookup whose line fails its parity or key check is treated as a miss. The
line is invalidated and the lookup is replayed, so it misses and allocates
normally. A fill waiting in a slice takes the next pipeline slot ahead of
replays and of the input queue, and so does each further ray that a fill
forwards to. Fills are bounded by the 12 outstanding misses of a slice, so this
holds lookups back only briefly and lets every miss-table entry drain.

An invalidate first holds every ``req_ready`` low and waits until every slice is
empty, so that fills in flight are written and forwarded and returns have left.
It then clears the valid bits in one cycle, and only then acknowledges the
register write.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - level
     - unit
     - function
   * - top
     - request ports (4)
     - two-entry input buffer, key mix, slice select
   * - top
     - request crossbar
     - per-slice input-queue credits, four request lanes broadcast down the spine through the mid station, per-slice valid lines
   * - top
     - return arbiter
     - at the mid station, a matching of slices to return ports with at most one grant per slice and one per port a cycle, from per-slice, per-port pending counts; a waiting return is granted in every cycle in which neither its port nor its slice is granted to another return
   * - top
     - return lanes
     - four 738-bit AND-OR lanes, one per return port, registered at the mid station (pairs 2 and 3) and at the head (all pairs)
   * - top
     - fill broadcast
     - fill input register, slice decode, per-slice fill credits, broadcast from the foot to pair 3 and from the mid station to pairs 0 to 2, one register copy a pair
   * - top
     - miss arbiter
     - at the foot, one slice's miss a cycle from per-slice pending counts, with pairs 0 and 1 registered at the mid station
   * - top
     - register port
     - request/acknowledge handshake on ``clk_csr``; control, status and event counters on ``clk_core``
   * - top
     - BVH stations (3)
     - 513-bit pipeline registers at the foot, the mid station and the head
   * - top
     - reset control
     - one two-flop synchronizer per domain, and a pipelined synchronous reset to the slices
   * - slice
     - input queue
     - takes up to four lookups a cycle, issues one
   * - slice
     - tag and compare
     - four tag SRAMs, valid and pseudo-LRU flops, tag compare, miss-table match, LRU update
   * - slice
     - miss table
     - 12 entries of one key and four rays, miss queue towards the spine
   * - slice
     - data
     - six data SRAMs, parity generation on fill, parity and key check on read
   * - slice
     - fill and return
     - fill buffer, return queue that can send its oldest entry for any granted port, forwarding of fills to waiting rays

Every request from a slice to an arbiter (a return, a miss) is a one-cycle pulse
for exactly one item, and the arbiter counts pending items per slice, so a
registered grant never sends an item twice.

The return arbiter proposes its matching one cycle ahead from its counts. A
pulse that finds its port or its slice taken waits one cycle in a register,
from which it takes a port and slice that the proposal leaves free, and the
pulses of the cycle take what is left; a waiting pulse that finds none is in
the next cycle's proposal. So in every cycle the arbiter grants each waiting
return whose port and slice it grants to no other return, and a return that
finds its port taken is granted in the next cycle unless its port or its slice
goes to another return in that cycle (interface specification, Slice partition
ports).

Broadcast registers are copied so that each copy drives one pair, or one slice
of the last pair: the request lanes at the mid station, the fill at the mid
station and the foot, and the last stage of the reset pipeline. The return lanes
merge on the arbiter's own registered grant, copied beside each merge, and a
slice's ``ret_valid`` only gives the lane's valid bit. The miss merges at the
foot and the mid station are selected the same way from relayed grants. Slice
events are summed at the mid station and again at the foot, and each counter is
two 16-bit halves with a registered carry; a register access waits for a
pending carry, so a read never sees half of one.

Hit pipeline
------------

The table counts rising edges of ``clk_core`` from the request transfer at
edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - stage
   * - 0
     - request captured in the port's input buffer
   * - 1
     - key mixed, slice chosen, credit taken, request lane register at the head
   * - 2
     - request lane register at the mid station
   * - 3
     - slice input register (the input queue is bypassed when empty)
   * - 4
     - tag SRAMs take the set address
   * - 5
     - compare result registered (hit way, miss-table action, LRU update); a hit sends its return request pulse
   * - 6
     - data SRAMs take the set and way; the mid station's arbiter registers a grant for a slice of pairs 2 and 3 (pairs 0 and 1 are granted one cycle later for the same head slot)
   * - 7
     - parity and key check registered in the return queue; the grant registered in the slice
   * - 8
     - the granted entry registered in the slice's return output
   * - 9
     - pairs 2 and 3 captured in the mid station's return lane register
   * - 10
     - return captured in the head's return port register, ``rsp_valid`` high

The hit latency without contention is therefore 10 cycles for every slice,
against the limit of 12, and well under the decoder's 24 cycles. The compare
stage sees the lookup and any fill of the cycle before it, so back-to-back
lookups of one key merge into one miss-table entry and a lookup never misses a
line whose fill has just been written. Fills pass through the same pipeline as
lookups, which fixes the order of a fill against reads of its victim way.

The compare stage is the tightest: the registered tag read (218 ps clock to
output in the typical-only SRAM view, plus the 10% derate that a typical-only
view carries), a 27-bit compare, the 12-entry miss-table match and the LRU
update must fit in 666.7 ps less 20 ps of uncertainty and the flop's setup. The
data check after the data read is the only other stage with an SRAM in it, and
holds the 65-input parity trees.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - memory
     - macro
     - per slice
     - total
     - organization
   * - tags
     - ``fakeram7_64x28``
     - 4
     - 32
     - one per way, 64 sets of 28 bits (14.63 x 6.0 um)
   * - data
     - ``fakeram_256x128``
     - 6
     - 48
     - 256 lines (set and way), six side by side form the 768-bit line (16.72 x 84.0 um)

Every macro sits behind a wrapper. The kit ships no model for
``fakeram7_64x28`` and its model for ``fakeram_256x128`` ORs each write into
the old word, so the project's own overwriting models of both are used in every
simulation. Read data is valid only in the cycle after an edge with ``ce_in``
high, so no stage holds SRAM output across a stall, and a stalled read is issued
again. The SRAM Liberty views are typical only, so every figure that rests on
them is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 666.7 ps in ``func``, 10 ns in ``shift``
     - everything but the register port's handshake
   * - ``clk_csr``
     - 10 ns
     - register port handshake, asynchronous to ``clk_core``

The core clock is half the memory fabric's 3.0 GHz clock at a fixed phase and
enters the block as ``clk_core``, so no fabric clock enters. Setup uncertainty
is 20 ps and hold uncertainty 8 ps in both modes. The modes are ``func`` and
``shift`` (scan shift at 100 MHz on both clocks, ``scan_en`` and ``scan_mode``
high).

Only the register port's request crosses to ``clk_core`` and its acknowledge
back, each through a two-flop synchronizer. Address, write data and read data
are held stable by the handshake and cross without synchronizers. Each
domain's reset passes a two-flop synchronizer in its own domain, and every
other flop has a synchronous reset, because ASAP7 scan flops have no
asynchronous reset. The register port's reset also passes a two-flop
synchronizer into ``clk_core``, which blocks the core side from taking a
request while the port is in reset. Without it, the request flop on
``clk_csr``, which is reset a few ``clk_csr`` edges after the core domain is
already running, could be taken as a control write at power-up.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - path
     - budget
     - note
   * - request and return ports (top edge)
     - 233 ps
     - traversal units abut
   * - miss and fill ports (bottom edge)
     - 267 ps
     - micromesh decoder
   * - BVH bus in and out
     - 333 ps
     - in at the bottom edge, out at the top edge
   * - register port
     - 4 ns on ``clk_csr``
     - bottom edge
   * - slice boundary
     - 100 ps inside the slice
     - every slice input and output is registered next to its pin, so the spine keeps about 500 ps of a cycle
   * - one-cycle spine segment
     - at most 475 um
     - bounded by registers at the head, the mid station and the foot

Every budget counts from the mean clock arrival at the registers. Every data
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.
``clk_core`` is driven by the parent's clock tree, which the constraints model
as a ``BUFx16f_ASAP7_75t_SL``. The segments are 468 um from the foot to the mid
station and 475 um from the mid station to the head. A 400 um wire takes about
225 ps at the slow corner on M3 with LVT repeaters, so 475 um takes about
270 ps with repeaters on every spine net longer than 400 um, and the router
may use M3, M5 and M7.

Floorplan
---------

The outline is 488 um wide and 959.84 um tall, 1.97 times as tall as wide,
and takes 468,402 um2. Its height is four slices of 220 um, three 4.64 um
channels between pairs, the 40 um head strip and the 25.92 um foot strip. Its
width is two
slices of 128 um, a 5 um halo between each slice and the spine, a 6 um channel
at each side edge and the 210 um spine. The right column is placed R0 and the
left column MY, so every slice's pins face the spine. Pair 0 is at the top,
next to the request and return ports, and pair 3 at the bottom, next to the
miss and fill ports. Slice ``2k`` is on the left of pair ``k``. The foot strip
holds the fill input, the miss arbiter, the register port, BVH station 1 and
the reset control. The mid station sits in the spine between pairs 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - reason
   * - slice
     - 128 x 220 um
     - 62% utilization, two tiers of data SRAMs
   * - spine
     - 210 um
     - vertical tracks at the top pair
   * - slice to spine halo
     - 5 um
     - clock leaf buffers and pin access
   * - side edge channel
     - 6 um
     - plain channel, no rows
   * - channel between pairs
     - 4.64 um
     - plain channel, carries the clock port's wire between pairs 1 and 2
   * - head strip
     - 40 um
     - return, request and BVH output registers
   * - foot strip
     - 25.92 um
     - fill, miss, register port, BVH station 1, reset control

The slices stand on a grid of 8.64 um in y, the least common multiple of the
row height (0.27 um) and the M4 and M6 track pitches (0.048 and 0.064 um), so
that every slice's pins lie on the top's tracks whatever its pair. The pair
pitch is therefore 224.64 um, the largest multiple of the grid within a slice
and a 10 um channel, and the foot strip is three grid steps.

The spine's width is set by vertical tracks. The plan counted about 4,700
wires at the top pair: the four return lanes (2,952), the fill broadcast (765),
the BVH bus (513), the request lanes and valid lines (244) and about 250
control wires. M3, M5 and M7 give about 64 vertical tracks a micron together,
and at 60% of them usable that needs 123 um, hence the plan's 130 um. The first
placed top counted up to 6,633 nets across the spine between pairs 0 and 1,
because pair 1's return outputs run past pair 0 to the head and the broadcast
registers are copied a pair, and global routing overflowed by 52,048 tracks at
the spine's mouth under the head strip. With a 170 um spine the overflow was
27,597 tracks and with 210 um 97, so the spine is 210 um wide.

With a 210 um spine, slices of the plan's shape gave a block 548 um wide and
795 um tall, 1.45 times as tall as wide. The slice is therefore narrower and
taller at the same area. Inside it the ten SRAMs take 8,778 um2, and the first
synthesis gave 38,921 cells (14,457 flops, about 8,650 um2 of cells at
placement) against the plan's 35,000, so 62% utilization needs about
28,100 um2. The six data SRAMs (16.72 x 84 um) stand in two tiers of three
against the slice's outer edge, 62 um wide with the 10 um pin channel between
the two outer columns and 172 um tall with their halos from the bottom edge,
which leaves a 66 um wide band for the logic and a 46 um strip above the
tiers. All SRAM pins are on
the macro's left edge on M4. The first data column and the tags face the logic,
and the two outer data columns face each other across the pin channel, so no
pin edge faces another macro's back. The four tag SRAMs stand in one stack
beside the compare logic, 17.5 um in from the inner edge. The slice's 1,789
pins are on M4 and M6 along its inner edge at a pitch of 0.122 um. The fill and
return data buses alternate bit by bit over the whole edge, and the request
lanes and control pins sit around its middle, nearest the mid station's lanes.
Slices route on M2 to M6 and the top on M2 to M7, with M1 left to the cells. M8 and M9 carry only power.

The top edge carries 3,681 signal pins: each traversal port's request and
return (792 pins), and the BVH output (513). They stand above the spine and
15 um beyond it on either side, in windows for port 0, port 1, the BVH output,
port 2 and port 3 from left to right, each as wide as its share of the pins.
At two tracks apart on M5 and M7 a micron holds about 18 pins, so the windows
take 204 of their 240 um. The head station's registers and clock gates are
placed in a region under the windows, so a return lane rises straight up the
spine to its port, and only 15 um of each side of the head strip is crossed
sideways. The bottom edge carries 1,536 pins in the same 240 um under the
spine: fill and miss ports on the left, then ``clk_csr`` and the resets, the
register port, the scan ports and the BVH input on the right, each window in
proportion to its pins and at least 4 um wide. Under a slice column the foot
strip has about 550 usable horizontal tracks, too few for the 765 fill wires to
turn into the spine there. ``clk_core`` is on the left edge, level with the
channel between pairs 1 and 2.

Clock distribution
------------------

``clk_core`` enters on the left edge, level with the channel between pairs 1
and 2. The port limits drive every input, ``clk_core`` too, with a
``BUFx2_ASAP7_75t_R``, which cannot drive a long wire, so the trunk's first
buffer stands at the pin, on eleven short rows in the left edge channel, and
drives the wire across the side channel and along the channel between the
pairs to a second buffer just inside the spine. The trunk continues to the
spine's midpoint. There it branches as an H-tree to the four pair levels, and
then left and right to the two slice clock pins of each pair, so all eight
slice pins are at equal depth. A trunk from the bottom centre would climb
480 um to the midpoint, against 141 um of wire from the pin's buffer and
103 um of trunk from the side. The trunk is routed at twice the width and
spacing, on M6 and M7 only. The head, foot, mid station and BVH stations take taps at the pair
levels, and each tap's registers and clock gates get delay buffers until their
mean arrival is that of the slice pins plus the slice's own tree. Inside a
slice the SRAM clock pins are on the register tree, at most 15 ps early.
Mirrored slices take their clock from opposite sides, so the trunk gives every
slice pin the same slew, and one slice budget must hold in every placed
instance.

Trunk buffers are ``BUFx16f_ASAP7_75t_SL`` at most 90 um apart, each stage
about 27 ps with its wire at the slow corner after routing. The budget below is
at the slow corner with the clock wires extracted, and the insertion figures
include flat timing's 5% late derate.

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
   * - H-tree and leaf buffers to each slice clock pin (seven stages)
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

The 620 ps layout limit keeps 30 ps of the specification's 650 ps for the
difference between the flow's extraction and sign-off's. The layout of the
548 um outline, whose trunk climbed from the bottom centre through twelve
stages to the slice pins, reached the slice pins at 381 to 420 ps and its
latest spine flop at 657.7 ps. Nine stages from the side save about 100 ps.
The H-tree has seven stages rather than six because its first level spans
the 224.64 um pair pitch.

Power
-----

The slice grid uses M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M8 and M9 meshes fed from bump positions on M9, and sparse
vertical M7 straps over the slices that join M8 to every M6 strap of every
slice, whatever a pair's position. M8 has a 1.6 um strap of each rail every
20 um and M9 a 2 um strap of each rail every 40 um. A bump's 16 um pad is
centred on a crossing of an M9 strap with an M8 strap of the same rail, so
that its current goes straight down its via stack, and lies wholly inside the
die. Along each M9 strap whose pads fit, a bump stands every 40 um from the
lowest crossing whose pad fits (VDD rows from 24.27 um up, VSS rows from
14.27 um). The VDD straps 2 um from the left and right edges carry no bump,
since their pads would cross the edge. At 80 um along
every other strap the top dropped 7.6% on VDD and 8.1% on VSS, most of it in
the M8 and M9 spread between bumps; with M8 every 40 um and both rails' rows
at 30 um, off the M8 straps, it dropped 5.75% on VDD and 4.02% on VSS. The M7 straps stand at fixed positions in
slice coordinates, mirrored with the slice, so each slice is fed at the same
points of its M6 straps in every placement. The static IR drop limit of 3% per
rail is shared out as 1.0% inside a slice and 2.0% at the top. Because the
slice is analyzed alone, its own analysis must be fed at those M6 crossings and
not along the whole strap, or it misses the drop along M6 between two M7
straps. The SRAM powers for the analysis are 6 mW for each ``fakeram_256x128``
and 1.5 mW for each ``fakeram7_64x28``, 42 mW a slice (about 67 mA at 0.63 V);
both are estimates.

Scan
----

All flops are scan flops, and every clock gate has its test enable on
``scan_en``. Chains hold at most 2,000 flops, are stitched by location and
never end on a synchronizer's first stage. ``clk_csr`` flops have a chain of
their own. Each slice has eight chains on its inner edge, and the spine has
eight core chains and one ``clk_csr`` chain, all on the ``scan_`` ports at the
bottom edge. ``scan_mode`` takes both resets straight from their ports, so that
they are controllable in test.

.. list-table::
   :header-rows: 1
   :widths: 28 10 32 14 16

   * - chains
     - count
     - flops on each
     - flops
     - clock
   * - each slice
     - 8
     - 1,807 (seven), 1,808 (one)
     - 14,457
     - ``clk_core``
   * - spine, core
     - 8
     - 1,965 (six), 1,966 (two)
     - 15,722
     - ``clk_core``
   * - spine, register port
     - 1
     - 50
     - 50
     - ``clk_csr``
   * - block
     - 73
     - at most 1,966
     - 131,428
     -

Both clocks shift at 100 MHz, and the shift mode is timed at that frequency.
Loading a pattern takes as many shift cycles as the longest chain has flops,
19.66 us for 1,966.

While shifting, every clock gate is open, so every flop is clocked on every
shift edge, and each scan cell whose bit differs from the one ahead of it
toggles with its fan-out. Test power is commonly two to three times the
functional power, and it grows with the number of transitions that the
patterns make in the chains (Test Data Compression for Low-Power Testing,
sections I and II.1). A pattern whose don't-care bits are filled at random
changes about half of the scan cells on each shift edge. Low-power fill
repeats the last specified bit into the don't-care bits after it, which cut
the weighted transition count by 78.78% to 94.88% on that paper's benchmark
circuits (section III, and section IV, table 2).

The shift mode's power and static IR drop are taken at the activity of the
scan shift simulation, in which every chain shifts a pseudo-random pattern at
100 MHz (random fill), and again with alternating bits, one transition of
every scan cell on every shift edge, which bounds any fill. The functional
figures are at the activity of the testbench's sustained workload. Both use
the final layouts, their own extraction and the typical corner at 0.70 V, and
each slice instance of the top carries its own run's power. The SRAM estimates
of the Power section count at 100 MHz over 1.50 GHz while shifting (2.8 mW a
slice). The limits of the Power section hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 12 12 12

   * - level
     - activity
     - toggles a net a cycle
     - power (mW)
     - VDD drop
     - VSS drop
   * - ``mtc_slice``
     - func, workload
     - 0.120
     - 116.8
     - 0.92%
     - 0.91%
   * - ``mtc_slice``
     - shift, random fill
     - 0.450
     - 13.2
     - 0.08%
     - 0.08%
   * - ``mtc_slice``
     - shift, alternating bits
     - 0.666
     - 15.2
     - 0.08%
     - 0.08%
   * - ``mtc_top``, eight slices
     - func, workload
     - 0.259
     - 1,111.9
     - 6.04%
     - 7.08%
   * - ``mtc_top``, eight slices
     - shift, random fill
     - 0.474
     - 126.3
     - 0.69%
     - 0.72%
   * - ``mtc_top``, eight slices
     - shift, alternating bits
     - 0.880
     - 157.2
     - 0.79%
     - 0.87%

The top's toggles are those of the spine's own nets. With random fill both
levels draw about a ninth of their functional power while shifting at
100 MHz (126 mW against 1,112 mW for the block), so the shift mode's drop
stays far inside the limits, while the top's functional drop is over its
2.0%. A shift cycle, however, takes 1.7 times the energy of a functional
cycle, and about 2 times with alternating bits, because every flop is clocked
and about half of them toggle. That is close to the two to three times that
the paper gives for test against normal operation. Shifting at the core clock
would therefore draw about 1.7 times the functional power, so the shift clock
stays at 100 MHz. Low-power fill lowers the toggling share (the switching
power and the flops' data power), not the clock's. The figures are those of
the run of f5bb692 on 2026-12-23, on the final layouts of that day.

Size
----

The first estimate was 35,000 cells at each level, about 315,000 for the
block. Synthesis gives 38,931 cells in the slice, 14,457 of them registers,
and 48,642 at the top, 15,772 of them registers, about 360,000 for the block.
The 70,000 limit of each level applies to the synthesized count. Layout adds
cells that synthesis does not count, so the routed block holds about 600,000.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 10 12 10 10 10

   * - level
     - synthesized
     - routed
     - taps
     - repeaters and repair
     - hold and delay cells
     - clock tree
     - port buffers
   * - ``mtc_slice``
     - 38,931
     - 55,140
     - 2,938
     - 6,716
     - 4,617
     - 1,197
     - 977
   * - ``mtc_top``
     - 48,642
     - 153,692
     - 22,467
     - 77,211
     - 1,819
     - 1,442
     - 1,501
   * - block, eight slices
     - 360,090
     - 594,812
     -
     -
     -
     -
     -

The routed counts are of the layouts that the runs table names for the
release. The top's repeaters drive the spine's lanes, whose one-cycle
segments are up to 475 um long, and its taps stand in every row of the
spine, head and foot. In the slice, most hold and delay cells sit on scan
inputs, where a chain link between neighbouring flops has almost no wire.
``NUM_SLICES`` is 8. Four slices would come nearer the first estimate, but
the sustained throughput of at least 3,000 lookups per 1,000 cycles needs
eight (four give 2,592).

Verification
------------

The slice's miss and fill rules and its pipeline are model-checked (see Herse-MTC
models). The reference model of the function and the cycle-level performance
model are in model/. The top-level testbench is self-checking, is written from
this specification and the interface specification, and tests each slice where
it stands in the top. Its sustained workload run measures the throughput and
gives the activity for power; the four-slice throughput is measured by a
project script with ``NUM_SLICES`` = 4. ``signoff`` judges both levels. The
project's own scripts cover the scan shift simulation through every chain, a
four-state run in which no control output is unknown after reset, flat timing
across both levels, and the targets that ``signoff`` does not measure.
