milo-prf plan
=============

milo-prf is the integer rename unit and the physical register file of the
server core. Each cycle it renames four operations from decode against a map
of 32 architectural registers, performs eight reads and takes six 64-bit
write-back results. It is built in ASAP7 for 900 MHz (1.111 ns) at the slow
corner (SS, 0.63 V, 100 C) as one top level and four identical hardened
partitions, with 50 SRAM macros. The requirements estimate about 94,000
cells. The final layouts have 57,075 synthesized and 79,949 placed cells over
both levels, counting each of the four partitions. What you can see at
the ports and in the debug registers is specified in "milo-prf interface
specification".

The design
----------

The top level holds rename, the checkpoint SRAMs, the first write-back stage
and the debug port, all in a horizontal spine across the middle of the block.
Each partition serves one issue pipe and its two read ports. The names below
are used by the limits, the constraints and the scripts, and must not change.

.. list-table:: Levels and names
   :header-rows: 1

   * - Item
     - Name
   * - Top level (module and sign-off level)
     - ``milo_prf``
   * - Partition (module and sign-off level)
     - ``prf_part``, instances ``u_part0`` to ``u_part3``
   * - Core clock (port and SDC clock)
     - ``clk``, 1.111 ns
   * - Debug clock (port and SDC clock)
     - ``axi_clk``, 2.222 ns, divided outside the block, rising edges
       aligned with every second ``clk`` edge
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - Resets
     - ``rst_n`` (``clk`` domain) and ``s_axi_aresetn`` (``axi_clk``
       domain), both active low and synchronous
   * - Scan
     - ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
   * - Register count
     - ``NUM_PREGS`` in ``milo_prf_pkg``, 96 to 128, planned 128
   * - Register file macro
     - ``u_ram_wW_rR`` in ``prf_part``, fakeregfile_128x64
   * - Checkpoint macros
     - ``u_ckpt_even`` and ``u_ckpt_odd`` in ``milo_prf``, fakeram7_64x256

``NUM_PREGS`` is one constant that both levels read. The partitions are
instantiated without a parameter override, because a hardened block cannot
take one.

Partition ``u_partP`` serves issue pipe P with top-level read ports 2P and
2P+1, which are ``rd0`` and ``rd1`` at the partition. ``u_part0`` is top
left, ``u_part1`` top right, ``u_part2`` bottom left and ``u_part3`` bottom
right.

Every top-level output is driven by a register, and no input reaches an
output through logic alone.

Pipeline
--------

Rename
~~~~~~

Rename has three stages in the spine. A group that transfers at ``rn_in`` in
cycle c is held in R0 and renamed by R1 in cycle c+1, and R2 offers it at
``rn_out`` from cycle c+2.

.. list-table:: Rename stages
   :header-rows: 1

   * - Stage
     - Contents
   * - R0
     - Input register with a skid buffer for one group, so that
       ``rn_in_ready`` is itself a register.
   * - R1
     - Map read, in-group resolution, destination allocation and map
       update, all in one cycle.
   * - R2
     - Output register. It holds while ``rn_out_ready`` is low, and it
       writes the group's checkpoints into the SRAMs.

In R1, twelve read ports of the speculative map (32 entries of 7 flops) give
each slot its two sources and its old destination. In parallel, each slot's
architectural registers are compared with the destinations of the older
slots of the group. A source or old destination with an older writer in the
group takes that writer's new physical register. New destinations come from
four prefetch registers, so no free-list read lies in the R1 path. The map
is written at the end of R1, and the youngest writer of an entry wins.

R1 is the hardest path of the top level. Its logic is placed near 50% local
density to keep the wires short.

Free list and prefetch registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free list is a circular list of ``NUM_PREGS - 32`` slots of 7 bits. It
has a head, where rename pops, and a tail, where retire pushes. Each pointer
has its own wrap bit, which toggles when the pointer steps past the last
slot. The free count comes from both pointers. It is ``tail - head`` when
the wrap bits are equal and ``NUM_PREGS - 32 + tail - head`` when they
differ. After reset the head is at 0 with wrap bit 0 and the tail at 0 with
wrap bit 1, so the list is full and holds registers 32 to
``NUM_PREGS - 1``.

The four prefetch registers always hold the list slots from head to
head + 3. Allocation steps the head by the number of valid destinations, and
the prefetch registers load the next four slots at the same edge. A retire
push into a slot that a prefetch register mirrors also writes that prefetch
register at the same edge. Without it, a list with fewer than four free
entries would hand out a register that is still mapped.

A group waits in R0 while the list has fewer free entries than the group has
destinations, or fewer checkpoints are free than the group takes.

Checkpoints
~~~~~~~~~~~

Each of the first two branch slots of a group takes a checkpoint. A third or
fourth branch slot gets ``rn_out_ckpt_valid`` low and takes none.
Checkpoint identifiers are 7 bits and allocated in order at the checkpoint
head, so the two checkpoints of a group fall into different banks. Even
identifiers are kept in ``u_ckpt_even`` and odd ones in ``u_ckpt_odd``, at
word identifier / 2. Each bank is a fakeram7_64x256 (one read-write port, 64
words of 256 bits).

.. list-table:: Checkpoint word
   :header-rows: 1

   * - Field
     - Bits
   * - Speculative map right after the branch slot
     - 224
   * - Free-list head after that slot's allocation
     - 7
   * - Wrap bit of that head
     - 1
   * - Unused
     - 24

A checkpoint holds the head and the head's wrap bit, never the tail, since
the tail moves on with retires while the branch is in flight. R1 registers
the checkpoint data and R2 writes it into the SRAMs. The oldest checkpoint
in use is the checkpoint tail.

The checkpoint head and tail carry a wrap bit above the 7-bit identifier
(``CKPT_BITS + 1`` bits), and an in-use count goes with them. An assertion
in the RTL holds the count equal to head minus tail and at most 128. With
all 128 checkpoints in use the identifiers of head and tail are equal, as
they are with none in use, and the wrap bits and the count tell the two
cases apart.

Retire
~~~~~~

A retire is registered and acts at the end of the next cycle. A retiring
slot (``rt_valid``) with ``rt_dst_valid`` set writes ``rt_pdst`` into the
committed map (32 entries of 7 flops, the youngest slot wins) and pushes
``rt_old_pdst`` at the tail. A retiring slot with ``rt_ckpt`` set frees the
oldest checkpoint. The back end returns ``rn_out_ckpt_valid`` on
``rt_ckpt``, so a branch without a checkpoint frees nothing.

A committed head steps once for each push. It marks where the head would be
with no operation in flight, and a flush returns the head to it.

Restore and flush
~~~~~~~~~~~~~~~~~

Let t be the cycle in which ``rs_valid``, ``rs_ckpt`` and ``rs_flush`` are
at the pins. They are held in the request register in cycle t+1.

.. list-table:: Restore timeline
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - Request at the pins.
   * - t+1
     - The request register tests whether ``rs_ckpt`` is in use. If it is,
       the restore is accepted, the checkpoint head becomes
       ``rs_ckpt + 1`` at the end of the cycle, the groups in rename are
       discarded, and the bank of ``rs_ckpt`` is read.
   * - t+2
     - The SRAM data writes the speculative map, the free-list head and the
       head's wrap bit at the end of the cycle.

The in-use test and the checkpoint-head move are made when the restore is
accepted, in the cycle after the pin, and not when the SRAM data is applied.
A restore that arrives one cycle after an older restore and names a branch
that the older one squashed is then tested against the moved head, fails the
test and has no effect. A rejected restore (void, in the terms of the
interface specification) cancels nothing. It discards no
group, and it cancels neither a restore in progress nor a pending checkpoint
write.

A flush needs no SRAM read. In cycle t+1 it loads the speculative map from
the committed map as updated by that cycle's retire, sets the head and its
wrap bit to the committed head, which refills the list to
``NUM_PREGS - 32`` entries, and frees every checkpoint.

An accepted restore or a flush discards the groups that have not yet left
R2, cancels a pending checkpoint write and any restore still in progress,
and holds ``rn_in_ready`` low until rename can use the new map. Of two
requests the later wins. The interface specification gives the transfers that are
delivered or discarded in each cycle around a restore or flush.

Write-back
~~~~~~~~~~

A write-back presented at the port in cycle t passes three registers.

.. list-table:: Write-back stages
   :header-rows: 1

   * - Stage
     - Cycle
     - Place
     - Action
   * - W1
     - t+1
     - right end of the spine
     - Registers the six ports next to their pins.
   * - W2
     - t+2
     - foot of each channel of each partition
     - Drives the write ports of the channel's six macros, which write at
       the end of t+2, and updates the LVT at the same edge.
   * - W3
     - t+3
     - foot of each channel
     - Holds the data of each port for the bypass.

Each partition holds two copies of W2, W3 and the live-value table (LVT),
one at the foot of each read-port channel. The LVT holds ``NUM_PREGS``
entries of 3 bits, each naming the write-back port that last wrote the
register. If two ports write one tag in the same cycle, the higher-numbered
port wins in the LVT, and its data is returned.

Read
~~~~

A read presented at the port in cycle s is returned on ``rdN_data`` in
cycle s+3.

.. list-table:: Read stages
   :header-rows: 1

   * - Stage
     - Cycle
     - Action
   * - RA
     - s+1
     - Drives the read address of the port's six macros, reads the LVT and
       compares the address with the six W2 tags. The bank select (one-hot
       of six, cleared on a bypass hit) and the bypass hits are registered
       at the end of the cycle.
   * - select
     - s+2
     - The macro data (218 ps after the clock, typical) and the W3 data
       meet in one AND-OR of twelve inputs under the registered selects.
   * - RD
     - s+3
     - The read-data register drives ``rdN_data``.

A write-back presented in cycle s-2 or earlier is in the macros and the LVT
when the read samples them. The write-back of cycle s-1 is in W2 while the
read is in RA, so it hits the tag compare and is taken from W3. A write-back
in cycle s is not seen. When a read and a write meet on one address at one
edge, the macro model returns the old word, but the bypass always covers
that case, so the design does not depend on it.

The macro of write port w and read port r is ``u_ram_wW_rR``
(fakeregfile_128x64, one read and one write port, 128 words of 64 bits).
Both its clocks are on ``clk`` and its write mask is tied to all ones. Its
Liberty view is typical only. Its timing therefore takes a 10% derate at
each corner, and the figures that rest on it are estimates.

Debug port
~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk`` at the left end of the spine. It
reads the maps, the free list and its pointers, the checkpoint pointers and
a status word, and answers writes with SLVERR. Its read-data register
samples the ``clk``-domain state at an ``axi_clk`` edge. The two clocks are
synchronous, so this is a timed path of one ``clk`` period and needs no
synchronizer.

Resets
~~~~~~

Both resets are sampled. The reset travels with the data, so each pipeline
stage takes its reset from a register at the same depth, and the partitions
receive ``rst_n`` from the top at the depth of W1. During reset the RD clock
gate is open so that a read returns zero. A reset of one domain leaves the
other running. The interface specification gives each reset cycle.

Floorplan
---------

Partition
~~~~~~~~~

In its own frame a partition has its read-port pins on the top edge (the
outer edge) and its write-back, clock, reset and scan pins on the bottom
edge (the inner edge, which faces the spine). The twelve macros stand in
four columns of three, in orientations R0 and MY only. From left to right
you find a column with its pins facing right (MY), the channel of read port
A, a column facing left (R0), then the same again for read port B. Each
read port's six macros face its own channel, which holds its RA, select and
RD logic.

The macros block M1 to M4, and M5 is vertical, so the two channels meet only
through a band of 25 um between the macros and the inner edge. W2, W3 and
the LVT are duplicated at the foot of each channel, so that only the 432
write-back pin nets cross the band. The write-back pins sit at the middle of
the inner edge, ordered by bit to match the macro pin order.

The W2 registers of each copy are fenced in their half of the band, above a
strip of rows 5.4 um high along the inner edge. That strip is outside the
fences and holds the port and hold buffers of the write-back pins, between
each pin and its W2 register, so that every write-back net crosses its
channel mouth once. W3 and the LVT are left to the placer, because fenced in
the band as well they overfilled the channel mouths.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Macro area
     - 12 x 8.36 x 33.6 um
     - 3,370.8 um2
   * - Cells and taps of the frozen design, routed on the earlier floorplan
     - 1,785.7 + 64.2
     - 1,849.9 um2
   * - Core at 54% utilization
     - (3,370.8 + 1,849.9) / 0.54
     - 9,668 um2
   * - Core height
     - 3 x 33.6 (stack) + 25.02 (band, whole rows)
     - 125.82 um
   * - Largest die
     - (9,668 / 125.82 + 2 x 0.432) by (125.82 + 2 x 0.54)
     - 77.70 x 126.9 um, 9,860 um2
   * - Core width
     - whole sites (0.054 um) within that die
     - 76.788 um
   * - Channels
     - (76.788 - 4 x 8.36) / 2
     - 21.674 um
   * - Die
     - 77.652 x 126.9 um
     - 9,854 um2

Utilization is the area of the cells, taps and macros over the core area.
The floorplan script takes the core height from the stack and the band in
whole rows, the width from the largest die (``die_area`` in the partition's
settings), and gives the channels what the macro columns leave. The run
record "Partition outline at 54% utilization" derived this outline and the
strip below the fences. The band offers 25 / 0.048 = 520 tracks on M4 and
25 / 0.036 = 694 on M2, 1,214 in all, for the 432 crossing nets (36%).

The outline goal of at most 9,860 um2 was set at RTL freeze from the frozen
design's cells and taps as routed on the earlier floorplan. The final
layout has other figures, because it was placed and routed again on the new
outline. Its routed cells take 1,844.8 um2 and its taps 53.2 um2, so the
partition stands at 54.5% utilization (54.0% without the taps), on a die of
9,854 um2.

Top
~~~

The partitions sit two by two with the spine across the middle. The top
partitions are placed R0 and the bottom ones MX, so that each partition
faces the spine with its inner edge. The vertical channels between the
partitions are 11.772 um wide, since the partition origins lie on a 0.432 um
grid. Their rows would be about 8 um long after the macro halos, too short
for well taps, so they hold no cells. A strip of top-level rows 4.05 um high
runs along the top and bottom edges for the read ports' buffers, since each
top-level port needs a buffer.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Width
     - 2 x 77.652 (partitions) + 11.772 (channel) + 2 x 0.432
     - 167.94 um
   * - Spine height
     - 46.8 (checkpoint SRAMs) + 2 x 16 (rows and halo beside them), whole rows
     - 78.84 um
   * - Height
     - 2 x 126.9 (partitions) + 78.84 (spine) + 2 x 4.05 (strips) +
       2 x 0.54
     - 341.82 um
   * - Area
     - 167.94 x 341.82
     - 57,405 um2
   * - Spine
     - 167.076 (core width) x 78.84
     - 13,172 um2
   * - Checkpoint SRAMs
     - 2 x 33.25 x 46.8
     - 3,112 um2
   * - Spine rows left
     - 13,172 - 3,112
     - 10,060 um2

The spine runs from y = 131.49 to 210.33 um. From west to east it holds the
pieces below. The first bank is mirrored (MY) and the second is R0, so that
both face the channel between them, which holds the checkpoint write-data
registers and the restore read path.

.. list-table:: Spine from west to east
   :header-rows: 1

   * - Piece
     - x (um)
     - Width (um)
   * - Debug port and rename, next to the left-edge pins
     - 0.432 to 47.33
     - 46.9
   * - First checkpoint bank (``u_ckpt_even``, MY) with its halo
     - 47.33 to 82.58
     - 35.25
   * - Clock root column
     - 82.58 to 85.58
     - 3.0
   * - Checkpoint words and restore select
     - 85.58 to 102.464
     - 16.884
   * - Second checkpoint bank (``u_ckpt_odd``, R0) with its halo
     - 102.464 to 137.714
     - 35.25
   * - W1 and the write-back buffers
     - 137.714 to 167.508
     - 29.794

The banks stand from y = 147.504 to 194.304 um. The two banks and their
channel take more than the spine's east half, so the first bank ends west
of the spine centre (x = 83.97 um), its halo 1.39 um short of it. The clock
root stands in the column of rows 3 um wide at the west edge of the bank
channel, which is 22 um wide between the banks. Above and below the first
bank, 16 um of rows and halo carry the nets that cross the bank's column.
These are the selected restore word, the write-back nets to the left
partitions, the map bits to the checkpoint words and control. A count on
the placed netlist gives about 1,560 net crossings, each write-back bit
counted once per partition it reaches. With these rows the top routed with
no router violation, and its global route left 3.8% of the die over what
detailed routing can fill, the tightest area at 122%. W1 also uses the rows
above and below the second bank. The speculative map and the two levels of
logic in front of it stand in a strip against the first bank's halo. The run record "Top on the 54% partition" set the spine's
height and the places of the banks and the root.

The 432 write-back nets run along the spine from W1 to the partitions. On M6
alone they take 432 of the spine's 78.84 / 0.064 = 1,231 tracks (35%).

The top routes M2 to M7, and over the partitions it uses only M6 and M7.
Partitions route M1 to M5 with pins on M3 and M5.

Pins
~~~~

The counts come from the port lists of ``milo_prf`` and ``prf_part``. Pins
alternate between two layers at a fixed step along an edge: M4 and M6 at
0.096 um on the top's left and right edges, M5 and M3 at 0.072 um on the
partition edges, and the top's read-port pins over the partition's own. The
capacity is the edge's length over the step.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length
     - Layers (step)
     - Capacity
     - Use
   * - Top, left, within the spine
     - rename (224), retire (88), restore (9), debug (107 with
       ``s_axi_aresetn``), ``rst_n``, scan (63)
     - 492
     - 78.84 um
     - M4 and M6 (0.096 um)
     - 821
     - 60%
   * - Top, right, within the spine
     - write-back (6 x 72)
     - 432
     - 78.84 um
     - M4 and M6 (0.096 um)
     - 821
     - 53%
   * - Top, top edge, over each upper partition
     - two read ports (2 x 72)
     - 144
     - 77.652 um
     - M5 and M3 (0.072 um)
     - 1,078
     - 13%
   * - Top, bottom edge, over each lower partition
     - two read ports
     - 144
     - 77.652 um
     - M5 and M3 (0.072 um)
     - 1,078
     - 13%
   * - Top, bottom centre
     - ``clk``, ``axi_clk``
     - 2
     - 11.772 um
     - M7 (0.128 um)
     - 91
     - 2%
   * - Partition, outer edge
     - ``rd0``, ``rd1`` (2 x 72)
     - 144
     - 77.652 um
     - M5 and M3 (0.072 um)
     - 1,078
     - 13%
   * - Partition, inner edge
     - write-back (432), ``clk``, ``rst_n``, scan (13)
     - 447
     - 77.652 um
     - M5 and M3 (0.072 um)
     - 1,078
     - 41%

The top has 1,502 signal pins and a partition 591. The inner-edge pins of a
partition take 447 x 0.072 = 32.2 um of the middle of the edge, and each
read port's 72 pins take 5.1 um of the outer edge above its channel. On the
top's left edge the 492 pins take 47.1 um of the spine's 78.84 um.

Clocks
------

The core clock enters at the bottom centre (x = 83.984 um) on M7. A port
buffer in the bottom strip drives a trunk that runs on M7 up the bottom
vertical channel to the root buffer in the root column of the spine. From
the root an H-tree on M6 (horizontal) and M7 (vertical), at double width and
spacing, reaches a tap buffer beside each partition's clock pin, in the
spine row that touches the partition's inner edge. Each tap buffer stands
5 um further from the spine centre than its pin. The offset was chosen to
keep the right-hand arms over the second bank and off the bank channel,
whose own nets need its M7 tracks. That reason applied to the previous
outline and no longer holds on the 54% top. The offset stays at 5 um on
every tap, which lengthens every arm equally and keeps the four arms equal.
A fifth tap, for the spine's tree, stands on the H's bar at its west end,
so that its wire from the root is the bar's arm. Below the spine's tap the
tree builder makes a shallow tree, and each partition has its own tree
below its clock pin.

The H-tree script (flow/htree.py) places these cells from the floorplan. On
the final top it gave the geometry below.

.. list-table:: H-tree of the final top
   :header-rows: 1

   * - Element
     - Cell
     - Place (um)
     - Wire
   * - ``clk`` port
     -
     - x = 83.984, y = 0
     -
   * - Port buffer
     - BUFx16f_ASAP7_75t_R
     - in the bottom strip above the port
     - trunk of 170.37 um to the root
   * - Root
     - BUFx24_ASAP7_75t_R
     - centred at x = 83.988, y = 170.91
     -
   * - Partition taps
     - BUFx12f_ASAP7_75t_R
     - pins at x = 39.276 and 128.7, y = 131.49 and 210.33, buffers
       centred at x = 34.276 and 133.7
     - 89.13 um from the root to each (49.71 across, 39.42 up or down)
   * - Spine tap
     - BUFx12f_ASAP7_75t_R
     - on the bar, centred at x = 34.276, y = 170.91
     - 49.71 um from the root
   * - ``axi_clk`` port buffer, root and tap
     - the same cells as ``clk``'s
     - one row above each of ``clk``'s, port at x = 84.112
     - trunk of 170.49 um, arm of 49.71 um

The spine's registers are balanced to the partitions' registers, not to
the middle of the partitions' trees. The port budgets count from the mean
clock arrival over all the block's registers, four fifths of which are in
the partitions, so a spine ahead of them loses its lead on every port path
that ends in it. Skew over both levels is also least with the spine's
arrivals inside the partitions' spread. The partition's hand-off therefore
states the mean latency of its registers from its clock pin at SS
(243.4 ps on the final partition). The clock-tree stage delays the spine's
branch ahead of its tap until the tap is no earlier than the mean partition
tap. It then delays the spine's tree below the tap, one BUFx12f at a time
(about 20 ps at SS), until its registers lead the partitions' mean register
arrival by no more than half a step, 10 ps, on the placement's estimates.
On the final top the spine's tap needed no delay, and the tree below it
took five buffers. In the flat timing check the mean of the top's registers
then lies 1.2 ps after the mean of the partitions' at SS (418.5 ps against
417.35 ps).

Skew is the spread of the clock arrivals at every flop and macro clock pin,
taken from the routed and extracted netlists of both levels with the OCV
derates off, since the derates are a timing margin that setup and hold
apply on top. The flat timing check reports the derated spread beside it.

.. list-table:: Clock budgets at SS
   :header-rows: 1

   * - Budget
     - Value
   * - Clock port to tap
     - at most 250 ps
   * - Tap to sink, partition and spine
     - at most 300 ps
   * - Clock port to any flop or macro clock pin
     - at most 595 ps
   * - Tap arrivals, SS and FF
     - within 15 ps of each other
   * - Skew over both levels
     - at most 100 ps
   * - Registers on port paths, each level, SS and FF
     - within 50 ps of that level's mean arrival

The two tree budgets add to 250 + 300 = 550 ps, which leaves 45 ps of the
595 ps cap as margin. They were first split 300 and 250. On the 54%
partitions the H-tree reaches the taps in about 170 ps at SS and the
partition's tree takes 261 ps from its tap to its latest register, so 50 ps
of the split moved below the taps (record "Top on the 54% partition").
Sign-off holds port registers within 5% of the period (55.6 ps) of their
level's mean arrival, and the 50 ps budget keeps 5.6 ps from that limit.
Neighbouring blocks balance to the same insertion delay, which is why the
cap exists.

A tap's arrival is the clock arrival at the output of its tap buffer. The
clock-tree script measures the spine's tap at the same point. In the flat
timing check of the final layouts the tap arrivals lie within 3.9 ps of each
other at SS and 3.5 ps at FF.

``axi_clk`` enters beside ``clk`` and runs alongside ``clk``'s path to the
spine. Its port buffer, trunk, root, arm and tap are cells and wires of the
same kinds as those of ``clk``'s spine branch, each one row above. The
clock-tree stage builds ``axi_clk``'s tree below its tap and gives the
branch as many delay buffers as the spine's branch took. It then adds
buffers of the kind that the spine's tree uses most (BUFx12f_ASAP7_75t_SL)
until the ``axi_clk`` registers no longer lead the ``clk`` registers at the
left end of the spine by more than half a buffer at SS. On the final top
that took nine buffers, and after routing the ``axi_clk`` registers arrive
3.7 ps after those ``clk`` registers at SS and 8.7 ps after at FF (the
router's extraction). The offset differs between the corners. The two
clocks share no clock cell, so the paths between ``clk`` and ``axi_clk``
carry the full OCV derate on both clock paths, and the sign-off timing and
the flat timing check both apply it. With the 5% derates the worst of those
paths in the flat timing check has +49.97 ps of setup at SS and +15.0 ps of
hold at FF (group ``axi_clk``).

Macro clock pins
~~~~~~~~~~~~~~~~

The macro clock pins get no separate macro tree. They hang on the register
tree of their partition, earlier than the registers, nearer the tap, and
within the skew budget. Each macro input has a 50 ps hold check at each
corner, about 960 inputs in each partition (80 per macro: two addresses of
7 bits, 64 data bits and two enables). The registers that drive them (W2
and RA) are clocked from the same tree, so a later macro clock would add its
offset to the hold need of all of those inputs. Hanging the macro
clocks earlier takes the offset off instead. It costs setup on the paths
from W2 and RA to the macro inputs, and those paths are checked with the
offset in place. It also moves the macro data earlier, which helps the read
path into RD, and the 218 ps macro delay leaves RD ample hold margin.

Hold repair uses the platform's HB delay cells, taken off its dont-use list.
Hold is fixed at the receiving partition input. Each top-to-partition path
is launched and captured on different H-tree branches, and 5% OCV on their
uncommon parts takes about 30 ps of hold margin.

Power
-----

The partition grid has M1 and M2 rails and M5 straps over the rows and the
macros alike, with an M4 and M5 ring around the core. M4 carries no straps
over the rows, because they keep the rail vias from stacking up to M5. The
M5 straps over each macro join its M4 supply pins. The M5 straps are
0.12 um wide at 4.32 um pitch, which puts 18 of each net over the 76.788 um
core. With the two vertical M5 sides of the core ring, each net has 20
vertical M5 shapes, 40 in all, and the partition's supply pins lie on them.
Where an M5 strap runs along a register file's pin edge, the M4 to
M5 via that the grid puts there would lie 37 nm from the register file's M4
signal pins, against 40 nm. The partition's last stage removes those vias,
and each register file keeps a via to the next strap on every supply pin.

The top grid is an M6 and M7 mesh that joins the partitions' M5 straps and
the spine's grid, and the block's supply pins are on M7. Over the spine the
M6 straps are 0.288 um wide at 10.8 um pitch. The M7 straps are 0.544 um
wide at 5.4 um pitch, 31 of each net over the block's width, and the M6 to
M7 cuts are spaced at 78 nm. M6 and M7 wires are at most 0.64 um wide, and
0.544 um is the widest that the layers' width tables list.

Over each partition the M6 straps come in groups of seven every 5.4 um,
0.544 um wide and 0.2 um apart (closer, the grid generator dropped every
other strap): VDD centred on the partition's middle row, then VSS, VDD and
VSS on each side. Only whole groups are laid, at least 0.5 um inside the
partition, whose pins lie at its edges, which gives 23 groups over each
partition.

The partition's abstract states each of these 40 M5 shapes as one pin under
each top M6 strap of its net that crosses it, 0.12 by 0.544 um. That is where
the top's grid lands a via stack, so each partition has 20 x 3 x 23 = 1,380
VDD pins and 20 x 4 x 23 = 1,840 VSS pins. The top-level analysis draws a
hardened block's current at the centre of each pin shape, and with these
pins it draws each partition's current where the current enters the top's
grid. The top's grid and the abstract take the straps from the same setting
(``grid.partition_straps`` in the top's settings), and the hand-off checks
that each of the 3,220 pins lies on the routed M5 metal of its net.

The rule is that every supply pin of the partition lies under a via stack
of a top M6 strap of its net. The router's own abstract states one pin a
strap instead, and the analysis then draws a partition's whole current
(87.9 mW, about 140 mA on each rail) at its middle row, from where it runs
along 0.12 um of M5 (3.9 ohm per um) to the nearest cuts.

.. list-table:: Top IR drop by partition pin model, final top
   :header-rows: 1

   * - Partition supply pins
     - VDD
     - VSS
     - Run
   * - One under each top M6 strap crossing (the rule)
     - 0.470%
     - 0.453%
     - whole sign-off run of ``milo_prf``
   * - One a strap, at the middle row
     - 1.036%
     - 2.105%
     - ``make ir-pin-model``, worst at ``u_part1``'s middle row

The static IR limit of 3% of the supply is split between the levels, since
their drops add.

.. list-table:: IR budget at 0.63 V
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Final layouts, worst rail
   * - Inside each ``prf_part``
     - 1.5%
     - 9.45 mV
     - 0.397% (whole sign-off run of ``prf_part``)
   * - ``milo_prf`` grid, from the feed points to the partition straps
     - 1.5%
     - 9.45 mV
     - 0.470% (whole sign-off run of ``milo_prf``)
   * - Block
     - 3%
     - 18.9 mV
     - 0.868% (design targets check)

.. list-table:: Macro power (estimates)
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - fakeregfile_128x64
     - 48 (12 per partition)
     - 1.5 mW
     - 72 mW (18 mW per partition)
   * - fakeram7_64x256
     - 2
     - 3 mW
     - 6 mW

The sign-off analysis feeds each supply over the block's M7 supply pins,
which is the sign-off command's default for a block. The first plan fed it
only where the block's M7 straps cross a chip-level M8 strap grid of 20 um
pitch, since a feed along every top strap shows too little of the drop in
M7. ``make ir-feed`` runs that model with each net's M8 lines every 20 um,
VSS 10 um above VDD, at four positions of the grid 5 um apart, since the
block does not know where the chip's grid lies. On the final top every
position passed, the worst at 0.613% on VSS. For the top-level analysis
each hardened ``prf_part`` is loaded with the power of its own sign-off
run, which is the sign-off command's default for a hardened block. A
top-level IR run is not valid without those partition runs.

Timing budgets
--------------

The top-level port budgets are listed in "milo-prf integration notes". They count
from the mean clock arrival at the registers. What each leaves inside the
block is the period less the outside share and the 35 ps setup uncertainty,
before the 5% late derate on cells and nets.

.. list-table:: Share left inside the block (SS)
   :header-rows: 1

   * - Path
     - Outside
     - Inside
   * - Rename pins to R0
     - 445 ps
     - 631 ps
   * - R2 to rename pins
     - 500 ps
     - 576 ps
   * - Retire and restore pins to their registers
     - 555 ps
     - 521 ps
   * - Read address pins to RA
     - 500 ps
     - 576 ps
   * - RD to read data pins
     - 555 ps
     - 521 ps
   * - Write-back pins to W1
     - 610 ps
     - 466 ps
   * - Debug port, on ``axi_clk``
     - 890 of 2,222 ps
     - 1,297 ps

W1 stays within about 40 um of the write-back pins to keep its 466 ps.

.. list-table:: Paths inside the block (SS, 1,111 ps)
   :header-rows: 1

   * - Path
     - Budget
   * - W1 to W2 in the far partition
     - One cycle for about 230 um of buffered wire.
   * - RA to macro address
     - One cycle less the macro setup (50 ps x 1.1 = 55 ps) and the macro
       clock offset.
   * - W2 to macro write inputs
     - One cycle less the macro setup (55 ps) and the macro clock offset.
   * - Macro data through the select to RD
     - 240 ps macro, two gate levels, selects registered the cycle before.
   * - R1
     - Map read, in-group resolution, map and checkpoint-data update in one
       cycle.
   * - ``clk``-domain state to the debug read data
     - One ``clk`` period.

The read path is the main timing risk of a partition. Of the 1,111 ps period,
35 ps go to setup uncertainty, which leaves 1,076 ps. The macro takes
218 ps x 1.1 = 240 ps (estimate), which leaves 836 ps. After the 5% late
derate, 836 / 1.05 = 796 ps of nominal delay (estimate) remain for the wire
from the macros to RD in the channel, the two gate levels of the AND-OR
select and the RD setup. The macro clock offset adds to this margin.

The write-back crossing runs from W1 at the right end of the spine to the
far channel of a left partition, about 150 um across and 45 um up or down,
with about 230 um allowed for detours. With the W1 clock to output (about
60 ps), five repeaters (about 200 ps), the 5% derate and 45 ps of tree
mismatch, it needs about 320 ps of the cycle.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition budget is the top-level budget, or the launching register at
the top, plus what the top adds between it and the partition pin. The
figures are at SS with wire of 0.17 fF and 32 ohm per um. They are the
values of the partition's constraints (constraints/prf_part.func.sdc and
constraints/prf_part.shift.sdc).

.. list-table:: prf_part port budgets
   :header-rows: 1

   * - Ports
     - Source at the top
     - Added by the top
     - Budget
   * - ``rdN_en``, ``rdN_addr`` (in)
     - 500 ps at the top pin
     - BUFx4 port buffer (about 20 ps), up to 40 um of wire (under 10 ps),
       15 ps tap mismatch
     - 560 ps
   * - ``rdN_data`` (out)
     - 555 ps at the top pin
     - the same
     - 610 ps
   * - ``wbN_valid``, ``wbN_tag``, ``wbN_data`` (in)
     - W1
     - about 320 ps (above), with room for detours and for routing the
       1,728 write-back net branches
     - 650 ps
   * - ``rst_n`` (in)
     - the top's reset register at the depth of W1
     - the write-back route
     - 650 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 555 ps at the top pin
     - port buffer and about 210 um of buffered wire
     - 700 ps
   * - all ports, ``shift``
     - 4.0 ns of 10 ns at the top pin
     - port buffer and about 210 um of buffered wire
     - 4.5 ns

The 650 ps write-back budget leaves 1,111 - 650 - 35 = 426 ps from the pin
to W2 at the foot of each channel. The partition's outputs see about 8 fF
(up to 40 um of wire and a top-level buffer), and its inputs a BUFx4
driver. The scan wire runs about 210 um, from the top's left edge to the
inner-edge pins of the right partitions. In ``shift`` the top's sign-off
timing has +5,033 ps of setup slack at SS.

The top's minimum input and output delays are 0 ps at every port in both
modes. The partition's minimum budgets come from the flat timing check over
both levels with the early derates on, which gives the earliest arrival at
each partition input and how long the top needs each partition output held.
Each figure is adjusted for the spine's clock balance at FF, tap mismatch
and a 5 ps margin (record "Partition min budgets and hold attribution").
The partition's own timing therefore sees W1's lead on its registers and
the hold margin that OCV takes on the write-back crossing. The budgets are
the same in ``func`` and ``shift``. The port-arrival check compares them
with the flat arrivals at SS and FF in both modes.

.. list-table:: prf_part minimum budgets
   :header-rows: 1

   * - Ports
     - Minimum delay
   * - ``wbN_valid``, ``wbN_tag``, ``wbN_data`` (in)
     - 45 ps
   * - ``rst_n`` (in)
     - 60 ps
   * - ``rdN_en``, ``rdN_addr`` (in)
     - -30 ps
   * - ``rdN_data`` (out)
     - -35 ps
   * - ``scan_in`` (in), ``scan_out`` (out)
     - -15 ps
   * - ``scan_en`` (in)
     - 0 ps

Scan and clock gating
---------------------

Scan is full, with SDFHx1 flops. SDFHx1 has only a QN output, so the chains
invert. Flops are swapped after the floorplan and stitched by location after
global placement. Chains follow the clock domains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Owner
     - Flops per chain
   * - 0 to 23
     - partitions, chain 6P + k is chain k of ``u_partP``
     - about 430
   * - 24 to 29
     - spine, ``clk``
     - about 420
   * - 30
     - spine, ``axi_clk``
     - the debug port's registers

The partition chains have their ports in the ``prf_part`` RTL and run
straight to the top-level scan ports. A partition holds about 2,570 flops.
Four chains would hold about 640 each, over the limit of about 500, so each
partition has six chains of about 430. The spine holds about 2,500
``clk``-domain flops (estimate) in six chains.

Clock gates are ICGx1 cells behind the ``milo_clock_gate`` wrapper, with SE
on ``scan_en``. The clock-tree stage may size them up (to ICGx5p33DC to
ICGx8DC in the partition), which keeps the function and pins and takes a
level of buffers off each gated branch. The wide data registers (W1, W2, W3, RD and the checkpoint
write data) are gated by their valid bits. In ``func`` ``scan_en`` is held
at 0, and in ``shift`` at 1, with both clocks at 10 ns (100 MHz).

Spare cells
-----------

Both levels carry groups of spare cells, so that a late change of function
can be made in the metal and via layers alone. A group holds the cells
below, all RVT. The two flops are of the kind that every register of the
design uses. The gates cover the forms that synthesis uses most: a NAND2
and a NOR2 for simple terms, an AOI22 and an OAI22 for two-level terms, an
XOR2 for parity and compare fixes, and an AO22 that, with one of the
inverters on its select, serves as a 2:1 mux (the kit has no MUX2). The
buffer and the inverters mend polarity and drive.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held by
   * - SDFHx1 (scan flop)
     - 2
     - TIELO (D, SI, SE); CLK on the clock tree
   * - NAND2x1, OAI22x1
     - 1 each
     - TIEHI
   * - NOR2x1, AOI22x1, XOR2x1, AO22x1
     - 1 each
     - TIELO
   * - INVx1, INVx2, BUFx2
     - 1 each
     - TIELO
   * - TIEHIx1, TIELOx1
     - 1 each
     - none; they hold the group's inputs

Every input of a spare is on its group's tie cells, and every output is
open, so a change cuts a tie connection and adds wires only. Both constants
are in each group for the same reason. A group takes 1.76 um2.

The groups are placed after global placement and then fixed. The gates and
ties are also held from repair (dont_touch), so no later stage can resize,
move or remove them. The spare flops are not held, since the tree builder
stops on a held register, but nothing times through them, so repair leaves
them alone. The groups are spread so that every logic cell lies within
15 um (partition) or 20 um (top) of the centre of a complete group, and
extra groups stand next to the logic most likely to change: the write-back
stage and the read-port registers in the partition, and the debug port,
rename's control and the write-back entry at the top. No group stands
within 6 um of the rename input logic at the top's left edge, whose paths
set the flat setup margin. The spares of a level take 1.5% to 3% of its
standard-cell area. One set of spares in the partition serves all four
instances.

The spare flops are clock sinks like any register. Each spare flop in a
band of logic joins the leaf net of the built tree nearest it, so that it
arrives with the registers around it. At the top, the spare flops in the
strips along the die's top and bottom edges, which serve the read-port
buffers there, get a tree of their own for each strip, fed from the net of
the spine's tree that brings them to the spine's mean arrival. The spare
flops are in no scan chain. A change that uses one connects its SI and SE
to a chain's neighbour and to ``scan_en`` in the same metal change, so
that the chain takes it in, and the chain's length and polarity change by
one flop.

Sizes
-----

.. list-table:: Planned sizes
   :header-rows: 1

   * - Level
     - Planned cells
     - ``cells`` in the limits
     - Macros
     - Utilization
   * - ``prf_part``
     - 19,000
     - 38,000
     - 12 fakeregfile_128x64
     - 54%
   * - ``milo_prf`` (its own cells)
     - 18,000
     - 36,000
     - 2 fakeram7_64x256, 4 ``prf_part``
     - 
   * - Block
     - 4 x 19,000 + 18,000 = 94,000 (37,000 unique)
     -
     - 50
     -

``cells`` is twice the planned size, because synthesis settings alone move
the count by half. Sign-off holds the synthesized cells (buffers and ties
aside) within 1.5 times ``cells``. The cells are counted at the first
synthesis, and ``NUM_PREGS`` is then set within 96 to 128 to come nearest the
planned size. It moves the count by only about 5% (the LVT and the free
list), so if the design is still off, the planned size in the documents is
corrected. The design is neither padded nor cut.

.. list-table:: Registers of a partition
   :header-rows: 1

   * - Register
     - Bits per copy
     - Copies
     - Flops
   * - LVT
     - 128 x 3 = 384
     - 2
     - 768
   * - W2 (valid, tag and data of six ports)
     - 6 x 72 = 432
     - 2
     - 864
   * - W3 (data of six ports)
     - 6 x 64 = 384
     - 2
     - 768
   * - RA, selects and RD
     - 8 + 12 + 1 + 64 = 85
     - 2
     - 170
   * - Partition
     -
     -
     - 2,570

The W2, W3 and LVT copies (2,400 flops) take 2,400 x 0.3645 = 875 um2 as
SDFHx1 cells, 46% of the band's 25.02 x 76.788 = 1,921 um2.

Hold buffers must stay under 10% of the routed cell area. In a partition,
with 1,844.8 um2 of routed cells, that is 184 um2, about 3,180 of the
smallest HB cells (0.058 um2) or 3.3 per macro input. At five buffers an
input the 960 inputs would take 278 um2 (15.1%), which is why the macro
clocks hang earlier on the tree. On the final layouts the partition's 1,967
hold buffers take 121.5 um2, 6.59% of its cell area, and the hold buffers
over both levels take 5.95% (design targets check). SLVT cells must stay at
most 28% of all cells.

Sizes at first synthesis
------------------------

The first synthesis of each level, at 1.111 ns with every register kept,
gave the counts below (run record "First synthesis and the register
count"). Buffers and ties are left out, as the sign-off size check counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - ``NUM_PREGS`` 128
     - ``NUM_PREGS`` 96
     - Registers at 128
   * - ``prf_part``
     - 19,000
     - 9,346
     - 8,283
     - 2,586
   * - ``milo_prf`` (own cells)
     - 18,000
     - 19,566
     - 17,528
     - 2,745
   * - Whole block (four partitions and the top)
     - 94,000
     - 56,950
     - 50,660
     -

``NUM_PREGS`` stays at 128. It is one constant for both levels, so it is
chosen for the whole block, and 128 comes nearest the planned size (the top
alone would come nearer at 96, by 1,100 cells, while every partition would
move a further 1,060 cells away). The partition is half its planned size at
either value, so the planned size in this document is corrected: a
partition is about 9,400 cells and 1,380 um2 of cells, and the block about
57,000 cells, of which the partitions hold 37,400. The design is neither
padded nor cut to reach the first estimate. The final layouts were
synthesized to 9,354 cells in a partition and 19,659 in the top.

With 1,380 um2 of cells, 54% utilization over the synthesized netlist would
make the partition about 70 um wide, with channels of 18 um, and such a
floorplan did not route. The outline is therefore taken at 54% over the
routed cells, taps and macros of the frozen design, which gives channels of
21.674 um (section "RTL freeze and fixed outlines").

RTL freeze and fixed outlines
-----------------------------

The RTL is frozen at commit 0dd81a8. From here on an RTL change needs a
reason from a report, a review or a failing test, and gets the same review
as the plan. At freeze the bench's runs reach 100% of lines and branches,
and the mutant bars are met on both levels (run record "Mutants and their
survivors").

The outlines are fixed as follows. The partition's outline is the one of
section "Floorplan" at 54% utilization (run record "Partition outline at
54% utilization"), and the top's follows from it (run record "Top on the
54% partition"). The routed figures are those of the final layouts, from
the design targets check and the whole sign-off runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Partition core width
     - 4 x 8.36 (columns) + 2 x 21.674 (channels)
     - 76.788 um
   * - Partition core height
     - 3 x 33.6 (stack) + 25.02 (band, whole rows)
     - 125.82 um
   * - Partition die
     - core + 2 x 0.432 by 2 x 0.54
     - 77.652 x 126.9 um, 9,854 um2 (at most 9,860)
   * - Partition utilization, routed
     - (1,844.8 cells + 53.2 taps + 3,370.8 macros) / 9,661.5 um2
     - 54.5% (54.0% without taps)
   * - Top width
     - 2 x 77.652 (partitions) + 11.772 (channel) + 2 x 0.432
     - 167.94 um
   * - Top height
     - 2 x 126.9 (partitions) + 78.84 (spine) + 2 x 4.05 (strips) +
       2 x 0.54
     - 341.82 um
   * - Top die
     - 167.94 x 341.82
     - 57,405 um2

The spine grew from the planned 65 um to 78.84 um, because the rows beside
the first checkpoint bank are 16 um high.
