module jtok_stage_wrap (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,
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

  // access select
  assign access = bist_active ? bist_ce : (wr_en || rd_en);
  assign write = bist_active ? bist_we : wr_en;
  assign address = bist_active ? bist_addr : (wr_en ? wr_addr : rd_addr);
  assign write_data = bist_active ? {256{bist_wbit}} : wr_data;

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

  assign rd_data = ram_out;

  // assertions wait for the first reset, since the state before it is arbitrary
  logic armed = 1'b0;
  logic bist_active_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
    bist_active_last <= bist_active;
  end

  // The SDC gives the select's paths to the SRAM two cycles, so the cycle
  // after it changes must bring no access from either side.
  always_ff @(posedge clk) begin
    if (armed && !rst && (bist_active != bist_active_last)) begin
      assert (!bist_ce && !wr_en && !rd_en);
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

endmodule
