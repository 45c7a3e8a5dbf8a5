..
   ==========================================================================
   interface.rst
   Rockfowl-RQS ports, messages, ring and registers
   ==========================================================================

#######################
Rockfowl-RQS interface
#######################

1 Ports
=======

Rockfowl-RQS is seen from outside at the ports of ``rqs_top``, and each
hardened slice at the ports of ``rqs_slice``. The scheduling rules that these
ports carry out are given in the specification (section 3). Every signal is
sampled on the rising edge of its clock, and a cycle is a ``clk`` cycle
unless ``ring_clk`` is named.

1.1 Top level
-------------

The ports of ``rqs_top`` are listed below. Every input except ``dsp<k>_ready``
goes straight into a flop, and every output comes straight from a flop,
except ``dsp<k>_msg[7:1]``, which are constant 0.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.176 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - ``ing_valid``
     - in
     - 1
     - ``clk``
     - south
     - A descriptor is offered
   * - ``ing_ready``
     - out
     - 1
     - ``clk``
     - south
     - The block takes a descriptor in this cycle
   * - ``ing_desc``
     - in
     - 64
     - ``clk``
     - south
     - Descriptor (section 2)
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - north
     - A completion is offered
   * - ``cpl_ready``
     - out
     - 1
     - ``clk``
     - north
     - The block takes a completion in this cycle
   * - ``cpl_msg``
     - in
     - 40
     - ``clk``
     - north
     - Completion (section 2)
   * - ``dsp<k>_valid``
     - out
     - 1
     - ``clk``
     - north
     - Slice k (k = 0 to 7) offers a message
   * - ``dsp<k>_ready``
     - in
     - 1
     - ``clk``
     - north
     - Cores of slice k take the message in this cycle. Not registered
   * - ``dsp<k>_msg``
     - out
     - 64
     - ``clk``
     - north
     - Dispatch or preempt message (section 2)
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - A ring word is present
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - south
     - The word is a header
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - south
     - Ring word (section 4)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - A ring word is present
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - south
     - The word is a header
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - south
     - Ring word
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 144
     -
     - south
     - Chain inputs. Chains 16k to 16k+15 belong to slice k, chains 128
       to 143 to the spine. Chains 16k+15 and 143 are on ``ring_clk``
   * - ``scan_out``
     - out
     - 144
     -
     - south
     - Chain outputs, numbered as ``scan_in``

1.2 Slice
---------

The ports of ``rqs_slice`` are listed below. The slice has the parameter
``NUM_BINS`` (8), which the top does not override. Every slice port except
the clocks and ``scan_en`` is registered on both sides of the boundary, the
ring ports included: each input goes straight into a flop and each output
comes straight from a flop, in the slice and in the spine or the neighbouring
node alike. All ports are on the spine-facing edge except the ring ports and
``ring_clk`` and ``ring_rst_n``, which use the short edges.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Clock tap, M6 at mid-height
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low, from the spine's reset pipeline
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, south edge
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset, synchronous, active low, from the spine, south edge
   * - ``enq_valid``
     - in
     - 1
     - ``clk``
     - A descriptor is on ``enq_desc`` (section 3.2)
   * - ``enq_desc``
     - in
     - 64
     - ``clk``
     - Descriptor. Bits [23:0] are driven 0 by the spine and not read by
       the slice
   * - ``enq_ready``
     - out
     - 1
     - ``clk``
     - Registered free space of the enqueue FIFO
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - A completion is on ``cpl_msg``
   * - ``cpl_msg``
     - in
     - 37
     - ``clk``
     - Completion with the slice bits removed
   * - ``cpl_ready``
     - out
     - 1
     - ``clk``
     - Registered free space of the completion FIFO
   * - ``dsp_valid``
     - out
     - 1
     - ``clk``
     - A message is on ``dsp_msg``
   * - ``dsp_msg``
     - out
     - 64
     - ``clk``
     - Dispatch or preempt message
   * - ``dsp_ready``
     - in
     - 1
     - ``clk``
     - Registered free space of the spine's dispatch FIFO
   * - ``stl_out_req``
     - out
     - 1
     - ``clk``
     - One-cycle pulse: request one entry from the partner
   * - ``stl_out_valid``
     - out
     - 1
     - ``clk``
     - One-cycle pulse: an entry for the partner is on ``stl_out_entry``
   * - ``stl_out_entry``
     - out
     - 64
     - ``clk``
     - Queue entry given to the partner
   * - ``stl_out_refuse``
     - out
     - 1
     - ``clk``
     - One-cycle pulse: refusal of the partner's request
   * - ``stl_in_req``, ``stl_in_valid``, ``stl_in_entry``,
       ``stl_in_refuse``
     - in
     - 1, 1, 64, 1
     - ``clk``
     - The partner's ``stl_out_*``, wired across the spine without a spine
       register
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - 1, 1, 32
     - ``ring_clk``
     - Ring words from the previous node, south edge
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 32
     - ``ring_clk``
     - Ring words to the next node, north edge
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``. The RTL ties
       ``scan_out`` to 0 until the chains are stitched

2 Messages
==========

The bit positions of every message are fixed. The descriptor is given below.
The tag is returned unchanged in the dispatch message.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:32]
     - tag
     - Request tag, opaque to the block
   * - [31:24]
     - method
     - Index into the method table
   * - [23:0]
     - flow key
     - Hashed by the spine to choose the slice, and not carried past the
       hash

The method word, stored in the method table and reached as ``METHOD[m]``, is
given below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:22]
     - spare
     - Written and read back as stored, unused by the scheduler
   * - [21:20]
     - class
     - Service class, selects the class SRAM
   * - [19:0]
     - cost
     - Cost estimate in cycles

The queue entry is held in the class SRAMs and carried on the partner link.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:32]
     - tag
     - Request tag
   * - [31:24]
     - method
     - Method index
   * - [23:4]
     - remaining
     - Remaining cost in cycles
   * - [3:2]
     - class
     - Service class
   * - [1]
     - preempted
     - Set when the call has been preempted once
   * - [0]
     - zero
     - Always 0

The dispatch message leaves slice k on ``dsp_msg`` and at the top on
``dsp<k>_msg``. The core addressed is 16k plus the core field.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:32]
     - tag
     - Tag of the request being started
   * - [31:24]
     - method
     - Method of the request being started
   * - [23:12]
     - call id
     - New call id, from the slice's 12-bit message counter
   * - [11:8]
     - core
     - Core within the slice, 0 to 15
   * - [7:1]
     - zero
     - Always 0
   * - [0]
     - kind
     - 0 dispatch to an idle core, 1 preempt: stop the current call of this
       core and start this one

The completion is given below in its top form on ``cpl_msg``. The slice form
on the slice's ``cpl_msg`` is bits [36:0] of it, with the core within the
slice at [36:33].

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [39:33]
     - core
     - Global core: slice at [39:37], core within the slice at [36:33]
   * - [32]
     - kind
     - 0 finished, 1 yielded
   * - [31:20]
     - call id
     - Call id of the call being closed
   * - [19:0]
     - measured
     - Run time of the call in cycles, used only by a finished completion

The ring words are given in section 4.

3 Flow control
==============

3.1 Top ports
-------------

The ingress, completion and dispatch ports use ordinary valid/ready at the
pins. A word is transferred in every cycle in which valid and ready are both
high, and only then. The block never loses or duplicates a transferred word.

``ing_ready`` and ``cpl_ready`` come from flops and may fall in any cycle. A
word offered while ready is low is not taken, and the sender may change or
withdraw it. The block does not require valid to stay high.

``dsp<k>_valid`` stays high with ``dsp<k>_msg`` stable until the message is
transferred, except when a core reset clears it. ``dsp<k>_ready`` may change
in any cycle and acts in the cycle in which it is high, because it loads the
output register directly. It may be high while valid is low.

3.2 Registered boundaries
-------------------------

The slice ports ``enq``, ``cpl`` and ``dsp`` and every hop inside the spine
are registered on both sides, so ready takes two cycles to reach the sender.
These boundaries follow the rules below, written for ``enq`` and applying
alike to ``cpl`` (spine to slice), ``dsp`` (slice to spine) and the spine
hops.

1. ``enq_ready`` comes from a flop in the receiver. It is high in cycle t+1
   only if at least three entries of the four-entry receive FIFO are free at
   the end of cycle t, and it is low in reset.
2. The sender keeps a registered copy of ready. ``enq_valid`` may be high in
   cycle t only if ``enq_ready`` was high in cycle t-2.
3. Every cycle with ``enq_valid`` high carries one word, and the receiver
   takes every such word. There is no same-cycle handshake.
4. The receive FIFO is write-through: a word on the pins in cycle t is at the
   head of the FIFO in cycle t+1.

With a receiver that drains one word per cycle, ready stays high and the
boundary carries one word per cycle.

3.3 Partner link
----------------

The partner link carries one-cycle pulses without flow control. A slice sends
one ``stl_out_req`` pulse and waits for exactly one response before it sends
another. After a refusal it waits 15 cycles before it asks again. The partner
answers at its next decision with one pulse of either ``stl_out_valid`` (with
the entry on ``stl_out_entry``) or ``stl_out_refuse``. A requester always
has room for the answer, because it asks only with its parking register
empty. When both partners request in the same cycle, each has an idle core,
so each answers with a refusal.

4 Ring
======

4.1 Frames
----------

The ring passes the nodes in the following order: the ``ring_in`` pins, the
spine node (hop 0), slices 0 to 3 (hops 1 to 4), slices 4 to 7 (hops 5 to 8)
and the ``ring_out`` pins. Words move one per ``ring_clk`` cycle with
``ring_*_valid`` high, and idle cycles have valid low. There is no
back-pressure. Every node passes every word through two register stages, an
input register and an output register, so frames leave ``ring_out`` in the
order in which they entered, after a fixed latency that is not part of the
protocol. The ring master matches answers to requests by their order.

A frame is a header word with ``first`` high followed by the next valid word,
its data word, with ``first`` low. Idle cycles may separate the two. A node
takes a header only when ``first`` is high, and a word with ``first`` low that
follows no header is passed unchanged. The header is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - hop
     - Hops left to the target node
   * - [27:26]
     - op
     - 01 read, 10 write, 00 and 11 no operation
   * - [25:24]
     - status
     - 00 request, 01 done, 10 busy, 11 not used
   * - [23:16]
     - zero
     - Sent as 0
   * - [15:0]
     - address
     - Register address in the target node

The data word carries the write data of a write, and the read data of a read
that is answered done. In every other case it passes unchanged.

4.2 Hops and answers
--------------------

A node that receives a request header (status 00) with hop 0 claims the frame
and answers it. A node that receives a request header with a nonzero hop
passes it with the hop count decreased by one. A header with status 01, 10
or 11 passes unchanged, with its data word. A request sent with a hop count of
9 or more is claimed by no node and leaves ``ring_out`` with status 00, which
the master treats as an address error.

A node can start an access when it has no access in progress, its previous
acknowledge has fallen, its core domain is available, and at least four
``ring_clk`` cycles have passed since it left ring reset. Its core domain is
available when it is out of core reset and, in a slice, the method table walk
has ended. The claiming node answers as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Claimed frame
     - Answer
   * - Write, node can start
     - Done, data word unchanged. The write is posted and performed in the
       core domain afterwards. The holding register is emptied
   * - Write, node cannot start
     - Busy. Nothing is performed
   * - Read, holding register holds a completed read of this address
     - Done, with the read data in the data word. The holding register is
       emptied
   * - Read, other, node can start
     - Busy. The read is started and any held data is discarded
   * - Read, other, node cannot start
     - Busy
   * - No operation
     - Done, nothing is performed

The ring master sends a busy frame again. A read therefore takes at least two
frames: one that starts it and one that collects the data. A write header whose
next valid word is another header is answered done but not performed, and the
new header is taken as the start of a new frame.

4.3 Core-domain access
----------------------

A started access crosses into the core domain by a four-phase request and
acknowledge through two-flop synchronizers, with the address and data held
stable while the request is high. A slice register access waits for its
method table cycle when it targets ``METHOD[m]`` (section 6). A read returns
the register as it stands in the core cycle in which the read is performed.
The next access of the same node waits until the acknowledge has fallen, and
frames claimed before that are answered busy. Writes to one node are therefore
performed in the order in which they were answered done. The order between
writes to different nodes is free.

5 Registers
===========

5.1 Slice registers
-------------------

Every slice has the registers below, reached with hop k+1 for slice k. Bits
outside a register's field read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000 to 0x00FF
     - ``METHOD[m]``
     - RW [31:0]
     - walked to 0x0000_0400
     - Method word of method m (section 2)
   * - 0x0100
     - ``BIN_BASE``
     - RW [4:0]
     - 4
     - Offset subtracted from the leading-one position of a cost
   * - 0x0101
     - ``CORE_ENABLE``
     - RW [15:0]
     - 0xFFFF
     - Bit n enables core n of the slice
   * - 0x0110
     - ``CNT_ENQ``
     - RW [31:0]
     - 0
     - Enqueued entries written at E3 (not stolen or requeued entries)
   * - 0x0111
     - ``CNT_DSP``
     - RW [31:0]
     - 0
     - Dispatch messages (kind 0) formed
   * - 0x0112
     - ``CNT_PRE``
     - RW [31:0]
     - 0
     - Preempt messages (kind 1) formed
   * - 0x0113
     - ``CNT_STEAL``
     - RW [31:0]
     - 0
     - Entries given to the partner
   * - 0x0114
     - ``DROP_CPL``
     - RW [31:0]
     - 0
     - Completions that matched no call
   * - 0x0115
     - ``DROP_SAMPLE``
     - RW [31:0]
     - 0
     - Samples dropped by a full refinement queue

5.2 Spine registers
-------------------

The spine node is reached with hop 0 and has the registers below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000 to 0x0007
     - ``REMAP[h]``
     - RW [2:0]
     - h
     - Slice that receives the descriptors of flow hash h
   * - 0x0010
     - ``CNT_ING``
     - RW [31:0]
     - 0
     - Descriptors transferred at the ingress pins
   * - 0x0011
     - ``CNT_CPL``
     - RW [31:0]
     - 0
     - Completions transferred at the completion pins

The flow hash h is the XOR of the eight 3-bit groups of the flow key,
key[2:0] ^ key[5:3] ^ ... ^ key[23:21].

5.3 Register behaviour
----------------------

Counters are 32 bits wide and wrap. A ring write sets a counter to the written
value. An address that holds no register reads 0 and ignores writes, and the
access is answered done. Every register keeps its value through a ring reset.
A core reset sets every register to its reset value. The method words are
written by the walk in the 256 cycles that follow the release of the reset.

6 Requests that meet
====================

The tables below give the outcome wherever two requests can meet on one
address or resource, or state that their order is free. The method table of a
slice has one port, and its requests are ordered as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Enqueue read, refinement and ring access in one cycle
     - The enqueue read goes first, then the refinement, then the ring
       access. A ring access that has waited 16 cycles goes first, and the
       enqueue read then waits one cycle in E0
   * - Enqueue read and ring write of one method
     - The read returns the word left by the last write performed before the
       read's cycle. When both are requested in one cycle the read goes first
       and sees the old word, unless the ring access has waited 16 cycles
   * - Enqueue read and refinement of one method
     - The read sees the estimate before or after the refinement's write,
       whichever is performed first. The order is free
   * - Ring write of method m between the refinement's read and write of m
     - The refinement is cancelled and the written word stays. The sample is
       lost and is not counted in ``DROP_SAMPLE``
   * - Ring read of method m during its refinement
     - Returns the word before or after the refinement's write. The order is
       free
   * - Other reads of the table while a request is stalled in E1
     - The stalled request keeps its own method word in a hold register
       captured in its first stalled cycle, and moves on with it
   * - Two completions of one method
     - Their samples are applied one after another in queue order. The
       second reads the estimate that the first wrote
   * - Any request during the reset walk
     - The walk owns the port. No enqueue is taken and ring accesses to the
       slice are answered busy

A ring is the group of slots of one class and one bin. Its requests are
ordered as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - E3 write and D0 pop of one ring in one cycle
     - Both proceed on different slots. The entry written at E3 can be
       selected from the next cycle's D0
   * - E2 room check while an entry of the same ring is in E3
     - The E3 entry counts as reserved, so E2 passes only if count plus
       reserved is below the depth
   * - Preempt reservation while an entry of the ring is in E3
     - The E3 entry counts as reserved in the preempt's room check too
   * - E2, a preempt and a parked stolen entry want the last slot
     - The preempt wins, then E2, then the stolen entry. A parked entry
       claims a slot only in a cycle in which neither E2 nor a preempt
       targets its ring. A loser holds
   * - Yielded completion of a victim and D0 pop of its ring in one cycle
     - The pop proceeds. The requeue is written from its register in the
       next cycle, ahead of the new head, and in that cycle D0 takes no
       action if the requeue lands in the best bin. The ring gives the
       popped entry, then the victim, then the rest. No slot is read and
       written in one cycle

Each class SRAM has one write port, shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Requeue, stolen entry and enqueue to one class in one cycle
     - The requeue is written first, then the stolen entry, then the
       enqueue. The requeue never waits. The stolen entry waits in the
       parking register and the enqueue in E3
   * - Stolen entry and enqueue to one bin in one cycle, in any classes
     - The stolen entry is written and the enqueue waits in E3, because a
       bin takes one append to its class order per cycle
   * - Writes to different classes in one cycle
     - All proceed, except a stolen entry and an enqueue to one bin (row
       above). A requeue goes to the front of its bin and can share the
       cycle with an append to the same bin
   * - Stolen entry whose ring is full
     - It waits in the parking register until the ring has room. It is never
       lost

A preempt and the completions of the calls involved meet as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Completion of a call in the cycle in which that call is preempted
     - The completion is matched after the preempt, so it matches the
       preempt record. It stays at the head of the completion FIFO for one
       cycle and is matched against the new record in the next
   * - Preempt record answered finished
     - Record and reservation are dropped. The call gives no sample, and the
       preempt message stands as the start of the new call
   * - Preempt record answered yielded
     - The victim is written at the front of its ring with its preempted
       flag set
   * - Yielded completion of a running call without a preempt
     - The core becomes idle, no sample is taken and the call is not queued
       again
   * - Completion that frees a core and a decision in the same cycle
     - The freed core can be chosen from the next cycle's D0. The order is
       free within that cycle
   * - Completion that matches both the running call and the preempt record
       of its core
     - Possible only when the 12-bit call id has wrapped. The host must
       answer a preempt before its slice has sent 4,096 further messages,
       and the outcome is not specified otherwise
   * - Completion of a call dispatched before a core reset
     - Matched against the new calls only, and dropped and counted in
       ``DROP_CPL`` when it matches none

Ring writes meet the running logic as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Ring write and increment of one counter in one cycle
     - The write wins and the increment is lost
   * - Ring read and increment of one counter in one cycle
     - The read returns the value before that cycle's increment
   * - Write of ``CORE_ENABLE``
     - Acts from the next D0 after it is performed. A disabled busy core
       runs its call to the end and is never a victim, and its preempt
       record stays valid. A disabled core gets no new call
   * - Write of ``BIN_BASE``
     - Applies to every bin computed after it: new requests, stolen entries
       and the bins of running calls. Entries already in a ring, and the
       reserved slot of a preempt record, keep their bins
   * - Write of ``REMAP[h]``
     - Descriptors that have left the ingress head's receive FIFO keep
       their slice. Later descriptors follow the new map, so the order of
       one flow across two slices is free

7 Resets
========

7.1 Core reset alone
--------------------

A core reset clears the queues, the run table, the preempt records, the
counters, the configuration (``BIN_BASE`` 4, ``CORE_ENABLE`` 0xFFFF, remap
identity) and all spine core state, and then walks every method table to
0x0000_0400 over 256 cycles. Calls dispatched before the reset are abandoned,
and call ids restart at 0. An access that is pending in a core domain when the
reset starts is not performed and completes with busy status, and a read then
leaves the holding register empty. A write that was already answered done is
therefore lost, exactly as if it had been performed and then cleared.

``rst_n`` must stay low for at least 16 ``clk`` cycles with the clock
running. It reaches the logic through two synchronizer flops and the reset
pipeline, and the spine and all eight slices enter and leave reset on the same
cycle. A word on any boundary inside the block is therefore never in flight
across a reset edge. A descriptor or completion transferred at the pins before
the reset reaches the logic is discarded. ``ing_ready`` and ``cpl_ready`` are
low from the seventh rising ``clk`` edge after ``rst_n`` falls. Because the pin
is asynchronous, this can be one edge later. After ``rst_n`` rises,
``ing_ready`` and ``cpl_ready`` rise within 300 cycles, when the walk has
ended. The reset is over in the first cycle in which they are high, and a
word offered in that cycle is taken.

7.2 Ring reset alone
--------------------

A ring reset clears the control state of the ring nodes only: the frame state,
the request side of the handshake and the full flag of the holding register.
Core state, configuration and counters stay. The address, data and holding
registers are not reset, so an access caught by the reset is performed once or
not at all. A frame that has not wholly left ``ring_out`` when ``ring_rst_n``
falls has no valid answer, even if its header comes back done, and the ring
master must send it again.

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles with the clock
running. Every node leaves ring reset on the same ``ring_clk`` cycle, four
cycles after ``ring_rst_n`` rises: two synchronizer flops and a distribution
stage in the spine, then the reset register at each node (behind the
slice's ``ring_rst_n`` pin, or its copy in the spine). Because the pin is
asynchronous, the count can be one cycle longer. Words offered at
``ring_in`` before then are dropped by the spine node's input register, so a
frame whose header arrives before the ring logic has left reset gets no
answer, and the ring master must time out and send it again. From the fifth
``ring_clk`` cycle after ``ring_rst_n`` rises (the sixth in the longer case)
every word is taken. Claimed accesses are answered busy for four more cycles
(section 4.2), and the first frame after that is served. The testbench
accepts a frame without an answer only within 100 ``ring_clk`` cycles of the
end of a ring reset.

7.3 Ports during a reset
------------------------

No port accepts a transfer while the logic behind it is in reset. The ports
behave as follows during each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Ports
     - Core reset and method table walk
     - Ring reset
   * - ``ing_ready``, ``cpl_ready``
     - Low. No descriptor or completion is taken
     - Unaffected
   * - ``dsp<k>_valid``
     - Low. A message waiting in the output register is cleared without a
       transfer
     - Unaffected
   * - ``dsp<k>_ready``, ``ing_valid``, ``cpl_valid``
     - Ignored
     - Unaffected
   * - ``ring_out_*``
     - Frames pass and are answered. Accesses to a node whose core domain is
       in reset, or in the walk, are answered busy
     - ``ring_out_valid`` low
   * - ``ring_in_*``
     - Taken
     - Ignored
   * - Slice ``enq_ready``, ``cpl_ready``, ``dsp_valid``, ``stl_out_*``
     - Low. ``stl_out_req`` can pulse from the cycle before ``enq_ready``
       and ``cpl_ready`` rise
     - Unaffected
   * - Slice ``enq_valid``, ``cpl_valid``, ``dsp_ready``, ``stl_in_*``
     - Ignored. The spine and the partner are in reset in the same cycles
     - Unaffected
   * - ``scan_*``
     - Not used in ``func``
     - Not used in ``func``
