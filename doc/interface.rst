Syrma-LAP interface
===================

The block sits beside the core's rename stage and load pipe. It takes up to
four loads a cycle from rename, launches up to two predicted loads a cycle to
the L1 early-issue ports, takes up to three AGU results a cycle for
validation, and raises a flush to a checkpoint when a launched address was
wrong. An AXI4-Lite slave on the configuration clock holds the control
registers and the event counters.

Conventions
-----------

- Every port is sampled and driven on the rising edge of its clock and is
  registered at the pin inside the block.
- Lane i of a packed port is bits [i*W +: W], so lane 0 is bits [W-1:0].
  Rename lanes are in program order, with lane 0 the oldest.
- PCs are carried as PC[39:2] (38 bits). Addresses are 40 bits.
- ROB IDs are 9 bits, an index over 256 entries and a wrap bit. ROB ID a is
  older than b when (b - a) mod 512 is in 1 to 255 (``lap_pkg::rob_older``).
- Checkpoint IDs are 5 bits, an index over 16 checkpoints and a wrap bit. ID is
  at or younger than C when (ID - C) mod 32 < 16
  (``lap_pkg::ckpt_at_or_younger``).
- Cycle numbers below count ``clk`` cycles at the pins.

Ports
-----

The budget is the external delay of the port. The rest of the period, less
40 ps of setup uncertainty, is left inside the block. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. In ``shift`` every port has 50% of
the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 17 5 6 8 6 10 48

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - north
     - 
     - core clock, 1.25 ns
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - 
     - configuration clock, 2.5 ns, ``clk`` divided by two outside the block,
       rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - 625 ps
     - core reset, active low, synchronous
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1,250 ps
     - configuration reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - 625 ps
     - scan shift enable, held 0 by the core in ``func``
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - north
     - 625 ps
     - scan chain inputs, one chain per bit, 15 chains on ``clk`` and one on
       ``cfg_clk``, numbered by their place from west to east
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - north
     - 625 ps
     - scan chain outputs (QN flops, so each chain inverts)
   * - ``ren_valid``
     - in
     - 4
     - ``clk``
     - west
     - 600 ps
     - a load in lane i
   * - ``ren_pc``
     - in
     - 4 x 38
     - ``clk``
     - west
     - 600 ps
     - PC[39:2] of each lane's load
   * - ``ren_prd``
     - in
     - 4 x 9
     - ``clk``
     - west
     - 600 ps
     - physical destination register
   * - ``ren_rob``
     - in
     - 4 x 9
     - ``clk``
     - west
     - 600 ps
     - ROB ID with wrap bit
   * - ``ren_ckpt``
     - in
     - 4 x 5
     - ``clk``
     - west
     - 600 ps
     - newest checkpoint at or before the load, with wrap bit
   * - ``ren_recover_valid``
     - in
     - 1
     - ``clk``
     - west
     - 600 ps
     - core recovery to ``ren_recover_ckpt`` this cycle
   * - ``ren_recover_all``
     - in
     - 1
     - ``clk``
     - west
     - 600 ps
     - with ``ren_recover_valid``, the recovery squashes every load
   * - ``ren_recover_ckpt``
     - in
     - 5
     - ``clk``
     - west
     - 600 ps
     - checkpoint recovered to; loads at or younger than it are squashed
   * - ``ren_ready``
     - out
     - 1
     - ``clk``
     - west
     - 625 ps
     - the block takes loads this cycle (register output masked by the
       registered core reset)
   * - ``flush_valid``
     - out
     - 1
     - ``clk``
     - west
     - 625 ps
     - a flush this cycle, one cycle per flush
   * - ``flush_ckpt``
     - out
     - 5
     - ``clk``
     - west
     - 625 ps
     - checkpoint of the mismatching load
   * - ``flush_rob``
     - out
     - 9
     - ``clk``
     - west
     - 625 ps
     - ROB ID of the mismatching load
   * - ``el_valid``
     - out
     - 2
     - ``clk``
     - east
     - 550 ps
     - a launch on port p this cycle
   * - ``el_addr``
     - out
     - 2 x 40
     - ``clk``
     - east
     - 550 ps
     - predicted address
   * - ``el_prd``
     - out
     - 2 x 9
     - ``clk``
     - east
     - 550 ps
     - destination register to write
   * - ``el_rob``
     - out
     - 2 x 9
     - ``clk``
     - east
     - 550 ps
     - ROB ID of the launched load
   * - ``el_ready``
     - in
     - 2
     - ``clk``
     - east
     - 625 ps
     - high in cycle t lets port p carry a launch in cycle t + 2
   * - ``agu_valid``
     - in
     - 3
     - ``clk``
     - south
     - 500 ps
     - an AGU result on port i
   * - ``agu_rob``
     - in
     - 3 x 9
     - ``clk``
     - south
     - 500 ps
     - ROB ID of the load
   * - ``agu_addr``
     - in
     - 3 x 40
     - ``clk``
     - south
     - 500 ps
     - real address
   * - ``agu_pc``
     - in
     - 3 x 38
     - ``clk``
     - south
     - 500 ps
     - PC[39:2] of the load
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - ``cfg_clk``
     - north
     - 1,000 ps
     - AXI4-Lite write channels: ``awvalid``, ``awready``, ``awaddr`` (12),
       ``wvalid``, ``wready``, ``wdata`` (32), ``wstrb`` (4), ``bvalid``,
       ``bready``, ``bresp`` (2)
   * - ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``cfg_clk``
     - north
     - 1,000 ps
     - AXI4-Lite read channels: ``arvalid``, ``arready``, ``araddr`` (12),
       ``rvalid``, ``rready``, ``rdata`` (32), ``rresp`` (2)

Rename
------

Lane i transfers in a cycle when ``ren_valid[i]`` and ``ren_ready`` are both
high. The core need not hold a lane that was not taken, and such a load is
simply not predicted. ``ren_ready`` is a register output masked by the
registered core reset. It is low during core reset from the cycle after the
first with ``rst_n`` low (see Resets) and during the 256-cycle table clear that
follows, and high otherwise. If cycle t is the first cycle in which ``rst_n``
is high after a reset, ``ren_ready`` is high from cycle t + 257.

A load taken in cycle 0 is on ``el_*`` in cycle 7 when no older prediction
waits in the queue and ``el_ready`` allows it, and later by the time it
waits. Only
confident predictions launch. A load can also be dropped by a stride bank
conflict with a lower lane on another row, by a full queue, or because its AGU
result came first.

A recovery in cycle r (``ren_recover_valid``) squashes every load whose
checkpoint is at or younger than ``ren_recover_ckpt``, or every load with
``ren_recover_all``. Loads on ``ren_*`` in cycle r are squashed too if they
match. Loads from cycle r + 1 on are new-path loads and are not affected.

Early launch
------------

``el_valid[p]`` is high for one cycle per launch, with the load on lane p of
``el_addr``, ``el_prd`` and ``el_rob``. There is no handshake on the launch
itself. ``el_ready[p]`` high in cycle t allows a launch on port p in cycle
t + 2, and ``el_ready[p]`` low in cycle t guarantees ``el_valid[p]`` low in cycle
t + 2. When both ports carry a launch, port 0 has the older load. When only one
port is allowed, it carries the oldest eligible load.

A launch is speculative. The block validates it against the load's AGU result
and either releases it, which shows as no flush for it, or raises a flush that
covers its checkpoint. Every launch that no recovery or flush squashes gets
one of the two, once. A correct prediction is flushed only when its tracker
bank's validation queue was full.

AGU validation
--------------

``agu_valid[i]`` carries one AGU result with the load's ROB ID, real address
and PC. Up to three results a cycle are accepted in any mix of tracker banks.
Every result is also a training request.

Flush
-----

``flush_valid`` is high for one cycle per flush, with the checkpoint and ROB ID
of the mismatching load. At most one flush is raised a cycle. Among
mismatches found in one cycle the oldest ROB ID wins, and the younger ones are
covered by it.

- A flush owed to an AGU result in cycle a is on ``flush_*`` in exactly cycle
  a + 6.
- After a flush in cycle f, no flush names a load at or younger than
  ``flush_ckpt`` in cycles f + 1 to f + 8. An older mismatch raises a flush and
  its checkpoint takes over.
- After a recovery in cycle r, no flush names a load at or younger than
  ``ren_recover_ckpt`` in cycles r + 2 to r + 8, and none at all after
  ``ren_recover_all``. The flush in cycle r + 1, if any, was chosen before the
  recovery reached the block and can name a load it squashed.
- From cycle f + 1 the block treats its own flush as a recovery in cycle f to
  ``flush_ckpt``. The core then answers the flush with a recovery to
  ``flush_ckpt`` (see the core's duties), which squashes the loads taken
  since and marks where the new path starts.
- After a flush whose load found its validation queue full, the block
  launches nothing under ``flush_ckpt`` from the core's answering recovery
  until rename passes to another checkpoint, so that the renamed loads retire
  without meeting the full queue again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more lanes on one stride bank in one cycle
     - The lowest lane gets the bank and a lane on the winner's row shares
       its read. Lanes on other rows are not predicted and count in
       ``BANK_DROPS``.
   * - two or more lanes on one context bank at CA
     - A lane claims its context bank at CA when it could predict at SR (tag
       hit, not held back by the speculative table, not barred,
       ``predict_enable`` set), ``context_enable`` is set and no kill covers
       it at CA, whether or not it is confident. The lowest lane gets the
       bank and a lane on the winner's row shares its read. A lane that loses
       keeps its stride guess.
   * - a training request and a lookup on one stride bank
     - The lookup wins. A training read takes a bank that no lane uses in
       that cycle, or shares the read of the winning lane when it is on the
       same row.
   * - a lookup and a training write on one table row
     - A write happens only in a bank cycle that no lookup takes, and lookups
       read through the write buffer. A lookup at SR in cycle t sees every
       stride entry formed at SR before cycle t and none formed in cycle t. A
       context lookup at CR sees entries formed at CR in earlier cycles. For
       an AGU result in cycle a, loads on ``ren_*`` from cycle a + 3 see its
       training at the earliest.
   * - two launches on one tracker bank in one cycle
     - Both enter the bank's two-slot write buffer in port order and drain one
       a cycle into the macro. Validations search the buffer by row before
       the macro, so both are found. The arbiter does not pick for a bank
       whose buffer could overflow.
   * - three AGU results on one tracker bank in one cycle
     - Results that need a bank read are admitted to the bank's two-place
       validation queue in AGU port order. A bank reads one queued row a
       cycle, so it admits two results in a cycle when no result admitted
       earlier is left unread after that cycle, and one otherwise. A result
       that finds no room
       raises a flush to its checkpoint in cycle a + 6 and is not released,
       even when its prediction was right. That flush trains nothing, so the
       load stays as confident as before.
   * - a flush and a recovery in one cycle
     - One kill at the older of the two checkpoints (everything with
       ``ren_recover_all``) acts from the next cycle and is held as above.
       The flush on the port stands. The order in which the core handles
       them is free.
   * - an AXI read and write of one register accepted in one cycle
     - The read returns the value before the write.

The outcome for an AGU result in cycle a and a launch of the same ROB ID on
``el_*`` in cycle L:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - relation
     - outcome
   * - a <= L - 3
     - Cannot happen. The address-seen bit set at A1 (cycle a + 1) stops the
       pick, so the load is never on ``el_*`` after cycle a + 2. The result only
       trains.
   * - a = L - 2
     - A1 in cycle L - 1 meets the pick. The launch goes out in cycle L
       without a tracker entry, and its address is compared in cycle L from
       the launch register.
   * - a = L - 1
     - A1 in cycle L meets the launch registers and compares the address. The
       launch makes no tracker entry.
   * - a >= L
     - The launch wrote its tracker entry in cycle L, and the result validates
       it from the write buffer or from the macro.

In every row the launch gets one release or one flush, and a flush is on
``flush_*`` in cycle a + 6.

Kills
-----

A recovery in cycle r acts from cycle r + 1. A launch on ``el_*`` in cycle r or
r + 1 may still carry a load that the recovery squashed, and so may a flush on
``flush_*`` in cycle r + 1. From cycle r + 2 no squashed load is launched or
flushed. The block's own flush in cycle f acts in the same way, so launches
in cycles f and f + 1 may carry loads it squashed. Once a kill acts, the
tracker entries and validation stages of the loads it covers are cleared, so
their launches get neither a release nor a flush. An outcome given before the
kill acts stands.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

- Core reset: ``rst_n`` is registered at the pin, and the register masks
  ``ren_ready``, ``el_valid`` and ``flush_valid``. With c the first cycle in
  which ``rst_n`` is low, the three still follow the cycle before in cycle c,
  and they are low from cycle c + 1 while ``rst_n`` is low and during the
  table clear that follows it (up to cycle t + 256, with t the first cycle in
  which ``rst_n`` is high). A load, AGU result or recovery taken in cycle c is
  discarded by the reset, and later ones are ignored until cycle t + 257, the
  first that takes them. The configuration registers keep their values, the
  event counters are cleared and ``STATUS.ready`` reads 0. Revisions 1 to 3
  have no mask, so there the three follow their registers in cycle c + 1 too
  and are low from c + 2.
- Configuration reset: from the first ``cfg_clk`` cycle that sees ``cfg_rst_n``
  low until it is high again, ``axi_awready``, ``axi_wready``, ``axi_arready``,
  ``axi_bvalid`` and ``axi_rvalid`` are low. The registers return to their
  defaults one edge later, the core side uses them from that edge, and
  prediction goes on. The exact edges are given with the configuration port.

Duties of the core
------------------

The block relies on the core for the following.

- Its store-to-load ordering check covers an early-launched load from the
  cycle of its launch, so an older store to the predicted address that
  executes after the launch is caught.
- The load pipe takes the access size and sign or zero extension of a launch
  from its own record of ``el_rob``.
- A predicted address is speculative. It raises no fault and never reaches
  device memory.
- Every load taken on ``ren_*`` that is not squashed gets one AGU result, at
  least one cycle after the cycle it was taken. A squashed load gets no AGU
  result after the cycle of the recovery or flush that squashed it, because
  its ROB ID can then belong to a new load.
- A launch in cycle r or r + 1 of a load that a recovery in cycle r squashed
  is ignored, and the same holds for the block's own flush.
- A flush in cycle r + 1 that names a load the recovery in cycle r squashed is
  ignored.
- Every flush on ``flush_*`` in cycle f is answered by a recovery to
  ``flush_ckpt`` in cycle f or later, or by a recovery to an older checkpoint
  or ``ren_recover_all`` that the core owes for another reason. Loads taken on
  ``ren_*`` from f + 1 up to that recovery are old-path loads, which it
  squashes, and a flush that names one of them is ignored.
- An early-launched load with its AGU result in cycle a retires no earlier
  than cycle a + 7, after the cycle in which its flush would appear.
- ``rst_n`` is asserted only together with the core's own pipeline reset, which
  discards every load in flight.
- A ROB ID is not reused while its old load is in flight and not squashed,
  and no more than 16 checkpoints are live.

Configuration port
------------------

The block has five revisions. Revisions 1 to 3 differ only in the ``ID`` and
``THRESHOLD`` rows below. Revision 2 gives the context table a confidence
threshold of its own, ``THRESHOLD.context_threshold``. Revision 3 keeps that
field but reads a value of 0 as "use ``threshold``", and resets it to 0, so
that software written for revision 1 gets revision 1's behaviour. Revision 4
keeps revision 3's registers with its own ``ID`` and mends revision 3's
training, speculative table, context hash and reset outputs (specification,
section Revision 4). Revision 5 keeps them too, with its own ``ID``, and mends
revision 4's context flag, training and victim choice (specification, section
Revision 5). Integration takes revision 5.

The AXI4-Lite slave runs on ``cfg_clk`` with a 12-bit byte address and 32-bit
data. Address bits 1:0 are ignored, so any byte address inside a word selects
that word. Below, cycle n of ``cfg_clk`` follows its rising edge n.

- The write and read channels are independent, and each has one transfer
  outstanding. AW and W are taken together.
- ``axi_awready`` and ``axi_wready`` are registered and rise together for one
  cycle. They rise in cycle n + 1 when edge n + 1 sees both valid signals high
  and no write response is pending, or the pending one is taken at that edge.
  A master that raises both valid signals in cycle n therefore sees the
  handshake at edge n + 2 and ``axi_bvalid`` from cycle n + 2 until
  ``axi_bready``. Back-to-back writes are taken at most every second edge.
- ``axi_arready`` is registered in the same way. A read raised in cycle n is
  taken at edge n + 2, where ``axi_rdata`` and ``axi_rresp`` are loaded, and
  ``axi_rvalid`` is high from cycle n + 2 until ``axi_rready``. Data and response
  hold while they wait.
- A register changes at its write handshake edge, and the core logic first
  uses the new value at the ``clk`` edge that follows.
- Every field lies in byte 0, so CONTROL and THRESHOLD are written only when
  ``axi_wstrb[0]`` is 1. A write to CONTROL or THRESHOLD with ``axi_wstrb[0]``
  low gets OKAY and changes nothing. In revisions 2 to 4 one THRESHOLD write
  sets both of its fields from the same byte. On revisions 3 and 4 a write
  with bits 7:4 at 0, as software written for revision 1 makes it, leaves the
  context compare on
  ``threshold``, as in revision 1. On revision 2 the same write sets the
  context threshold to 0, and every context tag hit then overrides the stride
  guess, so software for revision 2 must write 0x33 to restore its defaults.
- A write to ``ID``, ``STATUS``, a counter or an unmapped word gets SLVERR (2)
  whatever its strobes, and has no effect. Every mapped word reads with OKAY
  (0). An unmapped word (0x014 to 0x01C, and 0x048 upwards) reads 0 with
  SLVERR.
- A read and a write taken at the same edge to the same register: the read
  returns the value before the write.

Event counters:

- Each counter is 32 bits on ``clk``, wraps, and adds the events of each
  ``clk`` cycle at the edge that ends it (up to four a cycle). The register
  table gives the cycle in which each event is counted.
- A read returns the count held just before its handshake edge, which includes
  every ``clk`` cycle that ended before that edge.
- A ``CLEAR_COUNTERS`` write with ``axi_wdata[0]`` and ``axi_wstrb[0]`` both 1,
  taken at edge T, clears every counter once, at the ``clk`` edge one ``clk``
  period after T. The events of the ``clk`` cycle ending there are dropped, and
  from then on each counter holds exactly the events of the cycles that end
  after that edge. A read taken at edge T returns the count before the clear,
  and a read taken at a later edge sees the cleared count. A write with bit 0
  or strobe 0 clear gets OKAY and does nothing.
- At every ``clk`` edge at which the registered core reset is high, every
  counter is set to zero and that cycle's events are dropped. Counting resumes
  with the ``clk`` cycle that ends at the first edge with the registered reset
  low.

Resets at this port:

- If edge k is the first to see ``cfg_rst_n`` low, ``axi_awready``,
  ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low from
  cycle k until ``cfg_rst_n`` is high again, and a pending response is dropped.
  A write taken at edge k gets no response, but it acts as any write until
  the defaults return at edge k + 1. The core logic therefore uses a CONTROL
  or THRESHOLD value written at edge k in the two ``clk`` cycles between
  edges k and k + 1.
- At edge k + 1 CONTROL returns to 0xF and THRESHOLD to 0x3 (0x33 in revision
  2, both fields at 3; 0x3 in revisions 3 and 4, whose context compare then
  uses 3),
  and the core side uses the defaults from that edge
  while prediction goes on. The counters are
  not touched, and a clear taken at or before edge k still clears once.
- If edge m is the first to see ``cfg_rst_n`` high again, a master that raises
  a valid signal in cycle m sees its handshake at edge m + 2.
- The port keeps working through a core reset. ``STATUS.ready`` reads 0 while
  the core is in reset or the table clear runs, and CONTROL and THRESHOLD keep
  their values.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 18 8 12 53

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - see note
     - block identifier and revision: 0x4C415001 in revision 1, 0x4C415002
       in revision 2, 0x4C415003 in revision 3, 0x4C415004 in revision 4,
       0x4C415005 in revision 5, 0x4C415006 in revision 6
   * - 0x004
     - ``CONTROL``
     - RW
     - 0xF
     - bit 0 ``predict_enable``: lanes may predict; bit 1 ``launch_enable``:
       when low, no prediction is enqueued and, two cycles later, none is
       launched; bit 2 ``context_enable``: context reads and override; bit 3
       ``train_enable``: AGU results become training requests
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x3, 0x33, 0x3, 0x3
     - bits 3:0 ``threshold``: a stride hit is confident when its counter is
       at or above it, and in revision 1 a context hit too; bits 7:4
       ``context_threshold`` (revisions 2 to 4): a context hit is confident
       when its counter is at or above it. Revision 2 resets it to 3.
       Revisions 3 and 4 reset it to 0, and while it is 0 a context hit is
       confident at or above ``threshold`` as it stands at CR. Revision 1 reads bits 7:4 as 0
       and ignores them on a write.
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - bit 0 ``ready``: clear walk done and not in core reset, as just before
       the read's handshake edge
   * - 0x010
     - ``CLEAR_COUNTERS``
     - WO
     - 
     - writing 1 to bit 0 clears every event counter; reads 0
   * - 0x020
     - ``LOOKUPS``
     - RO
     - 0
     - lanes that got stride-table data, shared reads included; counted in
       cycle 2 for a load on ``ren_*`` in cycle 0. A lane that a kill removes
       at RN takes no stride bank and counts in neither ``LOOKUPS`` nor
       ``BANK_DROPS``.
   * - 0x024
     - ``BANK_DROPS``
     - RO
     - 0
     - lanes dropped by a stride bank conflict on another row; cycle 2
   * - 0x028
     - ``PREDICTIONS``
     - RO
     - 0
     - confident predictions registered at the end of CR; cycle 5
   * - 0x02C
     - ``QUEUE_DROPS``
     - RO
     - 0
     - predictions dropped for lack of free entries at EQ (killed and seen
       predictions, and those from a base that a context redirect made
       stale, are not counted); cycle 6
   * - 0x030
     - ``LAUNCHES``
     - RO
     - 0
     - launches on ``el_*``; the launch cycle
   * - 0x034
     - ``VALIDATIONS``
     - RO
     - 0
     - AGU results taken at A1, all of them; cycle a + 1 for a result in
       cycle a
   * - 0x038
     - ``RELEASES``
     - RO
     - 0
     - launches released at A3 (compared equal and not killed); a + 5
   * - 0x03C
     - ``FLUSHES``
     - RO
     - 0
     - flushes on ``flush_*``; the flush cycle, a + 6
   * - 0x040
     - ``TRAIN_REQUESTS``
     - RO
     - 0
     - AGU results taken for training while ``train_enable`` is set, each
       counted once whether it was queued, merged or later dropped; a + 3
   * - 0x044
     - ``TRAIN_DROPS``
     - RO
     - 0
     - of the results counted in ``TRAIN_REQUESTS``, those dropped by a full
       queue (a merged group counts its size), plus one for each dropped
       flush of an address mismatch, which ``TRAIN_REQUESTS`` does not count
       (revisions 1 to 3 also count a dropped flush for a full validation
       queue); a + 3 for dropped instances
