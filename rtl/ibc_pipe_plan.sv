// Gather plan (P2).
// We own the twelve bank ports: each cycle they do one read pass of the current item, one
// write of a finished pair from the write-combining buffer, or nothing. An item starts only when
// its lane beats, window data registers and bank cycles are free and no pair that it reads is
// still short of P8, so that every word is in the banks, in the write-combining buffer, or
// finishing P8 when it is captured at P4. The pipe from P2 to P8 then runs at fixed offsets,
// and a hold freezes all of it at once when a residual, a prefetch item or output room is missing.
// A 4:4:4 item skips the filter stages and reaches P8 two cycles sooner, unless that would bring
// one of its beats to P8 together with or ahead of a filtered beat, in which case it is filtered too.
module ibc_pipe_plan
  import ibc_pipe_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [10:0]          cfg_pic_width,
  input  logic [10:0]          cfg_pic_height,

  // item from the walk
  input  logic                 item_valid,
  input  item_t                item,
  output logic                 item_take,

  // write-combining buffer
  input  logic                 wcb_pending,
  input  logic                 wcb_backlog,
  input  logic                 wcb_finishing,
  input  logic [11:0]          wcb_mask,
  input  logic [7:0]           wcb_address,
  input  logic [7:0]           wcb_chroma_address,
  input  logic                 wcb_chroma_420,
  output logic                 write_done,
  output logic                 write_in_pins,

  // hold inputs
  input  logic                 p6_valid,
  input  logic                 p6_last,
  input  logic                 p8_valid,
  input  logic                 p8_last,
  input  logic                 res_kept_valid,
  input  logic                 pf_next_valid,
  input  logic                 out_next_full,
  output logic                 hold,
  output logic                 res_pop_next,
  output logic                 pf_pop_next,

  // bank operation for the next cycle, registered at the macro pins
  output logic [11:0]          op_enable,
  output logic                 op_write,
  output logic [11:0][7:0]     op_address,

  // P4 capture
  output logic [11:0]          capture,
  output logic [11:0]          capture_slot,

  // P5 schedule
  output lane_slot_t           lane_slot,
  output lane_item_t           lane_item,

  output logic                 active
);

  localparam int BEATS = 16 / LANES;
  localparam int SLOTS = 3 + 2 * BEATS;
  localparam int CLAIMS = 1 + BEATS;

  // state
  lane_slot_t       slot [SLOTS];
  lane_item_t       queue [3];
  logic [2:0]       queue_count;
  logic [3:0]       board_valid;
  logic [3:0][7:0]  board_slot;
  logic [3:0][3:0]  board_count;
  logic [3:0]       board_420;
  logic             claim_valid [CLAIMS];
  logic [1:0]       claim_pass [CLAIMS];
  logic [3:0]       quiet;
  logic [3:0]       wdr_busy;
  logic             pin_write;
  logic             pending_late;
  logic             tok3_valid;
  logic             tok3_slot;
  logic             tok3_chroma_slot;
  logic [11:0]      tok3_enable;
  logic             tok4_valid;
  logic             tok4_slot;
  logic             tok4_chroma_slot;
  logic [11:0]      tok4_enable;

  // current burst geometry
  logic [2:0]       burst_luma_en;
  logic [2:0]       burst_chroma_en;
  logic [7:0]       burst_crow_en;
  logic [3:0]       burst_word_x;
  logic [5:0]       burst_row_y;
  logic [3:0]       burst_cword_x;
  logic             burst_chroma_slot;
  logic [4:0]       burst_crow_y;
  logic             burst_chroma_420;

  // start conditions
  logic       two_pass;
  logic [3:0] units;
  logic       lane_free;
  logic       wdr_free;
  logic       bank_free;
  logic       hazard;
  logic       queue_free;
  logic       board_free;
  logic       start_ok;
  logic       reads;
  logic       pass_now;
  logic       pending;
  logic       force_write;
  logic       write_now;
  logic       start;
  logic       direct;

  assign reads = (item.passes != 2'd0);
  assign two_pass = item.passes[1];
  assign units = item.two ? 4'(2 * BEATS) : 4'(BEATS);

  always_comb begin
    lane_free = 1'b1;
    for (int d = 3; d < SLOTS; d++) begin
      if (d >= 3 + int'(two_pass) && slot[d].valid) begin
        lane_free = 1'b0;
      end
    end
  end

  // The item's first beat takes slot 2 + two_pass. A filtered beat one or two slots ahead of it
  // would reach P8 after it or with it.
  assign direct = !item.chroma_420
                  && !(slot[1 + int'(two_pass)].valid && !slot[1 + int'(two_pass)].direct)
                  && !(slot[2 + int'(two_pass)].valid && !slot[2 + int'(two_pass)].direct);

  assign wdr_free = !reads || (wdr_busy <= 4'd2);
  assign bank_free = !reads || (quiet == 4'd0);
  logic pop;

  assign pop = !hold && slot[0].valid && slot[0].last;

  // Three items fit between the plan and the rotators, and a full queue can take an item in the
  // cycle its oldest leaves.
  assign queue_free = (queue_count != 3'd3) || pop;
  assign board_free = !item.pair_last || !(&board_valid);

  // Scoreboard: wait while a pair that this item reads is more than two cycles short of P8. A pair
  // of the other chroma format puts its chroma words where this item's footprint does not look, so
  // any such pair in flight holds the item.
  function automatic logic in_range(input logic [3:0] value, input logic [3:0] low, input logic [1:0] span);
    logic [3:0] distance;
    distance = value - low;
    return distance <= {2'b00, span};
  endfunction

  always_comb begin
    hazard = 1'b0;
    for (int e = 0; e < 4; e++) begin
      logic luma_hit;
      logic chroma_hit;
      luma_hit = in_range(board_slot[e][7:4], item.foot_y, {1'b0, item.foot_y_span})
                 && in_range(board_slot[e][3:0], item.foot_x, {1'b0, item.foot_x_span});
      chroma_hit = item.chroma_420
                   && in_range(board_slot[e][7:4], item.cfoot_y, item.cfoot_y_span)
                   && in_range(board_slot[e][3:0], item.cfoot_x, item.cfoot_x_span);
      if (board_valid[e] && board_count[e] > 4'd2 && reads
          && (luma_hit || chroma_hit || (board_420[e] != item.chroma_420))) begin
        hazard = 1'b1;
      end
    end
  end

  assign start_ok = item_valid && lane_free && wdr_free && bank_free && !hazard && queue_free && board_free;

  // bank arbitration: passes of a started item, then writes, then a new item
  assign pass_now = claim_valid[0];
  assign pending = wcb_pending;
  assign force_write = pending && (pending_late || wcb_backlog);
  assign write_now = !hold && pending && !pass_now && (force_write || !(start_ok && reads));
  // A three-pass burst holds the banks for two more cycles, which a waiting write cannot afford.
  assign start = !hold && start_ok && (!reads || (!pass_now && !write_now))
                 && !(item.passes == 2'd3 && (pending || wcb_finishing));
  assign item_take = start;

  // read pass geometry, from the item at its first pass and from the burst registers after
  logic       read_now;
  logic [1:0] pass;
  logic [2:0] geo_luma_en;
  logic [2:0] geo_chroma_en;
  logic [7:0] geo_crow_en;
  logic [3:0] geo_word_x;
  logic [5:0] geo_row_y;
  logic [3:0] geo_cword_x;
  logic       geo_chroma_slot;
  logic [4:0] geo_crow_y;
  logic       geo_chroma_420;

  assign read_now = !hold && (pass_now || (start && reads));
  assign pass = pass_now ? claim_pass[0] : 2'd0;
  assign geo_luma_en = pass_now ? burst_luma_en : item.luma_en;
  assign geo_chroma_en = pass_now ? burst_chroma_en : item.chroma_en;
  assign geo_crow_en = pass_now ? burst_crow_en : item.crow_en;
  assign geo_word_x = pass_now ? burst_word_x : item.word_x;
  assign geo_row_y = pass_now ? burst_row_y : item.row_y;
  assign geo_cword_x = pass_now ? burst_cword_x : item.cword_x;
  assign geo_chroma_slot = pass_now ? burst_chroma_slot : item.chroma_slot;
  assign geo_crow_y = pass_now ? burst_crow_y : item.crow_y;
  assign geo_chroma_420 = pass_now ? burst_chroma_420 : item.chroma_420;

  logic [11:0]      read_enable;
  logic [11:0][7:0] read_address;

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      logic [1:0] bank;
      logic [2:0] chroma_bank;
      logic [3:0] row_group;
      logic [1:0] chroma_group;
      bank = 2'(m);
      chroma_bank = 3'(m - 4);
      row_group = geo_row_y[5:2] + ((bank < geo_row_y[1:0]) ? 4'd1 : 4'd0);
      chroma_group = geo_crow_y[4:3] + ((chroma_bank < geo_crow_y[2:0]) ? 2'd1 : 2'd0);
      if (m < 4 || !geo_chroma_420) begin
        read_enable[m] = read_now && (m < 4 ? geo_luma_en[pass] : geo_chroma_en[pass]);
        read_address[m] = {row_group, geo_word_x + {2'b00, pass}};
      end else begin
        read_enable[m] = read_now && geo_chroma_en[pass] && geo_crow_en[chroma_bank];
        read_address[m] = {2'b00, chroma_group, geo_cword_x + {2'b00, pass}};
      end
    end
  end

  always_comb begin
    op_write = write_now;
    for (int m = 0; m < 12; m++) begin
      if (write_now) begin
        op_enable[m] = wcb_mask[m];
        op_address[m] = (wcb_chroma_420 && m >= 4) ? wcb_chroma_address : wcb_address;
      end else begin
        op_enable[m] = read_enable[m];
        op_address[m] = read_address[m];
      end
    end
  end

  assign write_done = pin_write && !hold;
  assign write_in_pins = pin_write;
  assign capture = (tok4_valid && !hold) ? tok4_enable : 12'd0;
  assign capture_slot = {{8{tok4_chroma_slot}}, {4{tok4_slot}}};

  // legality of each unit, from geometry alone
  logic [1:0] illegal;
  logic [13:0] pic_width;
  logic [13:0] pic_height;

  assign pic_width = {cfg_pic_width, 3'b000};
  assign pic_height = {cfg_pic_height, 3'b000};

  function automatic logic [7:0] morton(input logic [3:0] u, input logic [3:0] v);
    return {v[3], u[3], v[2], u[2], v[1], u[1], v[0], u[0]};
  endfunction

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic signed [17:0] right;
      logic signed [17:0] bottom;
      logic signed [17:0] shift_x;
      logic signed [11:0] column_left;
      logic signed [11:0] column_right;
      logic signed [11:0] row_top;
      logic signed [11:0] row_bottom;
      logic signed [11:0] ctu_col;
      logic signed [11:0] ctu_row;
      logic               outside_picture;
      logic               outside_window;
      logic               decoded;
      shift_x = $signed(item.ref_x) + ((u == 1) ? 18'sd4 : 18'sd0);
      right = shift_x + (item.fx ? 18'sd6 : 18'sd3);
      bottom = $signed(item.ref_y) + (item.fy ? 18'sd6 : 18'sd3);
      column_left = 12'((shift_x - (item.fx ? 18'sd3 : 18'sd0)) >>> 6);
      column_right = right[17:6];
      row_top = 12'(($signed(item.ref_y) - (item.fy ? 18'sd3 : 18'sd0)) >>> 6);
      row_bottom = bottom[17:6];
      ctu_col = $signed({5'd0, item.ctu_x});
      ctu_row = $signed({5'd0, item.ctu_y});
      outside_picture = column_left[11] || row_top[11] || (right >= $signed({4'd0, pic_width}))
                        || (bottom >= $signed({4'd0, pic_height}));
      outside_window = (column_left < ctu_col - 12'sd1) || (column_right > ctu_col) || (row_top != ctu_row)
                       || (row_bottom != ctu_row);
      if (row_bottom < ctu_row) begin
        decoded = (column_right + row_bottom) <= (ctu_col + ctu_row);
      end else if (row_bottom == ctu_row) begin
        decoded = (column_right < ctu_col)
                  || ((column_right == ctu_col) && (morton(right[5:2], bottom[5:2]) < item.first_z));
      end else begin
        decoded = 1'b0;
      end
      illegal[u] = !item.intra && (outside_picture || (!item.marked && outside_window) || !decoded);
    end
  end

  lane_item_t new_lane_item;

  always_comb begin
    new_lane_item.pic = item.pic;
    new_lane_item.ctu_x = item.ctu_x;
    new_lane_item.ctu_y = item.ctu_y;
    new_lane_item.chroma_420 = item.chroma_420;
    new_lane_item.intra = item.intra;
    new_lane_item.bypass = item.bypass;
    new_lane_item.mv_x = item.mv_x;
    new_lane_item.mv_y = item.mv_y;
    new_lane_item.unit_x = item.unit_x;
    new_lane_item.unit_y = item.unit_y;
    new_lane_item.two = item.two;
    new_lane_item.pair_half = item.pair_half;
    new_lane_item.illegal = illegal;
    new_lane_item.off = item.off;
    new_lane_item.row_base = item.row_y[1:0];
    new_lane_item.coff = item.coff;
    new_lane_item.crow_base = item.crow_y[2:0];
    new_lane_item.fx = item.fx;
    new_lane_item.fy = item.fy;
    new_lane_item.lcol_in = item.lcol_in;
    new_lane_item.lrow_in = item.lrow_in;
    new_lane_item.ccol_in = item.ccol_in;
    new_lane_item.crow_in = item.crow_in;
  end

  assign lane_slot = slot[0];
  assign lane_item = queue[0];

  // hold: a missing residual at P8, a missing prefetch item at P5, or no output room
  logic direct_next;
  logic direct_next_last;
  logic need_residual;
  logic need_item;
  logic hold_residual;
  logic hold_item;
  logic residual_last;
  logic item_last;

  assign direct_next = slot[0].valid && slot[0].direct;
  assign direct_next_last = direct_next && ((BEATS == 1) || slot[0].beat);
  assign need_residual = hold ? p8_valid : (p6_valid || direct_next);
  assign need_item = hold ? (slot[0].valid && slot[0].takes_pf) : (slot[1].valid && slot[1].takes_pf);
  assign hold_residual = need_residual && !res_kept_valid;
  assign hold_item = need_item && !pf_next_valid;

  // A residual that arrives in this cycle is not counted for the hold, so that the residual lane's
  // valid, which arrives late, reaches only registers. On a steady stream the residual queue is full
  // and the hold never waits for an arrival.

  // pops of the next cycle, for the input queues' readies. Each queue's own hold term is left out,
  // because it is false whenever that queue will be full.
  assign residual_last = hold ? (p8_valid && p8_last) : ((p6_valid && p6_last) || direct_next_last);
  assign item_last = hold ? (slot[0].valid && slot[0].takes_pf && ((BEATS == 1) || slot[0].beat))
                          : (slot[1].valid && slot[1].takes_pf && ((BEATS == 1) || slot[1].beat));
  // The sample lane's ready reaches these through out_next_full late in the cycle, so it comes last.
  logic residual_pop_ready;
  logic item_pop_ready;
  logic hold_inputs;

  assign residual_pop_ready = residual_last && !hold_item;
  assign item_pop_ready = item_last && !hold_residual;
  assign hold_inputs = hold_residual || hold_item;
  assign res_pop_next = residual_pop_ready && !out_next_full;
  assign pf_pop_next = item_pop_ready && !out_next_full;

  // scoreboard allocation, lowest free entry
  logic [1:0] board_pick;

  always_comb begin
    board_pick = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (!board_valid[e]) begin
        board_pick = 2'(e);
      end
    end
  end

  // registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      for (int d = 0; d < SLOTS; d++) begin
        slot[d] <= '0;
      end
      queue_count <= 3'd0;
      board_valid <= 4'd0;
      for (int c = 0; c < CLAIMS; c++) begin
        claim_valid[c] <= 1'b0;
      end
      quiet <= 4'd0;
      wdr_busy <= 4'd0;
      pin_write <= 1'b0;
      pending_late <= 1'b0;
      tok3_valid <= 1'b0;
      tok4_valid <= 1'b0;
    end else begin
      hold <= hold_inputs || out_next_full;
      if (!hold) begin
        // lane schedule
        for (int d = 0; d < SLOTS - 1; d++) begin
          slot[d] <= slot[d + 1];
        end
        slot[SLOTS - 1] <= '0;
        if (start) begin
          for (int u = 0; u < 2; u++) begin
            for (int b = 0; b < BEATS; b++) begin
              if (u == 0 || item.two) begin
                slot[2 + int'(two_pass) + u * BEATS + b].valid <= 1'b1;
                slot[2 + int'(two_pass) + u * BEATS + b].unit <= 1'(u);
                slot[2 + int'(two_pass) + u * BEATS + b].beat <= 1'(b);
                slot[2 + int'(two_pass) + u * BEATS + b].last <= (b == BEATS - 1) && (u == 1 || !item.two);
                slot[2 + int'(two_pass) + u * BEATS + b].takes_pf <= item.takes_pf;
                slot[2 + int'(two_pass) + u * BEATS + b].direct <= direct;
              end
            end
          end
        end

        // item queue
        queue_count <= queue_count + {2'b00, start} - {2'b00, pop};

        // scoreboard
        for (int e = 0; e < 4; e++) begin
          if (board_valid[e] && board_count[e] <= 4'd3) begin
            board_valid[e] <= 1'b0;
          end
        end
        if (start && item.pair_last) begin
          board_valid[board_pick] <= 1'b1;
        end

        // burst claims
        for (int c = 0; c < CLAIMS - 1; c++) begin
          claim_valid[c] <= claim_valid[c + 1];
          claim_pass[c] <= claim_pass[c + 1];
        end
        claim_valid[CLAIMS - 1] <= 1'b0;
        if (start && reads) begin
          claim_valid[0] <= (item.passes >= 2'd2);
          claim_pass[0] <= 2'd1;
          claim_valid[BEATS] <= (item.passes == 2'd3);
          claim_pass[BEATS] <= 2'd2;
        end

        // bank spacing and window data register use
        if (start && reads) begin
          if (item.passes == 2'd1) begin
            quiet <= 4'd1;
          end else if (item.passes == 2'd2) begin
            quiet <= 4'd2;
          end else begin
            quiet <= 4'(2 + BEATS);
          end
          wdr_busy <= 4'd1 + {3'd0, two_pass} + units;
        end else begin
          if (quiet != 4'd0) begin
            quiet <= quiet - 4'd1;
          end
          if (wdr_busy != 4'd0) begin
            wdr_busy <= wdr_busy - 4'd1;
          end
        end

        // pin and capture tokens
        pin_write <= write_now;
        pending_late <= pending && !write_now;
        tok3_valid <= read_now;
        tok3_slot <= pass[0];
        tok3_chroma_slot <= pass[0] ^ geo_chroma_slot;
        tok3_enable <= read_enable;
        tok4_valid <= tok3_valid;
        tok4_slot <= tok3_slot;
        tok4_chroma_slot <= tok3_chroma_slot;
        tok4_enable <= tok3_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int e = 0; e < 4; e++) begin
        if (board_valid[e]) begin
          board_count[e] <= board_count[e] - 4'd1;
        end
      end
      if (start && item.pair_last) begin
        board_slot[board_pick] <= {item.unit_y, item.ctu_x[0], item.unit_x[3:1]};
        board_420[board_pick] <= item.chroma_420;
        board_count[board_pick] <= (direct ? 4'd2 : 4'd4) + {3'd0, two_pass} + units;
      end
    end
  end

  // Item queue storage and burst registers, without reset, gated per entry. The oldest item stays
  // in entry 0, which feeds the rotators, and the others move up behind it when it leaves.
  logic [1:0] queue_slot;

  assign queue_slot = 2'(queue_count - {2'b00, pop});

  for (genvar e = 0; e < 3; e++) begin : g_queue
    logic       entry_clk;
    lane_item_t stored;

    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((start && (queue_slot == 2'(e))) || (pop && (e < 2))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (e == 2) begin : g_last
      always_ff @(posedge entry_clk) begin
        stored <= new_lane_item;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        stored <= (queue_slot == 2'(e)) ? new_lane_item : queue[e + 1];
      end
    end

    assign queue[e] = stored;
  end

  logic burst_clk;

  ibc_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (!hold && start && reads),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_luma_en <= item.luma_en;
    burst_chroma_en <= item.chroma_en;
    burst_crow_en <= item.crow_en;
    burst_word_x <= item.word_x;
    burst_row_y <= item.row_y;
    burst_cword_x <= item.cword_x;
    burst_chroma_slot <= item.chroma_slot;
    burst_crow_y <= item.crow_y;
    burst_chroma_420 <= item.chroma_420;
  end

  assign active = (queue_count != 3'd0) || pin_write || tok3_valid || tok4_valid;

endmodule
