Syrma-LAP specification
=======================

Syrma-LAP predicts the address of a load at rename and sends the confident
predictions to the L1 before the load's own address is computed, so that the
load pipe can write the destination register early. Every early launch is
checked later against the AGU result. A correct launch is released and a wrong
one raises a flush to the load's checkpoint. Each core of the 64-core server
processor carries one instance.

We close the block flat, as one level named ``lap`` (top module ``lap``), on
ASAP7 with the metal stack cut to M7, at 800 MHz at SS (0.63 V, 100 C). It
holds 12 SRAM macros and about 73,000 cells with 11,006 flops, a planned size
corrected from the 50,000 cells first estimated (see Size). One flat level
keeps the west-to-east lookup traverse inside one timing graph.

.. list-table:: Targets
   :header-rows: 1

   * - quantity
     - target
     - note
   * - lookups per cycle
     - 4
     - peak, needs four distinct stride banks
   * - launches per cycle
     - 2
     - two L1 early-issue ports
   * - validations per cycle
     - 3
     - three AGU results
   * - rename to launch
     - at most 9 cycles
     - 7 planned, without contention
   * - early-launch queue depth
     - 8 to 24
     - set to 8 after the first synthesis

The port-level rules, the register map and the duties of the core are given in
the interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - unit
     - module
     - contents
   * - rename
     - ``lap_rename``
     - input registers for four lanes, PC hash, ``ren_ready``, core reset
       register, clear walk, recovery register and the kill broadcast
   * - stride table
     - ``lap_stride``
     - four ``lap_sram_256x64`` banks, bank arbitration for four lanes and one
       training slot, tag compare, write-buffer forward, speculative
       last-address table, stride guess, context index
   * - context table
     - ``lap_context``
     - four ``lap_sram_256x64`` banks, bank arbitration, tag compare,
       confidence, override of the stride guess
   * - early-launch queue
     - ``lap_launch_queue``, ``lap_launch_arbiter``
     - ``LAUNCH_QUEUE_DEPTH`` entries, age matrix, pick of the two oldest with
       dequeue in the same cycle, kill by checkpoint, launch registers
   * - in-flight tracker
     - ``lap_tracker``
     - four ``lap_regfile_64x64`` banks, valid bits, checkpoint IDs and
       address-seen bits in flops, write buffers, validation queues, AGU
       compare, flush choice, held checkpoint, flush register
   * - training
     - ``lap_train``
     - request queue with merging by PC, reserved slot for a flushing
       mismatch, one request a cycle to the stride table's training slot
   * - configuration
     - ``lap_config``
     - AXI4-Lite slave and registers on ``cfg_clk``, event counters on ``clk``
   * - wrappers
     - ``lap_sram_256x64``, ``lap_regfile_64x64``, ``lap_clock_gate``
     - the only modules that name kit macros or cells

The early-launch queue with its arbiter is the hardest unit, because the
pick-two-oldest and dequeue loop must close in one cycle and the queue depth
sets most of the logic area. The stride table comes next, since its read must
finish the tag compare in the cycle the data arrives.

Pipeline
--------

A load presented on ``ren_*`` in cycle 0 is on ``el_*`` in cycle 7 when nothing
waits in the queue. The two cycles left against the limit of 9 are kept for
registers that placement may need on the traverse.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 0
     - port
     - load on ``ren_*``, captured at the end of the cycle
   * - 1
     - RN
     - PC hash gives stride bank, row and tag; bank arbitration; stride SRAM
       address and enable captured by the macro at the end of the cycle;
       address-seen bit of the ROB ID cleared
   * - 2
     - SR
     - SRAM data, write-buffer forward, tag compare, stride confidence,
       speculative-table lookup and advance, stride guess, context index from
       PC, base and base minus stride
   * - 3
     - CA
     - context bank arbitration among the lanes that could predict at SR and
       are not killed at CA, confident or not, with ``context_enable`` set;
       context SRAM address captured at the end
   * - 4
     - CR
     - context data, tag compare, context confidence, override; only
       confident predictions are registered
   * - 5
     - EQ
     - enqueue of up to four predictions
   * - 6
     - PK
     - pick of the two oldest eligible entries, dequeue, launch registers
       loaded
   * - 7
     - port
     - launch on ``el_*``; tracker write

When the queue holds older entries the latency grows by the wait. At two
launches a cycle a load that finds N eligible entries ahead of it waits about
N/2 cycles, so a full queue of 8 gives about 11 cycles. That case counts as
contention.

Each table bank serves, in this order: the clear walk, the lowest lane that
wants the bank, a training read, and a write-buffer drain. A lane on the
winner's row shares its read because it needs the same word, and a training
read may share it too. Lanes on other rows of that bank are dropped, which
means they are not predicted, and are counted in ``BANK_DROPS``. Lookups
therefore always win over training. Stride banks are arbitrated at RN and
context banks at CA by the same rule. A lane that a kill removes at RN takes
no stride bank and counts in neither ``LOOKUPS`` nor ``BANK_DROPS``.

Memories and entry fields
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - memory
     - macro
     - count
     - organisation
   * - stride table
     - ``fakeram_256x64``
     - 4
     - bank = hash[1:0], row = hash[9:2] of the PC hash
   * - context table
     - ``fakeram_256x64``
     - 4
     - bank = h[1:0], row = h[9:2] of the context hash
   * - tracker
     - ``fakeregfile_64x64``
     - 4
     - bank = ROB[1:0] ^ ROB[3:2] ^ ROB[5:4] ^ ROB[7:6], row = ROB[7:2]

Every macro port is clocked only in the cycles it is used, through a clock
gate in its bank wrapper. A table bank's ``clk`` is gated by the bank enable
(``ce_in``), and a tracker bank's ``rclk`` and ``wclk`` by its read and write
enables, each with ``scan_en`` as the test enable. The enables still drive the
macro pins as well. An idle macro sees no clock edge and keeps its last read
word on its output, and no logic uses that word. A read word is used only in
the cycle after its read.

The hash functions are in ``lap_pkg``. PC bits are numbered within the 38-bit
field that carries byte-address bits 39 to 2.

- Stride hash: PC[9:0] ^ PC[19:10] ^ PC[29:20]. Stride tag: PC[18:10] ^
  PC[37:29]. Bank, row and tag together form the 19-bit key of a load.
- Context hash: PC[9:0] ^ base[12:3] ^ {previous[7:3], previous[12:8]} ^
  {base[7:3], 5'b0}, where previous is base minus stride. With previous equal
  to base, as for a load of stride 0, the index is PC[9:0] ^ {b_hi, b_lo ^
  b_hi} with b_hi = base[12:8] and b_lo = base[7:3], which is one-to-one in
  base[12:3], so such a load can reach all 1,024 rows. Its bank, index bits
  1:0, then takes base[4:3] ^ base[9:8], so nodes aligned to 32 bytes or more
  still spread over the four context banks. Context tag: PC[18:10]
  ^ base[21:13]. Only PC[20:2] is carried past RN for these.

.. list-table:: Stride entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:55
     - tag
     - partial tag of the PC
   * - 54:15
     - last
     - last trained address
   * - 14:4
     - stride
     - signed stride
   * - 3:0
     - counter
     - resetting confidence counter

.. list-table:: Context entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:55
     - tag
     - partial tag of PC and base
   * - 54:28
     - 
     - zero
   * - 27:4
     - delta
     - signed next-address delta from base
   * - 3:0
     - counter
     - resetting confidence counter

A tracker entry holds the predicted address (40 bits) of a launched load.

Each table macro does one access a cycle and the register file one read and
one write. Read data is valid only in the cycle after the read. SRAM content
is random at power-up, so the eight table banks are cleared by a walk of 256
cycles after core reset. A cleared entry has tag 0 and counter 0, so a PC
whose tag is 0 finds a fresh entry, which is harmless. The kit's simulation
model of ``fakeregfile_64x64`` has the wrong ports and its ``fakeram_256x64``
model ORs each write into the old word, under which the clear walk would clear
nothing. We simulate with our own models of both macros, written from their
LEF and Liberty views. Our register-file model returns an unknown word when a
row is read in the cycle it is written, so the tracker must never do that.

Each table has a write buffer of four entries in flops, each holding bank,
row and a 64-bit word.

- A training operation forms its word at SR (stride) or CR (context) and
  writes it into the buffer at the end of that cycle. A word for an index
  already in the buffer replaces that entry's word, so an index is held at
  most once. A new word takes the lowest-numbered entry that is free at the
  start of the cycle.
- Lookups and training operations compare their index with every valid entry
  in the cycle their data returns, and a hit takes the buffered word in place
  of the macro output.
- Each bank drains at most one entry a cycle, the lowest-numbered entry for
  that bank, and only in a cycle that the bank does not serve otherwise. The
  entry that this cycle's training operation merges into is not drained in
  that cycle, and the bank drains its next entry instead.

Prediction
----------

The stride lookup forms a base address for the load, which is the address
that the previous instance of its PC is expected to use. The base comes from a
live entry of the speculative table when the PC has one, and otherwise from
the stride table's last address (below). From it:

- the stride guess is base + stride;
- the context guess is base + delta, from the context row indexed by PC, base
  and base minus stride.

A lane can predict only when its stride lookup hits the tag, the speculative
table does not hold it back, and ``CONTROL.predict_enable`` is set. A stride
prediction is confident when its counter is at or above
``THRESHOLD.threshold`` (bits 3:0, default 3). A context hit is confident when
its counter is at or above ``THRESHOLD.context_threshold`` (bits 7:4, default
3) in revision 2, and at or above bits 3:0 in revision 1, which has no second
field. The stride compare stands at SR and the context compare at CR, so a
THRESHOLD write reaches the two compares at the same ``clk`` edge but at
different stages of a load: a load whose SR lies before that edge and whose
CR after it is judged with the old stride field and the new context field. A
confident context hit, read only with
``CONTROL.context_enable`` set, overrides the stride guess and launches the
context guess. Otherwise a confident stride hit launches the stride guess.
Otherwise nothing is launched. Up to four confident predictions are registered
at the end of CR and enter the queue at EQ.

Confidence and training
-----------------------

The counters are resetting counters: a correct outcome adds one, saturating at
15, and a wrong outcome clears the counter. We adopt the estimator that
"Dynamic Hammock Predication for Non-predicated Instruction Set
Architectures" (Klauser, Austin, Grunwald and Calder, PACT 1998) uses in
section 1, after Jacobsen et al. That paper names the estimator without its
update rule, so the rule above is our own.

An AGU result in cycle a becomes a training request with its PC and real
address when ``CONTROL.train_enable`` is set in its insert cycle, a + 2.

- Intake (cycle a + 1): the results are registered and put in program order
  by ROB age.
- Insert (a + 2): results of one key in the cycle form a group, which carries
  its youngest address and ROB ID and an instance count k equal to its size. A group
  merges into the newest queued request of its key when the sum of the counts
  stays at 3 or less and that request is not being issued, keeping the younger
  address. Otherwise it is appended, and the groups of one insert cycle are
  appended in the order of their oldest results. Appends that do not fit the
  8-entry queue are dropped youngest first, and their instances are counted
  in ``TRAIN_DROPS``.
- Pair (a + 2): a request of two or more results also holds a pair of them,
  its newest result and an older one, and keeps the older address's offset in
  its 4 KiB page. An appended group pairs its two youngest results. A merge
  pairs the group's two youngest when the group is the younger and has two or
  more results, and otherwise the group's youngest with the request's. The
  pair counts only when both addresses lie in one 4 KiB page. At issue the
  request sends the pair's step D, the newer address minus the older, when it
  fits 11 signed bits.
- Mismatch: a flush for an address mismatch sets the clear flag on every
  request of its key queued at the start of the flush cycle and not being
  issued. With none, it takes the reserved slot if the slot is free or is
  being issued. Otherwise it is dropped and counted, unless the slot already
  holds that key. While ``train_enable`` is clear a flushing mismatch trains
  nothing and is not counted.
- Issue: the reserved slot first, then the queue head, one request a cycle,
  when the stride unit accepts it. While the slot holds a request, the queue
  head waits.

A request is accepted at RN when a bank is free for its read, or the winner's
row is its own, and the stride write buffer has two free entries, or one with
no training operation at SR. It then reads both tables like a lookup.

Stride training of a request with k instances, real address R and ROB ID r,
on an entry with last address L, stride S and counter C. AGU results arrive in
any order, so a request can be older in program order than the instance that
set L, and the k merged results need not be the k instances after it. The ROB
IDs decide which. For each of the last 16 loads it trained, the stride unit
keeps the ROB ID of the instance that set L, in an order table of flops keyed
by stride bank, row and tag. A request carries the ID of its youngest result,
and a flushing mismatch that of the flushed load.

- A request is older when r is older than the kept ID (``rob_older``). With
  the clear flag it never is, since its flush squashed every later instance.
- An equal ID is read by address, as below. A recovery can hand the ID to a
  new load, and a squashed load that is renamed again brings its result a
  second time.
- A kept ID leaves the reckoning once the newest load at RN (taken and not
  killed) is 256 or more IDs past it, or with ``ren_recover_all``, because its
  instance has then retired or been squashed. Every request is then younger.
- A load without a kept ID (never stored, or replaced since) is read by
  address: a request 0 to 15 whole strides behind L counts as older.
- A request that sets L (younger, or a tag miss) stores its ID. A new load
  takes a free entry, else one that has left the reckoning, else the next in
  turn.

Distances are counted in whole strides from L to R, up to 15 either way:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - order
     - case
     - new entry
   * - any
     - tag miss
     - tag, last = R, stride = D when the request has a step, else 0, counter
       = 0
   * - younger
     - a step D with abs(D) <= abs(S) and D != S
     - last = R, C = 0, S = D
   * - younger
     - R - L is 1 to 15 strides in the direction of S (with S = 0, R = L)
     - last = R, C + 1 saturating at 15
   * - younger
     - R - L is 0 to 15 strides against the direction of S (behind)
     - last = R, C = 0 (a restart)
   * - younger
     - otherwise
     - last = R, C = 0, S = D when the request has a step, else R - L when k =
       1 and it fits 11 signed bits, else 0
   * - older
     - R - L is 0 to 15 strides behind, or R = L, and no step as in the
       second row
     - unchanged
   * - older
     - otherwise
     - C = 0, S = D when the request has a step, else L - R when k = 1 and
       abs(R - L) <= 1023; last unchanged

The first row that applies is taken, so a qualifying step wins over the
stride check. The clear flag of a flushing mismatch sets C = 0 in every row.

An older request that agrees with S lies behind L and changes nothing. One
that does not shows that S is wrong, so, as a younger mismatch does, it clears
C and teaches its distance back to L, which is the younger end. When a loop's
first results arrive as 0, 2, 1, result 2 teaches 2S and result 1 then teaches
S. A younger request behind L is a walk that starts again, at a new last
address with the same stride. The window of 15 strides covers the reordering
of the testbench's loops, which reach 14 strides at four loads a cycle.

Two reorders that repeat for as long as a loop runs, each result a request of
its own, show the rules at THRESHOLD 2. Blocks of four that arrive as 2, 3, 1,
0 are confident after 6 requests, since 1 and 0 lie behind and change nothing.
Results swapped in pairs (1, 0, 3, 2 and so on) are confident after 5: 0
teaches S, 3 adds to C, 2 lies behind and 5 adds to C.

We worked the rules in a small model outside the project, one request a
result, with a confident wrong guess flushing, at THRESHOLD 2 and strides 24,
-40 and 8, over every order of a block of n results repeated over 96
instances. Orders left unpredicted at some stride:

.. list-table:: Repeating block orders left unpredicted, THRESHOLD 2 (model)
   :header-rows: 1

   * - block size n
     - orders
     - revision 3
     - revision 4
     - revision 5
     - revision 6
   * - 2 and 3
     - 8
     - 4
     - 4
     - 0
     - 0
   * - 4
     - 24
     - 13
     - 12
     - 2
     - 0
   * - 5
     - 120
     - 64
     - 64
     - 12
     - 0
   * - 6
     - 720
     - 376
     - 371
     - 95
     - 0
   * - 7
     - 5,040
     - 2,746
     - 2,657
     - 659
     - 4

The four orders of 7 that revision 6 leaves (0, 2, 4, 6, 1, 3, 5 is one) are
unpredicted only in that model, whose flush squashes nothing: the even results
teach 2S and confidence, and the flush of an odd one moves L back to it. In the
core the flush squashes the younger instances, which are renamed again. Without
flushes the model predicts every order up to blocks of 7, after at most 17
requests. Revision 6 predicts every order that revision 4 predicts.

A merged request learns only from its step, never from (R - L) / k, because
the merged results can skip an instance that arrives later (a stride-24 loop at
four loads a cycle gave k = 3 with R - L = 96, which learns 32). The two
results of a pair are in ROB order, so for a strided load D is a whole number
of strides in the direction of the walk. It is never shorter than the true
stride and equals it when the two results are adjacent instances. A step
shorter than S, or as long but the other way, therefore replaces S, and once S
is the true stride no result of the walk within 15 strides of L changes it. A
load whose results always merge learns its stride from the first request that
pairs two adjacent instances. A new stride loop is confident after threshold +
2 training requests: the first allocates, the second sets the stride and each
later one adds one to the counter. When the first request already has a step,
one request fewer is needed.

When the results of a loop's first three instances (0, 1 and 2) arrive out of
order and the later ones in order, each as a request of its own, the table
gives the counts below at THRESHOLD 2. They hold for any stride that fits the
stride field (a multiple that does not fit teaches 0, with the same count),
and were worked for -40, +40 and +8. Such a loop is confident after at most
threshold + 3 training requests.

.. list-table:: First three results out of order, THRESHOLD 2
   :header-rows: 1
   :widths: 14 12 74

   * - arrival order
     - requests
     - effect of each result in turn
   * - 0, 1, 2
     - 4
     - 0 allocates, 1 teaches S, 2 and 3 add to C
   * - 0, 2, 1
     - 5
     - 0 allocates, 2 teaches 2S, 1 (older) teaches S, 3 and 4 add to C
   * - 1, 0, 2
     - 4
     - 1 allocates, 0 (older) teaches S, 2 and 3 add to C
   * - 1, 2, 0
     - 5
     - 1 allocates, 2 teaches S, 0 (older) lies behind, 3 and 4 add to C
   * - 2, 0, 1
     - 5
     - 2 allocates, 0 (older) teaches 2S, 1 (older) teaches S, 3 and 4 add to
       C
   * - 2, 1, 0
     - 5
     - 2 allocates, 1 (older) teaches S, 0 (older) lies behind, 3 and 4 add to
       C

A walk that an outer loop repeats restarts behind L on every pass. Its first
wrong launch of a pass flushes, and the flushing mismatch moves L back to the
start of the walk, so the later instances of the pass train ahead of it again
and the load is confident after threshold more instances. A walk of up to 16
elements whose pass starts without a flush restarts the same way, being
younger and behind L. A pass gives at most n - 1 requests ahead of L, so a
walk of threshold or fewer elements is not predicted after its first restart.

Context training runs on the same request when k = 1, the clear flag is not
set, the stride tag hits and the request is younger (above) and not behind L.
The row is indexed from the entry's history before the update (PC, L and
L - S). A tag hit with R - L equal to the delta adds one to the counter.
Anything else writes the tag,
delta = R - L (0 when it does not fit 24 signed bits) and a cleared counter.
The context read happens at CA under the same bank and buffer rules, and when
they fail the context update is dropped.

A stride training operation at SR in cycle t is seen by every lookup at SR from
cycle t + 1, and a lookup at SR in cycle t reads the old entry. A context
operation at CR is seen by lookups at CR from the next cycle. For an AGU result
in cycle a that goes straight through, loads on ``ren_*`` from cycle a + 3 see
the update.

Training has no priority over lookups. With four lookups on four different
rows in every cycle no training happens, so the throughput run warms the
tables first. A bank that lanes take with other rows in every cycle does not
train, and its buffered words wait until it is idle.

Speculative last-address table
------------------------------

A loop load has several instances between rename and its AGU result, so stride
prediction cannot wait for training. A table of 16 entries in flops, fully
associative on the key, holds a speculative last address for each hot PC.
Each entry holds valid, live, key, last address, stride, an in-flight count
(8 bits, saturating), the checkpoint of its newest instance, an anchor (valid
and ROB ID), the count of instances since the anchor (8 bits), an epoch (2
bits), a context flag and a strided bit.

- Live hit: a lane's base is last + rank x stride and its guess last + (rank +
  1) x stride, where rank is the number of older lanes of the same key in the
  group. Lanes that lost their bank still advance the entry. At the end of SR
  the entry keeps the guess of the newest lane of its key.
- Miss: the lane predicts from the stride table, as table last + (rank + 1) x
  table stride. This guess lags when instances of the PC are in flight
  without an entry. With more hot strided PCs than entries, a PC left without
  one launches wrong addresses, and since each flush clears its counter it
  flushes about once every threshold + 1 training requests. We accept this as
  a performance limit.
- Resync: an entry that is not live predicts nothing. Neither does a lane
  whose table stride differs from the entry's. That entry goes to resync,
  takes the new stride and is anchored on the oldest lane of its key at SR.
  An entry in resync keeps its anchor and takes the table stride of the
  oldest lane of its key at SR, when that lane hits the tag, in every cycle
  but the one in which it goes live.
- Allocation: at most one a cycle, for the oldest live lane that leads its
  key, misses here and hits the stride table. The victim is the
  lowest-numbered free entry, else the lowest-numbered entry with in-flight
  count 0 that this cycle does not touch, kill or resolve and whose anchor no
  AGU result matches in this cycle, else none. A new entry starts in resync,
  anchored on that lane. An entry whose anchor matches resolves in the next
  cycle, so taken now it would go live from the old key's anchor address.
- Anchor: one instance whose real address will come back. Later instances
  count in the since count. When the anchor's AGU result arrives (key and ROB
  match), last = anchor address + (since + lanes this cycle) x stride and the
  entry goes live. The value is exact while older instances are still in
  flight, whatever the training latency. An anchor result in cycle a matches at
  a + 2 and resolves at a + 3, so loads on ``ren_*`` from cycle a + 2 predict
  from the live entry.
- One anchor resolves a cycle, the oldest by ROB ID. Another anchor matched
  in that cycle is dropped, and the first instance at SR from a + 3 then
  becomes the anchor.
- The since count needs no saturation, and no anchor is dropped for it. Every
  instance it counts was taken on ``ren_*`` no later than the cycle of the
  anchor's AGU result, while the anchor still held its ROB entry, so the
  256-entry ROB bounds it to 255. The resolve adds at most four lanes of its
  own cycle, in 9 bits.
- Kill: an entry whose newest checkpoint is at or younger than a kill goes to
  resync, and its anchor, since count and in-flight count are cleared, and
  its context flag too when its stride was confident at its last SR (below).
  The kill wins over the lanes of the key at SR in its cycle. Those
  it does not remove predict from the entry as it stood but neither anchor
  nor advance it. The first instance at SR after that cycle becomes the
  anchor.
- The in-flight count goes up by one for each instance at SR and down by one
  for each AGU result of the key, saturating at 0 and 255. It serves
  replacement only.
- Redirect: the entry advances by the stride at SR, but a confident context
  hit at CR can launch another address. A lane that predicts from a live entry
  therefore carries the entry's number, its epoch (below) and a newest flag
  (it is the entry's newest lane in its group) to EQ. Its prediction is a
  redirect when its context guess is confident and the context delta differs
  from the stride, whether or not ``CONTROL.launch_enable`` lets it into the
  queue. A redirect at EQ in cycle e, of a lane that was at SR in e - 3, acts
  on its entry when the entry is live, is not killed in e and still has the
  lane's epoch:

  - Write-back: when no younger instance of the key has passed SR (the lane
    was its group's newest, and no lane of the key is at SR in e - 2, e - 1
    or e), the entry's last address becomes the redirected address at the end
    of e. The next instance, at SR from e + 1, takes it as its base, so it
    indexes the context table with the history that the launch followed.
  - Conflict: otherwise the younger instances already took a base that the
    redirect has made stale, and their predictions are dropped at EQ. The
    entry goes to resync, its context flag is set and its epoch advances.
    The oldest lane of the key at SR in that cycle, or else the next
    instance, becomes its anchor, and later instances predict nothing until
    the entry re-seeds. The lanes of the key at SR in cycle e took the entry
    while it was live, so they predict as usual, and their predictions count
    in ``PREDICTIONS`` and are dropped at EQ. A kill in e + 1 or e + 2 that
    clears the flag ends these drops, and a surviving lane of that window
    launches from its stale base and is flushed if wrong.

  A context PC therefore chains its predictions when its instances pass SR at
  least four cycles apart, however many are in flight. Denser instances of a
  context PC stop predicting until a re-seed; we accept this as a performance
  limit, since chaining them would need one context lookup a cycle.
- Epoch: two bits that advance whenever the entry stops being live (kill,
  stride change, conflict) and when it is allocated. A prediction at EQ is
  dropped when its lane took a live entry at SR whose epoch has since moved
  while the entry's context flag is set, or when an older lane of its group
  at EQ redirects on the same entry. Such drops are not counted in
  ``QUEUE_DROPS``; the predictions are still counted in ``PREDICTIONS``.
- Context flag: set by a conflict, and cleared at allocation, by an exact
  re-seed and, while the entry's strided bit is set, by a kill that reaches
  the entry or a failed redirect check (below). While it is set, the anchor
  rule re-seeds only exactly: an anchor result that resolves with later
  instances counted (since + lanes this cycle greater than 0) is dropped, and
  the oldest lane of the key at SR in that cycle, or else the next instance,
  becomes the anchor. One that resolves with none sets last to the anchor's
  real address, clears the flag and makes the entry live. A stride formula
  would give a wrong base for a history that is not strided.
- Redirect check: a conflict also records the redirect's ROB ID and a 12-bit
  fold of its address (bits 11:0 ^ 23:12 ^ 35:24 ^ 39:36). When several lanes
  of the group redirect on the entry, it records the oldest of them, the
  first break from the stride. When the AGU result of that instance arrives
  (key and ROB match), the check ends, and it fails when the fold of the real
  address differs. A result can reach the table up to two cycles before the
  redirect's EQ, or in that cycle, so the table keeps the last two cycles'
  results and judges such a redirect at EQ: a wrong one fails at once, and no
  check is left waiting. A later conflict replaces the check, and a kill or an
  allocation ends it. A redirect is checked this way
  whether or not it launched, so a wrong redirect that never went out
  (``launch_enable`` low, dropped for a full queue, or held in the queue
  until its AGU result came) clears the flag of a strided loop as the kill of
  a flushed one does. A wrong redirect whose address folds to the real
  address's 12 bits passes the check, and the flag then waits for a kill or
  an exact re-seed.
- Strided bit: each entry records whether the lane that led its key at the
  last SR had a confident stride prediction (at allocation, the allocating
  lane's). A kill that reaches an entry with the bit set clears its context
  flag, and so does a failed redirect check. A wrong redirect of a strided
  loop is either flushed, and the kill of that flush clears the flag, or
  never launched, and its check clears it. Either way the loop re-seeds by
  the stride formula and goes on being predicted. A right redirect leaves the
  flag set, so a strided loop that the context table redirects on purpose
  keeps re-seeding exactly. An entry without the bit keeps the flag through
  kills and checks, because a pointer chase whose dense instances re-seeded by the formula
  would launch from a wrong base, conflict and flush again after every kill.
  After a kill or a stride change without the flag, the entry re-seeds by the
  stride formula, so a context PC with instances in flight can re-seed to a
  wrong base and launch wrong addresses, each flushed. That costs performance
  only, and we accept it.

Early-launch queue and arbiter
------------------------------

The queue holds ``LAUNCH_QUEUE_DEPTH`` entries. The accepted range is 8 to 24,
and we set 8, the value nearest the cell estimate, because the first
synthesis came out a third over it at every depth (66,220 cells at 8 against
69,529 at 16). The queue was unit-tested at 8, 16 and 24.

EQ fills only entries that are free at the start of the cycle, so an entry
dequeued at PK is reused from the next cycle and the pick stays out of the
allocation path.

- A prediction at EQ survives when it is not killed, its address-seen bit is
  clear, no AGU result for its ROB ID is at A1 in that cycle and its base is
  not stale (see the speculative table's redirect rule). Surviving lanes take
  the free entries in lane order, which is program order, and the rest are
  dropped as the youngest and counted in ``QUEUE_DROPS``. Predictions
  filtered by a kill, an AGU result or a stale base are not counted.
- An entry is removed at the end of the cycle in which its AGU result is at A1,
  by a compare of its ROB ID with the three A1 registers. A pick in that same
  cycle goes out and is validated by the tracker.
- An entry is eligible at PK when it is valid, not covered by this cycle's
  kill, and the ``bank_full`` flop of its tracker bank is low.
- Age is a half matrix with one flop per pair, and entries written in one
  cycle are ordered by lane. Both picks come from one count of older eligible
  entries, so the second pick does not wait for the first.
- Port p is allowed in cycle t + 2 when ``el_ready[p]`` was high at the pin in
  cycle t, and ``CONTROL.launch_enable`` is registered with it. The oldest pick
  goes to port 0 if it is allowed, else to port 1, and the second oldest goes
  to port 1 only when both ports are allowed.
- ``CONTROL.launch_enable`` low stops enqueue at once and launches two cycles
  later.

The launch registers drive ``el_*`` and the tracker write in the next cycle. A
launch in the cycle a kill acts can carry a killed load. It goes out on
``el_*`` but makes no tracker entry.

Validation and flush
--------------------

AGU results arrive on the south edge and follow a fixed pipeline, so every
flush that an AGU result in cycle a raises is on ``flush_*`` in exactly cycle
a + 6.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - a
     - port
     - ``agu_*``
   * - a + 1
     - A1
     - results registered; valid, checkpoint and address-seen bits read; seen
       bit set and valid bit cleared; compare with the launch registers
       (addresses compared now) and with this cycle's picks; admission to the
       bank's validation queue
   * - a + 2
     - S2
     - bank read for the first place of the queue; a pick of cycle a + 1 is
       now in its launch register and its address is compared
   * - a + 3
     - S3
     - address of the first place compared; bank read for the second place
   * - a + 4
     - S4
     - address of the second place compared
   * - a + 5
     - A3
     - held-checkpoint filter, kill, choice of the oldest ROB; flush register
       loaded at the end
   * - a + 6
     - port
     - ``flush_*``, and for an address mismatch the flushing PC and address to
       training

The tracker keeps a valid bit, a checkpoint and an address-seen bit for each of
the 256 ROB indices in flops, and the predicted address in the register-file
word (bits 39:0, with 63:40 written as zero).

- A launch in cycle L sets its valid bit and writes its checkpoint and address
  only if no kill covers it in L, its seen bit is clear and no A1 result in L
  has its ROB ID. The other launches are validated from the launch registers
  or the picks, so no stale valid bit is left for a later load with that ROB
  ID.
- A1 clears the valid bit of every ROB ID it sees, and a kill clears every
  valid bit whose checkpoint it covers.
- The seen bit is set at A1 and cleared when the ROB ID is at RN. The clear
  wins, because an AGU result always comes after its own rename.

Two launches can write one tracker bank in one cycle. Each bank therefore has
a two-slot write buffer, written in launch-port order and drained one slot a
cycle into the macro from the next cycle. A validation's bank read first
searches its bank's two slots by row. A hit supplies the address and
suppresses the macro read, which also keeps the tracker from reading a row in
the cycle it is written. The ``bank_full`` flop for cycle t is loaded at the end
of t - 1. It is high when the buffer would hold two or more entries at the end
of t, counting the launches in the launch registers, one drain in t and the
picks of t - 1 to that bank. Two picks to the bank in t then still find room
in t + 1. Because the mask counts the picks of the cycle before it is used,
it never lags the buffer: a buffer never holds more than two entries in any
sequence of picks, which a check bound into the tracker watches in every
testbench run of ``tb/run``.

Each bank has a validation queue of two places holding rows, and its head is
read every cycle, so the queue never stalls. It therefore admits two requests
in a cycle when no request admitted earlier is left unread after that cycle,
and one otherwise. An AGU result that a kill covers at A1 takes no place, and
a place once taken is kept until its read. Requests to one bank in one cycle
are admitted in AGU port order. A
request that finds no room is marked as a mismatch at A1, so it becomes a
flush to its checkpoint at a + 6 and is never released. A correct prediction
is flushed only in this case.

Launch bar after a full-queue flush. A flush whose load found its validation
queue full (its winner at A3 carries no address mismatch) may name a right
prediction, so it does not reach training. It sets no clear flag, takes no
reserved slot and is not counted in ``TRAIN_DROPS``. The core answers it by
restoring the checkpoint and renaming the same loads, which can meet the same
queue with the same timing and flush again without end. The block therefore
launches nothing under that checkpoint on the new path:

- Such a flush on ``flush_*`` in cycle f sets a pending bar on ``flush_ckpt``,
  replacing any bar.
- A recovery to exactly that checkpoint, the core's answer, makes the bar
  active from the cycle the recovery acts. A recovery to an older checkpoint,
  or ``ren_recover_all``, clears a pending or active bar; a recovery to a
  younger checkpoint leaves it.
- While the bar is active, a load at RN that carries the barred checkpoint is
  looked up and advances its speculative entry as usual, but predicts
  nothing.
- The first load taken at RN with another checkpoint ends an active bar,
  because rename has then passed the barred checkpoint's loads.

Loads under the barred checkpoint then need no validation and can retire. A
later full queue flushes a younger checkpoint, so every such flush lets the
core make progress.

Flush choice:

- One flush per cycle. Among unfiltered mismatches at A3 the oldest ROB wins,
  and the others are covered by it.
- A new flush loads the held checkpoint with a window over A3 in cycles f to
  f + 7, so it filters flushes that would appear in f + 1 to f + 8. A mismatch
  at or younger than the held checkpoint raises no flush, and an older one
  raises a flush and replaces it.
- A kill at or older than the held checkpoint, or any kill when none is held,
  replaces it with a window of six cycles after the kill cycle, and the kill
  removes the loads at A3 in its own cycle. For a recovery in cycle r this
  filters flushes that would appear in r + 2 to r + 8. A flush on ``flush_*``
  in cycle r + 1 was chosen before the recovery was registered and can name a
  load the recovery squashed. ``kill_all`` holds everything for its window.
- The held checkpoint ends with its window, and that is enough. A load taken
  on ``ren_*`` in cycle n raises no flush before cycle n + 11: it is picked at
  n + 6 at the earliest and validated from an AGU result at A1 no earlier
  than its pick. Loads on the new path after a recovery in cycle r are taken
  from r + 1, so their flushes come from r + 12, after the window, even when
  they carry a checkpoint at or younger than the held one.
- A mismatch that the held checkpoint filters is neither a release nor a
  flush.

Recovery and kills
------------------

A core recovery in cycle r and the block's own flush in cycle f are registered
once and act from the next cycle, in the same way, on every place that holds a
load: RN, SR, CA, CR, EQ, the queue, PK, the tracker write of the launch
registers, the tracker valid bits, the validation stages A1 to A3 and the
speculative table. Checkpoint IDs travel with every load for this. A load is
killed when its checkpoint is at or younger than the kill checkpoint, or by
``ren_recover_all``. A kill wins over a tracker valid bit set in the same
cycle, so a launch in the cycle the kill acts leaves no tracker entry. The
flush register loaded in the cycle before the kill is already on the port and
is not withdrawn.

A recovery and a flush in the same cycle become one kill at the older of the
two checkpoints, which covers both, and ``ren_recover_all`` covers everything.
Lanes of one rename group are in program order, so a kill removes a suffix
of the group. The predictions registered at the end of CR in the cycle before
the kill are on the queue input in the kill cycle, so EQ applies the same kill
to them.

A killed load is never on ``el_*`` or ``flush_*`` later than cycle r + 1
(f + 1). Loads on ``ren_*`` in cycle r are killed too if they match, because
the core presents new-path loads from r + 1.

Resets
------

Both resets are active low, synchronous to their own clock and registered once
at the input before fan-out. Every flop resets synchronously, because ASAP7
scan flops have no asynchronous reset.

Core reset (``rst_n``) alone:

- clears the pipeline, queue, arbiter, tracker valid, checkpoint and seen
  state, the speculative table, training state and event counters;
- holds ``ren_ready``, ``el_valid`` and ``flush_valid`` low from the first
  cycle with the registered reset high, because that register masks all
  three;
- ignores AGU results and recoveries;
- leaves the configuration registers as they are.

The clear walk writes zero to rows 0 to 255 of the eight table banks, one row
of every bank a cycle, in the 256 cycles after the registered reset falls.
If cycle t is the first cycle in which ``rst_n`` is high, the walk runs from
t + 1 to t + 256 and ``ren_ready`` is high from cycle t + 257. AGU results are
dropped at the intake until the walk ends, and a recovery is ignored while
``ren_ready`` is low. ``rst_n`` is asserted only together with the core's own
pipeline reset, which discards every load in flight, so no validation is owed
across it.

Configuration reset (``cfg_rst_n``) alone holds the AXI ready and
response-valid signals low from the first ``cfg_clk`` cycle that sees it low,
drops any pending response, and returns CONTROL and THRESHOLD to their
defaults at the next edge. The core side uses the defaults from that edge and
prediction goes on. The event counters live on ``clk`` and are not touched.

Clocks, modes, scan and clock gating
------------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 1.25 ns
     - 10 ns
   * - ``cfg_clk``
     - 2.5 ns, divided by two from ``clk`` outside the block, rising edges
       aligned
     - 10 ns

``cfg_clk`` arrives on its own port, so the AXI4-Lite port has its clock at the
boundary. The two clocks have a fixed phase, so paths between them are timed
as single-cycle paths of one ``clk`` period and need no synchronizer. The tree
builder balances each clock alone, so after the tree the flow adds sized
buffers at the root of whichever clock arrives earlier to bring the mean
arrivals of the two together at SS. The later stages move them apart again,
and in release 1.1's layout, which revisions 2 and 3 keep, the mean insertion
at the registers is 325 ps on ``clk`` and 309 ps on ``cfg_clk`` at SS, and 195
and 181 ps at FF. The layouts built anew (revisions 4 to 6 and the speed
grade) are padded at the ECO stage to stay within 10 ps of these; revision 4's
are 331, 311, 204 and 183 ps in the ninth whole sign-off run, revision 5's 336,
312, 199 and 185 ps in the tenth (its ``clk`` at SS 0.5 ps outside the window),
and revision 6's 326, 314, 198 and 180 ps in the twelfth. Since
release 1.1's own trees are 16 ps apart at SS, revision 6's ECO balances the
two only past 20 ps. Event
counters live on ``clk`` and are read over that path.

The modes are ``func`` and ``shift``. Every flop is a scan flop. Synthesis maps
registers to ``DFFHQNx1`` to ``DFFHQNx3`` only, and after the floorplan the
flow swaps each for the ``SDFHx`` flop of the same size, pin for pin (QN
output only, so the chains invert). It then stitches 16 chains by location
after a first global placement, 15 on ``clk`` and one on ``cfg_clk``, on
``scan_in[15:0]`` and ``scan_out[15:0]``. Clock gates are ``ICGx*`` cells behind
``lap_clock_gate`` with the test enable on ``scan_en``. In ``func`` ``scan_en`` is
left free and timed at 50% of the period, so its buffer tree and the scan
paths are timed and repaired at 1,250 ps. In ``shift`` ``scan_en`` is 1 by case
analysis and both clocks run at 10 ns, so every macro is clocked in every shift
cycle.

The macro clock gates are placed after the tree is built. Each stands beside
its macro clock pin and is fed from the branch of the nearest ungated leaf
buffer, or from the net one buffer above it. Its size (``ICGx2`` to ``ICGx5``,
since the macro pin is a 25 fF load) and its feed are chosen so that the
macro's clock arrives closest to the mean of the registers on that leaf at SS.

Timing budgets
--------------

The ``clk`` period is 1,250 ps. Setup uncertainty of 40 ps leaves 1,210 ps, and
5% OCV on cells and nets leaves 1,210 / 1.05 = 1,152 ps of logic and wire at
SS. The derate on the clock paths costs a further 10% of the clock latency that
launch and capture do not share.

The macros have a typical view only, so we derate them by 10% and treat every
figure that rests on them as an estimate.

.. list-table:: Macro timing (typical view, derated)
   :header-rows: 1

   * - figure
     - view
     - derated by 10%
   * - clock to read data
     - 218 ps
     - 240 ps
   * - setup of address, data and enables
     - 50 ps
     - 55 ps

SR is the tightest stage. In one cycle it takes 240 ps of SRAM output (derated),
about 80 ps of wire from the pin channel, a 4:1 lane select, the write-buffer
forward, a partial-tag compare and a 40-bit add. We estimate it at about
700 ps of the 1,152.

The pick loop (entry checkpoint through the kill, eligibility, pick of two
and the data multiplexer into the launch register) took about 950 ps at 24
entries, and less at 16, when the queue alone was synthesized against a
1,000 ps clock. The first synthesis of the whole block at queue depth 8 met
1,250 ps in its own wire estimate with 1 ps to spare, on an SR path into the
stride guess. Both figures rest on the typical-only SRAM views and are
estimates until the routed timing.

Every port is registered at the pin. The time left inside the block is the
period less the external delay and the setup uncertainty, and then less 5%
OCV.

.. list-table:: Port stages
   :header-rows: 1

   * - port group
     - external delay
     - left in the block
     - after OCV
   * - ``ren_*`` input
     - 600 ps
     - 610 ps to the first flop
     - 581 ps
   * - ``agu_*`` input
     - 500 ps
     - 710 ps to the first flop
     - 676 ps
   * - ``el_*`` output
     - 550 ps
     - 660 ps from the last flop
     - 629 ps
   * - ``flush_*`` output
     - 625 ps
     - 585 ps from the last flop
     - 557 ps
   * - ``el_ready``, ``rst_n`` and other ``clk`` ports
     - 625 ps (50%)
     - 585 ps
     - 557 ps
   * - ``axi_*`` on ``cfg_clk``
     - 1,000 ps
     - 1,460 ps
     - 1,390 ps
   * - ``cfg_rst_n``
     - 1,250 ps (50%)
     - 1,210 ps
     - 1,152 ps
   * - every port in ``shift``
     - 5,000 ps (50%)
     - 4,960 ps
     - 4,724 ps

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. Hold uses
8 ps of uncertainty and is met at SS and at FF.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, core and die
alike, sized so that the standard cells after scan and the macros fill 53% of
the core. The floorplan script computes it from the synthesized netlist, with
every flop counted at the size of its scan twin, and the row count is frozen
at RTL freeze.

- Macros: 8 x (16.72 x 42.0) + 4 x (8.36 x 28.0) = 5,618 + 936 = 6,554 um2.
- Cells: the first synthesis at queue depth 8 has 9,302 um2 of standard
  cells, and 10,079 um2 once the 10,653 flops are counted as scan flops.
- Core area: (10,079 + 6,554) / 0.53 = 31,383 um2, so the height is
  sqrt(31,383 / 1.6) = 140.1 um.
- Rows of 0.27 um are taken in multiples of 8, which keeps the core corners and
  the macros on the 0.048 um pin grid: 520 rows, a core of 224.64 x 140.40 um
  at 52.7%.
- The die adds 8 rows (2.16 um) to the north and south and 3.456 um to the
  east and west, so it keeps the ratio: 231.55 x 144.72 um.

The estimate of 50,000 cells at 0.12 um2 would have given 448 rows
(193.54 x 120.96 um). The row count was frozen at RTL freeze with the figures
above.

Size
~~~~

The first estimate of about 50,000 cells is corrected to about 73,000. It
counted the tables' logic but not the state that the architecture keeps in
flops: the speculative last-address table (16 entries with their addresses,
strides, epochs and context fields), the tracker's valid bits, checkpoints and
write buffers, and the four-lane training queue. The table below comes from a
synthesis of the current RTL that keeps each unit's module while it still
optimizes across the borders, so its total equals that of the flat netlist.
The fixes made after the freeze (``runs/rtl-freeze.rst``) added about 6,800
cells to the 66,220 of the first synthesis. The layout adds clock and repair
buffers on top of these counts, and the outline stays as frozen.

.. include:: cell_table.rst

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 20 80

   * - group
     - placement
   * - table row
     - Eight ``fakeram_256x64`` in one row along the north edge, top edges on
       the core edge, from the west edge of the core: stride banks 0 to 3, then
       context banks 0 to 3. The row ends at x = 169.3 um of the die and
       leaves 58.8 um of the core to the east for configuration.
   * - facing pairs
     - Each pair is an ``MY`` macro beside an ``R0`` macro, so that both pin
       edges face a shared channel of 8.032 um. The read-data pins sit in the
       lowest 18 um of each macro in both orientations, next to the logic
       below.
   * - pair pitch
     - 2 x 16.72 + 8.032 = 41.472 um, which is 768 sites and 648 M7 pitches.
       The four pairs abut, so the row is 165.89 um long.
   * - tracker pairs
     - Four ``fakeregfile_64x64`` in two facing pairs (2 x 8.36 + 8.032 =
       24.752 um each) on the south edge, centred in the east half and then
       shifted by less than half a strap period so that their channel centres
       are in step with the M7 straps. In the current outline they span
       146.6 to 196.1 um of the die.
   * - halo
     - 1.0 um around every macro holds no rows, so the rows in a channel are
       6.032 um wide.

Logic follows the data from west to east under the macro row. Rename and the
stride arbitration sit at the west edge, the stride results under the stride
pairs, the context logic under the context pairs, and the launch queue and
arbiter at the east edge. Training sits between the AGU pins and the tables,
the tracker near its macros, and configuration in the north-east corner
beside the table row. The flush path crosses the die from the tracker to the
flush register at the west pins.

.. list-table:: Pins (M4 on west and east, M5 on north and south)
   :header-rows: 1
   :widths: 12 58 10

   * - edge
     - ports and place
     - pins
   * - west
     - ``flush_*`` then ``ren_*`` by lane, spread between the core's south edge
       and the macro row
     - 271
   * - east
     - ``el_*`` by port, in the same span
     - 120
   * - south
     - ``agu_*`` by port, across the edge
     - 264
   * - north
     - ``axi_*``, clocks and resets in the north-east corner beside the table
       row; ``scan_*`` above the table row
     - 143

Power grid and IR model
-----------------------

The grid uses the M1 cell rails and straps on M6 and M7. M8, M9, V7 and V8 carry
no shapes. M6 runs parallel to the rails, so a row segment in a macro channel
is fed only where an M7 strap of each net crosses it. The M7 pitch is
therefore derived from the macro pair pitch.

- M7 straps: 0.544 um wide, one per net every 41.472 / 8 = 5.184 um, the two
  nets half a period (2.592 um) apart. In every pair channel a VDD strap is
  centred 1.296 um west of the channel centre and a VSS strap 1.296 um east
  of it. Both lie inside the 6.032 um row segment with about 1.4 um to spare,
  and the phase is the same in every channel, because the pair pitch is a
  whole number of strap periods. Tracker channels are placed in step with
  the same phase.
- Tracker macros are 8.36 um wide, so each is crossed by at least two
  neighbouring straps, one of each net.
- Over the tracker columns a second set of M7 straps runs midway between the
  grid's straps, from the westmost to the eastmost tracker, because the
  trackers draw the most current for their area and stand furthest from the
  feed points.
- M6 straps: 0.288 um wide, one per net every 10 rows (2.7 um), each centred
  on a rail of its own net (VDD one row above the core edge, VSS 5 rows above
  that). They stay over the rows and stop 0.5 um short of the macros, whose
  M4 supply stripes alternate too finely for a strap to cross their via
  stacks.
- Via stacks join the M1 rails to every M7 strap that crosses them, and they
  also join the M6 straps that lie on those rails. The macros' M4 supply
  stripes reach the M7 straps above them by via stacks. Every stack uses a
  0.078 um cut pitch, because the kit's deck wants more V6 spacing than the
  default stack gives. An M2 cap as long as the strap is wide sits over each
  rail stack, so that a router V1 on the next M2 track meets the end-cut rule
  with a cap.

By width the regular straps take 2 x 0.544 / 5.184 = 21% of M7 and
2 x 0.288 / 2.7 = 21% of M6, before the tracker straps. The share of each layer's tracks, which also counts the
spacing around each strap, is measured on the layout and reported beside the
IR result, and is kept as small as the drop allows.

The static drop is at most 3% per rail. The sign-off takes the power of the
workload run at the typical corner and judges the drop against its 0.7 V
supply, so the limit is 21 mV. The block is one level, so that figure is
measured from its own feed points on M7. The model:

- every macro at no less than the 2.0 mW per ``fakeram_256x64`` and 1.5 mW
  per ``fakeregfile_64x64`` that the requirements assume. With its clock
  gated a macro draws less on the workload, so the sign-off adds a fixed
  power to every instance of each macro (``[power] macro_mw``), the gap
  between the least-loaded instance's own Liberty power and that figure,
  rounded up to 0.05 mW. On the workload the least-loaded table bank draws
  1.067 mW and every tracker bank 0.542 mW, so 0.95 and 1.0 mW are added
  (``MACRO_MW`` in the Makefile). The own check ``macro_power`` fails a run in
  which any instance is counted below its figure;
- standard cells at the power of the same workload run;
- each rail fed by the parent's bumps on a 50 um lattice, the two rails
  interleaved so that each VDD site is 25 um from the nearest VSS sites in x
  and y (35 um diagonally);
- each bump landing on a square pad 20 um wide (at least 20 and less than
  25 um in the chip) whose via array meets every M7 strap of its net under
  it. The sign-off is given points 2 um apart along
  every such strap, over the pad's height;
- the block placed so that, from its lower-left corner, VSS sites sit at
  (9 + 50i, 5 + 50j) um and VDD sites at (34 + 50i, 30 + 50j) um. That is 15
  VSS and 12 VDD sites inside the die, which the power-grid stage turns into
  feed points (``make power-sources``).

The site map follows the macros, which draw most of the current. A column of
VSS pads stands over the middle of the west tracker pair (x = 159 um) and one
of VDD pads over the east pair (x = 184 um), so every tracker lies under one
net's pad and within 3 um of the other's, and a row of each
net crosses the tracker band (VSS at y = 5 um, VDD at y = 30 um) and the
table row (VSS at 105 um, VDD at 130 um). The site map and the pad size are
duties of the parent, which the integration notes state.

Revision 2: context threshold ECO
---------------------------------

Release 1.1 is signed off and its layout is frozen, so revision 2 comes as a
functional ECO on that release's final database. Revision 2 adds
``THRESHOLD.context_threshold`` (bits 7:4), which the context compare uses in
place of bits 3:0, and changes ``ID`` to 0x4C415002 (Configuration port in the
interface notes). The frozen RTL, testbench, model and scripts stay as they
are, so that ``make`` still rebuilds release 1.1's database. ``eco/`` holds the
RTL, model and testbench changes as patches, which ``make eco-src`` applies to
a copy under ``build/lap_eco1/src``.

The patch
~~~~~~~~~

The copy is synthesized with release 1.1's script. ``flow/eco/patch.py``
compares its netlist with release 1.1's final netlist and writes the edits,
which the ECO stage makes on the final database. The registers that change are
known from the RTL patch and stand in ``flow/eco/context_threshold.toml``.

.. list-table::
   :header-rows: 1

   * - registers
     - change
     - how the ECO makes it
   * - ``u_config.context_threshold[3:0]``
     - new, on ``cfg_clk``, reset 3, loaded with ``axi_wdata[7:4]`` on a
       THRESHOLD write
     - four ``SDFHx1`` flops and their fan-in cones, copied from the new
       netlist
   * - ``u_config.read_data[7:4]``
     - THRESHOLD reads bits 7:4
     - fan-in cones copied from the new netlist
   * - ``u_config.read_data[1:0]``
     - ``ID`` reads ...02
     - fan-in cones copied from the new netlist
   * - ``u_context.pred_addr``, ``pred_redirect`` and the prediction valid
       bits of the four lanes
     - the override compares the word's counter with bits 7:4
     - release 1.1's cones stay; the compare pins that ``threshold`` feeds
       move to ``context_threshold``

A copied cone runs back from the register's data pin to register, macro and
clock-gate outputs and to input ports, which keep their names from one netlist
to the other. Its gates are new cells with the prefix ``eco1_``, and the old
register takes its data pin from the copy. Gates of the old cones that then
drive nothing are removed.

The override cones of the context lanes are large (the address adder and the
forwarding muxes of four lanes) and lie on the timing-critical CR stage, and
their new function is the old one with another register on the compare's
threshold pins. So the ECO follows each ``threshold`` flop's QN through its
buffers and inverters to the first logic gates, takes those whose fan-out
reaches only ``u_context`` registers, and moves their pins to the new flop's
QN, with an inverter where the pin saw the true value. The patch stops if a
gate reaches both the context registers and others, because moving its pin
would change the stride path too. In release 1.1 no gate does: every first
gate serves the stride table, the context table or the register read alone.

The four new flops take the ``cfg_clk`` leaf nets and scan enable of the
``threshold`` flops of their bits. They join the one ``cfg_clk`` chain
(``scan_in[12]`` to ``scan_out[12]``) just ahead of the scan flop nearest to
``threshold[0]``, which is that flop itself, so the chain grows from 48 flops
to 52 and no port is added.

Placement, routing and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill is taken out. Each new cell starts at the mean place of the cells it
connects to and is legalised with every release 1.1 cell locked. Only the nets
whose pins changed or moved lose their wires, and incremental global and
detailed routing lay them again. A copied cone takes a port's signal behind the
flow's input buffer and any hold buffers ahead of it. The newly read ports
``axi_wdata[7:4]`` had none, so each gets an input buffer (``eco1_input_*``)
and reaches its new flop through that buffer and one gate, as
``axi_wdata[3:0]`` reached the old ones before the flow's hold repair. The
ECO therefore times the changed paths on
extracted wires and puts ``BUFx2`` cells ahead of each changed end that misses
the flow's 10 ps hold margin. No other path is looked at, and a setup miss on a
changed path stops the stage. Fill is then laid again, and the stage writes
the database, DEF, netlist, SPEF and GDS (``build/lap_eco1/final``).

Estimate and goals
~~~~~~~~~~~~~~~~~~

The estimate comes from the patch before the ECO stage was run: 130 copied
gates, four flops and one inverter added, 49 dead gates removed, and 26
compare pins moved on 18 gates. Hold repair was expected to add one or two
buffers on each of the four new input paths. Nets rerouted are those of the
changed and removed cells' pins, about 330, plus neighbours that the detailed
router rips up. The goals in ``signoff/lap_eco1.toml`` bound the sign-off's
figures from that estimate. The estimate missed two things, which the first
runs showed: release 1.1 has three hold buffers on each of ``axi_wdata[3:0]``
(two of its own and one shared), not one or two, and the newly read ports
need input buffers of their own (``eco1_input_*``), because sign-off wants a
buffer between every port and its logic. The table gives the measured figures
of the sign-off run recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured (seventh whole run)
   * - ``cells_added``
     - 135 + 4 to 8 hold buffers
     - at most 160
     - 144
   * - ``cells_removed``
     - 49
     - at most 60
     - 49
   * - ``cells_resized``
     - 0
     - at most 10
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - about 330 with changed pins
     - at most 660
     - 395

The ``[frozen]`` table of ``lap_eco1`` starts from release 1.1's final DEF and
keeps ports, pin shapes, pin order, outline, placement and the clock tree. Its
exceptions are what the change must add or remove: the 49 removed gates, which
the placement item counts, and the four new flops, which the clock-tree item
counts as new sinks.

Revision 2 is signed off by its own configuration, ``signoff/lap_eco1.toml``,
with the same limits. Its equivalence check compares the ECO's netlist with
the resynthesized patched RTL, its bench and mutants run on the patched copy,
and its allow list no longer has ``axi_wdata[7:4]``, which are now read. The
resynthesis builds the cones behind the context override (the speculative
table's ``last_q`` among them) with other adders and muxes than release 1.1's
synthesis did, and the sign-off's equivalence leaves 530 of those registers
undecided. The own script ``eco_equiv`` (``make eco-equiv``) proves the same
two netlists equal in the equivalence checker, and the sign-off's ``rtl``
check compares the ECO's netlist with the patched RTL.

Revision 3: context threshold of 0
----------------------------------

Software written for revision 1 writes THRESHOLD as a whole word with bits
7:4 at 0, and on revision 2 that makes every context tag hit confident
(review R34). Revision 3 gives a ``context_threshold`` of 0 the meaning of
revision 1: the context compare then uses ``threshold``. It is a second
functional ECO, on revision 2's final database, and leaves release 1.1's and
revision 2's sources, patches, scripts and final DEF as they were.

- The context compare at CR uses ``context_threshold`` when it is non-zero,
  else ``threshold``, both as they stand at CR. The stride compare at SR uses
  ``threshold`` as it stands at SR. So a load whose SR comes before a write of
  bits 3:0 and whose CR comes after it meets the old value in the stride
  compare and the new one in the context compare (R37).
- ``context_threshold`` resets to 0 at a configuration reset and at start-up,
  so THRESHOLD reads 0x3 after either reset, as in revision 1, and the context
  compare starts on a threshold of 3.
- Read-back, byte strobe 0, the write handshake edge, first use at the next
  ``clk`` edge, a configuration reset alone and a core reset behave as in
  revision 2. ``ID`` reads 0x4C415003.

Every write that keeps bits 7:4 at 0 therefore gives revision 1's behaviour
from either reset and after any sequence of such writes. This covers
whole-word writes of revision 1's fields and read-modify-writes of bits 3:0.
A revision-1 driver that put other values into bits 7:4, which revision 1
ignored, is not covered. Against revision 2 we give up a context threshold of
0 beside a non-zero stride threshold (the lowest own context threshold is now
1) and the reset value 0x33, so revision-2 software that relied on bits 7:4
resetting to 3 must write them.

.. list-table:: THRESHOLD in each revision
   :header-rows: 1

   * - revision
     - ``ID``
     - reads after reset
     - context compare uses
   * - 1
     - 0x4C415001
     - 0x3
     - ``threshold``
   * - 2
     - 0x4C415002
     - 0x33
     - bits 7:4
   * - 3
     - 0x4C415003
     - 0x3
     - bits 7:4, or ``threshold`` while bits 7:4 are 0

The edits
~~~~~~~~~

``eco/rev3/`` holds the RTL, model and testbench patches, which ``make
rev3-src`` applies after revision 2's to a copy under ``build/lap_eco2/src``.
The copy is synthesized with release 1.1's script, and ``flow/eco/patch.py``
compares its netlist with revision 2's final netlist. The plan
``flow/eco/context_select.toml`` names three kinds of edit.

- Copied cones, as in revision 2: the reset value of
  ``context_threshold[1:0]`` and ``ID`` bit 0 change the next state of
  ``u_config.context_threshold[1:0]`` and ``u_config.read_data[0]``. Their
  fan-in cones come from the new netlist, 80 gates with the prefix
  ``eco2_``. Synthesis names a register after its kind and reset value
  (``$_SDFFE_PP0P_``), so a register of the new netlist is matched with the
  old one by its name up to the ``$``. The two flops keep revision 2's
  instance names, which end in ``$_SDFFE_PP1P_``.
- Inserted gates, a new kind of edit: a zero detect of the four
  ``context_threshold`` flops (``AND4x1`` and ``NAND4xp25`` on their QN
  nets) and one ``AO22x1`` select per bit between the QN nets of
  ``threshold`` and ``context_threshold``. Both flops give only QN, so each
  select output ``eco2_threshold_n_<bit>`` carries the inverted effective
  threshold, the polarity of the QN net that it replaces.
- Re-pointed pins: every gate on a ``context_threshold`` QN net whose fan-out
  reaches only ``u_context`` registers takes its pin onto the select output
  of its bit. These are the 25 compare pins on 17 gates that revision 2 moved
  onto the QN nets, and the input of revision 2's inverter
  ``eco1_threshold_inverter_1``, whose output keeps the true value for the
  26th pin. Each pin sees the polarity it saw before. The read data of bits
  7:4, the scan chain and the zero detect stay on the QN nets.

Old gates that drive nothing after the edits are removed: 19 gates of
revision 2's copied cones and the three hold buffers ahead of
``context_threshold[1:0]``. No register is added, so the stage skips
stitching, and the scan chains (the ``cfg_clk`` chain keeps 52 flops) and the
clock tree stay as they are. Placement, routing, hold repair of the changed
ends and the final views follow revision 2's method. The stage's scripts take
these edits without changing what they write for revision 2, whose final DEF
is compared byte for byte with release 1.2's run.

Estimate and goals
~~~~~~~~~~~~~~~~~~

The estimate comes from the patch, before the ECO stage was run: 80 copied
gates and six inserted ones, 22 dead gates, no resized or moved cell, and 26
pins re-pointed on 18 gates. The copied cones read ``axi_wdata[5:4]`` behind
revision 2's input buffers, where revision 2 needed three hold buffers, so
hold repair is expected to add two to four. The nets whose pins change number
about 180 (133 on new and re-pointed pins, 64 of removed cells and moved pins,
with overlap). Revision 2's routing touched 1.2 times its estimate, so we
expected about 220 and bounded the goal at about twice the estimate. The
review before the run found that the stage reroutes every net of a rewired
cell, 227 before hold repair, so about 275 are expected (R42).

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured (eighth whole run)
   * - ``cells_added``
     - 86 + 2 to 4 hold buffers
     - at most 100
     - 89
   * - ``cells_removed``
     - 22
     - at most 30
     - 22
   * - ``cells_resized``
     - 0
     - at most 5
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - about 180 with changed pins
     - at most 400
     - 230

The ``[frozen]`` table of ``lap_eco2`` starts from revision 2's final DEF
(``build/lap_eco1/final``, a variable of its own apart from release 1.1's
build, which supplies the kit files) and keeps ports, pin shapes, pin order,
outline, placement and the clock tree. Its only exceptions are the 22 removed
gates, which the placement item counts.

Timing
~~~~~~

The select adds two gate delays (the zero detect and the ``AO22``) to the
``cfg_clk`` to ``clk`` path into the context compare, and it opens a path of
the same shape from the ``threshold`` flops. Hold on these paths only grows.
The selects also load the ``threshold`` QN nets, which feed the stride compare
at SR, so the plan has the finish stage time and repair the paths from those
flops too (R41). The copied cones of
``context_threshold[1:0]`` run from ``axi_wdata[5:4]`` and get hold buffers
where they miss the flow's 10 ps margin.

Revision 3 is signed off by ``signoff/lap_eco2.toml`` with the same limits.
Its equivalence check compares the ECO's netlist with the resynthesized
revision 3, where the speculative table's ``last_q`` cones are expected to
stay undecided as for revision 2, and the own script ``eco_equiv`` proves the
two netlists equal. The frozen bench with only the new ``ID``
(``make rev1-bench-rev3``) must print in every run what it printed in release
1.1's sign-off run, under the key ``rev1_bench_rev3``, which is never listed
as pending.

Revision 4: mended training, speculative table, context hash and reset outputs
------------------------------------------------------------------------------

Revision 4 mends six faults of revision 3 at their causes and adds no feature.
``ID`` reads 0x4C415004, and every rule that the table below does not name is
that of revision 3. ``eco/rev4/`` holds the RTL, model and testbench patches,
which ``make rev4-src`` applies after revision 3's to a copy under
``build/lap_rev4/src``. Its sign-off configuration is ``signoff/lap_rev4.toml``.
The sections above state the rules of revision 6, which keeps every rule of
this table but the training rows, which it orders by ROB ID.

.. list-table:: Rules that revision 4 changes
   :header-rows: 1
   :widths: 22 39 39

   * - rule
     - revisions 1 to 3
     - revision 4
   * - context flag of a speculative entry
     - set by a conflict, cleared at allocation and by an exact re-seed, kept
       through kills
     - also cleared by a kill that reaches the entry when its stride was
       confident at its last SR (a strided bit per entry), so a strided loop
       re-seeds by the stride formula once a flushed redirect is answered
   * - stride training, a result behind L with C = 0 and no clear flag
     - a restart (last = R, S kept) at 0 to 15 strides behind
     - a restart at 0 or 2 to 15 strides behind, and exactly one stride
       behind relearns S as in the "otherwise" row; with the clear flag, 0
       to 15 strides behind still restarts
   * - since and in-flight counts of a speculative entry
     - 6 bits, an anchor dropped when its since count passes 63, the
       in-flight count saturating at 63
     - 8 bits, no anchor dropped for its since count (the ROB bounds it to
       255), the in-flight count saturating at 255
   * - flush for a full validation queue
     - trains as a flushing mismatch (clear flag or reserved slot, counted in
       ``TRAIN_DROPS`` when dropped)
     - does not reach training
   * - context hash
     - PC[9:0] ^ base[12:3] ^ {previous[7:3], previous[12:8]}, 32 rows per PC
       when previous equals base
     - the same ^ {base[7:3], 5'b0}, one-to-one in base[12:3] when previous
       equals base, with aligned nodes spread over the four banks
   * - ``ren_ready``, ``el_valid`` and ``flush_valid`` in core reset, with c
       the first cycle with ``rst_n`` low
     - low from c + 2
     - low from c + 1, masked by the registered reset

Revision 4 is laid out anew, with ``REVISION=4``, by release 1.1's stages,
constraints and LVT cells from its synthesized patched copy, in the outline,
ports, pin shapes and pin order of release 1.1's final layout, which the
``[frozen]`` table of ``lap_rev4`` holds. The floorplan, macro places, grid and
feed points come from the same settings as release 1.1's. The ECO stage pads
each clock root up to release 1.1's mean insertion at SS (325 ps on ``clk``
and 309 ps on ``cfg_clk``), and the own script ``clock_tree`` holds both means
within 10 ps of release 1.1's at SS and FF. A new layout was chosen over a
third functional ECO because the mends widen the speculative table's counts
and change its next-state cones, far beyond the 89 and 144 cells that the
earlier ECOs added. The ECO
scripts of revisions 2 and 3 stay in the tree but are no longer built; they
last ran at release 1.3 (commit 31d3d6b).

Revision 5: context flag, reordered results and victim choice
--------------------------------------------------------------

Revision 5 mends three faults of revision 4 at their causes and adds no
feature. ``ID`` reads 0x4C415005, and every rule that the table below does not
name is that of revision 4. ``eco/rev5/`` holds the RTL, model and testbench
patches, which ``make rev5-src`` applies after revision 4's to a copy under
``build/lap_rev5/src``. Its sign-off configuration is ``signoff/lap_rev5.toml``.
Revision 6 replaces its training rows and mends its redirect check (below).

.. list-table:: Rules that revision 5 changes
   :header-rows: 1
   :widths: 22 39 39

   * - rule
     - revision 4
     - revision 5
   * - context flag of a strided entry
     - cleared by a kill, so a conflict whose redirect never launched (no
       flush, no kill) keeps a dense strided loop from re-seeding
     - also cleared when the redirect check finds that the redirect was
       wrong, whether or not it launched
   * - stride training, a single result behind L without the clear flag
     - 0 or 2 to 15 strides behind with C = 0 restarts (last = R), exactly
       one stride behind with C = 0 relearns S = R - L, 16 or more strides
       behind relearns S = R - L
     - 0 to 15 strides behind changes nothing at any C, except exactly one
       stride behind with C = 0, which still turns S round; 16 to 31 strides
       behind turns S round with C = 1 while C is below THRESHOLD or 0
   * - stride training, a flushed result exactly one stride behind L
     - a restart
     - a restart that also turns S round
   * - victim of an allocation
     - may be an entry whose anchor result matches in that cycle, which then
       goes live from the old key's anchor
     - never an entry whose anchor result matches in that cycle

The training change trades speed for order: the first-three orders 0, 2, 1
and 1, 0, 2 now take 19 and 18 requests at THRESHOLD 2, where revision 4 took
7 and 6, and stay within the bound of threshold + 17. In return far more loops
whose results keep arriving in a repeating reorder are predicted, among them
pairs swapped, which neither revision 3 nor revision 4 predicted, and blocks
arriving as 2, 3, 1, 0, which revision 4 lost. The redirect check costs each
speculative entry 22 flops (a valid bit, the ROB ID and the fold).

Revision 5 is laid out anew, with ``REVISION=5``, exactly as revision 4 was
(same stages, constraints, settings, outline, ports, pin shapes and pin order,
held by the ``[frozen]`` table of ``lap_rev5``, and clock insertion padded to
release 1.1's). Revision 4's layout is no longer built by ``make signoff`` or
CI; its flow settings and sign-off configuration stay in the tree and last ran
in the ninth whole sign-off run (commit d5e6e19).

Revision 6: redirect check and training order
---------------------------------------------

Revision 6 mends two faults of revision 5 at their causes and adds no
feature. ``ID`` reads 0x4C415006, and every rule that the table below does not
name is that of revision 5. ``eco/rev6/`` holds the RTL, model and testbench
patches, which ``make rev6-src`` applies after revision 5's to a copy under
``build/lap_rev6/src``. Its sign-off configuration is ``signoff/lap_rev6.toml``.
The sections above state the rules of revision 6.

.. list-table:: Rules that revision 6 changes
   :header-rows: 1
   :widths: 22 39 39

   * - rule
     - revision 5
     - revision 6
   * - redirect check, several lanes of one group redirecting on one entry
     - the OR of their ROB IDs and address folds, which can name no redirect
     - the oldest redirecting lane's ROB ID and fold
   * - redirect check, the redirect's own AGU result at or before its EQ
     - never seen, so the flag waits for a recovery or for the ROB ID to come
       round again
     - judged at EQ from that cycle's results and the two before
   * - stride training, order of a request against L
     - by address: 0 to 15 strides behind L is older
     - by ROB ID against the kept ID of the instance that set L; by address
       only without a kept ID or with an equal one
   * - stride training, a younger request behind L
     - read as older: unchanged, or the stride turned round one stride behind
       at C = 0 or 16 to 31 strides behind
     - a restart (last = R, C = 0)
   * - stride training, an older request not behind L
     - read as younger: counts, restarts or relearns by address
     - C = 0, S = L - R or the step, last unchanged
   * - stride training, a flushed result one stride behind L
     - a restart that also turns S round
     - a restart
   * - context training
     - a single result not behind L
     - a single younger result not behind L

The first-three orders 0, 2, 1 and 1, 0, 2 are confident after 5 and 4
requests at THRESHOLD 2 (revision 5: 19 and 18, revision 4: 7 and 6), and 2,
1, 0 after 5 (revisions 4 and 5: 18 to 20). The order table costs 480 flops
(16 entries of a valid bit, a window bit, the 19-bit key and the ROB ID), the
two cycles of results for the redirect check 222, and the ROB IDs that travel
with a request and the newest load's ID 31 more.

Revision 6 is laid out anew, with ``REVISION=6``, as revision 5 was, except
that its port buffers are kept through repair and its ECO balances the two
clock trees only past 20 ps (``flow/levels/lap_rev6.tcl``). Revision 5's layout
is no longer built by ``make signoff`` or CI; its flow settings and sign-off
configuration stay in the tree and last ran in the tenth whole sign-off run
(commit f579e90).

Speed grade: 900 MHz
--------------------

The product adds a faster part. Its block is the level ``lap_900``, revision
3's function implemented anew at 900 MHz at SS (0.63 V, 100 C) and dropped
into the slot of release 1.1 in the core (Syrma-LAP architecture, section
Speed grade: 900 MHz). It keeps release 1.1's outline, ports, pin shapes and pin
order, its clock insertion and its power connection, so the core's floorplan,
wiring, clock tree and grid stay as they are. Macros and cells inside the
outline may move within the rules below. Release 1.1 and revisions 2 and 3,
with their scripts and constraints, stay as they are and keep building to the
same results.

This section gives the targets and the rules. Measured figures come from the
speed grade's run records in ``runs/``.

Function
~~~~~~~~

The sources are ``rtl/``, ``tb/`` and ``model/`` with revision 2's patches and
then revision 3's applied in order. ``ID`` reads 0x4C415003, and the behaviour
at the ports, cycle by cycle, is that of revision 3. Revision 3's testbench
and model are locked and must pass as they are, with the same throughput
(four lookups, two launches and three validations a cycle) and the same
rename-to-launch latency of 7 cycles.

The locked testbench turns simulated time into cycles by the nominal period,
while its own timescale of 1 ns with 1 ps precision rounds each half of a
1.111 ns clock (555.5 ps) to 556 ps. At 1.111 ns the clock therefore ticks at
1.112 ns, and by cycle 3,300 the bench's count is three cycles ahead. Its
``reset_cfg`` run, which times ``THRESHOLD`` writes against the loads around
it, fails there, and passes at 1.110 and 1.112 ns; the eleven other runs pass
at 1.111 ns. The sign-off items that this run fails are listed, and the own
script ``bench_whole_ps`` runs the sign-off bench and gate-level checks of the
same design and layout with the clocks at 1.112 and 2.224 ns.

We change the RTL for timing only where a path from a timing report needs it.
Such a change is a patch of the speed grade's own, applied after revision 3's.
It names its failing path and keeps the cycle behaviour at the ports, which
the locked testbench shows.

Clocks and timing
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``cfg_clk``
     - 2.222 ns, divided by two from ``clk`` outside the block, rising edges
       aligned
     - 10 ns

The paths between the two clocks stay single-cycle paths of one ``clk``
period. Setup uncertainty stays 40 ps and hold uncertainty 8 ps, because
jitter and the skew margin do not shrink with the period. OCV stays 5% on
cells and nets and 10% on the macros, whose views are typical only.

The ``clk`` period less the setup uncertainty leaves 1,071 ps, and
1,071 / 1.05 = 1,020 ps of logic and wire at SS, against 1,152 ps at 800 MHz.
Release 1.1's worst setup path at SS has +58.5 ps at 1,250 ps, so it needs
1,191.5 ps and misses 1,111 ps by about 80 ps.

Before any new layout we time release 1.1's routed database with the 900 MHz
constraints and sort the failing endpoints by class and slack: the SR read
and tag compare, the recovery kill into the speculative table, the
pick-two-oldest loop, the port paths under the tighter budgets and the
west-to-east traverse. One plan then covers every class. It uses SLVT on the
failing cones within the cap, cell placement and, where wire dominates, macro
placement, and it restructures the RTL only where those cannot reach.

- SLVT stays at most 25% of cells (own check ``slvt_share``). Release 1.1 uses
  none.
- At SS, SLVT is about 15% faster than LVT (``NAND2x1`` rise at the first
  point of the kit's tables: 10.3 against 12.1 ps) and leaks several times
  more, so it goes only on failing paths.
- At FF, SLVT on short paths takes hold margin away, so hold repair uses LVT
  delay cells.

Port budgets
~~~~~~~~~~~~

The units on the other side of each port are speed-graded with the core, so
every budget keeps its share of its clock's period. At 1,250 and 2,500 ps the
shares give exactly the 800 MHz budgets, and the locked limits of ``lap_900``
hold the shares.

.. list-table:: Port delays in ``func``
   :header-rows: 1

   * - ports
     - clock
     - share
     - 800 MHz
     - 900 MHz
   * - ``ren_*`` inputs
     - ``clk``
     - 48%
     - 600 ps
     - 534 ps
   * - ``el_*`` outputs
     - ``clk``
     - 44%
     - 550 ps
     - 489 ps
   * - ``agu_*`` inputs
     - ``clk``
     - 40%
     - 500 ps
     - 445 ps
   * - ``flush_*`` outputs
     - ``clk``
     - 50%
     - 625 ps
     - 556 ps
   * - ``axi_*`` inputs and outputs
     - ``cfg_clk``
     - 40%
     - 1,000 ps
     - 889 ps
   * - ``ren_ready``, ``el_ready``, ``rst_n``, scan ports
     - ``clk``
     - 50%
     - 625 ps
     - 556 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 50%
     - 1,250 ps
     - 1,111 ps

A delay below its share gives the block more time than the limit allows and
fails the ``sdc`` check. ``constraints/lap_900_func.sdc`` therefore computes
each delay from its share in integer picoseconds and rounds it up, so 48% of
1,111 ps (533.28 ps) is set as 534 ps (R48). Drivers, loads and the counting
of every delay from the mean clock arrival at the port registers are those of
release 1.1. ``shift`` uses ``constraints/lap_shift.sdc`` unchanged, with every
port at 50% of 10 ns.

At every corner the clock must reach the registers on port paths within 5%
of the period of its mean arrival. That window is 55.6 ps at 1,111 ps, against
62.5 ps at 1,250.

Clock insertion
~~~~~~~~~~~~~~~

The core balances its tree to release 1.1's insertion, and the port budgets
count from the mean arrival at the block's registers. A tree 40 ps shorter
would take 40 ps from the input budgets and 40 ps of hold at FF from the
outputs (R45). The mean insertion of each clock at its registers therefore
stays within 10 ps of release 1.1's at SS and at FF.

.. list-table:: Release 1.1's mean insertion at the registers
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk``
     - 325 ps
     - 195 ps
   * - ``cfg_clk``
     - 309 ps
     - 181 ps

A tree that comes out shorter is padded with buffers at its root. The own
script ``clock_tree`` measures the means of ``lap_900`` against these figures.

Power connection and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parent connects to the block's M7 straps, so the speed grade keeps
release 1.1's grid where the parent meets it (R46).

- Release 1.1's M6 and M7 strap centre lines, widths and nets, and its IR
  feed points, stay.
- More metal comes only as straps added between them, and it counts in the
  track share.
- A macro may move only where every channel and tracker macro still lies
  under a VDD and a VSS strap.

The own script ``feed_points`` checks that every release 1.1 feed point lands
on a strap of the same net in ``lap_900`` and that every M6 and M7 strap of
release 1.1 is kept.

The static drop stays at most 3% per rail. The macro power floors scale with
the clock by 900/800, and as before no macro is counted below its floor. The
power added to each macro is set anew from the workload at 900 MHz, so that
the least-loaded instance is counted at its floor.

.. list-table:: Macro power floors
   :header-rows: 1

   * - macro
     - 800 MHz
     - 900 MHz
   * - ``fakeram_256x64``
     - 2.0 mW
     - 2.25 mW
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 1.69 mW

Release 1.1's VDD drop of 2.58% was judged with every macro at or above its
floor, 33.0 mW counted. Scaled by 900/800 it gives 2.90%, 0.1 points under
the limit (R47). The IR check runs at the typical corner, where SLVT leakage
adds little. Before the grid changes, we run the IR check on release 1.1's
routed database with the 900 MHz activity and floors, record it in ``runs/``
and size any added strap metal from that figure. The share of M6 and M7
tracks taken by the grid is reported beside the IR result, as for release 1.1.

Sign-off
~~~~~~~~

``signoff/lap_900.toml`` (name ``lap_900``, build folder ``build/lap_900``)
includes the locked ``signoff/lap_900.limits.toml``. Equivalence is checked
against the speed grade's own synthesis, as for any fresh implementation. Its
``[frozen]`` table starts from release 1.1's final DEF and keeps ports, pins,
pin order and outline, which shows the drop-in at the pins. The insertion and
the power connection, which that table does not cover, are held by
``clock_tree`` and ``feed_points``. CI runs the speed grade's lock, design and
bench checks, its flow through placement, the placed netlist's equivalence and
the early sign-off. Its coverage and mutant checks are those of revision 3's
sources, which CI runs for ``lap_eco2``.

If 900 MHz is missed after three different, well-founded attempts, the best
figure and what limits it stay in ``signoff/pending``, and the layout with the
best figure is still completed and signed off in every other check.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The launch, validation and recovery rules are the ordering and replay rules of
the block's memory pipeline, so we model-checked them in Murphi before the
queue and tracker RTL. ``make model`` runs both models outside CI, each under a
five-minute limit, and fails on an error, a crash, a missing tool, a time-out
or a run that does not end with ``No error found``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 10 10

   * - model
     - contents
     - sizes
     - states
     - time
   * - ``messages.m``
     - untimed messages between core and block: rename, launch, AGU result,
       flush, recovery, ROB ID reuse
     - 2 ROB entries, 2 checkpoints, queue 2, 2 launch ports, one validation
       place per bank
     - 1,199,008
     - 27 s
   * - ``pipeline.m``
     - the block cycle by cycle (queue, tracker, write buffer, validation
       queue, address-seen bits, one speculative entry, held checkpoint) and
       a core model that checks its outputs
     - 2 ROB entries, 2 checkpoints, queue 2, one tracker bank of two rows,
       write buffer 2, validation queue 1, one PC
     - 2,041,616
     - 208 s

Times are on two threads. The models check ownership (a valid tracker row or
an eligible queue entry belongs to a live instance), data (no wrong launched
value retires, and a right launch is flushed only through a full validation
queue), order (no launch or flush that the core does not expect, no launch
after a + 2, one outcome per launch, no write-buffer overflow) and deadlock
(the ROB empties once renames stop).

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 6 32 31 31

   * - id
     - failing case
     - rule in the RTL
     - testbench case
   * - M1
     - A queue entry whose seen bit was set stayed in the queue. When the ROB
       ID was renamed again the bit was cleared, and the entry launched for a
       load that was not in flight.
     - The entry is removed at the end of the cycle its AGU result is at A1,
       and EQ skips a load whose result is at A1 in that cycle.
     - AGU result 1 to 6 cycles after rename (4 meets EQ), right and wrong,
       then reuse of the ROB ID; no launch of the old instance
   * - M2
     - The held checkpoint suppressed the mismatch of a new-path load that
       reused its checkpoint ID.
     - The hold windows end before a new-path load can reach A3 (below).
     - as P5
   * - P1, P2
     - After a kill the speculative in-flight count never drained, because
       squashed loads return no AGU result, and the PC never launched again.
       A decrement in the cycle of the allocating advance was also lost.
     - A kill clears the count and the entry waits for a new anchor. The
       count serves replacement only, and the allocating instance's own
       result reaches the table at least a cycle after its SR. The model
       uses its own rule here, which frees the entry.
     - recovery 2 to 9 cycles after the rename of a confident strided load,
       and an AGU result one cycle after rename on an empty entry; the PC
       predicts again after the loop restarts
   * - P3
     - A recovery during a ``recover_all`` hold restarted the window, which then
       suppressed a new-path mismatch.
     - A kill younger than the held checkpoint leaves it and its window
       alone.
     - ``recover_all`` and, within 8 cycles, a recovery to a younger
       checkpoint with a wrong launch on the new path; its flush is raised
   * - P4
     - A flush chosen in the recovery cycle was on the port in r + 1, for a
       load the core had squashed.
     - The flush is not gated. The interface lists it as a flush the core
       ignores.
     - a recovery in the A3 cycle of a mismatch it covers; the expected
       ``flush_*`` in r + 1 follows the interface document
   * - P5
     - A flush gated by a recovery still set the hold, and the hold reached a
       new-path load.
     - No gate, and the windows end before a new-path load reaches A3.
     - a new-path load reusing the checkpoint ID launches wrong 7 cycles after
       the recovery, with a second AGU result that fills the validation
       queue; its flush is raised

The windows are safe by timing. A load renamed after a recovery in cycle r is
on ``ren_*`` in r + 1 at the earliest and launches no earlier than r + 8, so its
AGU result is no earlier than r + 6 (a launch follows its AGU result by at most
two cycles) and its A3 no earlier than r + 11. The held windows cover A3 up to
r + 7 after a recovery and up to f + 7 after a flush in cycle f.

The models were written to the plan before the RTL and differ from it in
places, so the RTL's own timing is covered by the testbench. The pipeline
model raises a flush at a + 5 and sends a full validation queue straight to A3
at a + 2, where the RTL raises every flush at a + 6. It lets a pick matched at
A1 write the tracker and clears the row at A3, where the RTL does not write
it. What the models leave out:

- ``messages.m``: all timing (the hold ends before any fresh load is
  validated, as an assumption), addresses beyond a right or wrong bit,
  training, tables and confidence.
- ``pipeline.m``: more than one rename lane, so bank conflicts and lane order
  in the speculative table are not covered (the two-lane model did not finish
  in five minutes); loads that are not confident; ``el_ready`` on one port
  alone; more than one tracker bank, so the write-buffer mask is never set;
  a validation queue of two; training, table contents, the clear walk,
  resets, configuration and recoveries that repeat a flush.

Each check was seen to fail on a planted change in a scratch copy, with one
exception: the pipeline model does not catch A3 flushing the younger of two
mismatches, which the testbench's ``+test=flush_filter`` covers. The cases in
the table above are not yet in the testbench. Until they are, the nearest runs
are ``+test=agu_sweep`` for M1 without the ROB reuse, ``+test=flush_filter`` and
``+test=recovery`` for M2 and P3 to P5, and ``+test=stride_loops`` for P1.

Testbench
~~~~~~~~~

The self-checking testbench is written from this document and the interface
document by an engineer other than the RTL's author, with its own scoreboard
and a model of the core that keeps the core's duties. The scoreboard checks
that every launch gets one release or flush, or none when a kill covered it,
and that no launch is on a port two cycles after its ``el_ready`` was low. Our
macro models return an unknown word for a register-file row read in its write
cycle and for a table read after a write, and an enabled edge with no access
makes the word unknown too. With the macro clocks gated an idle macro sees no
edge and keeps its last word, so ``make unread-word`` runs every bench case in
the four-state simulator with the models of ``tests/unread_word``, which make
the word unknown at every edge of the free-running clock at which the port is
idle. Logic that used a word the macro did not read in that cycle then shows
as an unknown output. The check failed on a copy of ``lap_tracker`` that takes
the bank's read word even on a write-buffer hit (``+test=banks``, unknown
``flush_valid`` in cycle 2197) and is one of the own scripts of ``make signoff``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=workload``
     - sustained traffic after warming the tables: four conflict-free renames
       and three AGU results in three tracker banks a cycle; prints
       ``FIGURE lookups_per_cycle``, ``FIGURE launches_per_cycle`` and
       ``FIGURE validations_per_cycle`` against 4, 2 and 3, and gives the
       activity for power
   * - ``+test=latency``
     - a contention-free load; prints ``FIGURE rename_to_launch_cycles``
       (7 planned, at most 9)
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic, with a wrong launch outstanding and a
       flush in each stage; every port in the first cycle after the reset and
       after the walk; a read and a write of one register at one edge
   * - ``+test=reset_cfg``
     - ``cfg_rst_n`` alone with mismatches in flight, with launches disabled
       before it, and a write and a read together in its first cycle after,
       while renames go on. In revision 2 (``eco/tb.patch``) also: read-back of
       ``ID`` and of both THRESHOLD fields, writes with strobe 0 low; after a
       core reset, two trained loads frozen with stride counter 4 and context
       counters 2 and 3, launched under ten THRESHOLD settings (the context
       counter between the two fields with either one higher, both
       boundaries, every bit of each field) and with context reads off, the
       launched address telling which guess won; a THRESHOLD write in
       mid-traffic, checked at the first CR cycle that uses bits 7:4; a
       configuration reset alone in mid-traffic with bits 7:4 back at 3 from
       the first cycle of the defaults, and a read and write of THRESHOLD in
       the first cycle after it; a core reset that keeps 0x7B
   * - ``+test=banks``
     - two launches into one tracker bank in every right and wrong
       combination, three launched loads of one bank validated in each of six
       cycles, ROB strides of 4, 5 and 16 with ``el_ready`` dropped and raised;
       five wrong loads on neighbouring ROB IDs of tracker row 33 launched two
       a cycle, each flushed to its own checkpoint; every tracker row takes a
       right launch on one port alone and then a wrong launch of the same ROB
       ID on the other port alone under the next checkpoint, which its flush
       names; then, after a core reset,
       six bank-0 loads queued with ``el_ready`` low launch under both ports,
       one port and gaps, and each is released or flushed against its own
       address although its macro row holds the previous batch's address
   * - ``+test=agu_sweep``
     - AGU result 1 to 12 cycles after rename, right and wrong, queue empty
       and backed up
   * - ``+test=stride_loops``
     - strided loops at one, two and four instances a cycle with AGU results 5
       to 8 cycles after rename, back-to-back training of one PC, three
       interleaved strided loads, one last address with two histories, and a
       recovery mid-loop; then, after a core reset, a load with deltas of 8
       and 56 launches every redirected and strided instance right when
       instances pass SR at least four cycles apart; after a redirect shares
       its rename group with the next instance, or instances come one a
       cycle, nothing launches until an exact re-seed and nothing wrong
       launches; a constant-address load keeps launching when its instances
       are dense; the context load's chain pass runs in each of the 16
       speculative entries with its redirects in every lane, and a strided
       load in each entry re-seeds with three later instances counted and
       stays live across a younger recovery; then, after another core reset,
       three new strided loads whose AGU results come one of each a cycle, in
       program order and with one training issue a cycle, must each launch
       every later probe right with training turned off; then, after a third
       core reset, a new strided load whose AGU results come three a cycle, each
       cycle's two youngest in one 4 KiB page, learns its stride from those
       pairs alone and launches every later probe right
   * - ``+test=recovery``
     - recovery at every offset 0 to 9 cycles after rename of a confident
       load, with ``el_ready`` high and low and with ``recover_all``; squashed
       loads never execute and their ROB IDs are reused at once; every
       speculative entry is killed at its newest instance, re-anchored, and
       killed again once live, and its next anchor then resolves with three
       later instances counted, so the instance after it launches right; then,
       after a core reset, nine right launches in tracker bank 0 with AGU results
       three a cycle raise one full-queue flush, and the same loads renamed
       three times after the answering recovery launch nothing and raise no
       further flush until a load under another checkpoint ends the bar; a
       recovery to an older checkpoint clears the bar, and a mismatch flush
       sets none
   * - ``+test=flush_filter``
     - two wrong launches with AGU results 0 to 4 cycles apart in both age
       orders, with and without a recovery between them; then, after a core
       reset, a wrong new-path load under C + 1 or C, renamed in the cycle
       after a recovery to C that answers a flush 0 to 20 cycles after it or
       follows a plain core recovery, raises its flush exactly at a + 6 once
       the held window has ended
   * - ``+test=counters``
     - four lookups a cycle counted exactly, three dropped training requests
       a cycle for 100 cycles, single drops on alternate cycles; then, after a
       core reset, three single results of a strided load that has no
       speculative entry merge into one training request in each of the eight
       queue places, and the next instance launches the stride table's guess
       right; the context load of ``context_chain`` warms up beside a training
       read of another context bank in each cycle its new word drains, and then
       launches every instance of its pass right
   * - ``+test=el_ready``
     - each ``el_ready`` bit toggled at random
   * - ``+test=random``
     - random traffic on every port, checked against the reference model

A write-buffer check is bound into the tracker in every run of ``tb/run``
(``make sim``, and the four-state runs of CI) and fails the run when a bank's
buffer would hold three entries. The sign-off bench may not reach inside the
block, so it builds without the check, as gate-level runs do. The core model answers a flush
with a recovery only in the second parts of ``flush_filter`` and
``recovery``. In the other runs
flushes stay unanswered, which the block tolerates, because only the launch
bar depends on the answer; those runs therefore never activate a bar.

Revision 4's bench (``eco/rev4/tb.patch``) adds its tests to the ends of the
runs above, because the design allows no more than twelve runs. Each can also
run alone with its own ``+test`` name.

.. list-table:: Tests that revision 4 adds
   :header-rows: 1
   :widths: 22 18 60

   * - test
     - in run
     - checks
   * - ``context_flag_kill``
     - ``stride_loops``
     - a strided loop whose base meets a confident context row goes on
       launching after the flushed redirect is answered
   * - ``result_order``
     - ``agu_sweep``
     - a new loop is predicted whatever the order of its first three
       results, at strides -40, +40 and +8
   * - ``inflight_reseed``
     - ``recovery``
     - an entry re-seeds after a kill with up to about 70 instances in flight
   * - ``no_room_flush``
     - ``recovery``
     - a no-room flush leaves the load's counter standing
   * - ``dense_reseed``
     - ``recovery``
     - sixteen dense loops, one in each speculative entry, launch again
       after a kill and after a stride change
   * - ``chase_kill``
     - ``recovery``
     - a dense pointer chase raises no flush after an unrelated kill
   * - ``chase_entries``
     - ``recovery``
     - sixteen dense pointer chases, one in each speculative entry, raise no
       flush after a kill that reaches every entry
   * - ``stride_zero_chain``
     - ``counters``
     - two stride-0 nodes that revision 3 mapped to one context row both
       become confident
   * - ``aligned_chain``
     - ``counters``
     - stride-0 nodes aligned to 256 bytes train and launch through all four
       context banks
   * - ``reset_outputs``
     - ``reset_core``
     - ``ren_ready``, ``el_valid`` and ``flush_valid`` are low from the cycle
       after ``rst_n`` first falls

Revision 5's bench (``eco/rev5/tb.patch``) adds its tests in the same way.

.. list-table:: Tests that revision 5 adds
   :header-rows: 1
   :widths: 22 18 60

   * - test
     - in run
     - checks
   * - ``context_held_redirect``
     - ``stride_loops``
     - a dense strided loop whose confident context row redirects while
       launches are held (``launch_enable`` low, or ``el_ready`` low on both
       ports) for 60 cycles launches every instance of the last 300 cycles
   * - ``repeated_reorder``
     - ``agu_sweep``
     - blocks of four arriving as 2, 3, 1, 0 and pairs swapped, at strides 24
       and -40, launch every instance from the 48th of 96 on
   * - ``anchor_match_victim``
     - ``recovery``
     - a new key allocated in the cycle in which the old key's anchor result
       matches, or one cycle either side, launches nothing before its own
       first AGU result
   * - ``outer_walk``
     - ``stride_loops``
     - walks of 8 to 40 elements that an outer loop repeats are predicted
       again in every pass

Revision 6's bench (``eco/rev6/tb.patch``) adds its tests in the same way.

.. list-table:: Tests that revision 6 adds
   :header-rows: 1
   :widths: 22 18 60

   * - test
     - in run
     - checks
   * - ``grouped_redirects``
     - ``recovery``
     - two wrong context redirects in one group on one strided entry, while
       ``launch_enable`` is low for 60 cycles, leave the loop launching as
       soon after launches are allowed as one does, and every instance of the
       last 300 cycles
   * - ``early_result_redirect``
     - ``recovery``
     - a wrong redirect whose own AGU result comes before its EQ leaves the
       loop launching as soon after the results slow as without the row, and
       every instance of the last 300 cycles
   * - ``reordered_walk``
     - ``agu_sweep``
     - walks of 16 (THRESHOLD 3), 8 and 12 (THRESHOLD 2, stride -40) repeated
       12 times, whose first results arrive as 0, 2, 1 or 2, 1, 0, launch at
       least n - threshold - 3 right addresses in every pass after the first,
       with at most one flush a pass
   * - ``block_reorder``
     - ``agu_sweep``
     - blocks of six arriving as 0, 3, 5, 1, 2, 4 at strides 24, -40 and 8
       launch every instance from the 13th of 96 on
   * - ``first_pair_swapped``
     - ``agu_sweep``
     - a loop whose first two results arrive as 1, 0, at strides 40, -40 and
       8, launches every instance from the seventh on
   * - ``right_redirect``
     - ``recovery``, and ``counters`` in speculative entry 2
     - a right context redirect on a strided entry, whose own AGU result
       comes after its EQ, leaves the context flag set, so the dense walk
       after it launches no wrong address and raises no flush
   * - ``odd_walk``
     - ``counters``
     - a two-byte walk from an odd base, trained one result a cycle, launches
       6 of 6 later instances right
   * - ``context_held_redirect``
     - ``counters``, in speculative entries 14 and 15
     - revision 5's test, with ``launch_enable`` held low, while the lower
       fourteen entries are held by other loads, so its loop takes entries 14
       and 15
   * - ``redirect_checks``
     - ``recovery``
     - sixteen strided loads, one in each speculative entry, with training
       off: a right and a wrong context redirect whose own AGU result comes
       on each of the three slots after its EQ, in each entry, and in each
       rename lane two cycles or one before its EQ or in that cycle; the next
       instance launches its stale guess right after a wrong redirect and
       launches nothing after a right one
   * - ``pair_merges``
     - ``counters``
     - a new load trained by one merged request, either an older result
       merged into a younger one or the pair of AGU slots 1 and 2 merged as
       the younger group, in each of the eight queue entries with the queue
       head issuing or held by lookups, takes the request's step as its
       stride and launches its next instance right

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI runs the lock, design and bench checks of the sign-off on every landing,
then the flow through global placement and an equivalence check of that
netlist against the RTL. A short script in CI holds the placed design to this
floorplan and to the scan plan (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers), and the floorplan run checks the power
grid of both nets.

CI runs these for release 1.1, for revision 6 on its patched copy (with its
coverage and mutant checks) and for the speed grade. Revisions 2 and 3
are ECOs on routed databases; their checks ran at release 1.3 and are no
longer part of CI or of ``make signoff``.
