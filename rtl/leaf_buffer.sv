// Leaf buffer of one row: eight leaves of eight primitive records in one 64x256 macro.
module leaf_buffer
  import isect_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  // DISPATCH READ
  input  logic              read,
  input  logic [5:0]        read_address,        // slot * 8 + primitive index
  output logic [PRIM_W-1:0] read_data,           // two cycles after the read

  // FILL WRITE
  input  logic              write,
  input  logic [5:0]        write_address,
  input  logic [PRIM_W-1:0] write_data
);

  // Dispatch reads keep the port. The fill side sees them a cycle ahead and writes only in the cycles left over.
  ram_64x256 u_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (read | write),
    .write     (~read & write),
    .address   (read ? read_address : write_address),
    .write_data(write_data),
    .read_data (read_data)
  );

`ifndef SYNTHESIS
  no_fill_under_read: assert property (@(posedge clk) read |-> !write);
`endif

endmodule
