module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // the instance path, for the fault and trace hooks
  string path;

  initial path = $sformatf("%m");

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (gcb_fault_pkg::tracing)
        gcb_fault_pkg::note_access(path, 1'b0, int'(raddr_in), '0);
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= gcb_fault_pkg::corrupt(path, mem[raddr_in]);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if (gcb_fault_pkg::tracing)
        gcb_fault_pkg::note_access(path, 1'b1, int'(waddr_in), wdata_in & wmask_in);
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
