// Command register and vector unit (P0, P1).
// We walk the CU's pairs in z-order and emit one gather item a cycle: a pair, or each unit alone
// when the partition puts the two units of a pair in different PBs. For each item we derive the
// luma and chroma reference, the read passes and bank rows, the window masks of a marked PB and
// the footprint of words that the scoreboard compares against pairs still in flight. The command
// is registered as it comes from the pin. An item's reference is its unit position plus the vector,
// split at bit 6 so that the window masks need only the low sum and the vector's CTU offset. The PBs
// of the next pair are registered with the walk position.
module ibc_pipe_walk
  import ibc_pipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [95:0] cmd_data,
  output logic        item_valid,
  output item_t       item,
  input  logic        item_take,
  output logic        active
);

  // command register
  logic [95:0] command;
  logic        command_valid;
  logic        command_load;
  logic        command_clk;

  assign command_load = cmd_valid & cmd_ready;

  ibc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= cmd_data;
  end

  // command fields
  logic [1:0]  pic;
  logic [6:0]  ctu_x;
  logic [6:0]  ctu_y;
  logic [2:0]  cu_x;
  logic [2:0]  cu_y;
  logic [1:0]  cu_size;
  logic        chroma_420;
  logic        intra;
  logic        bypass;
  logic [2:0]  part;
  logic [15:0] mv0_x;
  logic [15:0] mv0_y;
  logic [15:0] mv1_x;
  logic [15:0] mv1_y;
  logic        pf0;
  logic        pf1;

  assign pic = command[1:0];
  assign ctu_x = command[8:2];
  assign ctu_y = command[15:9];
  assign cu_x = command[18:16];
  assign cu_y = command[21:19];
  assign cu_size = command[23:22];
  assign chroma_420 = command[24];
  assign intra = command[25];
  assign bypass = command[26];
  assign part = command[29:27];
  assign mv0_x = command[45:30];
  assign mv0_y = command[61:46];
  assign mv1_x = command[77:62];
  assign mv1_y = command[93:78];
  assign pf0 = command[94];
  assign pf1 = command[95];

  // PB of a unit at (u, v) inside the CU
  function automatic logic in_pb1(input logic [2:0] mode, input logic [1:0] size_log, input logic [3:0] u,
                                  input logic [3:0] v);
    logic [4:0] half;
    logic [4:0] quarter;
    logic [4:0] three;
    logic [2:0] effective;
    logic       result;
    half = 5'd1 << size_log;
    quarter = half >> 1;
    three = half + quarter;
    effective = mode;
    if (size_log == 2'd0 && mode >= 3'd3 && mode <= 3'd6) begin
      effective = 3'd0;
    end
    case (effective)
      3'd1: result = ({1'b0, v} >= half);
      3'd2: result = ({1'b0, u} >= half);
      3'd3: result = ({1'b0, v} >= quarter);
      3'd4: result = ({1'b0, v} >= three);
      3'd5: result = ({1'b0, u} >= quarter);
      3'd6: result = ({1'b0, u} >= three);
      default: result = 1'b0;
    endcase
    return result;
  endfunction

  // walk position, and the PBs of the current pair's left and right unit
  logic [6:0] pair_index;
  logic       second;
  logic [6:0] last_pair;
  logic [3:0] pair_u;
  logic [3:0] pair_v;
  logic       pb_left;
  logic       pb_right;
  logic       split;
  logic       item_pb;
  logic       last_item;
  logic       produce;
  logic [6:0] next_index;
  logic       next_left;
  logic       next_right;
  logic       first_left;
  logic       first_right;

  assign last_pair = 7'((8'd2 << {cu_size, 1'b0}) - 8'd1);
  assign pair_u = {pair_index[5], pair_index[3], pair_index[1], 1'b0};
  assign pair_v = {pair_index[6], pair_index[4], pair_index[2], pair_index[0]};
  assign split = pb_left ^ pb_right;
  assign item_pb = second ? pb_right : pb_left;
  assign last_item = (pair_index == last_pair) && (!split || second);
  assign produce = command_valid && (!item_valid || item_take);

  assign next_index = pair_index + 7'd1;
  assign next_left = in_pb1(part, cu_size, {next_index[5], next_index[3], next_index[1], 1'b0},
                            {next_index[6], next_index[4], next_index[2], next_index[0]});
  assign next_right = in_pb1(part, cu_size, {next_index[5], next_index[3], next_index[1], 1'b1},
                             {next_index[6], next_index[4], next_index[2], next_index[0]});
  assign first_left = in_pb1(cmd_data[29:27], cmd_data[23:22], 4'd0, 4'd0);
  assign first_right = in_pb1(cmd_data[29:27], cmd_data[23:22], 4'd1, 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      pair_index <= 7'd0;
      second <= 1'b0;
    end else begin
      if (command_load) begin
        command_valid <= 1'b1;
      end else if (produce && last_item) begin
        command_valid <= 1'b0;
      end
      if (produce) begin
        if (last_item) begin
          pair_index <= 7'd0;
          second <= 1'b0;
        end else if (split && !second) begin
          second <= 1'b1;
        end else begin
          pair_index <= next_index;
          second <= 1'b0;
        end
      end
    end
  end

  // The ready is a port flop, so it takes the pipe's reset straight from the pin.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !(command_load || (command_valid && !(produce && last_item)));
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      pb_left <= first_left;
      pb_right <= first_right;
    end else if (produce && !last_item && !(split && !second)) begin
      pb_left <= next_left;
      pb_right <= next_right;
    end
  end

  // unit, vector and marking of the item
  logic [3:0]  unit_x;
  logic [3:0]  unit_y;
  logic [3:0]  offset_u;
  logic [15:0] mv_x;
  logic [15:0] mv_y;
  logic        marked;
  logic        two;
  logic        odd_x;
  logic        odd_y;
  logic [15:0] vector_x;
  logic [15:0] vector_y;

  assign offset_u = pair_u | {3'd0, second};
  assign unit_x = {cu_x, 1'b0} + offset_u;
  assign unit_y = {cu_y, 1'b0} + pair_v;
  assign vector_x = item_pb ? mv1_x : mv0_x;
  assign vector_y = item_pb ? mv1_y : mv0_y;
  assign mv_x = intra ? 16'd0 : vector_x;
  assign mv_y = intra ? 16'd0 : vector_y;
  assign marked = !intra && (item_pb ? pf1 : pf0);
  assign two = !split;
  assign odd_x = chroma_420 && !intra && vector_x[0];
  assign odd_y = chroma_420 && !intra && vector_y[0];

  // Luma reference of the item's first unit: 64 ctu + 4 unit + mv. The low sum 4 unit + mv mod 64
  // carries into the CTU part. An intra item keeps its PB's geometry, which nothing uses because it
  // reads no window.
  logic [6:0]         low_x;
  logic [6:0]         low_y;
  logic signed [17:0] ref_x;
  logic signed [17:0] ref_y;
  logic [5:0]         cref_x;
  logic [4:0]         cref_y;

  assign low_x = {1'b0, unit_x, 2'b00} + {1'b0, vector_x[5:0]};
  assign low_y = {1'b0, unit_y, 2'b00} + {1'b0, vector_y[5:0]};
  assign ref_x = {12'(ctu_x) + 12'($signed(vector_x[15:6])) + 12'(low_x[6]), low_x[5:0]};
  assign ref_y = {12'(ctu_y) + 12'($signed(vector_y[15:6])) + 12'(low_y[6]), low_y[5:0]};

  // The vector's CTU offset, floor(mv / 64). Only -3 to 1 can put a sample of the item inside the
  // window, one flag each.
  logic [4:0] item_col;
  logic [4:0] item_row;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      item_col[k] = ($signed(vector_x[15:6]) == 10'(k - 3));
      item_row[k] = ($signed(vector_y[15:6]) == 10'(k - 3));
    end
  end

  // chroma 5x5 origin (rx - 1, ry - 1) in 4:2:0, low bits only
  assign cref_x = ref_x[6:1] - 6'd1;
  assign cref_y = ref_y[5:1] - 5'd1;

  // Window masks. Sample d of a row or column lies at ref + d, whose CTU against the command's is the
  // vector's plus floor((low + d) / 64). Chroma sample b of the gather lies at luma offset 2 b - 2.
  function automatic logic in_window(input logic [4:0] base, input logic [6:0] low, input int d, input logic row);
    int  total;
    int  carry;
    logic result;
    total = int'(low) + d;
    carry = (total < 0) ? -1 : total / 64;
    result = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (row ? (k - 3 + carry == 0) : (k - 3 + carry == -1 || k - 3 + carry == 0)) begin
        result = result || base[k];
      end
    end
    return result;
  endfunction

  logic [7:0] lcol_in;
  logic [3:0] lrow_in;
  logic [6:0] ccol_in;
  logic [4:0] crow_in;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lcol_in[j] = in_window(item_col, low_x, j, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      lrow_in[i] = in_window(item_row, low_y, i, 1'b1);
    end
    for (int b = 0; b < 7; b++) begin
      ccol_in[b] = in_window(item_col, low_x, 2 * b - 2, 1'b0);
    end
    for (int a = 0; a < 5; a++) begin
      crow_in[a] = in_window(item_row, low_y, 2 * a - 2, 1'b1);
    end
  end

  // samples the item really uses
  logic [7:0] luma_cols_used;
  logic [6:0] chroma_cols_used;
  logic [4:0] chroma_rows_used;
  logic       luma_inside;
  logic       chroma_inside;
  logic       reads_window;

  assign luma_cols_used = two ? 8'hff : 8'h0f;
  always_comb begin
    if (odd_x) begin
      chroma_cols_used = two ? 7'h7f : 7'h1f;
    end else begin
      chroma_cols_used = two ? 7'h1e : 7'h06;
    end
  end
  assign chroma_rows_used = odd_y ? 5'h1f : 5'h06;
  assign luma_inside = |(lcol_in & luma_cols_used) && |lrow_in;
  assign chroma_inside = |(ccol_in & chroma_cols_used) && |(crow_in & chroma_rows_used);
  assign reads_window = !intra && (!marked || luma_inside || (chroma_420 && chroma_inside));

  // Read passes: luma word k of every bank row in pass k. The chroma words count from the first
  // word that the gather uses, which lies one word past the 5x5 origin when the margin column is
  // not needed, and that word goes to the second window data register.
  logic       luma_last_word;
  logic [1:0] chroma_first_word;
  logic [1:0] chroma_last_word;
  logic [1:0] chroma_last_pass;
  logic [1:0] last_word;
  logic [2:0] luma_en;
  logic [2:0] chroma_en;
  logic [7:0] crow_en;

  assign luma_last_word = two ? (ref_x[2:0] != 3'd0) : (ref_x[2:0] >= 3'd5);
  assign chroma_first_word = (!odd_x && cref_x[1:0] == 2'd3) ? 2'd1 : 2'd0;
  assign chroma_last_word = 2'(({2'b00, cref_x[1:0]} + (two ? 4'd4 : 4'd2) + (odd_x ? 4'd2 : 4'd0)) >> 2);
  assign chroma_last_pass = chroma_last_word - chroma_first_word;

  always_comb begin
    last_word = {1'b0, luma_last_word};
    if (chroma_420 && chroma_last_pass > last_word) begin
      last_word = chroma_last_pass;
    end
    for (int k = 0; k < 3; k++) begin
      luma_en[k] = reads_window && (2'(k) <= {1'b0, luma_last_word});
      if (chroma_420) begin
        chroma_en[k] = reads_window && (2'(k) <= chroma_last_pass);
      end else begin
        chroma_en[k] = luma_en[k];
      end
    end
    for (int c = 0; c < 8; c++) begin
      logic [2:0] row;
      row = 3'(c) - cref_y[2:0];
      crow_en[c] = odd_y ? (row <= 3'd4) : (row == 3'd1 || row == 3'd2);
    end
  end

  // footprint in pair slots (8x4 luma, rows of 16 slots), for the scoreboard
  logic [4:0] chroma_first_row;

  assign chroma_first_row = odd_y ? cref_y[4:0] : cref_y[4:0] + 5'd1;

  // item register (P1)
  item_t next_item;
  logic  item_clk;

  always_comb begin
    next_item.pic = pic;
    next_item.ctu_x = ctu_x;
    next_item.ctu_y = ctu_y;
    next_item.chroma_420 = chroma_420;
    next_item.intra = intra;
    next_item.bypass = bypass;
    next_item.marked = marked;
    next_item.takes_pf = intra || marked;
    next_item.mv_x = mv_x;
    next_item.mv_y = mv_y;
    next_item.unit_x = unit_x;
    next_item.unit_y = unit_y;
    next_item.two = two;
    next_item.pair_half = second;
    next_item.pair_last = two || second;
    next_item.ref_x = ref_x;
    next_item.ref_y = ref_y;
    next_item.first_z = {cu_y[2], cu_x[2], cu_y[1], cu_x[1], cu_y[0], cu_x[0], 2'b00};
    next_item.passes = reads_window ? last_word + 2'd1 : 2'd0;
    next_item.luma_en = luma_en;
    next_item.chroma_en = chroma_en;
    next_item.crow_en = crow_en;
    next_item.off = ref_x[2:0];
    next_item.word_x = ref_x[6:3];
    next_item.row_y = ref_y[5:0];
    next_item.coff = cref_x[1:0];
    next_item.cword_x = cref_x[5:2] + {2'b00, chroma_first_word};
    next_item.chroma_slot = chroma_420 && chroma_first_word[0];
    next_item.crow_y = cref_y[4:0];
    next_item.fx = odd_x;
    next_item.fy = odd_y;
    next_item.lcol_in = intra ? 8'h00 : (marked ? lcol_in : 8'hff);
    next_item.lrow_in = intra ? 4'h0 : (marked ? lrow_in : 4'hf);
    next_item.ccol_in = intra ? 7'h00 : (marked ? ccol_in : 7'h7f);
    next_item.crow_in = intra ? 5'h00 : (marked ? crow_in : 5'h1f);
    next_item.foot_y = ref_y[5:2];
    next_item.foot_y_span = |ref_y[1:0];
    next_item.foot_x = ref_x[6:3];
    next_item.foot_x_span = luma_last_word;
    next_item.cfoot_y = chroma_first_row[4:1];
    next_item.cfoot_y_span = odd_y ? 2'd2 : {1'b0, chroma_first_row[0]};
    next_item.cfoot_x = cref_x[5:2] + {2'b00, chroma_first_word};
    next_item.cfoot_x_span = chroma_last_word - chroma_first_word;
  end

  ibc_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item <= next_item;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (produce) begin
      item_valid <= 1'b1;
    end else if (item_take) begin
      item_valid <= 1'b0;
    end
  end

  assign active = command_valid || item_valid;

endmodule
