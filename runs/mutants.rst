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
with two survivors. One ``level_rotated`` term of the return arbiter
(``mtc_return_arbiter.sv:51``) delays a waiting return by one cycle at one
rotated position. ``lane_valid[0]`` of slice 1 stuck at 1
(``mtc_slice_input.sv:84``) writes a spurious entry only when that slice's
input queue is full, takes nothing that cycle, and its write pointer is at one
slot. One mutant, the mid station's lane clock-gate enable stuck at 1, was
proved to change no output (clock power only). A high bit of the ``DROPPED``
counter needs 262,144 dropped fills and no short run reaches it. The slice's
draw left the waiting flag of replay slot 5.

Directed cases
--------------

The bench of 5cc243a adds one case for each of the three. Each mutant was
applied by hand to a scratch copy of the RTL, and the bench was built from it
in the simulator as the sign-off bench check builds it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant
     - run and case
     - seen on the mutant
   * - return arbiter, ``value == 1 && hold`` stuck at 0 in
       ``level_rotated[2][0]``
     - ``latency``: three slices queue a return for one port in the same
       cycle, on every port, in four slice groups and at all eight rotation
       steps (128 trials). The third return must follow the second in the
       next cycle.
     - four trials on port 0 fail, for example ``three slices to port 0:
       third return 2 cycles after the second, expected 1 (slices 0 5 2,
       returns at 3234 3237 3239)``
   * - slice 1 input queue, ``lane_valid[0]`` stuck at 1 at one slot
     - ``merge``: four rays of a held key wait for replay in slice 1, and hits
       from ports 1 to 3 fill its input queue. Sixteen rounds of 25 lookups
       end the full queue once at each entry.
     - fails with the mutant at each of the 16 slots: ``return on port 0 with
       ray tag e6ae that has no open lookup``, then ``no return for 4000
       cycles with 1 lookups open``. At slot 5 the earlier rays on port 0
       case already fails.
   * - replay queue, ``waiting_here[5]`` without a pop stuck at 0
     - ``parity``: two bad lines in every slice, read beside a full miss table
       between new keys that replay, so that the failed hits come back while
       four new keys wait.
     - ``miss for key 000000000 with no open lookup``, ``return on port 0
       with ray tag 0000 that has no open lookup`` and ``no return for 4000
       cycles with 1 lookups open``

The arbiter's check rests on two rules: a port is granted to one slice each
cycle when several slices return to it (Herse-MTC interface, Where requests
meet), and each cycle every port picks a slice with a pending count for it
(Herse-MTC models, Rules for the RTL). The second and third returns are
counted from the same cycle and no other return waits, so no legal arbiter
leaves the port idle between them. How soon a count is acted on is not given,
so the wait before the second return is not checked. The RTL returns it three
cycles after the first, because a waiting return is proposed from counts that
are one cycle old and the proposal is registered before the grant. The same
term at the other rotated positions and ports was also tried, and the case
catches 28 of the 32. The four it misses are on the wavefront's last
diagonal, where a slice that was passed over in one cycle never stands in the
next.

The input-queue case also checks that no hit returns while the four rays
wait, because a lookup leaves the input queue only while fewer than four
replays wait or are in flight (Herse-MTC models, Rules for the RTL). With
that limit raised to five in a scratch copy, every round fails, the first with
``full input queue, round 0: 10 hits returned past four waiting replays``.

Rerun
-----

Both levels were run on commit 5cc243a with ``-j 4``, the top in run
``top_mut`` and the slice in run ``slice_mut``. The runs before, on the bench
of d5bcca6, drew the same mutants. The arbiter's term (caught by ``latency``)
and replay slot 5 (caught by ``parity``) are in this draw. The input-queue
mutant of ``f3_mutants`` is not, so its case was only seen to fail in the
scratch copy.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level and draw
     - before
     - after
     - survivors after
   * - top, all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - none
   * - top, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - none
   * - slice, all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - none
   * - slice, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - none

The slice's draw set aside one mutant (a data SRAM enable stuck at 1, which
changes only an idle RAM's pins), and one control mutant was proved to change
no output. The top's draw set aside a data SRAM enable of slice 7, and two
mutants were proved to change no output: a clock gate's test enable and a
lane-used term of the mid station. The bench's twelve runs took 15.7 s together in
the top's bench check and 15.0 s in the slice's, against the budget of 40 s.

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
of the mutant netlist. The last survivor, the waiting flag of replay slot 5,
is caught by the parity run's case above.

Return arbiter after the waiting stage
--------------------------------------

The waiting stage of the return arbiter (23f43d2) brought a mutant that the
bench let through: ``'value == COUNT_W'(1) && hold`` stuck at 0 in
``level_rotated`` of ``rtl/mtc_return_arbiter.sv``, which delays a return
that waits behind four or more others. The latency run now queues returns
from five to eight slices for one port in one cycle, behind planned misses,
at every port and rotation step, and requires them in consecutive cycles
(da35fdb). The mutant was applied by hand to a copy of the arbiter outside
the repository, and the bench failed on it with six errors such as "8 slices
to port 0: returns in cycles 11299 ... 11305 11307, expected 11299 to
11306"; the bench before that commit passed on it.

The top's mutant check on da35fdb (845 s) caught 31 of 32 drawn mutants, one
set aside by rule (an SRAM enable) and one proved equivalent, and 19 of 20 in
control. The survivor, ``u_mid.head_lane_valid[10]`` stuck at 1 in the
lane-used term of the mid station's copy 1, port 2, only keeps that lane's
clock gate open: the lane registers then load in cycles where neither
slice 2 nor slice 3 has a lookup on port 2, and in those cycles their valid
bit is 0, so ``mtc_slice_input`` neither queues nor bypasses the lane. No
slice state and no output changes. The check could not prove this itself.
Moved by hand to the 32 places of the same term, the mutant was caught at
19; it is never caught at positions 0 and 1, so another draw can miss it.
