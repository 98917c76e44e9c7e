Maconel-RPK interface
=====================

Maconel-RPK takes the thread payloads of four processing blocks, groups the
threads by their 16-bit hit-shader key into destination warps, and streams each
destination warp back out to the processing block that owns its landing slot.
This document gives what is seen at the ports of ``rpk_top`` and at the ports
of the hardened slice ``rpk_slice``, with enough detail to verify the block
from it.

Every port on the core side is sampled and driven on the rising edge of
``clk``. A transfer happens on an edge where both ``valid`` and ``ready`` are
high. Once ``valid`` is high it stays high, with its payload unchanged, until
the transfer. ``ready`` may depend on ``valid`` in neither direction, and may
rise and fall at any time.

Terms
-----

record
   64 bits of a thread's payload. Every thread has four records, numbered 0 to 3.
lane group
   Lanes ``8g`` to ``8g+7`` of a warp, for ``g`` from 0 to 3.
key beat
   The keys and active mask of one lane group, eight keys of 16 bits.
directory entry
   One of 32 destination warps under assembly. Entry ``e`` always lands in
   landing slot ``e mod 8`` of processing block ``e / 8``.
landing slot
   A place for one destination warp at a processing block. The warp scheduler
   owns the landing slots and lends them to the block (a grant).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 600 MHz, rising edge aligned with every second rising edge of ``clk``.
   * - ``test_clk``
     - in
     - Test clock, 100 MHz, asynchronous to the others. Used only with ``test_mode`` high.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Needs at least 4 ``clk`` cycles low.
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low, asynchronous assertion. Needs at least 4 ``axi_clk`` cycles low.
   * - ``test_mode``
     - in
     - Static. High replaces ``clk`` and ``axi_clk`` by ``test_clk``.
   * - ``scan_en``
     - in
     - Scan shift enable, high to shift.
   * - ``scan_in[39:0]``
     - in
     - Scan chain inputs. Chains 8s to 8s+7 are in slice ``s``, chains 32 to 39 at the top.
   * - ``scan_out[39:0]``
     - out
     - Scan chain outputs, same numbering.

A reset is taken asynchronously and released synchronously, two core cycles
(or two ``axi_clk`` cycles) after the pin rises, plus two more for the release
to reach every register. From the moment the pin falls, every ready output of
that domain is low, and so is every valid output. This and the start of MBIST
(see *MBIST*) are the two cases in which a valid output falls before its
transfer. The first transfer can be
accepted on the edge at which the ready output is first high again.

Core reset alone
   Every warp in the slices, every key in the key queues, every directory entry
   and every landing slot grant is dropped, and the egress buffers are emptied.
   AXI4-Lite registers on the AXI4-Lite side keep their values. An AXI4-Lite
   access to a core-side register while the core is in reset completes with
   SLVERR, returns 0 on a read, and changes nothing. Until the fifth core edge
   after ``rst_n`` rises, a core-side access may complete with either
   response, and a read returns 0. After the release the block holds no
   landing slot and raises ``ws_drop_valid``.

AXI4-Lite reset alone
   The AXI4-Lite registers return to their defaults and any access in
   progress is abandoned. Traffic on the core side continues undisturbed,
   with the idle limit back at its default.

Ingress (``pbN_in_``)
---------------------

One port for each processing block ``N`` from 0 to 3, on the north edge for
blocks 0 and 1 and the south edge for 2 and 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pbN_in_valid``
     - 1
     - Beat valid.
   * - ``pbN_in_ready``
     - 1
     - Beat accepted on this edge if valid.
   * - ``pbN_in_first``
     - 1
     - First beat of a warp.
   * - ``pbN_in_data``
     - 512
     - Eight records, bits ``64k+63:64k`` belong to lane ``8g+k``.
   * - ``pbN_in_key``
     - 128
     - Eight keys on beats 0 to 3, bits ``16k+15:16k`` belong to lane ``8g+k``.
   * - ``pbN_in_mask``
     - 8
     - Active lanes on beats 0 to 3, bit ``k`` for lane ``8g+k``.

A warp is exactly 16 beats. Beat ``i`` carries record ``i / 4`` of lane group
``g = i mod 4``. Beat 0 has ``first`` set and no other beat does. Keys and mask
are read on beats 0 to 3 and ignored on the others. The records of inactive
lanes are carried but never leave the block.

``ready`` is low only while the core is in reset, while MBIST runs, and near a
warp boundary when the slice has none of its eight warp slots free. Because
``ready`` is a register decided a beat ahead, it can already drop for beat 15
of the warp in flight, and it stays low until a slot is free again; the
source must then hold beat 15 and send it later. After a core
reset the slice accepts and drops beats until one with ``first`` set, so a warp
cut by the reset is dropped whole. A beat with ``first`` set in the middle of a
warp is taken as the next beat of that warp.

Egress (``pbN_out_``)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pbN_out_valid``
     - 1
     - Beat valid.
   * - ``pbN_out_ready``
     - 1
     - Beat taken on this edge if valid.
   * - ``pbN_out_data``
     - 512
     - Eight record positions of 64 bits.
   * - ``pbN_out_lane_valid``
     - 8
     - Bit ``k`` set when position ``k`` holds a record.
   * - ``pbN_out_slot``
     - 24
     - Landing slot of position ``k`` in bits ``3k+2:3k``.
   * - ``pbN_out_group``
     - 16
     - Destination lane group of position ``k`` in bits ``2k+1:2k``.
   * - ``pbN_out_record``
     - 16
     - Record number of position ``k`` in bits ``2k+1:2k``.

Position ``k`` carries record ``pbN_out_record[2k+1:2k]`` of lane
``8 * pbN_out_group[2k+1:2k] + k`` of the destination warp in landing slot
``pbN_out_slot[3k+2:3k]``. A beat can mix records of several destination
warps, and at least one position of every beat is valid. The order of records
is free, both within a destination warp and between warps: the block
guarantees only that every record of every active thread leaves exactly once,
at the destination warp, lane and record number that the directory gave it.

Warp scheduler (``ws_``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ws_rel_valid``, ``ws_rel_ready``
     - 1, 1
     - Release of a landing slot to the block.
   * - ``ws_rel_entry``
     - 5
     - The directory entry, ``8N + slot`` for slot ``slot`` of block ``N``.
   * - ``ws_flush_valid``, ``ws_flush_ready``
     - 1, 1
     - Close every open destination warp.
   * - ``ws_done_valid``, ``ws_done_ready``
     - 1, 1
     - A destination warp is complete and its landing slot returns to the warp scheduler.
   * - ``ws_done_entry``
     - 5
     - Its directory entry.
   * - ``ws_done_key``
     - 16
     - Its key.
   * - ``ws_done_count``
     - 6
     - Its number of lanes, 1 to 32. Lanes 0 to count-1 are filled.
   * - ``ws_drop_valid``, ``ws_drop_ready``
     - 1, 1
     - The block has dropped every landing slot grant.

The block holds a landing slot from a release that it takes until the
completion of that slot's destination warp is taken on ``ws_done``. A release
is taken only for an entry that the block does not hold: one never released
since the last core reset or MBIST, or one whose completion has been reported.
A release for an entry that the block holds (free, open, or closed and not yet
reported) is accepted on the port and ignored, and so is a release on the edge
at which its entry's completion is taken. A release acts in the directory one
cycle after it is taken. A flush acts two cycles after it is taken, or, if a
key beat is then being assigned in several passes, two cycles after that beat
has finished its passes. A beat that waits for a free entry does not hold a
flush back.

``ws_done_valid`` rises only after every record of that destination warp has
been taken at the egress port. Completions are reported one at a time, in the
order in which their last records are taken, and the order among warps that
finish on the same edge is free.

``ws_drop_valid`` rises after a core reset ends and after MBIST ends, and stays
high until taken, across MBIST too. One that is still offered when MBIST ends
stands for the drop of its end. The warp scheduler must then treat every landing slot as
its own and release the ones that it wants the block to use. ``ws_rel_ready``
and ``ws_flush_ready`` are low in reset and while MBIST runs.

Directory behaviour
-------------------

Each key beat assigns its active lanes, in increasing lane order, to
destination warps. A lane whose key matches an open entry takes that entry's
next lane. A lane whose key matches no open entry opens a free entry that the
block holds, and its destination block is chosen by a rotation kept for each
source block. The pointer of source ``s`` starts at ``s`` after a core reset
and after MBIST. An
opening goes to the first block at or after the pointer, in increasing order
modulo 4, in which a free entry is held, and the pointer then moves to the
block after the one chosen. With free entries everywhere, the ``k``-th opening
for source ``s`` goes to block ``(s + k) mod 4``. In
the chosen block the lowest free landing slot is taken. Two lanes of one key
beat with the same key go to the same entry, in lane order, until it is full.
A key beat that needs more than one opening is assigned in several passes, one
for each further opening, and a beat with more distinct missing keys than free
entries one lane a pass. A flush, a time-out or an eviction can act between the
passes of one beat, and a later lane whose entry it closed opens a new one.

An entry closes when:

* it reaches 32 lanes (the next lane with that key opens a new entry),
* a flush arrives on ``ws_flush`` or through the ``CONTROL`` register,
* no lane has joined it for ``IDLE_LIMIT`` core cycles (no timeout when 0),
* a lane misses and no free entry is held, which closes the open entry with the
  most lanes (the lowest entry number among equals). The key beat then waits
  until an entry is free, and closes no further entry while it waits. While it
  waits, the directory assigns no other key beat, of any source.

A key beat with no active lane is never sent to the directory, so a warp
whose lanes are all inactive leaves the block without effect.

AXI4-Lite (``s_axi_``)
----------------------

An AXI4-Lite slave on ``axi_clk`` with 12-bit addresses and 32-bit data.
``awprot`` and ``arprot`` are ignored. Every access is a single word, and
address bits 1:0 are ignored. Reads
and writes are handled independently and their relative order is free. A write
applies the bytes whose strobe is set, and a pulse bit acts only when its
byte's strobe is set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - AXI
     - RO
     - 0x52504B02
     - Block identification. Bits 31:8 read 0x52504B. Bits 7:0 are the
       layout revision, which a metal-only change can set (0x01 in the base
       layers, 0x02 in release 1.2).
   * - 0x004
     - ``CONTROL``
     - core
     - WO
     - 0
     - Bit 0 ``FLUSH``: closes every open entry. Reads 0.
   * - 0x008
     - ``IDLE_LIMIT``
     - AXI
     - RW
     - 0x00000100
     - Bits 15:0, idle close time in core cycles, 0 for none.
   * - 0x00C
     - ``STATUS``
     - core
     - RO
     - 0
     - Bits 5:0 open entries, bits 13:8 entries held, bit 16 MBIST running.
   * - 0x010
     - ``MBIST_CONTROL``
     - core
     - WO
     - 0
     - Bit 0 ``START``: starts MBIST. Ignored while it runs.
   * - 0x014
     - ``MBIST_STATUS``
     - core
     - RO
     - 0
     - Bit 0 running, bit 1 done, bit 2 any macro failed.
   * - 0x018
     - ``MBIST_FAIL_BANKS``
     - core
     - RO
     - 0
     - Bit ``8s+b`` set when bank ``b`` of slice ``s`` failed.
   * - 0x01C
     - ``MBIST_FAIL_QUEUES``
     - core
     - RO
     - 0
     - Bit ``q`` set when key queue ``q`` failed.
   * - 0x020
     - ``COMPLETED``
     - core
     - RO
     - 0
     - Destination warps reported on ``ws_done`` since reset, wrapping.

Bits that the table does not name, and the write-only registers, read 0. A
read or write of an unmapped offset completes with SLVERR. A write to a
read-only register is ignored and completes with OKAY. A core-side register
accessed while the core is in reset completes with SLVERR. A write takes
effect on the core side within 8 core cycles of its response.

MBIST
-----

Software empties the block, writes ``START``, and polls ``MBIST_STATUS`` until
done. The test runs a March test over all 36 macros at once and overwrites
them. While it runs, the ingress ports and ``ws_rel_ready`` are low, no
destination warp is assembled or reported, and the egress ports send nothing.
When it ends, the datapath is cleared as by a core reset (every warp, key,
entry and grant dropped) and ``ws_drop_valid`` rises. Traffic present when
``START`` arrives is discarded, and egress beats and a completion that were
offered are withdrawn. A core reset ends the test and clears its result. An
AXI4-Lite reset alone leaves the test running. The result stays in the fail registers until
the next start or core reset. A test from start to done takes under 12,000
core cycles, AXI4-Lite accesses included.

Slice ports (``rpk_slice``)
---------------------------

The slice is hardened once and placed four times. Its ports are for the top
only. Every input goes to a register of the slice, after at most a shallow
gate, and every output comes from one.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Description
   * - Clock and test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``rst_n`` is the core reset after the top's synchronizer, synchronous.
   * - Ingress
     - ``in_*``
     - As ``pbN_in_*``, wired through the top.
   * - Egress
     - ``out_*``
     - As ``pbN_out_*``, wired through the top.
   * - Key beats
     - ``key_valid``, ``key_keys[127:0]``, ``key_mask[7:0]``, ``key_slot[2:0]``, ``key_group[1:0]``
     - One key beat with its source warp slot and lane group. No back-pressure.
       Sent only with at least one mask bit set.
   * - Assignments
     - ``asg_valid``, ``asg_slot[2:0]``, ``asg_group[1:0]``, ``asg_mask[7:0]``, ``asg_dest[79:0]``
     - Destination of lane ``k`` of one key beat in ``asg_dest[10k+9:10k]``
       as {destination slice, landing slot, lane}, for the lanes set in
       ``asg_mask``. A key beat's lanes can be assigned over several messages,
       each lane exactly once, and only lanes that were active.
   * - Permission
     - ``perm_valid``, ``perm_dest[1:0]``
     - The slice may send one stage-2 beat to slice ``perm_dest``.
   * - Stage 2 out
     - ``s2o_sent``, ``s2o_dest[1:0]``, ``s2o_data[575:0]``
     - The beat sent under a permission, ``SLICE_PERM_DEPTH`` edges after it was sampled.
   * - Stage 2 in
     - ``s2i_valid``, ``s2i_data[575:0]``
     - A beat for this slice's egress buffer.
   * - Taken
     - ``tk_valid``, ``tk_lane_valid[7:0]``, ``tk_slot[23:0]``
     - One cycle after an egress beat is taken: one credit, and the positions taken.
   * - MBIST
     - ``bist_run``, ``bist_done``, ``bist_fail[7:0]``
     - ``bist_run`` rises to start the slice's test and falls to end it.

A stage-2 beat holds eight positions. Position ``k`` has its record in bits
``64k+63:64k`` and its {valid, landing slot, lane group, record} in bits
``512+8k+7:512+8k``. An assignment or permission sent by the top is always
taken. A stage-2 beat with no valid position is an empty beat, and returns its
credit.
