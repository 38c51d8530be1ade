// Command and prefetch intake: an input register on each shared bus, then one buffer per pipe,
// steered by ctu_y mod 4
module ibc_intake (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cmd_valid,
  input  logic [95:0]       cmd_data,
  output logic [3:0]        cmd_ready,

  input  logic              pf_valid,
  input  logic [534:0]      pf_data,
  output logic [3:0]        pf_ready,

  output logic [3:0]        pipe_cmd_valid,
  input  logic [3:0]        pipe_cmd_ready,
  output logic [3:0][95:0]  pipe_cmd_data,

  output logic [3:0]        pipe_pf_valid,
  input  logic [3:0]        pipe_pf_ready,
  output logic [3:0][534:0] pipe_pf_data
);

  // Input registers beside the pins
  logic [3:0]   cmd_held_valid;
  logic [95:0]  cmd_held;
  logic [3:0]   pf_held_valid;
  logic [534:0] pf_held;

  ibc_bus_register #(
    .WIDTH    (96),
    .PIPE_LSB (9)
  ) u_cmd_register (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (cmd_valid),
    .in_ready          (cmd_ready),
    .in_data           (cmd_data),
    .held_valid        (cmd_held_valid),
    .held_data         (cmd_held),
    .buffer_ready      (pipe_cmd_ready)
  );

  ibc_bus_register #(
    .WIDTH    (535),
    .PIPE_LSB (528)
  ) u_pf_register (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (pf_valid),
    .in_ready          (pf_ready),
    .in_data           (pf_data),
    .held_valid        (pf_held_valid),
    .held_data         (pf_held),
    .buffer_ready      (pipe_pf_ready)
  );

  // Buffers beside the pipes
  for (genvar k = 0; k < 4; k++) begin : g_pipe
    ibc_intake_buffer #(
      .WIDTH (96)
    ) u_cmd_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .in_valid        (cmd_held_valid[k]),
      .in_data         (cmd_held),
      .out_valid       (pipe_cmd_valid[k]),
      .out_ready       (pipe_cmd_ready[k]),
      .out_data        (pipe_cmd_data[k])
    );

    ibc_intake_buffer #(
      .WIDTH (535)
    ) u_pf_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .in_valid        (pf_held_valid[k]),
      .in_data         (pf_held),
      .out_valid       (pipe_pf_valid[k]),
      .out_ready       (pipe_pf_ready[k]),
      .out_data        (pipe_pf_data[k])
    );
  end

endmodule
