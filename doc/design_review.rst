Herse-MTC design review
=======================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. The findings below were fixed in
the plan, and each is covered by a bench run, a script or a layout run. A second
reading of the plan added S1 to S3. S4 and S6 record changes made after the
first placement, and S5 a weakness that the bench found. T1 to T9 come from a
review of the routed top of the 548 x 795 um outline (commit 9378364), and U1
to U8 from a reading of the tall outline's floorplan and clock plan against
the requirements and the specification alone, before it was laid out. V1 to
V6 are faults that directed inputs showed on the RTL and scripts of 84a0ebd,
after release 1.0. A bench run is named by its plusarg (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The kit's model of ``fakeram_256x128`` ORs a write into the old word.
       A second fill of one set and way stores the OR of old and new data, fails
       its check, and every later hit on it becomes a miss.
     - Overwriting models of both SRAMs, used in every simulation. Read data is
       used only in the cycle after an enabled edge.
     - ``test=refill``; the four-state reset run
   * - R2
     - serious
     - An invalidate clears the valid bits while a miss for K is in flight, and
       the late fill writes K back with data from before the invalidate.
     - The invalidate holds ``req_ready`` low, waits until every slice is empty,
       clears the valid bits, then acknowledges.
     - ``test=invalidate``
   * - R3
     - serious
     - With four slices, one bid per slice a cycle makes the return side a 4 x 4
       switch that saturates below the 2.5 lookups a cycle required.
     - A matching over per-slice, per-port pending counts; the slice sends its
       oldest return for the granted port.
     - performance model at 4 and 8 slices; ``test=workload``; the four-slice
       throughput script
   * - R4
     - serious
     - A one-cycle path from pair 3 to the head (750 um) misses the slow corner.
     - The mid station registers lanes, grants, fills and misses between pairs 1
       and 2, so no one-cycle spine path exceeds about 400 um, at a hit latency of
       10 cycles.
     - placed and routed timing of the top at SS, lane, grant and fill paths in
       a run record
   * - R5
     - serious
     - The 4,700 spine wires need M3 as well, and a 750 um M3 wire is too slow.
     - Segments of at most 400 um, and a 130 um spine.
     - global-route congestion map and overflow of the top, in a run record
   * - R6
     - moderate
     - If a fill waits for a free slot, a saturated slice never drains its miss
       table, fill credits run out and the block deadlocks.
     - A waiting fill takes the next slot ahead of replays and the input queue.
     - the pipeline model's deadlock check; ``test=workload`` with a watchdog;
       the four-slice throughput script
   * - R7
     - moderate
     - One tag in two valid ways of a set makes an OR-encoded hit read a third
       way, which fails its check and replays for ever.
     - A fill whose tag is valid in the set overwrites that way; a fill with no
       entry is dropped.
     - assertion of at most one hit way in the slice; aliasing keys in
       ``test=collide``; core reset with a miss outstanding in ``test=reset_core``
   * - R8
     - moderate
     - A request held high until its registered grant arrives is granted two or
       three times.
     - One-cycle request pulses and pending counts at the arbiter.
     - ``test=latency``: one miss transfer for an isolated miss, one return for
       an isolated hit, no unknown ray tag in any run
   * - R9
     - moderate
     - Counters on ``clk_csr`` miss most one-cycle ``clk_core`` pulses, and
       control bits enter ``clk_core`` with no synchronizer.
     - Registers on ``clk_core``; only the request and acknowledge cross, through
       two-flop synchronizers.
     - counters read back after ``test=workload``; the crossings check of
       ``signoff``
   * - R10
     - moderate
     - A built-in SRAM clock offset plus the flop spread exceeds the 60 ps skew
       limit inside a slice.
     - SRAM clock pins on the register tree, at most 15 ps early; hold at their
       inputs met with buffers.
     - the project's skew script with SRAM pins included; its hold-buffer area
       script
   * - R11
     - moderate
     - The slice's M6 supply straps and the top's M8 straps both run
       horizontally, so most slices get no vias to M8.
     - Sparse vertical M7 straps over the slices join M8 to every M6 strap.
     - ``signoff`` grid and ir checks at the top; per-instance IR figures
   * - R12
     - minor
     - The top's lane gates, registers and repeaters come to about 52,000 placed
       cells, not 35,000.
     - 35,000 synthesized and about 55,000 placed cells at the top; the slice
       count is chosen on placed-cell estimates.
     - cell counts at synthesis and placement in the runs table
   * - S1
     - serious
     - A fill that the decoder held through a core reset enters after a later
       invalidate. Written as valid, it puts old vertices in the cache; if the
       key was looked up again first, it completes the new entry with old data.
     - The decoder must discard its misses and held fills during a core reset
       (interface specification). A fill with no miss-table entry is dropped, not
       written.
     - ``test=invalidate`` (stale fill after an invalidate);
       ``test=reset_core``
   * - S2
     - serious
     - A register port reset during an invalidate drops the request; a read
       started just after the reset takes the invalidate's late acknowledge and
       returns wrong data.
     - The core side finishes an operation whose request fell without
       acknowledging it, and takes the next request as new. The register side
       raises a request only while the synchronized acknowledge is low.
     - ``test=reset_csr``
   * - S3
     - moderate
     - Fed along the whole length of its M6 straps, the slice's own IR analysis
       misses the drop along M6 between two M7 straps, so a slice and top that
       each pass can together exceed 3%.
     - The M7 straps stand at fixed positions in slice coordinates, and the
       slice's analysis is fed only at those crossings.
     - the slice's ``ir`` check fed at the crossings; the project's IR sum
       script
   * - S4
     - moderate
     - Placed at 458 x 795 um, one mid station register driving the request
       lanes of all eight slices, and the foot's fill register driving pairs 2
       and 3 and the mid station, missed the slow corner by up to 146 ps on wire
       alone.
     - Broadcast registers copied a pair; pair 2 takes its fill from the mid
       station, one cycle later, and returns its credit there. Hit latency is
       unchanged at 10 cycles.
     - placed timing of the top at SS in the runs table; every bench run, the
       four-slice throughput script
   * - S5
     - minor, open
     - Found by the bench while testing the abandoned-request rule: with
       ``clk_core`` slowed to the speed of ``clk_csr`` (15 to 25 ns, or 100 MHz
       with a one-cycle ``rst_csr_n`` pulse), the core side can miss the
       request's low phase between an abandoned access and the next one, and the
       next access is acknowledged with the abandoned read's data. At 1.50 GHz,
       and at 100 MHz with a reset of two ``clk_csr`` cycles, it passes.
     - None yet. ``clk_core`` runs only at 1.50 GHz in functional use; scan shift
       exercises no register access.
     - ``test=reset_csr`` covers the passing conditions; the failing ones are
       not in the bench
   * - S6
     - serious, open
     - The first placed top, at the plan's 130 um spine, counted up to 6,633
       nets across the spine against the plan's 4,700 and overflowed global
       routing by 52,048 tracks at the spine's mouth under the head strip.
     - The spine is 210 um (97 tracks of overflow placed, 147 after the clock
       tree), so the outline is 548 x 795 um, 1.45 times as tall as wide
       against the specification's about twice. A narrower, taller slice would
       restore the ratio; done in T2.
     - congestion maps at 130, 170 and 210 um in the top's run record
   * - T1
     - serious
     - Ports 0 and 3 had their pins in the die's outer quarters, 150 to 200 um
       from the spine, so their return wires and part of the BVH bus turned
       inside the 40 um head strip. The corner held 200 tracks of global-route
       overflow, 14,344 router markers, 1,043 LVS shorts and the worst head
       paths.
     - Top and bottom pins in windows over the spine, 15 um beyond it on
       either side, ports 0, 1, BVH, 2, 3 from left to right; the head's
       registers in a region under the windows.
     - global-route overflow and congestion map of the top in
       ``runs/tall-outline.rst``
   * - T2
     - serious
     - The outline was 1.45 times as tall as wide against about twice.
     - Slices of 128 x 220 um at the same area, so the block is 488 x 959.84 um,
       1.97 times as tall as wide, with plain channels of at most 10 um.
     - the floorplan check's ratio and channel rules (``make top-check``,
       ``make top-check-bad``)
   * - T3
     - serious
     - Clock insertion was 657.7 ps against 650 ps, and a taller outline
       lengthens a trunk from the bottom edge.
     - An insertion budget in the specification, and ``clk_core`` on the left
       edge level with the mid station, so the trunk reaches the spine's
       midpoint in two stages.
     - the top's clock reports at every stage; flat timing's clock limits
   * - T4
     - moderate
     - Nothing repaired slew or load after global routing, which left 624
       pins over the slew limit.
     - Slew and load repair in the global-route stage, ahead of timing repair.
     - ``electrical`` of the top's sign-off
   * - T5
     - serious, open
     - The top's static drop was 5.54% on VDD and 7.08% on VSS against 2%.
     - Not fixed. The solver ties each slice's 119.1 mW through 1 mOhm to
       every shape of the slice's supply pins, so the slice acts as one
       shorted node, and 11 mA run along 1.6 um M9 straps near the bumps.
       M9 straps of 2 um, the technology's maximum, took VDD to 5.75%
       (a5bc103); M8 straps every 10 um broke routing in the head, and 2 um
       M8 straps left the grid's channel straps too close (run record Top:
       clock port driver, trunk layers and the upper supply straps). With
       each slice's power drawn at its 408 crossings instead, the drop is
       9.85% and 10.08%, worst at the slices' outer M6 straps, whose M7
       straps end short of the nearest M8 strap; the top's own cells alone
       reach 4.1% at the bottom edge (run record Top: repair on extracted
       wires and the mid station's return lane clock). The VDD bumps stood
       8 to 20 um from the nearest VDD M8 strap, so their current ran along
       M9 first; bumps moved onto M8 crossings of their rail took VDD to
       3.97%, and with an M8 strap of each rail every 20 um as well (2cac5fd)
       the drop was 2.21% on VDD and 3.08% on VSS, worst near the bottom edge
       below the lowest bump rows (run record Top: supply bumps on M8
       crossings and M8 every 20 um). With every pad inside the die (V6) the
       drop is 2.45% on VDD and 2.44% on VSS, worst at the nodes of the right
       column's slices (run record Mends of the request credits, register
       handshake and miss table, and their layout).
     - ``ir`` of the top's sign-off
   * - T6
     - moderate, open
     - Sign-off read hold -23.4 ps on scan inputs of the mid station, the flow
       -13.8 ps on the same paths. The flow's own extraction spreads a clock
       net's coupling capacitance where sign-off's lumps it, which makes each
       trunk stage 1 to 2 ps slower in sign-off. Chains stitched by location
       pass between registers of the upper and lower mid taps.
     - The slice delays its scan inputs short of hold after routing. For the
       top, not yet fixed.
     - ``slack`` of both levels' sign-off
   * - T7
     - minor
     - The return arbiter granted a second return to one port three cycles
       after the first.
     - A pulse that loses its port waits one cycle in a register and is
       granted from there.
     - ``test=latency`` (every pair of slices on one port); ``make bench-bad``
   * - T8
     - minor
     - 914 markers of M4.W.3 near (139, 107) um: the tag SRAMs' straps took a
       wide M4 to M5 via whose pad has the height of the macro's supply pin.
     - The tag straps take the data SRAMs' two-cut via.
     - ``drc`` of both levels' sign-off
   * - T9
     - minor
     - The size estimates (35,000 cells a slice and at the top) compare with
       38,921 and 48,057 synthesized cells.
     - The specification's size table gives the placed counts and their
       causes; eight slices are kept for the throughput goal.
     - cell counts in the runs table
   * - U1
     - serious, fixed
     - The port wire from the left edge to the trunk's first buffer is 141 um,
       driven by the BUFx2 that the constraints gave every input. Its delay
       (104.6 ps at the first clock-tree estimate) ate the side entry's saving.
     - The trunk's first buffer stands at the pin, on eleven short rows in
       the left edge channel level with the channel between pairs 1 and 2,
       and drives the 141 um wire (twice the width and spacing) to the
       spine. ``clk_core`` is then driven by the ``BUFx2_ASAP7_75t_R`` that
       the limits give every input, and sign-off's constraint check passes
       (early run of the top after this change, 23 of 23 items). An earlier
       fix drove ``clk_core`` as from the parent's clock tree
       (``BUFx16f_ASAP7_75t_SL``), which the limits do not allow.
     - the top's early sign-off; the top's trunk report
   * - U2
     - moderate, open
     - A slice boundary path from pair 1 to the head is about 680 um, and 100
       ps in the slice, about 440 ps in the spine and 20 ps of uncertainty
       leave about 50 ps for skew and derate against the 90 ps skew target.
     - None in the plan. The spine's taps are padded to the slice pins'
       arrival plus the slice's tree, so boundary registers stand near the
       slices' mean.
     - boundary slack per instance from flat extracted timing
   * - U3
     - moderate
     - The one-cycle segments are 468 and 475 um, over the 400 um that was
       shown to fit without repeaters.
     - The specification gives 475 um, with repeaters on every spine net over
       400 um, which repair inserts.
     - the top's timing at SS in its run record
   * - U4
     - moderate
     - The top edge's windows need about 63% of M7's tracks free.
     - The top's M7 straps stand 10 um apart, 0.544 um wide, about 5% of the
       layer.
     - pin placement of the top with the grid in place
   * - U5
     - minor
     - Pairs 230 um apart put each pair's slice pins at a different offset
       from the top's M4 and M6 tracks.
     - Pairs stand on an 8.64 um grid (the least common multiple of the row
       height and the M4 and M6 pitches), 224.64 um apart, so the channels
       are 4.64 um.
     - the floorplan check's channel rules; the top's router markers
   * - U6
     - minor
     - Bottom pins under a slice column leave the 765 fill wires about 550
       usable horizontal tracks in the foot strip.
     - The bottom pins stand in windows under the spine, as the top's do.
     - the floorplan check's pin rules; the top's congestion map
   * - U7
     - minor, open
     - The top's 2% IR share was not shown for the new outline.
     - Run on the new outline; see T5.
     - ``ir`` of the top's sign-off
   * - U8
     - minor
     - The strip above the SRAM tiers and the trunk length from the bottom
       centre were misstated.
     - Corrected in the specification.
     - none needed
   * - V1
     - serious
     - Four ports offer lookups of one busy slice every cycle. The crossbar
       gave each returned credit to the lowest-numbered port asking, so port 0
       took 3,998 lookups in 4,000 cycles and ports 1 to 3 waited with
       ``req_ready`` low for 3,993 cycles.
     - Each slice serves the waiting ports in a rotating order that starts
       after the port it served last. A head lookup waits behind at most three
       lookups of other ports to its slice (interface, Lookups and returns).
     - ``test=share``; ``make bench-before``
   * - V2
     - serious
     - A core reset during a register access cleared the acknowledge and the
       read data while the register port still held its request. The access
       was then carried out again after the reset, an INVALIDATE after its
       acknowledge, and a read of ``ID`` could return 0.
     - The handshake's state (access carried out, acknowledge, read data) is
       kept through a core reset and falls only with the synchronized request.
     - ``test=reset_access``; ``make bench-before``
   * - V3
     - minor
     - A lookup of a new key reached compare in the cycle after the fill that
       freed an entry of a full miss table. It was replayed, missed the fill's
       wake-up and slept until another fill of its slice arrived.
     - An entry released by the previous compare counts as free.
     - ``test=replay_wake``; ``make bench-before``
   * - V4
     - minor
     - A fill that no miss asked for, meeting the allocation of its key in the
       next compare, took the first ray of the entry's previous key and
       returned to an old ray tag. The new lookup was never answered.
     - An entry allocated by the previous compare gives its first ray from the
       update in flight.
     - ``test=unasked_fill``; ``make bench-before``
   * - V5
     - minor
     - The top's flow gate judged the router markers of the route stage,
       although the ECO stage routes again after its edits and repair rounds.
     - The ECO counts the markers after its last round into its own report,
       which the gate judges.
     - ``make top-gate``
   * - V6
     - minor
     - 48 VDD supply pads at the side edges overhung the die by 2 and 6 um in
       the drop analysis, while the bottom edge followed another rule.
     - One rule at every edge: a pad centred on an M9 and M8 crossing of its
       rail and wholly inside the die.
     - ``ir`` of the top's sign-off
