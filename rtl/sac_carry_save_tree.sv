// Carry-save adder tree

module sac_carry_save_tree #(
  parameter int WIDTH = 16,
  parameter int INPUTS = 4
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] term,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  // Reduce three terms to two per adder, then recurse on the next level
  // The sum and the carry add up to the sum of the terms modulo 2^WIDTH. The
  // terms are a packed array, since Icarus cannot connect a slice of an
  // unpacked array to a port.
  if (INPUTS == 1) begin : g_one
    assign sum = term[0];
    assign carry = '0;
  end else if (INPUTS == 2) begin : g_two
    assign sum = term[0];
    assign carry = term[1];
  end else begin : g_level
    localparam int GROUPS = INPUTS / 3;
    localparam int REST = INPUTS % 3;
    localparam int NEXT = 2 * GROUPS + REST;

    logic [NEXT-1:0][WIDTH-1:0] next;

    for (genvar i = 0; i < GROUPS; i++) begin : g_adder
      sac_carry_save #(
        .WIDTH(WIDTH)
      ) u_adder (
        .a(term[3 * i]),
        .b(term[3 * i + 1]),
        .c(term[3 * i + 2]),
        .sum(next[2 * i]),
        .carry(next[2 * i + 1])
      );
    end

    for (genvar i = 0; i < REST; i++) begin : g_pass
      assign next[2 * GROUPS + i] = term[3 * GROUPS + i];
    end

    sac_carry_save_tree #(
      .WIDTH(WIDTH),
      .INPUTS(NEXT)
    ) u_tree (
      .term(next),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
