// Two-entry buffer behind a bus register
//
// The head is a fixed register with the spare behind it, as in ibc_skid, but the buffer takes every
// beat it is sent and has no ready. The bus register in front keeps a copy of our occupancy and sends
// a beat only when an entry will be free for it.
module ibc_intake_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic             head_open;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;

  assign head_open = ~head_valid | out_ready;
  assign out_valid = head_valid;
  assign out_data = head;

  // Occupancy
  assign head_valid_next = head_open ? (spare_valid | in_valid) : 1'b1;
  assign spare_valid_next = head_open ? 1'b0 : (spare_valid | in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Entries, with one gate for every slice of at most 128 bits so that each gate can sit beside
  // its flops. The spare is clocked in every cycle in which it is empty, so its gate enable comes
  // from a register alone.
  localparam int SLICES = (WIDTH + 127) / 128;
  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH : LOW + SLICE_WIDTH;

    logic head_clk;
    logic spare_clk;

    ibc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_open),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    ibc_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (~spare_valid),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    logic [HIGH-LOW-1:0] head_part;
    logic [HIGH-LOW-1:0] spare_part;

    always_ff @(posedge head_clk) begin
      head_part <= spare_valid ? spare_part : in_data[HIGH-1:LOW];
    end

    always_ff @(posedge spare_clk) begin
      spare_part <= in_data[HIGH-1:LOW];
    end

    assign head[HIGH-1:LOW] = head_part;
    assign spare[HIGH-1:LOW] = spare_part;
  end

endmodule
