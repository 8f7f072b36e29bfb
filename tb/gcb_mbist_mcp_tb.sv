`timescale 1ns / 100fs

module gcb_mbist_mcp_tb;

  import gcb_pkg::*;
  import gcb_tb_model_pkg::*;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] MBIST_GROUPS = 8'h02;
  localparam logic [7:0] EVENT_COUNT = 8'h03;
  localparam logic [7:0] WEIGHT0 = 8'h04;
  localparam logic [7:0] MBIST_FAIL_LO = 8'h08;
  localparam logic [7:0] MBIST_FAIL_HI = 8'h09;
  localparam logic [7:0] MBIST_CYCLES = 8'h0A;
  localparam logic [7:0] MBIST_SIG0 = 8'h10;

  localparam real REG_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam longint WATCHDOG_CYCLES = 150000;

  // finder macros, then per tile ten macros of two ports each
  localparam int PORTS = FINDER_MACROS + 4 * TILE_MACROS * 2;

  logic         clk;
  logic         rst_n;
  logic         hit_valid;
  logic         hit_last;
  logic [151:0] hit_data;
  logic         res_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [63:0]  scan_in;

  // outputs of copy A in [0] and copy B in [1]
  logic         hit_ready [2];
  logic         res_valid [2];
  logic         res_last [2];
  logic [191:0] res_data [2];
  logic         reg_ack [2];
  logic [31:0]  reg_rdata [2];
  logic [63:0]  scan_out [2];

  laredo_gcb A (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready[0]),
    .hit_last  (hit_last),
    .hit_data  (hit_data),
    .res_valid (res_valid[0]),
    .res_ready (res_ready),
    .res_last  (res_last[0]),
    .res_data  (res_data[0]),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack[0]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata[0]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out[0])
  );

  laredo_gcb B (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready[1]),
    .hit_last  (hit_last),
    .hit_data  (hit_data),
    .res_valid (res_valid[1]),
    .res_ready (res_ready),
    .res_last  (res_last[1]),
    .res_data  (res_data[1]),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack[1]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata[1]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out[1])
  );

  // run control
  real clk_period;
  int delay;
  longint cycle;

  initial begin
    if (!$value$plusargs("delay=%d", delay))
      delay = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9596;
    $display("note: delay %0d, the clocks by which copy B's fanout of each mbist_en_q sees its changes late", delay);
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #1.7;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // last change of mbist_en_q in copy B, for the failure message
  string changed_parts;
  longint changed_cycle = -1;

  function automatic void fail(input string reason);
    string since;
    since = "";
    if (changed_parts != "")
      since = $sformatf(", %0d cycles after mbist_en_q of %s changed at cycle %0d", cycle - changed_cycle,
                        changed_parts, changed_cycle);
    $display("BENCH FAIL %s (cycle %0d%s)", reason, cycle, since);
    $fatal(1, "bench failed");
  endfunction

  // In copy B the fanout of each partition's mbist_en_q sees every change of the register a clock late (delay
  // clocks), as the multicycle path allows. A released variable keeps the forced old value until its next edge.
  `define HOLD_ENABLE(part) \
  initial begin : g_hold_``part \
    logic last; \
    last = 1'b0; \
    forever begin \
      @(B.part.mbist_en_q); \
      if (B.part.mbist_en_q !== last) begin \
        $display("note: %s.mbist_en_q %s at cycle %0d, its fanout sees it at cycle %0d", `"part`", \
                 B.part.mbist_en_q ? "rose" : "fell", cycle, cycle + 1 + delay); \
        changed_parts = changed_cycle == cycle ? {changed_parts, " ", `"part`"} : `"part`"; \
        changed_cycle = cycle; \
        if (delay > 0) begin \
          force B.part.mbist_en_q = last; \
          repeat (delay) @(negedge clk); \
          release B.part.mbist_en_q; \
        end \
        last = ~last; \
      end \
    end \
  end

  `HOLD_ENABLE(u_finder)
  `HOLD_ENABLE(u_tile0)
  `HOLD_ENABLE(u_tile1)
  `HOLD_ENABLE(u_tile2)
  `HOLD_ENABLE(u_tile3)

  // macro pins: enable, write, address and write data of each port
  typedef struct packed {
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
  } port_t;

  port_t ports [2][PORTS];

  `define FINDER_PINS(copy, c) \
  assign ports[c][0] = {copy.u_finder.u_hit_store0.u_macro.ce_in, copy.u_finder.u_hit_store0.u_macro.we_in, \
                        copy.u_finder.u_hit_store0.u_macro.addr_in, 32'd0, copy.u_finder.u_hit_store0.u_macro.wd_in}; \
  assign ports[c][1] = {copy.u_finder.u_hit_store1.u_macro.ce_in, copy.u_finder.u_hit_store1.u_macro.we_in, \
                        copy.u_finder.u_hit_store1.u_macro.addr_in, 32'd0, copy.u_finder.u_hit_store1.u_macro.wd_in}; \
  assign ports[c][2] = {copy.u_finder.u_bin_table0.u_macro.ce_in, copy.u_finder.u_bin_table0.u_macro.we_in, \
                        2'd0, copy.u_finder.u_bin_table0.u_macro.addr_in, 36'd0, copy.u_finder.u_bin_table0.u_macro.wd_in}; \
  assign ports[c][3] = {copy.u_finder.u_bin_table1.u_macro.ce_in, copy.u_finder.u_bin_table1.u_macro.we_in, \
                        2'd0, copy.u_finder.u_bin_table1.u_macro.addr_in, 36'd0, copy.u_finder.u_bin_table1.u_macro.wd_in};

  `define REGFILE_PINS(copy, c, tile, t, block, first, count) \
  for (genvar j = 0; j < count; j++) begin : g_``copy``_``tile``_``block \
    assign ports[c][FINDER_MACROS + 2 * (TILE_MACROS * t + first + j)] = \
      {copy.tile.block[j].u_ram.u_macro.ren_in, 1'b0, 1'b0, copy.tile.block[j].u_ram.u_macro.raddr_in, 64'd0}; \
    assign ports[c][FINDER_MACROS + 2 * (TILE_MACROS * t + first + j) + 1] = \
      {copy.tile.block[j].u_ram.u_macro.wen_in, 1'b1, 1'b0, copy.tile.block[j].u_ram.u_macro.waddr_in, \
       copy.tile.block[j].u_ram.u_macro.wdata_in}; \
  end

  `define TILE_PINS(copy, c, tile, t) \
  `REGFILE_PINS(copy, c, tile, t, g_feature, 0, 2) \
  `REGFILE_PINS(copy, c, tile, t, g_list, 2, 2) \
  `REGFILE_PINS(copy, c, tile, t, g_acc, 4, 6)

  `FINDER_PINS(A, 0)
  `FINDER_PINS(B, 1)
  `TILE_PINS(A, 0, u_tile0, 0)
  `TILE_PINS(A, 0, u_tile1, 1)
  `TILE_PINS(A, 0, u_tile2, 2)
  `TILE_PINS(A, 0, u_tile3, 3)
  `TILE_PINS(B, 1, u_tile0, 0)
  `TILE_PINS(B, 1, u_tile1, 1)
  `TILE_PINS(B, 1, u_tile2, 2)
  `TILE_PINS(B, 1, u_tile3, 3)

  function automatic string port_name(input int index);
    string macro;
    int tile;
    int m;
    if (index < FINDER_MACROS)
      return $sformatf("u_finder.%s", index < 2 ? $sformatf("u_hit_store%0d", index)
                                                 : $sformatf("u_bin_table%0d", index - 2));
    tile = (index - FINDER_MACROS) / (2 * TILE_MACROS);
    m = (index - FINDER_MACROS) / 2 % TILE_MACROS;
    if (m < 2)
      macro = $sformatf("g_feature[%0d]", m);
    else if (m < 4)
      macro = $sformatf("g_list[%0d]", m - 2);
    else
      macro = $sformatf("g_acc[%0d]", m - 4);
    return $sformatf("u_tile%0d.%s.u_ram %s port", tile, macro, index % 2 == 0 ? "read" : "write");
  endfunction

  // checks at every rising edge, on the values that the flops and macros sample there
  longint accesses;
  longint beats;
  int events_done;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));

    if (hit_ready[0] !== hit_ready[1] || res_valid[0] !== res_valid[1] || res_last[0] !== res_last[1]
        || res_data[0] !== res_data[1] || scan_out[0] !== scan_out[1])
      fail($sformatf("stream or scan outputs differ: A hit_ready %b res_valid %b res_last %b, B %b %b %b",
                     hit_ready[0], res_valid[0], res_last[0], hit_ready[1], res_valid[1], res_last[1]));
    if (reg_ack[0] !== reg_ack[1] || reg_rdata[0] !== reg_rdata[1])
      fail($sformatf("register outputs differ: A reg_ack %b reg_rdata %h, B %b %h", reg_ack[0], reg_rdata[0],
                     reg_ack[1], reg_rdata[1]));

    for (int p = 0; p < PORTS; p++) begin
      if (ports[0][p].enable !== 1'b0 || ports[1][p].enable !== 1'b0) begin
        accesses++;
        if (ports[0][p].enable !== ports[1][p].enable || ports[0][p].write !== ports[1][p].write
            || ports[0][p].address !== ports[1][p].address
            || ((ports[0][p].write || ports[1][p].write) && ports[0][p].data !== ports[1][p].data))
          fail($sformatf("%s differs: A enable %b write %b address %0d data %h, B %b %b %0d %h", port_name(p),
                         ports[0][p].enable, ports[0][p].write, ports[0][p].address, ports[0][p].data,
                         ports[1][p].enable, ports[1][p].write, ports[1][p].address, ports[1][p].data));
      end
    end

    if (res_valid[0] === 1'b1 && res_ready) begin
      beats++;
      if (res_last[0] === 1'b1)
        events_done++;
    end
  end

  // hit driver, changing on the falling edge
  hit_t send_data[$];
  bit send_last[$];
  bit hit_taken;
  int events_sent;

  always @(posedge clk) begin
    if (hit_valid && hit_ready[0] === 1'b1)
      hit_taken = 1'b1;
  end

  always @(negedge clk) begin
    if (hit_valid && hit_taken)
      hit_valid = 1'b0;
    hit_taken = 1'b0;
    if (!hit_valid && send_data.size() > 0) begin
      hit_data = send_data.pop_front();
      hit_last = send_last.pop_front();
      hit_valid = 1'b1;
    end
  end

  function automatic void queue_event(input int count);
    for (int n = 0; n < count; n++) begin
      send_data.push_back(make_hit(8'($urandom), 8'($urandom), 8'($urandom), {$urandom, $urandom, $urandom, $urandom}));
      send_last.push_back(n == count - 1);
    end
    events_sent++;
  endfunction

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((send_data.size() > 0 || hit_valid || events_done < events_sent) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (events_done < events_sent)
      fail($sformatf("%s: %0d of %0d events returned", what, events_done, events_sent));
    $display("note: %s: %0d events and %0d beats returned by cycle %0d", what, events_done, beats, cycle);
  endtask

  // register port, four-phase: the request changes and the acknowledge is sampled on the falling edge
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata_a, output logic [31:0] rdata_b);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack[0] !== 1'b1 && waited < 500);
    if (reg_ack[0] !== 1'b1)
      fail($sformatf("no reg_ack for register 0x%02h", addr));
    rdata_a = reg_rdata[0];
    rdata_b = reg_rdata[1];
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack[0] !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused_a;
    logic [31:0] unused_b;
    reg_access(1'b1, addr, data, unused_a, unused_b);
  endtask

  // a read must return the same word from both copies
  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    logic [31:0] data_b;
    reg_access(1'b0, addr, 32'd0, data, data_b);
    if (data !== data_b)
      fail($sformatf("register 0x%02h reads %h in A and %h in B", addr, data, data_b));
  endtask

  // weights
  task automatic commit_weights();
    logic [31:0] data;
    int polls;
    for (int j = 0; j < 4; j++)
      reg_write_word(WEIGHT0 + 8'(j), $urandom | 32'h0101_0101);
    reg_write_word(CONTROL, 32'h1);
    polls = 0;
    do begin
      reg_read_word(CONTROL, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 200);
    if (data[0] !== 1'b0)
      fail("COMMIT never cleared");
  endtask

  // memory test of the given groups, which must pass with the fault-free signatures
  task automatic run_mbist(input logic [4:0] groups, input string what);
    logic [31:0] data;
    int polls;
    reg_write_word(MBIST_GROUPS, {27'd0, groups});
    reg_write_word(CONTROL, 32'h2);

    polls = 0;
    do begin
      reg_read_word(CONTROL, data);
      polls++;
    end while (data[1] !== 1'b0 && polls < 200);
    if (data[1] !== 1'b0)
      fail($sformatf("%s: MBIST_START never cleared", what));

    polls = 0;
    do begin
      reg_read_word(STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 400);
    if (data[0] !== 1'b1)
      fail($sformatf("%s: MBIST_DONE never set", what));
    if (data[1] !== 1'b1 || data[13:8] !== NO_FAIL)
      fail($sformatf("%s: STATUS %h, expected MBIST_PASS and MBIST_FAIL 63", what, data));
    $display("note: %s: STATUS %h at cycle %0d, MBIST_PASS %b in both copies", what, data, cycle, data[1]);

    reg_read_word(MBIST_FAIL_LO, data);
    if (data !== 32'd0)
      fail($sformatf("%s: MBIST_FAIL_LO %h", what, data));
    reg_read_word(MBIST_FAIL_HI, data);
    if (data !== 32'd0)
      fail($sformatf("%s: MBIST_FAIL_HI %h", what, data));
    reg_read_word(MBIST_CYCLES, data);
    $display("note: %s: MBIST_CYCLES %0d in both copies", what, data);

    for (int g = 0; g < 5; g++) begin
      if (!groups[g])
        continue;
      reg_read_word(MBIST_SIG0 + 8'(g), data);
      if (data !== clean_signature(g))
        fail($sformatf("%s: MBIST_SIG%0d %h, expected %h", what, g, data, clean_signature(g)));
      $display("note: %s: MBIST_SIG%0d %h in both copies", what, g, data);
    end
  endtask

  // run
  initial begin
    logic [31:0] data;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hit_valid = 1'b0;
    hit_last = 1'b0;
    hit_data = '0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    commit_weights();
    queue_event(256);
    queue_event(64);
    queue_event(5);
    drain("traffic before the tests");

    run_mbist(5'b11111, "full test");

    commit_weights();
    queue_event(256);
    queue_event(37);
    drain("traffic after the full test");

    run_mbist(5'b01010, "test of groups 1 and 3");

    commit_weights();
    queue_event(128);
    queue_event(2);
    drain("traffic after the second test");

    reg_read_word(EVENT_COUNT, data);
    if (data !== 32'(events_done))
      fail($sformatf("EVENT_COUNT %0d, %0d events seen", data, events_done));

    $display("note: %0d macro port accesses compared in %0d cycles", accesses, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
