// =============================================================================
// tb_qru_roots.sv  Testbench of INVSQRT and RECIP against the model
// =============================================================================

module tb_qru_roots;

  localparam int ROOT_LATENCY  = 6;
  localparam int RECIP_LATENCY = 5;
  localparam int MAX_VECTORS   = 1 << 17;

  logic clk = 1'b0;
  logic reset = 1'b0;
  logic stall = 1'b0;
  logic test_enable = 1'b0;
  logic [35:0] root_value = '0;
  logic [14:0] root;
  logic [4:0]  root_exponent;
  logic [23:0] recip_value = '0;
  logic [15:0] quotient;
  logic [4:0]  recip_exponent;

  always #1 clk = !clk;

  qru_invsqrt u_invsqrt (
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .test_enable (test_enable),
    .value       (root_value),
    .root        (root),
    .exponent    (root_exponent)
  );

  qru_recip u_recip (
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .test_enable (test_enable),
    .value       (recip_value),
    .quotient    (quotient),
    .exponent    (recip_exponent)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [35:0] input_list  [MAX_VECTORS];
  logic [15:0] result_list [MAX_VECTORS];
  logic [4:0]  shift_list  [MAX_VECTORS];
  int          count;
  int          errors = 0;
  int          stall_percent;
  string       directory;

  task automatic load(input string name);
    int file;
    logic [35:0] x;
    logic [15:0] y;
    logic [4:0]  e;
    file = $fopen({directory, "/", name}, "r");
    if (file == 0) $fatal(1, "cannot open %s", name);
    count = 0;
    while ($fscanf(file, "%h %h %h\n", x, y, e) == 3) begin
      input_list[count]  = x;
      result_list[count] = y;
      shift_list[count]  = e;
      count++;
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Run: one input per unstalled cycle, outputs checked after the latency
  // ===========================================================================

  task automatic run(input bit reciprocal);
    int latency;
    int issued;
    int edges;
    int checked;
    logic [15:0] got;
    logic [4:0]  got_shift;
    logic [35:0] noise;
    latency = reciprocal ? RECIP_LATENCY : ROOT_LATENCY;
    issued  = 0;
    edges   = 0;
    checked = 0;
    stall   = 1'b1;
    while (checked < count) begin
      @(negedge clk);
      if (!stall) begin
        edges++;
        if (edges >= latency) begin
          got       = reciprocal ? quotient : 16'(root);
          got_shift = reciprocal ? recip_exponent : root_exponent;
          if (got !== result_list[checked] || got_shift !== shift_list[checked]) begin
            errors++;
            if (errors < 10)
              $display("ERROR %s x=%h got %h,%0d expected %h,%0d", reciprocal ? "recip" : "invsqrt",
                       input_list[checked], got, got_shift,
                       result_list[checked], shift_list[checked]);
          end
          checked++;
        end
      end

      // A stalled cycle carries noise that must not be taken
      stall = ($urandom_range(0, 99) < stall_percent);
      noise = {$urandom(), $urandom()};
      if (!stall) begin
        noise = input_list[issued < count ? issued : 0];
        issued++;
      end
      if (reciprocal)
        recip_value = 24'(noise);
      else
        root_value = noise;
    end
    $display("%s: %0d inputs checked", reciprocal ? "recip" : "invsqrt", checked);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/scalar/vectors";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 25;
    load("invsqrt.txt");
    run(1'b0);
    load("recip.txt");
    run(1'b1);
    if (errors == 0)
      $display("PASS tb_qru_roots");
    else
      $display("FAIL tb_qru_roots: %0d errors", errors);
    $finish;
  end

endmodule
