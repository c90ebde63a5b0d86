module jtok_tape_wrap (
  input  logic         clk,
  input  logic         rst,
  input  logic         tile_wr_valid,
  input  logic [5:0]   tile_wr_addr,
  input  logic [255:0] tile_wr_data,
  output logic         tile_wr_ack,
  input  logic         tile_claim,
  input  logic         tile_claim_buf,
  output logic [1:0]   buf_free,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  input  logic         release_en,
  input  logic         release_buf,
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail,
  input  logic         scan_en
);

  logic         access;
  logic         write;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic         ram_clk;
  logic [255:0] ram_out;
  logic         read_last;
  logic [63:0]  written;

  // read-first arbiter
  // The grant leaves out tile_wr_valid, which the tile applies itself, so no
  // path runs from the tile through this wrapper and back into the tile.
  assign tile_wr_ack = !rd_en && !bist_active;

  // access select
  assign access = bist_active ? bist_ce : (rd_en || tile_wr_valid);
  assign write = bist_active ? bist_we : !rd_en;
  assign address = bist_active ? bist_addr : (rd_en ? rd_addr : tile_wr_addr);
  assign write_data = bist_active ? {256{bist_wbit}} : tile_wr_data;

  // macro
  jtok_clock_gate u_ram_gate (
    .clk     (clk),
    .enable  (access || rst),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (ram_out),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (access)
  );

  // read bus
  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= rd_en && !bist_active;
    end
  end

  assign bus_out = bus_in | (ram_out & {256{read_last}});

  // buffer-free flags
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        buf_free[b] <= 1'b1;
      end else if (release_en && (release_buf == b[0])) begin
        buf_free[b] <= 1'b1;
      end else if (tile_claim && (tile_claim_buf == b[0])) begin
        buf_free[b] <= 1'b0;
      end
    end
  end

  // comparator
  jtok_bist_compare u_compare (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .data        (ram_out),
    .check       (bist_check),
    .expect_ones (bist_expect),
    .clear       (bist_clear),
    .fail        (bist_fail)
  );

  // words written since each buffer was claimed, kept only for the
  // assertions and removed with them in synthesis
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 64'd0;
    end else begin
      if (tile_claim) begin
        for (int i = 0; i < 32; i++) begin
          written[{tile_claim_buf, 5'(i)}] <= 1'b0;
        end
      end
      if (tile_wr_valid && tile_wr_ack) begin
        written[tile_wr_addr] <= 1'b1;
      end
    end
  end

  // assertions wait for the first reset, since the state before it is arbitrary
  logic armed = 1'b0;
  logic bist_active_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
    bist_active_last <= bist_active;
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (armed && !rst && rd_en && !bist_active) begin
      assert (written[rd_addr]);
    end
    if (armed && !rst && tile_claim) begin
      assert (buf_free[tile_claim_buf]);
    end
    if (armed && !rst && release_en) begin
      assert (!buf_free[release_buf]);
    end
  end

  // The SDC gives the select's paths to the SRAM two cycles, so the cycle
  // after it changes must bring no access from either side.
  always_ff @(posedge clk) begin
    if (armed && !rst && (bist_active != bist_active_last)) begin
      assert (!bist_ce && !rd_en && !tile_wr_valid);
    end
  end

endmodule
