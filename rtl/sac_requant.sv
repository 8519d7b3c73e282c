// Requantization

module sac_requant #(
  parameter int IN_WIDTH = 24,
  parameter int OUT_WIDTH = 8,
  parameter bit RELU = 0
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic        [4:0]           shift,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int WIDTH = (IN_WIDTH > OUT_WIDTH) ? IN_WIDTH : OUT_WIDTH;
  localparam int AMOUNT_WIDTH = $clog2(IN_WIDTH + 1);
  localparam logic [OUT_WIDTH-1:0] HIGHEST = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
  localparam logic [OUT_WIDTH-1:0] LOWEST = RELU ? '0 : {1'b1, {(OUT_WIDTH - 1){1'b0}}};

  logic [AMOUNT_WIDTH-1:0] amount;
  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] fraction_mask;
  logic [WIDTH-1:0] below_half_mask;
  logic [WIDTH-1:0] upper_mask;
  logic [OUT_WIDTH-1:0] quotient;
  logic negative;
  logic fits;
  logic half;
  logic sticky;
  logic round_up;
  logic at_highest;

  // Clamp the shift to the input width
  // A shift beyond the width gives the same result as one equal to it, and the
  // clamp keeps the half bit and the sticky bits inside the value.
  always_comb begin
    if (int'(shift) > IN_WIDTH) begin
      amount = AMOUNT_WIDTH'(IN_WIDTH);
    end else begin
      amount = AMOUNT_WIDTH'(shift);
    end
  end

  // Shift and find the rounding bits
  // Only the low OUT_WIDTH bits of the quotient are formed. Whether the whole
  // quotient fits is decided on the input, beside the shifter, so that the
  // increment stays OUT_WIDTH bits wide.
  always_comb begin
    extended = WIDTH'(value);
    negative = value[IN_WIDTH-1];
    quotient = OUT_WIDTH'(signed'(extended) >>> amount);
    fraction_mask = ~({WIDTH{1'b1}} << amount);
    below_half_mask = fraction_mask >> 1;
    half = |(extended & (fraction_mask ^ below_half_mask));
    sticky = |(extended & below_half_mask);
    round_up = half & (sticky | quotient[0]);
    upper_mask = ({WIDTH{1'b1}} << (OUT_WIDTH - 1)) << amount;
    fits = ((extended ^ {WIDTH{negative}}) & upper_mask) == '0;
    at_highest = quotient == HIGHEST;
  end

  // Round half to even and saturate
  // A quotient at the highest value that rounds up saturates back to itself.
  always_comb begin
    if (RELU && negative) begin
      result = '0;
    end else if (!fits) begin
      result = negative ? LOWEST : HIGHEST;
    end else begin
      result = quotient + OUT_WIDTH'(round_up && !at_highest);
    end
  end

endmodule
