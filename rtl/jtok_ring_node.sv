module jtok_ring_node #(
  parameter logic [31:0] ID           = 32'h0,
  parameter bit          HAS_CMD      = 1'b0,
  parameter int          STATUS_BASE  = 2,
  parameter int          STATUS_COUNT = 3
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst,
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,
  input  logic                        clk,
  input  logic                        rst,
  input  logic [32*STATUS_COUNT-1:0]  core_status,
  output logic                        cmd_start,
  input  logic                        scan_en
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_CMD     = 8'h02;

  logic [2:0]                  byte_index;
  logic                        frame_target;
  logic                        frame_write;
  logic                        frame_ready;
  logic                        write_scratch;
  logic [31:0]                 frame_data;
  logic [31:0]                 write_word;
  logic [31:0]                 read_value;
  logic [31:0]                 scratch;
  logic [7:0]                  out_byte;
  logic                        node_zero;
  logic                        byte_first;
  logic                        byte_address;
  logic                        byte_last;
  logic                        scratch_write;
  logic                        frame_data_enable;
  logic                        frame_data_clk;
  logic                        scratch_enable;
  logic                        scratch_clk;

  logic                        core_rst_seen;
  logic                        snapshot_req;
  logic                        snapshot_ack_sync;
  logic                        snapshot_clean;
  logic                        snapshot_valid;
  logic                        snapshot_copy;
  logic                        shadow_clk;
  logic [32*STATUS_COUNT-1:0]  shadow;

  logic                        snapshot_req_core;
  logic                        snapshot_ack;
  logic                        capture;
  logic                        hold_clk;
  logic [32*STATUS_COUNT-1:0]  hold;

  // frame position
  assign byte_first = ring_in_valid && (byte_index == 3'd0);
  assign byte_address = ring_in_valid && (byte_index == 3'd1);
  assign byte_last = ring_in_valid && (byte_index == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_index <= 3'd0;
    end else if (ring_in_valid) begin
      if (byte_index == 3'd5) begin
        byte_index <= 3'd0;
      end else begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // frame header
  assign node_zero = ring_in_data[7:4] == 4'd0;

  always_ff @(posedge ring_clk) begin
    if (byte_first) begin
      frame_target <= node_zero;
      frame_write <= ring_in_data[3];
      frame_ready <= snapshot_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_address) begin
      write_scratch <= frame_write && (ring_in_data == ADDR_SCRATCH);
    end
  end

  // register read
  always_comb begin
    read_value = 32'd0;
    if (ring_in_data == ADDR_ID) begin
      read_value = ID;
    end
    if (ring_in_data == ADDR_SCRATCH) begin
      read_value = scratch;
    end
    for (int i = 0; i < STATUS_COUNT; i++) begin
      if (frame_ready && (ring_in_data == 8'(STATUS_BASE + i))) begin
        read_value = shadow[32*i +: 32];
      end
    end
  end

  // frame data
  assign frame_data_enable = frame_target && ring_in_valid && (byte_index != 3'd0);

  jtok_clock_gate u_frame_data_gate (
    .clk     (ring_clk),
    .enable  (frame_data_enable),
    .scan_en (scan_en),
    .gclk    (frame_data_clk)
  );

  always_ff @(posedge frame_data_clk) begin
    if (byte_index == 3'd1) begin
      frame_data <= read_value;
    end else begin
      frame_data <= {ring_in_data, frame_data[31:8]};
    end
  end

  assign write_word = {ring_in_data, frame_data[31:8]};

  // outgoing byte
  // not_ready leaves in byte 0, before the address is known, so it is set on
  // every read that the node takes while it has no valid snapshot.
  always_comb begin
    out_byte = ring_in_data;
    if (byte_index == 3'd0) begin
      out_byte[7:4] = ring_in_data[7:4] - 4'd1;
      out_byte[2] = ring_in_data[2] || node_zero;
      out_byte[1] = ring_in_data[1] || (node_zero && !ring_in_data[3] && !snapshot_valid);
    end else if (frame_target && !frame_write && (byte_index != 3'd1)) begin
      out_byte = frame_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
    end
  end

  // scratch register
  assign scratch_write = byte_last && frame_target && write_scratch;
  assign scratch_enable = scratch_write || ring_rst;

  jtok_clock_gate u_scratch_gate (
    .clk     (ring_clk),
    .enable  (scratch_enable),
    .scan_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (ring_rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_word;
    end
  end

  // command handshake
  if (HAS_CMD) begin : g_cmd
    logic write_cmd;
    logic cmd_write;
    logic cmd_req;
    logic cmd_ack_sync;
    logic cmd_req_core;
    logic cmd_ack;

    always_ff @(posedge ring_clk) begin
      if (byte_address) begin
        write_cmd <= frame_write && (ring_in_data == ADDR_CMD);
      end
    end

    assign cmd_write = byte_last && frame_target && write_cmd && write_word[0];

    // a write that finds the handshake busy is dropped
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        cmd_req <= 1'b0;
      end else if (cmd_write && !cmd_req && !cmd_ack_sync) begin
        cmd_req <= 1'b1;
      end else if (cmd_req && cmd_ack_sync) begin
        cmd_req <= 1'b0;
      end
    end

    jtok_sync #(.WIDTH(1)) u_cmd_ack_sync (
      .clk (ring_clk),
      .d   (cmd_ack),
      .q   (cmd_ack_sync)
    );

    jtok_sync #(.WIDTH(1)) u_cmd_req_sync (
      .clk (clk),
      .d   (cmd_req),
      .q   (cmd_req_core)
    );

    // the edge detector doubles as the acknowledge and keeps loading the
    // request during core reset, so a request held across the reset is
    // dropped instead of firing when the reset ends
    always_ff @(posedge clk) begin
      cmd_ack <= cmd_req_core;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_start <= 1'b0;
      end else begin
        cmd_start <= cmd_req_core && !cmd_ack;
      end
    end
  end else begin : g_no_cmd
    assign cmd_start = 1'b0;
  end

  // snapshot handshake, ring side
  jtok_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_rst_seen)
  );

  jtok_sync #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  // a snapshot counts only if its request was raised with the core reset
  // seen low and no reset was seen before the copy
  assign snapshot_copy = snapshot_req && snapshot_ack_sync && snapshot_clean && !core_rst_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_req <= 1'b0;
    end else if (!snapshot_req && !snapshot_ack_sync) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_req && snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst_seen) begin
      snapshot_clean <= 1'b0;
    end else if (!snapshot_req && !snapshot_ack_sync) begin
      snapshot_clean <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst_seen) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_copy) begin
      snapshot_valid <= 1'b1;
    end
  end

  // the hold register is stable while the acknowledge is high, so the copy
  // takes it without synchronizers
  jtok_clock_gate u_shadow_gate (
    .clk     (ring_clk),
    .enable  (snapshot_copy),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= hold;
  end

  // snapshot handshake, core side
  jtok_sync #(.WIDTH(1)) u_snapshot_req_sync (
    .clk (clk),
    .d   (snapshot_req),
    .q   (snapshot_req_core)
  );

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_req_core;
  end

  assign capture = snapshot_req_core && !snapshot_ack;

  // nothing behind this gate has a reset, so its enable leaves rst out
  jtok_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= core_status;
  end

endmodule
