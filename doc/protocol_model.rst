Cache slot protocol model
=========================

The 32 cache slots are shared by the lookup, the fill unit, the pixel FIFO and the quad read. A slot is
given a tile by the lookup, filled by the fill unit from frame memory, read by every pixel that holds a
reference to it, and freed when its reference count returns to zero. Two Murphi models check this protocol
at small size with rumur. They were written and run before the lookup RTL.

``model/wrp_messages.m`` treats each transfer between the units as a message that can be delayed for any
time and taken in any order: the miss (key into the miss queue), the frame-memory request, the first and
the last response beat, the ready indication, the reference take at the lookup, the release after the bank
reads, and the pixel FIFO push and pop. A message that the receiving state does not expect stops the run
with an error.

``model/wrp_pipeline.m`` steps the lookup, pixel FIFO, fill and quad read once per clk_core cycle, with the
tags, reference counts, ready bits, miss queue, outstanding requests and output credit as registers. The
compare sees the tags as they stand after the allocation of the same cycle, and the three stall conditions
are evaluated from registers. Frame-memory ready, response beats and output reads are free inputs in every
cycle. The slot given to a miss is also a free choice among the legal slots, so every fixed allocation
order is covered.

Sizes and results
-----------------

The sizes are the smallest at which the requests collide. The 16 beats of a tile are reduced to a first
and a last beat, each writing one word, because the beats between them behave like the first.

.. list-table::
   :header-rows: 1

   * - Model
     - Slots
     - Tiles
     - Tiles per pixel
     - Miss queue
     - Outstanding
     - Pixel FIFO
     - Output FIFO
     - States
     - Time
   * - ``wrp_messages.m``
     - 3
     - 3
     - 1 or 2
     - 2
     - 2
     - 2
     - not modelled
     - 733,474
     - 39 s
   * - ``wrp_pipeline.m``
     - 2
     - 3
     - 1 or 2
     - 2
     - 2
     - 2
     - 2
     - 507,955
     - 231 s

Both runs found no error. Times are for four threads, with the verifier compiled by ``cc -O2 -mcx16``. The pipeline model was run again after the lookup stall was registered, on a busy machine, and its time is near the five-minute limit.

Each model checks the following.

* Ownership: a slot is allocated only when no pixel holds it and no fill, ready indication or release is
  pending for it, a pixel reads only the slot whose tag it looked up, the reference count of every slot
  equals the number of pixels (and releases in flight) that hold it, and no two slots carry one tag.
* Data: every word that a pixel reads was written by the response for its own tile, and no beat is written
  into a slot that a pixel holds for another tile.
* Order: responses are matched to requests in request order, and in the pipeline model pixels leave in the
  order they entered (sequence numbers modulo 4).
* Deadlock: in the message model every reachable state can reach the idle state (rumur liveness) and no
  state is stuck. In the pipeline model, from every reachable state, a run with no new pixels and with the
  memory and output always ready empties every stage, queue and FIFO within 40 cycles.
* Bounds: the pixel FIFO, miss queue, outstanding requests, output FIFO and reference counts never
  overflow, and a bank word is never written and read in the same cycle.

What the models leave out
-------------------------

The pipeline model was first run with three slots. It had passed 3.6 million states after ten minutes
without finishing, so it was cut to two slots. At two slots the miss queue can never be full while a slot
is free, and no more than two requests can be outstanding, so the miss-queue stall and the limit on
outstanding requests are modelled but never reached in the pipeline model. The message model, at three
slots, does reach both, but it applies the stall as one step and does not check the cycle in which the
allocate stage's keys enter the queue. Rule 6 below therefore rests on the same reasoning as rule 5
without its own cycle-level run.

Neither model covers resets, the flush after a clk_vid reset, the settings transfer other than the tag
invalidation at a field start, a beat with nothing outstanding, or the datapath. The bank word address is
reduced to the two words above. The output credit is returned one cycle after each output read, which
stands for the synchronizer delay. The pipeline model has one stage between the compare and the pixel FIFO
write. The pixel FIFO's read latency and the three quad-read cycles are reduced to the pop, the cycle in
which the bank reads are presented and the following cycle in which the references are released. Up to
two tiles per pixel are modelled, not four.

Rules of the specification
--------------------------

The models fix the following rules, which the lookup and fill RTL must follow.

1. A pixel enters the compare stage from the address unit or from the one-entry skid register in front of
   it, which holds the pixel that arrives in the first cycle of a stall, because the front sees the stall
   one cycle late. A pixel moves from compare to allocate and is written into the pixel FIFO at the end of
   the allocate cycle. Only the compare stage stalls.
2. A pixel takes the references for its hits at the end of the compare cycle in which it leaves the
   compare stage. A stalled pixel takes no reference and is compared again in every cycle.
3. In the allocate stage each missing tile gets a different slot whose registered reference count is zero.
   In the same cycle the tag is written, the ready bit is cleared, the slot and key enter the miss queue,
   and the slot takes the pixel's reference. Any fixed order among the free slots is allowed.
4. The compare sees the tags as written by the allocate stage in the same cycle. A tile that the
   allocating pixel misses is a hit on the slot being allocated for it, and the old tag of a slot being
   reallocated no longer matches. Reference changes of one cycle add (allocations and hits up, releases
   down).
5. The free slots for the stall are the slots with a zero count, less the slots that the allocate stage
   takes in this cycle and the slots that the compared pixel hits. Releases of the same cycle are not
   counted. The lookup stalls when the free slots are fewer than the pixel's misses.
6. The free miss-queue entries for the stall are the empty entries less the misses of the pixel in the
   allocate stage. Requests taken in the same cycle are not counted. The lookup stalls when the free
   entries are fewer than the pixel's misses.
7. The lookup stalls when the pixel FIFO's free entries, not counting a pop of the same cycle, are no more
   than the pixels between the compare and the FIFO write.
8. Requests leave in miss-queue order, and each response beat belongs to the oldest outstanding request.
9. The ready bit is set at the end of the cycle after the cycle in which the last beat's write is presented
   to the banks. The head of the pixel FIFO tests only the registered ready bit.
10. The head is popped when every slot it holds is ready and the output credit is nonzero. The references
    are released in the cycle after the cycle in which its bank reads are presented.
11. The miss queue must hold at least four entries and the cache at least four slots, so that a pixel with
    four misses can always proceed.

With these rules a slot cannot be allocated, and so cannot be refilled, until every read of its previous
tile has been presented, and the fill's first beat comes at least two cycles after the allocation.

Counterexamples and bench tests
-------------------------------

Readings of the lookup paragraph other than rules 3 to 5 gave counterexamples. Each one is kept as a
broken copy under ``tests/cases/model/`` and becomes a bench test against the full design.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Copy
     - Counterexample
     - Bench test
   * - ``pipeline_free_count.m`` (free slots counted as every slot with a zero count)
     - Tile A is ready in slot 0 and one slot is free. Pixel 1 (A, B) hits A and misses B. In the next
       cycle pixel 2 (A, C) counts the slot that pixel 1 is taking as free, goes on, and finds no slot
       with a zero count, so a held slot is reallocated.
     - With a slow memory, hold 31 slots with pixels waiting in the pixel FIFO, then send two pixels in
       consecutive cycles that each miss a different new tile. The second pixel must stall until a slot
       is released. Output must match the reference model, and the RTL assertions on allocation and on
       zero counts after the field must hold.
   * - ``pipeline_evicted_tag.m`` (forwarding adds the new tag but does not hide the old one)
     - Tile A sits in slot 0 with a zero count. Pixel 1 misses B and is given slot 0. In the same cycle
       pixel 2 (A, B) matches A against the old tag of slot 0, and slot 0 is then filled with B while
       pixel 2 waits to read A.
     - Load 32 tiles, let every pixel leave, then send a pixel that misses a new tile, followed in the
       next cycle by a pixel that needs the tile in the slot that the allocation order picks. The second
       pixel must be served from a new fill of its tile (FILL_COUNT rises by two) with correct output.
   * - ``pipeline_ignore_refcount.m`` (allocation ignores reference counts)
     - A slot held by a pixel in the pixel FIFO, waiting for its fill, is given to the next miss.
     - With a slow memory and every slot held by pixels in the pixel FIFO, send a pixel with a new tile.
       The lookup must stall until the head has left, and no pixel may be blended from another tile.
   * - ``messages_early_ready.m`` (ready sent after the first beat)
     - The lookup receives the ready indication while the slot is still being written.
     - A memory that leaves a long gap between beat 0 and beat 15 of a tile, with a pixel whose quad lies
       in the last words of the tile (x & 31 of 30 or 31). The pixel must not leave before the last beat
       has been written, and its output must match.
   * - ``messages_release_at_pop.m`` (references released at the pop)
     - The release can reach the lookup before the pixel's bank reads, so the slot can be reallocated and
       refilled under them.
     - With a memory of the smallest latency, a pixel that holds the last reference to a slot, followed
       by a pixel whose miss must take that slot because every other slot is held. The first pixel's
       output must come from its own tile.

Two further readings also failed in development: forwarding without the hit on a slot being allocated
(two slots with one tag, covered by a bench test of two consecutive pixels missing the same new tile, in
which FILL_COUNT rises by one), and a free-slot count that includes the compared pixel's own hits (no slot
for its miss, covered by the first bench test above with the new pixels also hitting a free, ready slot).
A pixel FIFO stall on fewer free entries than the pixels in flight, instead of no more, overflows the pixel
FIFO, which confirms rule 7 as the lookup paragraph states it.

``make model`` runs both models and fails if either finds an error or runs past five minutes.
``make model-faults`` runs every copy under ``tests/cases/model/`` on one thread and fails unless each stops
with the error named on its first line. Every copy fails as expected.
