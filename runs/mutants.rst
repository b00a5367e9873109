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
