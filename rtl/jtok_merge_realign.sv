module jtok_merge_realign #(
  parameter int ROWS = 6
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         meta_valid,
  input  logic         meta_upper,
  input  logic [19:0]  meta_upper_offset,
  input  logic         meta_first_valid,
  input  logic         meta_first_bus,
  input  logic [3:0]   meta_first_count,
  input  logic [15:0]  meta_first_base,
  input  logic [12:0]  meta_first_index,
  input  logic         meta_end,
  input  logic [7:0]   meta_end_depth,
  input  logic [2:0]   meta_end_flags,
  input  logic         meta_second_valid,
  input  logic [3:0]   meta_second_count,
  input  logic [15:0]  meta_second_base,
  input  logic [12:0]  meta_second_index,

  input  logic [255:0] bus_w,
  input  logic [255:0] bus_e,

  input  logic         can_emit,
  output logic         emit,
  output logic [4:0]   emit_count,
  output logic [255:0] emit_word,
  output logic         empty
);

  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(8 * ROWS + 1);

  // description pipeline, aligned with the tape read
  typedef struct packed {
    logic        upper;
    logic [19:0] upper_offset;
    logic        first_valid;
    logic        first_bus;
    logic [3:0]  first_count;
    logic [15:0] first_base;
    logic [12:0] first_index;
    logic        end_entry;
    logic [7:0]  end_depth;
    logic [2:0]  end_flags;
    logic        second_valid;
    logic [3:0]  second_count;
    logic [15:0] second_base;
    logic [12:0] second_index;
  } description_t;

  description_t sample_description;
  description_t word_description;
  logic         sample_valid;
  logic         word_valid;
  logic [255:0] word_w;
  logic [255:0] word_e;
  logic         read_w;
  logic         read_e;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      sample_valid <= meta_valid;
      word_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      sample_description <= '{
        upper:        meta_upper,
        upper_offset: meta_upper_offset,
        first_valid:  meta_first_valid,
        first_bus:    meta_first_bus,
        first_count:  meta_first_count,
        first_base:   meta_first_base,
        first_index:  meta_first_index,
        end_entry:    meta_end,
        end_depth:    meta_end_depth,
        end_flags:    meta_end_flags,
        second_valid: meta_second_valid,
        second_count: meta_second_count,
        second_base:  meta_second_base,
        second_index: meta_second_index
      };
    end
    if (sample_valid) begin
      word_description <= sample_description;
    end
  end

  assign read_w = sample_valid && ((sample_description.first_valid && !sample_description.first_bus) || sample_description.second_valid);
  assign read_e = sample_valid && ((sample_description.first_valid && sample_description.first_bus) || sample_description.second_valid);

  always_ff @(posedge clk) begin
    if (read_w) begin
      word_w <= bus_w;
    end
    if (read_e) begin
      word_e <= bus_e;
    end
  end

  // entry transform
  logic [15:0]      base_w;
  logic [15:0]      base_e;
  logic [12:0]      index_w;
  logic [12:0]      index_e;
  logic [7:0][31:0] entry_w;
  logic [7:0][31:0] entry_e;
  logic [7:0]       high_w;
  logic [7:0]       high_e;
  logic [7:0][31:0] entry_first;
  logic [7:0][31:0] entry_second;
  logic [7:0]       high_first;
  logic [7:0]       high_second;
  logic [3:0]       count_first;
  logic [3:0]       count_second;
  logic             overflow_first;
  logic             overflow_second;
  logic             overflow;
  logic [31:0]      upper_entry;
  logic [31:0]      end_entry;

  always_comb begin
    base_w = word_description.first_bus ? word_description.second_base : word_description.first_base;
    base_e = word_description.first_bus ? word_description.first_base : word_description.second_base;
    index_w = word_description.first_bus ? word_description.second_index : word_description.first_index;
    index_e = word_description.first_bus ? word_description.first_index : word_description.second_index;
    for (int k = 0; k < 8; k++) begin
      logic [8:0]  relative_w;
      logic [8:0]  relative_e;
      logic [15:0] depth_w;
      logic [15:0] depth_e;
      relative_w = word_w[32 * k + 19 +: 9];
      relative_e = word_e[32 * k + 19 +: 9];
      depth_w = base_w + {{7{relative_w[8]}}, relative_w};
      depth_e = base_e + {{7{relative_e[8]}}, relative_e};
      entry_w[k] = {word_w[32 * k + 28 +: 4], depth_w[7:0], index_w, word_w[32 * k +: 7]};
      entry_e[k] = {word_e[32 * k + 28 +: 4], depth_e[7:0], index_e, word_e[32 * k +: 7]};
      high_w[k] = !depth_w[15] && (depth_w[14:8] != 7'd0);
      high_e[k] = !depth_e[15] && (depth_e[14:8] != 7'd0);
    end
  end

  always_comb begin
    entry_first = word_description.first_bus ? entry_e : entry_w;
    entry_second = word_description.first_bus ? entry_w : entry_e;
    high_first = word_description.first_bus ? high_e : high_w;
    high_second = word_description.first_bus ? high_w : high_e;
    count_first = word_description.first_valid ? word_description.first_count : 4'd0;
    count_second = word_description.second_valid ? word_description.second_count : 4'd0;
    overflow_first = 1'b0;
    overflow_second = 1'b0;
    for (int k = 0; k < 8; k++) begin
      overflow_first = overflow_first || (high_first[k] && (k < 32'(count_first)));
      overflow_second = overflow_second || (high_second[k] && (k < 32'(count_second)));
    end
    upper_entry = {4'hE, 8'd0, word_description.upper_offset};
    end_entry = {4'hF, word_description.end_depth, 16'd0,
                 word_description.end_flags[2:1], overflow || overflow_first, word_description.end_flags[0]};
  end

  // stream overflow flag, cleared by the end entry
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (word_valid) begin
      if (word_description.end_entry) begin
        overflow <= 1'b0;
      end else begin
        overflow <= overflow || overflow_first || overflow_second;
      end
    end
  end

  // entry queue: eight banks of ROWS entries, entry n in bank n mod 8
  logic [ROWS-1:0][7:0][31:0] queue;
  logic [ROW_BITS-1:0]        write_row;
  logic [2:0]                 write_bank;
  logic [ROW_BITS-1:0]        read_row;
  logic [2:0]                 read_bank;
  logic [COUNT_BITS-1:0]      count;
  logic                       aged;
  logic [4:0]                 upper_count;
  logic [4:0]                 end_count;
  logic [4:0]                 incoming;
  logic [7:0][1:0][31:0]      bank_entry;
  logic [7:0][1:0]            bank_write;
  logic [7:0][ROW_BITS-1:0]   bank_row;

  function automatic logic [ROW_BITS-1:0] row_add(input logic [ROW_BITS-1:0] row, input logic [1:0] step);
    logic [ROW_BITS:0] sum;
    sum = {1'b0, row} + {{(ROW_BITS-1){1'b0}}, step};
    if (sum >= (ROW_BITS+1)'(ROWS)) begin
      sum = sum - (ROW_BITS+1)'(ROWS);
    end
    return sum[ROW_BITS-1:0];
  endfunction

  always_comb begin
    upper_count = {4'd0, word_valid && word_description.upper};
    end_count = {4'd0, word_valid && word_description.end_entry};
    incoming = word_valid ? upper_count + {1'b0, count_first} + end_count + {1'b0, count_second} : 5'd0;
  end

  // each bank takes at most two of the 16 incoming entries, in consecutive rows
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_row[b] = row_add(write_row, {1'b0, b[2:0] < write_bank});
      for (int half = 0; half < 2; half++) begin
        logic [4:0] position;
        logic [4:0] offset;
        position = {1'b0, half[0], b[2:0] - write_bank};
        offset = position - upper_count;
        bank_write[b][half] = position < incoming;
        if ((upper_count != 5'd0) && (position == 5'd0)) begin
          bank_entry[b][half] = upper_entry;
        end else if (offset < {1'b0, count_first}) begin
          bank_entry[b][half] = entry_first[offset[2:0]];
        end else if ((end_count != 5'd0) && (offset == {1'b0, count_first})) begin
          bank_entry[b][half] = end_entry;
        end else begin
          bank_entry[b][half] = entry_second[3'(offset - {1'b0, count_first} - end_count)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_write[b][0] && (bank_row[b] == ROW_BITS'(r))) begin
          queue[r][b] <= bank_entry[b][0];
        end else if (bank_write[b][1] && (row_add(bank_row[b], 2'd1) == ROW_BITS'(r))) begin
          queue[r][b] <= bank_entry[b][1];
        end
      end
    end
  end

  // output word
  // A padded word goes out once the oldest entry has waited a cycle in the
  // queue, so that the next chunk's first word can still join it.
  logic [7:0][31:0] bank_head;

  always_comb begin
    emit = can_emit && ((count >= COUNT_BITS'(8)) || ((count != '0) && aged));
    emit_count = 5'd0;
    if (emit) begin
      emit_count = (count >= COUNT_BITS'(8)) ? 5'd8 : 5'(count);
    end
    for (int b = 0; b < 8; b++) begin
      bank_head[b] = queue[row_add(read_row, {1'b0, b[2:0] < read_bank})][b];
    end
    for (int i = 0; i < 8; i++) begin
      emit_word[32 * i +: 32] = (COUNT_BITS'(i) < count) ? bank_head[read_bank + i[2:0]] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
      write_bank <= 3'd0;
      read_row <= '0;
      read_bank <= 3'd0;
      count <= '0;
      aged <= 1'b0;
    end else begin
      logic [4:0] write_sum;
      logic [3:0] read_sum;
      write_sum = {2'd0, write_bank} + incoming;
      read_sum = {1'b0, read_bank} + emit_count[3:0];
      write_bank <= write_sum[2:0];
      write_row <= row_add(write_row, write_sum[4:3]);
      read_bank <= read_sum[2:0];
      read_row <= row_add(read_row, {1'b0, read_sum[3]});
      count <= count - COUNT_BITS'(emit_count) + COUNT_BITS'(incoming);
      aged <= (count != COUNT_BITS'(emit_count));
    end
  end

  assign empty = !sample_valid && !word_valid && (count == '0) && !meta_valid;

  queue_bound: assert property (@(posedge clk) disable iff (rst)
    (count + COUNT_BITS'(incoming)) <= COUNT_BITS'(8 * ROWS));

endmodule
