// ============================================================================
// latency_probe.sv : history read to sinr_ port latency figure
// ============================================================================

// Bound into pass_ctrl beside its own latency assertion, so the bench and the
// RTL stay unchanged. A read is lane 0's first antenna, one per RE, and the
// REs leave the port in the order of their reads.
module latency_probe (
  input logic clk,
  input logic core_rst_n,
  input logic read,
  input logic sinr_valid
);

  localparam int DEPTH = 64;

  longint cycle;
  longint read_cycles [$];
  longint latency;
  longint longest;
  longint shortest;
  longint outputs;
  int     faults;

  initial begin
    cycle    = 0;
    longest  = -1;
    shortest = -1;
    outputs  = 0;
    faults   = 0;
  end

  // A read sampled at edge E is taken by the macros at E. A valid sampled at
  // edge F was set at F - 1, so the latency is F - 1 - E.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      read_cycles.delete();
    end
    else begin
      if (read) begin
        read_cycles.push_back(cycle);
      end
      if (sinr_valid) begin
        if (read_cycles.size() == 0) begin
          faults++;
        end
        else begin
          latency = cycle - 1 - read_cycles.pop_front();
          outputs++;
          if (longest < 0 || latency > longest) begin
            longest = latency;
          end
          if (shortest < 0 || latency < shortest) begin
            shortest = latency;
          end
        end
      end
      if (read_cycles.size() > DEPTH) begin
        faults++;
        read_cycles.pop_front();
      end
    end
  end

  final begin
    if (faults != 0) begin
      $display("LATENCY PROBE FAULT: %0d outputs without a read or reads without an output", faults);
    end
    $display("FIGURE read_to_port_cycles %0d", longest);
    $display("FIGURE read_to_port_min_cycles %0d", shortest);
    $display("FIGURE read_to_port_outputs %0d", outputs);
  end

endmodule

bind pass_ctrl latency_probe u_latency_probe (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .read       (pass_rd_en[0] && !pass_rd_ant[0]),
  .sinr_valid (sinr_valid)
);
