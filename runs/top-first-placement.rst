Top: first placement
====================

The top was synthesized from the RTL of fc6ced3 with each slice as a hardened
block (slice views of 01:37, 153 x 175 um) and placed with ``make top-place``
(4 threads) on a 458 x 795 um die: the plan's 392 um width grows with the
slice to 2 x (6 + 153 + 5) + 130 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
   * - global placement
     - -679.8
     - -19.4
   * - repaired
     - -280.4
     - -88.5
   * - placed
     - -145.6
     - -49.1
   * - timed on global routes
     - -312.1
     - -397.6

Synthesis gave 39,396 cells (11,903 flops, 41 clock gates); placement 94,390
cells, of them 55,000 repair buffers on the long broadcast wires, against the
plan's 55,000 in all (R12).

Paths
-----

Mostly wire: the mid station's lane registers drive all eight slices' ``lkp_``
pins (-145.6 ps), because one register serves four pairs and the slice put
those pins at its bottom edge, 400 um from the mid station for pair 3; the
foot's fill register to the slices and the mid station (-100 to -106 ps); each
slice's ``ret_valid`` selecting a 738-bit AND-OR at the mid station and head
(-89 ps). Mostly logic: a slice's ``ret_req`` into the arbiter's counts
(-134.4 ps, 10 gates), event sums into the counters (-99.8 ps), key mix, slice
decode and credit at the head (-45 ps).

Congestion (R5)
---------------

Global routing overflowed by 36,445 tracks on 19,477 gcell edges, worst at the
slices' pin corners of pairs 0 and 3, under the head strip and at the mid
station. Along the straight runs of the spine there was no overflow: 6,633 nets
cross the spine between pairs 0 and 1, 82% of its 8,130 vertical tracks on M3,
M5 and M7. Soft blockages along the slice edges took overflow only to 35,000.

Next
----

RTL: broadcast registers duplicated for each half, lane selects from local
grant registers, the key mix moved into the port buffer, pipelined counters.
Slice: pins spread over the whole inner edge, with the lanes and control pins
at its middle.
