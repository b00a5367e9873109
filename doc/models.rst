Herse-MTC models
================

Queue sizes and predicted throughput
------------------------------------

The queue depths and credits of the slice and the spine are set with the
cycle-level performance model ``model/perf.py``. The RTL uses these values.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - size
     - value
     - where
   * - input queue depth
     - 16
     - slice, lookups taken from the four request lanes
   * - request credits per slice
     - 16
     - head, equal to the input queue depth
   * - return queue depth
     - 8
     - slice, counting every slot in the pipeline that can still return
   * - fill buffer depth
     - 3
     - slice, one entry a fill until its last ray has been forwarded
   * - fill credits per slice
     - 3
     - foot, equal to the fill buffer depth
   * - replay queue depth
     - 4
     - slice, counting every lookup between issue and compare
   * - request port buffer
     - 2
     - head, one per port, as in the interface
   * - tag write buffer
     - 3 a way
     - slice, one buffer for each tag SRAM (set and tag)

Predicted figures for the sustained workload, from
``python3 model/perf.py --slices 8`` and ``--slices 4``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 8 slices
     - 4 slices
   * - lookups a cycle
     - 3.60
     - 2.68
   * - target with 5% to spare
     - 3.15
     - 2.625
   * - hit rate measured
     - 0.700
     - 0.700
   * - misses a cycle
     - 1.00
     - 0.75
   * - hit latency without contention
     - 10
     - 10

With eight slices the figure is set by the decoder, which takes one miss a
cycle. The miss tables then stay full and about one lookup in seven is
replayed, which the eight-slice bench run will show in ``REPLAYS``.

Performance model
-----------------

``model/perf.py`` steps every rising edge of ``clk_core`` through the hit
pipeline of the plan: the port buffer and register, the head and mid station
lane registers, the slice input queue with its bypass, tag read, compare,
data read and check, the return queue, the return arbiter at the mid station,
and the return lanes to the head. Misses pass the foot's miss arbiter (one
miss a cycle) to a decoder that takes one miss a cycle and offers its fill 24
cycles later, one fill a cycle. Fills pass the foot's fill buffer and the
broadcast, with per-slice fill credits. The spine delays are those of the
plan: pairs 2 and 3 (the lower half of the slices) reach the head and the
arbiter through the mid station, pairs 0 and 1 reach the foot through it.
With four slices, slices 2 and 3 are the lower half.

The model leaves out the data values, parity, invalidate, resets and the
register port. It keeps the miss table, merges, replays and the pseudo-LRU
replacement exactly as the RTL rules below.

Workload
~~~~~~~~

All four ports offer a lookup on every cycle. Each key is drawn uniformly
from a fixed pool of ``N`` keys, with ``N`` = 2926 for eight slices and 1463
for four. Pool entry ``i`` has the mixed key ``h`` with the tag ``i / (64 * S)``
in ``h[35:9]`` and ``i mod (64 * S)`` spread over the slice and set bits
(``h[2:0]`` and ``h[8:3]`` for eight slices, ``h[1:0]`` and ``h[8:3]`` with
``h[2]`` = 0 for four). The port key is ``key_unmix(h)``, and
``workload_key`` in ``model/ref.py`` computes it. Every set then holds five or
six pool keys, so once warm every set is full and a lookup hits with
probability 2048/2926 (eight slices) or 1024/1463 (four), both 0.700.

The hit rate is measured as returns with ``rsp_hit`` high divided by all
returns in the measured window. Merged lookups count as misses. The model
starts with every set filled from the pool, runs 20,000 warm-up cycles and
measures 100,000. Lookups a cycle are the lookups taken on all ports in the
window divided by its length. A bench that starts cold must let every set
fill before it measures.

Hit latency
~~~~~~~~~~~

A single lookup to a warm line with no other traffic returns on the tenth
rising edge after its transfer edge, at every slice. The script prints it as
``hit_latency_cycles``.

Rules for the RTL
-----------------

These rules were decided while writing the models. The models hold them and
the figures above depend on them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - topic
     - rule
   * - slot order
     - Each cycle the slice issues one slot: a forward of a fill already
       written, else a waiting fill, else a ready replay, else the oldest
       lookup of the input queue (bypassed when empty).
   * - slot reservation
     - A slot issues only while the return queue entries plus the slots in
       flight that may still return are below 8. A lookup from the input
       queue also needs the replay queue entries plus the lookups between
       issue and compare to be below 4.
   * - request credits
     - The head takes a credit when a lookup enters the lane. The slice sends
       ``lkp_credit`` when the lookup leaves the input queue for tag read.
   * - fill credits
     - The foot takes a credit when a fill enters the broadcast. The slice
       sends ``fil_credit`` when the fill is dropped, when its only ray has
       been forwarded at its compare, or when its last further forward issues.
   * - fill at compare
     - The fill frees its miss-table entry, writes its tag to the way whose
       valid tag equals its own, else the lowest invalid way, else the
       pseudo-LRU victim, forwards its first ray and copies the further rays
       into its fill-buffer entry. Further forwards issue from the next cycle
       on. A lookup of the key after this compare hits.
   * - tag writes
     - The tag SRAMs are single-port and every lookup or fill slot reads all
       four, so a fill's tag write is placed in a write buffer of its way
       (three entries). The buffer is written to the SRAM in a cycle whose
       slot reads no tags (empty or forward). Every compare takes a buffered
       tag of its set in place of the SRAM read. When a fill at compare finds
       its way's buffer full, the next slot is left empty.
   * - replay wake-up
     - A lookup replayed for a fifth ray or a full table waits until a fill
       frees a miss-table entry in the slice. A lookup replayed for a failed
       check is ready at once.
   * - return arbiter
     - Each cycle the ports are taken in a rotating order and each picks, among
       slices not yet granted, the one with the largest pending count for it,
       ties broken round-robin from the last slice it granted. Plain
       round-robin gave about 0.05 fewer lookups a cycle with four slices.
   * - miss arbiter
     - Round-robin over slices with a pending miss, one grant a cycle.
   * - victim
     - A set with an invalid way fills the lowest invalid way first. The
       pseudo-LRU is a 3-bit tree, updated on every hit and fill.
   * - invalidate
     - The slice reports idle only with an empty input queue, replay queue,
       miss table, fill buffer and return queue.

Murphi models
-------------

``make model`` runs the reference model self-test, compiles both Murphi models
with rumur and ``gcc -O2 -mcx16``, checks them on 4 threads and runs the
performance model at both sizes. It needs the rumur package and fails without
it. The build folder is ``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - model
     - states
     - time
     - size
   * - ``mtc_messages.m``
     - 4,132,213
     - 50 s
     - 3 keys (keys 0 and 2 share a tag), 2 ways, 2 entries of 2 rays, 3 rays
   * - ``mtc_pipeline.m``
     - 3,419
     - under 1 s
     - 2 keys, 2 ways, 2 entries of 2 rays, 3 rays, input queue of 2

Both models hold one set of one slice, since slices and sets never share
state. Unused fields are undefined.

Messages
~~~~~~~~

``mtc_messages.m`` treats each step as a message between the ports, the slice,
the decoder and the register port: lookup, replay, miss, fill, return,
invalidate, inject and a core reset with the decoder discarding. A message
that its receiver does not expect in its state is an error (a return to a ray
that is not waiting, a second return for one lookup, a second miss for a key
being decoded). Keys 0 and 2 differ only in a bit that the four-slice tag
leaves out, so the key check, the overwrite of an equal tag and eviction are
all reached. The decoder gives each fill the data of the current epoch, and
the invalidate starts a new epoch. The model checks:

* ownership: one miss-table entry per key, one valid way per tag, and exactly
  one miss, decode or fill in flight for each entry,
* data: a hit carries its key's latest fill, and after the invalidate's
  acknowledge no line or return holds data of the old epoch,
* order: every waiting ray is held in exactly one place,
* deadlock: from every state all rays can be answered (a liveness property).

It leaves out the pipeline timing, the order among ports, the counters and
the register port handshake. A fill with no entry cannot happen while the
decoder discards at a core reset, so the drop is in the model but is not
reached.

Pipeline
~~~~~~~~

``mtc_pipeline.m`` has one rule for each rising edge. A lane may deliver one
lookup and the decoder one fill at each edge. The model holds the input
queue, the slot order, the tag SRAMs with their read register, the tag write
buffer, the valid bits and victim, the miss table, replays and fill forwards,
and checks that every compare sees the current tag of every valid way, one
entry per key, no key both cached and waiting, and that every lookup is
answered.

To stay small it holds one write buffer entry a way and leaves the slot after
a fill empty whenever any buffer is full, leaves out the data read and check
stage, parity, the return queue and its arbiter, reservations and credits,
invalidate and reset.

Findings
--------

The tag SRAMs (``fakeram7_64x28``) have one port. Every slot reads all four of
them, so a fill's tag write cannot share a cycle with the next slot's read.
With the write taken from the slot two cycles after each fill, the four-slice
figure drops to about 2.3 lookups a cycle. The tag write buffer above restores 2.68.
Without the compare's bypass of the buffer, the pipeline model fails at once:
a lookup read in the cycle after a fill of its set compares against the old
tag.

With eight slices the decoder's one miss a cycle limits throughput, and the
miss tables stay full. The design review expected 4 to 8 of 12 entries in use.

Cases for the bench
-------------------

Each case comes from a counterexample or a rule above.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - scenario and expected outcome
   * - lookup behind its fill
     - Port 0 looks up key A (a miss). When the fill of A is taken, port 1
       looks up key B of the same set in the same cycle as the fill reaches
       the slice, and port 2 looks up A one cycle later. B misses or hits by
       its own state, A on port 2 hits with the fill's data, and no set holds
       A in two ways.
   * - fill beside a full write buffer
     - Four fills to keys of one set arrive on four consecutive cycles while
       every port sends lookups of that set. Every lookup gets one return
       with the latest data of its key.
   * - fifth ray
     - Ports 0 to 3 look up key A in one cycle, and port 0 again in the next.
       The fifth lookup is replayed, counted in ``REPLAYS``, and hits after the
       fill with the fill's data.
   * - full miss table
     - Twelve distinct missing keys of one slice, then a thirteenth. The
       thirteenth is replayed until the first fill, then allocates. A hit in
       the same slice returns meanwhile.
   * - aliased tags, four slices
     - Keys A and B differ only in ``h[2]``. Fill A, then look up B: counted
       in ``PARITY``, A's line is invalidated, B misses and is filled into
       the way of the equal tag. A then misses again.
   * - invalidate with misses outstanding
     - Misses for A and B outstanding, write ``INVALIDATE``, then answer the
       fills with data D1. Both rays return D1 before the acknowledge. After
       it, a lookup of A misses and returns the new fill's data D2.
