`timescale 1ns / 100fs

module laredo_gcb_tb;

  import gcb_pkg::*;
  import gcb_tb_model_pkg::*;

  // planted fault of the full memory test, stuck at 1
  localparam int FAULT_INDEX = 43;
  localparam int FAULT_BIT = 41;
  // model.gcb_model.mbist_signature(4, {9: (41, 1)})
  localparam logic [31:0] FAULT_SIGNATURE = 32'hCDA7_5E4D;

  // Signature of the faulty group for each fault of the sweep (sweep_bit, sweep_value), from
  // model.gcb_model.mbist_signature(group, {position: (bit, value)}).
  localparam logic [31:0] SWEEP_SIGNATURE [MACROS] = '{
    // u_finder
    32'h8CF6_FE39, 32'h7959_76AF, 32'h0D7F_6B8D, 32'h469E_B085,
    // u_tile0
    32'hC951_5FD5, 32'hD46B_E633, 32'h56A3_D7E9, 32'h4340_5FA0, 32'h5D4B_29C7,
    32'hAF36_AE7C, 32'hF229_3DD8, 32'h3795_4C3D, 32'hADC9_D91E, 32'hC073_E7B2,
    // u_tile1
    32'h8848_94BD, 32'h4AC9_F037, 32'h95E9_4035, 32'h0F90_C1C7, 32'h6881_C3CA,
    32'h36F9_475D, 32'hD60E_212A, 32'hF216_5AB7, 32'h04F0_9037, 32'h7A68_7E98,
    // u_tile2
    32'hDDE1_2C97, 32'h07C2_C645, 32'h8575_F6A9, 32'h7C37_39CA, 32'h5F28_BE2E,
    32'hFAF0_A131, 32'h8A60_81F3, 32'h6CA8_C898, 32'h605E_AFC2, 32'h2159_161C,
    // u_tile3
    32'h4CF5_BE31, 32'hA4BB_54D4, 32'hDEAE_7412, 32'h7FD0_D911, 32'h56A3_D7E9,
    32'hC14F_21F4, 32'hF037_5FBA, 32'hAF36_AE7C, 32'hA7F4_A249, 32'hC8F0_34D3
  };

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] MBIST_GROUPS = 8'h02;
  localparam logic [7:0] EVENT_COUNT = 8'h03;
  localparam logic [7:0] WEIGHT0 = 8'h04;
  localparam logic [7:0] MBIST_FAIL_LO = 8'h08;
  localparam logic [7:0] MBIST_FAIL_HI = 8'h09;
  localparam logic [7:0] MBIST_CYCLES = 8'h0A;
  localparam logic [7:0] MBIST_SIG0 = 8'h10;
  localparam logic [7:0] PERF_EDGES0 = 8'h18;
  localparam logic [7:0] PERF_BUSY0 = 8'h1C;
  localparam logic [7:0] PERF_LATENCY = 8'h20;

  // one event every 24 bunch crossings of 26 clk cycles
  localparam int EVENT_PERIOD = 624;

  localparam real REG_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 10.0;

  localparam table_t ZERO_TABLE = '0;

  // MBIST_PASS and MBIST_FAIL are defined only while MBIST_DONE is set
  localparam logic [31:0] STATUS_IDLE_MASK = 32'hFFFF_C0FD;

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
  longint watchdog_cycles;
  int errors;
  int max_errors;
  bit outputs_judged;
  int reset_sweep_cycles;
  real core_reset_fall;
  real core_reset_rise;

  // clocks
  initial begin
    clk = 1'b0;
    clk_period = 0.9596;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9596;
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

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note: %s (cycle %0d)", message, cycle);
  endfunction

  // expected events

  class expected_event;
    int number;
    longint first_cycle;
    longint last_cycle;
    longint hit_cycles[$];
    hit_t hits[$];
    list_t lists[$];
    table_t tables[$];
    int generations[$];
    bit alive[$];
    record_t records[$];
    int beat;
    bit mismatched;
  endclass

  expected_event expected[$];
  expected_event loading;
  int events_started;
  int events_finished;
  int last_generation_seen;
  longint res_last_cycles[$];
  int res_last_count;
  longint hits_total;
  longint beats_total;
  int edges_expected[4];
  int bank_edges[4];

  // weight generations: a commit makes a new generation, a generation may hold two candidate tables
  table_t generation_table[$];
  longint generation_request[$];
  table_t generation_other[$];
  bit generation_has_other[$];
  int generation;
  int generation_next;
  bit commit_pending;
  bit mbist_zero_allowed;
  table_t shadow;

  // reference beats of the cases run
  bit file_check;
  beat_t file_beats[$];
  bit file_last[$];
  string file_case[$];

  function automatic int new_generation(input table_t weights);
    generation_table.push_back(weights);
    generation_request.push_back(cycle);
    generation_other.push_back(weights);
    generation_has_other.push_back(1'b0);
    return generation_table.size() - 1;
  endfunction

  function automatic void add_candidates(input expected_event e, input int g);
    e.tables.push_back(generation_table[g]);
    e.generations.push_back(g);
    if (generation_has_other[g]) begin
      e.tables.push_back(generation_other[g]);
      e.generations.push_back(g);
    end
  endfunction

  function automatic void accept_hit(input hit_t data, input logic last);
    hits_total++;
    if (loading == null) begin
      loading = new();
      loading.number = events_started;
      loading.first_cycle = cycle;
      loading.beat = 0;
      loading.mismatched = 1'b0;
      events_started++;
      add_candidates(loading, generation);
      if (commit_pending)
        add_candidates(loading, generation_next);
      if (mbist_zero_allowed) begin
        loading.tables.push_back(ZERO_TABLE);
        loading.generations.push_back(-1);
      end
    end
    loading.hits.push_back(data);
    loading.last_cycle = cycle;
    loading.hit_cycles.push_back(cycle);
    if (last || loading.hits.size() == MAX_HITS)
      finish_loading();
  endfunction

  function automatic void finish_loading();
    int count;
    count = loading.hits.size();
    neighbor_lists(loading.hits, loading.lists);
    foreach (loading.tables[c]) begin
      record_t records[$];
      event_records(loading.hits, loading.lists, loading.tables[c], records);
      foreach (records[n])
        loading.records.push_back(records[n]);
      loading.alive.push_back(1'b1);
    end
    for (int n = 0; n < count; n++) begin
      int owner;
      owner = int'(tile_of(8'(n)));
      edges_expected[owner] += valid_edges(loading.lists[n]);
      for (int s = 0; s < 8; s++) begin
        int bank;
        bank = int'(tile_of(loading.lists[n][16*s +: 8]));
        if (loading.lists[n][16*s+8 +: 8] != EMPTY_CODE)
          bank_edges[bank]++;
      end
    end
    expected.push_back(loading);
    loading = null;
  endfunction

  // names the weight generations whose table would give the beat seen
  function automatic string table_hint(input expected_event e, input int node, input int half, input beat_t data);
    string hint;
    hint = "";
    for (int g = 0; g < generation_table.size(); g++) begin
      record_t record;
      record = node_record(e.hits, e.lists[node], generation_table[g]);
      if ((half != 0 ? record[383:192] : record[191:0]) === data)
        hint = {hint, $sformatf(" %0d", g)};
    end
    if (hint.len() == 0)
      return ", no known table gives it";
    for (int g = 0; g < generation_table.size(); g++) begin
      int early;
      early = 0;
      foreach (e.hit_cycles[n])
        if (e.hit_cycles[n] < generation_request[g])
          early++;
      if (early > 0 && early < e.hits.size())
        hint = {hint, $sformatf(" (%0d hits accepted before generation %0d was requested)", early, g)};
    end
    hint = {", the table of generation", hint, "; candidates"};
    foreach (e.generations[c])
      hint = {hint, $sformatf(" %0d", e.generations[c])};
    hint = {hint, "; hits accepted at cycles"};
    for (int n = 0; n < e.hit_cycles.size() && n < 4; n++)
      hint = {hint, $sformatf(" %0d", e.hit_cycles[n])};
    hint = {hint, $sformatf(" to %0d; commits requested at cycles", e.last_cycle)};
    foreach (generation_request[g])
      hint = {hint, $sformatf(" %0d", generation_request[g])};
    return hint;
  endfunction

  function automatic void check_beat(input beat_t data, input logic last);
    expected_event e;
    int count;
    int node;
    int half;
    bit matched;
    int first_alive;
    beats_total++;

    if (file_check) begin
      if (file_beats.size() == 0) begin
        fail($sformatf("beat %h beyond the reference cases' beats", data));
      end else begin
        beat_t want;
        bit want_last;
        string name;
        want = file_beats.pop_front();
        want_last = file_last.pop_front();
        name = file_case.pop_front();
        if (data !== want || last !== want_last)
          fail($sformatf("case %s beat: expected %h last %0d, seen %h last %0d", name, want, want_last, data, last));
      end
    end

    if (expected.size() == 0) begin
      if (loading != null)
        fail($sformatf("beat %h of event %0d before its last hit was accepted", data, loading.number));
      else
        fail($sformatf("beat %h with no event outstanding", data));
      return;
    end
    e = expected[0];
    count = e.hits.size();
    node = e.beat / 2;
    half = e.beat % 2;

    // an event never uses a table older than the one an earlier event used
    if (e.beat == 0)
      foreach (e.generations[c])
        if (e.generations[c] >= 0 && e.generations[c] < last_generation_seen)
          e.alive[c] = 1'b0;

    first_alive = -1;
    foreach (e.alive[c])
      if (e.alive[c] && first_alive < 0)
        first_alive = c;
    matched = 1'b0;
    foreach (e.alive[c]) begin
      if (e.alive[c]) begin
        beat_t want;
        want = half != 0 ? e.records[c*count + node][383:192] : e.records[c*count + node][191:0];
        if (data === want)
          matched = 1'b1;
        else
          e.alive[c] = 1'b0;
      end
    end
    if (!matched && !e.mismatched) begin
      beat_t want;
      int c;
      c = first_alive < 0 ? 0 : first_alive;
      want = half != 0 ? e.records[c*count + node][383:192] : e.records[c*count + node][191:0];
      e.mismatched = 1'b1;
      fail($sformatf("event %0d (%0d hits) node %0d beat %0d: expected %h, seen %h (%0d candidate tables)%s",
                     e.number, count, node, half, want, data, e.tables.size(), table_hint(e, node, half, data)));
    end
    if (last !== (node == count - 1 && half == 1))
      fail($sformatf("event %0d node %0d beat %0d: res_last %0d", e.number, node, half, last));

    e.beat++;
    if (last === 1'b1) begin
      res_last_cycles.push_back(cycle);
      res_last_count++;
    end
    if (e.beat == 2 * count) begin
      int chosen;
      chosen = -1;
      foreach (e.alive[c])
        if (e.alive[c] && e.generations[c] >= 0 && (chosen < 0 || e.generations[c] < chosen))
          chosen = e.generations[c];
      if (chosen > last_generation_seen)
        last_generation_seen = chosen;
      void'(expected.pop_front());
      events_finished++;
    end
  endfunction

  // core reset tracking: a reset drops every event in flight
  int core_low_count;
  int core_high_count;
  bit core_reset_seen;
  int reset_drops;

  function automatic void flush_scoreboard();
    reset_drops += expected.size() + (loading != null ? 1 : 0);
    expected = {};
    loading = null;
    res_last_count = 0;
    commit_pending = 1'b0;
    mbist_zero_allowed = 1'b0;
    shadow = '0;
    generation = new_generation(ZERO_TABLE);
    last_generation_seen = generation;
  endfunction

  // stream monitor: outputs are sampled at the rising edge
  bit hit_taken;
  longint hit_stall_cycles;
  logic res_valid_before;
  logic res_ready_before;
  logic res_last_before;
  logic [191:0] res_data_before;
  bit stream_rule_reset;

  always @(posedge clk) begin
    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s exceeded %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    if (rst_n === 1'b0) begin
      core_low_count++;
      core_high_count = 0;
      core_reset_seen = 1'b1;
      stream_rule_reset = 1'b1;
    end else begin
      if (core_low_count > 0) begin
        flush_scoreboard();
        core_high_count = 0;
      end
      core_low_count = 0;
      if (core_high_count < 1000000)
        core_high_count++;
    end

    if (outputs_judged) begin
      if ($isunknown(hit_ready) || $isunknown(res_valid))
        fail($sformatf("unknown hit_ready %b or res_valid %b", hit_ready, res_valid));
      if (core_low_count >= 7 || (core_reset_seen && core_high_count >= 1 && core_high_count <= 4)) begin
        if (hit_ready !== 1'b0)
          fail($sformatf("hit_ready high in core reset (%0d cycles low, %0d high)", core_low_count, core_high_count));
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid high in core reset (%0d cycles low, %0d high)", core_low_count, core_high_count));
      end
      if (core_reset_seen && core_high_count == 10 && hit_ready !== 1'b1)
        fail("hit_ready still low 9 cycles after the core reset ended");

      if (hit_valid && hit_ready === 1'b1) begin
        hit_taken = 1'b1;
        accept_hit(hit_data, hit_last);
      end else if (hit_valid) begin
        hit_stall_cycles++;
      end

      if (res_valid === 1'b1 && res_ready) begin
        if ($isunknown(res_data) || $isunknown(res_last))
          fail($sformatf("unknown result beat %h last %b", res_data, res_last));
        check_beat(res_data, res_last);
      end

      // a beat offered and not taken stays offered and unchanged
      if (!stream_rule_reset && res_valid_before === 1'b1 && !res_ready_before) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its beat was taken");
        else if (res_data !== res_data_before || res_last !== res_last_before)
          fail("result beat changed before it was taken");
      end
    end
    stream_rule_reset = (rst_n === 1'b0);
    res_valid_before = res_valid;
    res_ready_before = res_ready;
    res_last_before = res_last;
    res_data_before = res_data;
  end

  // hit driver: a hit waits its gap after the previous one was taken, and is never sampled before its due cycle
  hit_t send_data[$];
  bit send_last[$];
  int send_gap[$];
  longint send_due[$];

  always @(negedge clk) begin
    if (hit_valid && hit_taken)
      hit_valid = 1'b0;
    hit_taken = 1'b0;
    if (!hit_valid && send_data.size() > 0) begin
      if (send_gap[0] > 0) begin
        send_gap[0]--;
      end else if (send_due[0] <= cycle + 1) begin
        hit_data = send_data.pop_front();
        hit_last = send_last.pop_front();
        void'(send_gap.pop_front());
        void'(send_due.pop_front());
        hit_valid = 1'b1;
      end
    end
  end

  // result ready driver: ready_percent 100 holds it high, 0 stalls
  int ready_percent;

  always @(negedge clk) begin
    if (ready_percent >= 100)
      res_ready = 1'b1;
    else if (ready_percent <= 0)
      res_ready = 1'b0;
    else
      res_ready = ($urandom_range(99) < ready_percent);
  end

  // register port monitor
  int reg_low_count;
  int reg_high_count;
  bit reg_reset_seen;
  logic reg_ack_before;
  logic [31:0] reg_rdata_before;
  logic reg_req_before;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_low_count++;
      reg_high_count = 0;
      reg_reset_seen = 1'b1;
    end else begin
      reg_low_count = 0;
      if (reg_high_count < 1000000)
        reg_high_count++;
    end
    if (outputs_judged) begin
      if ($isunknown(reg_ack))
        fail("unknown reg_ack");
      if (reg_low_count >= 4 || (reg_reset_seen && reg_high_count == 1)) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
          fail($sformatf("reg_ack %b reg_rdata %h in register port reset", reg_ack, reg_rdata));
      end else begin
        if (reg_ack === 1'b1 && reg_ack_before === 1'b1 && reg_rdata !== reg_rdata_before)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_before, reg_rdata));
        if (reg_ack === 1'b1 && reg_ack_before === 1'b0 && !reg_req_before && reg_low_count == 0)
          fail("reg_ack rose without a request");
      end
    end
    reg_ack_before = reg_ack;
    reg_rdata_before = reg_rdata;
    reg_req_before = reg_req;
  end

  // register port driver, four-phase
  //
  // The request changes on a falling edge of reg_clk and the acknowledge is sampled on the falling edges,
  // half a cycle after the port loads it. An access that follows another at once raises its request at the
  // falling edge that showed the acknowledge low.
  real reg_request_time;
  real reg_ack_time;
  real reg_port_free;
  longint reg_request_hits;
  longint reg_request_beats;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    if ($realtime != reg_port_free)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_request_time = $realtime;
    reg_request_hits = hits_total;
    reg_request_beats = beats_total;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 500);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of 0x%02h", kind, addr));
    rdata = reg_rdata;
    // the rising edge that loaded reg_ack
    reg_ack_time = $realtime - REG_PERIOD / 2.0;

    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 500);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after %s of 0x%02h", kind, addr));
    reg_port_free = $realtime;
  endtask

  // a level, not an event, because the request can rise in the time step in which the caller forks
  task automatic wait_request();
    wait (reg_req === 1'b1);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%02h read %h, expected %h under mask %h", what, addr, data, want, mask));
  endtask

  // resets, each held low for the given number of its own clock's cycles
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  task automatic reg_port_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // weights
  function automatic table_t random_table(input int low, input int high);
    table_t weights;
    for (int j = 0; j < 16; j++) begin
      int w;
      do
        w = low + int'($urandom_range(high - low));
      while (w == 0);
      weights[8*j +: 8] = 8'(w);
    end
    return weights;
  endfunction

  task automatic write_shadow(input table_t weights);
    for (int j = 0; j < 4; j++)
      reg_write_word(WEIGHT0 + 8'(j), weights[32*j +: 32]);
    shadow = weights;
  endtask

  task automatic wait_commit_taken();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read_word(CONTROL, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 400);
    if (data[0] !== 1'b0)
      fail("COMMIT never cleared");
    generation = generation_next;
    commit_pending = 1'b0;
  endtask

  task automatic request_commit();
    generation_next = new_generation(shadow);
    commit_pending = 1'b1;
    reg_write_word(CONTROL, 32'h1);
  endtask

  // the shadow registers as they stand
  task automatic commit_shadow();
    request_commit();
    wait_commit_taken();
  endtask

  task automatic commit_table(input table_t weights);
    write_shadow(weights);
    commit_shadow();
  endtask

  // traffic
  function automatic logic [127:0] random_features(input int kind);
    logic [127:0] features;
    for (int i = 0; i < 16; i++) begin
      case (kind)
        1: features[8*i +: 8] = 8'(128 + $urandom_range(127));
        2: features[8*i +: 8] = 8'($urandom_range(127));
        default: features[8*i +: 8] = 8'($urandom);
      endcase
    end
    return features;
  endfunction

  function automatic hit_t uniform_hit(input int kind);
    return make_hit(8'($urandom), 8'($urandom), 8'($urandom), random_features(kind));
  endfunction

  function automatic void queue_event(input hit_t hits[$], input int gap_max, input bit mark_last);
    foreach (hits[n]) begin
      send_data.push_back(hits[n]);
      send_last.push_back(mark_last && n == hits.size() - 1);
      send_gap.push_back(gap_max > 0 ? int'($urandom_range(gap_max)) : 0);
      send_due.push_back(0);
    end
  endfunction

  function automatic void queue_hit(input hit_t data, input bit last, input longint due);
    send_data.push_back(data);
    send_last.push_back(last);
    send_gap.push_back(0);
    send_due.push_back(due);
  endfunction

  function automatic void uniform_event(input int count, input int kind, input int gap_max);
    hit_t hits[$];
    for (int n = 0; n < count; n++)
      hits.push_back(uniform_hit(kind));
    queue_event(hits, gap_max, 1'b1);
  endfunction

  // hit n from region n mod 4, region r holding x from 64*r to 64*r+63
  function automatic void region_event(input int count, input int gap_max);
    hit_t hits[$];
    for (int n = 0; n < count; n++)
      hits.push_back(make_hit(8'(64 * (n % 4) + $urandom_range(63)), 8'($urandom), 8'($urandom),
                              random_features(0)));
    queue_event(hits, gap_max, 1'b1);
  endfunction

  function automatic void one_bin_event(input int count, input int bin_x, input int bin_y, input int bin_z);
    hit_t hits[$];
    for (int n = 0; n < count; n++)
      hits.push_back(make_hit(8'(64 * bin_x + $urandom_range(63)), 8'(64 * bin_y + $urandom_range(63)),
                              8'(64 * bin_z + $urandom_range(63)), random_features(0)));
    queue_event(hits, 0, 1'b1);
  endfunction

  // Nodes of tile 0 sit at one point and every other node at a vertex of an icosahedron
  // around it, all inside one bin. Vertices lie farther from each other than from the centre,
  // so each node ranks the tile 0 nodes of its window first and bank 0 takes most edges.
  function automatic void one_bank_event(input int count);
    hit_t hits[$];
    int offsets[12][3];
    int vertex;
    offsets = '{'{0, 16, 26}, '{0, -16, 26}, '{0, 16, -26}, '{0, -16, -26},
                '{16, 26, 0}, '{-16, 26, 0}, '{16, -26, 0}, '{-16, -26, 0},
                '{26, 0, 16}, '{26, 0, -16}, '{-26, 0, 16}, '{-26, 0, -16}};
    vertex = 0;
    for (int n = 0; n < count; n++) begin
      if (tile_of(8'(n)) == 2'd0) begin
        hits.push_back(make_hit(8'd96, 8'd96, 8'd96, random_features(0)));
      end else begin
        hits.push_back(make_hit(8'(96 + offsets[vertex][0]), 8'(96 + offsets[vertex][1]),
                                8'(96 + offsets[vertex][2]), random_features(0)));
        vertex = (vertex + 1) % 12;
      end
    end
    queue_event(hits, 0, 1'b1);
  endfunction

  function automatic void same_point_event(input int count);
    hit_t hits[$];
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] z;
    x = 8'($urandom);
    y = 8'($urandom);
    z = 8'($urandom);
    for (int n = 0; n < count; n++)
      hits.push_back(make_hit(x, y, z, random_features(0)));
    queue_event(hits, 0, 1'b1);
  endfunction

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while ((send_data.size() > 0 || hit_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (send_data.size() > 0 || hit_valid)
      fail($sformatf("hits still waiting after %0d cycles (%0d queued)", limit, send_data.size()));
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    wait_sent(limit);
    waited = 0;
    while ((expected.size() > 0 || loading != null) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("results of %0d events still missing after %0d cycles (event %0d at beat %0d)",
                     expected.size(), limit, expected[0].number, expected[0].beat));
    if (loading != null)
      fail($sformatf("event %0d never ended (%0d hits)", loading.number, loading.hits.size()));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // a read in live traffic returns a count taken between its request and its acknowledge
  task automatic poll_event_count(input int reads);
    logic [31:0] data;
    int low;
    int high;
    for (int k = 0; k < reads; k++) begin
      low = res_last_count;
      reg_read_word(EVENT_COUNT, data);
      high = res_last_count;
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("EVENT_COUNT %0d read in traffic, the port saw %0d to %0d", data, low, high));
      wait_cycles(37 + k % 50);
    end
  endtask

  task automatic check_event_count(input string what);
    reg_expect(EVENT_COUNT, 32'(res_last_count), what);
  endtask

  task automatic read_perf_edges(input string what, output real lowest);
    logic [31:0] edges;
    logic [31:0] busy;
    lowest = 1.0e9;
    for (int t = 0; t < 4; t++) begin
      reg_read_word(PERF_EDGES0 + 8'(t), edges);
      reg_read_word(PERF_BUSY0 + 8'(t), busy);
      if (edges !== 32'(edges_expected[t]))
        fail($sformatf("%s: PERF_EDGES%0d %0d, expected %0d", what, t, edges, edges_expected[t]));
      if (busy == 0 || busy < edges)
        fail($sformatf("%s: PERF_BUSY%0d %0d with %0d edges", what, t, busy, edges));
      else if (real'(edges) / real'(busy) < lowest)
        lowest = real'(edges) / real'(busy);
      note($sformatf("tile %0d: %0d edges in %0d busy cycles", t, edges, busy));
    end
  endtask

  task automatic perf_clear();
    reg_write_word(CONTROL, 32'h4);
    edges_expected = '{0, 0, 0, 0};
  endtask

  // Memory test: returns the status word, and checks that the block stays closed while it runs. With
  // groups_set the caller has written MBIST_GROUPS already. With restart a second start is written once the
  // test reads busy, and must have no effect.

  task automatic run_mbist(input logic [4:0] groups, output logic [31:0] status, input bit groups_set = 1'b0,
                           input bit restart = 1'b0);
    logic [31:0] data;
    longint begun_hits;
    longint begun_beats;
    longint busy_hits;
    longint busy_beats;
    bit begun;
    bit busy_seen;
    int polls;
    longint start_cycle;
    longint start_hits;

    if (!groups_set)
      reg_write_word(MBIST_GROUPS, {27'd0, groups});
    mbist_zero_allowed = 1'b1;
    start_cycle = cycle;
    start_hits = hits_total;
    reg_write_word(CONTROL, 32'h2);

    begun = 1'b0;
    polls = 0;
    while (!begun && polls < 2000) begin
      reg_read_word(CONTROL, data);
      polls++;
      if (data[1] === 1'b0)
        begun = 1'b1;
    end
    if (!begun) begin
      fail("MBIST_START never cleared");
      status = 32'd0;
      return;
    end
    begun_hits = hits_total;
    begun_beats = beats_total;
    // the boundary is the distributor's, so the two input registers may hold hits of the next event
    if (expected.size() > 0)
      fail($sformatf("MBIST_START read 0 (test begun) with event %0d undelivered at beat %0d (start written at cycle %0d)",
                     expected[0].number, expected[0].beat, start_cycle));
    if (loading != null && loading.hits.size() > 2)
      fail($sformatf("MBIST_START read 0 (test begun) with %0d hits of event %0d accepted (start written at cycle %0d)",
                     loading.hits.size(), loading.number, start_cycle));
    note($sformatf("test begun: loading event %0d with %0d hits, %0d hits accepted since the start was written",
                   loading != null ? loading.number : -1, loading != null ? loading.hits.size() : 0,
                   hits_total - start_hits));

    busy_seen = 1'b0;
    polls = 0;
    do begin
      reg_read_word(STATUS, data);
      polls++;
      if (data[0] === 1'b0) begin
        if (data[2] !== 1'b1)
          fail($sformatf("STATUS %h during the memory test: MBIST_BUSY low", data));
        busy_seen = 1'b1;
        busy_hits = reg_request_hits;
        busy_beats = reg_request_beats;
        if (restart) begin
          reg_write_word(CONTROL, 32'h2);
          restart = 1'b0;
        end
      end
    end while (data[0] !== 1'b1 && polls < 5000);
    status = data;
    if (data[0] !== 1'b1) begin
      fail("MBIST_DONE never set");
      return;
    end
    if (data[2] !== 1'b0)
      fail($sformatf("STATUS %h: MBIST_BUSY still set with MBIST_DONE", data));
    if (busy_seen && (busy_hits != begun_hits || busy_beats != begun_beats))
      fail($sformatf("%0d hits and %0d beats passed the ports during the memory test",
                     busy_hits - begun_hits, busy_beats - begun_beats));
  endtask

  // instance path suffix of each macro, in macro index order
  function automatic string macro_path(input int index);
    string finder_macros[FINDER_MACROS];
    int position;
    finder_macros = '{"u_hit_store0", "u_hit_store1", "u_bin_table0", "u_bin_table1"};
    if (index < FINDER_MACROS)
      return {"u_finder.", finder_macros[index], ".u_macro"};
    position = (index - FINDER_MACROS) % TILE_MACROS;
    return $sformatf("u_tile%0d.%s.u_ram.u_macro", macro_group(index) - 1,
                     position < 2 ? $sformatf("g_feature[%0d]", position) :
                     position < 4 ? $sformatf("g_list[%0d]", position - 2) :
                                    $sformatf("g_acc[%0d]", position - 4));
  endfunction

  // stuck bit of the sweep: both values, and bits from each half of a tile word
  function automatic int sweep_bit(input int index);
    return (19 * index + 31) % macro_width(index);
  endfunction

  function automatic bit sweep_value(input int index);
    return bit'((index + index / 3) % 2);
  endfunction

  function automatic void plant_fault(input int index, input int bit_index, input bit value);
    gcb_fault_pkg::fault_macro = macro_path(index);
    gcb_fault_pkg::fault_bit = bit_index;
    gcb_fault_pkg::fault_value = value;
  endfunction

  function automatic void clear_fault();
    gcb_fault_pkg::fault_macro = "";
  endfunction

  // every enabled group against its fault-free signature, or faulty_group against faulty_signature
  task automatic check_signatures(input logic [4:0] groups, input int faulty_group,
                                  input logic [31:0] faulty_signature, input string what);
    logic [31:0] data;
    logic [31:0] want;
    for (int g = 0; g < 5; g++) begin
      if (!groups[g])
        continue;
      want = g == faulty_group ? faulty_signature : clean_signature(g);
      reg_read_word(MBIST_SIG0 + 8'(g), data);
      if (data !== want)
        fail($sformatf("%s: MBIST_SIG%0d %h, expected %h", what, g, data, want));
    end
  endtask

  // status and flags after a test in which exactly one macro failed
  task automatic check_mbist_fault(input logic [31:0] status, input int index, input string what);
    logic [31:0] data;
    if (status !== {18'd0, 6'(index), 8'h01})
      fail($sformatf("%s: STATUS %h, expected done, fail and MBIST_FAIL %0d", what, status, index));
    reg_read_word(MBIST_FAIL_LO, data);
    if (data !== (index < 32 ? 32'd1 << index : 32'd0))
      fail($sformatf("%s: MBIST_FAIL_LO %h with macro %0d failing", what, data, index));
    reg_read_word(MBIST_FAIL_HI, data);
    if (data !== (index >= 32 ? 32'd1 << (index - 32) : 32'd0))
      fail($sformatf("%s: MBIST_FAIL_HI %h with macro %0d failing", what, data, index));
  endtask

  // A group cannot finish in fewer cycles than its deepest macro's 20 operations per word.
  longint mbist_last_cycles;

  task automatic check_mbist_cycles(input logic [4:0] groups, input string what);
    logic [31:0] data;
    longint least;
    reg_read_word(MBIST_CYCLES, data);
    mbist_last_cycles = longint'(data);
    least = 0;
    for (int g = 0; g < 5; g++)
      if (groups[g])
        least += 20 * group_words(g);
    if (mbist_last_cycles < least || mbist_last_cycles >= 40000)
      fail($sformatf("%s: MBIST_CYCLES %0d, expected at least %0d and under 40000", what, mbist_last_cycles, least));
  endtask

  // The finder's four macros and the first of tile 0 are traced through a memory test.
  localparam int TRACED_MACROS = FINDER_MACROS + 1;

  // March C- as the specification gives it for one macro: the order of reads and writes, their addresses
  // and the words written
  function automatic gcb_fault_pkg::access_t make_access(input int index, input bit write, input int address,
                                                          input logic [63:0] data);
    gcb_fault_pkg::access_t access;
    access.macro = index;
    access.write = write;
    access.address = address;
    access.data = write ? data : '0;
    return access;
  endfunction

  function automatic void march_accesses(input int index, output gcb_fault_pkg::access_t want[$]);
    int words;
    logic [63:0] mask;
    want = {};
    words = macro_words(index);
    mask = macro_width(index) == 64 ? '1 : (64'd1 << macro_width(index)) - 64'd1;
    for (int background = 0; background < 2; background++) begin
      logic [63:0] zero;
      logic [63:0] one;
      zero = background != 0 ? 64'h5555_5555_5555_5555 & mask : 64'd0;
      one = ~zero & mask;
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < words; step++) begin
          int address;
          address = (element == 3 || element == 4) ? words - 1 - step : step;
          if (element != 0)
            want.push_back(make_access(index, 1'b0, address, '0));
          if (element == 0 || element == 2 || element == 4)
            want.push_back(make_access(index, 1'b1, address, zero));
          else if (element == 1 || element == 3)
            want.push_back(make_access(index, 1'b1, address, one));
        end
      end
    end
  endfunction

  function automatic string access_text(input gcb_fault_pkg::access_t access);
    if (!access.write)
      return $sformatf("read of %0d", access.address);
    return $sformatf("write of %h to %0d", access.data, access.address);
  endfunction

  task automatic trace_macros();
    string suffixes[$];
    for (int index = 0; index < TRACED_MACROS; index++)
      suffixes.push_back(macro_path(index));
    gcb_fault_pkg::trace_start(suffixes);
  endtask

  // Every access of the traced macros from the idle block to the end of a test: March C- alone for a
  // macro of a group that ran, nothing for the others. A collar leaves its macros idle before its start
  // and after its last read.
  task automatic check_march_trace(input logic [4:0] groups, input string what);
    gcb_fault_pkg::access_t traced[$];
    gcb_fault_pkg::trace_stop();
    gcb_fault_pkg::trace_read(traced);
    for (int index = 0; index < TRACED_MACROS; index++) begin
      gcb_fault_pkg::access_t want[$];
      gcb_fault_pkg::access_t seen[$];
      int first_wrong;
      if (groups[macro_group(index)])
        march_accesses(index, want);
      foreach (traced[k])
        if (traced[k].macro == index)
          seen.push_back(traced[k]);
      first_wrong = -1;
      for (int k = 0; k < want.size() && k < seen.size() && first_wrong < 0; k++)
        if (seen[k].write != want[k].write || seen[k].address != want[k].address || seen[k].data !== want[k].data)
          first_wrong = k;
      if (first_wrong < 0 && seen.size() != want.size())
        first_wrong = want.size() < seen.size() ? want.size() : seen.size();
      if (first_wrong >= 0)
        fail($sformatf("%s: %s saw %0d accesses where March C- makes %0d, first differing at access %0d: expected %s, seen %s",
                       what, macro_path(index), seen.size(), want.size(), first_wrong,
                       first_wrong < want.size() ? access_text(want[first_wrong]) : "none",
                       first_wrong < seen.size() ? access_text(seen[first_wrong]) : "none"));
    end
  endtask

  // One stuck bit in each macro in turn, with only its group enabled. The mask is written and the length of the
  // test checked once for each group, because a fault changes neither.
  task automatic run_fault_sweep();
    logic [31:0] status;
    string what;
    int group;
    bit first;
    for (int index = 0; index < MACROS; index++) begin
      group = macro_group(index);
      first = index == 0 || group != macro_group(index - 1);
      what = $sformatf("sweep, %s bit %0d stuck at %0d", macro_path(index), sweep_bit(index), sweep_value(index));
      if (first)
        reg_write_word(MBIST_GROUPS, 32'(1 << group));
      plant_fault(index, sweep_bit(index), sweep_value(index));
      if (index == FINDER_MACROS)
        trace_macros();
      run_mbist(5'(1 << group), status, 1'b1);
      clear_fault();
      if (index == FINDER_MACROS)
        check_march_trace(5'(1 << group), what);
      check_mbist_fault(status, index, what);
      check_signatures(5'(1 << group), group, SWEEP_SIGNATURE[index], what);
      if (first) begin
        check_mbist_cycles(5'(1 << group), what);
        note($sformatf("%s: macro %0d, MBIST_CYCLES %0d", what, index, mbist_last_cycles));
      end else begin
        note($sformatf("%s: macro %0d", what, index));
      end
    end
  endtask

  // runs

  task automatic run_workload();
    real lowest;
    longint interval;
    int events;
    commit_table(random_table(-128, 127));
    perf_clear();
    ready_percent = 100;
    res_last_cycles = {};

    // The crossbar breaks ties by a turn that steps every cycle from reset, and both figures move with its
    // phase when the hits start (607 to 609 cycles, 0.841 to 0.845 edges a cycle). The hits start at one
    // fixed phase, so that the figures do not depend on the length of the register accesses before them.
    while (cycle % 6 != 4)
      @(posedge clk);

    for (int k = 0; k < 6; k++)
      uniform_event(256, 0, 0);
    for (int k = 0; k < 4; k++)
      region_event(256, 0);
    events = 10;
    poll_event_count(24);
    wait_idle(40000);

    if (res_last_cycles.size() != events) begin
      fail($sformatf("%0d events delivered, expected %0d", res_last_cycles.size(), events));
    end else begin
      interval = (res_last_cycles[events-1] - res_last_cycles[1] + longint'(events) - 3) / (longint'(events) - 2);
      $display("FIGURE event_interval_cycles %0d", interval);
    end
    read_perf_edges("workload", lowest);
    $display("FIGURE tile_edges_per_cycle %0.4f", lowest);
    check_event_count("workload");
  endtask

  task automatic run_latency();
    logic [31:0] data;
    int largest;
    commit_table(random_table(-128, 127));
    ready_percent = 100;
    largest = 0;
    for (int k = 0; k < 4; k++) begin
      uniform_event(2, 0, 0);
      wait_idle(5000);
      reg_read_word(PERF_LATENCY, data);
      note($sformatf("PERF_LATENCY %h", data));
      for (int t = 0; t < 4; t++) begin
        if (data[8*t+5 +: 3] !== 3'd0)
          fail($sformatf("PERF_LATENCY %h: bits above field %0d set", data, t));
        if (int'(data[8*t +: 5]) > largest)
          largest = int'(data[8*t +: 5]);
      end
      if (data[4:0] == 0 || data[12:8] == 0)
        fail($sformatf("PERF_LATENCY %h: tiles 0 and 1 measured nothing", data));
      if (data[20:16] != 0 || data[28:24] != 0)
        fail($sformatf("PERF_LATENCY %h: tiles 2 and 3 hold no node of a two-hit event", data));
    end
    $display("FIGURE gather_latency_cycles %0d", largest);
    check_event_count("latency");
  endtask

  task automatic check_mbist_pass(input logic [31:0] status, input string what, input bit flags);
    if (status[1] !== 1'b1 || status[13:8] !== NO_FAIL || status[31:14] !== '0 || status[7:3] !== '0)
      fail($sformatf("%s: STATUS %h, expected pass and MBIST_FAIL 63", what, status));
    if (flags) begin
      reg_expect(MBIST_FAIL_LO, 32'd0, what);
      reg_expect(MBIST_FAIL_HI, 32'd0, what);
    end
  endtask

  task automatic run_mbist_test();
    logic [31:0] status;
    logic [31:0] data;
    logic [4:0] others;
    table_t weights;
    longint full_cycles;

    // both tables hold the same weights, and the shadow registers keep them through the tests
    weights = random_table(-128, 127);
    commit_table(weights);
    commit_shadow();
    ready_percent = 100;
    uniform_event(40, 0, 0);
    uniform_event(9, 0, 0);
    wait_idle(5000);

    reg_expect(MBIST_GROUPS, 32'h1F, "group mask after reset");
    trace_macros();
    run_mbist(5'h1F, status);
    check_march_trace(5'h1F, "first test");
    check_mbist_pass(status, "first test", 1'b1);
    check_mbist_cycles(5'h1F, "first test");
    full_cycles = mbist_last_cycles;
    check_signatures(5'h1F, -1, '0, "first test");
    $display("FIGURE mbist_cycles %0d", full_cycles);

    // traffic between tests
    commit_shadow();
    uniform_event(256, 0, 0);
    wait_idle(10000);

    // Planted fault: its group's signature as the model gives it, the others fault-free, so the same as in the
    // first test. A second start written during the test is ignored.
    plant_fault(FAULT_INDEX, FAULT_BIT, 1'b1);
    note($sformatf("fault planted in %s bit %0d", macro_path(FAULT_INDEX), FAULT_BIT));
    run_mbist(5'h1F, status, 1'b0, 1'b1);
    clear_fault();
    check_mbist_fault(status, FAULT_INDEX, "planted fault");
    check_signatures(5'h1F, macro_group(FAULT_INDEX), FAULT_SIGNATURE, "planted fault");
    check_mbist_cycles(5'h1F, "planted fault");
    reg_read_word(STATUS, data);
    if (data[2] !== 1'b0 || data[0] !== 1'b1)
      fail($sformatf("STATUS %h: the start written during the test ran", data));

    // the fault's group left out
    others = 5'h1F & ~(5'h1 << macro_group(FAULT_INDEX));
    plant_fault(FAULT_INDEX, FAULT_BIT, 1'b1);
    run_mbist(others, status);
    clear_fault();
    check_mbist_pass(status, "planted fault in a group left out", 1'b0);
    check_signatures(others, -1, '0, "planted fault in a group left out");

    run_fault_sweep();

    // traffic again
    uniform_event(100, 0, 0);
    wait_sent(10000);
    commit_table(random_table(-128, 127));
    mbist_zero_allowed = 1'b0;
    uniform_event(256, 1, 0);
    uniform_event(17, 0, 2);
    wait_idle(10000);
    check_event_count("after the memory tests");
  endtask

  task automatic run_sizes();
    int sizes[7];
    hit_t hits[$];
    sizes = '{1, 2, 3, 5, 8, 9, 256};
    ready_percent = 100;

    // negative features under positive weights: every maximum is negative
    commit_table(random_table(1, 127));
    foreach (sizes[k])
      uniform_event(sizes[k], 1, 0);
    wait_sent(10000);

    commit_table(random_table(-128, 127));
    foreach (sizes[k])
      uniform_event(sizes[k], k % 2, 1);

    // 300 hits with hit_last on the last only: the 256th hit ends the first event
    hits = {};
    for (int n = 0; n < 300; n++)
      hits.push_back(uniform_hit(1));
    queue_event(hits, 0, 1'b1);

    // hit_last on a 256th hit changes nothing
    uniform_event(256, 0, 0);
    uniform_event(3, 1, 0);
    foreach (sizes[k])
      uniform_event(sizes[k] == 256 ? 4 : sizes[k], 1, 0);
    for (int k = 0; k < 12; k++)
      uniform_event(1 + $urandom_range(70), k % 3, 0);
    uniform_event(63, 0, 0);
    uniform_event(64, 1, 0);
    uniform_event(65, 0, 0);
    uniform_event(255, 0, 0);
    wait_idle(30000);
    check_event_count("sizes");
  endtask

  task automatic run_stalls();
    commit_table(random_table(-128, 127));
    ready_percent = 100;

    // long stalls across event boundaries while hits keep coming
    for (int k = 0; k < 6; k++)
      uniform_event(k % 2 != 0 ? 256 : 1 + int'($urandom_range(255)), k % 3, 0);
    fork
      poll_event_count(20);
    join_none
    wait_cycles(700);
    ready_percent = 0;
    wait_cycles(900);
    ready_percent = 100;
    wait_cycles(150);
    ready_percent = 0;
    wait_cycles(400);
    ready_percent = 100;
    wait_cycles(60);
    ready_percent = 0;
    wait_cycles(300);
    ready_percent = 50;
    wait_cycles(800);
    ready_percent = 10;
    wait_cycles(600);
    ready_percent = 100;
    wait_idle(30000);

    // random ready, with hits spread out so that an event's arrival spans the event period
    ready_percent = 60;
    for (int k = 0; k < 3; k++)
      uniform_event(256, 0, 4);
    for (int k = 0; k < 6; k++)
      uniform_event(1 + $urandom_range(40), 0, 2);
    wait_idle(30000);
    ready_percent = 100;
    check_event_count("stalls");
  endtask

  // First hits are due one event period apart and wait while the block is not ready. The other hits
  // of an event are due at even steps after its first hit was taken, the last one window cycles later.
  task automatic run_arrival();
    int window;
    int events;
    hit_t hits[$];
    expected_event started[$];
    longint start;
    longint stalls_start;
    longint stalls;
    longint interval;
    int base;

    if (!$value$plusargs("window=%d", window))
      window = 550;
    if (window < MAX_HITS - 1) begin
      fail($sformatf("window %0d is shorter than one hit a cycle", window));
      return;
    end
    events = 8;
    commit_table(random_table(-128, 127));
    ready_percent = 100;
    res_last_cycles = {};

    for (int n = 0; n < events * MAX_HITS; n++)
      hits.push_back(uniform_hit(n / MAX_HITS % 3));

    start = cycle + 4;
    base = events_started;
    stalls_start = hit_stall_cycles;
    queue_hit(hits[0], 1'b0, start);
    for (int k = 0; k < events; k++) begin
      longint first;
      while (events_started <= base + k)
        @(negedge clk);
      started.push_back(loading);
      first = loading.first_cycle;
      for (int n = 1; n < MAX_HITS; n++)
        queue_hit(hits[k*MAX_HITS + n], n == MAX_HITS - 1, first + (longint'(n) * window + 127) / (MAX_HITS - 1));
      if (k + 1 < events)
        queue_hit(hits[(k+1)*MAX_HITS], 1'b0, start + longint'(k + 1) * EVENT_PERIOD);
    end
    wait_idle(40000);
    stalls = hit_stall_cycles - stalls_start;

    foreach (started[k])
      note($sformatf("event %0d: first hit due %0d, taken %0d, last hit %0d, res_last %0d", k,
                     longint'(k) * EVENT_PERIOD, started[k].first_cycle - start,
                     started[k].last_cycle - start, k < res_last_cycles.size() ? res_last_cycles[k] - start : -1));
    if (res_last_cycles.size() != events) begin
      fail($sformatf("%0d events delivered, expected %0d", res_last_cycles.size(), events));
    end else begin
      interval = (res_last_cycles[events-1] - res_last_cycles[1] + longint'(events) - 3) / (longint'(events) - 2);
      $display("FIGURE arrival_interval_cycles %0d", interval);
      $display("FIGURE arrival_stall_cycles %0d", stalls);

      // The source sends held hits back to back, so backpressure costs no interval and only the stall count
      // shows it. Without a stall the events keep the source's period, and the interval shows no more than
      // the latency of the last event against the second.
      if (stalls > 0)
        fail($sformatf("hits over %0d cycles: hit_ready low in %0d cycles of an offered hit, event interval %0d cycles",
                       window, stalls, interval));
    end
    check_event_count("arrival");
  endtask

  task automatic run_weights();
    table_t weights;
    table_t changed;
    logic [31:0] data;
    ready_percent = 90;
    commit_table(random_table(-128, 127));

    // commits in mid-traffic of short events
    for (int k = 0; k < 200; k++)
      uniform_event(4 + $urandom_range(40), k % 2, 0);
    for (int k = 0; k < 24; k++) begin
      weights = random_table(-128, 127);
      write_shadow(weights);
      if (k < 2)
        for (int j = 0; j < 4; j++)
          reg_expect(WEIGHT0 + 8'(j), weights[32*j +: 32], "shadow weight read back");
      request_commit();
      wait_commit_taken();
    end

    // A commit requested right after an event's first hit was accepted, while that hit waits for a
    // free finder half behind two full events. The event keeps the old table.
    wait_idle(30000);
    begin
      int target;
      int waited;
      target = events_started + 2;
      uniform_event(256, 0, 0);
      uniform_event(256, 0, 0);
      uniform_event(20, 0, 0);
      waited = 0;
      while (!(loading != null && loading.number == target) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      write_shadow(random_table(-128, 127));
      request_commit();
      wait_commit_taken();
    end

    // one weight rewritten while the commit is pending: the table taken holds either value
    weights = random_table(-128, 127);
    write_shadow(weights);
    request_commit();
    changed = weights;
    changed[8*5 +: 8] = weights[8*5 +: 8] == 8'h7F ? 8'h81 : weights[8*5 +: 8] + 8'd1;
    if (changed[8*5 +: 8] == 8'h00)
      changed[8*5 +: 8] = 8'h01;
    generation_other[generation_next] = changed;
    generation_has_other[generation_next] = 1'b1;
    reg_write_word(WEIGHT0 + 8'd1, changed[63:32]);
    shadow = changed;
    wait_commit_taken();
    for (int k = 0; k < 8; k++)
      uniform_event(4 + $urandom_range(40), 0, 0);
    request_commit();
    wait_commit_taken();
    wait_idle(30000);

    // A commit waits while an event in flight uses the other table, and writing 0 leaves it pending.
    // The third event cannot gather before the first drains, so it keeps its table in use.
    ready_percent = 0;
    for (int k = 0; k < 3; k++)
      uniform_event(30, 0, 0);
    wait_sent(4000);
    commit_table(random_table(-128, 127));
    write_shadow(random_table(-128, 127));
    request_commit();
    wait_cycles(1500);
    reg_read_word(CONTROL, data);
    if (data[0] !== 1'b1)
      fail($sformatf("CONTROL %h: commit taken while an event in flight used the other table", data));
    reg_write_word(CONTROL, 32'h0);
    reg_read_word(CONTROL, data);
    if (data[0] !== 1'b1)
      fail($sformatf("CONTROL %h: writing 0 cancelled the commit", data));
    uniform_event(20, 0, 0);
    wait_cycles(500);
    ready_percent = 100;
    wait_commit_taken();
    uniform_event(50, 0, 0);
    wait_idle(20000);
    check_event_count("weights");
  endtask

  task automatic run_onebank();
    int earlier[4];
    int total;
    ready_percent = 100;
    commit_table(random_table(-128, 127));

    earlier = bank_edges;
    one_bank_event(256);
    wait_sent(5000);
    if (expected.size() > 0) begin
      total = 0;
      for (int b = 0; b < 4; b++)
        total += bank_edges[b] - earlier[b];
      note($sformatf("one-bank event: bank 0 takes %0d of %0d edges", bank_edges[0] - earlier[0], total));
    end
    one_bin_event(256, 1, 2, 3);
    same_point_event(64);
    one_bank_event(100);
    one_bin_event(256, 3, 0, 0);
    region_event(256, 0);
    one_bank_event(256);
    wait_idle(40000);
    check_event_count("one bank");
  endtask

  // The timing run's stimulus comes from its own generator, so that it is the same in every simulator.
  int unsigned fixed_state;

  function automatic int unsigned fixed_next();
    fixed_state = fixed_state ^ (fixed_state << 13);
    fixed_state = fixed_state ^ (fixed_state >> 17);
    fixed_state = fixed_state ^ (fixed_state << 5);
    return fixed_state;
  endfunction

  function automatic hit_t fixed_hit();
    logic [127:0] features;
    logic [31:0] place;
    for (int j = 0; j < 4; j++)
      features[32*j +: 32] = fixed_next();
    place = fixed_next();
    return make_hit(place[7:0], place[15:8], place[23:16], features);
  endfunction

  function automatic void fixed_event(input int count, input longint due);
    for (int n = 0; n < count; n++)
      queue_hit(fixed_hit(), n == count - 1, due);
  endfunction

  // cycle of each event's res_last from the start of the timing run, as the RTL of commit af46706 gave it
  localparam int TIMING_EVENTS = 24;
  localparam int TIMING_LAST [TIMING_EVENTS] = '{
    39, 340, 641, 942, 1243, 1562, 1872, 2182,
    2492, 2895, 3299, 3701, 4104, 4508, 4937, 5337,
    5741, 6144, 6549, 6951, 8811, 9397, 9488, 9513
  };

  // Fixed events at fixed cycles, each res_last against the cycle the design gave it. Small events into the
  // idle block, at every phase of the crossbar's tie-break turn, then full events back to back.
  task automatic run_timing();
    table_t weights;
    longint start;
    longint due;
    string seen;
    int first_wrong;

    fixed_state = 32'h2545_F491;
    for (int j = 0; j < 16; j++) begin
      logic [7:0] w;
      w = 8'(fixed_next());
      weights[8*j +: 8] = w == 8'd0 ? 8'd1 : w;
    end
    commit_table(weights);
    ready_percent = 100;
    res_last_cycles = {};

    // the turn steps every cycle from the core reset, so the start is taken at one phase of it
    start = (cycle / 6 + 20) * 6;
    due = start;
    for (int k = 0; k < 8; k++) begin
      fixed_event(k < 5 ? 1 : k - 3, due);
      due += 301;
    end
    for (int k = 0; k < 12; k++) begin
      fixed_event(k < 6 ? 5 : 8, due);
      due += 403;
    end
    fixed_event(256, due);
    fixed_event(256, due);
    fixed_event(40, due);
    fixed_event(9, due);
    wait_idle(40000);

    if (res_last_cycles.size() != TIMING_EVENTS) begin
      fail($sformatf("timing: %0d events delivered, expected %0d", res_last_cycles.size(), TIMING_EVENTS));
      return;
    end
    seen = "";
    first_wrong = -1;
    foreach (res_last_cycles[k]) begin
      seen = {seen, $sformatf(" %0d", res_last_cycles[k] - start)};
      if (res_last_cycles[k] - start != longint'(TIMING_LAST[k]) && first_wrong < 0)
        first_wrong = k;
    end
    if (first_wrong >= 0)
      fail($sformatf("timing: res_last of event %0d at cycle %0d, expected %0d; all events:%s",
                     first_wrong, res_last_cycles[first_wrong] - start, TIMING_LAST[first_wrong], seen));
    check_event_count("timing");
  endtask

  // The core lets go of a request once the request, dropped half a reg_clk cycle after reg_ack rose, has
  // passed its synchronizer. A reset that falls later meets no part of the access, so a sweep stops there.
  function automatic bit reset_after_access();
    return core_reset_fall > reg_ack_time + REG_PERIOD + 8.0 * clk_period;
  endfunction

  // An access that met a core reset must show the state before the reset when its timing proves the
  // core took it before the reset acted, and the state after when it proves later. The port registers
  // the request half a reg_clk period after it rises and the core synchronizes it in two flip-flops.
  // The acknowledge needs two to three reg_clk edges back. Margins of a few clk cycles cover the rest.
  function automatic int reset_order(input real reset_fall, input real reset_rise);
    real reset_acts;
    real earliest_take;
    real latest_take;
    reset_acts = reset_fall + 4.0 * clk_period;
    earliest_take = reg_request_time + REG_PERIOD / 2.0 + 2.0 * clk_period;
    latest_take = reg_request_time + REG_PERIOD / 2.0 + 6.0 * clk_period;
    if (latest_take < reset_acts || reg_ack_time - REG_PERIOD + clk_period < reset_fall + 3.0 * clk_period)
      return -1;
    if (earliest_take > reset_acts + clk_period || reg_ack_time - 3.0 * REG_PERIOD > reset_rise + 5.0 * clk_period)
      return 1;
    return 0;
  endfunction

  task automatic run_resets();
    logic [31:0] data;
    int order;
    int sweep_counts[3];
    table_t weights;
    ready_percent = 100;

    // core reset alone in mid-traffic, a read pending at its end and a hit offered right after
    commit_table(random_table(-128, 127));
    for (int k = 0; k < 5; k++)
      uniform_event(k == 2 ? 256 : 100, 0, 0);
    wait_cycles(900);

    // the request reaches the core while the reset holds it, so it is taken afterwards
    fork
      begin
        reg_read_word(WEIGHT0, data);
        if (data !== 32'd0)
          fail($sformatf("WEIGHT0 %h read pending across the core reset", data));
      end
      begin
        wait_request();
        repeat (7) @(negedge clk);
        core_reset(8);
      end
    join

    // the driver kept offering its hit, so the first hit after the reset was offered at once
    uniform_event(5, 0, 0);
    wait_sent(20000);
    commit_table(random_table(-128, 127));
    uniform_event(256, 1, 0);
    uniform_event(30, 0, 0);
    wait_idle(20000);
    check_event_count("after the core reset");

    // Core reset with nothing in flight. It ends just before a falling reg_clk edge, so that the
    // register request rises in the first reg_clk cycle after it, and the hit is offered from two
    // cycles before its end.
    begin
      hit_t hits[$];
      for (int n = 0; n < 40; n++)
        hits.push_back(uniform_hit(0));
      @(negedge reg_clk);
      fork
        begin
          #(REG_PERIOD - 10.0 * clk_period);
          core_reset(8);
        end
        begin
          #(REG_PERIOD - 10.0 * clk_period);
          repeat (7) @(negedge clk);
          queue_event(hits, 0, 1'b1);
        end
        begin
          reg_read_word(STATUS, data);
          if ((data & STATUS_IDLE_MASK) !== 32'd0)
            fail($sformatf("STATUS %h after the core reset", data));
        end
      join
      if (reg_request_time < core_reset_rise || reg_request_time > core_reset_rise + 2.0 * clk_period)
        note($sformatf("request raised %0.2f ns after the core reset ended", reg_request_time - core_reset_rise));
      wait_sent(10000);
      commit_table(random_table(-128, 127));
    end

    // register port reset alone, in each reg_clk cycle of a write held across it
    uniform_event(256, 0, 0);
    uniform_event(256, 0, 0);
    for (int k = 0; k < 9; k++) begin
      logic [31:0] value;
      value = $urandom;
      fork
        reg_write_word(WEIGHT0 + 8'd1, value);
        begin
          wait_request();
          repeat (k) @(negedge reg_clk);
          reg_port_reset(4);
        end
      join
      reg_expect(WEIGHT0 + 8'd1, value, "write held across a register port reset");
      shadow[63:32] = value;
    end

    // register port reset with the request dropped, then a request in the first cycle after it
    for (int k = 0; k < 6; k++) begin
      reg_write = 1'b1;
      reg_addr = WEIGHT0 + 8'd2;
      reg_wdata = 32'hC0DE0000 + k;
      @(negedge reg_clk);
      reg_req = 1'b1;
      repeat (k) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_write = 1'b0;
      reg_addr = WEIGHT0 + 8'd2;
      reg_req = 1'b1;
      begin
        int waited;
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 500);
        if (reg_ack !== 1'b1)
          fail("no reg_ack for a request raised in the first cycle after the register port reset");
        data = reg_rdata;
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b0 && waited < 500);
      end
      if (k >= 2 && data !== 32'hC0DE0000 + k)
        fail($sformatf("WEIGHT2 %h after a write taken before the register port reset", data));
    end
    wait_idle(20000);
    check_event_count("after the register port resets");

    // both resets together, hit and request right after
    uniform_event(256, 0, 0);
    uniform_event(100, 0, 0);
    wait_cycles(700);
    fork
      core_reset(8);
      reg_port_reset(4);
    join
    uniform_event(50, 0, 0);
    reg_read_word(WEIGHT0, data);
    if (data !== 32'd0)
      fail($sformatf("WEIGHT0 %h right after both resets", data));
    wait_sent(20000);
    commit_table(random_table(-128, 127));
    uniform_event(256, 0, 0);
    wait_idle(20000);
    check_event_count("after both resets");

    // core reset in each cycle of a register read and of a write, for as long as the core holds the access
    weights = random_table(-128, 127);
    sweep_counts = '{0, 0, 0};
    for (int k = 0; k < reset_sweep_cycles; k++) begin
      logic [31:0] value;
      value = weights[31:0] ^ 32'(k * 32'h01010101);
      reg_write_word(WEIGHT0, value);
      fork
        reg_read_word(WEIGHT0, data);
        begin
          wait_request();
          repeat (k) @(negedge clk);
          core_reset(8);
        end
      join
      order = reset_order(core_reset_fall, core_reset_rise);
      sweep_counts[order + 1]++;
      if (order < 0 && data !== value)
        fail($sformatf("read met a core reset %0d cycles after the request: %h, expected %h read before it", k, data, value));
      else if (order > 0 && data !== 32'd0)
        fail($sformatf("read met a core reset %0d cycles after the request: %h, expected 0 read after it", k, data));
      else if (data !== value && data !== 32'd0)
        fail($sformatf("read met a core reset %0d cycles after the request: %h", k, data));
      if (reset_after_access())
        break;
    end
    note($sformatf("reads under a core reset: %0d taken before it, %0d after it, %0d either", sweep_counts[0],
                   sweep_counts[2], sweep_counts[1]));
    sweep_counts = '{0, 0, 0};
    for (int k = 0; k < reset_sweep_cycles; k++) begin
      bit past;
      fork
        reg_write_word(MBIST_GROUPS, 32'h3);
        begin
          wait_request();
          repeat (k) @(negedge clk);
          core_reset(8);
        end
      join
      order = reset_order(core_reset_fall, core_reset_rise);
      sweep_counts[order + 1]++;
      past = reset_after_access();
      reg_read_word(MBIST_GROUPS, data);
      if (order < 0 && data !== 32'h1F)
        fail($sformatf("write met a core reset %0d cycles after the request and ran again: MBIST_GROUPS %h", k, data));
      else if (order > 0 && data !== 32'h3)
        fail($sformatf("write met a core reset %0d cycles after the request and was lost: MBIST_GROUPS %h", k, data));
      else if (data !== 32'h3 && data !== 32'h1F)
        fail($sformatf("write met a core reset %0d cycles after the request: MBIST_GROUPS %h", k, data));
      if (past)
        break;
    end
    note($sformatf("writes under a core reset: %0d taken before it, %0d after it, %0d either", sweep_counts[0],
                   sweep_counts[2], sweep_counts[1]));

    // traffic after the sweep
    commit_table(random_table(-128, 127));
    uniform_event(256, 0, 0);
    uniform_event(7, 1, 0);
    wait_idle(20000);
    check_event_count("after the reset sweep");
  endtask

  task automatic run_mbist_traffic();
    logic [31:0] status;
    table_t weights;
    ready_percent = 100;
    weights = random_table(-128, 127);
    commit_table(weights);
    commit_shadow();

    // Start in mid-traffic, with hits offered throughout. The test covers the finder's group alone, which
    // overwrites the hit store while the input buffer holds hits.
    for (int k = 0; k < 4; k++)
      uniform_event(k == 1 ? 256 : 120, 0, 0);
    uniform_event(256, 0, 0);
    uniform_event(60, 0, 0);
    wait_cycles(1100);
    run_mbist(5'h01, status);
    check_mbist_pass(status, "test in mid-traffic", 1'b1);
    check_signatures(5'h01, -1, '0, "test in mid-traffic");
    wait_sent(40000);

    // commit and start in one write: both are taken
    mbist_zero_allowed = 1'b0;
    weights = random_table(-128, 127);
    commit_table(weights);
    commit_shadow();
    uniform_event(200, 0, 0);
    uniform_event(256, 1, 0);
    uniform_event(90, 0, 0);
    wait_cycles(400);
    write_shadow(random_table(-128, 127));
    generation_next = new_generation(shadow);
    commit_pending = 1'b1;
    mbist_zero_allowed = 1'b1;
    reg_write_word(MBIST_GROUPS, 32'h02);
    reg_write_word(CONTROL, 32'h3);
    begin
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read_word(STATUS, data);
        polls++;
      end while (data[0] !== 1'b1 && polls < 5000);
      if (data[0] !== 1'b1 || data[1] !== 1'b1)
        fail($sformatf("STATUS %h after a test started with a commit", data));
    end
    check_signatures(5'h02, -1, '0, "test started with a commit");
    wait_commit_taken();
    wait_sent(40000);
    commit_table(random_table(-128, 127));
    mbist_zero_allowed = 1'b0;
    uniform_event(256, 0, 0);
    uniform_event(11, 1, 0);
    wait_idle(20000);
    check_event_count("memory test in mid-traffic");
  endtask

  task automatic read_case(input string name, output hit_t hits[$], output bit lasts[$], output table_t weights,
                           output beat_t beats[$], output bit beat_lasts[$], output bit found);
    int fd;
    string line;
    logic [151:0] hit;
    int last;
    int w[16];
    logic [191:0] beat;
    found = 1'b0;
    hits = {};
    lasts = {};
    weights = '0;
    beats = {};
    beat_lasts = {};

    fd = $fopen({"tests/cases/", name, ".weights"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no weights file", name));
      return;
    end
    void'($fgets(line, fd));
    if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", w[0], w[1], w[2], w[3], w[4], w[5],
                w[6], w[7], w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15]) != 16)
      fail($sformatf("case %s: weights line unreadable", name));
    for (int j = 0; j < 16; j++)
      weights[8*j +: 8] = w[j][7:0];
    $fclose(fd);

    fd = $fopen({"tests/cases/", name, ".hits"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no hits file", name));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%h %d", hit, last) == 2) begin
        hits.push_back(hit);
        lasts.push_back(last != 0);
      end
    end
    $fclose(fd);

    fd = $fopen({"tests/cases/", name, ".beats"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no beats file", name));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%h %d", beat, last) == 2) begin
        beats.push_back(beat);
        beat_lasts.push_back(last != 0);
      end
    end
    $fclose(fd);
    found = hits.size() > 0;
  endtask

  // the bench's own prediction of a case, against the reference model's beats
  function automatic void check_case_model(input string name, input hit_t hits[$], input bit lasts[$],
                                           input table_t weights, input beat_t beats[$], input bit beat_lasts[$]);
    hit_t event_hits[$];
    list_t lists[$];
    record_t records[$];
    int beat;
    int mismatches;
    beat = 0;
    mismatches = 0;
    foreach (hits[n]) begin
      event_hits.push_back(hits[n]);
      if (lasts[n] || event_hits.size() == MAX_HITS) begin
        neighbor_lists(event_hits, lists);
        event_records(event_hits, lists, weights, records);
        foreach (records[m]) begin
          for (int half = 0; half < 2; half++) begin
            beat_t want;
            want = half != 0 ? records[m][383:192] : records[m][191:0];
            if (beat >= beats.size() || beats[beat] !== want
                || beat_lasts[beat] !== (half == 1 && m == records.size() - 1))
              mismatches++;
            beat++;
          end
        end
        event_hits = {};
      end
    end
    if (beat != beats.size())
      fail($sformatf("case %s: the bench predicts %0d beats, the reference %0d", name, beat, beats.size()));
    if (mismatches > 0)
      fail($sformatf("case %s: the bench's prediction differs from the reference in %0d beats", name, mismatches));
  endfunction

  // The cases follow each other without waiting for results. A case's weights go to the shadow registers while
  // the case before it is sent, and its commit waits until all of that case's hits were taken, so no event
  // meets the other case's table.
  task automatic run_cases();
    string names[$];
    hit_t hits[$];
    bit lasts[$];
    table_t weights;
    beat_t beats[$];
    bit beat_lasts[$];
    bit found;
    names = '{"size1", "size2", "size3", "size5", "size8", "size9", "size256", "size300", "short_events",
              "negative", "one_bin", "ties", "regions", "saturate", "workload"};
    ready_percent = 100;
    file_beats = {};
    file_last = {};
    file_case = {};
    file_check = 1'b1;
    foreach (names[k]) begin
      read_case(names[k], hits, lasts, weights, beats, beat_lasts, found);
      if (!found)
        continue;
      check_case_model(names[k], hits, lasts, weights, beats, beat_lasts);
      write_shadow(weights);
      wait_sent(40000);
      commit_shadow();
      foreach (beats[b]) begin
        file_beats.push_back(beats[b]);
        file_last.push_back(beat_lasts[b]);
        file_case.push_back(names[k]);
      end
      ready_percent = (k % 3 == 2) ? 70 : 100;
      foreach (hits[n]) begin
        send_data.push_back(hits[n]);
        send_last.push_back(lasts[n]);
        send_gap.push_back(k % 4 == 3 ? int'($urandom_range(2)) : 0);
        send_due.push_back(0);
      end
      note($sformatf("case %s: %0d hits", names[k], hits.size()));
    end
    wait_idle(40000);
    file_check = 1'b0;
    if (file_beats.size() != 0)
      fail($sformatf("%0d reference beats of case %s and later never came", file_beats.size(), file_case[0]));
    ready_percent = 100;
    check_event_count("cases");
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [7:0] mapped[$];
    logic [31:0] reset_value[$];
    bit writable[$];
    table_t weights;

    mapped = '{CONTROL, STATUS, MBIST_GROUPS, EVENT_COUNT, 8'h04, 8'h05, 8'h06, 8'h07, MBIST_FAIL_LO,
               MBIST_FAIL_HI, MBIST_CYCLES, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19, 8'h1A, 8'h1B,
               8'h1C, 8'h1D, 8'h1E, 8'h1F, PERF_LATENCY};
    foreach (mapped[k]) begin
      reset_value.push_back(mapped[k] == MBIST_GROUPS ? 32'h1F : 32'h0);
      writable.push_back(mapped[k] == MBIST_GROUPS || (mapped[k] >= 8'h04 && mapped[k] <= 8'h07));
    end

    // Reset values, read after all ones were written to every read-only register. A wrong reset value and a
    // write that was taken fail the same read.
    foreach (mapped[k])
      if (!writable[k] && mapped[k] != CONTROL)
        reg_write_word(mapped[k], 32'hFFFFFFFF);
    foreach (mapped[k])
      reg_expect(mapped[k], reset_value[k], "reset value, after writes to the read-only registers",
                 mapped[k] == STATUS ? STATUS_IDLE_MASK : 32'hFFFF_FFFF);

    // read-write registers and their widths
    for (int j = 0; j < 4; j++) begin
      reg_write_word(WEIGHT0 + 8'(j), 32'hFFFFFFFF);
      reg_expect(WEIGHT0 + 8'(j), 32'hFFFFFFFF, "weight register");
      reg_write_word(WEIGHT0 + 8'(j), 32'h5A3C_A5C3 ^ (j * 32'h11111111));
    end
    for (int j = 0; j < 4; j++)
      reg_expect(WEIGHT0 + 8'(j), 32'h5A3C_A5C3 ^ (j * 32'h11111111), "weight register");
    reg_write_word(MBIST_GROUPS, 32'hFFFFFFFF);
    reg_expect(MBIST_GROUPS, 32'h1F, "group mask width");
    reg_write_word(MBIST_GROUPS, 32'hFFFFFFEA);
    reg_expect(MBIST_GROUPS, 32'h0A, "group mask");

    // control bits
    reg_write_word(CONTROL, 32'hFFFFFFF8);
    reg_expect(CONTROL, 32'h0, "CONTROL after writing unlisted bits");
    wait_cycles(200);
    reg_expect(STATUS, 32'h0, "STATUS after writing unlisted CONTROL bits", STATUS_IDLE_MASK);
    reg_write_word(CONTROL, 32'h4);
    reg_expect(CONTROL, 32'h0, "PERF_CLEAR reads 0");

    // unmapped addresses read 0 and ignore writes, aliases above the map included
    for (int a = 0; a < 256; a++) begin
      bit listed;
      bit alias_of_listed;
      bit alias_of_writable;
      listed = 1'b0;
      alias_of_listed = 1'b0;
      alias_of_writable = 1'b0;
      foreach (mapped[k]) begin
        if (mapped[k] == 8'(a))
          listed = 1'b1;
        if (mapped[k] == 8'(a & 8'h3F)) begin
          alias_of_listed = 1'b1;
          alias_of_writable = writable[k] || mapped[k] == CONTROL;
        end
      end
      if (listed)
        continue;
      if (a < 64 || alias_of_writable || a == 255)
        reg_write_word(8'(a), 32'hFFFFFFFF);
      if (a < 64 || alias_of_listed || a == 255)
        reg_expect(8'(a), 32'h0, "unmapped address");
    end
    for (int j = 0; j < 4; j++)
      reg_expect(WEIGHT0 + 8'(j), 32'h5A3C_A5C3 ^ (j * 32'h11111111), "weight register after unmapped writes");
    reg_expect(MBIST_GROUPS, 32'h0A, "group mask after unmapped writes");
    reg_expect(CONTROL, 32'h0, "CONTROL after unmapped writes");
    reg_expect(STATUS, 32'h0, "STATUS after unmapped writes", STATUS_IDLE_MASK);

    // a test of no group ends at once and passes
    reg_write_word(MBIST_GROUPS, 32'h0);
    reg_write_word(CONTROL, 32'h2);
    wait_cycles(300);
    reg_read_word(STATUS, data);
    if (data !== {18'd0, NO_FAIL, 8'h03})
      fail($sformatf("STATUS %h after a test of no group", data));
    reg_write_word(MBIST_GROUPS, 32'h1F);

    // commit, traffic and counters
    weights = random_table(-128, 127);
    write_shadow(weights);
    request_commit();
    wait_commit_taken();
    ready_percent = 100;
    uniform_event(3, 0, 0);
    uniform_event(256, 0, 0);
    uniform_event(1, 0, 0);
    wait_idle(10000);
    reg_expect(EVENT_COUNT, 32'd3, "EVENT_COUNT after three events");
    for (int t = 0; t < 4; t++)
      reg_expect(PERF_EDGES0 + 8'(t), 32'(edges_expected[t]), "PERF_EDGES after reset");
    reg_write_word(CONTROL, 32'h4);
    edges_expected = '{0, 0, 0, 0};
    for (int t = 0; t < 4; t++) begin
      reg_expect(PERF_EDGES0 + 8'(t), 32'd0, "PERF_EDGES after PERF_CLEAR");
      reg_expect(PERF_BUSY0 + 8'(t), 32'd0, "PERF_BUSY after PERF_CLEAR");
    end
    reg_expect(PERF_LATENCY, 32'd0, "PERF_LATENCY after PERF_CLEAR");
    uniform_event(9, 0, 0);
    wait_idle(10000);
    reg_expect(EVENT_COUNT, 32'd4, "EVENT_COUNT after four events");
    for (int t = 0; t < 4; t++)
      reg_expect(PERF_EDGES0 + 8'(t), 32'(edges_expected[t]), "PERF_EDGES after a cleared count");
  endtask

  // main
  initial begin
    longint started;
    // The design's assertions are guarded by its own registered resets, which start at random in a gate-level
    // run, so they are held off until the start-up reset below has reached every unit.
    $assertoff;
    errors = 0;
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    cycle = 0;
    outputs_judged = 1'b0;
    watchdog_cycles = 0;
    events_started = 0;
    events_finished = 0;
    last_generation_seen = 0;
    res_last_count = 0;
    hits_total = 0;
    beats_total = 0;
    edges_expected = '{0, 0, 0, 0};
    bank_edges = '{0, 0, 0, 0};
    generation = new_generation(ZERO_TABLE);
    generation_next = generation;
    commit_pending = 1'b0;
    mbist_zero_allowed = 1'b0;
    shadow = '0;
    file_check = 1'b0;
    loading = null;
    core_low_count = 0;
    core_high_count = 0;
    core_reset_seen = 1'b0;
    reset_drops = 0;
    reg_low_count = 0;
    reg_high_count = 0;
    reg_reset_seen = 1'b0;
    hit_taken = 1'b0;
    hit_stall_cycles = 0;
    stream_rule_reset = 1'b1;
    ready_percent = 100;
    reset_sweep_cycles = 170;
    core_reset_fall = 0.0;
    core_reset_rise = 0.0;
    reg_port_free = -1.0;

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

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end
    void'($value$plusargs("sweep=%d", reset_sweep_cycles));
    $display("run %s, clk period %0.4f ns", test_name, clk_period);

    case (test_name)
      "mbist": watchdog_cycles = 500000;
      "resets": watchdog_cycles = 400000;
      "regs": watchdog_cycles = 200000;
      default: watchdog_cycles = 150000;
    endcase

    // start-up reset, longer than the minimum
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    outputs_judged = 1'b1;
    repeat (3) @(posedge reg_clk);
    started = cycle;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "mbist": run_mbist_test();
      "sizes": run_sizes();
      "stalls": run_stalls();
      "arrival": run_arrival();
      "weights": run_weights();
      "resets": run_resets();
      "mbist_traffic": run_mbist_traffic();
      "cases": run_cases();
      "onebank": run_onebank();
      "regs": run_regs();
      "timing": run_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(40000);
    if (expected.size() != 0 || loading != null)
      fail("events outstanding at the end");
    $display("run %s: %0d events checked, %0d hits, %0d beats, %0d events dropped by resets, %0d cycles",
             test_name, events_finished, hits_total, beats_total, reset_drops, cycle - started);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
