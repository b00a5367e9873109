Sustained workload below the specification
==========================================

The first complete RTL (spine f901d36, slice c5187de) ran the bench's workload
(``+test=workload``, eight slices, pool of 2,926 keys, all four ports offering
every cycle, decoder answering after 24 cycles) at 2,458, 2,464 and 2,401
lookups per 1,000 cycles over three seeds, against 3,000 required and 3,600
predicted by the performance model. Four slices gave about 2,330 against 2,500.

Cause
-----

Counters added to a scratch copy of the bench showed ``fill_ready`` low in
4,383 of 8,000 measured cycles, while the fill held at the foot waited for a
slice's fill credit in only 0.9% of cycles. The registered ``fill_ready`` fell
whenever the input register and the held register would both be full, even
when the held fill was leaving in the next cycle. That capped fills, and so
misses, at two every three cycles (0.66 a cycle measured). The miss tables then
stayed full, lookups were replayed, and the replay limit blocked the input
queues about 24% of the time.

Fix
---

``fill_ready`` now stays high when the held fill leaves in the next cycle
(a0a2b8e). Fill and lookup credits are also used one cycle sooner, and a slice
may issue a fill every two cycles instead of every three.

.. list-table::
   :header-rows: 1

   * - slices
     - before
     - after
     - required
     - model
   * - 8
     - 2,458 / 2,464 / 2,401
     - 3,661 / 3,606 / 3,593
     - 3,000
     - 3,600
   * - 4
     - 2,337 / 2,321 / 2,319
     - 2,606 / 2,572 / 2,573 / 2,634 / 2,619
     - 2,500
     - 2,680

The four-slice figure passes the specification's 2,500 but sits about 1% under
the 2,625 that the performance model was sized for (5% to spare). Slices idle
for want of a request (head ports blocked on credits) about 10% of cycles,
upper slices short of return space 3.6% and tag write buffers full 1.5%.
