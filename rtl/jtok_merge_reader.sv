module jtok_merge_reader #(
  parameter int CAPACITY = 48
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        next_chunk,
  input  logic              bypass_valid,
  input  logic              bypass_lane,
  input  logic              bypass_empty,
  input  logic              bypass_first,
  input  logic              bypass_last,
  input  logic              bypass_string,
  input  logic [7:0]        record_valid,
  input  logic [7:0]        record_lane,
  input  logic [7:0]        record_empty,
  input  logic [7:0]        record_first,
  input  logic [7:0]        record_last,
  input  logic [7:0]        record_string,
  input  logic [15:0][7:0]  slot_count0,
  input  logic [15:0][7:0]  slot_count1,
  input  logic [15:0][8:0]  slot_delta0,
  input  logic [15:0][8:0]  slot_delta1,
  input  logic [15:0][8:0]  slot_min0,
  input  logic [15:0][8:0]  slot_min1,

  output logic              take_valid,
  output logic [3:0]        take_chunk,
  output logic              take_full,

  output logic [7:0]        rd_en,
  output logic [5:0]        rd_addr_w,
  output logic [5:0]        rd_addr_e,

  output logic              read_release,
  output logic [2:0]        read_release_tile,
  output logic              read_release_buf,
  output logic              passed,
  output logic              silent_pass,
  output logic              waiting,
  output logic [3:0]        read_chunk,

  input  logic [4:0]        emit_count,

  output logic              meta_valid,
  output logic              meta_upper,
  output logic [19:0]       meta_upper_offset,
  output logic              meta_first_valid,
  output logic              meta_first_bus,
  output logic [3:0]        meta_first_count,
  output logic [15:0]       meta_first_base,
  output logic [12:0]       meta_first_index,
  output logic              meta_end,
  output logic [7:0]        meta_end_depth,
  output logic [2:0]        meta_end_flags,
  output logic              meta_second_valid,
  output logic [3:0]        meta_second_count,
  output logic [15:0]       meta_second_base,
  output logic [12:0]       meta_second_index
);

  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);

  logic [CREDIT_BITS-1:0] credit;
  logic [3:0]             refund;
  logic [3:0]             read_chunk_next;

  // current chunk
  logic        current_active;
  logic [4:0]  current_left;
  logic [3:0]  current_word;
  logic [3:0]  current_last_count;
  logic        current_lane;
  logic        current_full;
  logic        current_emitted;
  logic        current_first;
  logic        current_last;
  logic        current_string;
  logic [15:0] current_base;
  logic [8:0]  current_delta;
  logic [8:0]  current_min;
  logic [32:0] current_index;
  logic        current_boundary;

  // stream state after the last completed chunk
  logic [15:0] run_base;
  logic [32:0] run_index;
  logic        run_boundary;
  logic        run_below;

  // candidate for the next start
  logic [3:0]  start_chunk;
  logic [2:0]  start_tile;
  logic        start_record;
  logic        start_lane;
  logic        start_empty;
  logic        start_first;
  logic        start_last;
  logic        start_string;
  logic [7:0]  start_count;
  logic [8:0]  start_delta;
  logic [8:0]  start_min;
  logic [4:0]  start_words;
  logic [3:0]  start_last_count;
  logic [3:0]  start_word_count;
  logic        start_upper;
  logic [15:0] start_base;
  logic [32:0] start_index;
  logic        start_boundary;
  logic [15:0] previous_end;
  logic [12:0] previous_index;
  logic [32:0] previous_index_next;

  logic        current_word_now;
  logic        current_final;
  logic [3:0]  current_count;
  logic [4:0]  current_need;
  logic [15:0] current_end;
  logic        current_below;
  logic        current_go;
  logic        complete;
  logic        start;
  logic [4:0]  consumed;

  // current chunk this cycle
  always_comb begin
    current_word_now = current_active && (current_left != 5'd0);
    current_final = current_active && (current_left <= 5'd1);
    current_count = (current_left == 5'd1) ? current_last_count : 4'd8;
    current_need = (current_word_now ? {1'b0, current_count} : 5'd0) + {4'd0, current_final && current_last};
    current_end = current_base + {{7{current_delta[8]}}, current_delta};
    current_below = (!current_first && run_below) || ($signed(current_base + {{7{current_min[8]}}, current_min}) < 16'sd0);
    current_go = current_active && ({{(CREDIT_BITS-5){1'b0}}, current_need} <= credit);
    complete = current_go && current_final;
  end

  // next chunk to start, from its record or straight from the resolution
  always_comb begin
    start_chunk = current_active ? read_chunk_next : read_chunk;
    start_tile = start_chunk[2:0];
    start_record = record_valid[start_tile];
    start_lane = start_record ? record_lane[start_tile] : bypass_lane;
    start_empty = start_record ? record_empty[start_tile] : bypass_empty;
    start_first = start_record ? record_first[start_tile] : bypass_first;
    start_last = start_record ? record_last[start_tile] : bypass_last;
    start_string = start_record ? record_string[start_tile] : bypass_string;

    // an empty slot may already hold a later chunk, and an empty lane has
    // neither a depth change nor a minimum
    start_count = 8'd0;
    start_delta = 9'd0;
    start_min = 9'd0;
    if (!start_empty) begin
      start_count = start_lane ? slot_count1[start_chunk] : slot_count0[start_chunk];
      start_delta = start_lane ? slot_delta1[start_chunk] : slot_delta0[start_chunk];
      start_min = start_lane ? slot_min1[start_chunk] : slot_min0[start_chunk];
    end

    start_words = start_count[7:3] + {4'd0, start_count[2:0] != 3'd0};
    start_last_count = (start_count[2:0] == 3'd0) ? 4'd8 : {1'b0, start_count[2:0]};
    start_word_count = 4'd0;
    if (start_words == 5'd1) begin
      start_word_count = start_last_count;
    end else if (start_words != 5'd0) begin
      start_word_count = 4'd8;
    end

    previous_end = current_active ? current_end : run_base;
    previous_index = current_active ? current_index[12:0] : run_index[12:0];
    previous_index_next = current_active ? current_index + 33'd1 : run_index + 33'd1;
    start_upper = !start_first && (current_active ? current_boundary : run_boundary);
    start_base = start_first ? 16'd0 : previous_end;
    start_index = start_first ? 33'd0 : previous_index_next;
    start_boundary = !start_first && (previous_index == 13'h1ffe);
  end

  // start readiness for both reader states, worked out side by side
  logic       idle_ready;
  logic       busy_ready;
  logic       busy_first;
  logic       idle_room;
  logic       busy_room;
  logic [5:0] busy_need;

  always_comb begin
    idle_ready = record_valid[read_chunk[2:0]] || (bypass_valid && (next_chunk == read_chunk));
    busy_ready = record_valid[read_chunk_next[2:0]] || (bypass_valid && (next_chunk == read_chunk_next));
    busy_first = record_valid[read_chunk_next[2:0]] ? record_first[read_chunk_next[2:0]] : bypass_first;
    busy_need = 6'd9 + {1'b0, current_need};
    idle_room = credit >= CREDIT_BITS'(9);
    busy_room = {{(CREDIT_BITS-6){1'b0}}, busy_need} <= credit;
  end

  // A start follows a completion in the same cycle only inside a stream, and
  // an upper-offset entry only starts a cycle's entries, so that at most two
  // words and no more than 16 entries enter the realigner per cycle.
  // The room test assumes an upper-offset entry for every start, which costs
  // at most a cycle when exactly one credit is short and keeps the start's
  // own flags out of the test.
  always_comb begin
    if (current_active) begin
      start = busy_ready && busy_room && complete && !current_last && !(current_boundary && !busy_first && current_word_now);
    end else begin
      start = idle_ready && idle_room;
    end
    consumed = (current_go ? current_need : 5'd0) + (start ? {4'd0, start_upper} + 5'd8 : 5'd0);
  end

  assign take_valid = start;
  assign take_chunk = start_chunk;
  assign take_full = !start_empty;

  assign read_release = complete && current_full;
  assign read_release_tile = read_chunk[2:0];
  assign read_release_buf = read_chunk[3];
  assign passed = complete;
  assign silent_pass = complete && !current_emitted && !current_last;
  assign waiting = !current_active;

  // credits for realigner entries
  logic [CREDIT_BITS-1:0] credit_after_go;
  logic [3:0]             start_refund;

  assign credit_after_go = credit + CREDIT_BITS'(emit_count) + CREDIT_BITS'(refund) - (current_go ? CREDIT_BITS'(current_need) : '0);
  assign start_refund = 4'd8 - start_word_count;

  // A start is charged a full word and the unused part is refunded in the
  // next cycle, which keeps the slot count multiplexer out of the credit path.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(CAPACITY);
      refund <= 4'd0;
    end else begin
      if (start) begin
        credit <= start_upper ? credit_after_go - CREDIT_BITS'(9) : credit_after_go - CREDIT_BITS'(8);
      end else begin
        credit <= credit_after_go;
      end
      refund <= start ? start_refund : 4'd0;
    end
  end

  // chunk walk
  always_ff @(posedge clk) begin
    if (rst) begin
      read_chunk <= 4'd0;
      read_chunk_next <= 4'd1;
      current_active <= 1'b0;
    end else begin
      if (complete) begin
        read_chunk <= read_chunk_next;
        read_chunk_next <= read_chunk_next + 4'd1;
      end
      if (start) begin
        current_active <= 1'b1;
      end else if (complete) begin
        current_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_left <= start_words - {4'd0, start_words != 5'd0};
      current_word <= 4'd1;
      current_last_count <= start_last_count;
      current_lane <= start_lane;
      current_full <= !start_empty;
      current_emitted <= start_upper || !start_empty;
      current_first <= start_first;
      current_last <= start_last;
      current_string <= start_string;
      current_base <= start_base;
      current_delta <= start_delta;
      current_min <= start_min;
      current_index <= start_index;
      current_boundary <= start_boundary;
    end else if (current_go) begin
      current_left <= current_left - {4'd0, current_word_now};
      current_word <= current_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_base <= 16'd0;
      run_index <= 33'd0;
      run_boundary <= 1'b0;
      run_below <= 1'b0;
    end else if (complete) begin
      run_base <= current_end;
      run_index <= current_index;
      run_boundary <= current_boundary;
      run_below <= current_below;
    end
  end

  // tape reads
  // Consecutive chunks sit on tiles of opposite parity, so the two reads of
  // a cycle never share a bus.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        rd_en[t] <= (current_go && current_word_now && (read_chunk[2:0] == t[2:0]))
                 || (start && !start_empty && (start_tile == t[2:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_go && current_word_now) begin
      if (read_chunk[0]) begin
        rd_addr_e <= {read_chunk[3], current_lane, current_word};
      end else begin
        rd_addr_w <= {read_chunk[3], current_lane, current_word};
      end
    end
    if (start && !start_empty) begin
      if (start_tile[0]) begin
        rd_addr_e <= {start_chunk[3], start_lane, 4'd0};
      end else begin
        rd_addr_w <= {start_chunk[3], start_lane, 4'd0};
      end
    end
  end

  // entry description for the realigner, in tape order: upper-offset entry,
  // first word, end entry, second word
  logic meta_load;
  logic meta_open;

  assign meta_load = (current_go && current_word_now) || (complete && current_last) || (start && (start_upper || !start_empty));

  // the fields are read only behind meta_valid, so they load on a wider,
  // earlier condition than meta_load
  assign meta_open = current_active || idle_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= meta_load;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_open) begin
      meta_upper <= start && start_upper;
      meta_upper_offset <= start_index[32:13];
      meta_end <= complete && current_last;
      meta_end_depth <= current_end[7:0];
      meta_end_flags <= {current_string, current_end != 16'd0, current_below};
      if (current_go && current_word_now) begin
        meta_first_valid <= 1'b1;
        meta_first_bus <= read_chunk[0];
        meta_first_count <= current_count;
        meta_first_base <= current_base;
        meta_first_index <= current_index[12:0];
        meta_second_valid <= start && !start_empty;
      end else begin
        meta_first_valid <= start && !start_empty;
        meta_first_bus <= start_tile[0];
        meta_first_count <= start_word_count;
        meta_first_base <= start_base;
        meta_first_index <= start_index[12:0];
        meta_second_valid <= 1'b0;
      end
      meta_second_count <= start_word_count;
      meta_second_base <= start_base;
      meta_second_index <= start_index[12:0];
    end
  end

  // never both buses from one tile parity
  one_bus_per_chunk: assert property (@(posedge clk) disable iff (rst)
    !(current_go && current_word_now && start && !start_empty && (start_tile[0] == read_chunk[0])));

  // credits never go below zero
  credit_floor: assert property (@(posedge clk) disable iff (rst)
    {{(CREDIT_BITS-5){1'b0}}, consumed} <= credit + CREDIT_BITS'(emit_count) + CREDIT_BITS'(refund));

endmodule
