// Seacoast-REN reference model

`timescale 1ns/1ps

package rename_model_pkg;

  localparam int Lanes = 10;
  localparam int Registers = 32;
  localparam int RingSlots = 1024;
  localparam int GroupNumbers = 64;
  localparam int Credits = 8;

  typedef struct {
    logic [9:0]       lane_valid;
    logic [9:0][45:0] uop;
    longint           accept_edge;
    int               serial;
  } decode_group_t;

  typedef struct {
    logic [9:0]       lane_valid;
    logic [9:0][45:0] uop;
    logic [9:0]       destination;
    logic [9:0][7:0]  new_tag;
    logic [9:0][7:0]  source1_tag;
    logic [9:0][7:0]  source2_tag;
    logic [9:0][7:0]  old_tag;
    int               group_number;
    int               last_lane;
    bit               branch;
    int unsigned      integer_head;
    int unsigned      fp_head;
    longint           accept_edge;
    longint           dispatch_edge;
    int               serial;
  } group_record_t;

  class rename_model;

    // Set for the configuration in which integer register 0 takes no tag
    bit integer_zero_has_no_tag;

    logic [7:0]    map [2][Registers];
    logic [7:0]    ring [2][RingSlots];
    int unsigned   head [2];
    int unsigned   tail [2];
    logic [7:0]    staging [2][8];
    int            staging_count [2];
    int            credits;
    int            next_group;
    decode_group_t pending [$];
    group_record_t record [GroupNumbers];
    logic [7:0]    saved_map [GroupNumbers][2][Registers];
    int            inflight [$];
    string         message;

    function new();
      integer_zero_has_no_tag = 0;
      reset();
    endfunction

    // Reset state, ring filled with tags 32 to 255
    function void reset();
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < Registers; r++) begin
          map[c][r] = 8'(r);
        end
        for (int s = 0; s < RingSlots; s++) begin
          ring[c][s] = 8'(s < 224 ? s + 32 : 0);
        end
        head[c] = 0;
        tail[c] = 224;
        staging_count[c] = 0;
      end
      credits = Credits;
      next_group = 0;
      pending.delete();
      inflight.delete();
      message = "";
    endfunction

    function void accept(decode_group_t group);
      if (group.lane_valid != 0) begin
        pending.push_back(group);
      end
    endfunction

    function int unsigned ring_count(int c);
      return tail[c] - head[c];
    endfunction

    function int window_count(int c);
      int room;
      room = 32 - int'(head[c] % 8);
      return int'(ring_count(c)) < room ? int'(ring_count(c)) : room;
    endfunction

    function logic [7:0] peek_tag(int c, int offset);
      return ring[c][(head[c] + offset) % RingSlots];
    endfunction

    function logic [31:0] map_word(int c, int word);
      logic [31:0] value;
      for (int k = 0; k < 4; k++) begin
        value[8*k +: 8] = map[c][4*word + k];
      end
      return value;
    endfunction

    function int inflight_position(int number);
      foreach (inflight[i]) begin
        if (inflight[i] == number) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Put a freed tag into staging; a full word goes to the ring tail
    function void free_tag(int c, logic [7:0] tag);
      staging[c][staging_count[c]] = tag;
      staging_count[c]++;
      if (staging_count[c] == 8) begin
        for (int p = 0; p < 8; p++) begin
          ring[c][(tail[c] + p) % RingSlots] = staging[c][p];
        end
        tail[c] += 8;
        staging_count[c] = 0;
      end
    endfunction

    // Rename the oldest waiting group as dispatch takes it
    function bit dispatch(longint edge_index, output group_record_t result);
      decode_group_t group;
      logic [45:0]   uop;
      int            c;
      int            number;
      result = '{default: '0};
      if (pending.size() == 0) begin
        message = "dispatch with no renamed group expected";
        return 0;
      end
      if (inflight.size() >= 31) begin
        message = "dispatch of a 32nd group in flight";
        return 0;
      end
      group = pending.pop_front();
      number = next_group;
      saved_map[number] = map;
      result.lane_valid = group.lane_valid;
      result.group_number = number;
      result.integer_head = head[0];
      result.fp_head = head[1];
      result.accept_edge = group.accept_edge;
      result.dispatch_edge = edge_index;
      result.serial = group.serial;
      result.last_lane = 0;
      for (int lane = 0; lane < Lanes; lane++) begin
        if (group.lane_valid[lane]) begin
          uop = group.uop[lane];
          if (integer_zero_has_no_tag && uop[6] && !uop[5] && uop[4:0] == 5'd0) begin
            uop[6] = 1'b0;
          end
          result.uop[lane] = uop;
          result.source1_tag[lane] = map[uop[12]][uop[11:7]];
          result.source2_tag[lane] = map[uop[19]][uop[18:14]];
          result.old_tag[lane] = map[uop[5]][uop[4:0]];
          if (uop[6]) begin
            c = int'(uop[5]);
            if (head[c] == tail[c]) begin
              message = $sformatf("class %0d free list is empty at lane %0d", c, lane);
              return 0;
            end
            result.new_tag[lane] = ring[c][head[c] % RingSlots];
            head[c]++;
            result.destination[lane] = 1'b1;
            map[c][uop[4:0]] = result.new_tag[lane];
          end
          if (uop[21]) begin
            result.branch = 1;
          end
          result.last_lane = lane;
        end
      end
      record[number] = result;
      inflight.push_back(number);
      next_group = (number + 1) % GroupNumbers;
      credits--;
      return 1;
    endfunction

    // Free the old tags of the oldest groups, group by group in lane order
    function bit retire(int count);
      group_record_t group;
      for (int n = 0; n < count; n++) begin
        if (inflight.size() == 0) begin
          message = "retire with no group in flight";
          return 0;
        end
        group = record[inflight.pop_front()];
        for (int lane = 0; lane <= group.last_lane; lane++) begin
          if (group.lane_valid[lane] && group.destination[lane]) begin
            free_tag(int'(group.uop[lane][5]), group.old_tag[lane]);
          end
        end
      end
      return 1;
    endfunction

    // Return to the state after lane l of group g
    function bit flush(int number, int lane);
      group_record_t group;
      int            c;
      if (inflight_position(number) < 0) begin
        message = $sformatf("flush of group %0d, which is not in flight", number);
        return 0;
      end
      group = record[number];
      if (!group.branch || lane > group.last_lane || !group.lane_valid[lane]) begin
        message = $sformatf("illegal flush of group %0d at lane %0d", number, lane);
        return 0;
      end
      while (inflight[inflight.size() - 1] != number) begin
        void'(inflight.pop_back());
      end
      pending.delete();
      map = saved_map[number];
      head[0] = group.integer_head;
      head[1] = group.fp_head;
      for (int l = 0; l <= lane; l++) begin
        if (group.lane_valid[l] && group.destination[l]) begin
          c = int'(group.uop[l][5]);
          map[c][group.uop[l][4:0]] = group.new_tag[l];
          head[c]++;
        end
      end
      record[number].last_lane = lane;
      next_group = (number + 1) % GroupNumbers;
      return 1;
    endfunction

    // Check that every tag of a class is in exactly one place
    function bit check_tags();
      int            count [256];
      group_record_t group;
      for (int c = 0; c < 2; c++) begin
        foreach (count[t]) begin
          count[t] = 0;
        end
        for (int r = 0; r < Registers; r++) begin
          count[map[c][r]]++;
        end
        foreach (inflight[i]) begin
          group = record[inflight[i]];
          for (int lane = 0; lane <= group.last_lane; lane++) begin
            if (group.lane_valid[lane] && group.destination[lane] && int'(group.uop[lane][5]) == c) begin
              count[group.old_tag[lane]]++;
            end
          end
        end
        for (int unsigned s = head[c]; s != tail[c]; s++) begin
          count[ring[c][s % RingSlots]]++;
        end
        for (int p = 0; p < staging_count[c]; p++) begin
          count[staging[c][p]]++;
        end
        foreach (count[t]) begin
          if (count[t] != 1) begin
            message = $sformatf("class %0d tag %0d is held %0d times", c, t, count[t]);
            return 0;
          end
        end
      end
      return 1;
    endfunction

  endclass

endpackage
