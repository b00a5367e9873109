Top: useful skew at the clock roots in the ECO stage
====================================================

Trial of a step in ``flow/mtc_top/eco.tcl`` that moves whole clock roots by
one pad buffer, to give setup from roots with slack to roots without. It is
committed off (``TOP_ECO_USEFUL_SKEW ?= 0``), because it made the top's worst
setup slack worse at sign-off. ``make top-gds TOP_ECO_USEFUL_SKEW=1`` turns
it on.

Both trials reran the ECO stage alone on the routed top of dc2c113
(``routed.odb`` and ``routed.spef`` of that layout, four threads). The
layouts of 2cac5fd, which the README's figures come from, were built with
the step off.

The step
--------

A root is the ungated tree of one station or one clock gate with its
registers, as in the ECO's existing pad moves. For each root the step reads
the worst setup slack at its inputs (D and SI of its registers, and the
gate's enable, since a pad goes ahead of the gate) and at the paths that its
registers launch (Q and QN), and the worst hold slack of both. One pad buffer
more gives the inputs 25 ps at the slow corner and takes as much from the
launched paths; the fast corner moves by the pads' measured delay (11.0 ps on
this layout). An input whose hold then falls under 5 ps is charged the hold
buffers that the ECO's hold step would give it, at 25 ps of setup for each
10 ps of hold. A pad less does the reverse, and is taken only where the
launched paths keep 5 ps of hold without buffers. A move is made where it
raises the worse of the two setup slacks by 5 ps, at roots where that worse
slack is under 10 ps. Roots with port registers may not move beyond 28 ps of
the spine's mean clock arrival, counting the mean's shift from every move.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ECO of dc2c113 (step not there)
     - step on, second rule
   * - roots moved
     - -
     - 9: seven one pad later (among them the foot's BVH gate and its fill
       input gate, with 512 and 724 port registers), two one pad earlier
   * - spine mean, flow's estimate
     - -
     - +2.2 ps
   * - flow, ECO stage: setup WNS, TNS
     - -67.7 ps, -2.76 ns
     - -66.8 ps, -2.36 ns
   * - flow, ECO stage: hold WNS
     - +3.2 ps
     - +0.7 ps
   * - sign-off ``slack``, func SS: WNS, endpoints, TNS
     - -67.0 ps, 158, -2.40 ns
     - -72.5 ps, 166, -2.24 ns
   * - sign-off ``slack``, func hold, worst corner
     - +6.8 ps (FF)
     - +0.2 ps (SS)
   * - port registers over 33.3 ps of the mean, func SS, TT, FF
     - 586, 340, 176
     - 214, 370, 48

The first column's sign-off figures are from the whole run of dc2c113
(``runs/signoff/mtc_top.txt``); the second's from a run of the ``slack`` and
``clocks`` groups on the trial's layout, which was stopped once the func
mode's three corners had been timed, so its shift mode and sign-off's own
clocks verdict were not read. The port register counts in the last row were
made here for both columns, from the clock arrival of each register that
sign-off's timing run lists (its ``sta.tsv``) against the mean that it
reports, over the port registers that sign-off's audit lists. That list
includes the clock gates at ports, so these counts are above sign-off's own
(502, 229 and 176 for dc2c113).

The worst paths moved as the step meant: the foot BVH gate's enable went from
-67.0 to -55.1 ps and the enable of a mid station copy lane gate from -60.3
to -42.2 ps. The miss credit counter behind ``miss_ready`` went from -65.7 to
-72.5 ps and became the worst path. Its root did not move, but port budgets
count from the mean clock arrival, and the moves made the mean 2.2 ps later,
so every input's arrival moved later with it. The step does not price that
shift on the input paths of roots that stay. Port registers came nearer the
mean at SS and FF and moved away at TT.

Not tried: pricing the mean's shift into every input and output path before a
move, and moves of more than one pad.
