// Pipe partition: rebuilds the CUs of every fourth CTU row in a two-CTU window of twelve banks
module ibc_pipe
  import ibc_pipe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [431:0] res_data,

  input  logic         pf_valid,
  output logic         pf_ready,
  input  logic [534:0] pf_data,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [383:0] smp_data,
  output logic [25:0]  smp_tag,

  output logic         flg_valid,
  input  logic         flg_ready,
  output logic [58:0]  flg_data,

  input  logic [10:0]  cfg_pic_width,
  input  logic [10:0]  cfg_pic_height,
  output logic         busy,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int BEATS = 16 / LANES;
  localparam int ROWS = LANES / 4;
  localparam int GROWS = ROWS / 2 + 3;
  localparam int CHROMA_BYTES = (8 * ROWS > 10 * GROWS) ? 8 * ROWS : 10 * GROWS;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset and configuration are registered at the pins and fanned out from there. The port flops
  // (readies and output valids) take the reset from the pin instead, so that the ports close at the
  // first edge of a reset and the rest of the pipe follows a cycle later.
  logic        reset_n;
  logic [10:0] pic_width;
  logic [10:0] pic_height;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    pic_width <= cfg_pic_width;
    pic_height <= cfg_pic_height;
  end

  // input queues
  logic         residual_pop;
  logic         residual_pop_next;
  logic         residual_kept_valid;
  logic [431:0] residual_next;
  logic         pf_pop;
  logic         pf_pop_next;
  logic         pf_next_valid;
  logic [527:0] pf_item;

  ibc_pipe_queue #(
    .WIDTH   (432),
    .DEPTH   (2),
    .ARRIVAL (1'b0)
  ) u_residual_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .pin_rst_n      (rst_n),
    .in_valid       (res_valid),
    .in_ready       (res_ready),
    .in_data        (res_data),
    .pop            (residual_pop),
    .pop_next       (residual_pop_next),
    .head_data      (),
    .next_head_data (residual_next),
    .next_valid     (residual_kept_valid)
  );

  ibc_pipe_queue #(
    .WIDTH   (528),
    .DEPTH   (1),
    .ARRIVAL (1'b1)
  ) u_pf_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .pin_rst_n      (rst_n),
    .in_valid       (pf_valid),
    .in_ready       (pf_ready),
    .in_data        (pf_data[527:0]),
    .pop            (pf_pop),
    .pop_next       (pf_pop_next),
    .head_data      (pf_item),
    .next_head_data (),
    .next_valid     (pf_next_valid)
  );

  // P0, P1
  logic  item_valid;
  item_t item;
  logic  item_take;
  logic  walk_active;

  ibc_pipe_walk u_walk (
    .clk        (clk),
    .rst_n      (reset_n),
    .pin_rst_n  (rst_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .item_valid (item_valid),
    .item       (item),
    .item_take  (item_take),
    .active     (walk_active)
  );

  // P2
  logic             wcb_pending;
  logic             wcb_backlog;
  logic             wcb_finishing;
  logic             wcb_occupied;
  logic             write_in_pins;
  logic [11:0]      wcb_mask;
  logic [7:0]       wcb_address;
  logic [7:0]       wcb_chroma_address;
  logic             wcb_chroma_420;
  logic             write_done;
  logic             mid_valid;
  logic             mid_last;
  beat_t            recon_beat;
  logic             recon_valid;
  logic             out_next_full;
  logic             hold;
  logic [11:0]      op_enable;
  logic             op_write;
  logic [11:0][7:0] op_address;
  logic [11:0]      capture;
  logic [11:0]      capture_slot;
  lane_slot_t       lane_slot;
  lane_item_t       lane_item;
  logic             plan_active;

  ibc_pipe_plan #(
    .LANES (LANES)
  ) u_plan (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .cfg_pic_width      (pic_width),
    .cfg_pic_height     (pic_height),
    .item_valid         (item_valid),
    .item               (item),
    .item_take          (item_take),
    .wcb_pending        (wcb_pending),
    .wcb_backlog        (wcb_backlog),
    .wcb_finishing      (wcb_finishing),
    .wcb_mask           (wcb_mask),
    .wcb_address        (wcb_address),
    .wcb_chroma_address (wcb_chroma_address),
    .wcb_chroma_420     (wcb_chroma_420),
    .write_done         (write_done),
    .write_in_pins      (write_in_pins),
    .p6_valid           (mid_valid),
    .p6_last            (mid_last),
    .p8_valid           (recon_valid),
    .p8_last            (recon_beat.last_beat),
    .res_kept_valid     (residual_kept_valid),
    .pf_next_valid      (pf_next_valid),
    .out_next_full      (out_next_full),
    .hold               (hold),
    .res_pop_next       (residual_pop_next),
    .pf_pop_next        (pf_pop_next),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_address         (op_address),
    .capture            (capture),
    .capture_slot       (capture_slot),
    .lane_slot          (lane_slot),
    .lane_item          (lane_item),
    .active             (plan_active)
  );

  // P3, P4: bank ports
  logic [2:0][11:0][63:0] entry_word;
  logic [11:0][2:0]       forward_valid;
  logic [11:0][2:0][7:0]  forward_address;
  logic [2:0][2:0]        entry_younger;
  logic [2:0]             live_entry;
  logic [11:0][3:0]       live_write;
  logic [11:0][63:0]      live_data;
  logic [2:0]             write_entry;
  logic [11:0][1:0][63:0] window;

  for (genvar m = 0; m < 12; m++) begin : g_port
    ibc_pipe_port u_port (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .hold            (hold),
      .op_enable       (op_enable[m]),
      .op_write        (op_write),
      .op_address      (op_address[m]),
      .capture         (capture[m]),
      .capture_slot    (capture_slot[m]),
      .entry_word      ({entry_word[2][m], entry_word[1][m], entry_word[0][m]}),
      .forward_valid   (forward_valid[m]),
      .forward_address (forward_address[m]),
      .younger         (entry_younger),
      .live_entry      (live_entry),
      .live_write      (live_write[m]),
      .live_data       (live_data[m]),
      .write_entry     (write_entry),
      .window          (window[m])
    );
  end

  // P5
  logic                      rotate_valid;
  beat_t                     rotate_beat;
  logic [LANES*8-1:0]        rotate_luma;
  logic [CHROMA_BYTES*8-1:0] rotate_chroma;
  logic                      direct_valid;
  beat_t                     direct_beat;
  logic [LANES*8-1:0]        direct_luma;
  logic [CHROMA_BYTES*8-1:0] direct_chroma;

  assign pf_pop = !hold && lane_slot.valid && lane_slot.takes_pf && ((BEATS == 1) || lane_slot.beat);

  ibc_pipe_rotate #(
    .LANES (LANES)
  ) u_rotate (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .slot_valid    (lane_slot.valid),
    .slot_unit     (lane_slot.unit),
    .slot_beat     (lane_slot.beat),
    .slot_direct   (lane_slot.direct),
    .lane_item     (lane_item),
    .window        (window),
    .pf_data       (pf_item),
    .beat_valid    (rotate_valid),
    .beat          (rotate_beat),
    .luma          (rotate_luma),
    .chroma        (rotate_chroma),
    .direct_valid  (direct_valid),
    .direct_beat   (direct_beat),
    .direct_luma   (direct_luma),
    .direct_chroma (direct_chroma)
  );

  // P6 and P7, or from P5 straight into the P7 register
  logic [LANES*8-1:0]  recon_luma;
  logic [LANES*16-1:0] recon_chroma;
  logic                recon_next_valid;
  beat_t               recon_next_beat;

  ibc_pipe_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .in_valid      (rotate_valid),
    .in_beat       (rotate_beat),
    .in_luma       (rotate_luma),
    .in_chroma     (rotate_chroma),
    .direct_valid  (direct_valid),
    .direct_beat   (direct_beat),
    .direct_luma   (direct_luma),
    .direct_chroma (direct_chroma),
    .mid_valid     (mid_valid),
    .mid_last      (mid_last),
    .next_valid    (recon_next_valid),
    .next_beat     (recon_next_beat),
    .out_valid     (recon_valid),
    .out_beat      (recon_beat),
    .out_luma      (recon_luma),
    .out_chroma    (recon_chroma)
  );

  // P8
  logic                done_valid;
  logic [LANES*8-1:0]  done_luma;
  logic [LANES*16-1:0] done_chroma;
  logic                recon_active;

  ibc_pipe_recon #(
    .LANES (LANES)
  ) u_recon (
    .clk           (clk),
    .rst_n         (reset_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .next_valid    (recon_next_valid),
    .next_beat     (recon_next_beat),
    .residual_next (residual_next),
    .in_valid      (recon_valid),
    .in_beat       (recon_beat),
    .in_luma       (recon_luma),
    .in_chroma     (recon_chroma),
    .residual_pop  (residual_pop),
    .done_valid    (done_valid),
    .done_luma     (done_luma),
    .done_chroma   (done_chroma),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .flg_valid     (flg_valid),
    .flg_ready     (flg_ready),
    .flg_data      (flg_data),
    .out_next_full (out_next_full),
    .active        (recon_active)
  );

  // P9, P10
  ibc_pipe_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .in_valid             (done_valid),
    .in_beat              (recon_beat),
    .in_luma              (done_luma),
    .in_chroma            (done_chroma),
    .write_in_pins        (write_in_pins),
    .write_done           (write_done),
    .write_pending        (wcb_pending),
    .write_backlog        (wcb_backlog),
    .finishing            (wcb_finishing),
    .write_mask           (wcb_mask),
    .write_address        (wcb_address),
    .write_chroma_address (wcb_chroma_address),
    .write_chroma_420     (wcb_chroma_420),
    .occupied             (wcb_occupied),
    .entry_word           (entry_word),
    .forward_valid        (forward_valid),
    .forward_address      (forward_address),
    .younger              (entry_younger),
    .live_entry           (live_entry),
    .live_write           (live_write),
    .live_data            (live_data),
    .write_entry          (write_entry)
  );

  // Status to the top's registers, from a flop. A command taken in this cycle counts at once, so the
  // flag rises no later than before and only its fall comes a cycle later.
  always_ff @(posedge clk) begin
    busy <= walk_active || plan_active || rotate_valid || mid_valid || recon_valid || recon_active
            || wcb_occupied || (cmd_valid && cmd_ready);
  end

endmodule
