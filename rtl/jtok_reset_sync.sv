module jtok_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_port,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // the stages shift the pin's level and need no reset of their own
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ports stop before the logic is reset and start after it leaves reset
  assign rst_port = !(stage2 && stage3);
  assign rst = !stage3;

endmodule
