// VECTOR_COUNT register against its own value one edge earlier, from a free start state
module vector_count_props (
  input logic clk,
  input logic core_reset_q,
  input logic accept
);

  logic [31:0] vector_count;

  array_vector_count u_vector_count (
    .clk          (clk),
    .core_reset_q (core_reset_q),
    .accept       (accept),
    .vector_count (vector_count)
  );

  // Previous edge
  logic        past_valid = 1'b0;
  logic        past_reset;
  logic        past_accept;
  logic [31:0] past_count;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset <= core_reset_q;
    past_accept <= accept;
    past_count <= vector_count;
  end

  // Next count
  always_comb begin
    if (past_valid) begin
      if (past_reset)
        cleared: assert (vector_count == 32'd0);
      if (!past_reset && past_accept)
        counted: assert (vector_count == past_count + 32'd1);
      if (!past_reset && past_accept && past_count == 32'hFFFF_FFFF)
        wrapped: assert (vector_count == 32'd0);
      if (!past_reset && !past_accept)
        held: assert (vector_count == past_count);
    end
  end

  // Reachability
  always_comb begin
    if (past_valid) begin
      wrap_reached: cover (!past_reset && past_accept && past_count == 32'hFFFF_FFFF);
      carry_24_reached: cover (!past_reset && past_accept && past_count == 32'h00FF_FFFF);
      clear_reached: cover (past_reset && past_count != 32'd0);
      hold_reached: cover (!past_reset && !past_accept && past_count != 32'd0);
    end
  end

endmodule
