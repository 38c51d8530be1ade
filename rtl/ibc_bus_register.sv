// Input register of a shared bus, with the readies of the four pipes
//
// A beat of the shared bus is taken into one register beside the pins and reaches the buffer of
// pipe ctu_y mod 4 in the next cycle, so the long wire to the buffers starts at a flop. The buffers
// have no ready of their own. We keep a copy of each buffer's occupancy here: a held beat enters it,
// and its head leaves in a cycle in which it holds a beat and its consumer is ready. A ready stays
// high only while the buffer, after this cycle, is empty, or has its spare free and no beat for it is
// taken now. A held beat therefore always finds a free entry.
//
// The copy is kept here rather than read from the buffers, so that only the consumers' readies
// cross from the buffers to this register within a cycle; the buffers' next state depends on the
// held beat, which would cross the pipe row there and back.
module ibc_bus_register #(
  parameter int WIDTH = 96,
  parameter int PIPE_LSB = 9
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic [3:0]       in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic [3:0]       held_valid,
  output logic [WIDTH-1:0] held_data,
  input  logic [3:0]       buffer_ready
);

  logic [1:0] pipe;
  logic [3:0] take;

  assign pipe = in_data[PIPE_LSB +: 2];

  // Occupancy of each buffer, 0 to 2 beats
  logic [3:0][1:0] occupancy;
  logic [3:0][1:0] occupancy_next;
  logic [3:0]      leave;
  logic [3:0]      ready_next;

  for (genvar k = 0; k < 4; k++) begin : g_pipe
    assign take[k] = in_valid & in_ready[k] & (pipe == 2'(k));
    assign leave[k] = (occupancy[k] != 2'd0) & buffer_ready[k];
    assign occupancy_next[k] = occupancy[k] + {1'b0, held_valid[k]} - {1'b0, leave[k]};
    assign ready_next[k] = (occupancy_next[k] == 2'd0) | ((occupancy_next[k] == 2'd1) & ~take[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 4'd0;
      in_ready <= 4'd0;
      occupancy <= '0;
    end else begin
      held_valid <= take;
      in_ready <= ready_next;
      occupancy <= occupancy_next;
    end
  end

  // Data, taken in every cycle. Only a beat marked in held_valid is ever used, so the register
  // needs no enable, and the bus's valid does not fan out to every data flop.
  always_ff @(posedge clk) begin
    held_data <= in_data;
  end

endmodule
