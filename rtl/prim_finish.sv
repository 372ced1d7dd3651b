// Hit or miss of one primitive from its roots, its range test and its kind.
module prim_finish
  import isect_pkg::*;
(
  input  logic [1:0]  kind,
  input  logic [2:0]  index,
  input  logic [31:0] t_min,
  input  logic [31:0] t_max,
  input  logic        delta_negative,  // sphere missed by the discriminant
  input  logic [31:0] near_root,       // sphere t1
  input  logic [31:0] far_root,        // sphere t2
  input  logic [31:0] plane_t,         // disk t
  input  logic [31:0] distance,        // disk dist
  input  logic [31:0] radius,
  output chain_t      result
);

  logic is_disk;
  logic [31:0] first_t;
  logic [31:0] order_a;
  logic [31:0] order_b;

  assign is_disk = kind == KIND_DISK;
  assign first_t = is_disk ? plane_t : near_root;
  assign order_a = is_disk ? distance : near_root;
  assign order_b = is_disk ? radius : far_root;

  // RANGE AND ORDER TESTS
  logic first_above;
  logic first_below;
  logic far_above;
  logic far_below;
  logic ordered;
  logic [9:0] unused;

  fp_cmp u_first_min (
    .a        (t_min),
    .b        (first_t),
    .lt       (first_above),
    .le       (unused[0]),
    .unordered(unused[1])
  );

  fp_cmp u_first_max (
    .a        (first_t),
    .b        (t_max),
    .lt       (unused[2]),
    .le       (first_below),
    .unordered(unused[3])
  );

  fp_cmp u_far_min (
    .a        (t_min),
    .b        (far_root),
    .lt       (far_above),
    .le       (unused[4]),
    .unordered(unused[5])
  );

  fp_cmp u_far_max (
    .a        (far_root),
    .b        (t_max),
    .lt       (unused[6]),
    .le       (far_below),
    .unordered(unused[7])
  );

  fp_cmp u_order (
    .a        (order_a),
    .b        (order_b),
    .lt       (unused[8]),
    .le       (ordered),
    .unordered(unused[9])
  );

  // DECISION
  logic first_counts;
  logic far_counts;
  logic sphere_hit;
  logic disk_hit;
  logic take_near;

  assign first_counts = first_above && first_below;
  assign far_counts = far_above && far_below;
  assign sphere_hit = !delta_negative && (first_counts || far_counts);
  assign disk_hit = first_counts && ordered;
  assign take_near = first_counts && (!far_counts || ordered);

  always_comb begin
    result = CHAIN_MISS;
    if (kind == KIND_SPHERE && sphere_hit) begin
      result = '{hit: 1'b1, kind: KIND_SPHERE, index: index, t: take_near ? near_root : far_root};
    end else if (kind == KIND_DISK && disk_hit) begin
      result = '{hit: 1'b1, kind: KIND_DISK, index: index, t: plane_t};
    end
  end

endmodule
