Unknown control outputs in four-state simulation
================================================

The bench passed all 12 runs in the two-state simulator but failed 10 of 12 in
the four-state simulator on commit 200142c (``make bench-four-state``, seeds 1
and 2; until c664ca7 the simulator's seed did not reach the bench, so both
seeds ran the same bench)::

    ERROR at 181.485 ns: unknown control output: req_ready 1111 rsp_valid 000x miss_valid 0 fill_ready 1 bvh_in_ready 1 bvh_out_valid 0
    ERROR at 268.398 ns: STATUS read 0000000X, expected 00000000
    ERROR at 406.593 ns: unknown control output: req_ready 0100 rsp_valid 0011 miss_valid x fill_ready 0 bvh_in_ready 1 bvh_out_valid 1
    seed1: 2 passed, 10 failed

This is the one recorded failure of the four-state check.

Cause
-----

The register port's request flop on ``clk_csr`` is reset on the third
``clk_csr`` edge (28.2 ns), but the core domain had left reset at 23.6 ns. In
between the synchronized request was unknown, so the core side took an unknown
``CTRL`` write. Its ``INJECT`` bit armed an unknown parity flip, the next fill
was written with an unknown parity bit, and the first hit on that line made
``rsp_valid`` unknown. In silicon this is a random control write at power-up.

Fix
---

``rst_csr_n`` also passes a two-flop synchronizer into ``clk_core``, and the
core side takes a request only while the register port is out of reset
(fc6ced3). All 12 runs then pass in four states for seeds 1 and 2, and from
random two-state start values of ``mtc_top``. SRAM read data, which the models
make unknown after an edge without ``ce_in``, reaches no control decision: every
use is qualified by a valid bit.
