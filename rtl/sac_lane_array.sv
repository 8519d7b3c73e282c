// Lane array

module sac_lane_array #(
  parameter int GROUPS = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [GROUPS-1:0]         group_enable,
  input  logic [63:0]               buffer_data,
  input  logic                      staging_shift,
  input  logic                      holding_load,
  input  logic [8*8*GROUPS-1:0]     weight_data,
  input  logic [8*8*GROUPS-1:0]     bank0_data,
  input  logic [8*8*GROUPS-1:0]     bank1_data,
  input  logic [31:0]               dense_data,
  input  logic [6:0]                attention_weight [16],
  input  logic signed [7:0]         pooled [8],
  input  logic [6:0]                hidden [16],
  input  logic                      bank_select,
  input  logic                      query_load,
  input  logic                      weight_from_memory,
  input  logic                      weight_from_query,
  input  logic                      weight_from_attention,
  input  logic                      weight_from_dense,
  input  logic [2*GROUPS-1:0]       weight_load,
  input  logic                      feature_from_object,
  input  logic                      feature_from_bank,
  input  logic                      feature_from_pooled,
  input  logic                      feature_from_hidden,
  input  logic                      feature_load,
  input  logic [2:0]                feature_index,
  input  logic [1:0]                row_index,
  input  logic [1:0]                key_index,
  input  logic                      accumulate_first,
  input  logic                      projection_load,
  input  logic [1:0]                projection_matrix,
  input  logic [3:0]                shift_q,
  input  logic [3:0]                shift_k,
  input  logic [3:0]                shift_v,
  input  logic                      cross_sum_load,
  input  logic                      row_load,
  input  logic [3:0]                shift_av,
  output logic [8*8*GROUPS-1:0]     bank_write_data,
  output logic signed [19:0]        group_sum [GROUPS],
  output logic signed [7:0]         row [8]
);

  localparam int LANES = 8 * GROUPS;

  logic [GROUPS-1:0] group_clock;
  logic [63:0] staging_q [GROUPS];
  logic [63:0] holding_q [GROUPS];
  logic [8*LANES-1:0] query_q;
  logic [8*LANES-1:0] bank_data;

  logic [7:0] query_byte [8];
  logic [7:0] attention_byte [GROUPS];
  logic [7:0] object_byte [GROUPS];
  logic [7:0] weight_in [LANES];
  logic [7:0] feature_in [LANES];

  logic signed [15:0] product [LANES];
  logic signed [23:0] accumulator [LANES];

  logic [4:0] projection_shift;
  logic signed [7:0] projection [LANES];
  logic [7:0] projection_q [LANES];

  logic signed [18:0] row_total [8];
  logic signed [18:0] cross_sum_q [8];
  logic signed [7:0] requantized_row [8];
  logic signed [7:0] row_q [8];

  // Gate the lane groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    sac_clock_gate u_clock_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .scan_en(scan_en),
      .gated_clk(group_clock[g])
    );
  end

  // Stage a round of object words
  always_ff @(posedge clk) begin
    if (staging_shift) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        staging_q[g] <= staging_q[g + 1];
      end
      staging_q[GROUPS - 1] <= buffer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (holding_load) begin
      for (int g = 0; g < GROUPS; g++) begin
        holding_q[g] <= staging_q[g];
      end
    end
  end

  // Select the event's bank
  assign bank_data = bank_select ? bank1_data : bank0_data;

  always_ff @(posedge clk) begin
    if (query_load) begin
      query_q <= bank_data;
    end
  end

  // Select the operands
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      query_byte[e] = query_q[64 * row_index + 8 * e +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      attention_byte[g] = {1'b0, attention_weight[4 * g + int'(key_index)]};
      object_byte[g] = holding_q[g][8 * feature_index +: 8];
    end
    for (int l = 0; l < LANES; l++) begin
      weight_in[l] = ({8{weight_from_memory}} & weight_data[8 * l +: 8])
                   | ({8{weight_from_query}} & query_byte[l % 8])
                   | ({8{weight_from_attention}} & attention_byte[l / 8])
                   | ({8{weight_from_dense}} & dense_data[8 * (l % 4) +: 8]);
      feature_in[l] = ({8{feature_from_object}} & object_byte[l / 8])
                    | ({8{feature_from_bank}} & bank_data[8 * l +: 8])
                    | ({8{feature_from_pooled}} & pooled[l % 8])
                    | ({8{feature_from_hidden}} & {1'b0, hidden[l % 16]});
    end
  end

  // Lanes and group reduction trees
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [15:0] group_product [8];

    for (genvar e = 0; e < 8; e++) begin : g_lane
      sac_lane u_lane (
        .clk(group_clock[g]),
        .weight_load(weight_load[(8 * g + e) / 4]),
        .weight_in(weight_in[8 * g + e]),
        .feature_load(feature_load),
        .feature_in(feature_in[8 * g + e]),
        .accumulate_first(accumulate_first),
        .product(product[8 * g + e]),
        .accumulator(accumulator[8 * g + e])
      );

      assign group_product[e] = product[8 * g + e];
    end

    sac_group_sum u_group_sum (
      .clk(group_clock[g]),
      .product(group_product),
      .sum(group_sum[g])
    );
  end

  // Requantize the projection into the bank write word
  // A projection sum of eight products fits in 19 bits, so the requantizer
  // takes the accumulator's low bits.
  always_comb begin
    case (projection_matrix)
      2'd0: projection_shift = {1'b0, shift_q};
      2'd1: projection_shift = {1'b0, shift_k};
      default: projection_shift = {1'b0, shift_v};
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : g_projection
    sac_requant #(
      .IN_WIDTH(19),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(accumulator[l][18:0]),
      .shift(projection_shift),
      .result(projection[l])
    );

    assign bank_write_data[8 * l +: 8] = projection_q[l];
  end

  always_ff @(posedge clk) begin
    if (projection_load) begin
      for (int l = 0; l < LANES; l++) begin
        projection_q[l] <= projection[l];
      end
    end
  end

  // Sum the row across the groups
  // A row output is a sum of 16 products of a weight below 128 and a value, so
  // 19 bits hold it exactly.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      row_total[e] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        row_total[e] = row_total[e] + accumulator[8 * g + e][18:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cross_sum_load) begin
      for (int e = 0; e < 8; e++) begin
        cross_sum_q[e] <= row_total[e];
      end
    end
  end

  // Requantize the row output
  for (genvar e = 0; e < 8; e++) begin : g_row
    sac_requant #(
      .IN_WIDTH(19),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(cross_sum_q[e]),
      .shift({1'b0, shift_av}),
      .result(requantized_row[e])
    );
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      for (int e = 0; e < 8; e++) begin
        row_q[e] <= requantized_row[e];
      end
    end
  end

  assign row = row_q;

endmodule
