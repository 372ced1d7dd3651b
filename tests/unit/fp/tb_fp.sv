// Vector testbench of the binary32 units, at up to one vector a cycle into each unit.
module tb_fp;
  import isect_pkg::*;

  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // The divider sees idle cycles with random operands between vectors: one in four, and a run of ten in every
  // hundred, longer than its pipeline.
  function automatic bit idle_cycle(int count);
    return count % 4 == 3 || count % 100 >= 90;
  endfunction

  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fp/vectors";
    end
  end

  // UNITS
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic add_sub;
  logic [31:0] add_y;
  logic [31:0] cmp_a;
  logic [31:0] cmp_b;
  logic cmp_lt;
  logic cmp_le;
  logic cmp_unordered;
  logic div_valid;
  logic div_op_sqrt;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic [31:0] div_y;

  fp_mul u_mul (
    .clk(clk),
    .a  (mul_a),
    .b  (mul_b),
    .y  (mul_y)
  );

  fp_add u_add (
    .clk(clk),
    .a  (add_a),
    .b  (add_b),
    .sub(add_sub),
    .y  (add_y)
  );

  fp_cmp u_cmp (
    .a        (cmp_a),
    .b        (cmp_b),
    .lt       (cmp_lt),
    .le       (cmp_le),
    .unordered(cmp_unordered)
  );

  fp_divsqrt u_divsqrt (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .valid  (div_valid),
    .op_sqrt(div_op_sqrt),
    .a      (div_a),
    .b      (div_b),
    .y      (div_y)
  );

  // RESULTS
  int vectors [4];
  int mismatches [4];
  bit finished [4];
  string names [4] = '{"fp_mul", "fp_add", "fp_cmp", "fp_divsqrt"};

  function automatic int open_vectors(string name);
    int handle;
    handle = $fopen({folder, "/", name, ".hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s.hex", folder, name);
    end
    return handle;
  endfunction

  function automatic void report(int unit, int line, string operands, logic [31:0] got, logic [31:0] expected);
    mismatches[unit]++;
    if (mismatches[unit] <= REPORT_LIMIT) begin
      $display("MISMATCH %s vector %0d: %s got %08x expected %08x", names[unit], line, operands, got, expected);
    end
  endfunction

  // MULTIPLIER
  initial begin : run_mul
    int handle;
    int fields;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] expect_pipe [MUL_LATENCY];
    string operand_pipe [MUL_LATENCY];
    int line_pipe [MUL_LATENCY];
    bit valid_pipe [MUL_LATENCY];
    bit more;

    #1;
    handle = open_vectors("mul");
    foreach (valid_pipe[i]) valid_pipe[i] = 1'b0;
    more = 1'b1;
    while (more || valid_pipe.or() != 0) begin
      @(negedge clk);
      if (valid_pipe[MUL_LATENCY-1] && mul_y !== expect_pipe[MUL_LATENCY-1]) begin
        report(0, line_pipe[MUL_LATENCY-1], operand_pipe[MUL_LATENCY-1], mul_y, expect_pipe[MUL_LATENCY-1]);
      end
      for (int i = MUL_LATENCY - 1; i > 0; i--) begin
        expect_pipe[i] = expect_pipe[i-1];
        operand_pipe[i] = operand_pipe[i-1];
        line_pipe[i] = line_pipe[i-1];
        valid_pipe[i] = valid_pipe[i-1];
      end
      valid_pipe[0] = 1'b0;
      if (more) begin
        fields = $fscanf(handle, "%h %h %h\n", a, b, expected);
        if (fields == 3) begin
          vectors[0]++;
          mul_a = a;
          mul_b = b;
          expect_pipe[0] = expected;
          operand_pipe[0] = $sformatf("%08x * %08x", a, b);
          line_pipe[0] = vectors[0];
          valid_pipe[0] = 1'b1;
        end else if (fields > 0 || !$feof(handle)) begin
          $fatal(1, "fp_mul: unreadable line after vector %0d", vectors[0]);
        end else begin
          more = 1'b0;
        end
      end
    end
    $fclose(handle);
    finished[0] = 1'b1;
  end

  // ADDER
  initial begin : run_add
    int handle;
    int fields;
    logic [31:0] sub;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] expect_pipe [ADD_LATENCY];
    string operand_pipe [ADD_LATENCY];
    int line_pipe [ADD_LATENCY];
    bit valid_pipe [ADD_LATENCY];
    bit more;

    #1;
    handle = open_vectors("add");
    foreach (valid_pipe[i]) valid_pipe[i] = 1'b0;
    more = 1'b1;
    while (more || valid_pipe.or() != 0) begin
      @(negedge clk);
      if (valid_pipe[ADD_LATENCY-1] && add_y !== expect_pipe[ADD_LATENCY-1]) begin
        report(1, line_pipe[ADD_LATENCY-1], operand_pipe[ADD_LATENCY-1], add_y, expect_pipe[ADD_LATENCY-1]);
      end
      for (int i = ADD_LATENCY - 1; i > 0; i--) begin
        expect_pipe[i] = expect_pipe[i-1];
        operand_pipe[i] = operand_pipe[i-1];
        line_pipe[i] = line_pipe[i-1];
        valid_pipe[i] = valid_pipe[i-1];
      end
      valid_pipe[0] = 1'b0;
      if (more) begin
        fields = $fscanf(handle, "%h %h %h %h\n", sub, a, b, expected);
        if (fields == 4) begin
          vectors[1]++;
          add_sub = sub[0];
          add_a = a;
          add_b = b;
          expect_pipe[0] = expected;
          operand_pipe[0] = $sformatf("%08x %s %08x", a, sub[0] ? "-" : "+", b);
          line_pipe[0] = vectors[1];
          valid_pipe[0] = 1'b1;
        end else if (fields > 0 || !$feof(handle)) begin
          $fatal(1, "fp_add: unreadable line after vector %0d", vectors[1]);
        end else begin
          more = 1'b0;
        end
      end
    end
    $fclose(handle);
    finished[1] = 1'b1;
  end

  // COMPARATOR
  initial begin : run_cmp
    int handle;
    int fields;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;

    #1;
    handle = open_vectors("cmp");
    forever begin
      @(negedge clk);
      fields = $fscanf(handle, "%h %h %h\n", a, b, expected);
      if (fields == 3) begin
        vectors[2]++;
        cmp_a = a;
        cmp_b = b;
        @(posedge clk);
        if ({cmp_unordered, cmp_le, cmp_lt} !== expected[2:0]) begin
          report(2, vectors[2], $sformatf("%08x ? %08x", a, b), {29'd0, cmp_unordered, cmp_le, cmp_lt}, expected);
        end
      end else if (fields > 0 || !$feof(handle)) begin
        $fatal(1, "fp_cmp: unreadable line after vector %0d", vectors[2]);
      end else begin
        break;
      end
    end
    $fclose(handle);
    finished[2] = 1'b1;
  end

  // DIVIDE AND SQUARE ROOT
  initial begin : run_divsqrt
    int handle;
    int fields;
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] expect_pipe [DIVSQRT_LATENCY];
    string operand_pipe [DIVSQRT_LATENCY];
    int line_pipe [DIVSQRT_LATENCY];
    bit valid_pipe [DIVSQRT_LATENCY];
    bit more;
    int count;

    div_valid = 1'b0;
    wait (rst_n);
    handle = open_vectors("divsqrt");
    foreach (valid_pipe[i]) valid_pipe[i] = 1'b0;
    more = 1'b1;
    count = 0;
    while (more || valid_pipe.or() != 0) begin
      @(negedge clk);
      if (valid_pipe[DIVSQRT_LATENCY-1] && div_y !== expect_pipe[DIVSQRT_LATENCY-1]) begin
        report(3, line_pipe[DIVSQRT_LATENCY-1], operand_pipe[DIVSQRT_LATENCY-1], div_y,
               expect_pipe[DIVSQRT_LATENCY-1]);
      end
      for (int i = DIVSQRT_LATENCY - 1; i > 0; i--) begin
        expect_pipe[i] = expect_pipe[i-1];
        operand_pipe[i] = operand_pipe[i-1];
        line_pipe[i] = line_pipe[i-1];
        valid_pipe[i] = valid_pipe[i-1];
      end
      valid_pipe[0] = 1'b0;
      div_valid = 1'b0;
      count++;
      if (more && idle_cycle(count)) begin
        div_op_sqrt = 1'($urandom);
        div_a = $urandom;
        div_b = $urandom;
      end else if (more) begin
        fields = $fscanf(handle, "%h %h %h %h\n", op, a, b, expected);
        if (fields == 4) begin
          vectors[3]++;
          div_valid = 1'b1;
          div_op_sqrt = op[0];
          div_a = a;
          div_b = b;
          expect_pipe[0] = expected;
          operand_pipe[0] = op[0] ? $sformatf("sqrt %08x", a) : $sformatf("%08x / %08x", a, b);
          line_pipe[0] = vectors[3];
          valid_pipe[0] = 1'b1;
        end else if (fields > 0 || !$feof(handle)) begin
          $fatal(1, "fp_divsqrt: unreadable line after vector %0d", vectors[3]);
        end else begin
          more = 1'b0;
        end
      end
    end
    $fclose(handle);
    finished[3] = 1'b1;
  end

  // SUMMARY
  initial begin : summary
    int failed;
    wait (finished[0] && finished[1] && finished[2] && finished[3]);
    failed = 0;
    for (int unit = 0; unit < 4; unit++) begin
      $display("%s: %0d vectors, %0d mismatches", names[unit], vectors[unit], mismatches[unit]);
      if (vectors[unit] == 0 || mismatches[unit] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL: %0d of 4 units", failed);
    end
    $display("PASS");
    $finish;
  end

endmodule
