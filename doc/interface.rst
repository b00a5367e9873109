Herse-MTC interface
===================

This document gives what is seen at the ports and registers of ``mtc_top`` and
of the slice partition ``mtc_slice``. It is written to be verified from. All
ports but the register port are timed on ``clk_core``, and every transfer on a
valid/ready pair happens on a rising edge of ``clk_core`` where both are high.
Buses of the four traversal ports are packed, port ``p`` in bits
``[W*p+W-1:W*p]`` of a bus of width ``4*W``.

Keys and slices
---------------

A key is 36 bits. The block mixes it with the invertible function ``H`` below
and works with the mixed key ``h`` from then on. With eight slices, ``h[2:0]``
selects the slice, ``h[8:3]`` the set and ``h[35:9]`` is the stored tag. With
four slices, ``h[1:0]`` selects the slice, ``h[8:3]`` the set, and ``h[2]`` is
not stored in the tag. The data line holds the whole mixed key, which is
compared on every hit. ``miss_key`` carries the original key again.

``H`` is three shift-and-XOR steps on 36 bits (``<<`` drops bits above bit 35)::

    a = k ^ (k >> 18)
    b = a ^ (a << 9)
    h = b ^ (b >> 5)

Each step is invertible, so ``H`` is a permutation of the key space, and
uniformly distributed keys stay uniform over slices and sets.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.50 GHz in ``func``, 100 MHz in ``shift``
   * - ``clk_csr``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core domain reset, active low, asynchronous at the port
   * - ``rst_csr_n``
     - in
     - 1
     - register port reset, active low, asynchronous at the port
   * - ``req_valid``
     - in
     - 4
     - lookup offered on port ``p``
   * - ``req_ready``
     - out
     - 4
     - port ``p`` takes the lookup
   * - ``req_key``
     - in
     - 4x36
     - key of the lookup
   * - ``req_tag``
     - in
     - 4x16
     - ray tag, returned unchanged with the answer
   * - ``rsp_valid``
     - out
     - 4
     - a return on port ``p``; there is no ready
   * - ``rsp_hit``
     - out
     - 4
     - 1 for an answer read from the cache, 0 for one forwarded from a fill
   * - ``rsp_tag``
     - out
     - 4x16
     - ray tag of the lookup
   * - ``rsp_data``
     - out
     - 4x720
     - vertex block of the key
   * - ``miss_valid``
     - out
     - 1
     - a miss key for the micromesh decoder
   * - ``miss_ready``
     - in
     - 1
     - the decoder takes the miss
   * - ``miss_key``
     - out
     - 36
     - the original key
   * - ``fill_valid``
     - in
     - 1
     - a decoded block from the decoder
   * - ``fill_ready``
     - out
     - 1
     - the block takes the fill
   * - ``fill_key``
     - in
     - 36
     - key of the fill, equal to the miss key it answers
   * - ``fill_data``
     - in
     - 720
     - 15 vertices of three FP16 coordinates
   * - ``bvh_in_valid``
     - in
     - 1
     - BVH node from the L1
   * - ``bvh_in_ready``
     - out
     - 1
     - high whenever the core domain is out of reset
   * - ``bvh_in_data``
     - in
     - 512
     - BVH node
   * - ``bvh_out_valid``
     - out
     - 1
     - BVH node towards the traversal units, through three stations
   * - ``bvh_out_data``
     - out
     - 512
     - BVH node
   * - ``csr_req``
     - in
     - 1
     - register access requested, held until ``csr_ack``
   * - ``csr_write``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - access done, one ``clk_csr`` cycle
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid with ``csr_ack``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode; takes both resets straight from their ports
   * - ``scan_in``
     - in
     - ``NUM_SLICES*8+9``
     - chain inputs: eight a slice, then eight core chains of the spine, then one ``clk_csr`` chain
   * - ``scan_out``
     - out
     - ``NUM_SLICES*8+9``
     - chain outputs, in the same order

The timing budgets of the ports are in the specification. ``rsp_*`` and
``bvh_out_*`` are driven from registers, and so are ``req_ready``,
``fill_ready``, ``bvh_in_ready``, ``miss_*`` and ``csr_ack``.

Lookups and returns
-------------------

A lookup is taken on an edge where ``req_valid[p]`` and ``req_ready[p]`` are
both high. Every lookup taken gets exactly one return on the same port, with
its ray tag, ``rsp_hit`` and the data of its key. A traversal unit reserves a
slot for each ray tag it sends, because returns have no ready. Without
contention, a hit returns 10 cycles after its request edge (``rsp_valid`` is
high after the tenth rising edge counted from the transfer edge). A miss
returns when its fill has been written, after the decoder's latency.

``req_ready[p]`` falls when the port's two-entry input buffer is full, which
happens when the slice of the lookup at its head has no input-queue credit,
while an invalidate is in progress, and while the core domain is in reset.
The ports whose head lookups wait for one slice share its credits in turn. Each
slice serves the waiting ports in a rotating order that starts after the port
it served last, so a head lookup waits behind at most three lookups of other
ports to its slice, and is taken within four of the slice's credits. A port's
own lookups are taken in order.
Returns on one port from one slice keep the order in which that slice found
them ready. Returns from different slices, and on different ports, come in no
fixed order.

Misses and fills
----------------

Each miss-table allocation sends exactly one miss transfer, with the original
key. The decoder must answer every miss with exactly one fill of the same key,
in any order, and may hold a fill while ``fill_ready`` is low. A fill is
written to the slice of its key and forwarded to every ray waiting on that
key, one return a cycle. ``miss_valid`` stays high with the same key until
``miss_ready`` is seen. Misses leave in the order in which the block takes
them from the slices, round-robin over the slices that have a miss waiting,
so a slice with a miss waiting sends it before any other slice sends two.

While the core domain is in reset, the decoder must discard every miss it has
taken from the block and every fill it holds for the block, because the miss
tables are empty after reset and their rays are gone. As a second guard, a fill
that finds no miss-table entry for its key is dropped: it is not written, it
returns nothing, and it is counted in ``DROPPED``.

A fill's data is written with 12 even-parity bits, one for each 64 bits of the
768-bit line (720 bits of data, then the 36-bit mixed key and the 12 parity
bits). A lookup that finds a line whose parity or stored key is wrong is
counted in ``PARITY``, invalidates the line, and is replayed. It then misses
and is answered by a fill like any other miss.

BVH pass-through
----------------

A node passes three stations, at the foot, the middle and the head of the
spine. The foot's station captures it on its transfer edge, the mid station on
the next edge and the head's on the one after, and the head's station drives
``bvh_out_*``. So a node taken on edge 0 is on ``bvh_out_*``, unchanged, after
edge 2, in the same cycle counting as a return 10 cycles after its request
edge. There is no back-pressure, so ``bvh_in_ready`` is high whenever the core
domain is out of reset. ``bvh_out_valid`` is low during a core reset and until
the first node taken after it arrives.

Register port
-------------

The register port is a request/acknowledge handshake on ``clk_csr``. The
requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata``, and holds all four until ``csr_ack`` is high on an edge of
``clk_csr``. ``csr_ack`` is high for one cycle, and ``csr_rdata`` is valid in
that cycle. The requester may then start the next access at once, by holding
``csr_req`` high with new address and data. An access takes four to six
``clk_csr`` cycles, from the first edge of ``clk_csr`` that samples ``csr_req``
high to the edge that samples ``csr_ack`` high, and an invalidate lasts until
the miss tables have drained.

The registers themselves are on ``clk_core``. The request crosses into
``clk_core`` and the acknowledge back, each through a two-flop synchronizer.
The address, write data and read data cross while the handshake holds them
stable.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4D54_43\ ``nn``, where ``nn`` is ``NUM_SLICES``
   * - 0x04
     - ``CTRL``
     - W
     - bit 0 ``INVALIDATE``: write 1 to invalidate every line; bit 1
       ``INJECT``: write 1 to make the next line written in each slice carry a
       wrong parity bit; bit 2 ``CLEAR``: write 1 to clear every counter. Reads 0.
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``: a lookup, miss or return is in flight in some slice; bit 1
       ``INJECT_ARMED``: some slice still holds an injection
   * - 0x10
     - ``LOOKUPS``
     - RO
     - lookups taken on all request ports
   * - 0x14
     - ``HITS``
     - RO
     - returns with ``rsp_hit`` high
   * - 0x18
     - ``MISSES``
     - RO
     - miss-table allocations, equal to miss transfers
   * - 0x1C
     - ``FILLS``
     - RO
     - fills taken on the fill port
   * - 0x20
     - ``RETURNS``
     - RO
     - returns on all ports
   * - 0x24
     - ``MERGES``
     - RO
     - lookups merged into an existing miss-table entry
   * - 0x28
     - ``REPLAYS``
     - RO
     - replays of lookups whose entry held four rays or whose table was full, one
       for each replay
   * - 0x2C
     - ``PARITY``
     - RO
     - lookups that found a line with a wrong parity or key
   * - 0x30
     - ``DROPPED``
     - RO
     - fills dropped because they found no miss-table entry

Counters are 32 bits, wrap, and clear on a core reset and on ``CTRL.CLEAR``.
Counters are updated some cycles after their events, so a read taken while
traffic runs may leave out the most recent ones.
A read of an unmapped address returns 0, and a write to it or to a read-only
register is acknowledged and has no effect. A write's acknowledge comes after
its effect: after ``INVALIDATE`` it comes once every line is invalid.

Invalidate
----------

A write of ``CTRL.INVALIDATE`` holds every ``req_ready`` low, lets every
lookup already taken finish, waits until every miss table is empty and every
return has left the block, then clears all valid bits in one cycle and
acknowledges. Every lookup taken before the write's acknowledge is answered
with the data it would have had without the invalidate, and no return after the
acknowledge carries data from before it. Fills keep being taken throughout, so
the invalidate ends once the decoder has answered its misses.

Reset of one domain alone
-------------------------

Each domain has its own reset, taken through a two-flop synchronizer. The core
reset then passes a register pipeline to the slices and the spine, timed so
that every register of the core domain enters and leaves reset on one edge:
the sixth rising edge of ``clk_core`` after ``rst_core_n`` changes, counting
the first edge after the change as the first. The register port reset takes
effect on the third rising edge of ``clk_csr`` after ``rst_csr_n`` changes. In
each case it is one edge later when the port changes within a setup time of an
edge. With ``scan_mode`` high both resets skip their synchronizers, and the core
reset takes effect on the fourth edge.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - core reset (``rst_core_n`` low), ``clk_csr`` running
     - register port reset (``rst_csr_n`` low), ``clk_core`` running
   * - ``req_*``
     - ``req_ready`` low; lookups taken before are dropped without a return
     - unaffected
   * - ``rsp_*``
     - ``rsp_valid`` low
     - unaffected
   * - ``miss_*``
     - ``miss_valid`` low; the decoder discards misses taken before
     - unaffected
   * - ``fill_*``
     - ``fill_ready`` low; the decoder discards fills it holds
     - unaffected
   * - ``bvh_*``
     - ``bvh_in_ready`` and ``bvh_out_valid`` low
     - unaffected
   * - ``csr_*``
     - an access waits, ``csr_ack`` low, and is carried out and acknowledged after
       the reset. An access carried out before the reset is acknowledged after
       it, with its read data, and not carried out again, and the reset clears a
       write's effect
     - ``csr_ack`` low; an access in progress is abandoned
   * - registers
     - counters, valid bits, pseudo-LRU state and armed injections cleared
     - unaffected, an invalidate in progress completes

After a core reset, every line is invalid and every miss table is empty. The
first cycle after a reset ends accepts transfers on every port. When the
register port is reset during an access, the core side finishes any operation
it has started, but does not acknowledge it. It takes the next request as a new
access, which waits until the abandoned operation has finished, so an access started in the first cycle after the reset is carried out
and acknowledged with its own data. A write that was abandoned may or may not
have taken effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two ports send one key in one cycle
     - both are taken. The slice queues them in port order, the first allocates
       a miss-table entry and the second merges into it. Both get a return with
       the fill's data. The order of the two returns is free.
   * - a lookup against its own key's fill
     - the fill is written in the slice pipeline ahead of the lookup or behind
       it. Ahead, the lookup hits the new line. Behind, the lookup merges into
       the entry and the fill forwards to it. Either way it gets one return,
       with the fill's data.
   * - two fills to one set
     - they pass the slice pipeline one after the other. A fill whose tag is
       valid in the set overwrites that way, otherwise it takes the
       pseudo-LRU victim, and the second fill chooses after the first one's
       update. A set never holds one tag in two valid ways.
   * - a fifth ray on one key
     - the lookup is replayed until the entry is filled, and then hits.
   * - a full miss table
     - a lookup of a new key is replayed until an entry frees, then allocates.
       Lookups that hit or merge are not held up by it while fewer than four
       replayed lookups wait in the slice. With four waiting, the slice takes
       no lookup from its input queue until a fill frees an entry.
   * - invalidate with misses outstanding
     - as described under Invalidate: the misses complete and are forwarded first.
   * - a fill with no entry
     - dropped and counted in ``DROPPED``; ``fill_ready`` is not held up.
   * - several slices return to one port
     - the arbiter grants the port to one slice each cycle, and the other returns
       wait. A waiting return is granted in the next cycle unless its port or its
       slice is granted to another return in that cycle (see Slice partition
       ports). The order across slices is free.
   * - a register access during a core reset
     - the access waits, and is carried out and acknowledged after the reset.
       One carried out before the reset is acknowledged after it and not
       carried out again.
   * - a hit on a line with a wrong parity bit
     - counted in ``PARITY``, the line is invalidated, the lookup is replayed,
       misses and is answered by a fill.

Slice partition ports
---------------------

``mtc_slice`` has all its ports on its inner edge. Every input and output is
registered inside the slice, next to its pin. The slice carries no identity:
the spine addresses each slice by its own valid lines.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset from the spine's reset pipeline, active low
   * - ``lkp_valid``
     - in
     - 4
     - request lane ``p`` holds a lookup for this slice
   * - ``lkp_hash``
     - in
     - 4x36
     - mixed key on lane ``p``, shared by all slices
   * - ``lkp_tag``
     - in
     - 4x16
     - ray tag on lane ``p``, shared by all slices
   * - ``lkp_credit``
     - out
     - 1
     - one-cycle pulse: one input-queue entry freed
   * - ``ret_req``
     - out
     - 4
     - one-cycle pulse: one return for port ``p`` queued (at most one bit a cycle)
   * - ``ret_grant``
     - in
     - 4
     - registered grant: send the oldest queued return for port ``p`` (at most one bit)
   * - ``ret_valid``
     - out
     - 4
     - the return output holds a good return for port ``p`` (at most one bit)
   * - ``ret_hit``
     - out
     - 1
     - the return output is a hit
   * - ``ret_tag``
     - out
     - 16
     - ray tag of the return output
   * - ``ret_data``
     - out
     - 720
     - data of the return output
   * - ``mis_req``
     - out
     - 1
     - one-cycle pulse: one miss queued
   * - ``mis_grant``
     - in
     - 1
     - registered grant: send the oldest queued miss
   * - ``mis_valid``
     - out
     - 1
     - the miss output holds a granted miss
   * - ``mis_hash``
     - out
     - 36
     - mixed key of the miss output
   * - ``fil_valid``
     - in
     - 1
     - the fill broadcast holds a fill for this slice
   * - ``fil_hash``
     - in
     - 36
     - mixed key of the fill, shared
   * - ``fil_data``
     - in
     - 720
     - fill data, shared
   * - ``fil_credit``
     - out
     - 1
     - one-cycle pulse: one fill-buffer entry freed
   * - ``evt_lookup``, ``evt_hit``, ``evt_miss``, ``evt_merge``, ``evt_replay``, ``evt_parity``, ``evt_drop``
     - out
     - 1 each
     - one-cycle pulses for the counters
   * - ``cfg_invalidate``
     - in
     - 1
     - one-cycle pulse: clear every valid bit
   * - ``cfg_inject``
     - in
     - 1
     - one-cycle pulse: the next line written carries a wrong parity bit
   * - ``cfg_busy``
     - out
     - 1
     - a lookup, replay, fill, miss or return is in the slice
   * - ``cfg_armed``
     - out
     - 1
     - an injection is armed and not yet used
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

The rules below count the edge on which the mid station's arbiter registers a
grant. A grant registered on edge ``x`` is on ``ret_grant`` after edge ``x``
for a slice of pairs 2 and 3, and after edge ``x+1`` for a slice of pairs 0 and
1, which the arbiter grants one cycle later for the same head slot. A return is
waiting from the cycle in which its ``ret_req`` pulse is high until its grant
is registered. On each edge the arbiter registers at most one grant for each
port and at most one for each slice, and it registers a grant for every waiting
return unless, on that edge, it registers a grant of the return's port or of
its slice for another return. So a return whose pulse is high after edge ``e``
is granted on edge ``e+1`` unless its port or its slice goes to another return
there, and a return that waits past edge ``x`` is granted on edge ``x+1``
unless its port or its slice goes to another return there.

A slice's return output is registered on the edge after its grant is
registered, so a return granted to a slice of pairs 2 and 3 reaches the head's
port register two cycles after the slice's return output, through the mid
station, and one from pairs 0 and 1 one cycle after, since the mid station
grants those one cycle later for the same head slot.
