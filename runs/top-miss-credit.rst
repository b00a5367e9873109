Top: the miss credit counter behind ``miss_ready``
==================================================

The worst setup path of the top's whole sign-off of 2cac5fd ran from the
input ``miss_ready`` into the miss arbiter's credit counter,
``u_foot.u_miss_arbiter.credit[3]``, at -55.2 ps at SS (-65.7 ps at
dc2c113). This record gives the cause, the RTL change and its trial layout.

Cause
-----

``credit`` counts the free places of the miss queue. Each cycle it lost one
for a grant and gained one for the queue's pop:

.. code-block:: systemverilog

   credit <= credit - CREDIT_W'(pick != '0) + CREDIT_W'(queue_pop);

The pop follows ``miss_ready`` (``pop = count != 0 && (!miss_valid ||
miss_ready)`` in the miss queue), and ``miss_ready`` arrives 267 ps into the
cycle by the interface's budget, counted from the clock arrival at the
register that sign-off takes as the mean's reference. In sign-off's path of
2cac5fd the input went through its buffer, an OA21 gate, a repeater, two
full adders, an inverter, an AO33, an XNOR and an OR before the counter's D
pin: 359 ps from the port to the register, whose clock came 58 ps before
the reference register's.

Change
------

``rtl/mtc_miss_arbiter.sv``: the count after this cycle's grant,
``credit_left``, does not depend on the pop, and the pop only selects
between that count and the count plus one:

.. code-block:: systemverilog

   assign credit_left = credit - CREDIT_W'(pick != '0);
   credit <= queue_pop ? credit_left + CREDIT_W'(1) : credit_left;

The function is the same; the bench's runs and the equivalence proofs of CI
cover it.

Trial layout
------------

The change on top of 2cac5fd, built from synthesis on three threads (the
README's build uses eight, so the layout of the commit that carries the
change is not this one), then a sign-off run of the ``slack`` group alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 2cac5fd, whole sign-off
     - trial with the change, ``slack`` alone
   * - flow, ECO stage: setup WNS, TNS, hold
     - -58.0 ps, -3.25 ns, +5.4 ps
     - -50.1 ps, -1.94 ns, +5.6 ps
   * - sign-off setup, func SS: WNS, endpoints, TNS
     - -55.2 ps, 68, -1.10 ns
     - -47.3 ps, 48, -0.83 ns
   * - ``miss_ready`` to ``credit[3]``
     - -55.2 ps
     - +0.6 ps
   * - sign-off hold, func and shift, FF
     - -7.8 ps on 59 endpoints
     - -0.4 ps on 3 endpoints
   * - worst setup path
     - ``miss_ready`` to ``credit[3]``
     - ``bvh_in_valid`` to the foot BVH gate's enable

The hold figures differ from layout to layout by more than the change
could cause: they are on the head's request inputs, whose window between
the input's setup share and the spine's hold budget is narrow, and which
move with every new placement.

The layout of the commit that carries the change was not built or signed
off in this record.
