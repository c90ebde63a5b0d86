module jtok_tile_fetch #(
  parameter int LANE_BYTES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [1:0][15:0][63:0]      chunk_groups,
  input  logic                        start,
  input  logic                        start_buf,
  input  logic [2:0]                  start_beats,
  input  logic [4:0]                  start_tag,

  output logic                        active,
  output logic                        active_buf,
  output logic                        final_fetch,
  output logic                        free,

  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic [6:0]                  out_pos,
  output logic [8*LANE_BYTES-1:0]     out_bytes,
  output logic [LANE_BYTES-1:0]       out_mask,
  output logic [4:0]                  out_tag
);

  // the window holds groups next_group-2 and next_group-1 of the chunk
  logic [127:0] window;
  logic [3:0]   next_group;
  logic [2:0]   offset;
  logic [7:0]   remaining;
  logic [6:0]   position;
  logic         first;
  logic [4:0]   tag;

  logic [3:0]   offset_sum;

  assign final_fetch = active && (remaining <= 8'(LANE_BYTES));
  assign free = !active || final_fetch;
  assign offset_sum = {1'b0, offset} + 4'(LANE_BYTES);

  // start is only acted on at edges where the lane clock runs, and the clock
  // is stopped while the lanes stall, so it needs no stall term here
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start && free) begin
      active <= 1'b1;
    end else if (final_fetch) begin
      active <= 1'b0;
    end
  end

  logic [15:0][63:0] start_groups;
  logic [15:0][63:0] active_groups;

  assign start_groups = chunk_groups[start_buf];
  assign active_groups = chunk_groups[active_buf];

  always_ff @(posedge clk) begin
    if (start && free) begin
      active_buf <= start_buf;
      window <= start_groups[1:0];
      next_group <= 4'd2;
      offset <= 3'd0;
      remaining <= {start_beats, 5'd0};
      position <= 7'd0;
      first <= 1'b1;
      tag <= start_tag;
    end else if (active) begin
      offset <= offset_sum[2:0];
      remaining <= remaining - 8'(LANE_BYTES);
      position <= position + 7'(LANE_BYTES);
      first <= 1'b0;
      if (offset_sum[3]) begin
        window <= {active_groups[next_group], window[127:64]};
        next_group <= next_group + 4'd1;
      end
    end
  end

  // byte register, bytes past the chunk's valid beats masked
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= first;
    out_last <= final_fetch;
    out_pos <= position;
    out_bytes <= window[8*offset +: 8*LANE_BYTES];
    out_tag <= tag;
    for (int j = 0; j < LANE_BYTES; j++) begin
      out_mask[j] <= remaining > 8'(j);
    end
  end

endmodule
