// Reference model, stimulus drivers and scoreboard of the Maconel-RPK testbench
package rpk_tb_pkg;

  localparam int BLOCKS = 4;
  localparam int LANES = 32;
  localparam int ENTRIES = 32;
  localparam int SLOTS = 8;
  localparam int BEATS = 16;

  // error reporting
  int errors = 0;
  int cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (finished)
      return;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == 41)
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // xorshift generator, so that every simulator draws the same sequence
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function bit percent(int unsigned chance);
      if (chance >= 100)
        return 1'b1;
      return below(100) < chance;
    endfunction
  endclass

  // Record contents
  //
  // Every record carries {warp id, source block, record, lane, active} in its
  // upper word and a hash of it in the lower word, so any egress record names
  // its source and a corrupted or misrouted one is seen at once.
  function automatic bit [31:0] mix(bit [31:0] value);
    value ^= value >> 16;
    value *= 32'h7FEB352D;
    value ^= value >> 15;
    value *= 32'h846CA68B;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic bit [63:0] record_tag(int warp_id, int block, int lane, int record, bit active);
    bit [31:0] head;
    head = {warp_id[21:0], block[1:0], record[1:0], lane[4:0], active};
    return {head, mix(head)};
  endfunction

  // One source warp
  class Warp;
    int id;
    int block;
    bit [15:0] keys [LANES];
    bit [31:0] mask;
    int extra_first = -1;
    int beats_taken = 0;
    int beat_cycle [BEATS];
    bit dead = 1'b0;
    int records_left = 0;
    int empty_cycle = -1;
    bit [3:0] taken [LANES];
    int destination_entry [LANES];
    int destination_generation [LANES];
    int destination_lane [LANES];
    int first_out [LANES];

    function new(int id, int block);
      this.id = id;
      this.block = block;
      mask = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = 16'h0;
        taken[lane] = 4'b0;
        destination_entry[lane] = -1;
        destination_generation[lane] = -1;
        destination_lane[lane] = -1;
        first_out[lane] = -1;
      end
    endfunction

    function int active_lanes();
      return $countones(mask);
    endfunction

    function bit complete();
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && taken[lane] != 4'hF)
          return 1'b0;
      return 1'b1;
    endfunction

    // Keys and mask are driven inverted on beats 4 to 15, which the block must ignore.
    function void beat(int index, output bit [511:0] data, output bit [127:0] key, output bit [7:0] lanes);
      int group = index % 4;
      int record = index / 4;
      for (int k = 0; k < 8; k++) begin
        int lane = 8 * group + k;
        data[64 * k +: 64] = record_tag(id, block, lane, record, mask[lane]);
        key[16 * k +: 16] = record == 0 ? keys[lane] : ~keys[lane];
        lanes[k] = record == 0 ? mask[lane] : ~mask[lane];
      end
    endfunction
  endclass

  // One destination warp from its first record to its completion
  class Incarnation;
    int entry;
    int generation;
    bit [15:0] key;
    int count = 0;
    int first_cycle;
    int done_cycle = -1;
  endclass

  // Scoreboard
  //
  // The block's state that is visible at the ports: which landing slots it
  // holds, and for each held entry the threads that have arrived in it. The
  // directory's choices are learned from the egress records and then held
  // to the rules that the interface fixes.
  class Board;
    Warp warps [$];
    bit held [ENTRIES];
    int generation [ENTRIES];
    int lane_warp [ENTRIES][LANES];
    int lane_source [ENTRIES][LANES];
    int records [ENTRIES];
    int last_record_cycle [ENTRIES];
    Incarnation current [ENTRIES];
    Incarnation history [$];

    int outstanding = 0;
    int completed = 0;
    int latest_reported_record = -1;
    bit drop_expected = 1'b0;
    bit drop_carried = 1'b0;
    int drops = 0;

    // turns at a contended position
    bit turns_checked = 1'b0;
    int last_bank [BLOCKS][8];
    int last_cycle [BLOCKS][8];
    int started [BLOCKS][BLOCKS][8][$];
    int turns = 0;

    // statistics
    int records_out = 0;
    int dones = 0;
    int releases_taken = 0;
    int releases_ignored = 0;
    int beats_in = 0;

    function new();
      for (int e = 0; e < ENTRIES; e++) begin
        held[e] = 1'b0;
        generation[e] = 0;
        clear_entry(e);
      end
      clear_turns();
    endfunction

    function void clear_turns();
      foreach (last_cycle[source, position])
        last_cycle[source][position] = -1;
      foreach (started[source, destination, position])
        started[source][destination][position].delete();
    endfunction

    function void clear_entry(int e);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_warp[e][lane] = -1;
        lane_source[e][lane] = -1;
      end
      records[e] = 0;
      last_record_cycle[e] = -1;
      current[e] = null;
    endfunction

    function Warp new_warp(int block);
      Warp w = new(warps.size(), block);
      warps.push_back(w);
      return w;
    endfunction

    function int held_count();
      int count = 0;
      for (int e = 0; e < ENTRIES; e++)
        count += held[e];
      return count;
    endfunction

    // held entries with records whose completion has not been taken
    function int unreported();
      int count = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (held[e] && records[e] > 0)
          count++;
      return count;
    endfunction

    function bit idle();
      return outstanding == 0 && unreported() == 0;
    endfunction

    // ingress
    function void ingress_beat(Warp w, int index);
      beats_in++;
      if (w.dead)
        return;
      if (index == 0) begin
        outstanding += 4 * w.active_lanes();
        w.records_left = 4 * w.active_lanes();
      end
      w.beat_cycle[index] = cycle;
      w.beats_taken = index + 1;
      if (index == BEATS - 1 && w.records_left == 0)
        w.empty_cycle = cycle;
    endfunction

    // egress
    function void egress_beat(int block, bit [511:0] data, bit [7:0] lane_valid, bit [23:0] slot,
                              bit [15:0] group, bit [15:0] record);
      if (lane_valid == 8'h0)
        fail($sformatf("pb%0d_out beat with no valid position", block));
      for (int k = 0; k < 8; k++)
        if (lane_valid[k])
          egress_record(block, k, slot[3 * k +: 3], group[2 * k +: 2], record[2 * k +: 2], data[64 * k +: 64]);
    endfunction

    function void egress_record(int block, int position, int slot, int group, int record, bit [63:0] data);
      int e = 8 * block + slot;
      int destination_lane = 8 * group + position;
      bit [31:0] head = data[63:32];
      int id = head[31:10];
      int source = head[9:8];
      int number = head[7:6];
      int lane = head[5:1];
      Warp w;
      string where;

      where = $sformatf("pb%0d_out position %0d (entry %0d lane %0d record %0d)", block, position, e, destination_lane, record);
      records_out++;
      if (data[31:0] != mix(head) || id >= warps.size()) begin
        fail($sformatf("%s: record %h is not one that was sent", where, data));
        return;
      end
      w = warps[id];
      where = $sformatf("%s from warp %0d of pb%0d lane %0d record %0d", where, id, source, lane, number);
      if (w.block != source) begin
        fail($sformatf("%s: wrong source block", where));
        return;
      end
      if (number != record) begin
        fail($sformatf("%s: record number field %0d disagrees with the record", where, record));
        return;
      end
      if (!head[0] || !w.mask[lane]) begin
        fail($sformatf("%s: record of an inactive lane left the block", where));
        return;
      end
      if (w.dead) begin
        fail($sformatf("%s: record of a warp dropped by reset or MBIST left the block", where));
        return;
      end
      if (4 * number + lane / 8 >= w.beats_taken) begin
        fail($sformatf("%s: record left before its ingress beat was taken", where));
        return;
      end
      if (!held[e]) begin
        fail($sformatf("%s: landing slot not held by the block", where));
        return;
      end
      if (w.taken[lane][number]) begin
        fail($sformatf("%s: record left twice", where));
        return;
      end

      if (w.destination_entry[lane] < 0) begin
        if (lane_warp[e][destination_lane] >= 0) begin
          fail($sformatf("%s: destination lane already holds warp %0d lane %0d", where,
                         lane_warp[e][destination_lane], lane_source[e][destination_lane]));
          return;
        end
        if (current[e] == null) begin
          current[e] = new();
          current[e].entry = e;
          current[e].generation = generation[e];
          current[e].key = w.keys[lane];
          current[e].first_cycle = cycle;
        end else if (current[e].key != w.keys[lane]) begin
          fail($sformatf("%s: key %h joined a destination warp of key %h", where, w.keys[lane], current[e].key));
        end
        lane_warp[e][destination_lane] = id;
        lane_source[e][destination_lane] = lane;
        w.destination_entry[lane] = e;
        w.destination_generation[lane] = generation[e];
        w.destination_lane[lane] = destination_lane;

        // lanes of one key beat keep their order within an entry
        for (int other = 8 * (lane / 8); other < 8 * (lane / 8) + 8; other++)
          if (other != lane && w.destination_entry[other] == e && w.destination_generation[other] == generation[e])
            if ((other < lane) != (w.destination_lane[other] < destination_lane))
              fail($sformatf("%s: lanes %0d and %0d of one key beat joined entry %0d as lanes %0d and %0d",
                             where, other, lane, e, w.destination_lane[other], destination_lane));
      end else if (w.destination_entry[lane] != e || w.destination_generation[lane] != generation[e] ||
                   w.destination_lane[lane] != destination_lane) begin
        fail($sformatf("%s: the thread's earlier records went to entry %0d lane %0d", where,
                       w.destination_entry[lane], w.destination_lane[lane]));
        return;
      end

      if (turns_checked)
        check_turns(block, position, w, lane);
      if (w.first_out[lane] < 0)
        w.first_out[lane] = cycle;
      w.taken[lane][number] = 1'b1;
      w.records_left--;
      if (w.records_left == 0)
        w.empty_cycle = cycle;
      records[e]++;
      last_record_cycle[e] = cycle;
      outstanding--;
    endfunction

    // Banks of one source slice that ask for the same destination position
    // are served in turn, by a priority that rotates past the bank last
    // served. With egress always ready every beat leaves a fixed time after
    // its grant, so the egress order is the grant order. A thread with some
    // records out and some to come was asking all along. When a position
    // passes from bank u to bank v, such a thread of a bank after u and
    // before v in rotation order, whose first record left before u's turn,
    // was skipped. The next turn is judged only four cycles on, after the
    // priority has moved.
    function void check_turns(int destination, int position, Warp w, int lane);
      int source = w.block;
      int bank = lane % 8;
      int previous = last_bank[source][position];
      int since = last_cycle[source][position];
      int thread;

      if (since >= 0 && cycle - since >= 4) begin
        turns++;
        for (int i = started[source][destination][position].size() - 1; i >= 0; i--) begin
          Warp other;
          int other_lane;
          int other_bank;
          int step;
          thread = started[source][destination][position][i];
          other = warps[thread / LANES];
          other_lane = thread % LANES;
          other_bank = other_lane % 8;
          step = (other_bank - previous + 8) % 8;
          if (other.first_out[other_lane] < since && other_bank != bank &&
              (previous == bank || (step > 0 && step < (bank - previous + 8) % 8))) begin
            fail($sformatf("pb%0d position %0d: slice %0d passed from bank %0d to bank %0d while bank %0d waited (warp %0d lane %0d)",
                           destination, position, source, previous, bank, other_bank, other.id, other_lane));
            started[source][destination][position].delete(i);
          end
        end
      end
      last_bank[source][position] = bank;
      last_cycle[source][position] = cycle;

      thread = w.id * LANES + lane;
      if (w.first_out[lane] < 0) begin
        started[source][destination][position].push_back(thread);
      end else if ($countones(w.taken[lane]) == 3) begin
        foreach (started[source][destination][position][i])
          if (started[source][destination][position][i] == thread) begin
            started[source][destination][position].delete(i);
            break;
          end
      end
    endfunction

    // ws_done
    //
    // Called when a completion is first seen, before the records of the
    // coming edge are counted, so every record must already have been taken.
    function void done_visible(int e, bit [15:0] key, int count);
      if (!held[e]) begin
        fail($sformatf("ws_done for entry %0d, which the block does not hold", e));
        return;
      end
      if (count < 1 || count > 32)
        fail($sformatf("ws_done entry %0d with count %0d", e, count));
      if (records[e] != 4 * count)
        fail($sformatf("ws_done entry %0d count %0d raised with %0d of %0d records taken", e, count,
                       records[e], 4 * count));
    endfunction

    function void done_taken(int e, bit [15:0] key, int count);
      if (!held[e])
        return;
      if (current[e] == null) begin
        fail($sformatf("ws_done entry %0d key %h count %0d, but no record reached it", e, key, count));
      end else begin
        if (current[e].key != key)
          fail($sformatf("ws_done entry %0d key %h, its records carried key %h", e, key, current[e].key));
        for (int lane = 0; lane < LANES; lane++)
          if ((lane < count) != (lane_warp[e][lane] >= 0))
            fail($sformatf("ws_done entry %0d count %0d, lane %0d %s", e, count, lane,
                           lane < count ? "is empty" : "is filled"));
        if (records[e] != 4 * count)
          fail($sformatf("ws_done entry %0d count %0d taken with %0d records", e, count, records[e]));

        // A full entry completes on its last record; no earlier report may have
        // a later last record. Entries closed early complete at an unseen time.
        if (count == 32 && latest_reported_record > last_record_cycle[e])
          fail($sformatf("ws_done entry %0d (last record at %0d) reported after a warp whose last record was at %0d",
                         e, last_record_cycle[e], latest_reported_record));
        if (last_record_cycle[e] > latest_reported_record)
          latest_reported_record = last_record_cycle[e];

        current[e].count = count;
        current[e].done_cycle = cycle;
        history.push_back(current[e]);
      end
      held[e] = 1'b0;
      generation[e]++;
      clear_entry(e);
      completed++;
      dones++;
    endfunction

    // ws_rel
    function void release_taken(int e);
      if (held[e]) begin
        releases_ignored++;
        return;
      end
      held[e] = 1'b1;
      clear_entry(e);
      releases_taken++;
    endfunction

    // Core reset or MBIST: every warp that has entered is lost, and so is
    // every grant. A warp whose first beat is still waiting is not.
    function void drop_all(bit core_reset);
      foreach (warps[i])
        if (warps[i].beats_taken > 0)
          warps[i].dead = 1'b1;
      for (int e = 0; e < ENTRIES; e++) begin
        held[e] = 1'b0;
        generation[e]++;
        clear_entry(e);
      end
      outstanding = 0;
      latest_reported_record = -1;
      clear_turns();

      // A drop still offered when MBIST starts stays offered. Taken while the
      // test runs it is the earlier one, and MBIST owes a drop of its own.
      // Still offered at the end, it stands for both.
      drop_carried = !core_reset && drop_expected;
      drop_expected = 1'b1;
      if (core_reset)
        completed = 0;
    endfunction

    function void drop_taken();
      if (!drop_expected)
        fail("ws_drop without a core reset or MBIST before it");
      drop_expected = 1'b0;
      drop_carried = 1'b0;
      drops++;
    endfunction

    function void carried_drop_taken();
      drop_carried = 1'b0;
      drops++;
    endfunction

    // end of run
    function void final_check();
      int missing = 0;
      foreach (warps[i]) begin
        Warp w = warps[i];
        if (w.dead || w.beats_taken < BEATS || w.complete())
          continue;
        missing++;
        if (missing <= 8)
          for (int lane = 0; lane < LANES; lane++)
            if (w.mask[lane] && w.taken[lane] != 4'hF) begin
              fail($sformatf("warp %0d of pb%0d lane %0d key %h: records %b never left", w.id, w.block, lane,
                             w.keys[lane], ~w.taken[lane]));
              break;
            end
      end
      if (missing > 0)
        fail($sformatf("%0d warps did not leave completely", missing));
      for (int e = 0; e < ENTRIES; e++)
        if (held[e] && records[e] > 0)
          fail($sformatf("entry %0d holds %0d records but its completion never came", e, records[e]));
      if (drop_expected)
        fail("ws_drop never came after the last core reset or MBIST");
    endfunction

    // completed destination warps of one key, in order of completion
    function void find_key(bit [15:0] key, ref Incarnation found [$]);
      found.delete();
      foreach (history[i])
        if (history[i].key == key)
          found.push_back(history[i]);
    endfunction
  endclass

  // Ingress driver of one processing block
  class Source;
    int block;
    Warp queue [$];
    Warp current;
    int beat = 0;
    bit presenting = 1'b0;
    bit paused = 1'b0;
    int gap_percent = 0;

    // on a core reset: keep sending the cut warp's beats, or leave it
    bit continue_after_reset = 1'b0;

    bit valid = 1'b0;
    bit first = 1'b0;
    bit [511:0] data = '0;
    bit [127:0] key = '0;
    bit [7:0] mask = '0;
    int beats_accepted = 0;

    // warps that may still hold a warp slot
    Warp resident [$];

    function new(int block);
      this.block = block;
    endfunction

    // A slot frees once the warp has arrived and its records have been read.
    // Reads come well ahead of egress, so a warp counts until a few cycles
    // after its last record left, or after its last beat when it has none.
    function int slots_held();
      for (int i = resident.size() - 1; i >= 0; i--)
        if (resident[i].dead || (resident[i].empty_cycle >= 0 && cycle - resident[i].empty_cycle > 4))
          resident.delete(i);
      return resident.size();
    endfunction

    function bit busy();
      return current != null || queue.size() > 0;
    endfunction

    function void drive(Random random);
      if (presenting)
        return;
      valid = 1'b0;
      if (current == null) begin
        if (paused || queue.size() == 0)
          return;
        current = queue.pop_front();
        beat = 0;
      end
      if (gap_percent > 0 && random.percent(gap_percent))
        return;
      current.beat(beat, data, key, mask);
      first = beat == 0 || beat == current.extra_first;
      valid = 1'b1;
      presenting = 1'b1;
    endfunction

    function void accepted(Board board);
      board.ingress_beat(current, beat);
      if (beat == 0 && !current.dead)
        resident.push_back(current);
      beats_accepted++;
      presenting = 1'b0;
      beat++;
      if (beat == BEATS)
        current = null;
    endfunction

    function void core_reset();
      if (current == null || current.beats_taken == 0 || continue_after_reset)
        return;
      current = null;
      presenting = 1'b0;
      valid = 1'b0;
    endfunction
  endclass

  // Warp scheduler
  class Scheduler;
    int queue [$];
    bit presenting = 1'b0;
    int entry = 0;
    int wait_cycles = 0;
    int delay_max = 0;
    bit auto_release = 1'b1;
    bit withheld [ENTRIES];
    bit paused = 1'b0;
    int done_percent = 100;
    bit done_hold = 1'b0;
    bit drop_ready = 1'b1;
    bit flush_request = 1'b0;
    bit flush_valid = 1'b0;

    function new();
      foreach (withheld[e])
        withheld[e] = 1'b0;
    endfunction

    function bit queued(int e);
      foreach (queue[i])
        if (queue[i] == e)
          return 1'b1;
      return presenting && entry == e;
    endfunction

    function void release_entry(int e);
      if (!queued(e))
        queue.push_back(e);
    endfunction

    function void release_free(Board board);
      for (int e = 0; e < ENTRIES; e++)
        if (!board.held[e] && !withheld[e])
          release_entry(e);
    endfunction

    function void drive(Random random);
      if (presenting || paused || queue.size() == 0)
        return;
      if (wait_cycles > 0) begin
        wait_cycles--;
        return;
      end
      entry = queue.pop_front();
      presenting = 1'b1;
      wait_cycles = random.below(delay_max + 1);
    endfunction

    function void release_done();
      presenting = 1'b0;
    endfunction

    function void done_taken(int e);
      if (auto_release && !withheld[e])
        release_entry(e);
    endfunction

    function void drop_taken(Board board);
      if (auto_release)
        release_free(board);
    endfunction
  endclass

endpackage
