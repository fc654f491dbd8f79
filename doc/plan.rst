milo-prf plan
=============

milo-prf is the integer rename unit and the physical register file of the
server core. Each cycle it renames four operations from decode against a map
of 32 architectural registers, performs eight reads and takes six 64-bit
write-back results. It is built in ASAP7 for 900 MHz (1.111 ns) at the slow
corner (SS, 0.63 V, 100 C) as one top level and four identical hardened
partitions, with 50 SRAM macros and about 94,000 cells. What you can see at
the ports and in the debug registers is specified in doc/interface.rst.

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
test and has no effect. A rejected restore (void, in the terms of
doc/interface.rst) cancels nothing. It discards no
group, and it cancels neither a restore in progress nor a pending checkpoint
write.

A flush needs no SRAM read. In cycle t+1 it loads the speculative map from
the committed map as updated by that cycle's retire, sets the head and its
wrap bit to the committed head, which refills the list to
``NUM_PREGS - 32`` entries, and frees every checkpoint.

An accepted restore or a flush discards the groups that have not yet left
R2, cancels a pending checkpoint write and any restore still in progress,
and holds ``rn_in_ready`` low until rename can use the new map. Of two
requests the later wins. doc/interface.rst gives the transfers that are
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
other running. doc/interface.rst gives each reset cycle.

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
through a band of about 25 um between the macros and the inner edge. W2, W3
and the LVT are duplicated at the foot of each channel, so that only the 432
write-back pin nets cross the band. The write-back pins sit at the middle of
the inner edge, ordered by bit to match the macro pin order.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Macro area
     - 12 x 8.36 x 33.6 um
     - 3,371 um2
   * - Cell area (19,000 cells)
     - estimate
     - about 2,600 um2
   * - Core at 54% utilization
     - (3,371 + 2,600) / 0.54
     - 11,057 um2
   * - Height
     - 3 x 33.6 (stack) + 25 (band) + about 4 (margin)
     - about 130 um
   * - Width
     - 4 x 8.36 (columns, the middle two back to back) + 2 x 25.8
       (channels, halos included)
     - 85 um
   * - Outline
     - 85 x 130 um
     - 11,050 um2, 54.0%

Utilization counts cells, taps and macros over the core. This outline is a
first estimate. The floorplan script sizes the partition from the
synthesized netlist, with the core height set to the stack and the band in
whole rows and the width set by the area at 54%, and the outline is fixed
from it at RTL freeze. The band offers
25 / 0.048 = 520 tracks on M4 and 25 / 0.036 = 694 on M2, 1,214 in all, for
the 432 crossing nets (36%).

Top
~~~

The partitions sit two by two with the spine across the middle. The top
partitions are placed R0 and the bottom ones MX, so that each partition
faces the spine with its inner edge. The vertical channels between the
partitions are 12 um wide. Their rows would be about 8 um long after the
macro halos, too short for well taps, so they hold no cells. A strip of
top-level rows about 4 um high runs along the top and bottom edges for the
read ports' buffers, since each top-level port needs a buffer.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Width
     - 2 x 85 (partitions) + 12 (channel)
     - 182 um
   * - Height
     - 2 x 130 (partitions) + 65 (spine) + 2 x 4 (strips)
     - 333 um
   * - Area
     - 182 x 333
     - 60,606 um2
   * - Spine
     - 182 x 65
     - 11,830 um2
   * - Checkpoint SRAMs
     - 2 x 33.25 x 46.8
     - 3,112 um2
   * - Spine rows left
     - 11,830 - 3,112
     - 8,718 um2

The spine holds, from left to right, the debug port and rename R0 and R2
next to the left-edge pins, the rename core, the two checkpoint SRAMs, and
W1 at the right end next to the write-back pins. The SRAMs face a shared
channel (one MY, one R0), which holds the checkpoint write-data registers
and the restore read path. The rename core reaches that channel over the
first SRAM on M5 and M6. Rename and the debug port take about 1,850 um2 of
cells (estimate). At 50% local density they need about 3,700 um2 of rows,
which with the SRAMs and their halos fills about 7,200 um2, or 111 um of the
spine's length. The remaining 70 um holds W1 and the write-back buffers. The
clock root sits in rows near the spine centre.

The 432 write-back nets run along the spine from W1 to the partitions. On M6
alone they take 432 of the spine's 65 / 0.064 = 1,015 tracks (43%).

The top routes M2 to M7, and over the partitions it uses only M6 and M7.
Partitions route M1 to M5 with pins on M3 and M5.

Pins
~~~~

The counts come from the port lists of ``milo_prf`` and ``prf_part``. At
the top the capacity assumes one pin on every second track of the layers
named. The partition pins alternate between M5 and M3 at a step of
0.072 um, which gives 85 / 0.072 = 1,180 places along an edge.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length
     - Layers (pitch)
     - Capacity
     - Use
   * - Top, left, within the spine
     - rename (224), retire (88), restore (9), debug (107 with
       ``s_axi_aresetn``), ``rst_n``, scan (47)
     - 476
     - 65 um
     - M4 (48 nm), M6 (64 nm)
     - 677 + 507
     - 40%
   * - Top, right, within the spine
     - write-back (6 x 72)
     - 432
     - 65 um
     - M4, M6
     - 677 + 507
     - 36%
   * - Top, top edge, over each upper partition
     - two read ports (2 x 72)
     - 144
     - 85 um
     - M5 (48 nm), M7 (64 nm)
     - 885 + 664
     - 9%
   * - Top, bottom edge, over each lower partition
     - two read ports
     - 144
     - 85 um
     - M5, M7
     - 885 + 664
     - 9%
   * - Top, bottom centre
     - ``clk``, ``axi_clk``
     - 2
     - 12 um
     - M7
     - 93
     - 2%
   * - Partition, outer edge
     - ``rd0``, ``rd1`` (2 x 72)
     - 144
     - 85 um
     - M5 and M3, 0.072 um step
     - 1,180
     - 12%
   * - Partition, inner edge
     - write-back (432), ``clk``, ``rst_n``, scan (9)
     - 443
     - 85 um
     - M5 and M3, 0.072 um step
     - 1,180
     - 38%

The top has 1,486 pins and a partition 587. The inner-edge pins of a
partition take 443 x 0.072 = 32 um of the middle of the edge, and each read
port's 72 pins take 5.2 um of the outer edge above its channel.

Clocks
------

The core clock enters at the bottom centre and runs unbuffered on M7 up the
bottom vertical channel, about 165 um from the port buffer in the bottom
strip to a root buffer at the spine centre. From the root an H-tree on M6
(horizontal) and M7 (vertical), at double width and spacing, reaches a tap
at the centre of each partition's inner edge: 48.5 um across and 32.5 um up
or down, 81 um per branch. A fifth branch feeds the tree of the spine and is
delayed to match the partition taps. All branches have the same buffer
count and matched wire. Below each tap the tree builder makes a shallow
tree.

The spine's registers are balanced to the partitions' registers, not to
the middle of the partitions' trees. The port budgets count from the mean
clock arrival over all the block's registers, four fifths of which are in
the partitions, so a spine ahead of them loses its lead on every port path
that ends in it; and skew over both levels is least with the spine's
arrivals inside the partitions' spread. The partition's hand-off therefore
states the mean latency of its registers from its clock pin at SS. The top
delays the spine's branch ahead of its tap until the tap is no earlier
than the mean partition tap, then delays the spine's tree below the tap
until its registers come within 10 ps of the partitions' mean register
arrival.

Skew is the spread of the clock arrivals at every flop and macro clock pin,
taken from the routed and extracted netlists of both levels with the OCV
derates off; the derates are a timing margin that setup and hold apply on
top. The flat timing check reports the derated spread beside it.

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
partitions the H-tree reached the taps in 190 ps at SS and the partition's
tree took 261 ps from its tap to its latest register, so 50 ps of the
split moved below the taps (record "Top on the 54% partition"). Sign-off holds port registers within 5% of the period
(55.6 ps) of their level's mean arrival, and the 50 ps budget keeps 5.6 ps
from that limit. Neighbouring blocks balance to the same insertion delay,
which is why the cap exists.

``axi_clk`` enters beside ``clk`` and is carried by a small tree at the left
end of the spine, balanced to the mean ``clk`` arrival there within 30 ps.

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
M5 straps over each macro join its M4 supply pins, and the partition's
supply pins are its M5 straps. Where an M5 strap runs along a register
file's pin edge, the M4 to M5 via that the grid puts there would lie 37 nm
from the register file's M4 signal pins, against 40 nm; the partition's last
stage removes those vias, and each register file keeps a via to the next
strap on every supply pin.

The top grid is an M6 and M7 mesh that joins the partitions' M5 straps and
the spine's grid, and the block's supply pins are on M7. Over the spine the
M6 straps are 0.288 um wide at 10.8 um pitch. The M7 straps are 0.544 um
wide at 5.4 um pitch, and the M6 to M7 cuts are spaced at 78 nm. M6 and M7
wires are at most 0.64 um wide, and 0.544 um is the widest that the
layers' width tables list.

Over each partition the M6 straps come in groups of seven every 5.4 um,
0.544 um wide and 0.2 um apart (closer, the grid generator dropped every
other strap): VDD centred on the partition's middle row, then VSS, VDD and
VSS on each side. Only whole groups are laid, at least 0.5 um inside the
partition, whose pins lie at its edges.

The partition's abstract states each of its M5 supply straps as 24 pins,
one above the other over the same metal. The top-level analysis draws a
hardened block's current at the centre of each pin shape. With one pin a
strap the whole partition current (about 125 mA on each rail, 5.5 mA at each
of 23 straps) entered at the partition's middle row and ran up 0.12 um M5
(3.9 ohm per um) to the cuts of the nearest top straps, which the cuts of a
0.544 um strap meet only at its centre: the drop was 10.3% with the first
grid and 1.77% with this one. In the layout the partition's rows draw the
current all along each strap, which the 24 pins state (run record "Top
supply grid, partition M4 fault and balanced clock trees").

The static IR limit of 3% of the supply is split between the levels, since
their drops add.

.. list-table:: IR budget at 0.63 V
   :header-rows: 1

   * - Level
     - Share
     - Drop
   * - Inside each ``prf_part``
     - 1.5%
     - 9.45 mV
   * - ``milo_prf`` grid, from the feed points to the partition straps
     - 1.5%
     - 9.45 mV
   * - Block
     - 3%
     - 18.9 mV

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
pitch, 16 or 17 M8 straps of each supply over the block's 333 um height,
since a feed along every top strap shows too little of the drop in M7.
``make ir-feed`` runs that model at four positions of the M8 grid, which
the block does not know; its figure stands as an open item in
signoff/pending (``ir_feed_model``). For the
top-level analysis each hardened ``prf_part`` is loaded with the power of
its own sign-off run, which is the sign-off command's default for a
hardened block. A top-level IR run is not valid without those partition
runs.

Timing budgets
--------------

The top-level port budgets are listed in doc/integration.rst. They count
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
     - port buffer and about 100 ps of buffered wire (up to 150 um)
     - 700 ps
   * - all ports, ``shift``
     - 4.0 ns of 10 ns at the top pin
     - port buffer and up to 150 um of buffered wire
     - 4.5 ns

The 650 ps write-back budget leaves 1,111 - 650 - 35 = 426 ps from the pin
to W2 at the foot of each channel. The partition's outputs see about 8 fF
(up to 40 um of wire and a top-level buffer), and its inputs a BUFx4
driver. Minimum delays are 0 ps at both levels. The hold margin that OCV
takes on the uncommon H-tree branches (about 30 ps) shows only in the flat
timing at FF, and a miss there is repaired at the partition input.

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
SDFHx1 cells, 41% of the band's 25 x 85 = 2,125 um2.

Hold buffers must stay under 10% of cell area, which is 260 um2 of a
partition's 2,600 um2. That is about 4,460 of the smallest HB cells
(0.058 um2), or 4.6 per macro input. At five buffers an input the 960 inputs
would take 280 um2 (10.8%), which is why the macro clocks hang earlier on
the tree. SLVT cells must stay at most 28% of all cells.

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
padded nor cut to reach the first estimate.

With 1,380 um2 of cells, 54% utilization would make the partition about
70 um wide, with 18 um channels. A global route of that floorplan left
29.5% of the die over its routing capacity, because the 432 write-back nets
and the channel logic crowd the channel mouths. The floorplan therefore
keeps channels of 28 um, the narrowest that routed (2.6% of the die over
capacity, record "Partition channel width"), and the partition comes out at
90.342 x 126.9 um and 45% utilization. The top follows at 193.158 x
328.05 um, with a spine of 65.07 um, strips of 4.05 um and vertical
channels of 11.61 um. The utilization target of 54% is not met and stands
as an open item.

RTL freeze and fixed outlines
-----------------------------

The RTL is frozen at commit 0dd81a8. From here on an RTL change needs a
reason from a report, a review or a failing test, and gets the same review
as the plan. At freeze the bench's runs reach 100% of lines and branches,
and the mutant bars are met on both levels (run record "Mutants and their
survivors").

The outlines are fixed as follows. The utilization target of 54% could not
be reached (record "Partition channel width"), so the partition's width is
set by the narrowest channels that route, and its utilization stands as an
open item.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Partition core width
     - 4 x 8.36 (columns) + 2 x 28.019 (channels)
     - 89.478 um
   * - Partition core height
     - 3 x 33.6 (stack) + 25.02 (band, whole rows)
     - 125.82 um
   * - Partition die
     - core + 2 x 0.432 by 2 x 0.54
     - 90.342 x 126.9 um
   * - Partition utilization, routed
     - (1,785.7 cells + 64.2 taps + 3,370.8 macros) / 11,258.1 um2
     - 46.4%
   * - Top width
     - 2 x 90.342 (partitions) + 11.61 (channel) + 2 x 0.432
     - 193.158 um
   * - Top height
     - 2 x 126.9 (partitions) + 71.01 (spine) + 2 x 4.05 (strips) +
       2 x 0.54
     - 333.99 um

The spine grew from the planned 65 um to 71.01 um, because the rows beside
the checkpoint banks are 12 um high (record "Top placement, round two").
