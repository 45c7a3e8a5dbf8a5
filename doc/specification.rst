..
   ==========================================================================
   specification.rst
   Rockfowl-RQS design specification
   ==========================================================================

###########################
Rockfowl-RQS specification
###########################

1 Design
========

Rockfowl-RQS schedules RPC requests onto the 128 host cores of a 400G
SmartNIC by preemptive shortest-remaining-first. The NIC receive pipeline
offers one 64-bit request descriptor per cycle. A spine steers each
descriptor by its flow key to one of eight slices, and each slice serves 16
of the cores. A slice looks up the cost estimate of the request's method,
files the request into a cost-ordered ring and dispatches the cheapest
waiting request to an idle core. When every core is busy and a waiting
request is strictly cheaper than the longest running call, the slice
preempts that call and queues it again. Completions from the host refine the
cost estimate of each method. The two slices of a row steal work from each
other across the spine. Configuration and counters are reached through a
register ring on its own clock.

The block is built in ASAP7 for 850 MHz at SS, 0.63 V and 100 C. The slice
is one hardened partition, placed eight times in two columns around the
spine. At ``NUM_BINS`` 8 the design synthesizes to about 302,000 cells and
40 SRAM macros (section 8.1).

The names in the following table are used unchanged by the RTL, the
constraints, the limits and the flow scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Name
   * - Levels
     - ``rqs_slice`` (hardened partition), ``rqs_top`` (spine logic and
       the eight slices)
   * - Slice instances
     - ``u_slice0`` to ``u_slice3`` in the left column, orientation R0,
       rows 0 (south) to 3. ``u_slice4`` to ``u_slice7`` in the right
       column, orientation MY, rows 0 to 3
   * - Partners
     - slice k and slice k+4, the two slices of one row
   * - Clocks
     - ``clk`` (core, 1.176 ns), ``ring_clk`` (ring, 5.0 ns, asynchronous
       to ``clk``)
   * - Resets
     - ``rst_n`` (core domain), ``ring_rst_n`` (ring domain), both active
       low and asynchronous at the top pins
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 10 ns and
       ``scan_en`` high)
   * - Parameter
     - ``NUM_BINS``, cost bins per class, 8 (accepted range 8 to 16, set
       at the first synthesis, section 8.1). Ring depth is 128 /
       ``NUM_BINS``, which is 16 at 8 bins
   * - Memories
     - ``fakeregfile_128x64`` (1R1W, four per slice, one per service
       class), ``fakeram7_256x32`` (1RW method table, one per slice)

Port lists, message formats, the register map and the outcome of every
collision are given in the interface specification.

2 Data flow
===========

A descriptor enters at the south edge of the die. The ingress head registers
it, hashes its 24-bit flow key to three bits and maps the hash through an
eight-entry remap table to a slice. The descriptor is then broadcast up the
spine in one register-to-register hop, and the station of the target row
takes it into the enqueue FIFO of the target slice. The station forwards it
across the slice boundary.

Inside the slice the request reads its method word (service class and cost
estimate) from the method table, is filed into the ring of its class and cost
bin, and waits. The decision stage selects the best waiting request every
cycle and sends it as a dispatch or preempt message. The message crosses the
slice boundary into the spine, climbs to the egress head at the north edge in
one hop, and leaves on the slice's own dispatch port ``dsp<k>``.

Completions enter at the north edge on one shared port. The egress head
steers each completion by the slice bits of its core number down to the
station of that slice's row, and the station forwards it into the slice. A
completion closes a call, frees its core and gives a measured run time that
refines the method's cost estimate.

The partner link connects slice k with slice k+4 straight across the spine,
registered in both slices and nowhere else. The register ring starts at the
south ``ring_in`` pins, passes the spine's node and then every slice, and
returns to the south ``ring_out`` pins.

3 Slice
=======

3.1 Pipeline
------------

A request passes the enqueue stages E0 to E3 and is then selected in the
decision stages D0 and D1, as listed below. An entry written at E3 can be
selected at D0 of the next cycle, never in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - E0
     - Head of the enqueue receive FIFO. The method table address is driven
       when the arbiter (section 3.8) grants the enqueue read
   * - E1
     - Method word on the SRAM output. The cost bin is computed from the
       cost estimate. A request stalled here keeps its method word in a hold
       register captured in the first stalled cycle
   * - E2
     - Bin and entry registered in a two-entry buffer, so that E1 stalls
       on registered fullness only. Room check on the target ring. A
       request without room holds here
   * - E3
     - Entry written to its class SRAM at its bin's write slot. Ring count,
       nonempty bit and the bin's class order are updated at the end of the
       cycle
   * - D0
     - Decision, the critical one-cycle loop: find-first over the 64
       nonempty bits, class pick from the bin's class order, compare with
       the registered longest running bin, choice of action, pointer and
       bitmap update, class SRAM read address
   * - D1
     - Head entry read, 4:1 class multiplexer, message formed, run table
       updated, message loaded into the dispatch output path

3.2 Units
---------

The slice contains the units listed below, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``rqs_slice``
     - Partition top, reset registers, port registers and receive FIFOs
   * - ``rqs_sched``
     - Nonempty bitmap, ring pointers, counts and reservations, per-bin
       class order, find-first and the decision
   * - ``rqs_run_table``
     - The 16 running calls with their remaining cost counters, bins, age
       order, idle and enable masks, preempt records, and the registered
       longest running bin (a maximum tree over two cycles)
   * - ``rqs_enq``
     - Enqueue pipeline, method table arbiter, refinement engine and queue,
       reset walk of the method table
   * - ``rqs_dispatch``
     - Head read, message build, dispatch output FIFO
   * - ``rqs_steal``
     - Partner request and response logic, parking register for a stolen
       entry
   * - ``rqs_ring_node``
     - Ring-domain node, four-phase request and acknowledge into the core
       domain, configuration and counter registers (also used in the spine)
   * - ``rqs_rx_fifo``
     - Receive FIFO of a registered valid/ready boundary (also used in the
       spine)
   * - Wrappers
     - ``rqs_sram_128x64``, ``rqs_sram_256x32``, ``rqs_clock_gate`` (ICG),
       ``rqs_sync`` (two flops), ``rqs_reset_sync``

3.3 Cost bins and order
-----------------------

The cost bin of a 20-bit cost c is its leading-one position, less the
configured base ``BIN_BASE`` (reset value 4), clamped to 0 ..
``NUM_BINS``-1. A cost of zero has leading-one position 0. With
``BIN_BASE`` at 4 the eight bins cover leading-one positions 4 to 11, so
every cost below 32 cycles is in bin 0 and every cost of 2048 cycles or more
is in bin 7. ``BIN_BASE`` moves this window. The default cost of 1024 cycles
falls in bin 6. A new request takes its class and its
cost estimate from the method word, and its entry starts with remaining cost
equal to the estimate and the preempted flag clear.

Waiting requests are ordered by cost bin, lowest first, and within one bin by
arrival at the slice, across all four classes. Arrival is the cycle in which
the entry is written to its ring. The class chooses only the SRAM, so each
class has a ring of its own in every bin. Each bin keeps the classes of its
entries in arrival order in flops (up to 64 two-bit entries, four classes
of 16 slots), and D0 takes the class at the front of the lowest nonempty
bin. A requeued victim goes to the front of its ring and of its bin's class
order. A stolen entry is appended at the back when it is written (section
3.7).

A running call's remaining cost counts down by one every cycle and saturates
at zero. It equals the remaining cost of the dispatched entry in the cycle
after the call's D1 and is one less in every cycle after that. Its bin is the
bin of its remaining cost. Equal bins are ties, and ties go to the older
arrival, so a tie never preempts. As in the OSoC
scheduler (SCMP Architecture: An Asymmetric Multiprocessor System-on-Chip for
Dynamic Applications, section 4), a call is preempted only when every
resource is in use, the victim is the running call of lowest priority (here
the longest), and two calls of equal priority never displace each other.

3.4 Decision
------------

D0 takes exactly one of the following actions per cycle, in this order of
priority. An idle core is one that is idle and enabled in ``CORE_ENABLE``.

1. Dispatch the best entry to the lowest-numbered idle core (message kind 0).
2. Answer a pending steal request from the partner. The answer is the best
   entry, removed from its ring, when no local core is idle and an entry
   exists, and a refusal otherwise. A refusal takes no decision slot and can
   be sent in any cycle.
3. Preempt, when no core is idle and the best bin is strictly lower than the
   registered longest running bin of the eligible victims, and the victim's
   ring has room. The best entry is sent to the victim's core as a preempt
   message (kind 1).

Eligible victims are enabled, busy cores with no unanswered preempt record
whose call was dispatched at least five cycles earlier. The victim is the
eligible core with the highest bin, and among equal bins the youngest call.
It is found by a maximum tree of two register stages over registered bins,
and each core's bin is computed from its remaining cost less three, so that
the bin reaching D0 is predicted for the cycle in which it is used. D0 checks
the tree's choice against the current state of its core (busy, enabled, no
preempt record), and the preempt condition is evaluated on the predicted
bin. When the check fails or the victim's ring has no room, no preempt is
made in that cycle and no other victim is tried.

Dispatch and preempt need room in the dispatch output path. The slice's
dispatch output FIFO holds four messages, and D0 dispatches or preempts only
while the messages in it and in D1 are fewer than four. Under back-pressure
on the dispatch port the slice stops dispatching and preempting, and keeps
taking requests until their rings fill and processing completions. Every
message starts a new call with a new call id from a 12-bit counter per slice,
0 after reset and incremented by one per message. Each decision gives at most
one message, so the dispatch port carries at most one message per cycle.

3.5 Preemption and completions
------------------------------

A preempt moves the victim from the run table into its core's preempt record.
The record holds the victim's entry with its remaining cost frozen at the
preempt cycle and the preempted flag set, and its call id. In the same cycle
one slot is reserved in the victim's target ring, the ring of its class and of
the bin that the victim tree predicted for its frozen remaining cost (section
3.4). No ring is ever masked, and a call is never queued twice.

A completion is matched by core and call id against the running call and the
preempt record of its core. The outcomes are the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Match and kind
     - Outcome
   * - Running call, finished
     - Core idle. A sample (method, measured cycles) goes to the refinement
       queue unless the entry's preempted flag is set
   * - Running call, yielded
     - Core idle, no sample. The call is closed and not queued again
   * - Preempt record, yielded
     - The victim is written at the front of its ring, the reservation
       becomes the entry, and the record is cleared
   * - Preempt record, finished
     - Record and reservation are dropped
   * - No match
     - Dropped and counted in ``DROP_CPL``

The host answers every call with exactly one completion, finished or
yielded. A preempt message for a call that has already finished is answered by
that call's finished completion.

3.6 Room and ring writes
------------------------

Every ring counts its written entries and its reserved slots together in one
counter. Reserved slots are entries past E2 that are not yet written, preempt
reservations, and a parked stolen entry that has claimed a slot. E2 passes
only when count plus reserved is below 16, the ring depth, and a preempt
needs the same condition for its victim's ring. The entry in E3 is therefore
counted in both checks. When E2 and a preempt want the last slot in one
cycle, the preempt wins and E2 holds. A parked stolen entry claims its slot
only in a cycle in which neither E2 nor a preempt targets its ring.

Each class SRAM has its own write port, and its address is {bin, slot}, a
3-bit bin and a 4-bit slot. Writes to different classes proceed in the same
cycle. For one class the order is requeue, then stolen entry, then enqueue.
A requeue never waits. A stolen entry waits in the parking register and an
enqueue in E3. A bin also takes at most one append to its class order per
cycle, so a stolen entry holds E3 whenever both go to the same bin, whatever
their classes.

A requeue targets the front slot, the one ahead of the head. It is always
written from a register in the cycle after its yielded completion is
matched. In that cycle D0 takes no action (no dispatch, answer with an entry
or preempt) if the requeue lands in the best bin, because the victim goes
ahead of the current front. The victim is selected first from the next
cycle. The 1R1W SRAM is therefore never read and written at one address in
one cycle.

3.7 Stealing
------------

A slice sends one steal request to its partner when it has an idle core, every
ring is empty (reservations not counted), E0 to E3 are empty, its parking
register is empty and the method table walk is over. It then waits for
exactly one response, an entry or a refusal, and after a refusal it waits
before asking again (interface specification, section 3.3). The partner
answers at its next D0. A stolen entry waits in the one-entry parking
register until its ring has room. Its bin is computed from its remaining cost
with the receiving slice's ``BIN_BASE`` when it enters the parking register.

An entry given to the partner is appended at the back of its bin when it is
written there, like a new arrival, and the same holds if it is later given
back. The order rule of section 3.3 applies from the entry's latest write, so
an entry that has been stolen and given back does not keep its earlier
place, and the testbench orders it as a new arrival.

3.8 Method table and refinement
-------------------------------

The method table has one port. Its order is enqueue read, then refinement,
then ring access, except that a ring access that has waited 16 cycles goes
first. During the reset walk the walk owns the port.

The refinement engine takes (method, measured cycles) from a four-entry queue
and handles one sample at a time. It reads the current word and writes back
the new estimate, with class and spare bits unchanged, in cycles without an
enqueue read. The new estimate is the following, with a signed difference,
an arithmetic shift by three, and the result clamped to 0 .. 2^20-1::

   new = old + ((measured - old) >>> 3)

A full queue drops the newest sample and counts it in ``DROP_SAMPLE``. The
four entries do not count the sample that the engine holds between its read
and its write. A ring write to the method being refined, performed between
the engine's read and its write, cancels that refinement, so the configured
word stays.

3.9 SRAM use
------------

Both clocks of each ``fakeregfile_128x64`` are tied to the slice clock, and
``wmask_in`` is tied high because whole entries are written. The class SRAM
read is synchronous, and a read and a write to one address in one cycle would
return an unknown word, which the design never does. The wrapper carries an
assertion for it. The method table is a 1RW macro, so a read and a write
never share a cycle.

4 Spine
=======

The spine is an ingress head at the south end, four row stations and an
egress head at the north end. Every hop between them is a single
register-to-register path with repeaters. A relay register is added only
where a path misses timing, and each one adds a cycle to the latency count of
section 5.

The ingress head registers the pins and computes the flow hash h, the XOR
of the eight 3-bit groups of the flow key, from the pin register. Its
receive FIFO holds the hash with the tag and method, and ``ing_ready`` comes
from that FIFO's registered free space. The spine does not carry the flow
key past the hash, and the slice does not read that field. At the FIFO head
the hash is mapped through ``REMAP[h]`` to a slice, and the second stage
broadcasts the descriptor to the four stations.

Station r sits between slices r and r+4. For each of its two slices it holds a
four-entry enqueue FIFO and a four-entry completion FIFO, both write-through
when empty, and the spine-side valid flops and ready copies of the slice's
``enq`` and ``cpl`` ports. A full station FIFO stalls the ingress head, so a
stalled slice blocks ingress for every slice once its FIFO is full. This
head-of-line blocking is intended.

The egress head registers the completion pins, takes completions into a
receive FIFO and steers each one by its bits [39:37] (slice k) to station
k mod 4. For each slice it holds a four-entry dispatch FIFO fed straight from
the slice's ``dsp`` port, and the ``dsp<k>`` output register, which loads when
it is empty or when ``dsp<k>_ready`` is high. Message bits 7:1 are zero by
format, so the dispatch FIFO and the output register store 57 bits.

The reset synchronizers of both domains and the spine's ring node (remap table
and spine counters) also sit in the spine. The slice registers ``rst_n`` and
``ring_rst_n`` directly behind its pins, with one ``rst_n`` flop for each of
its units. The spine's own reset pipes are one stage deeper than the pipes
that feed the slices, so every slice and the spine enter and leave each reset
in the same cycle.

5 Throughput and latency
========================

The ingress port takes one descriptor per cycle, sustained, when the slices
keep up. A slice takes one enqueue per cycle unless a requeue or a stolen entry
to the same class takes its write port, or a ring access that has waited 16
cycles takes the method table, and it makes one decision per cycle.

The latency from the ingress handshake to ``dsp<k>_valid`` is counted register
by register in the following table. The handshake is cycle 0, and each row is
the register that holds the request in the named cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Cycle
     - Register
     - Work in that cycle
   * - 1
     - Ingress pin register
     - Flow hash, transfer to the receive FIFO
   * - 2
     - Ingress receive FIFO (write-through)
     - Remap
   * - 3
     - Ingress second stage
     - Broadcast hop to the stations
   * - 4
     - Station enqueue FIFO (write-through)
     - Load of the spine-side valid flop
   * - 5
     - Spine-side ``enq`` valid flop
     - Slice boundary
   * - 6
     - Slice enqueue FIFO (E0)
     - Method table address
   * - 7
     - Method table output (E1)
     - Cost bin
   * - 8
     - E2 register
     - Room check
   * - 9
     - E3 register
     - Class SRAM write, bitmap and order update
   * - 10
     - Bitmap, order and class SRAM (D0)
     - Decision, class SRAM read address
   * - 11
     - Class SRAM output (D1)
     - Message formed
   * - 12
     - Slice ``dsp`` output flop
     - Hop to the egress head
   * - 13
     - Egress dispatch FIFO (write-through)
     - Load of the output register
   * - 14
     - ``dsp<k>`` output register
     - ``dsp<k>_valid`` high at the pin

The count is the same for every slice, since the broadcast and the dispatch
hop are single hops from every row. With an idle enabled core and no
contention, ``dsp<k>_valid`` rises 14 cycles after the ingress handshake
against the limit of 16. Two relay registers can be absorbed before the limit
is reached.

A completion transferred at the ``cpl`` pins in cycle 0 is matched at its
slice in cycle 6, and the core that it frees can be chosen by D0 in cycle 7,
so without contention a waiting request reaches ``dsp<k>_valid`` in cycle 11.

The testbench measured the following figures on the RTL of commit 0bd536f.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Bench run
     - Measured
   * - Idle latency, worst of the eight slices
     - ``latency``
     - 14 cycles
   * - Ingress rate under the sustained workload
     - ``workload``
     - 1,000 per 1,000 cycles
   * - Enqueue rate of one slice
     - ``burst``
     - 1,000 per 1,000 cycles

6 Resets
========

Both resets are asynchronous at the pins and synchronized in the spine by
``rqs_reset_sync`` (two flops, synchronous assertion and release). Inside the
block every reset is synchronous, so the clocks must run while a reset is
asserted.

A core reset alone clears the queues, the run table, the preempt records, the
counters, the configuration (``BIN_BASE`` 4, ``CORE_ENABLE`` 0xFFFF, remap
identity) and all spine core state. It then walks every method table to the
default word 0x0000_0400 (class 0, cost 1024) over 256 cycles. During reset and
the walk every ready output and every valid output is low, and ring accesses
to a method table are answered busy. Calls dispatched before a core reset are
abandoned. Call ids restart at 0, so the host must not complete such calls,
and a completion that still arrives is dropped if it matches nothing.

A ring reset alone clears the control state of the ring nodes only. The core
state and the configuration stay. The port behaviour during each reset and the
timing of its end are given in the interface specification.

7 Ring and clock crossings
==========================

The ring carries frames of a header word (marked by ``first``) and a data
word, one word per ``ring_clk`` cycle, with no back-pressure. A node takes a
header only on ``first``, so framing recovers after a reset. The node whose
hop count reaches zero claims the frame and replaces it with its answer: done
with data, or busy, in which case the ring master retries.

A core-domain access is a four-phase request and acknowledge through
``rqs_sync``. The node's address, data and holding registers are not reset, so
an access caught by a ring reset is performed once or not at all, and a new
request waits until the acknowledge has fallen. A read completes into a
ring-domain holding register and is collected by a later frame. Each node also
receives a level from its core domain that is high when the core domain is out
of reset and, for a slice, out of the method table walk. It reaches the ring
domain through ``rqs_sync`` and decides whether a claimed access is started or
answered busy.

The crossings are exactly these: the four-phase handshakes (synchronizer plus
held, qualified data), the availability level, and the two reset
synchronizers. The ``rqs_sync`` flops are not scan flops. No multicycle or
false path is used inside one clock.

8 Floorplan
===========

8.1 Size and slice outline
--------------------------

The plan before synthesis counted 22,000 cells and five SRAMs per slice and
14,000 cells for the spine, about 190,000 cells in all. The first synthesis
at full size (run S1) gave 39,513 cells per slice and 16,656 for the spine
at 16 bins, and ``NUM_BINS`` was set to 8, the setting nearest that plan.
The synthesized counts at 8 bins replace the plan, as given below: about
35,800 cells per slice and 16,100 for the spine, about 302,000 cells in
all. The limits of 44,000 cells per slice and 28,000 for the spine are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Planned before synthesis
     - Synthesized, ``NUM_BINS`` 8
     - After the trees, routing and repair
   * - Slice
     - 22,000 cells, 5 macros
     - 35,765 cells, 5 macros (run S7)
     - 40,391 cells (run S7)
   * - Spine
     - 14,000 cells
     - 16,139 cells (run T13)
     - 24,033 cells (run T13)
   * - Design
     - about 190,000 cells, 40 macros
     - 302,259 cells, 40 macros
     - 347,161 cells

The tables below charge the synthesized cells of each level to its
units, from the synthesis reports of runs S7 (slice) and T13 (spine). They
are generated by ``scripts/unit_cells.py`` from the build folder of those
runs::

   scripts/unit_cells.py build/rqs_slice/orfs/reports/asap7/rqs_slice/base/synth_stat.txt
   scripts/unit_cells.py build/rqs_top/synth/reports/synth_stat.txt

The slice's cells by unit are given below. A unit includes the modules
below it (cost bin, clock gates, synchronizers and SRAM wrappers), and the
macros are counted apart from the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 12 18

   * - Unit
     - Instances
     - Cells
     - Flops
     - Share
     - Cell area (um2)
   * - ``rqs_sched``, 4 macros
     - 1
     - 16,390
     - 1,618
     - 45.8%
     - 1,878.7
   * - ``rqs_run_table``
     - 1
     - 13,290
     - 2,758
     - 37.2%
     - 1,751.9
   * - ``rqs_enq``, 1 macro
     - 1
     - 1,787
     - 494
     - 5.0%
     - 259.5
   * - ``rqs_slice`` (own)
     - 1
     - 1,477
     - 262
     - 4.1%
     - 199.8
   * - ``rqs_dispatch``
     - 1
     - 960
     - 312
     - 2.7%
     - 145.2
   * - ``rqs_rx_fifo``
     - 2
     - 802
     - 328
     - 2.2%
     - 142.6
   * - ``rqs_steal``
     - 1
     - 531
     - 210
     - 1.5%
     - 81.6
   * - ``rqs_ring_node``
     - 1
     - 528
     - 199
     - 1.5%
     - 83.2
   * - Standard cells in all, 5 macros
     -
     - 35,765
     - 6,181
     - 100.0%
     - 4,542.6

The scheduler and the run table take 83% of the slice. The scheduler keeps
the class order of every bin in flops, 512 two-bit entries whatever the bin
count, with a front read and a write decoder at both ends of each bin's
circular buffer, beside the pointers and counts of its 32 rings, the
find-first and the decision. The run table holds the 16 running calls with
their remaining cost counters and 16 cost bin units (73 cells each), the 16
preempt records of 78 bits, and the victim tree. Neither depends much on
the bin count, which is why 8 bins saved only about 9% against 16 (run S1).

The spine's cells by unit are given below. The eight slices are black
boxes in this synthesis and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 12 18

   * - Unit
     - Instances
     - Cells
     - Flops
     - Share
     - Cell area (um2)
   * - ``rqs_station``
     - 4
     - 7,800
     - 3,284
     - 48.3%
     - 1,362.4
   * - ``rqs_egress_head``
     - 1
     - 6,132
     - 2,638
     - 38.0%
     - 1,077.2
   * - ``rqs_spine_regs``
     - 1
     - 1,321
     - 356
     - 8.2%
     - 185.7
   * - ``rqs_ingress_head``
     - 1
     - 781
     - 309
     - 4.8%
     - 132.6
   * - ``rqs_reset_pipe``
     - 18
     - 80
     - 40
     - 0.5%
     - 14.6
   * - ``rqs_top`` (own)
     - 1
     - 17
     - 0
     - 0.1%
     - 1.2
   * - ``rqs_reset_sync``
     - 2
     - 8
     - 4
     - 0.0%
     - 1.5
   * - Standard cells in all
     -
     - 16,139
     - 6,631
     - 100.0%
     - 2,775.2

The receive FIFOs of the four stations and the egress head's eight dispatch
FIFOs with their output registers (section 4) take 86% of the spine.

The slice outline is a 2:3 rectangle at 52% starting utilization, where
utilization counts standard cells and macros against the core area. The
floorplan script derives it from the synthesized netlist, as given below
for run S7.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Size
   * - Standard cells, 35,765
     - 4,542.7 um\ :sup:`2`
   * - ``fakeregfile_128x64``, four at 8.36 x 33.6 um
     - 1,123.6 um\ :sup:`2`
   * - ``fakeram7_256x32``, one at 8.36 x 42.0 um
     - 351.1 um\ :sup:`2`
   * - Instances in all
     - 6,017.4 um\ :sup:`2`
   * - Core area at 52%
     - 11,571.9 um\ :sup:`2`, a 2:3 core 87.83 um wide
   * - Core width, held
     - 87.912 um (1,628 sites)
   * - Core height, 1.5 times the width in rows of 0.27 um
     - 131.76 um (488 rows)
   * - Core
     - 11,583.3 um\ :sup:`2`, 51.9% utilization
   * - Margins, eight sites at the east and west edges and two rows at the
       south and north edges
     - 0.432 um and 0.540 um
   * - Die
     - 88.776 x 132.84 um, 11,793.0 um\ :sup:`2`

The core width is held at 87.912 um because the top is built on the slice
abstract of that width (run S5). The floorplan script stops when the 52%
width moves more than two sites from it, so that a change of the netlist's
size cannot pass unnoticed. The die goal of the slice is 11,800
um\ :sup:`2`, and sign-off measured 11,793.0 um\ :sup:`2` on run S7, the
``DIEAREA`` of its final DEF.

8.2 Macro row and channels
--------------------------

The frame is drawn with the spine-facing long edge on the east. The five
macros stand in one row along the south short edge in orientation MY, so that
their pins face east, and each has its channel on its pin side. The method
table is at the east end, next to the enqueue pins. The logic sits north of the
row. The channel width follows from the core width, as given below for run
S7. The floorplan script divides the width left by the macros equally among
the five channels, at most 10 um each, and snaps each macro to the site
grid.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width
   * - Core width along the south edge
     - 87.912 um
   * - Five macros at 8.36 um
     - 41.8 um
   * - Left for five pin-side channels
     - 46.112 um
   * - Each channel
     - 9.22 um, placed as 9.24 um between macros and 9.14 um at the east
       end, within the 10 um limit for plain channels

Each ``fakeregfile_128x64`` channel carries 210 M4 pins (two clocks, two
enables, two 7-bit addresses, 64 data in, 64 data out and 64 mask bits, the
last tied high) along a 33.6 um edge. The channels also take the SRAM hold
buffers, which the early SRAM clock (section 9.1) keeps to single cells.

8.3 Slice pins
--------------

Every slice interface is on the spine-facing edge, which is the east edge in
R0 and the west edge in MY. The pins run from south to north in the order
enqueue, completion, partner link, dispatch, with the clock tap on M6 at
mid-height. The 340 pins of this edge (enq 66, cpl 39, dsp 66, partner link
134, ``clk``, ``rst_n``, ``scan_en`` and 32 scan pins) need an average pitch
of 0.39 um on the 131.76 um core edge, against the 0.048 um M4 track pitch.
The ring uses the short edges: ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` at
the east end of the south edge, ``ring_out_*`` at the east end of the north
edge. The slice routes M2 to M6 and leaves every third M6 track free over its
whole area for the top's clock branches.

8.4 Top
-------

The top has two columns of four slices with the spine between them and plain
channels of 8 um between rows. The ingress head is at the south end of the
spine and the egress head at the north end, each next to its pins. Station r
sits between the slices of row r. Ingress, the ring, clocks, resets and the
scan ports of the spine and of rows 0 to 2 use the south edge. Dispatch,
completion and the scan ports of row 3 use the north edge. M7 over the
slices takes overflow buses. The ring runs from the spine node up the left
column, back down the spine, up the right column and down the spine to
``ring_out``.

The spine width is set by its vertical routing, not by its cell area. About
640 nets run vertically north of station 3: the eight dispatch links of 66
nets (528), the completion bus to the stations (about 42) and the two ring
returns of 34 nets (68). The ASAP7 tech LEF gives a vertical M5 pitch of
0.048 um and a vertical M7 pitch of 0.064 um. The derivation below keeps the
buses at 70% of the tracks that remain after the allowances.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Tracks per um of spine width
   * - M5 at 0.048 um pitch
     - 20.8
   * - M5 power straps (a VDD and VSS pair of 0.12 um every 5.4 um)
     - -1.5
   * - M5 used by the local wiring of stations and heads (30%)
     - -6.2
   * - M7 at 0.064 um pitch
     - 15.6
   * - M7 power straps and stacks from the M8 and M9 mesh
     - -1.1
   * - Left for buses
     - 27.6
   * - Buses at 70% of that
     - 19.3 nets per um

At 19.3 nets per um the 640 nets need 33.1 um. The clock trunk and the
vertical bars of the H-tree take a shielded band of about 2 um on M7, so the
spine is set at 36 um with about 1 um spare. If every M5 and M7 track were
free, the buses alone at 70% would need 25 um (640 nets at 0.7 x 36.5 tracks
per um), which is why a 20 um spine could not carry them. In run T13 the
spine's 24,033 placed cells (4,242.1 um\ :sup:`2`) fill about 21% of its
rows, 36 x 565 um.

The die size follows from the slice outline, as given below for run T13.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Width: two slices of 88.776 um, the 36 um spine, 2 um at each side
       edge
     - 217.552 um
   * - Height: four slices of 132.84 um, three 8 um row channels, 6 um at
       the south and north edges for the pin rows
     - 567.36 um
   * - Die area
     - 123,430.3 um\ :sup:`2`

The die goal of the top is 123,500 um\ :sup:`2`, and sign-off measured
123,430.3 um\ :sup:`2` on run T13, the ``DIEAREA`` of its final DEF. The
slices are placed on their pin tracks, so the spine between the columns is
36.024 um wide.

9 Clock tree and timing budgets
===============================

9.1 Clock tree
--------------

The core clock is a scripted H-tree folded into the spine. The trunk runs on
M7 from the south ``clk`` pin to the die centre (283.7 um in the die of run
T13).
Two levels of vertical bars on M7 reach the row centres, and at each row an
M6 crossbar of about 18 um per leg feeds the two partner slices, each
through a BUFx12f tap buffer in the spine beside the slice's clock pin.
Partners share the whole tree except the last crossbar leg and the tap
buffer. The spine's
registers hang off the row branch points and are balanced to the slices'
internal insertion. The clock gates of the dispatch FIFOs' storage have a
leaf of their own at each row, branched ahead of the row driver and
balanced 25 ps earlier, because they capture from the slices' dispatch
registers, which run ahead of the slice's latest flops. The slice's own
tree is built by CTS from its tap, with the SRAM clock pins on a planned
early branch of about 50 ps. That early arrival meets the SRAMs' 50 ps hold
without buffer chains, and the read path gains the same amount.

The H-tree stands in ``flow/rqs_top/htree.tcl``, with its layers, cells and
root offset at the head of the script. The routing stages give non-leaf
clock nets the layers named there (M6 and M7), so the trunk, the bars and
the crossbars are routed on them, and only the drops to pins go lower. The
router counts a net that drives a slice's clock pin as a leaf and gives it
the signal layers, and the tap buffers keep that net to a drop of a few um.
The centre buffer, whose output runs both north and south along the trunk,
stands west of the spine's M5 supply pair (``htree_strap_layer``), so that
its output pin rises to M7 without stepping round the straps. Before the
detailed route, ``flow/rqs_top/tree_lanes.tcl`` gives each of the ten
vertical tree nets (the two trunk nets, the centre net and the two bars of
each tree) guides of one M7 gcell column over its whole span: at least one
column from every other lane, within four columns of its driver, with the
least M7 of other nets' guides, joined on M6 to each pin's stack
(``reports/tree_lanes.rpt``). The global router had otherwise put two tree
nets in one column, or a tree net among the spine's leaf clock nets, and
the detailed router, moving one aside, ran a few um of M5 across an M6
supply pair. A tree wire below M6 must lie within the drop reach of 3 um,
also set at the head of the script, of a pin of its net. ``make measure`` reports the
routed length of every tree net of both clocks on each layer and fails on
any other wire outside the layers. The branch points are found from the
taps: the rows are the taps' y coordinates, the bars sit midway between rows
0 and 1 and rows 2 and 3, and the centre midway between the bars.
``make top-htree`` builds the core tree alone on the placed top and prints
each tap's arrival at SS and their spread.

``ring_clk`` gets the same H-tree from its own pin, 2 um west of the ``clk``
pin, with BUFx16f crossbars to the slices' ``ring_clk`` taps at the south
edge of each row. The spine's ring registers hang off the ring tree's bars
at the row nearest each, with one leaf for clock gates and one for
registers, and are balanced to the middle of the slices' ring registers,
the mean of the earliest and latest ``ring_clk`` clock tree path of the
slice view. The ordinary CTS tree of run T13 reached the row-2 taps over
long leaf wires (up to 296 ps of transition at SS, 124 ps of tap spread) and
clocked the spine's ring registers about 90 ps ahead of the slices', so the
ring outputs missed hold in flat timing by 16.5 ps at FF. The ``ring_clk``
figures take the core clock's limits below.

The insertion and skew budget at SS is the following. The SRAM early branch
inside the slice is a planned offset and is not counted as skew. Every other
register of both levels is counted, the output port registers of section
9.2 included.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Budget
     - Limit
   * - Top tree, ``clk`` pin to slice tap
     - 330 ps
     -
   * - Slice tree, tap to flop
     - 230 ps
     -
   * - Total insertion
     - 560 ps
     - 595 ps
   * - Arrival spread between the eight taps
     - 20 ps
     - 20 ps
   * - Skew inside a slice
     - 60 ps
     -
   * - Skew across both levels, spine registers included
     - 80 ps
     - 100 ps

9.2 Output timing
-----------------

The top port budgets count from the mean clock arrival at the registers,
as the constraints and sign-off count them. The ``dsp<k>`` output
registers, the ``ing_ready`` flop and the ``cpl_ready`` flop are clocked
from the balanced tree like every other spine register. For an output with
output delay O the launch path P from the mean arrival must satisfy the
condition below, with the period T of 1,176 ps, 35 ps uncertainty and the
5% late derate::

   1.05 x P <= T - O - 35 ps

P is about 168 ps at SS: clock-to-Q of about 95 ps, a BUFx4 output buffer
of about 55 ps into the 4 fF pin load, and the wire. The check for every
output is below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Output
     - Output delay
     - Longest launch path
     - Planned launch path
   * - ``dsp<k>_valid``, ``dsp<k>_msg``
     - 590 ps
     - 524 ps
     - 168 ps, meets
   * - ``cpl_ready``
     - 470 ps
     - 639 ps
     - 168 ps, meets
   * - ``ing_ready``
     - 530 ps
     - 581 ps
     - 168 ps, meets

Their minimum output delay is 0 ps, so their hold against the mean is met
by the launch path itself, which exceeds the 8 ps hold uncertainty. ``dsp<k>_ready`` is not registered at the pin. It arrives
590 ps after the mean arrival and drives the load of the output register
and the pop of the egress FIFO, which leaves 551 ps before derate for its
input buffer and fanout.

The dispatch output registers, ``cpl_ready`` and their clock gates are
fenced at the north end of the spine for global placement, in a band of
the spine's width sized at 30% density, 6 um inside the pin row, so that
the outputs reach their pins over short wires. Placed freely, they spread
up to 270 um down the spine towards the dispatch FIFOs.

The top alone sees only the spine's registers, and the flat timing of both
levels takes the mean over the slices' registers too, so the repair stages
raise the minimum output delay of the core clock outputs by the offset of
the mean over both levels from the top's reference register
(``flow/rqs_top/port_hold.tcl``), computed from the register count and mean
latency that the slice views stage writes for each corner.

9.3 Top port budgets
--------------------

The top port budgets are measured from the mean clock arrival at the
registers of ``clk`` (or ``ring_clk``), with a BUFx4 driver on every input
and a 4 fF load on every output. Minimum delays are 0 ps, so the hold delay of each input is
inserted once at the pin, before any fanout, and counts against the hold
buffer cap.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Register clock
   * - ``ing_valid``, ``ing_desc``
     - 530 ps in
     - balanced tree
   * - ``ing_ready``
     - 530 ps out
     - balanced tree
   * - ``cpl_valid``, ``cpl_msg``
     - 470 ps in
     - balanced tree
   * - ``cpl_ready``
     - 470 ps out
     - balanced tree
   * - ``dsp<k>_valid``, ``dsp<k>_msg``
     - 590 ps out
     - balanced tree
   * - ``dsp<k>_ready``
     - 590 ps in
     - not registered (section 9.2)
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns in and out
     - ``ring_clk`` tree

9.4 Slice port budgets
----------------------

Every slice port is registered on both sides of the boundary, so each boundary
path is flop, pin, wire, pin, flop. This holds for the ``enq``, ``cpl`` and
``dsp`` ports towards the stations and the egress head, for the partner link,
which is registered in both slices, and for the ring ports, which are
registered in every ring node. Because every interface lies on the
spine-facing edge in both R0 and MY, one set of budgets serves every
instance. The period T of the port's clock is shared out as follows, the same
on every edge.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of the path
     - Share
     - ``clk``
     - ``ring_clk``
   * - Inside the slice, between its own flop and its pin
     - 0.40 T
     - 470.4 ps
     - 2,000 ps
   * - Outside the slice: wire, far-side register and skew
     - 0.60 T
     - 705.6 ps
     - 3,000 ps
   * - Of that, the crossing between two slices across the spine
     - 0.20 T
     - 235.2 ps
     - 1,000 ps

The slice timing view applies the outside share as input delay and output
delay, 705.6 ps on ``clk`` and 3.0 ns on ``ring_clk``, measured from the mean
clock arrival at the slice's own flops, so the slice's insertion is not part
of the budget. Its input arcs are scalars taken at an ideal input slew, so
every data input of the view carries a max_transition of 60 ps. The top
meets it with repeaters, and sign-off checks it at the slice pins.

The shares add up to the period on every boundary path. A path between a
slice and the spine uses the slice's inside share and the outside share. A
path between two slices (the partner link, and the ring from one slice to
the next) uses the inside share at each end and leaves 0.20 T for the crossing.
The inside share is generous: after the 35 ps uncertainty the slice-level
check leaves 435 ps on ``clk`` between the flop and the pin, and a registered
output needs only clock-to-Q and a buffer inside, about 100 ps at SS. A
registered input needs an input buffer, its wire and the setup of the
capture flop, which is of the same order. The partner link crosses only the
36 um spine within its 235 ps. In the 484 um die of the plan the longest
wire is the dispatch hop from row 0 to the egress head, about 420 um on M7
with two repeaters and about 137 ps with the 5% derate, well inside the
outside share. The built die is 83 um taller (section 8.4), and flat setup
at SS passes with these hops routed (run T13).

``scan_en`` is the exception. It fans out to every scan flop and clock gate,
so in ``func`` it keeps only 0.10 T outside the slice and leaves the rest to
its buffer tree.

The clock pins carry a transition budget of 45 ps on both ``clk`` and
``ring_clk``, which the top must deliver at every tap at SS. The slice is
built with the BUFx4 drive of every input on its clock pins too, as
sign-off requires, but with the driver's input edge slowed to 320 ps, which
gives about 45 ps into the pins' 6 fF at SS. The slice's timing views take
the 45 ps itself as the clock pins' input transition. The figure is the worst that
the top's H-tree delivered on ``clk`` in run T13 (35 ps at SS) with 10 ps
of margin. Run T13's ``ring_clk`` tree, built by CTS, reached the row-2 taps
over long leaf wires with up to 296 ps of transition, and 7 hold paths
inside the ring node of slices 2 and 6 then missed by up to 2.6 ps at FF in
flat timing, where the slice alone, driven at its pin by a BUFx4, passed
them. The own insertion measurement reports the transition at the loads of
each tap's net inside the slice, so its figure includes the slice's own
wire from the pin, and fails above the budget.

The timing model gives every output one clock-to-output table, and its
values lie near the slice's latest path with the SDC's 4 fF load added (run
S9). The top reads that table for hold as well, so it saw the dispatch
outputs up to 41 ps later at SS than flat timing did (run T17). The slice
therefore also writes a min view of each corner
(``rqs_slice_<corner>_min.lib``, by ``flow/rqs_slice/min_views.tcl``), the
same model with every clock-to-output table taken from the earliest path at
each load of the table, without the SDC's load or derates. The top's ECO and
final stages, and the hand-off's timing test, read it with ``read_liberty
-min``. The sign-off command reads one view a corner, the latest one, so its
hold checks of slice outputs at the top are optimistic, and flat timing
decides them.

An output that is also read inside the slice carries that internal load as
its pin capacitance in the model (3.46 fF on ``stl_out_valid``), which the
timer counts into the load held to the output's limit. Each output's
max_capacitance is therefore the 4 fF budget plus its own pin capacitance,
so that the budget applies to the top's net alone.

Minimum input and output delays are 0 at the slice, and hold across the
boundary is checked in the flat timing of both levels. Hold must be met at
SS and FF with 5% OCV on every slice-to-spine and partner path.

9.5 Logic budgets
-----------------

The budgets for the logic are given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - Logic per stage
     - about 950 ps at SS, which is 1,176 ps less 35 ps uncertainty and
       about 135 ps of flop overhead, after a 5% derate. The typical-only
       SRAM views take a 10% derate
   * - D0 loop
     - bitmap to bitmap and to the class SRAM read address at the macro
       pin in one cycle
   * - SLVT cells
     - at most 28% of the cells in the slice
   * - Hold buffers
     - under 10% of the cell area at each level, tracked from the first
       placement
   * - Uncertainty
     - 35 ps setup, 8 ps hold

10 Power
========

The top's supply is an M8 and M9 mesh fed from the chip's bumps over M9 and
stacked down through M7 to the slices' M6 straps and to the spine's M5 and M6
straps and rails. In the slice the M6 straps use the tracks outside the clock
reservation and form its supply pins, and M5 straps cross the macros' M4
supply pins.

The M7 straps come in VDD and VSS pairs. Over each slice there are nine pairs
at a 10.8 um pitch, one of them centred on the slice, and the spine has two
pairs clear of the clock trunk. Each slice supply pin is a pair of M6 tracks
64 nm apart. A via on each track at the usual cut pitch would put V6 cuts
32 nm apart across the pair, under the 45 nm spacing rule, so the lower track
takes three cuts at the left of the M7 strap and the upper track four at its
right.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The top carries the whole die's current, so it takes the
larger share, as given below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Level
     - Share
     - At 0.63 V
   * - Slice, from its M6 pins to the cells
     - 0.5%
     - 3.2 mV
   * - Top, from the bumps to the slice pins
     - 2.5%
     - 15.8 mV
   * - Total
     - 3.0%
     - 18.9 mV

The analysis counts 3 mW for each of the 32 ``fakeregfile_128x64`` macros and
2 mW for each of the 8 ``fakeram7_256x32`` macros, 112 mW in all and 14 mW per
slice. The plan estimated about 2.8 W/mm2. Sign-off's analysis, with the
workload run's activity, counts 40.6 mW in the slice (run S7), each regfile
at 7.7 mW (its Liberty power and the 3.0 mW of the limits), and 330.7 mW in
the 0.123 mm2 die, with the slices' power from their Liberty views (run
T13).

11 Test
=======

Every flop outside the synchronizers is a scan flop. SDFH cells are swapped in
by script after synthesis, and the flops of ``rqs_sync`` and
``rqs_reset_sync`` stay plain and off the chains. Clock gates are ICG cells
with their test enable on ``scan_en``. Resets are synchronous, so shift needs
no reset control. The chains are stitched by location after global
placement, with one clock per chain and at most 500 flops in each. At the
top a chain finishes the flops behind one clock gate before it moves to the
next one, because every gate has a subtree of its own and a shift path
between two subtrees carries their skew. The chain plan is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chains
     - Top chain numbers
   * - Slice k
     - 15
     - 1
     - 16k to 16k+15, of which 16k+15 on ``ring_clk``
   * - Spine
     - 15
     - 1
     - 128 to 143, of which 143 on ``ring_clk``

The top has 144 ``scan_in`` and 144 ``scan_out`` ports. Those of the spine
and of slices 0, 1, 2, 4, 5 and 6 are on the south edge, and those of slices
3 and 7 on the north edge, each within 30 um of the spine on the side of its
slice, so that no scan path crosses the die. The north end of the spine
carries the dispatch buses, so the row-2 chains take the longer way from the
south rather than add to that crowding. In the RTL the slices' chains are
wired through and the spine's ``scan_out`` bits are tied to 0.

The chain lengths of the stitched netlists of runs S7 (slice, 6,173 scan
flops) and T13 (spine, 6,619 scan flops) are given below. They change with
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Level
     - Chains
     - Clock
     - Flops per chain
   * - Slice
     - 0 to 13
     - ``clk``
     - 401
   * - Slice
     - 14
     - ``clk``
     - 402
   * - Slice
     - 15
     - ``ring_clk``
     - 157
   * - Spine
     - 128 to 142
     - ``clk``
     - 428 or 429
   * - Spine
     - 143
     - ``ring_clk``
     - 192

SDFHx1 has only a QN output, so the shift path inverts at every flop and a
chain of odd length delivers its pattern inverted at ``scan_out``. The scan
shift simulation allows for this inversion.

The scan ports are timed in the ``shift`` mode (100 MHz), against a tester
budget of 2 ns on each side. In the ``func`` mode ``scan_en`` is held at 0,
so every scan flop takes D and the scan inputs carry no data: the top's func
SDC keeps their hold checks and sets no setup check from the core-clock scan
inputs (a setup false path). ``scripts/prove_scan_inputs.sh`` proves on the
final netlists that each scan input reaches only the SI pin of a chain's
first flop, through buffers, with SE held at 0, and that the flop's next
state does not depend on SI there. The scan outputs keep a quarter of the
period in ``func``.

12 RTL status
=============

The RTL is frozen at commit 0bd536f, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it gives that reason.

At the freeze the twelve testbench runs pass, the bench reaches 100% of the
RTL's lines and branches at both levels, and the mutant draws of both levels
pass their bars (the README gives the figures and their runs). The slice
closes placed timing at SS (run S3) and the top closes placed timing on the
slice's placed views (run T2). The figures in this document are planning
estimates unless a run is named with them.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checked after the change
   * - The receive FIFO's overflow assertion (``rqs_rx_fifo``) checks only
       once the FIFO has seen its reset; simulation only, the synthesized
       netlist is unchanged (byte for byte, checked by a fresh synthesis)
     - The first whole sign-off run of the slice (gatesim): from random and
       all-ones starts the spine's reset pipe can hold ``rst_n`` high before
       reset reaches it, and the assertion fired at the first clock edge
     - Bench 16 of 16 items and coverage 7 of 7 at both levels, gatesim
       24 of 24 items on the slice's synthesized and run S4 netlists
   * - The assertions of ``rqs_sched``, ``rqs_run_table``, ``rqs_enq``,
       ``rqs_dispatch`` and ``rqs_steal``, and the receive FIFO's, check only
       after ``rst_n`` has been low for eight cycles in a row, a flag that
       the shared simulation-only module ``rqs_reset_seen`` gives. The class
       queue SRAM's same-address check moves from its wrapper
       (``rqs_sram_128x64``), which has no reset, into the scheduler.
       Simulation only, the synthesized netlists of the slice and the top
       are unchanged (byte for byte, checked by a fresh synthesis of each)
     - The top's sign-off on run T4 (gatesim), in which the slices run as
       RTL: from random and all-ones starts the reset registers ahead of each
       unit hold ``rst_n`` high before reset reaches them, and the
       assertions fired at the first clock edges (first the scheduler's ring
       occupancy check). A guard on the first low ``rst_n`` still failed,
       because the six reset registers between the pin and a unit can give a
       false reset pulse of up to six cycles from a random start, while a
       core reset lasts at least 16 cycles
     - With the guard written out in each module: gatesim 24 of 24 items
       at the top (synthesized netlist and run T4) and at the slice
       (synthesized netlist and run S5); bench 16 of 16 items and coverage
       100% of lines and branches at both levels; mutants at the slice 28
       of 30 and 20 of 20 in control, at the top 28 of 30 and 17 of 20, the
       same draws and survivors as before. With the shared module: bench 16
       of 16 items and coverage 7 of 7 items at both levels, and the
       slice's synthesized netlist byte for byte that of run S5 (rebuild
       S5r); on this form the top's whole sign-off runs T6 and T7 pass
       gatesim (24 of 24 items) and mutants (28 of 30, 17 of 20 in
       control); the mutant checks of both levels passed in CI at the
       landing of this change; the slice's gatesim was not rerun on it
   * - ``rqs_run_table`` keeps the preempted flag and bit 0 of the requeue
       entry, both constant, out of its register (``requeue_fields`` holds
       bits 63 to 2). The entry written back to the class queue is unchanged
     - The slice's rtl check with its register arrays kept as words (run
       S6, on the synthesized netlist): synthesis ties the constant flop
       ``requeue_entry[1]`` off, the check finds no partner for it, and
       ``wdata_in[1]`` of the four class queues differs from the RTL
     - Bench 16 of 16 items and coverage 7 of 7 items at both levels; the
       rtl check proves the synthesized slice's 6,227 register next states,
       168 outputs and 627 macro inputs equal to the RTL

13 Known limitations
====================

The limitations known after runs S7 and T13 are listed below with their
reasons. The checks that are still open stand in the sign-off pending list
and in the design review (section 1, findings C1 to C8 and H1 to H6).

13.1 Testbench and coverage
---------------------------

The limits of the testbench and of its coverage are given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Limitation
     - Reason or effect
   * - The requeue sweep writes a requeue at 16 of the 64 class order
       positions of each bin of each slice
     - Every position holds a waiting entry while a requeue is written ahead
       of it, but a fault in the write decode of the other 48 positions
       shows only where another run requeues there
   * - The last-slot sweep (R7) brings a preempt and an E2 request to the
       last slot of one ring in one cycle for 7 of the 28 victim rings of
       each slice, one in each bin
     - A fault in the room check of one of the other rings of a slice is not
       aimed at by a directed test
   * - The idle latency check expects exactly 14 cycles
     - Section 5 allows 16, so a relay register added within that limit
       fails the check
   * - Coverage counts the eight slices together, and only lines and
       branches are counted
     - Verilator keeps one set of counters for a module's instances, so a
       point reached in one slice counts for all. The sign-off command has
       no coverage of one instance, so a mirrored slice is not measured
       alone. No toggle or condition coverage is collected
   * - Two slice mutants survive (28 of 30 caught, 20 of 20 in control, S7
       sign-off)
     - Neither changes port behaviour that a test can observe. One inverts
       a bit of the ring access wait counter, which still reaches its limit
       after 16 cycles. The other completes a local register write one core
       cycle later, which the asynchronous ring crossing hides
   * - Two top mutants survive (29 of 30 caught, 19 of 20 in control, mutant
       check of the bench after finding H6)
     - Neither changes port behaviour. An inverted clock at the record gate
       of one core loads the record half a cycle early with the same values,
       before anything reads it. The front push of ring 16 (class 2, bin 0)
       stuck at 0 never acts, because no victim is in bin 0. The reasons
       stand beside the bench's run list

13.2 Timing views, constraints and measurements
-----------------------------------------------

The limits of the timing views, the constraints and the project's own
measurements are given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Limitation
     - Reason or effect
   * - Every path through an SRAM is an estimate
     - The SRAMs have typical-only timing views, derated 10% (section 9.5)
   * - The top's sign-off times each slice by its Liberty view, whose setup
       and hold arcs at an input are single numbers that do not depend on
       the input's slew
     - ``write_timing_model`` writes scalar arcs. Each data input of the
       view therefore carries a 60 ps max_transition (section 9.4), which
       the top's repair meets and sign-off checks. Where flat timing and
       the view-based sign-off differ, the flat figures stand
   * - The sign-off command times the top with one slice view a corner,
       whose clock-to-output tables follow the latest paths
     - Its hold checks on slice-to-spine and partner paths are optimistic by
       up to about 40 ps at SS (run T17). The flow's repair reads the min
       views (section 9.4), and flat timing of both levels decides hold
   * - The min view's tables are looked up at the top's net load plus the
       output's own pin capacitance, while they were computed with that
       capacitance inside the slice already
     - The earliest path is read up to about 3.5 fF too heavily loaded, a
       few picoseconds late, on the handful of outputs that are also read
       inside the slice (``stl_out_valid``, ``stl_out_req``, ``enq_ready``).
       Flat timing covers these paths
   * - Two hold arcs of ``scan_en`` to ``ring_clk`` keep the model's value,
       without the slice's 5% on-chip variation
     - The SDC sets these paths false, so ``flow/rqs_slice/view_derate.tcl``
       has no timed path to recompute them from. It lists them
   * - The early views of the placed slice (``flow/rqs_top/slice_views.tcl``)
       are written without the derate step
     - Only CI's top synthesis and early checks read them
   * - The func SDC's setup false path from the 135 core-clock scan inputs
       rests on a proof (``scripts/prove_scan_inputs.sh``), not on timing
     - In ``func`` ``scan_en`` holds every scan flop on D (section 11). The
       proof ran on run T13's final netlists, and ``make
       prove-scan-inputs-bad`` shows it fail on a tied scan enable and on a
       flop function that takes SI. Sign-off lists the scan inputs into the
       slices as a static crossing in ``func``, which it prints as not
       verified
   * - Run T13's layout was built before that false path
     - Its repair also worked on the scan input paths, so the next top
       build will differ from it
   * - The slice's scan enable tree (``flow/common/fanout.tcl``) is built by
       bisection of the loads' positions and is not balanced for delay
     - In a trial on the stitched database of run S5 with ideal clocks its
       last pin was 0.42 ns from the port, at the placement and global
       route estimates. Sign-off times every scan enable pin of run S5
       without a miss
   * - ``scripts/measure_insertion.tcl`` reads clock arrivals through the
       arrival procedures of the sign-off command's SDC helper
     - Those procedures are not a published interface of the command
   * - The bad-input tests of the own measurements and the hand-off on
       the final data of runs S11 and T23
     - On that data every case of ``make measure-bad`` (flat timing,
       insertion, port skew, cross-partition hold, clock pins, hold
       buffers, SLVT and the tree layers), ``make tree-layers-bad``,
       ``make measure-budgets-bad`` and ``make cross-report-bad`` each
       passed their unchanged inputs and failed every doctored one, as they
       must. ``make handoff-bad`` failed its Liberty case, which
       found no reproduced top figure ending at a slice pin to put its
       fault on; its SPEF, abstract and SDC cases failed as they must. The
       failing case stays in as a listed miss
   * - The slice budget measurement counts output loads at SS only
     - Sign-off and the closing ECO count them at both corners, and the
       loads' input pins weigh more at FF. On run T23's final data the
       measurement's largest load is 3.68 fF at SS; the ECO's count, which
       equals sign-off's, gives 3.999 fF at FF on ``u_slice5/dsp_msg[24]``
       against the 4 fF budget, met
   * - The H-tree layer check passes a wire below M6 that lies within
       3 um of a pin of its net
     - The reach was set at the head of ``htree.tcl`` before the first
       route and is not derived from the power grid. On run T23 every drop
       lies within 1.66 um of a pin of its net
   * - The M7 lanes of the vertical tree nets (``tree_lanes.tcl``) are
       chosen from the global router's guides of the other nets, not from
       the detailed router's rules
     - In run T22b a lane's net left M7 for 3.9 um of M5 at a place in the
       spine where no other shape, supply wire or obstruction on M7 was
       found; the same detour had appeared there in run T22 on another
       tree net. The lanes of run T23 do not pass that place, by their
       choice and not by a rule, so a later layout can meet it again.
       The layer check then fails
   * - The hold-buffer count relies on the names that OpenROAD's hold
       repair gives (``hold<N>``)
     - A buffer inserted under another name is counted only when
       ``MEASURE_HOLD_PATTERNS`` names it
   * - The slice's stage summaries count fill cells among standard cells
       (``reports/route_summary.rpt``)
     - Their cell counts are not the size of the logic. The sizes in this
       document are those of synthesis and sign-off
   * - Findings before run T5 that rest on the flow's own extracted timing
       are withdrawn
     - Until the commit that records run T5, ``extract_parasitics`` did not
       annotate the timer and no ``read_spef`` followed, so the slice views
       stage, the top's detailed-route and final stages and the trial ECO
       timed without wire parasitics. ``flow/common/extraction.tcl`` now
       reads the written SPEF back for every corner. Sign-off's figures
       were not affected, because it extracts for itself
   * - The clock pin transition is read at the loads of each tap's net
       inside the slice
     - A tap is a hierarchical pin in flat timing, so the figure includes
       the slice's own wire from its pin and is higher than at the pin
   * - The top's GDS of ``make handoff`` holds 178 standard cells twice
     - The GDS merge reads the platform's cells and the slice GDS, which
       already holds them. The slice cell itself is the same
   * - The top's abstract blocks every layer over the whole block
     - Written with ``-bloat_occupied_layers``, so no chip-level routing can
       pass over the block
   * - The SPEF views carry a date, and the slice's SDC views leave out
       the clock pins' transition budget
     - Their checksums change on every regeneration. The slice views stage
       writes the budget into its own view SDCs since commit 2a20300
   * - The budget SDCs hold the slice's mean register latency as two typed
       figures from run S7 (209.9 ps and 124.7 ps)
     - They must be set again after each slice build, from the views
       stage's ``rqs_slice_<corner>_clocks.txt``
   * - The budget and cross-partition measurements run in ``func`` at SS
       (hold at FF too for the cross-partition report)
     - Scan shift, ``scan_en`` and the scan chains are not measured there.
       The cross-partition report's bad-input test catches incomplete
       annotation, not a changed value on an annotated net
   * - The coverage check counts every slice instance together
     - A point missed on one mirrored slice only cannot be seen

13.3 Closing repair, builds and CI
----------------------------------

The limits of the closing repair, of the build and of CI are given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Limitation
     - Reason or effect
   * - The closing repair on the routed top (``flow/rqs_top/eco.tcl``)
       routes only the nets whose pins changed, and is no faster than a
       full detailed route
     - On run T13's data it took 38.6 minutes at four threads (the router's
       first two passes sweep the whole die) and peaked at 11.4 GB. It reads
       both corners in one session, so it picks one reference register for
       both, and its FF hold read 1.2 ps above sign-off's. It stops on a
       negative result instead of repairing again. The DRT-1231 stop of run
       T10 did not recur, and its cause is inferred from that form's code
   * - The closing repair's router routes every net again unless a net of
       the design is fixed
     - In runs T18 and T19 it routed a held clock tree net again,
       untouched by the repair, and left an M6 wire out, and in run T20 it
       moved 20 tree nets off M6 and M7. The repair now fixes the held tree
       nets' wires before its route, which also keeps the router's later
       iterations to the nets with markers (run T21: 26.6 minutes against
       40.2). It still checks every net's annotation after its route and,
       for an open net, runs its repair and route again with that net on
       the list
   * - A database written after an extraction loses the router's patches
     - The extraction reorders the routed wires. Run T19's repair wrote
       its database again after extracting and kept 1,004 of 36,157
       patches (20,985 markers in sign-off). Every stage now writes its
       database before it extracts, and nothing checks this but sign-off
   * - The top's placement stage did not repeat its result at the same
       thread count (design review, finding C14)
     - Rebuilt in run T19 from the same netlist, it gave 21,194 cells
       against run T16's 21,326. Run twice on run T20's input, the stage
       wrote the same netlist and differed in one mirrored cell, so the
       difference lies before the stage, in inputs that were not kept
   * - The global route and detailed route stages read the constraints
       before their parasitics, so the port budgets pick their reference
       register on estimates without wires
     - The final stage now reads them after its extraction, as sign-off
       does, and the repair stages set the core clock outputs' minimum delay
       again against a reference picked with parasitics. Read the old way,
       run T13's final database gave setup at SS 12 ps above sign-off's
   * - The right column's ``ring_clk`` taps read 45.4 ps of transition at
       the tree stage of run T14, at the 45 ps budget
     - Placement estimates. Run T13's core taps read 36.7 ps there and
       29.4 to 34.6 ps routed
   * - No single ``make signoff`` from an empty build folder has ended
       (design review, finding C7)
     - Runs S11 and T23 built both levels by ``make`` in one clone whose
       build folder began empty, and their sign-off, measurements,
       hand-off and cross-partition report ran there, but as separate
       commands, and T23's closing ECO onward was built a second time
       after the ECO gained its post-route load check
   * - The slice of run S8 failed sign-off (sdc and electrical)
     - Both causes are fixed in the flow (clock pins' BUFx4 drive with a
       320 ps input edge, a buffer on every input that reaches logic).
       Run S9, built with the fixes, passed every layout check of its
       sign-off
   * - CI took 33 minutes (1,989 s) at the last landing, over the 20
       minutes aimed at. A local run of the same steps on a fresh clone of
       the bench after finding H6 took 51 minutes, with the mutant checks
       at two jobs beside a layout run
     - Each mutant check runs the twelve-run bench of the full design once
       per mutant (about 35 minutes for the top-level draw with four jobs),
       and the coverage check adds about 7 minutes
