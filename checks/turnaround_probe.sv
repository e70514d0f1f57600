// =============================================================================
// turnaround_probe.sv  Projection-to-broadcast turnaround seen in the lanes
// =============================================================================

module turnaround_probe (
  input logic        clk,
  input logic        reset,
  input logic        stall,
  input logic [2:0]  product_destination,
  input logic        operation_valid,
  input logic [15:0] broadcast_pick_x
);

  localparam logic [2:0] DEST_P = 3'd1;

  logic armed;
  int   count;
  int   tones;
  int   worst;

  initial begin
    armed = 1'b0;
    tones = 0;
    worst = -1;
  end

  // The product of an operation that writes p is added to its accumulator in
  // the cycle where the product stage carries DEST_P, and the last of these
  // starts the count. The first edge that loads an x entry into the broadcast
  // register ends it, so x[n] is on the register in the cycle after. Stalled
  // cycles are not counted.
  always @(posedge clk) begin
    if (reset) begin
      armed = 1'b0;
    end else if (!stall) begin
      if (armed) count++;
      if (armed && operation_valid && |broadcast_pick_x) begin
        armed = 1'b0;
        if (count + 1 > worst) worst = count + 1;
        tones++;
      end
      if (product_destination == DEST_P) begin
        armed = 1'b1;
        count = 0;
      end
    end
  end

  final begin
    if (tones == 0) $display("TURNAROUND none");
    else $display("TURNAROUND tones %0d max %0d", tones, worst);
  end

endmodule

bind qru_lane_array turnaround_probe u_turnaround_probe (
  .clk                 (clk),
  .reset               (reset),
  .stall               (stall),
  .product_destination (p_destination),
  .operation_valid     (op_valid_q),
  .broadcast_pick_x    (broadcast_pick_x)
);
