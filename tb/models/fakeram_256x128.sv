// ============================================================================
// fakeram_256x128.sv : behavioural model of the fakeram_256x128 macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  bit           fault_on;
  int           fault_addr;
  int           fault_bit;
  bit           fault_value;

  // ==========================================================================
  // Fault option
  // ==========================================================================
  // The plusarg is +mem_fault=<substring>:<addr>:<bit>:<value> (decimal). It
  // applies to every instance whose hierarchical name contains the substring.
  initial begin : fault_setup
    string      text;
    string      path;
    string      name;
    string      field;
    int         colon [3];
    int         colons;
    int         last_dot;

    fault_on    = 1'b0;
    fault_addr  = 0;
    fault_bit   = 0;
    fault_value = 1'b0;

    if ($value$plusargs("mem_fault=%s", text)) begin
      colons = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == ":") begin
          if (colons < 3) begin
            colon[colons] = i;
          end
          colons++;
        end
      end

      if (colons != 3 || colon[0] == 0) begin
        $fatal(1, "mem_fault: expected <substring>:<addr>:<bit>:<value>, got %s", text);
      end

      // Drop the block name from the scope so that only instance names match
      path     = $sformatf("%m");
      last_dot = 0;
      for (int i = 0; i < path.len(); i++) begin
        if (path[i] == ".") begin
          last_dot = i;
        end
      end
      path = path.substr(0, last_dot - 1);

      name = text.substr(0, colon[0] - 1);
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          fault_on = 1'b1;
        end
      end

      if (fault_on) begin
        field       = text.substr(colon[0] + 1, colon[1] - 1);
        fault_addr  = field.atoi();
        field       = text.substr(colon[1] + 1, colon[2] - 1);
        fault_bit   = field.atoi();
        field       = text.substr(colon[2] + 1, text.len() - 1);
        fault_value = field.atoi() != 0;
        if (fault_addr > 255 || fault_bit >= 128) begin
          $fatal(1, "mem_fault: address %0d or bit %0d out of range in %s", fault_addr, fault_bit, path);
        end
        $display("mem_fault: %s address %0d bit %0d stuck at %0d", path, fault_addr, fault_bit, fault_value);
      end
    end
  end

  // ==========================================================================
  // Array
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= wd_in;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (fault_on && int'(addr_in) == fault_addr) begin
        rd_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
