module jtok_lane #(
  parameter int LANE_BYTES = 4,
  parameter bit START_IN_STRING = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic                      in_escape,
  input  logic                      in_scalar,
  input  logic [6:0]                in_pos,
  input  logic [8*LANE_BYTES-1:0]   in_bytes,
  input  logic [LANE_BYTES-1:0]     in_mask,

  output logic                      out_scanning,
  output logic                      out_valid,
  output logic                      out_last,
  output logic [4*LANE_BYTES-1:0]   out_kind,
  output logic [9*LANE_BYTES-1:0]   out_depth,
  output logic [7*LANE_BYTES-1:0]   out_pos,
  output logic                      out_string,
  output logic signed [8:0]         out_delta,
  output logic signed [8:0]         out_min
);

  localparam logic [3:0] KIND_NONE   = 4'h0;
  localparam logic [3:0] KIND_OPEN_BRACE    = 4'h1;
  localparam logic [3:0] KIND_CLOSE_BRACE   = 4'h2;
  localparam logic [3:0] KIND_OPEN_BRACKET  = 4'h3;
  localparam logic [3:0] KIND_CLOSE_BRACKET = 4'h4;
  localparam logic [3:0] KIND_COLON  = 4'h5;
  localparam logic [3:0] KIND_COMMA  = 4'h6;
  localparam logic [3:0] KIND_QUOTE  = 4'h7;
  localparam logic [3:0] KIND_SCALAR = 4'h8;

  // scan state carried between cycles
  logic escape_state;
  logic string_state;
  logic other_state;

  // scan stage outputs
  logic                    scan_valid;
  logic                    scan_first;
  logic                    scan_last;
  logic [6:0]              scan_pos;
  logic [3:0]              scan_kind [LANE_BYTES];
  logic                    scan_string;

  // depth stage state and outputs
  logic signed [8:0]       depth_state;
  logic signed [8:0]       min_state;
  logic        [8:0]       gap_state;
  logic                    depth_valid;
  logic                    depth_last;
  logic [3:0]              depth_kind [LANE_BYTES];
  logic signed [8:0]       depth_entry [LANE_BYTES];
  logic [6:0]              depth_pos [LANE_BYTES];
  logic                    depth_string;

  // classification
  logic [3:0] byte_struct [LANE_BYTES];
  logic       byte_quote  [LANE_BYTES];
  logic       byte_space  [LANE_BYTES];
  logic       byte_slash  [LANE_BYTES];
  logic       byte_other  [LANE_BYTES];

  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic [7:0] value;
      value = in_bytes[8*j +: 8];
      byte_struct[j] = KIND_NONE;
      case (value)
        8'h7B: byte_struct[j] = KIND_OPEN_BRACE;
        8'h7D: byte_struct[j] = KIND_CLOSE_BRACE;
        8'h5B: byte_struct[j] = KIND_OPEN_BRACKET;
        8'h5D: byte_struct[j] = KIND_CLOSE_BRACKET;
        8'h3A: byte_struct[j] = KIND_COLON;
        8'h2C: byte_struct[j] = KIND_COMMA;
        default: byte_struct[j] = KIND_NONE;
      endcase
      byte_quote[j] = in_mask[j] && (value == 8'h22);
      byte_space[j] = (value == 8'h20) || (value == 8'h09) || (value == 8'h0A) || (value == 8'h0D);
      byte_slash[j] = in_mask[j] && (value == 8'h5C);
      byte_other[j] = in_mask[j] && !byte_space[j] && !byte_quote[j] && (byte_struct[j] == KIND_NONE);
    end
  end

  // escapes, string state and tokens
  logic escaped [LANE_BYTES+1];
  logic in_string [LANE_BYTES+1];
  logic previous_other [LANE_BYTES+1];
  logic [3:0]          token [LANE_BYTES];

  always_comb begin
    escaped[0] = in_first ? in_escape : escape_state;
    in_string[0] = in_first ? START_IN_STRING : string_state;
    previous_other[0] = in_first ? in_scalar : other_state;
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic quote_open;
      quote_open = byte_quote[j] && !escaped[j];
      escaped[j+1] = byte_slash[j] && !escaped[j];
      in_string[j+1] = in_string[j] ^ quote_open;
      previous_other[j+1] = byte_other[j];
      token[j] = KIND_NONE;
      if (quote_open) begin
        token[j] = KIND_QUOTE;
      end else if (in_mask[j] && !in_string[j] && (byte_struct[j] != KIND_NONE)) begin
        token[j] = byte_struct[j];
      end else if (byte_other[j] && !in_string[j] && !previous_other[j]) begin
        token[j] = KIND_SCALAR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
      escape_state <= 1'b0;
      string_state <= START_IN_STRING;
      other_state <= 1'b0;
    end else begin
      scan_valid <= in_valid;
      if (in_valid) begin
        escape_state <= escaped[LANE_BYTES];
        string_state <= in_string[LANE_BYTES];
        other_state <= previous_other[LANE_BYTES];
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_first <= in_first;
    scan_last <= in_last;
    scan_pos <= in_pos;
    scan_string <= in_string[LANE_BYTES];
    for (int j = 0; j < LANE_BYTES; j++) begin
      scan_kind[j] <= token[j];
    end
  end

  // depths relative to the chunk start
  logic signed [8:0] depth_start;
  logic signed [8:0] min_start;
  logic        [8:0] gap_start;
  logic signed [4:0] offset [LANE_BYTES+1];
  logic signed [4:0] close_low;
  logic              close_seen;
  logic              new_low;
  logic              opens [LANE_BYTES];
  logic              closes [LANE_BYTES];

  always_comb begin
    offset[0] = 5'sd0;
    close_low = 5'sd0;
    close_seen = 1'b0;
    for (int j = 0; j < LANE_BYTES; j++) begin
      opens[j] = (scan_kind[j] == KIND_OPEN_BRACE) || (scan_kind[j] == KIND_OPEN_BRACKET);
      closes[j] = (scan_kind[j] == KIND_CLOSE_BRACE) || (scan_kind[j] == KIND_CLOSE_BRACKET);
      if (closes[j] && (!close_seen || (offset[j] - 5'sd1 < close_low))) begin
        close_low = offset[j] - 5'sd1;
      end
      close_seen = close_seen || closes[j];
      offset[j+1] = offset[j] + (opens[j] ? 5'sd1 : 5'sd0) - (closes[j] ? 5'sd1 : 5'sd0);
    end
  end

  // the gap from depth down to the minimum is carried so that a new minimum
  // is found by a small compare, in parallel with the wide adds
  assign depth_start = scan_first ? 9'sd0 : depth_state;
  assign min_start = scan_first ? 9'sd0 : min_state;
  assign gap_start = scan_first ? 9'd0 : gap_state;
  assign new_low = close_seen && (close_low < 5'sd0) && (gap_start < 9'(-close_low));

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_valid <= 1'b0;
      depth_state <= 9'sd0;
      min_state <= 9'sd0;
      gap_state <= 9'd0;
    end else begin
      depth_valid <= scan_valid;
      if (scan_valid) begin
        depth_state <= depth_start + 9'(offset[LANE_BYTES]);
        if (new_low) begin
          min_state <= depth_start + 9'(close_low);
          gap_state <= 9'(offset[LANE_BYTES] - close_low);
        end else begin
          min_state <= min_start;
          gap_state <= gap_start + 9'(offset[LANE_BYTES]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    depth_last <= scan_last;
    depth_string <= scan_string;
    for (int j = 0; j < LANE_BYTES; j++) begin
      depth_kind[j] <= scan_kind[j];
      depth_entry[j] <= depth_start + 9'(offset[j]) + (opens[j] ? 9'sd1 : 9'sd0);
      depth_pos[j] <= scan_pos + 7'(j);
    end
  end

  assign out_scanning = scan_valid;
  assign out_valid = depth_valid;
  assign out_last = depth_last;
  assign out_string = depth_string;
  assign out_delta = depth_state;
  assign out_min = min_state;

  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      out_kind[4*j +: 4] = depth_kind[j];
      out_depth[9*j +: 9] = depth_entry[j];
      out_pos[7*j +: 7] = depth_pos[j];
    end
  end

endmodule
