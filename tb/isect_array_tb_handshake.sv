// Valid/ready rules of one port of the intersection array.
module isect_array_tb_handshake #(
  parameter int WIDTH = 1,
  parameter bit DUT_VALID = 1'b1,       // the design drives valid, else ready
  parameter string NAME = "port",
  parameter bit FIRST_EDGE_OPEN = 1'b0   // a transfer may complete at the first edge that samples the reset low
) (
  input logic sample,                    // rises where the values taken by the next edge are settled
  input logic reset_n,                   // the domain's reset as that edge samples it
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data,
  output int errors
);

  logic started = 1'b0;                  // a reset has been sampled
  logic reset_last = 1'b0;               // the first edge of a run samples the reset low and comes before any sample
  logic pending = 1'b0;                  // valid held at the last edge without a transfer
  logic [WIDTH-1:0] held = '0;

  initial errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR %s at %0t: %s", NAME, $realtime, text);
  endtask

  always @(posedge sample) begin
    if (!reset_n)
      started = 1'b1;

    if (started) begin
      // NO TRANSFER IN RESET
      // The port is closed at every edge that samples the reset low and at the edge that releases it. Core ports
      // close from the edge after the first one that samples rst_n low.
      if ((!reset_n && !(FIRST_EDGE_OPEN && reset_last)) || (reset_n && !reset_last)) begin
        if (DUT_VALID && valid !== 1'b0)
          report("valid not low while the domain is in reset");
        if (!DUT_VALID && ready !== 1'b0)
          report("ready not low while the domain is in reset");
      end

      // KNOWN CONTROLS
      if (reset_n && ($isunknown(valid) || $isunknown(ready)))
        report("valid or ready unknown");
      if (reset_n && valid === 1'b1 && $isunknown(data))
        report("data unknown while valid");

      // VALID HELD UNTIL THE TRANSFER
      if (pending && reset_n) begin
        if (valid !== 1'b1)
          report("valid fell before the transfer");
        else if (data !== held)
          report("data changed before the transfer");
      end
    end

    pending = reset_n && valid === 1'b1 && ready !== 1'b1;
    held = data;
    reset_last = reset_n;
  end

endmodule
