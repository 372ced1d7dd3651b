// Nearer of two chain words, the first on a tie.
module hit_select
  import isect_pkg::*;
(
  input  chain_t first,
  input  chain_t second,
  output chain_t nearer
);

  logic second_lower;
  logic [1:0] unused;

  fp_cmp u_compare (
    .a        (second.t),
    .b        (first.t),
    .lt       (second_lower),
    .le       (unused[0]),
    .unordered(unused[1])
  );

  always_comb begin
    if (!first.hit && !second.hit) begin
      nearer = CHAIN_MISS;
    end else if (!second.hit) begin
      nearer = first;
    end else if (!first.hit) begin
      nearer = second;
    end else if (second_lower) begin
      nearer = second;
    end else begin
      nearer = first;
    end
  end

endmodule
