Top: repair on extracted wires and the mid station's return lane clock
======================================================================

Trial layouts of the top, each built from the routed top of a5bc103 by the
ECO stage alone (``make top-gds``), and timed by sign-off's slack check
(``signoff run signoff/mtc_top.toml --only slack``). Figures are sign-off's at
the slow corner in ``func`` unless a line says otherwise. The whole sign-off
run of the chosen layout is in ``runs/signoff/mtc_top.txt``.

Where the setup misses were
---------------------------

At a5bc103 sign-off read -82.6 ps on 633 endpoints, 388 of them on the return
lanes from the mid station into the head, and hold -7.0 ps at FF on 13 head
request inputs that the ECO had left undelayed. The flow's ECO stage ended on
its own extraction at -75.4 ps, hold -26.7 ps. The return lanes missed for two
reasons.

The clock. The root padding that balances the gated roots towards the spine's
mean had put two pad buffers on the gate of the mid station's lane 0, one in
the global route stage and one in the ECO, so that its registers were clocked
65 ps after the head's registers that they feed:

.. code-block:: text

   clk_pad_gate54_192570/Y (BUFx4f_ASAP7_75t_R)           0.3810
   clk_eco_pad_gate54216739/Y (BUFx4f_ASAP7_75t_R)        0.4059
   u_mid.gen_return[0].u_lane.out_payload[342]/CLK         0.5752
   ...
   u_head.gen_return[0].u_lane.out_payload[342]/CLK        1.1766  (0.5099 + period)
   slack (VIOLATED)                                       -0.0635

These registers serve no port, so the port-register limit does not bind
them. Their inputs from the slices had 25 to 49 ps of setup at sign-off.

The wires. The lanes run about 330 um through the spine on a string of x2 and
x3 buffers with edges of 100 to 160 ps, and the router's extraction reads
about 9% less capacitance on them than sign-off's (24.3 against 26.5 fF on the
first buffer's net above, the same resistance), so the flow saw -23.4 ps where
sign-off saw -63.5 ps on this path.

Changes
-------

- The ECO stage ends with a repair on extracted wires (``eco_routed`` in the
  ECO hook file, see ``tools/README.rst``): setup, hold and slew, with routing
  and extraction again after each round, and a round that loses taken back.
- The gates of the mid station's return lanes lose every pad buffer and get
  none (``eco_early_roots`` in ``flow/mtc_top/eco.tcl``): five pads on four
  gates.

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS (ps)
     - ends
     - TNS (ns)
     - return lanes into the head
     - FF hold (ps)
   * - a5bc103
     - -82.6
     - 633
     - -10.54
     - 388 ends
     - -7.0 (13 ends)
   * - repair on extracted wires
     - -77.1
     - 448
     - -6.13
     - -63.5 (310)
     - +6.1
   * - the same with a 30 ps setup margin, lane 0 unpadded in the ECO
     - -77.5
     - 465
     - -6.89
     - -56.6 (291)
     - not timed
   * - 30 ps margin, every mid return lane gate unpadded
     - -67.4
     - 220
     - -3.38
     - -47.8 (109)
     - +6.8
   * - 5 ps margin, every mid return lane gate unpadded (chosen)
     - -67.0
     - 158
     - -2.40
     - -35.7 (77)
     - +6.8

The margin of 30 ps was meant to cover the router's lower capacitance. It
gained nothing, because the repair's rounds were mostly undone: most of their
new cells found no routing room, or they lost more total slack than they won
(10 of the 12 rounds of its first pass on the first trial). The inputs of
the mid station's lanes kept 8.5 to 23.5 ps of setup on the chosen trial.

What is left
------------

The whole run of the chosen layout (dc2c113) traded the port registers for
setup: sign-off's port-register check, which measures each register on a
port path against the mean clock arrival of all registers, found 502 of
5,225 over at SS, 229 at TT and 176 at FF (none, 17 and 17 at a5bc103). The
unpadded mid station lanes hold about 2,950 registers, clocked 22 to 47 ps
earlier than before, and the mean moved with them, away from the head's port
registers, which were late already (worst ``u_head.gen_port[3].u_port.first_valid``,
43.1 ps after the mean at FF against 33.3 ps). Taking pads off the head's
port roots, or clocking only part of the lanes early, was not tried.

On the chosen trial the worst ends are no longer on the return lanes: the
enable of the foot's BVH clock gate (-67.0 ps), behind the BVH input, whose
clock leads the gate's registers by the tree below it; the miss credit
counter behind ``miss_ready`` (-65.7 ps), whose clock comes about 50 ps
before the mean that its input budget counts from; the enables of two mid
station copy lanes' clock gates (-60.3 ps), launched in the head 410 um away
and captured at a gate whose clock leads its registers by about 130 ps; and the request lanes into the top pair of slices (-58.4 ps,
540 um). The return lanes into the head miss by up to 35.7 ps on 77 ends.

Supply drop
-----------

``scripts/ir_estimate.sh --spread`` draws each slice's power at the top's 408
vias onto each of its M6 supply pins instead of at the instance. The solver
that sign-off uses ties an instance's current through 1 mOhm to every shape
of its supply pins, so that the lumped model shorts the whole slice and lets
its current reach whichever strap is best fed. On the layout of a5bc103, with
the instance powers of a sign-off power run of that layout:

.. list-table::
   :header-rows: 1

   * - model of the slices
     - VDD
     - VSS
     - worst node
   * - lumped (as sign-off)
     - 5.75%
     - 4.02%
     - ``gen_slice[1]`` and ``gen_slice[3]``
   * - spread over the crossings
     - 9.85%
     - 10.08%
     - the top M6 strap of ``gen_slice[1]``, the bottom one of ``gen_slice[7]``

The spread figure is pessimistic, since the slice's own grid below M6 also
carries current between its straps; the real drop lies between the two. Its
worst nodes point at the grid: the VDD M7 straps over ``gen_slice[1]`` end at
919.0 um and miss the M8 strap at 924.27 um, so the nearest M8 that they
reach is at 884.27 um, and the VSS M7 straps over ``gen_slice[7]`` start at
26.16 um, above the M8 strap at 24.27 um. The M8 straps repeat every 40 um
without regard to the slices' edges. The top's own cells alone reach 4.1% on
VDD, at a clock buffer 2.16 um above the bottom edge. M8 straps at the
slices' edges and M7 straps that reach them were not tried.

Not run
-------

The FF and TT corners and the ``shift`` mode were not timed on every trial,
and the clock and port-register checks only in the whole run. DRC was not
run.
