// 256x128 single-port SRAM with its read data registered beside the macro.
module ram_256x128 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [127:0]   write_data,
  output logic [127:0]   read_data
);

  logic [127:0]   macro_data;
  logic           read_done;
  logic           read_clock;

  fakeram_256x128 u_macro (
    .rd_out (macro_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

  // The macro's typical-only views give about 240 ps from clock to data, so nothing but this register reads it.
  always_ff @(posedge clk)
    read_done <= enable & ~write;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gclk       (read_clock)
  );

  always_ff @(posedge read_clock)
    read_data <= macro_data;

endmodule
