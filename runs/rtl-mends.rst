Mends of the request credits, register handshake and miss table, and their layout
=================================================================================

Directed inputs on the RTL of 84a0ebd, at eight and at four slices, showed
four faults of the RTL, one of the top's flow gate and one of the drop
analysis's supply model. This record gives the causes, the mends with their
tests, and the layout of both levels built once from the mended commit,
with its sign-off.

RTL faults and tests
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - test, and what it printed on 84a0ebd
   * - one port starves the others at a busy slice
     - ``mtc_request_crossbar`` gave each credit that a slice returned to
       the lowest-numbered port asking for it. Each slice now has a rotating
       first port, moved past the last port granted.
     - ``share``: port 0 took 3,997 of 4,015 lookups, and ports 1 to 3
       "held a lookup for slice 5 with req_ready low for 3993 cycles"
   * - a core reset during a register access
     - ``mtc_csr_regs`` was reset with the core domain, so the reset cleared
       the acknowledge, the read data and the access state while the
       register port still held its request. Served, acknowledge and read
       data are now kept through a core reset.
     - ``reset_access``: four of seven INVALIDATE writes lost 12 of 16 lines
       filled after their acknowledge, and five reads of ``ID`` returned
       ``00000000``
   * - a replay at a full miss table misses the freeing fill's wake-up
     - ``free_entry`` did not count the entry released by the previous
       compare. It now does.
     - ``replay_wake``: "a new key taken 1 edges after the fill that freed
       an entry of the full miss table sent no miss in 40 cycles", at every
       slice
   * - an unasked fill meets the allocation of its key
     - the bypass of an entry allocated by the previous compare matched,
       but the first ray came from the entry's stored waiters, one edge
       old. It now comes from the update in flight.
     - ``unasked_fill``: "return on port 1 with ray tag 90d4 that has no
       open lookup", and the new lookup got no return

Each test fails on the RTL of 84a0ebd, alone, with the module before its
mend (``make bench-before``, which CI runs), and passes on the mended RTL at
eight and at four slices. Reverting one of the two miss-table mends at a
time failed only the test of that mend. The bench of sign-off allows twelve
runs, so the four tests follow older ones in the same runs
(``merge,replay_wake``, ``backpressure,share``, ``collide,unasked_fill``,
``registers,reset_access``).

The first form of the crossbar's turn took the order from size casts of
``int`` loop indices, which stay signed. The four-state simulator then read
the grant index of the third and fourth port in turn as negative, never
moved the first port, and failed ``share`` (port 3 took 3,997 lookups),
while the two-state bench passed. The ranks are now unsigned two-bit
differences (fed14cd), and ``share`` passes in both simulators.

The gate-level runs of the top's sign-off from random start 2 failed every
run at 18.2 ns on "csr_ack high for two cycles": the register port's flops
hold any state until its reset takes effect on the third ``clk_csr`` edge,
and the bench's check of a one-cycle ``csr_ack`` did not leave those cycles
out, as its check of an acknowledge with no access already did. The new
flops of the mends moved the random start's draw onto that state. The check
now leaves out those cycles (245b1be); random starts 1 to 3 and the all-ones
start then passed on the same netlist.

Flow and supply model
---------------------

The top's flow gate read the route stage's marker report, while the ECO
stage routes again after its edits and its repair rounds. The ECO's hook now
counts the markers after its last round (``detailed_route -check_only``)
into ``reports/eco_drc.rpt``, and the gate judges that report: 0 markers on
the layout below, as the router's last round printed.

``flow/mtc_top/bumps.py`` kept the VDD straps at x = 6 and 486 um, whose
16 um pads overhung the side edges, while it moved the lowest VDD row up to
keep its pads inside the bottom edge. Every bump now follows one rule: its pad
is centred on a crossing of its rail's M9 and M8 straps and lies wholly
inside the die. That leaves 264 VDD bumps (from 312) and 288 VSS bumps
(from 276), with the lowest VSS row at 14.27 um (from 34.27 um).

Layout of fed14cd
-----------------

Both levels were built from a clean build folder on eight threads (``make
slice-gds``, 13 minutes; ``make top-gds``, 21 minutes). The slice's RTL and
scripts are those of 0c4afba and are unchanged at fed14cd; the top's are
those of fed14cd, and the commits after it change the bench, records and
documents only. A first top build, of 0c4afba, was stopped in its ECO stage
when the four-state run showed the crossbar's signed index, and was not
judged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 2cac5fd (release 1.0)
     - fed14cd
   * - slice flow, ECO stage: setup WNS, TNS, hold
     - -
     - -31.1 ps, -2.90 ns, -7.7 ps
   * - slice sign-off: setup, hold
     - +0.1 ps, -1.4 ps on 2
     - -10.7 ps on 42 (-4.3 ps on 3 outputs), +1.7 ps
   * - top flow, ECO stage: setup WNS, TNS, hold
     - -58.0 ps, -3.25 ns, +5.4 ps
     - -56.3 ps, -1.88 ns, +5.7 ps
   * - top sign-off: setup WNS, endpoints, TNS
     - -55.2 ps, 68, -1.10 ns
     - -50.0 ps, 65, -0.90 ns
   * - top sign-off: hold at FF
     - -7.8 ps on 59
     - -5.0 ps on 2
   * - top static drop, VDD and VSS
     - 2.21%, 3.08%
     - 2.45%, 2.44%
   * - drop of both levels added, at the slices
     - 0.94%, 0.93%
     - 3.38%, 3.35%
   * - router markers, top, after the final stage
     - not counted (route stage: 0)
     - 0
   * - flat timing: insertion, block skew, slice skew
     - 589.9, 84.5, 42.9 ps
     - 609.8, 114.8, 49.2 ps
   * - hold buffers, top and slice copies
     - 1.20%, 2.64%
     - 1.67%, 3.30%
   * - SLVT share, top and slice copies
     - 32.1%, 22.8%
     - 32.7%, 22.0%

Slice
-----

The slice's whole run (``signoff run signoff/mtc_slice.toml -j 6
--record``, 29 minutes) passed 27 checks and left ``slack`` open:

.. code-block:: text

    OPEN  slack        32 of 36 items passed
            fail setup/func/SS: -0.010729 ns (at least 0), fil_data[362] to u_fill.in_data[362]$_DFF_P_/D;
            42 of 29898 endpoints miss, by 0.05044 ns in all
            fail output_setup/func/SS: -0.004319 ns (at least 0), u_return.ret_data[555]$_DFF_P_/QN to ret_data[555];
            3 of 802 endpoints miss, by 0.005215 ns in all
    SIGNOFF OPEN mtc_slice (not signed off): 27 passed; open: slack

Hold is met at every corner (+1.7 ps at SS), where the release slice missed
it by 1.4 ps. The setup misses are fill data inputs. The ECO could not clock
``u_fill.in_data[362]`` later, because the path that the register launches
had 19.3 ps and one lag buffer needs 25; it read the other 41 inputs 1 to
3 ps better than sign-off, and their hold of 19 to 21 ps left no room for a
lag buffer anyway. That run's bench had the 12 runs of one test each of
0c4afba. The function checks were run again with the final bench (16 tests
in 12 runs) and pass: bench, coverage, gate-level runs and mutants
(``runs/signoff/mtc_slice.txt``).

Top
---

The top's run of every check but drc (``signoff run signoff/mtc_top.toml
--only`` with every other check, ``-j 6 --record``; excerpt in
``runs/signoff/mtc_top.txt``) took 192 minutes, the routing check 3.2 hours of it, and ended SIGNOFF PARTIAL: 24 checks pass, routing and LVS among them, and slack, clocks, ir and levels are open. Levels reads the slice's whole run, which says OPEN. The mutants check left one survivor in the new turn logic (``precedes[54]`` stuck at 0, an over-grant of one credit to ports 1 and 2 of slice 3); the share test of d07b3bb runs every slice with every pair of ports, and the function checks run again with it caught all 30 and 20 mutants.

.. code-block:: text

    OPEN  slack        32 of 36 items passed
            fail setup/func/SS: -0.050049 ns (at least 0), bvh_in_valid to u_foot.u_bvh.u_gate.u_icg/ENA;
            65 of 39513 endpoints miss, by 0.8962 ns in all
            fail min_period/func/SS: -0.015663 ns (at least 0), gen_slice[0].u_slice/clk_core; 8 of 8 endpoints miss
            fail hold/func/FF: -0.004987 ns (at least 0), req_key[139] to u_head.gen_port[3].u_port.first_mixed[31]$_DFF_P_/D;
            2 of 39506 endpoints miss
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.054439 ns (at most 0.033335),
            u_mid.gen_return[1].u_lane.out_payload[85]$_DFF_P_/CLK at 0.4748, mean 0.5292; 2982 of 5224 port registers over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.4543 % (at most 2), 17.2 mV at gen_slice[7].u_slice (357.595, 135.727)
            fail drop/VSS: 2.4366 % (at most 2), 17.1 mV at gen_slice[1].u_slice (357.587, 809.577)

Setup. About 35 of the 65 failing endpoints are new: paths from a head
port's slice select bits (``first_mixed[6]``) through the crossbar's turn
order (``precedes``, ``ahead``) and its grants into the head port gates'
enables, port registers and credit counters, up to -38.8 ps. The rotating
turn adds the rank compare and its AND to each port's count of ports ahead,
on a path that already ended at clock gate enables. The others are the
paths of the release layout: ``bvh_in_valid`` into the foot BVH gate's
enable (-50.0 ps) and 12 ``bvh_in_data`` inputs of the foot (-25.7 ps),
``miss_ready`` into the miss queue's count (-33.6 ps) and the miss arbiter's
credit (-14.9 ps, from -55.2 ps), and ``rst_core_n`` into its synchronizer
(-23.9 ps). Hold misses on two request inputs of the head (-5.0 and
-1.9 ps), from 59 on the release layout.

Clocks. Counted by arrival against the mean at SS, the port registers over
the bar are the head's registers of the return lanes (2,211), of the BVH
output (512) and of the request ports (259), all late, and one register of
the mid station early; flat timing reads 114.8 ps of skew across the block,
against 84.5 ps on the release layout.

Drop. The worst of both rails now lies at the nodes of the right column's
slices (16.6 to 17.2 mV; the left column's read 12.9 to 13.4 mV). The top's
own cells read 15.8 mV on VDD in the spine 57.2 um above the bottom edge
(15.5 mV on the release layout) and 16.4 mV on VSS at the bottom edge
(21.5 mV), so the lower VSS rows helped the bottom edge. Why the slices'
nodes read far more than on the release layout, where ``make top-scripts``
found the top's share at the slices near 0.02%, was not traced; with the
slice's own drop the sum at the slices is 3.38% on VDD and 3.35% on VSS
against 3%.


Throughput and hit latency
--------------------------

Measured by the bench on the RTL of 245b1be: the workload run at eight
slices (sign-off's ``bench``) and ``scripts/four_slice.sh`` at four.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - before the mends (2cac5fd; four slices at da35fdb)
     - 245b1be
   * - lookups per 1,000 cycles, eight slices
     - at least 3,000
     - 3,610
     - 3,677
   * - lookups per 1,000 cycles, four slices
     - at least 2,500
     - 2,606
     - 2,592
   * - hit latency without contention, eight and four slices
     - at most 12 cycles
     - 10
     - 10 and 10

With the first form of the turn (0c4afba) the four-slice figure was 2,637;
with the unsigned ranks of fed14cd it is 2,592. The share test of d07b3bb
changes no workload figure.

Not run
-------

The top's DRC, for the reason the README gives; ``signoff run --release`` at
either level, whose bars fail on the open slack; ``make shift-power`` on
these layouts. ``make flat-timing`` (``runs/flat-timing.rst``, section Layout
of fed14cd) and ``make handoff`` (19 of 19 views read back) were run. CLEAR and INJECT
writes met by a core reset are not tested: before the mend their second
execution came before the register port could see the acknowledge, so the
bench cannot tell it from one execution after the reset.
