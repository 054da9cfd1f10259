// Interpolation pipeline from the selected bracket to the line SRAM pins.
// Stage 0 checks each head's pair, picks the first valid head in priority order and loads its bracket
// (t = 0). Stages 1 to 10 compute q, zq and the scaled sum in registers stage<N>_*, and stage 11
// resolves the height, saturates it and drives one 16-bit lane of the filling line SRAM, so every column
// is written exactly 11 edges after t = 0. The pipeline never stalls; a valid bit travels with each column.
module interp_pipeline (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        column_valid,
  input  logic [10:0] column,
  input  logic [3:0]  left_valid,
  input  logic [3:0]  left_quality_ok,
  input  logic [79:0] left_x,
  input  logic [83:0] left_limit,
  input  logic [63:0] left_z,
  input  logic [3:0]  front_present,
  input  logic [3:0]  front_quality_ok,
  input  logic [79:0] front_x,
  input  logic [63:0] front_z,

  input  logic [3:0]  cfg_head_enable,
  input  logic [7:0]  cfg_priority,
  input  logic [71:0] cfg_gain,
  input  logic [63:0] cfg_offset,

  output logic        busy,
  output logic        nodata_column,

  output logic [1:0]  write_line,
  output logic [8:0]  write_address,
  output logic [63:0] write_mask,
  output logic [63:0] write_data,
  output logic        write_last
);

  // 2^29 + 2^27 + 2^16: sign corrections of the twelve dz rows and the z0 row
  localparam logic [29:0] PRODUCT_CONSTANT = 30'h2801_0000;

  // -(2^30 + 2^32 + ... + 2^46) - 2^43 + 2^27: sign corrections of digit rows 0 to 8 and the offset
  // row, plus the rounding half
  localparam logic [47:0] SCALE_CONSTANT = 48'ha2aa_c800_0000;

  // bits of the scaled sum resolved in stage 9, and the top bits left to stage 11
  localparam int LOW_BITS = 20;
  localparam int TOP_BITS = 8;

  function automatic logic [1:0][29:0] compress30(input logic [29:0] a, input logic [29:0] b,
                                                  input logic [29:0] c);
    compress30[0] = a ^ b ^ c;
    compress30[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][47:0] compress48(input logic [47:0] a, input logic [47:0] b,
                                                  input logic [47:0] c);
    compress48[0] = a ^ b ^ c;
    compress48[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Two restoring steps: bits 21 and 20 are the quotient bits, bits 19:0 the next remainder
  // We form the second trial for both outcomes of the first, 4r - 3d and 4r - d, beside 2r - d, so the
  // stage holds one adder delay and two selects instead of two adders in series. The XORs put back the
  // top bit that a 20-bit remainder drops, which keeps the pair equal to two single steps for any input.
  function automatic logic [21:0] divide_pair(input logic [19:0] remainder, input logic [19:0] divisor);
    logic [21:0] trial;
    logic [21:0] trial_taken;
    logic [21:0] trial_kept;
    logic        high;
    logic        low;
    trial = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    trial_taken = {remainder, 2'b00} - {1'b0, divisor, 1'b0} - {2'b00, divisor};
    trial_kept = {remainder, 2'b00} - {2'b00, divisor};
    high = !trial[21];
    if (high) begin
      low = !(trial_taken[21] ^ trial[20]);
    end else begin
      low = !(trial_kept[21] ^ remainder[19]);
    end

    case ({high, low})
      2'b11: divide_pair = {2'b11, trial_taken[19:0]};
      2'b10: divide_pair = {2'b10, trial[18:0], 1'b0};
      2'b01: divide_pair = {2'b01, trial_kept[19:0]};
      default: divide_pair = {2'b00, remainder[17:0], 2'b00};
    endcase
  endfunction

  // Stage 0: pair checks
  // The walker holds left points and fronts still for the cycle after an emit, so we read them live.
  logic [3:0]  pair_valid;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pair_valid[h] = cfg_head_enable[h] && left_valid[h] && front_present[h]
                   && left_quality_ok[h] && front_quality_ok[h]
                   && ({1'b0, front_x[20*h +: 20]} <= left_limit[21*h +: 21]);
    end
  end

  // Stage 0: priority select
  // The order only changes with the configuration, so we turn it into the set of heads named ahead of
  // each head's first position; the live path is then the pair check and one gate level per head.
  logic [3:0]      named;
  logic [3:0]      named_before;
  logic [3:0][3:0] ahead;
  logic [3:0]      head_select;
  logic [1:0]      head_index;
  logic [19:0]     select_x0;
  logic [19:0]     select_x1;
  logic [15:0]     select_z0;
  logic [15:0]     select_z1;

  always_comb begin
    named = '0;
    named_before = '0;
    ahead = '0;
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 4; h++) begin
        if (cfg_priority[2*i +: 2] == 2'(h) && !named[h]) begin
          ahead[h] = named_before;
          named[h] = 1'b1;
        end
      end
      named_before = named;
    end

    for (int h = 0; h < 4; h++) begin
      head_select[h] = pair_valid[h] && named[h] && !(|(pair_valid & ahead[h]));
    end
    head_index = {head_select[3] || head_select[2], head_select[3] || head_select[1]};

    select_x0 = '0;
    select_x1 = '0;
    select_z0 = '0;
    select_z1 = '0;
    for (int h = 0; h < 4; h++) begin
      select_x0 = select_x0 | (left_x[20*h +: 20] & {20{head_select[h]}});
      select_x1 = select_x1 | (front_x[20*h +: 20] & {20{head_select[h]}});
      select_z0 = select_z0 | (left_z[16*h +: 16] & {16{head_select[h]}});
      select_z1 = select_z1 | (front_z[16*h +: 16] & {16{head_select[h]}});
    end
  end

  logic        stage0_valid;
  logic        stage0_nodata;
  logic [1:0]  stage0_head;
  logic [10:0] stage0_column;
  logic [19:0] stage0_x0;
  logic [19:0] stage0_x1;
  logic [15:0] stage0_z0;
  logic [15:0] stage0_z1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_nodata <= 1'b1;
    end else begin
      stage0_valid <= column_valid;
      stage0_nodata <= !(|(pair_valid & named));
    end
  end

  always_ff @(posedge clk) begin
    stage0_head <= head_index;
    stage0_column <= column;
    stage0_x0 <= select_x0;
    stage0_x1 <= select_x1;
    stage0_z0 <= select_z0;
    stage0_z1 <= select_z1;
  end

  // Stage 1: numerator, divisor and z1 - z0
  logic        stage1_valid;
  logic        stage1_nodata;
  logic [1:0]  stage1_head;
  logic [19:0] stage1_remainder;
  logic [19:0] stage1_divisor;
  logic [16:0] stage1_dz;
  logic [15:0] stage1_z0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_nodata <= 1'b1;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_nodata <= stage0_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage1_head <= stage0_head;
    stage1_remainder <= {1'b0, stage0_column, 8'h00} - stage0_x0;
    stage1_divisor <= stage0_x1 - stage0_x0;
    stage1_dz <= {stage0_z1[15], stage0_z1} - {stage0_z0[15], stage0_z0};
    stage1_z0 <= stage0_z0;
  end

  // Stage 2: quotient bits 11 and 10
  logic [21:0] bits11_10;

  assign bits11_10 = divide_pair(stage1_remainder, stage1_divisor);

  logic        stage2_valid;
  logic        stage2_nodata;
  logic [1:0]  stage2_head;
  logic [19:0] stage2_remainder;
  logic [19:0] stage2_divisor;
  logic [1:0]  stage2_quotient;
  logic [16:0] stage2_dz;
  logic [15:0] stage2_z0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_nodata <= 1'b1;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_nodata <= stage1_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage2_head <= stage1_head;
    stage2_remainder <= bits11_10[19:0];
    stage2_divisor <= stage1_divisor;
    stage2_quotient <= bits11_10[21:20];
    stage2_dz <= stage1_dz;
    stage2_z0 <= stage1_z0;
  end

  // Stage 3: quotient bits 9 and 8
  logic [21:0] bits9_8;

  assign bits9_8 = divide_pair(stage2_remainder, stage2_divisor);

  logic        stage3_valid;
  logic        stage3_nodata;
  logic [1:0]  stage3_head;
  logic [19:0] stage3_remainder;
  logic [19:0] stage3_divisor;
  logic [3:0]  stage3_quotient;
  logic [16:0] stage3_dz;
  logic [15:0] stage3_z0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_nodata <= 1'b1;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_nodata <= stage2_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage3_head <= stage2_head;
    stage3_remainder <= bits9_8[19:0];
    stage3_divisor <= stage2_divisor;
    stage3_quotient <= {stage2_quotient, bits9_8[21:20]};
    stage3_dz <= stage2_dz;
    stage3_z0 <= stage2_z0;
  end

  // Stage 4: quotient bits 7 and 6
  logic [21:0] bits7_6;

  assign bits7_6 = divide_pair(stage3_remainder, stage3_divisor);

  logic        stage4_valid;
  logic        stage4_nodata;
  logic [1:0]  stage4_head;
  logic [19:0] stage4_remainder;
  logic [19:0] stage4_divisor;
  logic [5:0]  stage4_quotient;
  logic [16:0] stage4_dz;
  logic [15:0] stage4_z0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_nodata <= 1'b1;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_nodata <= stage3_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage4_head <= stage3_head;
    stage4_remainder <= bits7_6[19:0];
    stage4_divisor <= stage3_divisor;
    stage4_quotient <= {stage3_quotient, bits7_6[21:20]};
    stage4_dz <= stage3_dz;
    stage4_z0 <= stage3_z0;
  end

  // Stage 5: quotient bits 5 and 4
  logic [21:0] bits5_4;

  assign bits5_4 = divide_pair(stage4_remainder, stage4_divisor);

  logic        stage5_valid;
  logic        stage5_nodata;
  logic [1:0]  stage5_head;
  logic [19:0] stage5_remainder;
  logic [19:0] stage5_divisor;
  logic [7:0]  stage5_quotient;
  logic [16:0] stage5_dz;
  logic [15:0] stage5_z0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_nodata <= 1'b1;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_nodata <= stage4_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage5_head <= stage4_head;
    stage5_remainder <= bits5_4[19:0];
    stage5_divisor <= stage4_divisor;
    stage5_quotient <= {stage4_quotient, bits5_4[21:20]};
    stage5_dz <= stage4_dz;
    stage5_z0 <= stage4_z0;
  end

  // Stage 6: quotient bits 3 and 2
  logic [21:0] bits3_2;

  assign bits3_2 = divide_pair(stage5_remainder, stage5_divisor);

  logic        stage6_valid;
  logic        stage6_nodata;
  logic [1:0]  stage6_head;
  logic [19:0] stage6_remainder;
  logic [19:0] stage6_divisor;
  logic [9:0]  stage6_quotient;
  logic [16:0] stage6_dz;
  logic [15:0] stage6_z0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_nodata <= 1'b1;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_nodata <= stage5_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage6_head <= stage5_head;
    stage6_remainder <= bits3_2[19:0];
    stage6_divisor <= stage5_divisor;
    stage6_quotient <= {stage5_quotient, bits3_2[21:20]};
    stage6_dz <= stage5_dz;
    stage6_z0 <= stage5_z0;
  end

  // Stage 7: quotient bits 1 and 0, and dz q[11:1] + 4096 z0 in carry-save form
  // The rows of bits 11 to 2 are reduced while bits 1 and 0 are found, and the row of bit 1 joins at
  // the last level. Signed rows enter with the sign bit inverted; PRODUCT_CONSTANT takes the correction
  // of all twelve dz rows, so the row of bit 0 needs none when it joins in stage 8. The last remainder
  // is not needed.
  logic [21:0]       bits1_0;
  logic [13:1][29:0] product_rows;
  logic [7:0][29:0]  product_level1;
  logic [5:0][29:0]  product_level2;
  logic [3:0][29:0]  product_level3;
  logic [2:0][29:0]  product_level4;
  logic [1:0][29:0]  product_level5;
  logic [1:0][29:0]  product_level6;

  assign bits1_0 = divide_pair(stage6_remainder, stage6_divisor);

  always_comb begin
    product_rows[1] = 30'({!(bits1_0[21] && stage6_dz[16]), stage6_dz[15:0] & {16{bits1_0[21]}}}) << 1;
    for (int i = 2; i < 12; i++) begin
      product_rows[i] = 30'({!(stage6_quotient[i - 2] && stage6_dz[16]),
                             stage6_dz[15:0] & {16{stage6_quotient[i - 2]}}}) << i;
    end
    product_rows[12] = 30'({!stage6_z0[15], stage6_z0[14:0]}) << 12;
    product_rows[13] = PRODUCT_CONSTANT;
  end

  assign product_level1[1:0] = compress30(product_rows[2], product_rows[3], product_rows[4]);
  assign product_level1[3:2] = compress30(product_rows[5], product_rows[6], product_rows[7]);
  assign product_level1[5:4] = compress30(product_rows[8], product_rows[9], product_rows[10]);
  assign product_level1[7:6] = compress30(product_rows[11], product_rows[12], product_rows[13]);

  assign product_level2[1:0] = compress30(product_level1[0], product_level1[1], product_level1[2]);
  assign product_level2[3:2] = compress30(product_level1[3], product_level1[4], product_level1[5]);
  assign product_level2[5:4] = product_level1[7:6];

  assign product_level3[1:0] = compress30(product_level2[0], product_level2[1], product_level2[2]);
  assign product_level3[3:2] = compress30(product_level2[3], product_level2[4], product_level2[5]);

  assign product_level4[1:0] = compress30(product_level3[0], product_level3[1], product_level3[2]);
  assign product_level4[2] = product_level3[3];

  assign product_level5 = compress30(product_level4[0], product_level4[1], product_level4[2]);

  assign product_level6 = compress30(product_level5[0], product_level5[1], product_rows[1]);

  logic        stage7_valid;
  logic        stage7_nodata;
  logic [1:0]  stage7_head;
  logic        stage7_quotient;
  logic [16:0] stage7_dz;
  logic [29:0] stage7_sum;
  logic [29:0] stage7_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_nodata <= 1'b1;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_nodata <= stage6_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage7_head <= stage6_head;
    stage7_quotient <= bits1_0[20];
    stage7_dz <= stage6_dz;
    stage7_sum <= product_level6[0];
    stage7_carry <= product_level6[1];
  end

  // Stage 8: the row of quotient bit 0, zq resolved, the head's gain and offset
  // The gain is recoded into radix-4 digits here: -2 g[2k+1] + g[2k] + g[2k-1], as negate, single
  // and double selects. A line keeps one configuration while columns are in flight, so we take gain and
  // offset from the configuration by head number rather than carrying them from stage 0.
  logic [29:0]      last_row;
  logic [1:0][29:0] product_pair;
  logic [29:0]      product;

  always_comb begin
    last_row = 30'({!(stage7_quotient && stage7_dz[16]), stage7_dz[15:0] & {16{stage7_quotient}}});
    product_pair = compress30(stage7_sum, stage7_carry, last_row);
    product = product_pair[0] + product_pair[1];
  end

  logic [17:0] select_gain;
  logic [20:0] gain_bits;
  logic [9:0]  digit_negate;
  logic [9:0]  digit_single;
  logic [9:0]  digit_double;

  always_comb begin
    select_gain = cfg_gain[18*stage7_head +: 18];
    gain_bits = {2'b00, select_gain, 1'b0};
    for (int k = 0; k < 10; k++) begin
      digit_negate[k] = gain_bits[2*k + 2];
      digit_single[k] = gain_bits[2*k + 1] ^ gain_bits[2*k];
      digit_double[k] = (gain_bits[2*k + 2] && !gain_bits[2*k + 1] && !gain_bits[2*k])
                     || (!gain_bits[2*k + 2] && gain_bits[2*k + 1] && gain_bits[2*k]);
    end
  end

  logic        stage8_valid;
  logic        stage8_nodata;
  logic [29:0] stage8_product;
  logic [9:0]  stage8_negate;
  logic [9:0]  stage8_single;
  logic [9:0]  stage8_double;
  logic [15:0] stage8_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage8_nodata <= 1'b1;
    end else begin
      stage8_valid <= stage7_valid;
      stage8_nodata <= stage7_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage8_product <= product;
    stage8_negate <= digit_negate;
    stage8_single <= digit_single;
    stage8_double <= digit_double;
    stage8_offset <= cfg_offset[16*stage7_head +: 16];
  end

  // Stage 9: zq G + 2^28 O + 2^27 reduced to carry-save form, and its low LOW_BITS bits resolved
  // Each digit row enters with its sign bit inverted and its negate bit in the next row's free low
  // bits; the top row's sign weight falls off bit 47 and needs no correction.
  logic [30:0]       digit_magnitude [10];
  logic [30:0]       digit_row [10];
  logic [11:0][47:0] scale_rows;
  logic [7:0][47:0]  scale_level1;
  logic [5:0][47:0]  scale_level2;
  logic [3:0][47:0]  scale_level3;
  logic [2:0][47:0]  scale_level4;
  logic [1:0][47:0]  scale_level5;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      digit_magnitude[k] = ({stage8_product[29], stage8_product} & {31{stage8_single[k]}})
                         | ({stage8_product, 1'b0} & {31{stage8_double[k]}});
      digit_row[k] = digit_magnitude[k] ^ {31{stage8_negate[k]}};
    end

    scale_rows[0] = 48'({!digit_row[0][30], digit_row[0][29:0]});
    for (int k = 1; k < 10; k++) begin
      scale_rows[k] = (48'({!digit_row[k][30], digit_row[k][29:0]}) << (2*k))
                    | (48'(stage8_negate[k - 1]) << (2*k - 2));
    end
    scale_rows[10] = 48'({!stage8_offset[15], stage8_offset[14:0]}) << 28;
    scale_rows[11] = SCALE_CONSTANT;
  end

  assign scale_level1[1:0] = compress48(scale_rows[0], scale_rows[1], scale_rows[2]);
  assign scale_level1[3:2] = compress48(scale_rows[3], scale_rows[4], scale_rows[5]);
  assign scale_level1[5:4] = compress48(scale_rows[6], scale_rows[7], scale_rows[8]);
  assign scale_level1[7:6] = compress48(scale_rows[9], scale_rows[10], scale_rows[11]);

  assign scale_level2[1:0] = compress48(scale_level1[0], scale_level1[1], scale_level1[2]);
  assign scale_level2[3:2] = compress48(scale_level1[3], scale_level1[4], scale_level1[5]);
  assign scale_level2[5:4] = scale_level1[7:6];

  assign scale_level3[1:0] = compress48(scale_level2[0], scale_level2[1], scale_level2[2]);
  assign scale_level3[3:2] = compress48(scale_level2[3], scale_level2[4], scale_level2[5]);

  assign scale_level4[1:0] = compress48(scale_level3[0], scale_level3[1], scale_level3[2]);
  assign scale_level4[2] = scale_level3[3];

  assign scale_level5 = compress48(scale_level4[0], scale_level4[1], scale_level4[2]);

  logic [LOW_BITS:0] low_sum;

  assign low_sum = {1'b0, scale_level5[0][LOW_BITS-1:0]} + {1'b0, scale_level5[1][LOW_BITS-1:0]};

  logic               stage9_valid;
  logic               stage9_nodata;
  logic               stage9_low_carry;
  logic [47:LOW_BITS] stage9_sum;
  logic [47:LOW_BITS] stage9_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage9_valid <= 1'b0;
      stage9_nodata <= 1'b1;
    end else begin
      stage9_valid <= stage8_valid;
      stage9_nodata <= stage8_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage9_low_carry <= low_sum[LOW_BITS];
    stage9_sum <= scale_level5[0][47:LOW_BITS];
    stage9_carry <= scale_level5[1][47:LOW_BITS];
  end

  // Stage 10: the scaled sum resolved up to bit 47 - TOP_BITS
  logic [49-TOP_BITS-LOW_BITS:0] middle_sum;

  assign middle_sum = {1'b0, stage9_sum[47-TOP_BITS:LOW_BITS], 1'b1}
                    + {1'b0, stage9_carry[47-TOP_BITS:LOW_BITS], stage9_low_carry};

  logic                  stage10_valid;
  logic                  stage10_nodata;
  logic [19-TOP_BITS:0]  stage10_low;
  logic                  stage10_low_carry;
  logic [47:48-TOP_BITS] stage10_sum;
  logic [47:48-TOP_BITS] stage10_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_valid <= 1'b0;
      stage10_nodata <= 1'b1;
    end else begin
      stage10_valid <= stage9_valid;
      stage10_nodata <= stage9_nodata;
    end
  end

  always_ff @(posedge clk) begin
    stage10_low <= middle_sum[48-TOP_BITS-LOW_BITS:29-LOW_BITS];
    stage10_low_carry <= middle_sum[49-TOP_BITS-LOW_BITS];
    stage10_sum <= stage9_sum[47:48-TOP_BITS];
    stage10_carry <= stage9_carry[47:48-TOP_BITS];
  end

  // Write position: columns leave in order, so a counter replaces a column carried down the stages
  logic [3:0]  write_lane;
  logic [8:0]  write_word;
  logic        write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lane <= 4'b0001;
      write_word <= '0;
      write_select <= 1'b0;
    end else if (stage10_valid) begin
      write_lane <= {write_lane[2:0], write_lane[3]};
      if (write_lane[3]) begin
        write_word <= write_word + 9'd1;
        if (&write_word) begin
          write_select <= !write_select;
        end
      end
    end
  end

  // Stage 11: top of the height, saturation and the lane drive
  logic [TOP_BITS:0] height_high;
  logic [19:0]       height_wide;
  logic              too_high;
  logic              too_low;
  logic [15:0]       height;

  always_comb begin
    height_high = {stage10_sum, 1'b1} + {stage10_carry, stage10_low_carry};
    height_wide = {height_high[TOP_BITS:1], stage10_low};
    too_high = !height_wide[19] && (|height_wide[18:15]);
    too_low = height_wide[19] && (!(&height_wide[18:15]) || !(|height_wide[14:0]));

    if (stage10_nodata) begin
      height = 16'h8000;
    end else if (too_high) begin
      height = 16'h7fff;
    end else if (too_low) begin
      height = 16'h8001;
    end else begin
      height = height_wide[15:0];
    end
  end

  assign write_line = {stage10_valid && write_select, stage10_valid && !write_select};
  assign write_address = write_word;
  assign write_mask = {{16{write_lane[3]}}, {16{write_lane[2]}}, {16{write_lane[1]}}, {16{write_lane[0]}}};
  assign write_data = {4{height}};
  assign write_last = write_lane[3] && (&write_word);

  assign nodata_column = stage0_valid && stage0_nodata;

  assign busy = stage0_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid
             || stage5_valid || stage6_valid || stage7_valid || stage8_valid || stage9_valid
             || stage10_valid;

endmodule
