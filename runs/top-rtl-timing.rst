Top: spine paths fixed in the RTL
=================================

The first placed top (``top-first-placement``) missed the slow corner by
145.6 ps, mostly on wires from one register to many slices. Each change below
was measured with ``make top-place`` (4 threads) on the same slice views of
01:37 and a 458 x 795 um die.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - failing ends
   * - fc6ced3 (before)
     - -145.6
     - -49.1
     - 1,447
   * - first set: lanes and fills copied a pair, lanes merged on local grants
     - -136.8
     - -16.6
     -
   * - with reset copies, arbiter counts from registered pulses, counter halves
     - -89.0 to -113.1
     - -10.8 to -18.5
     -
   * - 673b0db, key mix in the port buffer, relayed miss grants
     - -59.4
     - -9.1
     - 580

Hit latency stays at 10 cycles; the workload gives 3,585 lookups per 1,000
cycles (3,600 before) and four slices 2,569 (2,606 before). Synthesis grew from
39,396 to 48,071 cells and from 11,903 to 15,740 flops. The placer moved by
about 50 ps between small RTL changes, so single figures here are loose.

The paths left at -59.4 ps were placement, not logic: the head's lane merge
gates placed down the spine away from their select registers and data, the
head's return registers in the spine while the ``rsp_`` pins spread over the top
edge, and the mid station's return registers low in its region. The spine
width (``top-spine-210``) and placement changes then took placed WNS to -8.5 ps.
