module jtok_splitter (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_count,
  input  logic         hold,
  output logic [1:0]   st_wr_en,
  output logic [5:0]   st_wr_addr,
  output logic [255:0] st_wr_data,
  output logic         desc_valid,
  output logic [2:0]   desc_beats,
  output logic         desc_escape,
  output logic         desc_scalar,
  output logic         desc_first,
  output logic         desc_last,
  input  logic         desc_pop,
  output logic [31:0]  beats_accepted,
  output logic         idle
);

  // trailing backslash run, {all backslashes, odd length}
  function automatic logic [1:0] trailing_run(input logic [31:0] backslash);
    logic [31:0] all_set;
    logic [31:0] odd_run;
    all_set = backslash;
    odd_run = backslash;
    for (int level = 1; level < 6; level++) begin
      for (int segment = 0; segment < (32 >> level); segment++) begin
        if (all_set[2*segment+1]) begin
          odd_run[segment] = odd_run[2*segment] ^ (level == 1);
        end else begin
          odd_run[segment] = odd_run[2*segment+1];
        end
        all_set[segment] = all_set[2*segment+1] && all_set[2*segment];
      end
    end
    return {all_set[0], odd_run[0]};
  endfunction

  function automatic logic class_other(input logic [7:0] value);
    case (value)
      8'h20, 8'h09, 8'h0A, 8'h0D: return 1'b0;
      8'h7B, 8'h7D, 8'h5B, 8'h5D, 8'h3A, 8'h2C: return 1'b0;
      8'h22: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  logic accept;

  assign accept = in_valid && in_ready;

  // input register

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [4:0]   beat_count;
  logic         input_gclk;

  jtok_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept || rst),
    .scan_en (scan_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst_port) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge input_gclk) begin
    beat_data <= in_data;
    beat_last <= in_last;
    beat_count <= in_count;
  end

  // descriptor room
  // A window holds at most four beats and all of them are read by the time its
  // descriptor is popped, so 32 reserved windows also keep staging within its
  // 128 slots and no beat count is needed.

  logic [5:0] windows;
  logic [1:0] accept_position;
  logic       opens_window;
  logic       opens_next;
  logic       full_hold;
  logic       full_take;

  assign opens_window = accept_position == 2'd0;
  assign opens_next = in_last || accept_position == 2'd3;
  assign full_hold = windows == 6'd32 && !desc_pop;
  assign full_take = opens_window ? (desc_pop ? windows == 6'd32 : windows >= 6'd31) : full_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      windows <= '0;
      accept_position <= '0;
      idle <= 1'b1;
    end else begin
      if (accept && opens_window && !desc_pop) begin
        windows <= windows + 6'd1;
      end else if (!(accept && opens_window) && desc_pop) begin
        windows <= windows - 6'd1;
      end
      if (accept) begin
        accept_position <= opens_next ? 2'd0 : accept_position + 2'd1;
      end
      idle <= !accept && (windows == 6'd0 || (windows == 6'd1 && desc_pop));
    end
  end

  // a beat that opens a window is taken only with a descriptor slot free for it
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold && !(accept ? full_take && opens_next : full_hold && opens_window);
    end
  end

  // beat counter
  // The carries are formed per nibble and across nibbles to keep the 32-bit
  // increment to a few gate levels. A plain adder maps to a ripple chain.
  logic [7:0]  nibble_full;
  logic [7:0]  nibble_carry;
  logic [31:0] count_carry;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      nibble_full[n] = &beats_accepted[4*n +: 4];
      nibble_carry[n] = 1'b1;
      for (int m = 0; m < n; m++) begin
        nibble_carry[n] = nibble_carry[n] && nibble_full[m];
      end
      count_carry[4*n] = nibble_carry[n];
      count_carry[4*n+1] = nibble_carry[n] && beats_accepted[4*n];
      count_carry[4*n+2] = nibble_carry[n] && &beats_accepted[4*n +: 2];
      count_carry[4*n+3] = nibble_carry[n] && &beats_accepted[4*n +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_accepted <= '0;
    end else if (beat_valid) begin
      beats_accepted <= beats_accepted ^ count_carry;
    end
  end

  // blanking and beat summary

  logic         short_beat;
  logic [255:0] blanked;
  logic [31:0]  backslash;
  logic [1:0]   run;

  assign short_beat = beat_last && beat_count != 5'd0;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (short_beat && 5'(i) >= beat_count) begin
        blanked[8*i +: 8] = 8'h20;
      end else begin
        blanked[8*i +: 8] = beat_data[8*i +: 8];
      end
      backslash[i] = beat_data[8*i +: 8] == 8'h5C;
    end
  end

  assign run = trailing_run(backslash);

  // staging write

  logic [6:0] beat_number;
  logic       write_gclk;
  logic       write_last;
  logic       write_all;
  logic       write_odd;
  logic       write_other;

  jtok_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (beat_valid || rst),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      st_wr_en <= 2'b00;
      beat_number <= '0;
    end else begin
      st_wr_en[0] <= beat_valid && !beat_number[0];
      st_wr_en[1] <= beat_valid && beat_number[0];
      if (beat_valid) begin
        beat_number <= beat_number + 7'd1;
      end
    end
  end

  // a short beat ends in spaces and carries neither a backslash run nor a scalar
  always_ff @(posedge write_gclk) begin
    st_wr_addr <= beat_number[6:1];
    st_wr_data <= blanked;
    write_last <= beat_last;
    write_all <= run[1] && !short_beat;
    write_odd <= run[0] && !short_beat;
    write_other <= class_other(beat_data[255:248]) && !short_beat;
  end

  // window assembly and carries

  logic       write_valid;
  logic [1:0] window_position;
  logic       window_first;
  logic       run_odd;
  logic       carry_escape;
  logic       carry_scalar;
  logic       window_close;
  logic       run_after;
  logic       push;
  logic [6:0] push_entry;

  assign write_valid = st_wr_en[0] || st_wr_en[1];
  assign window_close = write_last || window_position == 2'd3;
  assign run_after = write_all ? run_odd : write_odd;
  assign push = write_valid && window_close;
  assign push_entry = {{1'b0, window_position} + 3'd1, carry_escape, carry_scalar, window_first, write_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_position <= '0;
      window_first <= 1'b1;
      run_odd <= 1'b0;
      carry_escape <= 1'b0;
      carry_scalar <= 1'b0;
    end else if (write_valid) begin
      window_position <= window_close ? 2'd0 : window_position + 2'd1;
      run_odd <= run_after && !write_last;
      if (window_close) begin
        window_first <= write_last;
        carry_escape <= run_after && !write_last;
        carry_scalar <= write_other && !write_last;
      end
    end
  end

  // descriptor queue

  logic [6:0] queue [32];
  logic [4:0] queue_write;
  logic [4:0] queue_read;
  logic [4:0] queue_read_next;
  logic [5:0] queue_count;
  logic [6:0] head_next;
  logic       queue_gclk;

  // head register, loaded straight from a push into an empty queue
  always_comb begin
    if (push && queue_count == {5'd0, desc_pop}) begin
      head_next = push_entry;
    end else if (desc_pop) begin
      head_next = queue[queue_read_next];
    end else begin
      head_next = queue[queue_read];
    end
  end

  jtok_clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (push || desc_pop || rst),
    .scan_en (scan_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_read_next <= 5'd1;
      queue_count <= '0;
      desc_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 5'd1;
      end
      if (desc_pop) begin
        queue_read <= queue_read_next;
        queue_read_next <= queue_read_next + 5'd1;
      end
      if (push && !desc_pop) begin
        queue_count <= queue_count + 6'd1;
      end else if (!push && desc_pop) begin
        queue_count <= queue_count - 6'd1;
      end
      desc_valid <= push || queue_count >= 6'd2 || (queue_count == 6'd1 && !desc_pop);
    end
  end

  always_ff @(posedge queue_gclk) begin
    if (push) begin
      queue[queue_write] <= push_entry;
    end
    {desc_beats, desc_escape, desc_scalar, desc_first, desc_last} <= head_next;
  end

endmodule
