// Ray store: 256 waiting rays in two 256x128 macros and one 256x32 macro on one port.
module ray_store
  import isect_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  // DISPATCH READ
  input  logic               read,
  input  logic [ENTRY_W-1:0] read_entry,
  output logic [255:0]       read_ray,            // two cycles after the read
  output logic [31:0]        read_label,

  // INTAKE WRITES
  input  logic               ray_write,
  input  logic [ENTRY_W-1:0] ray_entry,
  input  logic [255:0]       ray_data,
  input  logic               label_write,
  input  logic [ENTRY_W-1:0] label_entry,
  input  logic [31:0]        label_data
);

  // The ray (origin, direction, t_min, t_max) sits in the two wide macros and its label (tag and slot) in the
  // narrow one. The two halves are written in different cycles, so each macro has its own address.
  logic               ray_enable;
  logic               ray_write_enable;
  logic [ENTRY_W-1:0] ray_address;
  logic               label_enable;
  logic               label_write_enable;
  logic [ENTRY_W-1:0] label_address;

  // PORT SHARING
  assign ray_enable = read | ray_write;
  assign ray_write_enable = ~read & ray_write;
  assign ray_address = read ? read_entry : ray_entry;

  assign label_enable = read | label_write;
  assign label_write_enable = ~read & label_write;
  assign label_address = read ? read_entry : label_entry;

  // MACROS
  ram_256x128 u_ray_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (ray_enable),
    .write     (ray_write_enable),
    .address   (ray_address),
    .write_data(ray_data[127:0]),
    .read_data (read_ray[127:0])
  );

  ram_256x128 u_ray_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (ray_enable),
    .write     (ray_write_enable),
    .address   (ray_address),
    .write_data(ray_data[255:128]),
    .read_data (read_ray[255:128])
  );

  ram_256x32 u_label (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (label_enable),
    .write     (label_write_enable),
    .address   (label_address),
    .write_data(label_data),
    .read_data (read_label)
  );

`ifndef SYNTHESIS
  // Dispatch reads are scheduled a cycle ahead, and the writers hold back in those cycles.
  no_write_under_read: assert property (@(posedge clk) read |-> !ray_write && !label_write);
`endif

endmodule
