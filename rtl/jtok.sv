module jtok (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_count,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [46:0]  scan_in,
  output logic [46:0]  scan_out
);

  // resets

  logic core_rst_port;
  logic core_rst;
  logic ring_rst_port;
  logic ring_rst;

  jtok_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_port  (core_rst_port),
    .rst       (core_rst)
  );

  jtok_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst_port  (ring_rst_port),
    .rst       (ring_rst)
  );

  // own chains, tied low until stitching
  // Bits 0 to 3, 45 and 46 are the top's chains on clk, bit 4 its chain on
  // ring_clk, and bits 5 to 44 pass through the tiles, five to a tile.
  assign scan_out[4:0] = 5'd0;
  assign scan_out[46:45] = 2'd0;

  // splitter and staging

  logic [1:0]   st_wr_en;
  logic [5:0]   st_wr_addr;
  logic [255:0] st_wr_data;
  logic [1:0]   st_rd_en;
  logic [5:0]   st_rd_addr0;
  logic [5:0]   st_rd_addr1;
  logic [255:0] st_rd_data0;
  logic [255:0] st_rd_data1;
  logic         desc_valid;
  logic [2:0]   desc_beats;
  logic         desc_escape;
  logic         desc_scalar;
  logic         desc_first;
  logic         desc_last;
  logic         desc_pop;
  logic [31:0]  beats_accepted;
  logic         splitter_idle;
  logic         bist_hold;

  jtok_splitter u_splitter (
    .clk            (clk),
    .rst            (core_rst),
    .rst_port       (core_rst_port),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_count       (in_count),
    .hold           (bist_hold),
    .st_wr_en       (st_wr_en),
    .st_wr_addr     (st_wr_addr),
    .st_wr_data     (st_wr_data),
    .desc_valid     (desc_valid),
    .desc_beats     (desc_beats),
    .desc_escape    (desc_escape),
    .desc_scalar    (desc_scalar),
    .desc_first     (desc_first),
    .desc_last      (desc_last),
    .desc_pop       (desc_pop),
    .beats_accepted (beats_accepted),
    .idle           (splitter_idle)
  );

  logic       bist_active;
  logic       bist_ce;
  logic       bist_we;
  logic [5:0] bist_addr;
  logic [9:0] bist_wbit;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;
  logic [9:0] bist_fail;

  jtok_stage_wrap u_stage0 (
    .clk         (clk),
    .rst         (core_rst),
    .wr_en       (st_wr_en[0]),
    .wr_addr     (st_wr_addr),
    .wr_data     (st_wr_data),
    .rd_en       (st_rd_en[0]),
    .rd_addr     (st_rd_addr0),
    .rd_data     (st_rd_data0),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit[0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0]),
    .scan_en     (scan_en)
  );

  jtok_stage_wrap u_stage1 (
    .clk         (clk),
    .rst         (core_rst),
    .wr_en       (st_wr_en[1]),
    .wr_addr     (st_wr_addr),
    .wr_data     (st_wr_data),
    .rd_en       (st_rd_en[1]),
    .rd_addr     (st_rd_addr1),
    .rd_data     (st_rd_data1),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit[1]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1]),
    .scan_en     (scan_en)
  );

  // dealer and feed bus

  logic [7:0]   feed_wake;
  logic [255:0] feed_data;
  logic         feed_end;
  logic [2:0]   feed_beats;
  logic         feed_escape;
  logic         feed_scalar;
  logic         feed_first;
  logic         feed_last;
  logic [7:0]   feed_credit;
  logic [7:0]   deal_wake;
  logic [255:0] deal_data;
  logic         deal_end;
  logic [2:0]   deal_beats;
  logic         deal_escape;
  logic         deal_scalar;
  logic         deal_first;
  logic         deal_last;
  logic         dealt;
  logic         dealer_idle;

  jtok_dealer u_dealer (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_beats  (desc_beats),
    .desc_escape (desc_escape),
    .desc_scalar (desc_scalar),
    .desc_first  (desc_first),
    .desc_last   (desc_last),
    .desc_pop    (desc_pop),
    .st_wr_en    (st_wr_en),
    .st_rd_en    (st_rd_en),
    .st_rd_addr0 (st_rd_addr0),
    .st_rd_addr1 (st_rd_addr1),
    .st_rd_data0 (st_rd_data0),
    .st_rd_data1 (st_rd_data1),
    .feed_wake   (deal_wake),
    .feed_data   (deal_data),
    .feed_end    (deal_end),
    .feed_beats  (deal_beats),
    .feed_escape (deal_escape),
    .feed_scalar (deal_scalar),
    .feed_first  (deal_first),
    .feed_last   (deal_last),
    .feed_credit (feed_credit),
    .dealt       (dealt),
    .idle        (dealer_idle)
  );

  // feed register stage, halfway up the spine
  // The dealer's bus (deal_*) is registered once more in the spine, and the
  // tiles take the stage's outputs (feed_*). dealt stays at the dealer's
  // timing, which counts a chunk in flight one cycle before a tile sees it.

  jtok_feed_stage u_feed_stage (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wake_in   (deal_wake),
    .data_in   (deal_data),
    .end_in    (deal_end),
    .beats_in  (deal_beats),
    .escape_in (deal_escape),
    .scalar_in (deal_scalar),
    .first_in  (deal_first),
    .last_in   (deal_last),
    .wake      (feed_wake),
    .data      (feed_data),
    .end_out   (feed_end),
    .beats     (feed_beats),
    .escape    (feed_escape),
    .scalar    (feed_scalar),
    .first     (feed_first),
    .last      (feed_last)
  );

  // tape SRAMs, read buses chained north to south

  logic [7:0][1:0]   tape_buf_free;
  logic [7:0]        tape_claim;
  logic [7:0]        tape_claim_buf;
  logic [7:0]        tape_wr_valid;
  logic [7:0][5:0]   tape_wr_addr;
  logic [7:0][255:0] tape_wr_data;
  logic [7:0]        tape_wr_ack;
  logic [7:0]        tape_rd_en;
  logic [5:0]        tape_rd_addr_w;
  logic [5:0]        tape_rd_addr_e;
  logic [7:0]        release_en;
  logic [7:0]        release_buf;
  logic [7:0][255:0] read_bus;

  jtok_tape_wrap u_tape0 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[0]),
    .tile_wr_addr   (tape_wr_addr[0]),
    .tile_wr_data   (tape_wr_data[0]),
    .tile_wr_ack    (tape_wr_ack[0]),
    .tile_claim     (tape_claim[0]),
    .tile_claim_buf (tape_claim_buf[0]),
    .buf_free       (tape_buf_free[0]),
    .rd_en          (tape_rd_en[0]),
    .rd_addr        (tape_rd_addr_w),
    .release_en     (release_en[0]),
    .release_buf    (release_buf[0]),
    .bus_in         (read_bus[2]),
    .bus_out        (read_bus[0]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[2]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape1 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[1]),
    .tile_wr_addr   (tape_wr_addr[1]),
    .tile_wr_data   (tape_wr_data[1]),
    .tile_wr_ack    (tape_wr_ack[1]),
    .tile_claim     (tape_claim[1]),
    .tile_claim_buf (tape_claim_buf[1]),
    .buf_free       (tape_buf_free[1]),
    .rd_en          (tape_rd_en[1]),
    .rd_addr        (tape_rd_addr_e),
    .release_en     (release_en[1]),
    .release_buf    (release_buf[1]),
    .bus_in         (read_bus[3]),
    .bus_out        (read_bus[1]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[3]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[3]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape2 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[2]),
    .tile_wr_addr   (tape_wr_addr[2]),
    .tile_wr_data   (tape_wr_data[2]),
    .tile_wr_ack    (tape_wr_ack[2]),
    .tile_claim     (tape_claim[2]),
    .tile_claim_buf (tape_claim_buf[2]),
    .buf_free       (tape_buf_free[2]),
    .rd_en          (tape_rd_en[2]),
    .rd_addr        (tape_rd_addr_w),
    .release_en     (release_en[2]),
    .release_buf    (release_buf[2]),
    .bus_in         (read_bus[4]),
    .bus_out        (read_bus[2]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[4]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape3 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[3]),
    .tile_wr_addr   (tape_wr_addr[3]),
    .tile_wr_data   (tape_wr_data[3]),
    .tile_wr_ack    (tape_wr_ack[3]),
    .tile_claim     (tape_claim[3]),
    .tile_claim_buf (tape_claim_buf[3]),
    .buf_free       (tape_buf_free[3]),
    .rd_en          (tape_rd_en[3]),
    .rd_addr        (tape_rd_addr_e),
    .release_en     (release_en[3]),
    .release_buf    (release_buf[3]),
    .bus_in         (read_bus[5]),
    .bus_out        (read_bus[3]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[5]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape4 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[4]),
    .tile_wr_addr   (tape_wr_addr[4]),
    .tile_wr_data   (tape_wr_data[4]),
    .tile_wr_ack    (tape_wr_ack[4]),
    .tile_claim     (tape_claim[4]),
    .tile_claim_buf (tape_claim_buf[4]),
    .buf_free       (tape_buf_free[4]),
    .rd_en          (tape_rd_en[4]),
    .rd_addr        (tape_rd_addr_w),
    .release_en     (release_en[4]),
    .release_buf    (release_buf[4]),
    .bus_in         (read_bus[6]),
    .bus_out        (read_bus[4]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[6]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[6]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape5 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[5]),
    .tile_wr_addr   (tape_wr_addr[5]),
    .tile_wr_data   (tape_wr_data[5]),
    .tile_wr_ack    (tape_wr_ack[5]),
    .tile_claim     (tape_claim[5]),
    .tile_claim_buf (tape_claim_buf[5]),
    .buf_free       (tape_buf_free[5]),
    .rd_en          (tape_rd_en[5]),
    .rd_addr        (tape_rd_addr_e),
    .release_en     (release_en[5]),
    .release_buf    (release_buf[5]),
    .bus_in         (read_bus[7]),
    .bus_out        (read_bus[5]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[7]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[7]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape6 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[6]),
    .tile_wr_addr   (tape_wr_addr[6]),
    .tile_wr_data   (tape_wr_data[6]),
    .tile_wr_ack    (tape_wr_ack[6]),
    .tile_claim     (tape_claim[6]),
    .tile_claim_buf (tape_claim_buf[6]),
    .buf_free       (tape_buf_free[6]),
    .rd_en          (tape_rd_en[6]),
    .rd_addr        (tape_rd_addr_w),
    .release_en     (release_en[6]),
    .release_buf    (release_buf[6]),
    .bus_in         (256'd0),
    .bus_out        (read_bus[6]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[8]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[8]),
    .scan_en        (scan_en)
  );

  jtok_tape_wrap u_tape7 (
    .clk            (clk),
    .rst            (core_rst),
    .tile_wr_valid  (tape_wr_valid[7]),
    .tile_wr_addr   (tape_wr_addr[7]),
    .tile_wr_data   (tape_wr_data[7]),
    .tile_wr_ack    (tape_wr_ack[7]),
    .tile_claim     (tape_claim[7]),
    .tile_claim_buf (tape_claim_buf[7]),
    .buf_free       (tape_buf_free[7]),
    .rd_en          (tape_rd_en[7]),
    .rd_addr        (tape_rd_addr_e),
    .release_en     (release_en[7]),
    .release_buf    (release_buf[7]),
    .bus_in         (256'd0),
    .bus_out        (read_bus[7]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit[9]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[9]),
    .scan_en        (scan_en)
  );

  // merge

  logic [7:0]      res_valid;
  logic [7:0]      res_buf;
  logic [7:0]      res_first;
  logic [7:0]      res_last;
  logic [7:0][1:0] res_string;
  logic [7:0][8:0] res_delta0;
  logic [7:0][8:0] res_delta1;
  logic [7:0][8:0] res_min0;
  logic [7:0][8:0] res_min1;
  logic [7:0][7:0] res_count0;
  logic [7:0][7:0] res_count1;
  logic [31:0]     streams_done;
  logic [3:0]      last_errors;
  logic            merge_idle;

  jtok_merge u_merge (
    .clk          (clk),
    .rst          (core_rst),
    .rst_port     (core_rst_port),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_buf      (res_buf),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_string   (res_string),
    .res_delta0   (res_delta0),
    .res_delta1   (res_delta1),
    .res_min0     (res_min0),
    .res_min1     (res_min1),
    .res_count0   (res_count0),
    .res_count1   (res_count1),
    .dealt        (dealt),
    .rd_en        (tape_rd_en),
    .rd_addr_w    (tape_rd_addr_w),
    .rd_addr_e    (tape_rd_addr_e),
    .release_en   (release_en),
    .release_buf  (release_buf),
    .bus_w        (read_bus[0]),
    .bus_e        (read_bus[1]),
    .hold         (bist_hold),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .streams_done (streams_done),
    .last_errors  (last_errors),
    .idle         (merge_idle)
  );

  // memory BIST

  // Every chunk holds a chunk-buffer credit from its first read until its tile
  // has parsed it, and a tape buffer from its start until the merge retires it,
  // so all credits home and all buffers free leave no chunk in any tile.
  logic       core_idle;
  logic       bist_start;
  logic       bist_running;
  logic       bist_done;
  logic       bist_refused;
  logic       bist_pass;
  logic [9:0] bist_fail_bits;

  assign core_idle = splitter_idle && dealer_idle && merge_idle && &tape_buf_free;

  jtok_mbist u_mbist (
    .clk         (clk),
    .rst         (core_rst),
    .start       (bist_start),
    .core_idle   (core_idle),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (bist_fail),
    .hold        (bist_hold),
    .running     (bist_running),
    .done        (bist_done),
    .refused     (bist_refused),
    .pass        (bist_pass),
    .fail_bits   (bist_fail_bits)
  );

  // ring pins and node 0

  logic         ring_in_valid_q;
  logic [7:0]   ring_in_data_q;
  logic         node_ring_valid;
  logic [7:0]   node_ring_data;
  logic [7:0]   tile_ring_valid;
  logic [7:0][7:0] tile_ring_data;
  logic [127:0] core_status;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_port) begin
      ring_in_valid_q <= 1'b0;
      ring_in_data_q <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
      ring_in_data_q <= ring_in_data;
      ring_out_valid <= tile_ring_valid[7];
      ring_out_data <= tile_ring_data[7];
    end
  end

  assign core_status[31:0] = {18'd0, bist_fail_bits, bist_pass, bist_refused, bist_done, bist_running};
  assign core_status[63:32] = {24'd0, last_errors, 3'd0, core_idle};
  assign core_status[95:64] = streams_done;
  assign core_status[127:96] = beats_accepted;

  jtok_ring_node #(
    .ID           (32'h4A544B31),
    .HAS_CMD      (1'b1),
    .STATUS_BASE  (3),
    .STATUS_COUNT (4)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid_q),
    .ring_in_data   (ring_in_data_q),
    .ring_out_valid (node_ring_valid),
    .ring_out_data  (node_ring_data),
    .clk            (clk),
    .rst            (core_rst),
    .core_status    (core_status),
    .cmd_start      (bist_start),
    .scan_en        (scan_en)
  );

  // tiles, ring order 6, 4, 2, 0, 1, 3, 5, 7

  jtok_tile u_tile0 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[0]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[0]),
    .tape_buf_free  (tape_buf_free[0]),
    .tape_claim     (tape_claim[0]),
    .tape_claim_buf (tape_claim_buf[0]),
    .tape_wr_valid  (tape_wr_valid[0]),
    .tape_wr_addr   (tape_wr_addr[0]),
    .tape_wr_data   (tape_wr_data[0]),
    .tape_wr_ack    (tape_wr_ack[0]),
    .res_valid      (res_valid[0]),
    .res_buf        (res_buf[0]),
    .res_first      (res_first[0]),
    .res_last       (res_last[0]),
    .res_string     (res_string[0]),
    .res_delta0     (res_delta0[0]),
    .res_delta1     (res_delta1[0]),
    .res_min0       (res_min0[0]),
    .res_min1       (res_min1[0]),
    .res_count0     (res_count0[0]),
    .res_count1     (res_count1[0]),
    .ring_in_valid  (tile_ring_valid[2]),
    .ring_in_data   (tile_ring_data[2]),
    .ring_out_valid (tile_ring_valid[0]),
    .ring_out_data  (tile_ring_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  jtok_tile u_tile1 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[1]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[1]),
    .tape_buf_free  (tape_buf_free[1]),
    .tape_claim     (tape_claim[1]),
    .tape_claim_buf (tape_claim_buf[1]),
    .tape_wr_valid  (tape_wr_valid[1]),
    .tape_wr_addr   (tape_wr_addr[1]),
    .tape_wr_data   (tape_wr_data[1]),
    .tape_wr_ack    (tape_wr_ack[1]),
    .res_valid      (res_valid[1]),
    .res_buf        (res_buf[1]),
    .res_first      (res_first[1]),
    .res_last       (res_last[1]),
    .res_string     (res_string[1]),
    .res_delta0     (res_delta0[1]),
    .res_delta1     (res_delta1[1]),
    .res_min0       (res_min0[1]),
    .res_min1       (res_min1[1]),
    .res_count0     (res_count0[1]),
    .res_count1     (res_count1[1]),
    .ring_in_valid  (tile_ring_valid[0]),
    .ring_in_data   (tile_ring_data[0]),
    .ring_out_valid (tile_ring_valid[1]),
    .ring_out_data  (tile_ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  jtok_tile u_tile2 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[2]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[2]),
    .tape_buf_free  (tape_buf_free[2]),
    .tape_claim     (tape_claim[2]),
    .tape_claim_buf (tape_claim_buf[2]),
    .tape_wr_valid  (tape_wr_valid[2]),
    .tape_wr_addr   (tape_wr_addr[2]),
    .tape_wr_data   (tape_wr_data[2]),
    .tape_wr_ack    (tape_wr_ack[2]),
    .res_valid      (res_valid[2]),
    .res_buf        (res_buf[2]),
    .res_first      (res_first[2]),
    .res_last       (res_last[2]),
    .res_string     (res_string[2]),
    .res_delta0     (res_delta0[2]),
    .res_delta1     (res_delta1[2]),
    .res_min0       (res_min0[2]),
    .res_min1       (res_min1[2]),
    .res_count0     (res_count0[2]),
    .res_count1     (res_count1[2]),
    .ring_in_valid  (tile_ring_valid[4]),
    .ring_in_data   (tile_ring_data[4]),
    .ring_out_valid (tile_ring_valid[2]),
    .ring_out_data  (tile_ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  jtok_tile u_tile3 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[3]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[3]),
    .tape_buf_free  (tape_buf_free[3]),
    .tape_claim     (tape_claim[3]),
    .tape_claim_buf (tape_claim_buf[3]),
    .tape_wr_valid  (tape_wr_valid[3]),
    .tape_wr_addr   (tape_wr_addr[3]),
    .tape_wr_data   (tape_wr_data[3]),
    .tape_wr_ack    (tape_wr_ack[3]),
    .res_valid      (res_valid[3]),
    .res_buf        (res_buf[3]),
    .res_first      (res_first[3]),
    .res_last       (res_last[3]),
    .res_string     (res_string[3]),
    .res_delta0     (res_delta0[3]),
    .res_delta1     (res_delta1[3]),
    .res_min0       (res_min0[3]),
    .res_min1       (res_min1[3]),
    .res_count0     (res_count0[3]),
    .res_count1     (res_count1[3]),
    .ring_in_valid  (tile_ring_valid[1]),
    .ring_in_data   (tile_ring_data[1]),
    .ring_out_valid (tile_ring_valid[3]),
    .ring_out_data  (tile_ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20])
  );

  jtok_tile u_tile4 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[4]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[4]),
    .tape_buf_free  (tape_buf_free[4]),
    .tape_claim     (tape_claim[4]),
    .tape_claim_buf (tape_claim_buf[4]),
    .tape_wr_valid  (tape_wr_valid[4]),
    .tape_wr_addr   (tape_wr_addr[4]),
    .tape_wr_data   (tape_wr_data[4]),
    .tape_wr_ack    (tape_wr_ack[4]),
    .res_valid      (res_valid[4]),
    .res_buf        (res_buf[4]),
    .res_first      (res_first[4]),
    .res_last       (res_last[4]),
    .res_string     (res_string[4]),
    .res_delta0     (res_delta0[4]),
    .res_delta1     (res_delta1[4]),
    .res_min0       (res_min0[4]),
    .res_min1       (res_min1[4]),
    .res_count0     (res_count0[4]),
    .res_count1     (res_count1[4]),
    .ring_in_valid  (tile_ring_valid[6]),
    .ring_in_data   (tile_ring_data[6]),
    .ring_out_valid (tile_ring_valid[4]),
    .ring_out_data  (tile_ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:25]),
    .scan_out       (scan_out[29:25])
  );

  jtok_tile u_tile5 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[5]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[5]),
    .tape_buf_free  (tape_buf_free[5]),
    .tape_claim     (tape_claim[5]),
    .tape_claim_buf (tape_claim_buf[5]),
    .tape_wr_valid  (tape_wr_valid[5]),
    .tape_wr_addr   (tape_wr_addr[5]),
    .tape_wr_data   (tape_wr_data[5]),
    .tape_wr_ack    (tape_wr_ack[5]),
    .res_valid      (res_valid[5]),
    .res_buf        (res_buf[5]),
    .res_first      (res_first[5]),
    .res_last       (res_last[5]),
    .res_string     (res_string[5]),
    .res_delta0     (res_delta0[5]),
    .res_delta1     (res_delta1[5]),
    .res_min0       (res_min0[5]),
    .res_min1       (res_min1[5]),
    .res_count0     (res_count0[5]),
    .res_count1     (res_count1[5]),
    .ring_in_valid  (tile_ring_valid[3]),
    .ring_in_data   (tile_ring_data[3]),
    .ring_out_valid (tile_ring_valid[5]),
    .ring_out_data  (tile_ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[34:30]),
    .scan_out       (scan_out[34:30])
  );

  jtok_tile u_tile6 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[6]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[6]),
    .tape_buf_free  (tape_buf_free[6]),
    .tape_claim     (tape_claim[6]),
    .tape_claim_buf (tape_claim_buf[6]),
    .tape_wr_valid  (tape_wr_valid[6]),
    .tape_wr_addr   (tape_wr_addr[6]),
    .tape_wr_data   (tape_wr_data[6]),
    .tape_wr_ack    (tape_wr_ack[6]),
    .res_valid      (res_valid[6]),
    .res_buf        (res_buf[6]),
    .res_first      (res_first[6]),
    .res_last       (res_last[6]),
    .res_string     (res_string[6]),
    .res_delta0     (res_delta0[6]),
    .res_delta1     (res_delta1[6]),
    .res_min0       (res_min0[6]),
    .res_min1       (res_min1[6]),
    .res_count0     (res_count0[6]),
    .res_count1     (res_count1[6]),
    .ring_in_valid  (node_ring_valid),
    .ring_in_data   (node_ring_data),
    .ring_out_valid (tile_ring_valid[6]),
    .ring_out_data  (tile_ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:35]),
    .scan_out       (scan_out[39:35])
  );

  jtok_tile u_tile7 (
    .clk            (clk),
    .rst            (core_rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .feed_wake      (feed_wake[7]),
    .feed_data      (feed_data),
    .feed_end       (feed_end),
    .feed_beats     (feed_beats),
    .feed_escape    (feed_escape),
    .feed_scalar    (feed_scalar),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_credit    (feed_credit[7]),
    .tape_buf_free  (tape_buf_free[7]),
    .tape_claim     (tape_claim[7]),
    .tape_claim_buf (tape_claim_buf[7]),
    .tape_wr_valid  (tape_wr_valid[7]),
    .tape_wr_addr   (tape_wr_addr[7]),
    .tape_wr_data   (tape_wr_data[7]),
    .tape_wr_ack    (tape_wr_ack[7]),
    .res_valid      (res_valid[7]),
    .res_buf        (res_buf[7]),
    .res_first      (res_first[7]),
    .res_last       (res_last[7]),
    .res_string     (res_string[7]),
    .res_delta0     (res_delta0[7]),
    .res_delta1     (res_delta1[7]),
    .res_min0       (res_min0[7]),
    .res_min1       (res_min1[7]),
    .res_count0     (res_count0[7]),
    .res_count1     (res_count1[7]),
    .ring_in_valid  (tile_ring_valid[5]),
    .ring_in_data   (tile_ring_data[5]),
    .ring_out_valid (tile_ring_valid[7]),
    .ring_out_data  (tile_ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[44:40]),
    .scan_out       (scan_out[44:40])
  );

endmodule
