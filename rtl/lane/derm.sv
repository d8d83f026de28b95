// ============================================================================
// derm.sv  De-rate-matching into the mother-code buffer
// ============================================================================

module derm (
  input  logic        clk_vit,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_start,
  input  logic        load_window,
  input  logic [5:0]  code_length,
  input  logic [2:0]  agg_code,
  input  logic        load_valid,
  input  logic [59:0] load_sums,
  output logic        load_busy,
  output logic [20:0] magnitude,
  input  logic [5:0]  read_bit,
  output logic [7:0]  soft0,
  output logic [7:0]  soft1,
  output logic [7:0]  soft2
);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [11:0] add_saturate(input logic [11:0] entry, input logic [9:0] sum);
    logic signed [12:0] total;
    total = {entry[11], entry} + {{3{sum[9]}}, sum};
    if (total > 13'sd2047) begin
      return 12'd2047;
    end
    if (total < -13'sd2047) begin
      return 12'h801;
    end
    return total[11:0];
  endfunction

  function automatic logic [9:0] absolute(input logic [9:0] sum);
    return sum[9] ? 10'd0 - sum : sum;
  endfunction

  function automatic logic [7:0] clip(input logic [11:0] entry);
    logic signed [11:0] value;
    value = entry;
    if (value > 12'sd127) begin
      return 8'd127;
    end
    if (value < -12'sd127) begin
      return 8'h81;
    end
    return entry[7:0];
  endfunction

  function automatic logic [4:0] permutation(input logic [4:0] index);
    return {index[0], index[1], index[2], index[3], index[4]} ^ 5'd1;
  endfunction

  // x * 43 / 128 equals x / 3 for every x below 128
  function automatic logic [5:0] divide_three(input logic [6:0] value);
    logic [12:0] product;
    product = 13'(value) * 13'd43;
    return 6'(product >> 7);
  endfunction

  function automatic logic [1:0] modulo_three(input logic [6:0] value);
    return 2'(value - 7'(3 * divide_three(value)));
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] mask);
    logic [5:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count = count + 6'(mask[bit_index]);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Candidate constants
  // --------------------------------------------------------------------------

  // Dummies per stream are 32 * R - K, which is -K modulo 32 for both R = 1
  // and R = 2. Column c is a dummy column when P[c] is below that count.
  logic        rows_two;
  logic [4:0]  dummy_count;
  logic [31:0] dummy_columns;
  logic [7:0]  twice_length;
  logic [3:0]  base_one;
  logic [3:0]  base_two;
  logic [1:0]  offset_one;
  logic [1:0]  offset_two;
  logic        single_ecce;

  always_ff @(posedge clk_vit) begin
    rows_two     <= code_length > 6'd32;
    dummy_count  <= 5'd0 - code_length[4:0];
    twice_length <= {1'b0, code_length, 1'b0};
    base_one     <= 4'(divide_three({1'b0, code_length}));
    offset_one   <= modulo_three({1'b0, code_length});
    single_ecce  <= agg_code == 3'd0;
    for (int column = 0; column < 32; column++) begin
      dummy_columns[column] <= permutation(5'(column)) < dummy_count;
    end
  end

  // 2K / 3 is twice K / 3, plus one when K mod 3 is 2, and 2K mod 3 swaps the
  // residues 1 and 2. Both are derived here rather than registered, because
  // synthesis merges such duplicate registers and the netlist then has no
  // register of their names to compare with the RTL.
  assign base_two   = {base_one[2:0], offset_one[1]};
  assign offset_two = {offset_one[0], offset_one[1]};

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Bank i holds stream i. Its entry x holds the code bit of rank x - o(i)
  // among the stream's transmitted positions, with o(i) = iK mod 3, so
  // transmitted position t sits in slot t / 3 - iK / 3 and lane t mod 3. A
  // half beat (positions 3q to 3q + 2) then writes the same lanes of one slot
  // in each bank it touches, and a decode read takes one slot from each bank.
  // Slots are counted modulo 16. Only bank 1 at K = 47 (o(1) = 2) reaches
  // x = 48, which wraps onto entry 0, unused there.
  logic              bank_write;
  logic [2:0][3:0]   write_slot;
  logic [2:0][2:0]   write_lanes;
  logic [35:0]       write_data;
  logic [2:0][3:0]   read_slot;
  logic [2:0][35:0]  read_data;

  derm_bank u_bank0 (
    .clk_vit     (clk_vit),
    .scan_en     (scan_en),
    .write_valid (bank_write),
    .write_slot  (write_slot[0]),
    .write_lanes (write_lanes[0]),
    .write_data  (write_data),
    .read_slot   (read_slot[0]),
    .read_data   (read_data[0])
  );

  derm_bank u_bank1 (
    .clk_vit     (clk_vit),
    .scan_en     (scan_en),
    .write_valid (bank_write),
    .write_slot  (write_slot[1]),
    .write_lanes (write_lanes[1]),
    .write_data  (write_data),
    .read_slot   (read_slot[1]),
    .read_data   (read_data[1])
  );

  derm_bank u_bank2 (
    .clk_vit     (clk_vit),
    .scan_en     (scan_en),
    .write_valid (bank_write),
    .write_slot  (write_slot[2]),
    .write_lanes (write_lanes[2]),
    .write_data  (write_data),
    .read_slot   (read_slot[2]),
    .read_data   (read_data[2])
  );

  // --------------------------------------------------------------------------
  // Load pointer
  // --------------------------------------------------------------------------

  // The stream of each lane and the slot in each bank are registered along
  // with the pointer, so the bank reads start from registers.
  logic            second_half;
  logic            half_active;
  logic [29:0]     half_sums;
  logic [5:0]      triple;
  logic [5:0]      triple_next;
  logic            last_triple;
  logic            first_pass;
  logic [2:0][1:0] next_stream;
  logic [2:0][3:0] next_slot;
  logic [2:0][1:0] lane_stream;

  assign half_active = load_valid | second_half;
  assign half_sums   = second_half ? load_sums[59:30] : load_sums[29:0];
  assign last_triple = triple == code_length - 6'd1;

  always_comb begin
    if (load_start || (half_active && last_triple)) begin
      triple_next = '0;
    end else if (half_active) begin
      triple_next = triple + 6'd1;
    end else begin
      triple_next = triple;
    end
  end

  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      triple      <= '0;
      first_pass  <= 1'b1;
      lane_stream <= '0;
    end else begin
      second_half <= load_valid;
      triple      <= triple_next;
      lane_stream <= next_stream;
      if (load_start) begin
        first_pass <= 1'b1;
      end else if (half_active && last_triple) begin
        first_pass <= 1'b0;
      end
    end
  end

  // A bank that owns no lane of the triple reads a slot that nobody uses
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      logic [7:0] place;
      place = 8'(3 * triple_next) + 8'(lane);
      if (place >= twice_length) begin
        next_stream[lane] = 2'd2;
      end else if (place >= {2'b00, code_length}) begin
        next_stream[lane] = 2'd1;
      end else begin
        next_stream[lane] = 2'd0;
      end
    end
  end

  assign next_slot[0] = triple_next[3:0];
  assign next_slot[1] = triple_next[3:0] - base_one;
  assign next_slot[2] = triple_next[3:0] - base_two;

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------

  // Read, add and write are three stages. A slot comes back to the load
  // pointer only after K / 3 half beats, so no stage ever holds a slot that
  // is read again.
  logic            stage_valid;
  logic [2:0][1:0] stage_stream;
  logic [2:0][3:0] stage_slot;
  logic [35:0]     stage_old;
  logic [29:0]     stage_sums;
  logic            store_valid;
  logic [2:0][1:0] store_stream;
  logic [2:0][3:0] store_slot;

  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      stage_valid <= half_active;
      store_valid <= stage_valid;
    end
  end

  // The first pass over the buffer adds to zero, which clears the entries
  // left by the previous candidate without a separate clear.
  always_ff @(posedge clk_vit) begin
    stage_stream <= lane_stream;
    stage_slot   <= read_slot;
    stage_sums   <= half_sums;
    for (int lane = 0; lane < 3; lane++) begin
      if (first_pass) begin
        stage_old[12*lane +: 12] <= '0;
      end else if (lane_stream[lane] == 2'd2) begin
        stage_old[12*lane +: 12] <= read_data[2][12*lane +: 12];
      end else if (lane_stream[lane] == 2'd1) begin
        stage_old[12*lane +: 12] <= read_data[1][12*lane +: 12];
      end else begin
        stage_old[12*lane +: 12] <= read_data[0][12*lane +: 12];
      end
    end
  end

  always_ff @(posedge clk_vit) begin
    store_stream <= stage_stream;
    store_slot   <= stage_slot;
    for (int lane = 0; lane < 3; lane++) begin
      write_data[12*lane +: 12] <= add_saturate(stage_old[12*lane +: 12], stage_sums[10*lane +: 10]);
    end
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_lanes
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      assign write_lanes[bank][lane] = store_stream[lane] == 2'(bank);
    end
  end

  assign bank_write = store_valid;
  assign write_slot = store_slot;

  // --------------------------------------------------------------------------
  // Magnitude sum
  // --------------------------------------------------------------------------

  logic        sum_valid;
  logic [11:0] sum_three;

  always_ff @(posedge clk_vit) begin
    sum_three <= 12'(absolute(stage_sums[9:0])) + 12'(absolute(stage_sums[19:10])) + 12'(absolute(stage_sums[29:20]));
  end

  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      magnitude <= '0;
    end else begin
      sum_valid <= stage_valid;
      if (load_start) begin
        magnitude <= '0;
      end else if (sum_valid) begin
        magnitude <= magnitude + 21'(sum_three);
      end
    end
  end

  assign load_busy = half_active | stage_valid | store_valid | sum_valid;

  // --------------------------------------------------------------------------
  // Decode read
  // --------------------------------------------------------------------------

  // Code bit k of every stream has the same rank r, the count of
  // non-dummy positions ahead of it in the stream's interleaver output.
  logic [5:0]      position;
  logic [4:0]      read_column;
  logic            read_row;
  logic [5:0]      read_limit;
  logic [31:0]     below_limit;
  logic [5:0]      read_mother;
  logic [5:0]      rank;
  logic [2:0][5:0] rank_entry;
  logic [2:0][1:0] decode_lane;
  logic [7:0]      position_one;
  logic [7:0]      position_two;
  logic            blank_one;
  logic            blank_two;

  assign position = read_bit + {1'b0, dummy_count};

  always_ff @(posedge clk_vit) begin
    read_row    <= rows_two & position[5];
    read_column <= {position[0], position[1], position[2], position[3], position[4]} ^ 5'b10000;
  end

  assign read_limit  = {1'b0, read_column} + {5'd0, read_row};
  assign read_mother = rows_two ? {read_column, read_row} : {1'b0, read_column};

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      below_limit[column] = 6'(column) < read_limit;
    end
  end

  always_ff @(posedge clk_vit) begin
    rank <= read_mother - count_ones(dummy_columns & below_limit);
  end

  assign rank_entry[0] = rank;
  assign rank_entry[1] = rank + {4'd0, offset_one};
  assign rank_entry[2] = rank + {4'd0, offset_two};
  assign position_one  = {2'b00, rank} + {2'b00, code_length};
  assign position_two  = {2'b00, rank} + twice_length;

  // With one ECCE only 72 sums arrive, so positions from 72 up were not
  // written for this candidate and read as zero.
  always_ff @(posedge clk_vit) begin
    for (int bank = 0; bank < 3; bank++) begin
      decode_lane[bank] <= modulo_three({1'b0, rank_entry[bank]});
    end
    blank_one <= single_ecce && position_one >= 8'd72;
    blank_two <= single_ecce && position_two >= 8'd72;
  end

  // The banks serve the load from the header to the end of the load and the
  // decode otherwise, so one slot read per bank covers both. The choice lags
  // load_window by a cycle, which is harmless: the first data beat comes
  // cycles after the header, and the decode reads nothing in its first steps.
  always_ff @(posedge clk_vit) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (load_window) begin
        read_slot[bank] <= next_slot[bank];
      end else begin
        read_slot[bank] <= 4'(divide_three({1'b0, rank_entry[bank]}));
      end
    end
  end

  always_ff @(posedge clk_vit) begin
    soft0 <= clip(read_data[0][12*decode_lane[0] +: 12]);
    soft1 <= blank_one ? 8'd0 : clip(read_data[1][12*decode_lane[1] +: 12]);
    soft2 <= blank_two ? 8'd0 : clip(read_data[2][12*decode_lane[2] +: 12]);
  end

endmodule
