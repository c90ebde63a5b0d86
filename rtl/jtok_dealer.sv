module jtok_dealer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [2:0]   desc_beats,
  input  logic         desc_escape,
  input  logic         desc_scalar,
  input  logic         desc_first,
  input  logic         desc_last,
  output logic         desc_pop,
  input  logic [1:0]   st_wr_en,
  output logic [1:0]   st_rd_en,
  output logic [5:0]   st_rd_addr,
  input  logic [255:0] st_rd_data0,
  input  logic [255:0] st_rd_data1,
  output logic [7:0]   feed_load,
  output logic [255:0] feed_data,
  output logic [1:0]   feed_beat,
  output logic         feed_end,
  output logic [2:0]   feed_beats,
  output logic         feed_escape,
  output logic         feed_scalar,
  output logic         feed_first,
  output logic         feed_last,
  input  logic [7:0]   feed_credit,
  output logic         dealt,
  output logic         idle
);

  logic [7:0] tile;
  logic [1:0] credit [8];
  logic [7:0] credit_home;
  logic [7:0] credit_some;
  logic [6:0] read_beat;
  logic [1:0] chunk_beat;
  logic       chunk_open;
  logic       has_credit;
  logic       write_blocks;
  logic       chunk_end;
  logic       read;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      credit_some[t] = credit[t] != 2'd0;
    end
  end

  // staging read, after the splitter's write to the same SRAM

  assign has_credit = chunk_open || (tile & credit_some) != 8'd0;
  assign write_blocks = read_beat[0] ? st_wr_en[1] : st_wr_en[0];
  assign chunk_end = {1'b0, chunk_beat} + 3'd1 == desc_beats;
  assign read = desc_valid && has_credit && !write_blocks;

  assign desc_pop = read && chunk_end;
  assign st_rd_en[0] = read && !read_beat[0];
  assign st_rd_en[1] = read && read_beat[0];
  assign st_rd_addr = read_beat[6:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tile <= 8'd1;
      read_beat <= '0;
      chunk_beat <= '0;
      chunk_open <= 1'b0;
    end else if (read) begin
      read_beat <= read_beat + 7'd1;
      chunk_beat <= chunk_end ? 2'd0 : chunk_beat + 2'd1;
      chunk_open <= !chunk_end;
      if (chunk_end) begin
        tile <= {tile[6:0], tile[7]};
      end
    end
  end

  // chunk-buffer credits, taken at a chunk's first read

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 8; t++) begin
        credit[t] <= 2'd2;
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (feed_credit[t] && !(read && !chunk_open && tile[t])) begin
          credit[t] <= credit[t] + 2'd1;
        end else if (!feed_credit[t] && read && !chunk_open && tile[t]) begin
          credit[t] <= credit[t] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      credit_home[t] = credit[t] == 2'd2;
    end
  end

  // read stage

  logic       read_valid;
  logic       read_odd;
  logic [7:0] read_tile;
  logic [1:0] read_chunk_beat;
  logic       read_end;
  logic [2:0] read_beats;
  logic       read_escape;
  logic       read_scalar;
  logic       read_first;
  logic       read_last;
  logic       read_gclk;

  jtok_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read || rst),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge read_gclk) begin
    read_odd <= read_beat[0];
    read_tile <= tile;
    read_chunk_beat <= chunk_beat;
    read_end <= chunk_end;
    read_beats <= desc_beats;
    read_escape <= desc_escape;
    read_scalar <= desc_scalar;
    read_first <= desc_first;
    read_last <= desc_last;
  end

  // feed bus

  logic feed_gclk;

  jtok_clock_gate u_feed_gate (
    .clk     (clk),
    .enable  (read_valid || rst),
    .scan_en (scan_en),
    .gclk    (feed_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_load <= '0;
      feed_end <= 1'b0;
      dealt <= 1'b0;
      idle <= 1'b1;
    end else begin
      feed_load <= read_valid ? read_tile : 8'd0;
      feed_end <= read_valid && read_end;
      dealt <= read_valid && read_end;
      idle <= credit_home == 8'hFF && !read;
    end
  end

  always_ff @(posedge feed_gclk) begin
    feed_data <= read_odd ? st_rd_data1 : st_rd_data0;
    feed_beat <= read_chunk_beat;
    feed_beats <= read_beats;
    feed_escape <= read_escape;
    feed_scalar <= read_scalar;
    feed_first <= read_first;
    feed_last <= read_last;
  end

endmodule
