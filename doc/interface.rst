milo-prf interface specification
================================

milo-prf renames four operations per cycle against a map of 32 architectural
registers onto ``NUM_PREGS`` physical registers, and holds the physical
register file of the integer core, with eight read ports and six write-back
ports of 64 bits. This document gives everything that you can see at the
ports and in the debug registers, cycle by cycle, so that the block can be
verified from it. ``NUM_PREGS`` is a constant of ``milo_prf_pkg`` between 96
and 128 (planned 128). In the rules below, ``L`` is the length of the free
list, ``NUM_PREGS - 32``.

Cycle numbers count edges of ``clk``. A signal "in cycle c" is its value
between the edge that starts cycle c and the edge that ends it. A transfer in
cycle c is sampled at the edge that ends cycle c. Every output is driven by a
register, so an output changes only at a ``clk`` edge (``axi_clk`` edge for
the debug port).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns. Every port but the debug port is on it.
   * - ``axi_clk``
     - in
     - Debug clock, 2.222 ns, divided from ``clk`` outside the block. Its
       rising edges coincide with every second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``s_axi_aresetn``
     - in
     - Debug port reset, active low, synchronous to ``axi_clk``.
   * - ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - in, in, out
     - Scan. ``scan_en`` is low in functional operation. Chains 0 to 23
       belong to the partitions (chain ``6P + k`` is chain k of partition P),
       24 to 29 to the top's ``clk`` logic, 30 to its ``axi_clk`` logic.

Each reset acts on its own domain only. Reset behaviour is given in
`Reset`_.

Port list
---------

Slot i of a rename group uses bits ``[5i+4:5i]`` of a 20-bit field and bits
``[7i+6:7i]`` of a 28-bit field. Slot 0 is the oldest operation of the
group.

.. list-table:: Rename, retire and restore
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rn_in_valid``
     - in
     - 1
     - A group is offered.
   * - ``rn_in_ready``
     - out
     - 1
     - The block accepts the group offered in this cycle.
   * - ``rn_in_slot_valid``
     - in
     - 4
     - Slot i holds an operation.
   * - ``rn_in_src1``, ``rn_in_src2``
     - in
     - 20
     - Architectural source registers of each slot.
   * - ``rn_in_dst``
     - in
     - 20
     - Architectural destination register of each slot.
   * - ``rn_in_dst_valid``
     - in
     - 4
     - Slot i writes ``rn_in_dst``.
   * - ``rn_in_branch``
     - in
     - 4
     - Slot i is a branch that can mispredict.
   * - ``rn_out_valid``
     - out
     - 1
     - A renamed group is offered.
   * - ``rn_out_ready``
     - in
     - 1
     - The back end takes the group offered in this cycle.
   * - ``rn_out_slot_valid``
     - out
     - 4
     - Slot i holds an operation.
   * - ``rn_out_psrc1``, ``rn_out_psrc2``
     - out
     - 28
     - Physical source registers.
   * - ``rn_out_pdst``
     - out
     - 28
     - New physical destination register.
   * - ``rn_out_old_pdst``
     - out
     - 28
     - Physical register that the destination was mapped to before.
   * - ``rn_out_ckpt_valid``
     - out
     - 4
     - Slot i has a checkpoint.
   * - ``rn_out_ckpt``
     - out
     - 28
     - Checkpoint identifier of slot i.
   * - ``rt_valid``
     - in
     - 4
     - Slot i retires in this cycle.
   * - ``rt_dst_valid``
     - in
     - 4
     - The retiring slot i has a destination.
   * - ``rt_dst``
     - in
     - 20
     - Architectural destination of the retiring slot.
   * - ``rt_pdst``, ``rt_old_pdst``
     - in
     - 28
     - Its physical destination and old physical destination, as renamed.
   * - ``rt_ckpt``
     - in
     - 4
     - The retiring slot i had ``rn_out_ckpt_valid`` set.
   * - ``rs_valid``
     - in
     - 1
     - Restore the state of checkpoint ``rs_ckpt``.
   * - ``rs_ckpt``
     - in
     - 7
     - Checkpoint to restore.
   * - ``rs_flush``
     - in
     - 1
     - Discard all speculative state and return to the committed state.

.. list-table:: Register file
   :header-rows: 1

   * - Port (n = 0..7, w = 0..5)
     - Dir
     - Width
     - Description
   * - ``rdN_en``
     - in
     - 1
     - Read port n reads register ``rdN_addr``.
   * - ``rdN_addr``
     - in
     - 7
     - Physical register to read.
   * - ``rdN_data``
     - out
     - 64
     - Read data, three cycles after the request.
   * - ``wbW_valid``
     - in
     - 1
     - Write-back port w writes ``wbW_data`` to register ``wbW_tag``.
   * - ``wbW_tag``
     - in
     - 7
     - Physical register written.
   * - ``wbW_data``
     - in
     - 64
     - Result.

The debug port is an AXI4-Lite slave with a 12-bit address and 32-bit data,
on ``axi_clk``: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata`` and ``s_axi_rresp``. It has no protection signals.

Rename
------

State
~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - After reset
   * - Speculative map
     - 32 entries of 7 bits
     - entry a holds a
   * - Committed map
     - 32 entries of 7 bits
     - entry a holds a
   * - Free list
     - ``L`` slots of 7 bits
     - slot j holds 32 + j
   * - Free-list head and tail
     - index 0 to ``L - 1`` and a wrap bit each
     - head 0, wrap 0; tail 0, wrap 1
   * - Committed head
     - index and wrap bit
     - 0, wrap 0
   * - Checkpoint head and tail
     - 8 bits each (identifier and wrap bit)
     - 0 and 0
   * - Checkpoints
     - 128 entries: a speculative map and a free-list head with its wrap bit
     - undefined

The free list is circular. Its free count is ``tail - head`` when the two
wrap bits are equal and ``L + tail - head`` when they differ, so it is ``L``
after reset. An index that steps past ``L - 1`` returns to 0 and toggles its
wrap bit. A pop reads the slot at the head and steps the head. A push writes
the slot at the tail and steps the tail.

Checkpoint identifiers are 7 bits. The checkpoints in use run from the
checkpoint tail up to, but not including, the checkpoint head, and their
number is ``head - tail`` in 8-bit arithmetic (0 to 128). Identifier ``x``
is in use when ``(x - tail) mod 128`` is less than that number.

Accepting a group
~~~~~~~~~~~~~~~~~

A group transfers in a cycle in which ``rn_in_valid`` and ``rn_in_ready``
are both high. Until a group transfers, the front end can change or
withdraw it, because the block renames only what transfers.
``rn_in_ready`` is a register. Each transferred group appears
at ``rn_out`` exactly once, in order, unless a restore, a flush or a reset
discards it. A group with no valid slot passes through like any other.

A group that transfers in cycle c is renamed in cycle c+1 and is offered at
``rn_out`` from cycle c+2, if nothing holds it. ``rn_out_valid`` stays high
and the ``rn_out`` fields hold until the cycle in which ``rn_out_ready`` is
high. With ``rn_out_ready`` high and nothing holding rename, the block
accepts a group in every cycle and the latency is two cycles.

The group waits before renaming, in the cycle it would be renamed, while any
of these holds at the start of that cycle:

- the group ahead of it is still offered at ``rn_out`` and ``rn_out_ready``
  is low;
- the free count is less than the number of its slots with
  ``rn_in_slot_valid`` and ``rn_in_dst_valid`` both set;
- the number of free checkpoints (128 less the number in use) is less than
  the number of checkpoints the group takes (below);
- rename is held by a reset, restore or flush (see those sections).

Pushes and checkpoint frees by a retire count from the cycle after they are
made. While one group waits, ``rn_in_ready`` stays high until the skid
buffer takes one more group. ``rn_in_ready`` is then low from the next cycle
through the cycle in which the waiting group renames.
The order in which a waiting group is released relative to other events is
as given by these conditions, so a group can wait any number of cycles.

Renaming
~~~~~~~~

The slots of a group are renamed in order, slot 0 first, against the
speculative map as it stood before the group and against the older slots of
the same group. For each slot i with ``rn_in_slot_valid`` set:

- ``rn_out_psrc1`` is the new physical destination of the youngest older
  slot j < i of the group that has a destination equal to ``rn_in_src1``;
  without such a slot it is the speculative map's entry for ``rn_in_src1``.
  ``rn_out_psrc2`` likewise.
- With ``rn_in_dst_valid`` set, ``rn_out_pdst`` is the next entry popped
  from the free list (slots pop in order, so slot i gets the entry after
  those of the older slots), and ``rn_out_old_pdst`` is the new destination
  of the youngest older slot with the same destination, or else the map's
  entry. Without a destination both fields are 0.
- A slot with ``rn_in_branch`` set is given a checkpoint if it is one of the
  first two such slots of the group. It gets ``rn_out_ckpt_valid`` high and
  the identifier at the checkpoint head in ``rn_out_ckpt``; the second gets
  the next identifier. So the two checkpoints of a group always differ in
  their lowest bit. A third or fourth branch slot gets ``rn_out_ckpt_valid``
  low, and nothing is saved for it.
- The checkpoint saves the speculative map as it stands right after slot i
  (its own destination included) and the free-list head and wrap bit right
  after slot i's pop.

Architectural register 0 is renamed like any other. A slot with
``rn_in_slot_valid`` low is ignored, whatever its other fields, and every
field of it at ``rn_out`` is 0. Without a checkpoint ``rn_out_ckpt`` is 0.
While ``rn_out_valid`` is low every ``rn_out`` field is 0.

When the group renames, the speculative map takes the new destination of
each written register (the youngest slot wins), the free-list head steps by
the number of destinations, and the checkpoint head by the number of
checkpoints taken.

Retire
~~~~~~

A slot retires in a cycle t with ``rt_valid[i]``. The retire acts at the
edge that ends cycle t+1:

- each slot with ``rt_valid`` and ``rt_dst_valid`` set writes ``rt_pdst``
  into the committed map at entry ``rt_dst`` (of two slots with one
  destination, the higher-numbered slot wins) and pushes ``rt_old_pdst`` at
  the free-list tail, slot 0 first; the committed head steps once for each
  such slot;
- each slot with ``rt_valid`` and ``rt_ckpt`` set frees the oldest
  checkpoint in use: the checkpoint tail steps once for each.

``rt_dst_valid`` and ``rt_ckpt`` of a slot without ``rt_valid`` are ignored.
A retiring slot without a destination pushes nothing and leaves the
committed map alone.

Restore
~~~~~~~

A restore is requested in cycle t with ``rs_valid`` high and ``rs_flush``
low. In cycle t+1 the block tests whether ``rs_ckpt`` is in use, by the
checkpoint pointers as they stand at the start of t+1 (so a retire in cycle
t does not change the test). A checkpoint that is not in use makes the
restore void: it discards, cancels and holds nothing.

A restore that is in use is accepted in cycle t+1, and then:

- at the end of t+1 the checkpoint head becomes ``rs_ckpt + 1``, so the
  checkpoint restored and all older ones stay in use and all younger ones
  are free;
- at the end of t+1 every group that has not yet transferred at ``rn_out``
  is discarded: the group offered at ``rn_out`` in t+1 (if it does not
  transfer then), the group being renamed, the waiting group, the skid
  buffer, and a group that transfers at ``rn_in`` in t+1. The renaming in
  t+1 changes no state;
- at the end of t+2 the speculative map and the free-list head and its wrap
  bit take the checkpoint's saved values;
- ``rn_in_ready`` is low in t+2 and t+3, and ``rn_out_valid`` is low from
  t+2 until a new group arrives.

The last group that can transfer at ``rn_out`` before the restore takes
effect transfers in t+1. The back end must squash, by age, every group
younger than the branch that it has received up to and including cycle t+1.

A restore accepted in cycle u is cancelled, and its saved values are not
applied, if another restore is accepted in u+1 or a flush acts in u+1. Of
two requests, the later therefore wins. A restore that is void cancels
nothing.

Flush
~~~~~

A flush is requested in cycle t with ``rs_flush`` high. If ``rs_valid`` is
high in the same cycle, the flush wins and the restore is ignored. A flush
is never void. It acts in cycle t+1:

- at the end of t+1 every group not yet transferred at ``rn_out`` is
  discarded, as for a restore, and the renaming in t+1 changes no state;
- at the end of t+1 the speculative map takes the committed map as updated
  by the retire of cycle t, the free-list head and its wrap bit take the
  committed head as updated by that retire (so the free count becomes
  ``L``), and every checkpoint is freed (the checkpoint tail takes the
  checkpoint head);
- a restore accepted in cycle t is cancelled;
- ``rn_in_ready`` is low in t+2 and t+3, and ``rn_out_valid`` is low from
  t+2 until a new group arrives.

A restore requested in t+1 or later is tested against the pointers after the
flush, so one naming a checkpoint from before the flush is void.

Rules for the back end
~~~~~~~~~~~~~~~~~~~~~~

The block's behaviour is defined when the back end keeps these rules:

- Slots retire in program order, each renamed slot once at most, with the
  ``rt_dst``, ``rt_pdst``, ``rt_old_pdst`` and ``rt_ckpt`` (as
  ``rn_out_ckpt_valid``) that rename gave it. A discarded or squashed slot
  never retires.
- A restore names the checkpoint of a branch that transferred at ``rn_out``
  in an earlier cycle and has neither retired nor been squashed. It may
  also name a branch squashed by a restore or flush requested in cycle t,
  up to cycle t+4; such a restore is void. Later the back end must not name
  it, because from t+5 on rename can hand the identifier out again, and a
  restore naming it would then be accepted for the new branch.
- After a flush in cycle t, retires in cycles after t concern only groups
  that transfer at ``rn_out`` after cycle t+1. The retire of cycle t itself
  acts before the flush.

One case outside these rules is defined as well: a restore that names an
identifier in the cycle in which rename hands it out (see the last row of
`Concurrent events`_). The back end cannot know the identifier then, so it
meets this case only by naming an identifier that it has not received. The
testbench keeps the rules in its random traffic and breaks them only in
directed tests of that case.

Concurrent events
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Events that meet
     - Outcome
   * - Rename pops and retire pushes in the same cycle
     - Both act. The group tests the free count from the start of the
       cycle; the pushes count from the next cycle. When the list holds
       fewer than four free entries and a push fills one of the next
       entries, a later group gets the pushed register.
   * - Two retiring slots with one destination
     - The higher-numbered slot's ``rt_pdst`` stays in the committed map.
   * - Two slots of a group with one destination
     - The younger slot's new register is in the map after the group; the
       younger slot's ``rn_out_old_pdst`` is the older slot's new register.
   * - Restore and retire in the same cycle
     - Both act. The checkpoint tail steps for the retire, the head is set
       by the restore.
   * - Restore of a branch and the retire of that branch in the same cycle
     - Both act. The restore is accepted, because the test uses the
       pointers from before the retire, and the retire then frees the
       checkpoint.
   * - Flush and retire in the same cycle t
     - The retire acts first; the map copied by the flush includes it.
   * - Restore and flush in the same cycle
     - The flush acts, the restore is ignored.
   * - Restore in t, restore in t+1
     - The second is tested against the head that the first set. If it is
       in use it wins and the first is cancelled; otherwise it is void.
   * - Restore in t, flush in t+1
     - The flush wins.
   * - Flush in t, restore in t+1
     - The restore is void.
   * - Restore or flush and a group at ``rn_in`` in the same or the next
       cycle
     - A group transferred at ``rn_in`` in cycle t+1 or earlier that has
       not transferred at ``rn_out`` by the end of t+1 is discarded.
   * - Restore or flush and a pending checkpoint
     - The checkpoints of discarded groups are freed by the head move; none
       of them can be restored.
   * - Debug read and a state update at the sampling edge
     - The read returns the value from before that edge.
   * - Restore accepted in the first cycle in which a group is offered at
       ``rn_out`` (the cycle after its rename)
     - Of the group's checkpoints, the one whose identifier has the same
       lowest bit as ``rs_ckpt`` is never saved, and its identifier keeps
       the values saved for it before (undefined if none since the last
       core reset). The group's other checkpoint is saved as usual. Under
       the rules this cannot be seen, because the restore frees the
       unsaved checkpoint unless it names it, and naming it means naming
       the identifier in the cycle in which rename hands it out. A restore
       requested so is accepted, because the checkpoint is in use by then,
       and it applies those earlier values, as does every later restore of
       the identifier before rename hands it out again.

Exhaustion
~~~~~~~~~~

With fewer free entries than a group's destinations, the group waits until
retires have pushed enough. With 128 checkpoints in use, a group that takes
a checkpoint waits until a retire frees one. A group with a third or fourth
branch needs checkpoints only for its first two. Rename never hands out a
register twice: at every edge each physical register is in exactly one of
the committed map, the free list between head and tail, or a renamed
operation in flight (given the back-end rules).

Register file
-------------

A write-back port writes ``wbW_data`` to register ``wbW_tag`` in a cycle t
with ``wbW_valid`` high. A read port reads register ``rdN_addr`` in a cycle
s with ``rdN_en`` high, and returns the data on ``rdN_data`` in cycle s+3.
``rdN_addr`` and ``wbW_tag`` must be below ``NUM_PREGS``.
In a cycle with no read returning, ``rdN_data`` holds its value. Every read
port sees every write-back port.

.. list-table:: Which write a read returns (read in cycle s)
   :header-rows: 1

   * - Write-back in cycle
     - Seen by the read
   * - s-2 or earlier
     - yes, through the register file
   * - s-1
     - yes, through the bypass
   * - s
     - no: the read returns the value before it
   * - s+1 or later
     - no

The read returns the value of the latest write-back seen. Of two write-back
ports writing one register in the same cycle, the higher-numbered port's
data is the value. A register never written since reset reads an undefined
value. Reads of a register written since reset on several ports in one cycle
all return the same value. The read latency is exactly three cycles; the limit of the
requirements is four.

Debug port
----------

The port answers reads of the rename state and refuses writes. A read
address transfers in an ``axi_clk`` cycle a with ``s_axi_arvalid`` and
``s_axi_arready`` high. The state is sampled at the ``axi_clk`` edge that
ends cycle a+1, and ``s_axi_rvalid`` is high from cycle a+2 until the cycle
in which ``s_axi_rready`` is high. ``s_axi_arready`` is low from a+1 through
the cycle in which the read data transfers, and can be high again in the
next cycle. The value sampled is the one that
the state holds in the ``clk`` cycle that ends at the sampling edge.

.. list-table:: Address map (byte addresses; bits not listed read 0)
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x000 + 4a``, a = 0..31
     - Speculative map entry a, bits [6:0]
   * - ``0x080 + 4a``
     - Committed map entry a, bits [6:0]
   * - ``0x100``
     - Free-list head [6:0] and its wrap bit [7], tail [14:8] and its wrap
       bit [15], committed head [22:16] and its wrap bit [23]
   * - ``0x104``
     - Free count [7:0], checkpoint head [15:8], checkpoint tail [23:16],
       checkpoints in use [31:24]
   * - ``0x108``
     - Status: [0] the core is in reset, [1] rename is held by a restore or
       flush (high in the two cycles t+2 and t+3 in which it holds
       ``rn_in_ready`` low), [2] ``rn_in_ready``, [3] ``rn_out_valid``
   * - ``0x10C``
     - The next four free-list entries: head [6:0], head + 1 [14:8],
       head + 2 [22:16], head + 3 [30:24] (meaningful only as far as the
       free count reaches)
   * - ``0x110``
     - Identification word, from release 1.3: minor revision [3:0], major
       revision [7:4], part number [31:16] (see `Identification word`_)
   * - ``0x200 + 4j``, j = 0..L-1
     - Free-list slot j, bits [6:0]

.. list-table:: Read responses
   :header-rows: 1

   * - Case
     - ``s_axi_rresp``
     - ``s_axi_rdata``
   * - Mapped address, core not in reset at the sampling edge
     - OKAY (0)
     - the state
   * - Address with bits [1:0] not zero
     - SLVERR (2)
     - 0
   * - Unmapped address
     - DECERR (3)
     - 0
   * - Core in reset at the sampling edge
     - SLVERR (2)
     - 0

An unaligned address, or a read sampled while the core is in reset, is
answered SLVERR even where the address is also unmapped.
``s_axi_rdata`` and ``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is low.

A write address and write data transfer independently, each with its own
valid and ready; each is accepted once and ``s_axi_awready`` or
``s_axi_wready`` is then low until the response transfers. In the cycle
after both have transferred, ``s_axi_bvalid`` rises with ``s_axi_bresp``
SLVERR (2), and stays high until the cycle in which ``s_axi_bready`` is
high. Writes change no state. ``s_axi_bresp`` is 0 while ``s_axi_bvalid``
is low.

The port accepts no request (``s_axi_arready``, ``s_axi_awready`` and
``s_axi_wready`` are low) in an ``axi_clk`` cycle that follows an edge at
which the core was in reset, and none in cycles 1 to k of a debug port reset
(see `Debug port reset`_). Outside these cases each ready is high while no
request accepted on its channel waits for its response. Reads and writes
never wait for each other, because the read and write channels are
independent.

Identification word
~~~~~~~~~~~~~~~~~~~

The word at ``0x110`` names the part and its release. It is read-only and
depends on no state: resets and writes leave it as it is.

.. list-table:: Identification word
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:16]
     - Part number
     - ``0x4D50``, fixed for the part in every release
   * - [15:8]
     - None
     - 0
   * - [7:4]
     - Major revision
     - 2 in release 2.0 (1 in release 1.3)
   * - [3:0]
     - Minor revision
     - 0 in release 2.0 (3 in release 1.3)

.. list-table:: Reads of ``0x110`` by release
   :header-rows: 1

   * - Release
     - ``s_axi_rresp``
     - ``s_axi_rdata``
   * - 1.0 to 1.2
     - DECERR (3): the address is unmapped
     - 0
   * - 1.3
     - OKAY (0)
     - ``0x4D500013``
   * - 2.0
     - OKAY (0)
     - ``0x4D500020``

From release 1.3 a read of ``0x110`` follows the rules of every other
mapped address, as the table of read responses gives them: OKAY (0) with
the word when the core is not in reset at the sampling edge, so also for a
read that the port accepts in its first ``axi_clk`` cycle after a core
reset or a debug reset, and SLVERR (2) with zero data when the core is in
reset at the sampling edge. ``0x111``, ``0x112`` and ``0x113`` are
unaligned and answer SLVERR (2); ``0x114`` and every other address that the
map does not list answer DECERR (3). A write to ``0x110`` is answered
SLVERR (2) like every write, and the word reads the same after it.

Reset
-----

Core reset
~~~~~~~~~~

Let cycle 0 be the first cycle with ``rst_n`` low at the pin, and cycle k
the first after it with ``rst_n`` high again.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - before 0
     - Reads and write-backs presented before cycle 0 are performed; a read
       presented in cycle -1 returns its data in cycle 2.
   * - 0
     - A group that transfers at ``rn_in`` is discarded, with every group in
       flight. A group that transfers at ``rn_out`` is delivered. Retires,
       restores and flushes are ignored from cycle 0 to k-1, and so are
       write-backs.
   * - 1 to the end of reset
     - ``rn_in_ready`` and ``rn_out_valid`` are low, and every ``rn_out``
       field is 0. The rename state takes its reset values.
   * - 3 to k+2
     - ``rdN_data`` is 0 on every read port: a read presented while
       ``rst_n`` is low returns 0, and the read data register loads 0 in
       every such cycle whether or not a read is presented.
   * - k
     - A read, write-back, retire, restore or flush presented in cycle k is
       performed like any other. A restore is void, since no checkpoint is
       in use.
   * - k+1
     - ``rn_in_ready`` is high; the first group can transfer.
   * - k+3
     - ``rdN_data`` returns the read presented in cycle k.

The register file keeps its contents through a reset, but a register is
undefined until it is written after the reset. The debug port keeps running:
a read sampled while the core is in reset is answered SLVERR with zero data.
The core is in reset, as the debug port sees it, at the ``clk`` edges that
end cycles 1 to k, since the port samples the core's reset register, which
is high in cycles 1 to k. Since the port samples
only at ``axi_clk`` edges, it can accept a read in the ``axi_clk`` cycle
in which the core enters reset; that read is answered SLVERR.

Debug port reset
~~~~~~~~~~~~~~~~

Let ``axi_clk`` cycle 0 be the first with ``s_axi_aresetn`` low, and cycle
k the first after it with it high. From cycle 1 to k every debug output is
low (no valid, no ready, zero data and responses), and a transfer in flight
is dropped. A request can transfer from cycle k+1. The core, the rename
state and the register file are not affected.

Sustained rates
---------------

With ``rn_out_ready`` high, free registers and checkpoints available and no
restore, flush or reset, the block renames four operations in every cycle,
performs eight reads and six write-backs in every cycle, and returns every
read three cycles after it is presented.
