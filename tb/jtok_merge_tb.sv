module jtok_merge_tb;

  localparam int MAX_CHUNKS = 20000;
  localparam int MAX_CYCLES = 200000;
  localparam int BOUND = 8;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_port = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   res_valid = '0;
  logic [7:0]   res_buf = '0;
  logic [7:0]   res_first = '0;
  logic [7:0]   res_last = '0;
  logic [15:0]  res_string = '0;
  logic [71:0]  res_delta0 = '0;
  logic [71:0]  res_delta1 = '0;
  logic [71:0]  res_min0 = '0;
  logic [71:0]  res_min1 = '0;
  logic [63:0]  res_count0 = '0;
  logic [63:0]  res_count1 = '0;
  logic         dealt = 1'b0;
  logic [7:0]   rd_en;
  logic [5:0]   rd_addr_w;
  logic [5:0]   rd_addr_e;
  logic [7:0]   release_en;
  logic [7:0]   release_buf;
  logic [255:0] bus_w;
  logic [255:0] bus_e;
  logic         hold = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic [31:0]  streams_done;
  logic [3:0]   last_errors;
  logic         idle;

  jtok_merge dut (.*);

  always #1 clk = !clk;

  // chunk descriptions
  int          total = 0;
  bit          chunk_first [MAX_CHUNKS];
  bit          chunk_last [MAX_CHUNKS];
  bit [1:0]    chunk_string [MAX_CHUNKS];
  int          chunk_delta [MAX_CHUNKS][2];
  int          chunk_min [MAX_CHUNKS][2];
  int          chunk_count [MAX_CHUNKS][2];
  int          chunk_pool [MAX_CHUNKS][2];
  int          chunk_parse [MAX_CHUNKS];
  bit          chunk_chain [MAX_CHUNKS];
  int          chunk_phase [MAX_CHUNKS];
  bit [31:0]   pool [$];

  // expected output
  bit [31:0]   expect_entry [$];
  int          expect_chunk [$];
  int          chunk_entries [MAX_CHUNKS];
  int          chunk_first_entry [MAX_CHUNKS];
  int          streams = 0;
  bit [3:0]    final_errors = 0;

  // timing records
  longint      deliver_time [MAX_CHUNKS];
  longint      claim_time [MAX_CHUNKS];
  longint      load_time [MAX_CHUNKS];
  longint      last_take_time [MAX_CHUNKS];
  bit          ready_seen [MAX_CYCLES];

  int          errors = 0;
  int          dense_first = 0;
  int          dense_last = 0;
  longint      cycle = 0;

  function automatic int pick(input int low, input int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  // one lane of one chunk
  function automatic void make_lane(input int k, input int lane, input int count, input int delta_low, input int delta_high);
    int delta;
    int low;
    int high;
    int position;
    chunk_count[k][lane] = count;
    chunk_pool[k][lane] = pool.size();
    if (count == 0) begin
      chunk_delta[k][lane] = 0;
      chunk_min[k][lane] = 0;
      return;
    end
    delta = pick(delta_low, delta_high);
    chunk_delta[k][lane] = delta;
    chunk_min[k][lane] = (delta < 0) ? delta - pick(0, 2) : -pick(0, 2);
    low = chunk_min[k][lane];
    high = (delta > 0 ? delta : 0) + 2;
    position = 0;
    for (int i = 0; i < count; i++) begin
      bit [3:0] kind;
      bit [8:0] relative;
      kind = 4'(pick(1, 8));
      relative = 9'(pick(low, high));
      if (count < 100) begin
        position = position + pick(0, 1);
      end else begin
        position = i;
      end
      pool.push_back({kind, relative, 12'd0, 7'(position % 128)});
    end
  endfunction

  function automatic void add_chunk(input bit first, input bit last, input int count0, input int count1,
                                    input int parse, input bit chain, input int phase,
                                    input int delta_low, input int delta_high);
    int k;
    k = total;
    chunk_first[k] = first;
    chunk_last[k] = last;
    chunk_string[k] = 2'(pick(0, 3));
    make_lane(k, 0, count0, delta_low, delta_high);
    make_lane(k, 1, count1, delta_low, delta_high);
    chunk_parse[k] = parse;
    chunk_chain[k] = chain;
    chunk_phase[k] = phase;
    total++;
  endfunction

  // a chunk with a fixed depth change whose entries all sit at one relative
  // depth, the same in both lanes
  function automatic void add_fixed_chunk(input bit first, input bit last, input int delta, input int count,
                                          input int relative);
    int k;
    k = total;
    chunk_first[k] = first;
    chunk_last[k] = last;
    chunk_string[k] = 2'b00;
    for (int lane = 0; lane < 2; lane++) begin
      chunk_count[k][lane] = count;
      chunk_pool[k][lane] = pool.size();
      chunk_delta[k][lane] = delta;
      chunk_min[k][lane] = 0;
      for (int i = 0; i < count; i++) begin
        pool.push_back({4'(1 + i % 8), 9'(relative), 12'd0, 7'(i)});
      end
    end
    chunk_parse[k] = 14;
    chunk_chain[k] = 1;
    chunk_phase[k] = 0;
    total++;
  endfunction

  // a stream of the given length, entries drawn per lane
  function automatic void add_stream(input int length, input int count_low, input int count_high,
                                     input int parse_low, input int parse_high, input bit chain, input int phase,
                                     input int delta_low, input int delta_high);
    for (int i = 0; i < length; i++) begin
      add_chunk(i == 0, i == length - 1, pick(count_low, count_high), pick(count_low, count_high),
                pick(parse_low, parse_high), chain, phase, delta_low, delta_high);
    end
  endfunction

  // reference model of the tape
  function automatic void build_expected();
    int   lane;
    int   string_state;
    int   base;
    int   index;
    bit   below;
    bit   overflow;
    for (int k = 0; k < total; k++) begin
      int count;
      chunk_first_entry[k] = expect_entry.size();
      if (chunk_first[k]) begin
        lane = 0;
        base = 0;
        index = 0;
        below = 0;
        overflow = 0;
      end else begin
        lane = string_state;
        index = index + 1;
        if (index % 8192 == 0) begin
          expect_entry.push_back({4'hE, 8'd0, 20'(index / 8192)});
          expect_chunk.push_back(k);
        end
      end
      count = chunk_count[k][lane];
      for (int i = 0; i < count; i++) begin
        bit [31:0] raw;
        int        depth;
        raw = pool[chunk_pool[k][lane] + i];
        depth = base + int'($signed(raw[27:19]));
        if (depth > 255) begin
          overflow = 1;
        end
        expect_entry.push_back({raw[31:28], 8'(depth), 13'(index), raw[6:0]});
        expect_chunk.push_back(k);
      end
      if (base + chunk_min[k][lane] < 0) begin
        below = 1;
      end
      base = base + chunk_delta[k][lane];
      string_state = int'(chunk_string[k][lane]);
      if (chunk_last[k]) begin
        final_errors = {string_state[0], base != 0, overflow, below};
        expect_entry.push_back({4'hF, 8'(base), 16'd0, final_errors});
        expect_chunk.push_back(k);
        streams++;
      end
      chunk_entries[k] = expect_entry.size() - chunk_first_entry[k];
    end
  endfunction

  // tape SRAMs, read one cycle after the merge registers the address
  bit [255:0]   memory [8][64];
  logic [255:0] read_data [8];
  logic [7:0]   read_done = '0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (rd_en[t]) begin
        read_data[t] <= memory[t][(t % 2 == 0) ? rd_addr_w : rd_addr_e];
      end
    end
    read_done <= rd_en;
  end

  always_comb begin
    bus_w = '0;
    bus_e = '0;
    for (int t = 0; t < 8; t += 2) begin
      if (read_done[t]) begin
        bus_w = bus_w | read_data[t];
      end
      if (read_done[t + 1]) begin
        bus_e = bus_e | read_data[t + 1];
      end
    end
  end

  // tiles and dealer
  int  dealt_count = 0;
  int  delivered = 0;
  int  tile_next [8];
  bit  tile_claimed [8];
  bit  buffer_free [8][2];
  int  ready_mode = 0;
  int  hold_mode = 0;

  task automatic claim(input int t, input int k);
    int b;
    b = (k / 8) % 2;
    for (int lane = 0; lane < 2; lane++) begin
      for (int w = 0; w < 16; w++) begin
        bit [255:0] word;
        word = '0;
        for (int j = 0; j < 8; j++) begin
          if (w * 8 + j < chunk_count[k][lane]) begin
            word[32 * j +: 32] = pool[chunk_pool[k][lane] + w * 8 + j];
          end
        end
        memory[t][{b[0], lane[0], w[3:0]}] = word;
      end
    end
    buffer_free[t][b] = 0;
    tile_claimed[t] = 1;
    claim_time[k] = cycle;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // releases from the merge
      for (int t = 0; t < 8; t++) begin
        if (release_en[t]) begin
          if (buffer_free[t][release_buf[t]]) begin
            $display("ERROR cycle %0d: tile %0d buffer %0d released twice", cycle, t, release_buf[t]);
            errors++;
          end
          buffer_free[t][release_buf[t]] = 1;
        end
      end

      // dealer
      dealt <= 1'b0;
      if ((dealt_count < total) && (dealt_count < delivered + 20)) begin
        dealt <= 1'b1;
        dealt_count++;
      end

      // tiles
      res_valid <= '0;
      for (int t = 0; t < 8; t++) begin
        int k;
        k = tile_next[t];
        // the chunks after the dense phase wait until it has drained
        if (k < total && k < dealt_count && (k < dense_last || taken_entries >= chunk_first_entry[dense_last])) begin
          if (!tile_claimed[t] && buffer_free[t][(k / 8) % 2]) begin
            claim(t, k);
          end
          if (tile_claimed[t] && (cycle >= claim_time[k] + longint'(chunk_parse[k]))
              && (!chunk_chain[k] || k == 0 || (deliver_time[k - 1] >= 0 && cycle >= deliver_time[k - 1] + longint'(chunk_parse[k])))) begin
            res_valid[t] <= 1'b1;
            res_buf[t] <= 1'((k / 8) % 2);
            res_first[t] <= chunk_first[k];
            res_last[t] <= chunk_last[k];
            res_string[2 * t +: 2] <= chunk_string[k];
            res_delta0[9 * t +: 9] <= 9'(chunk_delta[k][0]);
            res_delta1[9 * t +: 9] <= 9'(chunk_delta[k][1]);
            res_min0[9 * t +: 9] <= 9'(chunk_min[k][0]);
            res_min1[9 * t +: 9] <= 9'(chunk_min[k][1]);
            res_count0[8 * t +: 8] <= 8'(chunk_count[k][0]);
            res_count1[8 * t +: 8] <= 8'(chunk_count[k][1]);
            deliver_time[k] = cycle;
            delivered++;
            tile_claimed[t] = 0;
            tile_next[t] = k + 8;
          end
        end
      end

      // output consumer
      if (ready_mode == 0) begin
        out_ready <= 1'b1;
      end else if (ready_mode == 1) begin
        out_ready <= ($urandom % 4) != 0;
      end else begin
        if (($urandom % 60) == 0) begin
          out_ready <= !out_ready;
        end
      end
      if (hold_mode == 1) begin
        hold <= ($urandom % 16) == 0;
      end else begin
        hold <= 1'b0;
      end
    end
  end

  // output checker
  int     taken_entries = 0;
  int     taken_words = 0;
  int     full_words = 0;
  logic   previous_valid = 1'b0;
  logic   previous_take = 1'b0;
  logic   previous_hold = 1'b0;
  int     passed_total = 0;
  longint pass_time [MAX_CHUNKS];
  longint phase_start_cycle = 0;
  int     phase_start_words = 0;

  always @(posedge clk) begin
    if (!rst) begin
      bit        fresh;
      bit        ended;
      int        real_count;
      ready_seen[int'(cycle)] = out_ready && !hold;
      fresh = out_valid && (!previous_valid || previous_take);
      if (out_valid && previous_hold) begin
        if (fresh) begin
          $display("ERROR cycle %0d: new word offered during hold", cycle);
          errors++;
        end
      end
      if (fresh) begin
        ended = 0;
        real_count = 0;
        for (int j = 0; j < 8; j++) begin
          bit [31:0] entry;
          entry = out_data[32 * j +: 32];
          if (entry[31:28] == 4'h0) begin
            ended = 1;
            if (entry != 0) begin
              $display("ERROR cycle %0d: padding slot %0d not zero", cycle, j);
              errors++;
            end
          end else begin
            if (ended) begin
              $display("ERROR cycle %0d: entry after padding in slot %0d", cycle, j);
              errors++;
            end
            if (taken_entries + real_count < expect_entry.size()) begin
              int n;
              n = taken_entries + real_count;
              if (expect_chunk[n] >= 0 && chunk_first_entry[expect_chunk[n]] == n) begin
                load_time[expect_chunk[n]] = cycle - 1;
              end
            end
            real_count++;
          end
        end
        if (real_count == 0) begin
          $display("ERROR cycle %0d: word without entries", cycle);
          errors++;
        end
      end
      if (out_valid && out_ready) begin
        taken_words++;
        for (int j = 0; j < 8; j++) begin
          bit [31:0] entry;
          entry = out_data[32 * j +: 32];
          if (entry[31:28] != 4'h0) begin
            if (taken_entries >= expect_entry.size()) begin
              $display("ERROR cycle %0d: extra entry %08h", cycle, entry);
              errors++;
            end else begin
              if (entry != expect_entry[taken_entries]) begin
                if (errors < 20) begin
                  $display("ERROR cycle %0d: entry %0d of chunk %0d is %08h, expected %08h", cycle, taken_entries,
                           expect_chunk[taken_entries], entry, expect_entry[taken_entries]);
                end
                errors++;
              end
              last_take_time[expect_chunk[taken_entries]] = cycle;
            end
            taken_entries++;
          end
        end
        if (out_data[255:252] != 4'h0) begin
          full_words++;
        end
      end
      previous_valid = out_valid;
      previous_take = out_valid && out_ready;
      previous_hold = hold;
      if (dut.passed) begin
        pass_time[passed_total] = cycle;
        passed_total++;
      end
      cycle++;
    end
  end

  // wait until every chunk has been delivered and every entry taken
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((delivered < total || taken_entries < expect_entry.size() || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: drain timed out, delivered %0d of %0d, entries %0d of %0d", delivered, total,
               taken_entries, expect_entry.size());
      errors++;
    end
  endtask

  initial begin
    for (int k = 0; k < MAX_CHUNKS; k++) begin
      deliver_time[k] = -1;
      load_time[k] = -1;
      last_take_time[k] = -1;
    end
    for (int t = 0; t < 8; t++) begin
      tile_next[t] = t;
      tile_claimed[t] = 0;
      buffer_free[t][0] = 1;
      buffer_free[t][1] = 1;
    end

    // sparse chunks, one at a time
    for (int s = 0; s < 12; s++) begin
      add_stream(pick(1, 6), 1, 6, 14, 14, 1, 0, -2, 2);
    end
    // a chunk of five entries, then twenty without, spaced and then together
    add_chunk(1, 0, 5, 5, 14, 1, 0, 0, 0);
    for (int i = 0; i < 20; i++) begin
      add_chunk(0, i == 19, 0, 0, 3, 1, 0, 0, 0);
    end
    add_chunk(1, 0, 5, 5, 14, 1, 0, -1, 1);
    for (int i = 0; i < 20; i++) begin
      add_chunk(0, 0, 0, 0, 0, 0, 0, 0, 0);
    end
    add_chunk(0, 1, 3, 3, 20, 1, 0, -1, 1);
    // depth flags: below zero, above 255, open strings
    add_stream(4, 2, 6, 14, 14, 1, 0, -6, -2);
    add_stream(5, 4, 8, 14, 14, 1, 0, 100, 110);
    add_stream(3, 3, 8, 14, 14, 1, 0, -1, 1);
    // depth above 255 from each of the high-byte cases alone: a carry out of
    // the low byte, the base's own high byte, and a borrow from it
    add_fixed_chunk(1, 0, 250, 2, 0);
    add_fixed_chunk(0, 1, 0, 1, 10);
    add_fixed_chunk(1, 0, 200, 1, 0);
    add_fixed_chunk(0, 0, 100, 1, 0);
    add_fixed_chunk(0, 1, 0, 1, 1);
    add_fixed_chunk(1, 0, 255, 1, 0);
    add_fixed_chunk(0, 0, 255, 1, 0);
    add_fixed_chunk(0, 0, 10, 1, -255);
    add_fixed_chunk(0, 1, 0, 1, -10);
    // the same high-byte cases just short of 256
    add_fixed_chunk(1, 0, 250, 1, 0);
    add_fixed_chunk(0, 1, 0, 1, 5);
    add_fixed_chunk(1, 0, 255, 1, 0);
    add_fixed_chunk(0, 0, 255, 1, 0);
    add_fixed_chunk(0, 1, 0, 3, -255);
    // dense chunks at full rate
    dense_first = total;
    for (int s = 0; s < 4; s++) begin
      add_stream(60, 24, 40, 0, 0, 0, 1, -2, 2);
    end
    add_stream(40, 120, 128, 0, 0, 0, 1, -2, 2);
    dense_last = total;
    // mixed sizes out of order, then under backpressure and hold
    for (int s = 0; s < 30; s++) begin
      add_stream(pick(1, 12), 0, 40, 0, 30, 0, 2, -3, 3);
    end
    for (int s = 0; s < 30; s++) begin
      add_stream(pick(1, 12), 0, 20, 0, 10, 0, 3, -3, 3);
    end
    // upper-offset entries, two 2^20 boundaries in one stream
    for (int i = 0; i < 2 * 8192 + 4; i++) begin
      int count;
      count = ((i % 8192) < 2 || (i % 8192) > 8190) ? 3 : 0;
      add_chunk(i == 0, i == 2 * 8192 + 3, count, count, 0, 0, 4, 0, 0);
    end
    add_stream(3, 1, 4, 14, 14, 1, 0, -1, 1);
    build_expected();

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    rst_port = 1'b0;

    // hold while idle
    hold_mode = 0;
    repeat (10) @(posedge clk);

    // phases run on their own; modes follow the chunks being delivered
    fork
      begin
        while (delivered < total) begin
          @(posedge clk);
          if (delivered < total) begin
            case (chunk_phase[delivered])
              2: begin ready_mode = 1; hold_mode = 0; end
              3: begin ready_mode = 2; hold_mode = 1; end
              default: begin ready_mode = 0; hold_mode = 0; end
            endcase
          end
          if (delivered == dense_first && phase_start_cycle == 0) begin
            phase_start_cycle = cycle;
            phase_start_words = full_words;
          end
        end
      end
    join
    ready_mode = 0;
    hold_mode = 0;
    drain(20000);
    repeat (10) @(posedge clk);

    // results
    begin
      int     worst;
      int     backlog_worst;
      int     measured;
      longint dense_start;
      longint dense_end;
      worst = 0;
      backlog_worst = 0;
      measured = 0;
      for (int k = 0; k < total; k++) begin
        bit  clear;
        if (chunk_entries[k] == 0 || load_time[k] < 0) begin
          continue;
        end
        clear = 1;
        for (int j = 0; j < k; j++) begin
          if (deliver_time[j] >= deliver_time[k]) clear = 0;
          if (last_take_time[j] > deliver_time[k]) clear = 0;
        end
        for (longint c = deliver_time[k] + 1; c <= load_time[k]; c++) begin
          if (!ready_seen[int'(c)]) clear = 0;
        end
        if (clear) begin
          int latency;
          latency = int'(load_time[k] - deliver_time[k]);
          if (latency > backlog_worst) backlog_worst = latency;
          // chunks queued behind earlier chunks that the merge still holds
          if (k > 0 && pass_time[k - 1] > deliver_time[k] + 1) begin
            continue;
          end
          measured++;
          if (latency > worst) worst = latency;
          if (latency > BOUND) begin
            $display("ERROR: chunk %0d first entry after %0d cycles", k, latency);
            errors++;
          end
        end
      end
      if (measured < 20) begin
        $display("ERROR: only %0d chunks met the latency conditions", measured);
        errors++;
      end

      // dense phase: one full word per cycle once entries flow
      dense_start = load_time[dense_first];
      dense_end = last_take_time[dense_last - 1];
      begin
        int dense_entries;
        dense_entries = chunk_first_entry[dense_last] - chunk_first_entry[dense_first];
        $display("dense phase: %0d entries in %0d cycles from the first word", dense_entries, dense_end - dense_start);
        if (real'(dense_entries) < 0.95 * 8.0 * real'(dense_end - dense_start)) begin
          $display("ERROR: dense phase below 0.95 full words per cycle");
          errors++;
        end
      end
      $display("latency measured on %0d chunks, worst %0d including chunks queued behind empty ones", measured, backlog_worst);
      $display("FIGURE merge_latency_cycles %0d", worst);
    end

    if (taken_entries != expect_entry.size()) begin
      $display("ERROR: %0d entries taken, %0d expected", taken_entries, expect_entry.size());
      errors++;
    end
    if (streams_done != 32'(streams)) begin
      $display("ERROR: streams_done %0d, expected %0d", streams_done, streams);
      errors++;
    end
    if (last_errors != final_errors) begin
      $display("ERROR: last_errors %h, expected %h", last_errors, final_errors);
      errors++;
    end
    if (!idle) begin
      $display("ERROR: merge not idle at the end");
      errors++;
    end
    for (int t = 0; t < 8; t++) begin
      if (!buffer_free[t][0] || !buffer_free[t][1]) begin
        $display("ERROR: tile %0d buffers not all released", t);
        errors++;
      end
    end
    $display("%0d chunks, %0d streams, %0d entries, %0d words (%0d full)", total, streams, taken_entries,
             taken_words, full_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
