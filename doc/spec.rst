Maconel-RPK specification
=========================

Maconel-RPK regroups the threads of a GPU shader core by their hit-shader key
after ray traversal. Each of the four processing blocks (PB0 to PB3) streams
its warps into one slice. The top looks up the 16-bit key of each active thread
in a 32-entry directory, which gives the thread a lane in a destination warp.
The slice then reads the records of the thread out of its banks and turns them
through the stage-1 crossbar to the position of the destination lane. The
stage-2 rotation in the top carries them to the slice of the destination
processing block, which sends them out. The warp scheduler lends the block the
landing slots in which destination warps are built, and is told when each one
is complete.

The block runs at 1.2 GHz (833.33 ps) in ASAP7 and is built on two levels.
``rpk_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``), and ``rpk_top`` holds the slices, the spine logic and four key
queues. In all it has about 265,000 cells and 36 SRAMs, which are 32
``fakeregfile_128x64`` banks and four ``fakeram_256x128`` key queues. Without
bank conflicts a slice moves eight records per cycle, which is one 32-thread
warp in 16 cycles, and the four slices together repack one warp every 4 cycles.

What is seen at the ports and registers of both levels is specified in
*Maconel-RPK interface*, and is not repeated here.

Data organization
-----------------

A record is 64 bits and a thread has four of them. A warp of 32 threads is thus
128 records, or 16 beats of eight records. Lane ``l`` of a warp lives in bank
``l mod 8`` of its slice, and bank ``b`` holds lanes b, b+8, b+16 and b+24.
Each bank is one ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits) with room
for eight resident warps. Its address is ``{warp slot[2:0], lane group[1:0],
record[1:0]}``, where the lane group is ``l / 8``.

Beat ``i`` of a warp carries record ``i / 4`` of lane group ``i mod 4``, one
record for each of the eight lanes of the group. An ingress beat therefore
writes all eight banks at once, and ingress has no bank conflict. The keys and
the active mask of a lane group come with its record-0 beat, and beats 0 to 3
together carry all 32 keys. Beat 0 has ``first`` set.

Records leave in the order of the destination warp. Directory entry ``e``
stands for the destination warp in landing slot ``e mod 8`` of processing block
``e / 8``. A thread that is given lane ``m`` of that warp leaves slice ``e /
8`` with its four records in egress position ``m mod 8``, each tagged with the
landing slot, the lane group ``m / 8`` and the record number. A stage-2 beat
has the same eight positions, each with a record and 8 bits of ``{valid,
landing slot, lane group, record}``, which makes 576 bits.

As an example, take lane 13 of a warp that sits in warp slot 2 of slice 1. It
belongs to lane group 1 and bank 5. Its key arrives on beat 1, and its record 2
arrives on beat 9 (group 1, record 2) and is written to bank 5 at address
``{010, 01, 10}``, which is 38. Suppose the directory puts the thread into
entry 19 as lane 7. Its records then leave slice 2 towards landing slot 3, in
egress position 7 with lane group 0.

The sizing parameter ``BANKS`` is 8. If the first synthesis lands far from
58,000 cells a slice it may be set anywhere from 4 to 8. Below 8 each macro
holds ``BANKS`` warp slots and the lane group gains one bit. A bank still
holds 32 thread slots.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``slice_ingress``
     - Ingress handshake, warp slot allocation, bank writes, key beats to the top
   * - ``slice_bank`` (x ``BANKS``)
     - Macro wrapper with its BIST collar
   * - ``slice_sched``
     - 32 pending reads per bank, the one-cycle match, grants
   * - ``slice_xbar``
     - Stage-1 crossbar, 8 x 8 by 64 bits, from bank to destination position
   * - ``slice_egress``
     - Stage-2 input, egress buffer, egress handshake, credit return
   * - ``slice_bist``
     - MBIST controller for the banks of the slice

Ingress
~~~~~~~

``slice_ingress`` registers each beat. When the first beat of a warp arrives it
gives the warp a free warp slot, and it writes each beat into the banks at the
address above. On beats 0 to 3 it sends the group's keys, mask, warp slot and
lane group to the top as a key beat, but only when at least one lane of the
group is active. Ready is low at a warp boundary when all eight warp slots are
taken. After a core reset or MBIST the slice accepts and drops beats until one
with ``first`` set. A warp cut short is thus dropped whole.

A warp slot is freed when all 16 beats have arrived and all records of its
active lanes have been read. A warp with no active lane is therefore freed as
soon as its last beat arrives. The records of inactive lanes are written into
the banks like the others and never read.

Pending reads and the match
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slice_sched`` keeps 32 pending reads for each bank, one for each thread slot,
indexed by ``{warp slot, lane group}``. An entry holds the destination slice,
landing slot and destination lane that the directory gave the thread, and four
bits for the records still to be read, 14 bits in all. It is written from the
assignment (``asg_*``) of its key beat, and an inactive lane gets none. An
entry becomes eligible once it is assigned and its whole source warp has
arrived. No record is therefore read before it has been written.

In each cycle the top gives the slice a permission that names one destination
slice. The match pairs each source bank with at most one destination position
(destination lane mod 8) among the eligible entries for that slice. Each bank
then reads one record and each position takes one. The scheduler follows the
operand selection unit of *Design of a Dispatch Unit & Operand Selection Unit
for Improving the SIMT Based GP-GPU Instruction Performance* (Section II.2),
which serves the requests that do not collide first and leaves the rest for
later cycles instead of holding the whole group back. Here a pair whose
position no other source bank requests is granted first, and the remaining
banks and positions are paired by a rotating priority. A lane that is not
active makes no request at all, much as the pre-decoding of Section II.1 of the
same paper keeps an unused operand from loading a register bank.

For example, suppose banks 0 and 1 hold only entries for position 3 and bank 2
holds entries for positions 3 and 6. Bank 2 is granted position 6, which no
other bank wants, and banks 0 and 1 take position 3 in turn, one per cycle.

The match takes one cycle, from the slice permission register to the grant
register. Request gathering and entry selection may be computed ahead in
registers for all four destination slices, so that only the choice by
``perm_dest`` and the 8 x 8 match lie between those two registers. A record
granted in one cycle must not be offered again. Its records-left bit is cleared
at grant, and any request computed ahead for it is masked in the next cycle.

Stage-1 crossbar and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slice_xbar`` turns the eight bank read data registers into a beat ordered by
destination position and loads the stage-1 register, which drives ``s2o_*``
directly. The beat carries its destination slice on ``s2o_dest``. When a
permission finds nothing eligible the slice still sends a beat, with no valid
position, so that the top gets its credit back.

``slice_egress`` writes a beat arriving on ``s2i_*`` straight into a free entry
of the egress buffer, with no register in between, and sends beats to the
processing block from the head of the buffer. One cycle after the processing
block takes a beat, the slice reports it on ``tk_*``, which returns one credit
and tells the top which records were taken. The buffer holds nine beats
(``EGRESS_BEATS``), for the reason given under the credit loop.

Slice pipeline
~~~~~~~~~~~~~~

From the edge ``E`` at which the slice samples a permission, the granted
records reach the stage-1 register four edges later.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Register
     - Unit
   * - E
     - Slice permission register (``perm_valid``, ``perm_dest``)
     - ``slice_sched``
   * - E+1
     - Grant register
     - ``slice_sched``
   * - E+2
     - Address latch inside the bank macro
     - ``slice_bank``
   * - E+3
     - Bank read data register, the first functional register after the macro
     - ``slice_bank``
   * - E+4
     - Stage-1 register, driving ``s2o_*``
     - ``slice_xbar``

This depth is ``SLICE_PERM_DEPTH`` (4) in ``rpk_pkg``. Nothing can stall this
pipeline, because the top relies on the beat arriving at a fixed edge.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``top_keyq`` (x4)
     - Key queue of one source slice, a ``fakeram_256x128`` single-port macro with its collar
   * - ``top_dir``
     - 32-entry destination-warp directory, lane assignment, close and completion
   * - ``top_xbar``
     - Stage-2 4 x 4 rotation of 576-bit slice ports, credit counters
   * - ``top_ws``
     - Warp scheduler interface (landing slot grants, completion, flush)
   * - ``top_axil``
     - AXI4-Lite slave and register file on ``axi_clk``
   * - ``top_bist``
     - MBIST controller for the key queues, sequencing of the slices, per-macro results

Clock muxes, clock gates, reset synchronizers and the memories sit behind
wrappers (``rpk_clock_mux``, ``rpk_clock_gate``, ``rpk_sync``, ``rpk_regfile``,
``rpk_keyram``).

Stage-2 rotation
~~~~~~~~~~~~~~~~

The top has a two-bit ``phase`` counter that advances by one each core cycle.
In each cycle it pairs source slice ``s`` with destination slice ``(s + phase)
mod 4``, so that each source has one destination and each destination one
source. It sends source ``s`` a permission for that destination if the
destination has a credit. The slice keeps no phase and learns its destination
from ``perm_dest``.

The beat sent under a permission reaches the stage-2 register ``S2_DEPTH``
edges after the permission register, both at the top. The path is one edge to
the slice permission register, the four edges of the slice pipeline and one
edge to the stage-2 register, which gives ``S2_DEPTH = SLICE_PERM_DEPTH + 2 =
6``. The stage-2 register of destination ``d`` must take the source that was
paired with ``d`` six cycles earlier. With a free-running counter that is
source ``(d - phase + S2_DEPTH) mod 4``, which for ``S2_DEPTH = 6`` is ``(d -
phase + 2) mod 4``. At phase 0, for instance, slice 1 is permitted to send to
slice 1, and six cycles later, at phase 2, the stage-2 register of slice 1
takes source ``(1 - 2 + 2) mod 4 = 1``.

The permission logic and the stage-2 mux both take their offset from
``S2_DEPTH``, which ``rpk_pkg`` derives from ``SLICE_PERM_DEPTH``. A stage
added in the slice is entered once, in ``SLICE_PERM_DEPTH``, and the rotation
follows. Each beat also carries its destination slice, and an assertion at the
stage-2 register compares it with the destination that the mux feeds.

Credits
~~~~~~~

The top keeps a credit counter for each destination slice, set to nine at
reset. It takes a credit when it sends a permission for that destination, and
gets it back when the permitted beat arrives empty at the stage-2 register or
when the destination slice reports a beat taken on ``tk_valid``. A beat with
records thus holds its credit from the permission until the processing block
takes it, which reserves its egress buffer entry at grant. The stage-2 register
drives ``s2i_valid`` only for a beat with at least one valid position.

``tk_*`` enters the counters at the top without a further register. A top
register there would add a tenth edge to the loop below and cost a tenth of the
throughput.

The table counts the credit loop edge by edge, from a beat leaving the buffer
to the next beat written into the same entry.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Register
     - Level
   * - t
     - Beat taken from the egress buffer by the processing block
     - slice
   * - t+1
     - ``tk`` register
     - slice
   * - t+2
     - Credit counter and permission register
     - top
   * - t+3
     - Slice permission register
     - slice
   * - t+4
     - Grant register
     - slice
   * - t+5
     - Bank address latch
     - slice
   * - t+6
     - Bank read data register
     - slice
   * - t+7
     - Stage-1 register
     - slice
   * - t+8
     - Stage-2 register
     - top
   * - t+9
     - Egress buffer entry
     - slice

An entry freed at edge ``t`` can be written again at edge ``t + 9`` at the
earliest. To send a beat in each cycle the slice must have nine beats in the
loop, and the buffer therefore holds nine. With eight it could send at most
eight beats in nine cycles (7.1 records per cycle) and would miss 16 cycles per
warp. Each edge added to the loop needs one more beat of 576 flops, and the
slice flop margin given under the budgets has room for two.

Grant to destination write
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Register
     - Level
   * - g
     - Grant register
     - slice
   * - g+1
     - Bank address latch
     - slice
   * - g+2
     - Bank read data register
     - slice
   * - g+3
     - Stage-1 register
     - slice
   * - g+4
     - Stage-2 register
     - top
   * - g+5
     - Egress buffer entry
     - destination slice

A record is written into the egress buffer of the destination five edges after
its grant, against a limit of 10 cycles. The credit reserves the entry at
grant, and the count holds whatever the processing block does with its ready.
The five spare edges are the room for pipelining if timing needs it, and each
one also lengthens the credit loop.

Throughput
~~~~~~~~~~

A source warp whose threads all go to one destination needs 16 cycles of reads,
but that destination is permitted only one cycle in four. It therefore drains
in 64 cycles. The directory spreads the new warps of each source over the four
destinations (below). At one warp arriving every 16 cycles, a slice then drains
four warps at once, one for each destination, while a fifth arrives. A warp
holds its slot for about 80 cycles plus the few cycles that its keys take
through the key queue and the directory, which is five to six of the eight warp
slots.

The directory takes one key beat per cycle in steady state. Four slices that
each send four key beats in 16 cycles give that rate, with no spare cycle for
the directory.

Key queues
~~~~~~~~~~

Each source slice has a key queue at the top. The keys of a key beat (eight
16-bit keys, one 128-bit word) go into a ``fakeram_256x128`` single-port macro,
and its tag (warp slot, lane group and active mask, 13 bits) into a flop FIFO
of 32 entries beside it. A write buffer of four beats in flops sits in front of
the macro.

The macro has one port. Reads by the directory have priority, and the write
buffer drains in the cycles when that queue is not read. When the write buffer
is full, however, it writes first, and the directory reads another queue or
waits a cycle. Key beats have no back-pressure, and this rule is what keeps one
from being lost. Without it, a long backlog read from one queue after the
directory has been stalled would keep the buffer from draining, and the fifth
key beat to arrive would be dropped.

When the processing blocks run in step, all four queues are written on the same
four consecutive cycles of each sixteen (beats 0 to 3 of a warp), while the
directory reads each queue about one cycle in four. A buffer of four beats
takes the four key beats of a warp even when the queue is read on all four of
those cycles. Per queue the port is then busy for four writes and four reads in
16 cycles.

At most 32 key beats from one slice can wait, because a slice has eight warp
slots and a warp has four key beats. This bound holds only because a key beat
is sent just when at least one of its lanes is active. The records of an active
lane cannot be read before the directory has assigned it, and the warp slot of
a waiting key beat is therefore still held. A warp with no active lane frees
its slot on arrival, and during a directory stall a stream of such warps could
otherwise queue any number of key beats. The tag FIFO is written when the key
beat arrives, so it holds a tag for each beat in the write buffer and in the
macro. At most 32 of
the 256 words of the macro are in use at any time.

Directory
~~~~~~~~~

Each of the 32 entries is in one of four states. It is *not held* until the
warp scheduler grants its landing slot, *free* once held and unused, *open*
while lanes are joining it, and *closed* when no lane may join. An open entry
holds its key, its lane count and an idle count, the cycles since its last
join, which is compared with ``IDLE_LIMIT`` in every cycle, so that a new
limit acts on entries that are already open.

``top_dir`` takes key beats from the four queues, one per cycle, by round robin
among those that are not empty. It assigns the active lanes of a beat in
increasing lane order, and returns the result to the source slice as an
assignment:

* A lane whose key matches an open entry takes the next lane of that entry.
  At most one entry is open for any key.
* A lane whose key matches no open entry opens a free entry (a miss). The
  destination slice comes from a rotation kept for each source slice. Source
  ``s`` has a pointer, set to ``s`` at reset, and an opening goes to the first
  slice at or after the pointer that has a free entry, in the order pointer,
  pointer + 1 and so on mod 4. The pointer then moves to the slice after the
  one chosen, so that without skips the ``k``-th opening for source ``s`` goes
  to slice ``(s + k) mod 4``. In the chosen slice the lowest free landing slot
  is taken.
* Lanes of one beat with the same key go to one entry, in lane order, until
  it reaches 32 lanes. It then closes, and the next lane with that key opens a
  new entry.

A single rotation for all sources would line up with the stage-2 phase
when the processing blocks run in step. Each source would then get a single
destination and send only one cycle in four.

An entry closes when any of these happens:

* it reaches 32 lanes,
* a flush arrives on ``ws_flush`` or through ``CONTROL.FLUSH``, which closes
  all open entries,
* no lane has joined it for ``IDLE_LIMIT`` core cycles (no timeout when the
  limit is 0),
* a lane misses and no entry is free. The open entry with the most lanes is
  closed (the lowest entry number among equals), and the beat waits until an
  entry is free. A waiting beat closes only that one entry, and while it waits
  the directory assigns no other key beat, of any source.

The directory must keep its rate through hits, through a destination warp that
fills in the middle of a beat, and through one new opening per beat, without a
bubble. An entry opened or filled by one beat is forwarded to the next beat,
which can arrive on the next cycle. The compare of eight keys with 32 entries
cannot share one cycle with the lane assignment. The directory is therefore
pipelined, and the forwarding covers all entries changed by a beat still in the
pipeline. A beat that needs more than one opening goes round the compare
stage again for each further one, about three cycles each, and a beat with more
distinct missing keys than free entries is taken lane by lane (two cycles a
lane), so that the lane order holds around an eviction. Such a beat can get its
assignment in several messages, each naming the lanes that it assigns.

For example, let source slice 0 send a beat of lane group 0 whose lanes 0 to 7
have keys A, A, B, (inactive), A, C, C, B. Entry 5 is open with key A and 30
lanes, and no entry is open for B or C. The pointer of source 0 is at slice 1.
Lanes 0 and 1 become lanes 30 and 31 of entry 5, which then closes. Lane 2
opens an entry for B in slice 1, and lane 4 opens a new entry for A in slice 2.
Lane 5 opens an entry for C in slice 3, lane 6 joins it, and lane 7 joins the B
entry. The beat needs three openings and takes three cycles, and the pointer of
source 0 ends at slice 0.

Landing slots and the warp scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Landing slots belong to the warp scheduler, which grants each one to the block
with a release on ``ws_rel``. A release is taken for an entry that the block
does not hold, and ignored for an entry that is free, open, or closed and not
yet reported. After a core reset and after MBIST the block holds no landing
slot, and it raises ``ws_drop_valid`` until the warp scheduler takes it. The
warp scheduler then treats all landing slots as free to grant and releases
those it wants the block to use.

``top_ws`` counts the records taken at the egress of each destination, from
``tk_lane_valid`` and ``tk_slot``. A closed entry is complete when the count
reaches four times its lanes. It is reported on ``ws_done`` with its key and
lane count, one at a time, and once the report is taken the block no longer
holds the entry.

Registers
---------

The register map is given in the interface notes, AXI4-Lite. ``ID`` reads
0x52504B in bits 31:8, the block code, and the layout revision in bits 7:0.
The revision is not a constant of the read logic. Each of its bits is driven
by one of two tie cells of its own in ``rpk_revision``, a tie-high and a
tie-low, and synthesis and layout keep both cells and the bit's net. The
parameter ``LAYOUT_REVISION`` of ``rpk_top`` (default 0x02) chooses the cell
that drives each bit at synthesis. After layout, a change of metal and vias
alone moves a bit's net to the other cell, so that a metal-only revision of
the base layers reads a new value.

.. list-table::
   :header-rows: 1

   * - Layout
     - Revision
     - ``ID``
   * - Base layers, built with ``RPK_LAYOUT_REVISION`` set to 0x01
     - 0x01
     - 0x52504B01
   * - Release 1.2, the base layers with a metal-only ECO of the top
     - 0x02
     - 0x52504B02

Clocks and modes
----------------

``clk`` and ``test_clk`` meet in an ``rpk_clock_mux`` beside the west pins,
selected by ``test_mode``, and the muxed clock feeds the top and the ``clk``
port of the four slices. ``axi_clk`` arrives on a separate pin, its rising
edges aligned with every second rising edge of ``clk``, and clocks only
``top_axil``. A second ``rpk_clock_mux`` replaces ``axi_clk`` by ``test_clk``
in ``shift``. Each mux is a kit cell with ``test_mode`` and its inverse on its
select inputs. ``test_mode`` is static, so the muxes need no glitch protection.
``test_clk`` (100 MHz) is asynchronous to the other two clocks and runs the
design only with ``test_mode`` high, and no path crosses between it and a
functional clock.

Paths between ``clk`` and ``axi_clk`` are timed as synchronous, and the
``axi_clk`` tree is balanced to the arrival of ``clk`` at the crossing
registers. The tightest pairing of their edges is one core period, and the
crossings are timed at 833 ps. Only every second ``clk`` edge has an
``axi_clk`` edge. A signal from the core side to the AXI4-Lite side must
therefore be a level or last two core cycles. A request from the AXI4-Lite side
acts once on the core side (a toggle or a request and acknowledge), and an
AXI4-Lite reset must not turn into a request.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Mode
     - ``test_mode``
     - Clocks
     - Timed
   * - ``func``
     - 0
     - ``clk`` 833.33 ps, ``axi_clk`` 1,666.67 ps
     - Functional paths, the port budgets and the crossings, with ``scan_en`` at 0
   * - ``mbist``
     - 0
     - As ``func``
     - The same netlist with the controllers, collars and comparators at 1.2 GHz
   * - ``shift``
     - 1
     - ``test_clk`` 10 ns on both muxed clocks
     - Scan paths and the 4 ns test budget, with only ``test_mode`` held

``scan_en`` is left free in ``shift`` because a clock gate whose test enable is
held at 1 passes no clock edge in the timer, and the registers behind it would
go untimed.

The top's tree takes the four slice clock pins as sinks, with the insertion
delay that the slice's Liberty view gives (about 235 ps at SS). Port budgets
count from the mean arrival at the registers, which is the top's registers
alone in the top's own timing and all registers in flat timing. The slices'
budgets count from each slice's reference register, so the top clocks the
slices at a set time against its own registers: each slice pin has a driver
of its own beside it, fed from the net above the leaf buffer that the tree
builder gave it, with whole buffer stages ahead of it where needed, and the
sizes of these cells bring the slice's reference register 12.5 ps after the
top's reference register (late arrivals at SS). The clock tree stage sizes
them on the placement estimate, aiming 2 ps past the target, and a stage on
the detail-routed top sizes them again on extracted parasitics and routes
their nets again (``flow/top/slice_clock.tcl``). The target is where the
``pb`` input setup, ``pb`` input hold and ``pb`` output setup margins come
out about equal (Budgets).

Resets
------

``rst_n`` and ``axi_rst_n`` each enter a synchronizer in their domain
(``rpk_sync``, two flops with asynchronous assertion and synchronous release),
followed by two more plain flops. The output of the second plain flop resets
the registers of the domain synchronously. Registers use synchronous reset
because the ASAP7 scan flop (``SDFHx1``) has no asynchronous reset.

The asynchronous output of the synchronizer has one use. It forces all ready
and valid outputs of its domain low from the moment the pin falls, so that no
port takes a transfer while the logic behind it is in reset. It reaches no
register but one. The warp scheduler port lies about 216 um from the
synchronizer, which stands by the bar's centre, and a gate driven from there
missed the cycle by 17.4 ps at SS (flat timing of 2894893). That port is
therefore closed by a flop of its own beside the east pins (``u_ws_gate``),
which ``rst_n`` clears at once like the synchronizer, and which takes the
synchronizer's output one edge later. It opens while the registers behind the
port are still in reset, so the port behaves exactly as before. An asynchronous assertion that reached synchronous-reset flops
directly would break their setup or hold while the other domain keeps running.
Bits of one register could then reset on different edges or go metastable, and
the running domain reads them over paths that are timed as synchronous.

On release the synchronizer takes two edges after the pin rises and the plain
flops two more, and the top's registers run from the fifth edge. The slices
register ``rst_n`` once more at their port, and slice registers therefore enter
and leave reset one edge after those of the top. This offset is harmless,
because the first permission that the top sends reaches the slice permission
register one edge later, when the slice is already running. A change that
delays the slices further, or lets the top send earlier, would lose a credit,
and the grant to write assertion would fail.

Between the pin falling and the registers entering reset, the logic runs on for
two or three edges with its ports already closed. Whatever it does then, such
as taking a beat that the processing block did not see accepted, is cleared by
the reset.

Core reset alone
   The slices, the key queues, the directory and the stage-2 path are emptied,
   the credit counters return to nine, and all landing slot grants are dropped.
   After the release the block raises ``ws_drop_valid``, and the slices drop
   ingress beats until one with ``first`` set. The AXI4-Lite side keeps running
   and its registers keep their values. An access to a core-side register
   during the reset completes with SLVERR, reads 0 and has no effect. A running
   MBIST ends and its result is cleared.

AXI4-Lite reset alone
   The AXI4-Lite registers return to their defaults (``IDLE_LIMIT`` to 0x100),
   and an access in progress is abandoned. A write to a core-side register that
   is presented when the pin falls may or may not act, and software must not
   rely on either. Traffic and a running MBIST go on.

MBIST
-----

Each macro has a collar with muxes on its address, write data and enables. Its
read data goes straight to its first functional register, with no BIST logic in
between, and the comparator of the collar reads that register. The functional
paths into the macros close at 833 ps with the collar muxes in place.

Software empties the block and writes ``MBIST_CONTROL.START``. The top
controller raises ``bist_run`` to the four slices, and all five controllers run
a March C- at once. Each slice controller tests its eight banks in parallel and
the top controller the four key queues. The test ends when the slices report
``bist_done`` and the queues are finished. Software polls ``MBIST_STATUS`` and
then reads 36 pass or fail bits, one per macro (32 in ``MBIST_FAIL_BANKS`` and
four in ``MBIST_FAIL_QUEUES``). The result stays until the next start or core
reset, and a start while the test runs is ignored.

March C- makes ten operations per word. A single-port macro needs a cycle for
each. The queues therefore set the length of the test.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the test
     - Core cycles
   * - March C- on a key queue, 10 operations x 256 words
     - 2,560
   * - March C- on a bank, 10 operations x 128 words (in parallel)
     - (1,280)
   * - Start, compare pipeline and done handshake
     - about 20
   * - AXI4-Lite write of ``START`` and the last poll of ``MBIST_STATUS``
     - about 30
   * - Total, from the ``START`` write to the read that sees done
     - about 2,600

Against the limit of 12,000 core cycles this leaves a factor of 4.6. A second
pass with a checkerboard background would double the March part and still fit.

The test overwrites all macros. While it runs, the ingress ports,
``ws_rel_ready`` and ``ws_flush_ready`` are low, the scheduler and the
directory are idle, the egress ports send nothing, and a completion that was
waiting on ``ws_done`` is withdrawn. When it ends, the datapath is cleared as
by a core reset and ``ws_drop_valid`` rises. A drop that is offered when the
test starts stays offered until it is taken, and stands for the one due at the
end. A completion taken on the edge at which the test clears the datapath is
counted in ``COMPLETED``. Traffic present at the start is
discarded, and the slots it held come back to the warp scheduler through
``ws_drop``.

Scan
----

Scan is full scan with 40 chains. Chains 8s to 8s+7 are in slice ``s`` and
chains 32 to 39 at the top, and each holds at most 1,600 flops. The chains run
from ``scan_in[39:0]`` to ``scan_out[39:0]`` on the west edge. Synthesis maps
registers to flops with a scan twin, and after the floorplan each flop is
swapped for ``SDFHx1``. The chains are stitched by location after the first
global placement. The synchronizer flops stay off the chains.

``SDFHx1`` has only a ``QN`` output, and each stage of a chain inverts. A chain
of an odd number of flops delivers its input inverted, and the shift simulation
and any test pattern must allow for this.

``scan_en`` drives the test enable of the clock gates as well as the scan
flops, so that gated registers shift. It gets a separate buffer tree. A full
load takes 1,600 shifts, which is 16 us at 100 MHz.

Floorplan
---------

The die is a rectangle whose width is 1.4 times its height. The slices sit at
the four corners, each with its spine edge facing the centre and its
processing-block edge facing the north or south edge of the die across a band
of port buffer rows 4.05 um deep.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Processing-block edge
     - Spine edge
   * - ``u_slice0``
     - north-west
     - R0
     - north
     - south
   * - ``u_slice1``
     - north-east
     - MY
     - north
     - south
   * - ``u_slice2``
     - south-west
     - MX
     - south
     - north
   * - ``u_slice3``
     - south-east
     - R180
     - south
     - north

The spine is a cross. Its horizontal bar between the two rows of slices holds
the key queues, the directory, the stage-2 crossbar and the rest of the top
logic. AXI4-Lite, test, the clock muxes and the top BIST controller sit in its
west arm, and the warp scheduler interface in its east arm. The north and south
arms are the channels between slices 0 and 1 and between slices 2 and 3, at
most 12 um wide. A 24 x 24 um keep-out for the process monitor sits off centre
in the east arm. It takes no cells and no signal wires on any layer, and only
the M8 and M9 power mesh crosses it.

Macros are placed only at R0, R180, MX or MY. ASAP7 is a FinFET process in
which fins and gates run one way across the die, so a macro turned by 90
degrees cannot be built, even though its abstract view passes placement, DRC
and LVS. The key queues therefore stand upright (16.72 x 84 um), two in each
half of the bar and away from the centre, with their pins facing the centre (MY
in the west half, R0 in the east half). The stage-2 buses of the four slices
converge on the crossbar between the two pairs. An upright queue plus a halo of
about 5.5 um above and below makes the bar about 95 um tall.

Inside a slice, ingress enters from the processing-block edge. The eight banks
stand in one row across the middle in mirrored pairs (MY and R0), whose pins
face a common channel for the collars. The read data turns through the stage-1
crossbar to the spine edge. Egress data comes back from the spine edge and
leaves on the processing-block edge through corridors between the bank pairs.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Top edge
     - Ports
     - Pins
   * - North
     - ``pb0_*``, ``pb1_*``
     - 2,458
   * - South
     - ``pb2_*``, ``pb3_*``
     - 2,458
   * - East
     - ``ws_*``
     - 40
   * - West
     - ``s_axi_*``, ``clk``, ``axi_clk``, ``test_clk``, ``rst_n``, ``axi_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 199

Each ``pb`` pin stands on M5 at the die edge, on the free track nearest its
slice pin, and a ``BUFx2`` in the band between the die edge and the slice
drives it or is driven by it, so the wire from pin to slice runs straight
across the band. Tracks within 0.18 um of an M5 strap are skipped. Every other
top port also has a buffer at its pin, except the two clock roots, which feed
the clock muxes. That makes 5,153 port buffers, 4,908 of them in the two
bands. The net between each port and its buffer is held, so that repair keeps
the buffer at the pin.

The slice pins are given in the frame of the slice, in which the
processing-block edge is north.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - Slice edge
     - Ports
     - Pins
   * - North
     - ``in_*``, ``out_*``
     - 1,229
   * - South
     - ``s2o_*``, ``s2i_*``, ``key_*``, ``asg_*``, ``perm_*``, ``tk_*``,
       ``bist_*``, interleaved by lane along the whole edge, with the
       handshakes and control in the middle
     - 1,438
   * - East, 4 to 12 um above the south edge, at the inner corner
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20

The inner corner is the corner nearest the die centre, which is the south-east
corner in that frame. With the orientations above, the four slice clock pins
then lie near the die centre, where the clock from the west mux reaches them
through branches of equal length, and the spine edge faces the crossbar. On
both long edges the bits of lane ``k`` take the ``k``-th eighth of the edge,
over bank ``k``, so ``s2i_data[0]`` lies at x = 2.1 um, ``key_keys[0]`` at
20.4 um, ``perm_valid`` at 92.9 um and ``s2i_data[511]`` at 176.2 um. The
north edge takes one pin per 0.147 um, about one in three M5 tracks, and the
south edge one per 0.126 um, one in 2.6.

Layers and power
~~~~~~~~~~~~~~~~

Slices route on M1 to M5, with their supply straps and pins on M5. The top
routes signals up to M7 and crosses the slices on M6 and M7 only. The top's M8
and M9 mesh feeds the slices' M5 straps through via stacks and the rows of the
top.

In the spine the rails reach the mesh through M5 straps of 0.12 um, one for
each supply every 5.4 um, which stop 2 um short of the slices. The rails and
the M5 straps are thin, so the drop in a row grows with the square of the
distance to its strap. The M8 straps (1.6 um) also stand every 5.4 um for
each supply, 2.7 um between the two, with one on the die's centre line, so
that every row is within 2.7 um of an M8 strap of either supply. The M9
straps (1.6 um) stand every 10.8 um for each supply and carry the supply
pins. The slices draw their whole current through the stacks where the M8
straps cross their own M5 straps.

The grid was made this dense in steps. With M8 at 21.6 um per supply, the
rows along the bar's edges were up to 20 um from their supply's strap, and the
top dropped 7.8%. With M8 at 10.8 um, M9 at 21.6 um and the slices' power
counted (43.8 mW each), the top dropped 3.2%, and with M8 and M9 doubled 2.2%,
then at the bar's edge rows by the channel mouths, whose rails ran 5.4 um to
their M5 strap (sign-off's ir check, runs of 69b1a1e and after). With the M5
straps doubled too, the top's own cells drop 7.6 mV at most (1.09%, slices not
counted); the drop with the slices counted is yet to be measured.

A stack from M5 to M8 takes seven rows of cuts. Across the whole M8 strap its
M6 pad would be 1.5 um tall, and M6 is limited to 0.64 um in that direction.

The band rows along the north and south edges lie between the die edge and
the slices' 2 um halo, six rows (1.62 um) at each edge, with the outermost row
left out because its outer rail would get no vias beside the pins. The
spine's M5 straps run through the bands to the die edge, and the mesh has no
M8 strap over them. Each band therefore has an M8 pair of its own, 0.5 um
wide and 1.0 um apart (VSS nearer the die edge), which the M5 straps reach
through stacks and the M9 straps cross. The band's VDD strap faces the mesh's
outermost strap, which is VDD too. The grid generator trimmed or dropped a
band strap that had a strap of the other supply within about 1 um.

Outlines
~~~~~~~~

The plan's outlines rested on a first estimate. The cells of a slice take about
8,700 um2 and its eight banks 2,247 um2, which at 62% utilization gives a slice
of about 17,660 um2. With two slice rows, an upright bar of 95 um, a 12 um
channel and a ratio of 1.4, the slice comes to about 190 x 93 um and the die to
about 393 x 281 um. The top logic (32,000 cells at the slice density, about
4,800 um2) and the four queues (5,618 um2) fill about 27% of the spine. The bar
height is set by the queues, not by the top logic, and the spare room goes to
the repeaters of the slice-to-spine buses (4,624 stage-2 wires in all).

At RTL freeze the slice synthesizes to 44,441 cells and 11,796 flops, and
its cells take 7,562 um2 once every flop is its scan twin. With the eight
banks and the taps that is 62.0% of a 182.952 x 87.480 um core, so the slice
outline is 185.160 x 89.688 um. Two slice rows, a bar of 96.552 um and a
channel of 11.976 um give a die of 386.328 x 275.928 um, ratio 1.4001. The
figures are from the flow at the freeze commit (``make slice top``).

The bands of port buffer rows add 4.05 um at the north and south edges, 15
rows each, of which the slices' halo takes the inner 2 um. The bar is trimmed
from 96.552 to 96.024 um, the nearest height on the M4 track phase at which
the die is a whole number of rows (1,050), so that the band rows end on the die
edge. Two slice rows, two bands and the bar give a height of 283.500 um. The
width follows from the ratio with an 11.976 um channel and side margins of
7.236 um, for a die of 396.768 x 283.500 um (ratio 1.3995, 112,484 um2, below
the 113,000 um2 goal). The figures are from the floorplan log of the top flow
at the commit that added the bands.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - First estimate
     - At RTL freeze
     - With port buffer bands
   * - Slice cells (count)
     - 58,000
     - 44,441
     - 44,441
   * - Slice cell area, scan flops
     - 8,700 um2
     - 7,562 um2
     - 7,562 um2
   * - Slice bank area (8 macros)
     - 2,247 um2
     - 2,247 um2
     - 2,247 um2
   * - Slice core at 62% utilization
     - 17,660 um2
     - 16,005 um2
     - 16,005 um2
   * - Slice outline (w x h)
     - 190 x 93 um
     - 185.160 x 89.688 um
     - 185.160 x 89.688 um
   * - Bar height
     - 95 um
     - 96.552 um
     - 96.024 um
   * - Channel width
     - 12 um
     - 11.976 um
     - 11.976 um
   * - Die (w x h)
     - 393 x 281 um
     - 386.328 x 275.928 um
     - 396.768 x 283.500 um
   * - Die area
     - 110,433 um2
     - 106,597 um2
     - 112,484 um2
   * - Port buffer band at each edge
     - none
     - none
     - 4.05 um
   * - Top cells (count)
     - 32,000
     - 58,157
     - 57,866

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only changes. A cluster
holds two each of ``INVx1``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each
of ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``DFFASRHQNx1``, and its own
``TIEHIx1`` and ``TIELOx1``, all RVT (14 cells, 1.52 um2). The kit has no MUX2
in this library, so the XOR2 stands in for it. The flop is on the dont-use
list only to keep it out of synthesis and repair. Every input is tied to the
cluster's tie cells, the flop's clock low and its set and reset inactive, and
the outputs are open. The instances are named ``spare_c<N>_<kind>_<k>``.

The placement stage of each level adds the clusters after global placement
and after the scan chains are stitched, so no spare flop joins a chain, and
legalizes them with the rest. Repair may not remove or resize the spare gates
and tie cells (dont_touch). The flops stay free, since a dont_touch flop stops
the clock tree builder. The clusters stand on a staggered lattice, rows about
15 um apart and clusters about 30 um apart along a row, every other row
shifted by half, so that no point is more than about 15 um (Manhattan) from a
cluster. A lattice point in a macro halo, in a channel between slices or by
the process monitor keep-out moves to the nearest open row, and row ends that
the lattice leaves beyond 15 um get a cluster of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Slice
     - Top
   * - Clusters (on the lattice, added)
     - 70 (49, 21)
     - 218 (142, 76)
   * - Spare cells
     - 980
     - 3,052
   * - Share of the level's standard cells, count and area
     - 1.5%, 1.1%
     - 3.5%, 2.5%
   * - Spare area, share of the core
     - 106.1 um2, 0.66%
     - 330.6 um2, 0.29%
   * - Farthest row point from a cluster's centre, outside the channels
     - 14.7 um
     - 15.0 um
   * - Cells of a cluster from its centre
     - up to 3.2 um
     - up to 4.6 um

The channels between the slices take no cluster, and their rows lie up to
about 47 um from the nearest one, since the channels run the full height of
a slice and only their ends meet open rows. So the 20 um reach holds on every
row outside the channels, and inside them it is not met. The target check
judges the reach outside the channels and reports the channel rows as open.

The two tie cells of each revision bit stand side by side, the one that
drives the bit and the free one, so that a metal-only revision moves the
bit's net by a short wire. Both cells and the net are dont_touch.

Decap goes in before the detailed route, of the flavour of its neighbours as
the fillers are, into every gap that ``DECAPx1`` (four sites) or a wider decap
fits. We fill all such gaps, since the kit's Liberty has no decap cells, so
the power at TT and the static drop do not change, and a metal-only change
needs no free sites. Decap does block some M1 inside its outline, so a
crowded spot routes with less room than before. A change of the base layers
removes decap as it removes fill. The fillers take
the gaps of one to three sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Slice
     - Top
   * - Decap cells
     - 18,229
     - 88,849
   * - Decap area, share of the free row area
     - 2,480 um2, 83%
     - 19,225 um2, 95%
   * - Utilization of the slice, cells, taps and macros, without and with spares
     - 65.1% and 65.8% placed, 71.3% and 72.0% routed
     -
   * - Utilization of the slice routed, with decap
     - 87.5%
     -

The slice's utilization at floorplan stays 61.9% (the netlist and the taps),
under the 64% that the frozen outline allows, since the spares come after the
floorplan. The figures are from the placement and finishing reports and the
final DEFs of the base layers built from the design files of d862b01 (``make
slice-routed slice-abstract top-routed``).

Budgets
-------

Timing
~~~~~~

The timing corner is SS, 0.63 V and 100 C. Uncertainty is 25 ps for setup and 8
ps for hold, with 5% OCV derates, early and late, on cells and nets. The banks
and key queues have a typical Liberty view only and take a 10% derate, which
turns their 218 ps clock-to-output into about 240 ps. A bank read leaves about
540 ps of the 808 ps usable period for the wire to the read data register and
its setup.

Port budgets count from the mean clock arrival at the port registers. The top's
budgets apply in ``func`` and ``mbist``, and the test budget in ``shift``.
Minimum delays are 0 at all ports of the top and at all slice ports but the
``pb`` inputs (below).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Top ports
     - Edge
     - Clock
     - Outside
     - Inside (less 25 ps)
   * - ``pb0_*``, ``pb1_*``
     - North
     - ``clk``
     - 330 ps
     - 478 ps
   * - ``pb2_*``, ``pb3_*``
     - South
     - ``clk``
     - 330 ps
     - 478 ps
   * - ``ws_*``
     - East
     - ``clk``
     - 420 ps
     - 388 ps
   * - ``s_axi_*``
     - West
     - ``axi_clk``
     - 830 ps
     - 812 ps
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift``)
     - West
     - ``test_clk``
     - 4 ns
     - 5.975 ns

The slice budgets follow from what the routed top takes, each with a margin
that the top keeps. They count from the clock arrival at the slice's
reference register (the register nearest the mean arrival), late at SS for
maximum delays and early at FF for minimum delays, and the hand-off budgets
(``margins.txt``) compare what the top gives each of the four slices with them.
The top's layout stages time each slice by a budget view of its abstract,
in which every port arc is at least as strict as the slice's budget, so that
repair holds the ports to the budgets and does not spend the slack that the
slice's own logic leaves. The budgets count from the slice pin's clock as
a flat timer takes it for the slice's registers, late where they launch at
setup or capture at hold and early otherwise, so on the ``pb`` ports the
views and the margins agree.

* ``pb`` inputs pass the top through a port buffer in the band, about 9 ps at
  FF and 19 ps at SS. The top counts their input delay from its reference
  register's late clock and the slice takes them on its pin's early clock,
  with no common path credited, so they need the slices clocked after the
  top's registers, and their hold needs the opposite. The slice's minimum is
  -25 ps and the slice meets hold on these paths itself, behind its input
  register, where its setup slack is large; without hold buffers in the top
  the slice can take 370 ps.
* ``pb`` outputs leave through the reset gate of the handshakes and a port
  buffer. They take 390 ps, so the two ``pb`` budgets sum to 760 ps, 428 ps
  inside the slice on average. The top clocks each slice's reference
  register 12.5 ps after its own at SS (Clocks and modes), where the
  ``pb`` input setup and hold margins and the ``pb`` output margin come out
  about equal.
* Each spine port meets a top register, with at most a mux in between, across
  up to about 250 um of repeated wire from the far end of the spine edge to
  the centre of the bar. A slice output comes straight from a register, while
  a slice input can fan out inside the slice (``s2i_*`` feeds nine buffer
  entries and the head register). The top takes 470 ps of an input path and
  575 ps of an output path.
* ``tk_*`` is given 600 ps at the top because it also feeds the credit
  counters and the permission logic in the same cycle.
* In ``shift`` the scan ports of the slice see the top's 4 ns plus the wires
  across the top: 0.25 ns for ``scan_in`` and ``scan_out`` and about 0.93 ns
  for ``scan_en``, which crosses the top's buffer tree to every slice, so the
  scan inputs have 5.25 ns. Ten ns leave the slice over 4.7 ns for them.

A split of 400 and 395 ps at the ``pb`` ports gave a slice netlist of the same
size whose global route already crowded one column of gcells at the pin edge
of a bank (congestion 290 against 12 to 35 on the other splits) and whose
detailed route left 698 markers there (run record, Release 1.1 budgets). A
split is therefore judged at the slice's global route.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14 16

   * - Slice ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside the slice
     - Margin, max / min
   * - ``in_*``, ``out_ready``
     - ``clk``
     - 370 ps
     - -25 ps
     - 438 ps
     - 2.7 / 3.2 ps
   * - ``out_*``, ``in_ready``
     - ``clk``
     - 390 ps
     - 0
     - 418 ps
     - 1.1 / 25.6 ps
   * - ``asg_*``, ``perm_*``, ``s2i_*``, ``bist_run``, ``rst_n``
     - ``clk``
     - 470 ps
     - 0
     - 338 ps
     - 70.7 / 12.1 ps
   * - ``key_*``, ``s2o_*``, ``bist_done``, ``bist_fail``
     - ``clk``
     - 575 ps
     - 0
     - 233 ps
     - 1.1 / 30.5 ps
   * - ``tk_*``
     - ``clk``
     - 600 ps
     - 0
     - 208 ps
     - 92.2 / 31.2 ps
   * - ``scan_in``, ``scan_en`` (``shift``)
     - ``clk`` at 10 ns
     - 5.25 ns
     - 0
     - 4.725 ns
     - 429.3 / 33.8 ps
   * - ``scan_out`` (``shift``)
     - ``clk`` at 10 ns
     - 4.25 ns
     - 0
     - 5.725 ns
     - 41.1 / 84.3 ps

The margins are what the base layers of release 1.2 leave each group, the
worst port over the four slices, ``-max`` at SS and ``-min`` at FF, in
``func`` but for the scan rows (hand-off budgets of the layouts of 05e74d8).
Every margin is positive; in ``shift`` the ``pb`` inputs keep 1.7 ps and the
``pb`` outputs 0.5 ps. The test ports in ``func`` and ``mbist`` keep 450 ps,
with margins of 62.6 ps at the inputs and 41.6 ps at the outputs.

Each slice input goes into a register after at most a shallow gate, and each
slice output comes from one. The 208 ps left inside the slice for ``tk_*``
cover a register, a buffer and the pin. What the routed top gives, and the
margin of each group, are in the hand-off notes, Budgets. A budget that the
top oversteps moves the split, and the change is made in this table.

Area
~~~~

The plan sized both levels before the RTL was written. The synthesis at RTL
freeze (commit a61a03e, the flow's counts as in Outlines) replaces its cell
counts, and the corrected plan below is what later estimates start from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - Slice
     - Top logic
     - Block
   * - Planned cells, first estimate
     - 58,000
     - 32,000
     - 264,000
   * - Synthesized cells at RTL freeze
     - 44,441
     - 58,157
     - 235,921
   * - Planned cells, corrected
     - 44,500
     - 58,200
     - 236,000
   * - Cell ceiling (twice the first estimate)
     - 116,000
     - 64,000
     -
   * - Planned flops, first estimate
     - about 11,400
     - about 9,800
     -
   * - Flops at RTL freeze
     - 11,796
     - 12,055
     - 59,239
   * - Flop bound (8 chains x 1,600)
     - 12,800
     - 12,800
     -
   * - Macros
     - 8 x ``fakeregfile_128x64``
     - 4 x ``fakeram_256x128``
     - 36

Slice flops, planned line by line against the scan bound:

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Slice flops
     - Made of
     - Count
   * - Pending-read tables
     - 256 entries x 14 bits
     - 3,584
   * - Egress buffer
     - 9 beats x 576 bits
     - 5,184
   * - Ingress register
     - data, keys, mask, control
     - 660
   * - Bank read data registers
     - 8 x 64 bits
     - 512
   * - Stage-1 register
     - 576 bits
     - 576
   * - Grant registers
     - 8 x 20 bits
     - 160
   * - Key beat output and assignment input registers
     - 142 + 94 bits, control
     - 250
   * - Slot state, credits, phase and control
     -
     - 200
   * - BIST controller and compare
     -
     - 250
   * - Total
     -
     - about 11,400

That leaves about 1,400 flops (11%) below 12,800, or about 175 per chain. The
egress buffer is nearly half of the slice flops and is clock-gated per entry.

At the top the largest users of flops are the stage-2 registers (4 x 576 =
2,304), the key queue write buffers (4 queues x 4 beats x 141 bits = 2,256),
the tag FIFOs (4 x 32 x 13 = 1,664) and the directory (about 1,000). With the
key beat and assignment registers, the credit counters, the AXI4-Lite
registers, the BIST controller and the warp scheduler interface they come to
about 9,800, which leaves 3,000 below the bound.

At the freeze the slice came out 23% under its plan and the top 82% over it.
The flops came close to the plan in the slice (11,796, 3.5% over) and 23% over
it at the top (12,055), and both levels stay below the bound. The rest of the
difference is combinational logic.

To see where the cells go, each unit was synthesized alone, as its own top,
with the settings of the level's synthesis script (the SS libraries, the same
cells left out, registers kept in their own polarity, hierarchy kept, high
effort). The runs read the RTL of a61a03e and the synthesis settings of commit
640250e, and are kept in ``build/h_area``. The units take no parameter of their
own, and ``BANKS`` = 8 only sets the number of bank instances. Each unit is
timed on ``clk`` at 833.34 ps with 300 ps outside every data port, and
``top_axil`` also on ``axi_clk`` at 1,666.68 ps. The logic of the level module
itself (reset registers, clock muxes, synchronizers and the gates that close
the ports in reset) comes from the level synthesized with every unit as a black
box, under the level's own constraints. The last column gives the same units in
the synthesis of the whole level, from its report by instance.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 12 14 22

   * - Unit
     - Cells alone
     - Flops
     - Logic cells
     - Cell area (um2)
     - Cells in the level run
   * - ``slice_sched``
     - 27,903
     - 4,566
     - 23,337
     - 3,695.0
     - 22,347
   * - ``slice_egress``
     - 9,436
     - 5,228
     - 4,208
     - 1,943.7
     - 8,820
   * - ``slice_xbar``
     - 3,450
     - 579
     - 2,871
     - 494.3
     - 3,446
   * - ``slice_ingress``
     - 2,063
     - 881
     - 1,182
     - 334.1
     - 1,460
   * - ``slice_bank`` x 8, with the banks
     - 2,048
     - 520
     - 1,520
     - 275.2
     - 1,834
   * - ``slice_bist``
     - 116
     - 19
     - 97
     - 14.1
     - 91
   * - ``rpk_slice`` itself, and across unit borders in the level run
     - 17
     - 3
     - 14
     - 1.6
     - 6,443
   * - Slice, sum of the units
     - 45,033
     - 11,796
     - 33,229
     - 6,758.0
     - 44,441
   * - Slice, level run
     - 44,441
     - 11,796
     - 32,637
     - 6,701.5
     -
   * - ``top_dir``
     - 26,880
     - 4,152
     - 22,728
     - 3,719.0
     - 27,343
   * - ``top_keyq`` x 4, with the queues
     - 15,840
     - 4,468
     - 11,368
     - 2,300.8
     - 15,379
   * - ``top_xbar``
     - 9,467
     - 2,378
     - 7,089
     - 1,417.0
     - 7,136
   * - ``top_ws``
     - 4,342
     - 867
     - 3,475
     - 612.7
     - 4,449
   * - ``top_axil``
     - 395
     - 104
     - 291
     - 56.8
     - 396
   * - ``top_bist``
     - 293
     - 77
     - 216
     - 41.3
     - 267
   * - ``rpk_top`` itself, and across unit borders in the level run
     - 50
     - 9
     - 41
     - 6.0
     - 3,215
   * - Top, sum of the units
     - 57,267
     - 12,055
     - 45,208
     - 8,153.6
     - 58,185
   * - Top, level run
     - 58,185
     - 12,055
     - 46,126
     - 8,261.5
     -

Logic cells are the cells less the flops and the macros, and the cell area
leaves the macros out. The level run of the slice gives the freeze's 44,441
cells exactly. The level run of the top reads the timing view of the slice of
commit 4cf1e73 and gives 58,189 cells with the four slice instances, 32 more
than the count given for the freeze, which came from an earlier run on an
earlier view of the slice. The table leaves the slice instances out.

The units add up to the level runs within 2% in cells and 1.3% in cell area,
the slice 1.3% over its level run and the top 1.6% under it. In the level run
logic is optimized across unit borders, and what is built there is reported
under the level module itself. That is 6,443 cells in the slice and 3,207 at
the top, most of them inverters behind flops (3,339 and 3,082). The flops have
only an inverted output, and where a register is read in another unit its
inverter is built at the border. The level run also times each unit against its
real neighbours instead of a fixed 300 ps, which sizes some units up (the
directory by 463 cells) and others down. Alone, ``slice_sched`` misses its own
timing estimate by 68 ps on a path from ``slot_arrived`` to a bank address,
which in place starts at a register, and it is sized up for that.

The plan put about 46,600 cells of logic beside the slice's 11,400 flops, about
four for each flop. The slice has 32,637, or 2.8 for each flop, because most of
its flops are storage that is loaded whole. The egress buffer (5,184), the
ingress beat and key beat registers (792) and the bank read data registers
(512) are 55% of the flops. The buffer entries, the head register and the
ingress beat register sit behind clock gates and take their data straight from
the port, so they need no load mux. ``slice_egress`` thus has 0.8 logic cells
for each flop, most of them in the nine-to-one mux that loads the head
register. The logic is in ``slice_sched``, with 70% of the slice's logic cells.
For each of the eight banks and its 32 entries it gathers the requests by
destination slice and position into registers, and on the grant edge it
compares the destination of each entry, picks the oldest warp and then the
lowest lane group, and muxes the address and metadata of that entry to the
macro. The match itself is 2,722 cells. The pending-read tables hold 14 bits an
entry as planned (3,584 flops). The flops beyond the plan's lines are mostly
the registered requests (256) and the match's offers and priorities (418),
while the BIST controller and the collars have 27 flops against the 250
planned. The stage-1 crossbar turns eight 64-bit records and their metadata
through one-hot selects into its 576-bit register, about five logic cells for
each bit of it.

At the top the plan left about 22,000 cells of logic beside 9,800 flops. The
top has 46,126, and the directory synthesized by itself has 22,728 and 4,152
flops against the plan's 1,000. Its flops are the 32 entries (1,280, each with its
key, a 16-bit idle count, the lane count and the state), a four-beat input FIFO
(828, with the same-key matrix of the lanes in each beat), the three 217-bit
pass registers of the compare and assignment stages (651), the registered
compare results (about 580) and the four assignment ports (376). The compare of
the eight keys of a beat with the 32 entry keys and with the keys of the two
beats ahead (``top_dir_match``) is 8,910 cells alone, a third of the unit. The
rest assigns the lanes in lane order against the counts of all entries,
forwards the entries changed by the beats ahead, chooses the fullest entry to
close, compares 32 idle counts with ``IDLE_LIMIT``, and chooses the free entry
and moves the pointer of each source.

The key queues have 4,468 flops against 3,920 planned. Their write buffers hold
the keys only (2,048), because the tags go into the tag FIFO on arrival (1,664,
as planned), and each queue has a 128-bit read data register behind its macro
(512 in all) that the plan left out. Their logic is mostly the 32-to-1 read of
the tag FIFO, the drain mux of the write buffer, the load muxes of the buffer
and FIFO flops, and the muxes and 128-bit comparator of the collar. The stage-2
crossbar has the planned 2,304 stage-2 register bits, each loaded from one of
the four slices through a 4-to-1 mux, besides the credit counters and the
permission logic. ``top_ws`` counts for each of the 32 entries the records
taken at the four egress ports, up to 32 in a cycle, compares the count with
four times its lanes and keeps the order of completion with a 6-bit number for
each entry.

``BANKS`` stays at 8, the top of its range, because the slice is already under
its plan and fewer banks would take it further away. The corrected plan is the
synthesis at the freeze, rounded: 44,500 cells and 11,800 flops a slice, 58,200
cells and 12,100 flops for the top logic, and about 236,000 cells and 59,200
flops for the block, its 36 macros among the cells. The ceilings stay at
116,000 and 64,000 cells. The top therefore has about 5,800 cells (9%) left
below its ceiling and 745 flops below the scan bound, and a change to its RTL
must fit in both.

Commit 7912b4c adds the gate flop of the warp scheduler port. With it the top
synthesizes to 57,866 cells and 12,056 flops (level run with the same settings
and the same slice view, in ``build/h_area``), 323 cells fewer than the RTL of
the freeze. The directory accounts for 268 of them, though the change does not
touch it, so a small change elsewhere can move the count by about 0.5%. The
corrected plan stays as it is.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop is limited to 3% per rail in total. Because the drops of the
two levels add, the slice gets 1.0% for its M5 straps and the top 2.0% for its
mesh, which carries the current of all four slices across the die.

The IR analysis uses 1.5 mW per bank and 2.5 mW per key queue, 58 mW for the 36
macros. The views of these macros in the kit carry a placeholder clock energy
of 1.345 pJ per edge, which comes to about 6.5 mW for a bank with its two clock
pins and 3.2 mW for a key queue at 1.2 GHz. The power views that the flow and
sign-off read are therefore made at run time from the kit files, with the
internal power of the macros removed, and written into the build folder. The
estimates above are added per instance through ``macro_mw``. All power and IR
figures that rest on these macro models are estimates.

No more than 35% of the cells of either level may be SLVT.

Verification
------------

The testbench is self-checking and written from this specification and the
interface alone, against a reference model. The slices are tested where they
stand, inside the top. Each run checks these rules:

* Each record of an active thread leaves once, and no record of an inactive
  lane leaves.
* The four records of a thread land at one block, landing slot and lane, and
  a destination lane holds one thread.
* The threads of a destination warp all have its key, and lanes of one key
  beat that join one entry get increasing lanes in lane order.
* ``ws_done`` reports the entry, key and lane count of what left, and only
  after its last record was taken.
* No landing slot receives a record unless it was released to the block and
  not reported since.
* While a reset is asserted the ready outputs are low and no transfer is
  taken.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Traffic
     - Checks besides the rules above
   * - ``workload``
     - The four blocks in step, each warp with all 32 lanes active and a distinct
       key, egress always ready, slots released at once
     - ``FIGURE cycles_per_warp`` at most 4.0 and ``FIGURE slice_cycles_per_warp``
       at most 16.0 after warm-up. Gives the activity for power
   * - ``conflicts``
     - Random keys from a small set, random masks
     - Bank conflicts resolved without loss
   * - ``backpressure``
     - Random egress ready on all four blocks
     - Nothing lost or duplicated
   * - ``directory``
     - Directory full, flush by ``ws_flush`` and ``CONTROL.FLUSH``, idle close with a
       short ``IDLE_LIMIT``, a key with more than 32 threads, a warp with no active lane.
       Then ``IDLE_LIMIT`` written while a two-lane entry is idle: from 0 to 100
       after 530 cycles, from 5,000 to 50 after 330, from 1,000 to 5,000 after 330
     - The fullest entry closes on a miss, and the close rules. The idle entry
       closes within 20 cycles of the write's response in the first two cases
       and 4,600 to 4,700 cycles after it in the third
   * - ``core_reset``
     - Core reset alone in mid-warp, then an ingress beat and a release in the first
       cycle after ready returns. Core reset while completed warps hold landing slots
     - A beat without ``first`` is dropped, ``ws_drop`` is raised, no slot is written
       before it is released again
   * - ``axi_reset``
     - AXI4-Lite reset alone in mid-traffic, then an access in the first cycle after
       ready returns
     - Traffic undisturbed, registers back at their defaults
   * - ``registers``
     - All registers, an unmapped offset, a write to a read-only register, a
       core-side access during a core reset
     - Values and responses of the register map
   * - ``mbist``
     - MBIST over all 36 macros, then the BIST of a slice of its own outside the
       block. Then ``ws_drop`` offered when ``START`` is written, and left
       waiting through the test, taken during it, or taken around its end
     - All pass, ``FIGURE mbist_cycles`` below 12,000. The lone slice raises
       ``bist_done`` between 1,280 and 1,300 cycles after ``bist_run`` (March C-
       on 128 words, plus about 20), holds it while ``bist_run`` is high and drops
       it after. ``ws_drop_valid`` falls only when taken, and a drop is offered
       after the test if the first was taken while it ran
   * - ``mbist_fault``
     - A fault planted in one bank, then in one key queue
     - Only that macro's fail bit is set
   * - ``mbist_traffic``
     - MBIST started in mid-traffic. Then completions waiting on ``ws_done`` when
       ``START`` is written, and ``ws_done_ready`` raised 4 to 8 edges after the
       write goes in, so that takes fall on the edge at which the test clears
       the datapath and beside it
     - Traffic discarded, ``ws_drop`` raised, normal traffic after the test.
       ``COMPLETED`` grows by exactly the transfers seen on ``ws_done``
   * - ``keyq_backlog``
     - The directory stalled for lack of landing slots while one block keeps sending,
       then slots released while new key beats arrive. Then 32 rounds in which one
       block fills its eight warp slots with one-lane warps of one key, landing at
       positions 0 to 7 in warp-slot order
     - No key beat lost, all threads come out, every bank of each destination
       slice is read from every warp slot
   * - ``empty_warps``
     - Many warps with no active lane during a directory stall, then normal traffic
     - Nothing lost or mismatched

Assertions in the design check the pipeline in all runs:

* Credit conservation. For each destination, the credits, the permissions in
  flight, and the beats delivered but not yet reported on ``tk_valid`` add up
  to nine, and no counter goes below 0 or above 9.
* Stage-2 routing. The destination carried by a beat equals the destination
  that the stage-2 mux feeds.
* Grant to write. Each permission to source ``s`` is met by a beat from ``s``
  at the stage-2 register ``S2_DEPTH`` edges later, and no beat arrives
  otherwise, which bounds grant to write at five edges.
* No write into a full egress buffer, key queue write buffer or tag FIFO.

Scripts of the project cover what the sign-off command does not:

* A scan shift simulation of the routed netlists through all 40 chains, with
  the inversion of each chain. A broken chain must make it fail.
* A short four-state simulation in which no control output is unknown after
  reset.
* MBIST of the whole routed netlist (the top's and four copies of the slice's),
  started and read only through AXI4-Lite, with each macro's result checked,
  faults planted in each slice and in the key queues, and traffic after the
  test. It also runs with delays from the routed parasitics at SS and FF. A
  tied fail bit, a tied data bit and too short a clock must make it fail.
* Flat timing across both levels with extracted parasitics, in ``func``,
  ``mbist`` and ``shift`` at the slow and fast corners. The ``shift`` report is
  checked for the registers behind clock gates.
* A check of the placed design and the settings of the flow against the
  floorplan and scan targets: slice utilization, die ratio 1.4 within 2%,
  channels of at most 12 um, an empty keep-out, pin sides, macro orientations
  R0, R180, MX and MY only, eight chains of at most 1,600 flops per level,
  routing layers and the SLVT share. It runs in CI, and a bad case kept with
  the tests must make it fail.

One mutant of sign-off's draw survives the slice's testbench, and we keep it
as it is. An inverted bit of ``tk_slot`` in an idle cycle is not seen, because
``tk_slot`` is defined only for the lanes that ``tk_lane_valid`` marks in a
cycle with ``tk_valid``, and the top reads it only there. It comes from the
mutant runs of commit 84df611.

In the top, bit 20 of ``COMPLETED`` held at 0 survives the testbench and is
caught by a second bench of the top, ``rpk_count_tb``. ``COMPLETED`` has no
preset and clears only at a core reset, so bit 20 first rises after 1,048,576
reports on ``ws_done``. Reaching it takes over 2 million core cycles, while all
runs of the testbench together must stay within about 40 s. The second bench
has one run. Each lane group of its warps is active with a key of its own and
``IDLE_LIMIT`` is 1, so that every key beat becomes a destination warp of eight
lanes that closes on the next cycle. The block then reports a warp every two
cycles, as fast as ``ws_done`` goes, against four for warps of 32 lanes. The
run sends 65,540 warps from each block and checks the key and lane count of each
of the 1,048,640 reports, the records taken at egress, and ``COMPLETED`` every
65,536 cycles and at the end, where it must equal the count with bit 20 set. It
takes 2,097,496 core cycles and 144 s of simulation. In the top's mutant check
of commit eaea3dc it catches the mutant, whose ``COMPLETED`` reads 0x00000040
at the end instead of 0x00100040, and the top's 30 mutants are all caught.
The bench makes that check 920 s long instead of 584 s, and the coverage check
265 s instead of 151 s.
Sign-off counts this bench for coverage and mutants but not at a release, so a
release run still lists the mutant as a survivor, with 29 of 30 caught against
a bar of 26.

The sign-off command checks both levels for the testbench on RTL and netlists,
coverage, mutants, equivalence, clock-domain crossings, timing in all modes at
the slow and fast corners, port budgets, electrical rules, layout, power grid
and IR drop, DRC and LVS.
