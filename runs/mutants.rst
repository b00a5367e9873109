Mutants
=======

``signoff run signoff/mtc_top.toml --only lock,design,bench,coverage,mutants``
draws 30 mutants over all modules and 20 in control logic from the RTL.

The first run (RTL of fc6ced3, bench of 8aa9643) passed its bars with five
survivors: a pseudo-LRU term in the slice's tag unit, the miss arbiter's
rotation constant, the abandoned flag of the register port's core side, a
credit comparison in the request crossbar, and the register side's access
capture condition. Each got a directed test from the specification (commit
875700c; see the bench's ``refill``, ``backpressure``,
``latency`` and ``reset_csr`` runs), and each test was seen to fail on its
mutant in a scratch copy of the RTL. A counter run past 16 bits was added for
a new draw in the upper half of a counter.

The rerun on the RTL with the spine's timing fixes (run ``f3_mutants``) passed
with two survivors, which stay listed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - status
   * - ``mtc_return_arbiter.sv:51``, one ``level_rotated`` term stuck at 0
     - survives. It delays a waiting return by about one cycle at one rotated
       position. A check that a port returns every cycle while returns wait
       for it would catch it, but the arbiter proposes from counts one cycle
       old, so gaps may be legal; not settled.
   * - ``mtc_slice_input.sv:84``, ``lane_valid[0]`` of slice 1 stuck at 1
     - survives. It writes a spurious entry only when that slice's input queue
       is full, takes nothing that cycle, and its write pointer is at one slot.
       A directed test in the ``merge`` run fills the queue, but not at every
       pointer position.

One mutant, the mid station's lane clock-gate enable stuck at 1, was proved to
change no output (clock power only). A high bit of the ``DROPPED`` counter
needs 262,144 dropped fills and no short run reaches it.

Slice
-----

The slice is tested where it stands in the top's bench, and its own draw comes
from the slice's modules. Its whole sign-off run on 82e7f7e caught 83.3% of 30
against the bar of 85%: survivors sat at single indices (set 26's select, the
valid bits of two set and way pairs, miss-table entry 7's full test, set 60's
pseudo-LRU update, one replay slot). A sweep of every set of every slice
against the victim rule, and a merge that fills all twelve miss-table entries
with four rays and a fifth, took it to 96.7% (29 of 30, run
``f4_slice_mutants``); each new check was seen to fail on its mutant in a copy
of the mutant netlist. The survivor is the waiting flag of replay slot 5,
which a ray reaches only when two parity failures fall in the two-cycle window
between a reservation's release and its return while four rays wait; no test
builds that yet.
