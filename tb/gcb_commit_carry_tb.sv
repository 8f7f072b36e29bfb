`timescale 1ns / 1ps

// Two rules of the interface that the runs of laredo_gcb_tb do not reach, checked at the ports of laredo_gcb.
//
// +test=commit  An event uses the new weight table exactly when its first hit is accepted after COMMIT was
//               set, and the core sets the bit before it acknowledges the write. Each round lets an event load
//               its first hits under the old table, writes the new shadow weights and COMMIT while that event
//               waits for its other hits, and only after the acknowledge sends the rest of it followed at once
//               by the next event. The loading event must give the old table's results and the next event,
//               whose first hit waits at the head of the input when the loading event ends, the new table's.
// +test=carry   PERF_BUSY is a 32-bit count. With res_ready low, four full events fill both accumulator halves
//               and every tile holds nodes whose lists have arrived and whose edges wait for a free half, so
//               each tile is busy in every cycle (the plan, Performance figures). Each tile's count is read
//               before and after it passes 65,536, and must have grown by the cycles between the reads.
//
// Every result beat is checked against gcb_tb_model_pkg. A run ends with BENCH PASS or BENCH FAIL.
module gcb_commit_carry_tb;

  import gcb_pkg::*;
  import gcb_tb_model_pkg::*;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] EVENT_COUNT = 8'h03;
  localparam logic [7:0] WEIGHT0 = 8'h04;
  localparam logic [7:0] PERF_BUSY0 = 8'h1C;

  localparam real REG_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam longint WATCHDOG_CYCLES = 200000;

  // cycles that the carry run stalls the result stream between its two reads of each counter
  localparam int CARRY_STALL = 66000;

  logic         clk;
  logic         rst_n;
  logic         hit_valid;
  logic         hit_ready;
  logic         hit_last;
  logic [151:0] hit_data;
  logic         res_valid;
  logic         res_ready;
  logic         res_last;
  logic [191:0] res_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  laredo_gcb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_last  (hit_last),
    .hit_data  (hit_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run control
  string test_name;
  real clk_period;
  longint cycle;
  int errors;
  bit judged;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "commit";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9596;
  end

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", reason, cycle);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    #(0.1);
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

  // expected events, in the order in which they were sent
  class expected_event;
    string name;
    record_t records[$];
    int beat;
  endclass

  expected_event expected[$];
  int events_sent;
  int events_done;
  longint beats;

  function automatic void expect_event(input string name, input hit_t hits[$], input table_t weights);
    expected_event e;
    list_t lists[$];
    e = new();
    e.name = name;
    e.beat = 0;
    neighbor_lists(hits, lists);
    event_records(hits, lists, weights, e.records);
    expected.push_back(e);
    events_sent++;
  endfunction

  // hit driver: hits change on the falling edge and are taken on the rising edge
  hit_t send_data[$];
  bit send_last[$];
  bit hit_taken;
  longint hits_taken;
  longint first_taken[$];
  bit next_is_first;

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

  // checks at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s exceeded %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (judged) begin
      if ($isunknown(hit_ready) || $isunknown(res_valid))
        fail($sformatf("unknown hit_ready %b or res_valid %b", hit_ready, res_valid));
      if (hit_valid && hit_ready === 1'b1) begin
        hit_taken = 1'b1;
        hits_taken++;
        if (next_is_first)
          first_taken.push_back(cycle);
        next_is_first = hit_last;
      end
      if (res_valid === 1'b1 && res_ready)
        check_beat();
    end
  end

  function automatic void check_beat();
    expected_event e;
    logic [191:0] want;
    bit last;
    beats++;
    if (expected.size() == 0) begin
      fail("a result beat with no event outstanding");
      return;
    end
    e = expected[0];
    want = e.beat % 2 == 0 ? e.records[e.beat / 2][191:0] : e.records[e.beat / 2][383:192];
    last = e.beat == 2 * e.records.size() - 1;
    if (res_data !== want)
      fail($sformatf("%s node %0d beat %0d: expected %h, seen %h", e.name, e.beat / 2, e.beat % 2, want, res_data));
    if (res_last !== last)
      fail($sformatf("%s node %0d beat %0d: res_last %b", e.name, e.beat / 2, e.beat % 2, res_last));
    e.beat++;
    if (last) begin
      void'(expected.pop_front());
      events_done++;
    end
  endfunction

  function automatic hit_t random_hit();
    return make_hit(8'($urandom), 8'($urandom), 8'($urandom), {$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic void queue_hits(input hit_t hits[$], input bit mark_last);
    foreach (hits[n]) begin
      send_data.push_back(hits[n]);
      send_last.push_back(mark_last && n == hits.size() - 1);
    end
  endfunction

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while ((send_data.size() > 0 || hit_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (send_data.size() > 0 || hit_valid)
      fail($sformatf("%0d hits still waiting after %0d cycles", send_data.size() + hit_valid, limit));
  endtask

  task automatic wait_done(input int limit);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (events_done < events_sent && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (events_done < events_sent)
      fail($sformatf("%0d of %0d events returned after %0d cycles", events_done, events_sent, limit));
  endtask

  // register port, four-phase: the request changes and the acknowledge is sampled on the falling edge of
  // reg_clk. The task returns once the acknowledge has fallen again.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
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
    end while (reg_ack !== 1'b1 && waited < 500);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for register 0x%02h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 500);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after register 0x%02h", addr));
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // weights: none is zero, so that a table cannot stand in for another by chance
  function automatic table_t random_table();
    table_t weights;
    for (int j = 0; j < 16; j++) begin
      int w;
      do
        w = int'($urandom_range(255)) - 128;
      while (w == 0);
      weights[8*j +: 8] = 8'(w);
    end
    return weights;
  endfunction

  task automatic write_shadow(input table_t weights);
    for (int j = 0; j < 4; j++)
      reg_write_word(WEIGHT0 + 8'(j), weights[32*j +: 32]);
  endtask

  task automatic wait_commit_clear();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read_word(CONTROL, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 400);
    if (data[0] !== 1'b0)
      fail("COMMIT never cleared");
  endtask

  task automatic commit_table(input table_t weights);
    write_shadow(weights);
    reg_write_word(CONTROL, 32'h1);
    wait_commit_clear();
  endtask

  task automatic check_event_count();
    logic [31:0] data;
    reg_read_word(EVENT_COUNT, data);
    if (data !== 32'(events_done))
      fail($sformatf("EVENT_COUNT %0d, %0d events seen at the port", data, events_done));
  endtask

  // +test=commit
  task automatic run_commit();
    table_t current;
    table_t next;
    current = random_table();
    commit_table(current);
    for (int k = 0; k < 4; k++) begin
      hit_t early[$];
      hit_t late[$];
      hit_t behind[$];
      hit_t loading[$];
      longint acknowledged;
      for (int n = 0; n < 12 + 8 * k; n++)
        early.push_back(random_hit());
      for (int n = 0; n < 30; n++)
        late.push_back(random_hit());
      for (int n = 0; n < 20 + 10 * k; n++)
        behind.push_back(random_hit());
      loading = {early, late};
      next = random_table();
      expect_event($sformatf("round %0d, event loading across the commit (old table)", k), loading, current);
      expect_event($sformatf("round %0d, event sent after the acknowledge (new table)", k), behind, next);

      queue_hits(early, 1'b0);
      wait_sent(2000);
      write_shadow(next);
      reg_write_word(CONTROL, 32'h1);
      acknowledged = cycle;
      queue_hits(late, 1'b1);
      queue_hits(behind, 1'b1);
      wait_commit_clear();
      wait_done(20000);
      $display("note: round %0d: COMMIT write ended by cycle %0d, first hit of the next event taken at cycle %0d",
               k, acknowledged, first_taken[first_taken.size() - 1]);
      if (first_taken[first_taken.size() - 1] <= acknowledged)
        fail($sformatf("round %0d: the next event's first hit was taken before the COMMIT write ended", k));
      current = next;
    end
    check_event_count();
  endtask

  // +test=carry
  task automatic run_carry();
    table_t weights;
    logic [31:0] first_busy[4];
    logic [31:0] second_busy[4];
    longint first_start[4];
    longint first_end[4];
    longint second_start[4];
    longint second_end[4];
    longint least;
    longint most;
    longint grown;

    weights = random_table();
    commit_table(weights);
    res_ready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hit_t hits[$];
      for (int n = 0; n < 256; n++)
        hits.push_back(random_hit());
      expect_event($sformatf("event %0d of the stall", k), hits, weights);
      queue_hits(hits, 1'b1);
    end
    repeat (3000) @(posedge clk);
    reg_write_word(CONTROL, 32'h4);

    // a read returns the count of one cycle between the request and the acknowledge
    for (int t = 0; t < 4; t++) begin
      first_start[t] = cycle;
      reg_read_word(PERF_BUSY0 + 8'(t), first_busy[t]);
      first_end[t] = cycle;
    end
    repeat (CARRY_STALL) @(posedge clk);
    for (int t = 0; t < 4; t++) begin
      second_start[t] = cycle;
      reg_read_word(PERF_BUSY0 + 8'(t), second_busy[t]);
      second_end[t] = cycle;
    end

    for (int t = 0; t < 4; t++) begin
      least = second_start[t] - first_end[t];
      most = second_end[t] - first_start[t];
      grown = longint'(second_busy[t]) - longint'(first_busy[t]);
      $display("note: tile %0d: PERF_BUSY %0d read in cycles %0d to %0d, %0d in cycles %0d to %0d", t,
               first_busy[t], first_start[t], first_end[t], second_busy[t], second_start[t], second_end[t]);
      if (first_busy[t] >= 32'd65536 || second_busy[t] < 32'd65536)
        fail($sformatf("PERF_BUSY%0d read %0d and %0d, not on either side of 65536", t, first_busy[t],
                       second_busy[t]));
      if (grown < least || grown > most)
        fail($sformatf("PERF_BUSY%0d went from %0d to %0d, where a tile busy in every cycle counts %0d to %0d more",
                       t, first_busy[t], second_busy[t], least, most));
    end

    res_ready = 1'b1;
    wait_done(40000);
    check_event_count();
  endtask

  // +seed=N seeds the stimulus, which this process draws
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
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
    next_is_first = 1'b1;
    $display("run %s, clk period %0.4f ns", test_name, clk_period);

    $assertoff;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    judged = 1'b1;
    repeat (3) @(posedge reg_clk);

    case (test_name)
      "commit": run_commit();
      "carry": run_carry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected.size() != 0)
      fail($sformatf("%0d events outstanding at the end", expected.size()));
    $display("run %s: %0d events, %0d hits, %0d beats checked in %0d cycles", test_name, events_done, hits_taken,
             beats, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
