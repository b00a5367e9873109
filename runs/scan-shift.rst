Scan shift simulation
=====================

``make scan-shift-slice`` and ``make scan-shift-top`` trace every scan chain of
a stitched netlist and then shift a pseudo-random pattern through all chains at
once in the four-state simulator. ``scripts/scan_shift.py`` follows each chain
from ``scan_in[i]`` through buffers, inverters, ``SI`` pins and ``QN`` outputs
to ``scan_out[i]``, and at the top through the ``scan_in`` and ``scan_out``
pins of the eight slices into the slice netlist. A chain must end at the output
of its own number, its flops must share one clock port, and every scan flop of
the netlist must lie on exactly one chain. A flop without scan, a netlist
construct that the script does not read, or a cell without a model fails the
run before simulation.

The testbench holds ``scan_en`` and ``scan_mode`` high and both resets
asserted, and shifts at 100 MHz for the longest chain plus 128 cycles, the
``clk_csr`` chain on ``clk_csr`` a quarter period after ``clk_core``. Every
flop starts unknown. From the cycle in which a chain's first bit can arrive,
each ``scan_out`` bit is compared with the bit shifted in one chain length
earlier, inverted when the chain holds an odd number of inversions (each
``SDFH`` flop inverts). A wrong or unknown bit, a chain without a result, or a
simulator exit other than 0 fails the run.

Cells come from the kit's behavioural models. They cover the RVT flavour only,
so the script writes a wrapper for each LVT and SLVT cell that the netlists
use. The SRAMs use the overwriting models of the testbench. Delays and timing
checks are off.

Runs
----

The script was run on top of commit 61696ee, on the slice's second round
(``af9749f``, routed) and on the top of the ``top-spine-210`` run, after its
clock tree and after its stopped detailed routing, with the slice netlist in all
eight instances. Times are wall clock on four threads, from the netlist to the
verdict.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 12 12 12 12

   * - netlists
     - chains
     - lengths (flops)
     - scan flops
     - cycles
     - bits compared
     - time
   * - slice, routed
     - 8
     - 7 of 1,807, 1 of 1,808
     - 14,457
     - 1,936
     - 1,031
     - 5 s
   * - top, routed, and slice
     - 73
     - slices as above, spine 6 of 1,961, 2 of 1,962, ``clk_csr`` 50
     - 131,396
     - 2,090
     - 21,174
     - 17 s
   * - top, clock tree, and slice
     - 73
     - as above
     - 131,396
     - 2,090
     - 21,174
     - 13 s

All runs passed. The traced lengths and last flops agree with the stitcher's
log of both levels::

    chain  63   1808 flops  clk_core   in phase   scan_in[63] to scan_out[63], last gen_slice[7].u_slice/u_tags.lru[121]$_DFFE_PP_
    chain  72     50 flops  clk_csr    in phase   scan_in[72] to scan_out[72], last u_foot.u_csr_port.access_wdata[0]$_DFFE_PP_
    mtc_top: 73 chains, longest 1962, 131396 flops on chains of 131396 scan flops
    SCAN SHIFT PASS mtc_top: 73 chains, 131396 flops, 2090 cycles, 21174 bits compared

Of the top's 131,396 scan flops, 115,656 are in the slices (8 times 14,457) and
15,740 in the spine. The top run takes about 9 s to read and trace the
netlists (0.6 GB) and about 7 s to simulate (1.3 GB), so the two-state
simulator was not needed.

Faults
------

``make scan-shift-bad`` puts one fault at a time into a copy of the slice
netlist with ``tests/cases/scan_break.py`` and passes only when the check fails
with that fault's message. All four were caught (19 s in all).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - fault
     - caught by
     - message
   * - ``SI`` of ``u_fill.g_entry[1].line[0]`` on its own ``QN``
     - tracing
     - ``chain 1: broken`` at the net that fed it, and ``on no chain: a piece
       of 1 from u_fill.g_entry[1].line[0]``
   * - an attribute before ``u_fill.g_entry[0].u_gate.u_icg``
     - reading
     - ``unread construct '('`` with file and line
   * - ``SE`` of ``u_fill.g_entry[1].line[0]`` tied low
     - simulation
     - chain 1 only, 75 of 129 bits wrong from cycle 1,809
   * - test enable of ``u_fill.g_entry[0].u_gate.u_icg`` tied low
     - simulation
     - all eight chains, every compared bit unknown

Not checked
-----------

The shift is simulated without delays, so shift timing and hold on the chain
links are left to the timing of the shift mode. Capture with ``scan_en`` low,
the reset bypass of ``scan_mode`` and a start from known states are not
exercised. The top was built from slice views older than the slice netlist
simulated in its instances, whose ports are the same. A run without a netlist fails.

On the final layouts (slice ECO stage of 58e8b5e, top routed at d966ef2, with
views of that slice) both runs pass with the same chains and counts, on this
machine and in CI of 81177cd, which now routes the top::

    SCAN SHIFT PASS mtc_slice: 8 chains, 14457 flops, 1936 cycles, 1031 bits compared
    SCAN SHIFT PASS mtc_top: 73 chains, 131396 flops, 2090 cycles, 21174 bits compared
