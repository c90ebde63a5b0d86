module jtok_tile_chunkbuf (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   load,
  input  logic                   load_buf,
  input  logic [1:0]             load_beat,
  input  logic [255:0]           load_data,

  output logic [1:0][3:0][255:0] data
);

  // a gate per beat
  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic         beat_clk;
      logic         beat_load;
      logic [255:0] beat_data;

      assign beat_load = load && (load_buf == 1'(b)) && (load_beat == 2'(k));

      jtok_clock_gate u_gate (
        .clk     (clk),
        .enable  (rst || beat_load),
        .scan_en (scan_en),
        .gclk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_data <= load_data;
      end

      assign data[b][k] = beat_data;
    end
  end

endmodule
