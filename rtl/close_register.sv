// Last stage of the slice close, one copy beside each unit that takes the close.
module close_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        close_stage,
  input  logic [15:0] close_stage_slice,
  input  logic [2:0]  close_stage_slot,
  output logic        close,
  output logic [15:0] close_slice,
  output logic [2:0]  close_slot
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
      close_slice <= '0;
      close_slot <= '0;
    end else begin
      close <= close_stage;
      if (close_stage) begin
        close_slice <= close_stage_slice;
        close_slot <= close_stage_slot;
      end
    end
  end

endmodule
