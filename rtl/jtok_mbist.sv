module jtok_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       core_idle,
  output logic       bist_active,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [5:0] bist_addr,
  output logic [9:0] bist_wbit,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [9:0] fail,
  output logic       hold,
  output logic       running,
  output logic       done,
  output logic       refused,
  output logic       pass,
  output logic [9:0] fail_bits
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] count;
  logic [2:0] element;
  logic       second;
  logic [5:0] address;
  logic       read_now;
  logic       write_now;
  logic       down;
  logic       element_end;
  logic       address_end;
  logic       march_end;
  logic       read_issued;
  logic       expect_issued;

  // march C- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign read_now = (element != 3'd0) && !second;
  assign write_now = (element != 3'd5) && ((element == 3'd0) || second);
  assign down = element >= 3'd3;
  assign element_end = (element == 3'd0) || (element == 3'd5) || second;
  assign address_end = down ? (address == 6'd0) : (address == 6'd63);
  assign march_end = (element == 3'd5) && address_end;

  // control
  // the idle check waits for the third edge after the start so that a beat
  // taken before in_ready fell has reached the units' idle outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 2'd0;
      hold <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      pass <= 1'b0;
      fail_bits <= 10'd0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            count <= 2'd0;
            hold <= 1'b1;
            refused <= 1'b0;
          end
        end
        WAIT: begin
          count <= count + 2'd1;
          if (start) begin
            refused <= 1'b1;
          end
          if (count == 2'd2) begin
            if (core_idle) begin
              state <= RUN;
              running <= 1'b1;
              bist_clear <= 1'b1;
            end else begin
              state <= IDLE;
              hold <= 1'b0;
              refused <= 1'b1;
            end
          end
        end
        RUN: begin
          count <= 2'd0;
          if (start) begin
            refused <= 1'b1;
          end
          if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          count <= count + 2'd1;
          if (start) begin
            refused <= 1'b1;
          end
          if (count == 2'd3) begin
            state <= IDLE;
            hold <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
            pass <= !(|fail);
            fail_bits <= fail;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_active = running;

  // address and element
  always_ff @(posedge clk) begin
    if (rst || (state != RUN)) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 6'd0;
    end else if (!element_end) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (address_end) begin
        element <= element + 3'd1;
      end
      if (!address_end || (element != 3'd2)) begin
        if (down) begin
          address <= address - 6'd1;
        end else begin
          address <= address + 6'd1;
        end
      end
    end
  end

  // broadcast
  always_ff @(posedge clk) begin
    if (rst || (state != RUN)) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      bist_ce <= 1'b1;
      bist_we <= write_now;
      read_issued <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    expect_issued <= !element[0];
  end

  // write data, one register for each memory
  // Every wrapper repeats its bit into all 256 write-data inputs of its SRAM.
  // One shared register would drive all 2,560 of them across the block, so
  // each memory has a copy of its own that placement puts beside it. The
  // copies are equal, and keep stops synthesis from merging them.
  for (genvar m = 0; m < 10; m++) begin : g_wbit
    (* keep *) logic wbit;
    (* keep *) always_ff @(posedge clk) begin
      wbit <= element[0];
    end
    assign bist_wbit[m] = wbit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_check <= read_issued;
      bist_expect <= expect_issued;
    end
  end

endmodule
