module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];

  // the instance path, for the fault and trace hooks
  string path;

  initial path = $sformatf("%m");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (gcb_fault_pkg::tracing)
        gcb_fault_pkg::note_access(path, we_in, int'(addr_in), 64'(wd_in));
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= 28'(gcb_fault_pkg::corrupt(path, 64'(mem[addr_in])));
    end
  end

endmodule
