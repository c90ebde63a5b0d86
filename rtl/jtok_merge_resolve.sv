module jtok_merge_resolve (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [7:0]        res_valid,
  input  logic [7:0]        res_buf,
  input  logic [7:0]        res_first,
  input  logic [7:0]        res_last,
  input  logic [15:0]       res_string,
  input  logic [71:0]       res_delta0,
  input  logic [71:0]       res_delta1,
  input  logic [71:0]       res_min0,
  input  logic [71:0]       res_min1,
  input  logic [63:0]       res_count0,
  input  logic [63:0]       res_count1,

  input  logic              take_valid,
  input  logic [3:0]        take_chunk,
  input  logic              take_full,

  output logic [3:0]        next_chunk,
  output logic              bypass_valid,
  output logic              bypass_lane,
  output logic              bypass_empty,
  output logic              bypass_first,
  output logic              bypass_last,
  output logic              bypass_string,

  output logic [7:0]        record_valid,
  output logic [7:0]        record_lane,
  output logic [7:0]        record_empty,
  output logic [7:0]        record_first,
  output logic [7:0]        record_last,
  output logic [7:0]        record_string,

  output logic [15:0][7:0]  slot_count0,
  output logic [15:0][7:0]  slot_count1,
  output logic [15:0][8:0]  slot_delta0,
  output logic [15:0][8:0]  slot_delta1,
  output logic [15:0][8:0]  slot_min0,
  output logic [15:0][8:0]  slot_min1,

  output logic [7:0]        empty_release,
  output logic [7:0]        empty_release_buf,
  output logic              holding
);

  logic [15:0]      slot_valid;
  logic [15:0]      slot_first;
  logic [15:0]      slot_last;
  logic [15:0][1:0] slot_string;
  logic [15:0]      slot_zero0;
  logic [15:0]      slot_zero1;

  logic       carry_string;

  logic [7:0] window_buf;
  logic [7:0] window_ready;
  logic [7:0] window_first;
  logic [7:0] window_last;
  logic [7:0] window_string0;
  logic [7:0] window_string1;
  logic [7:0] window_zero0;
  logic [7:0] window_zero1;

  logic [7:0] position_ready;
  logic [7:0] position_first;
  logic [7:0] position_out0;
  logic [7:0] position_out1;
  logic [7:0] position_eligible;
  logic [7:0] position_lane;
  logic [7:0] position_end;
  logic [7:0] position_last;

  logic [7:0] tile_eligible;
  logic [7:0] tile_lane;
  logic [7:0] tile_empty;
  logic [2:0] head;
  logic [3:0] resolved_count;
  logic       resolved_end;
  logic [7:0] take_record;

  assign head = next_chunk[2:0];

  // result capture
  for (genvar s = 0; s < 16; s++) begin : g_slot
    localparam int T = s % 8;
    logic slot_clock;

    jtok_clock_gate u_gate (
      .clk     (clk),
      .enable  ((res_valid[T] && (res_buf[T] == s[3])) || rst),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    logic       first;
    logic       last;
    logic [1:0] string_state;
    logic [7:0] count0;
    logic [7:0] count1;
    logic       zero0;
    logic       zero1;
    logic [8:0] delta0;
    logic [8:0] delta1;
    logic [8:0] min0;
    logic [8:0] min1;

    always_ff @(posedge slot_clock) begin
      first <= res_first[T];
      last <= res_last[T];
      string_state <= res_string[2 * T +: 2];
      count0 <= res_count0[8 * T +: 8];
      count1 <= res_count1[8 * T +: 8];
      zero0 <= (res_count0[8 * T +: 8] == 8'd0);
      zero1 <= (res_count1[8 * T +: 8] == 8'd0);
      delta0 <= res_delta0[9 * T +: 9];
      delta1 <= res_delta1[9 * T +: 9];
      min0 <= res_min0[9 * T +: 9];
      min1 <= res_min1[9 * T +: 9];
    end

    assign slot_first[s] = first;
    assign slot_last[s] = last;
    assign slot_string[s] = string_state;
    assign slot_count0[s] = count0;
    assign slot_count1[s] = count1;
    assign slot_zero0[s] = zero0;
    assign slot_zero1[s] = zero1;
    assign slot_delta0[s] = delta0;
    assign slot_delta1[s] = delta1;
    assign slot_min0[s] = min0;
    assign slot_min1[s] = min1;
  end

  // window chunk of each tile
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      window_buf[t] = next_chunk[3] ^ (t[2:0] < head);
      window_ready[t] = slot_valid[{window_buf[t], t[2:0]}] && !record_valid[t];
      window_first[t] = slot_first[{window_buf[t], t[2:0]}];
      window_last[t] = slot_last[{window_buf[t], t[2:0]}];
      window_string0[t] = slot_string[{window_buf[t], t[2:0]}][0];
      window_string1[t] = slot_string[{window_buf[t], t[2:0]}][1];
      window_zero0[t] = slot_zero0[{window_buf[t], t[2:0]}];
      window_zero1[t] = slot_zero1[{window_buf[t], t[2:0]}];
    end
  end

  // rotate to chunk order
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      position_ready[i] = window_ready[head + i[2:0]];
      position_first[i] = window_first[head + i[2:0]];
      position_out0[i] = window_string0[head + i[2:0]];
      position_out1[i] = window_first[head + i[2:0]] ? window_string0[head + i[2:0]] : window_string1[head + i[2:0]];
    end
  end

  // start-state chain
  assign position_eligible[0] = position_ready[0];
  assign position_lane[0] = !position_first[0] && carry_string;
  assign position_end[0] = carry_string ? position_out1[0] : position_out0[0];

  for (genvar i = 1; i < 8; i++) begin : g_chain
    assign position_eligible[i] = position_eligible[i - 1] && position_ready[i];
    assign position_lane[i] = !position_first[i] && position_end[i - 1];
    assign position_end[i] = position_end[i - 1] ? position_out1[i] : position_out0[i];
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      position_last[i] = position_eligible[i] && !position_eligible[i + 1];
    end
    position_last[7] = position_eligible[7];
    resolved_count = 4'd0;
    resolved_end = carry_string;
    for (int i = 0; i < 8; i++) begin
      resolved_count = resolved_count + {3'd0, position_eligible[i]};
      if (position_last[i]) begin
        resolved_end = position_end[i];
      end
    end
  end

  // back to tile order
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_eligible[t] = position_eligible[t[2:0] - head];
      tile_lane[t] = position_lane[t[2:0] - head];
      tile_empty[t] = tile_lane[t] ? window_zero1[t] : window_zero0[t];
      take_record[t] = take_valid && (take_chunk[2:0] == t[2:0]);
    end
  end

  assign bypass_valid = position_eligible[0];
  assign bypass_lane = position_lane[0];
  assign bypass_empty = position_lane[0] ? window_zero1[head] : window_zero0[head];
  assign bypass_first = position_first[0];
  assign bypass_last = window_last[head];
  assign bypass_string = position_end[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_chunk <= 4'd0;
      carry_string <= 1'b0;
    end else begin
      next_chunk <= next_chunk + resolved_count;
      carry_string <= resolved_end;
    end
  end

  // records of resolved chunks
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 8'd0;
    end else begin
      record_valid <= (record_valid | tile_eligible) & ~take_record;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (tile_eligible[t]) begin
        record_lane[t] <= tile_lane[t];
        record_empty[t] <= tile_empty[t];
        record_first[t] <= window_first[t];
        record_last[t] <= window_last[t];
        record_string[t] <= tile_lane[t] ? window_string1[t] : window_string0[t];
      end
    end
  end

  // slot occupancy
  // A chunk with no entries gives up its slot at resolution, since its tape
  // buffer is released then and the tile may refill the slot before the
  // reader passes the chunk.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (res_valid[s % 8] && (res_buf[s % 8] == s[3])) begin
          slot_valid[s] <= 1'b1;
        end else if (tile_eligible[s % 8] && tile_empty[s % 8] && (window_buf[s % 8] == s[3])) begin
          slot_valid[s] <= 1'b0;
        end else if (take_valid && take_full && (take_chunk == s[3:0])) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      empty_release[t] = tile_eligible[t] && tile_empty[t];
      empty_release_buf[t] = window_buf[t];
    end
  end

  assign holding = (slot_valid != 16'd0) || (record_valid != 8'd0);

  // a tile never reports into an occupied slot
  for (genvar t = 0; t < 8; t++) begin : g_slot_check
    slot_free: assert property (@(posedge clk) disable iff (rst)
      !(res_valid[t] && slot_valid[{res_buf[t], 3'(t)}]));
  end

endmodule
