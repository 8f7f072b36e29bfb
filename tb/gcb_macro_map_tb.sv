`timescale 1ns / 100fs

module gcb_macro_map_tb;

  localparam int MACROS = 44;
  localparam int GROUPS = 5;
  localparam int MBIST_LIMIT = 40000;
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] MBIST_GROUPS = 8'h02;
  localparam logic [7:0] MBIST_FAIL_LO = 8'h08;
  localparam logic [7:0] MBIST_FAIL_HI = 8'h09;

  localparam real CLK_PERIOD = 0.9596;
  localparam real REG_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 10.0;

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

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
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

  longint cycle;
  longint watchdog;
  int failures;
  bit netlist;

  always @(posedge clk) begin
    cycle++;
    if (watchdog > 0 && cycle > watchdog) begin
      check(1'b0, $sformatf("run finished within %0d clk cycles", watchdog));
      finish();
    end
  end

  function automatic void check(input bit ok, input string what);
    if (!ok)
      failures++;
    $display("%s %s", ok ? "PASS" : "FAIL", what);
  endfunction

  function automatic void finish();
    if (netlist)
      $display("NETSIM END %0d failed", failures);
    else
      $display("BENCH END %0d failed", failures);
    if (failures > 0)
      $fatal(1, "%0d checks failed", failures);
    $finish;
  endfunction

  // register port, four-phase, inputs changed on the falling edge of reg_clk
  bit reg_lost;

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
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    reg_lost |= (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    reg_lost |= (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // the map, one row a macro
  typedef string fields_t[$];

  typedef struct {
    int    index;
    int    group;
    string netlist_path;
    string rtl_path;
    string cell_name;
    string flag_register;
    int    flag_bit;
  } macro_t;

  macro_t map[$];

  function automatic fields_t split(input string line);
    fields_t fields;
    string text;
    text = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == ",") begin
        fields.push_back(text);
        text = "";
      end else if (line[i] != 8'd10 && line[i] != 8'd13) begin
        text = {text, line.substr(i, i)};
      end
    end
    fields.push_back(text);
    return fields;
  endfunction

  // word width of a cell, from its name (fakeram7_64x28)
  function automatic int cell_width(input string name);
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == "x")
        return name.substr(i + 1, name.len() - 1).atoi();
    return 0;
  endfunction

  // one field of a row, by the name of its column in the header
  function automatic string field(input fields_t header, input fields_t fields, input string name);
    foreach (header[i])
      if (header[i] == name && i < fields.size())
        return fields[i];
    return "";
  endfunction

  task automatic read_map(input string path, output bit ok);
    int file;
    string line;
    fields_t header;
    fields_t fields;
    bit seen[MACROS];
    bit sound;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("map %s opened", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = split(line);
      if (header.size() == 0)
        header = fields;
      else
        map.push_back('{index: field(header, fields, "index").atoi(), group: field(header, fields, "group").atoi(),
                        netlist_path: field(header, fields, "instance"), rtl_path: field(header, fields, "rtl_path"),
                        cell_name: field(header, fields, "cell"),
                        flag_register: field(header, fields, "flag_register"),
                        flag_bit: field(header, fields, "flag_bit").atoi()});
    end
    $fclose(file);

    // a missing column leaves its fields empty, which fails here or at the fault
    sound = map.size() == MACROS;
    foreach (seen[i])
      seen[i] = 1'b0;
    foreach (map[r]) begin
      if (map[r].index < 0 || map[r].index >= MACROS || seen[map[r].index] || map[r].group < 0 ||
          map[r].group >= GROUPS || !(map[r].flag_register inside {"MBIST_FAIL_LO", "MBIST_FAIL_HI"}) ||
          map[r].flag_bit < 0 || map[r].flag_bit > 31 || cell_width(map[r].cell_name) <= 0)
        sound = 1'b0;
      else
        seen[map[r].index] = 1'b1;
    end
    check(sound, $sformatf("map %s lists %0d macros, indices 0 to %0d once each", path, map.size(), MACROS - 1));
    ok = sound;
  endtask

  // the fault package names paths with dots at every level
  function automatic string dotted(input string path);
    string name;
    name = path;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "/")
        name[i] = ".";
    return name;
  endfunction

  task automatic run_macro(input macro_t row);
    string path;
    string what;
    int stuck_bit;
    bit stuck_value;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] want_low;
    logic [31:0] want_high;
    longint started;
    int reached;
    int read;
    string where;

    path = netlist ? row.netlist_path : row.rtl_path;
    stuck_bit = (19 * row.index) % cell_width(row.cell_name);
    stuck_value = 1'(row.index % 2);
    what = $sformatf("macro %0d (%s, group %0d, bit %0d stuck at %0d)", row.index, path, row.group, stuck_bit,
                     stuck_value);
    $display("note: %s", what);

    gcb_fault_pkg::answers.delete();
    gcb_fault_pkg::fault_macro = dotted(path);
    gcb_fault_pkg::fault_bit = stuck_bit;
    gcb_fault_pkg::fault_value = stuck_value;
    reg_write_word(MBIST_GROUPS, 32'(1) << row.group);
    reg_write_word(CONTROL, 32'h2);
    started = cycle;
    do
      reg_read_word(STATUS, status);
    while (status[0] !== 1'b1 && cycle - started < 3 * MBIST_LIMIT);

    // the package keeps one answer for every macro read since the fault was planted
    reached = 0;
    read = 0;
    where = "";
    foreach (gcb_fault_pkg::answers[name]) begin
      read++;
      if (gcb_fault_pkg::answers[name]) begin
        reached++;
        where = {where, " ", name};
      end
    end
    gcb_fault_pkg::fault_macro = "";

    reg_read_word(MBIST_FAIL_LO, low);
    reg_read_word(MBIST_FAIL_HI, high);
    want_low = row.flag_register == "MBIST_FAIL_LO" ? 32'(1) << row.flag_bit : 32'd0;
    want_high = row.flag_register == "MBIST_FAIL_HI" ? 32'(1) << row.flag_bit : 32'd0;

    check(reached == 1, $sformatf("macro %0d fault: planted in %0d of the %0d macros read:%s", row.index, reached, read,
                                  where));
    check(status[0] === 1'b1 && status[1] === 1'b0,
          $sformatf("macro %0d status: STATUS %h, MBIST_DONE %b, MBIST_PASS %b, %0d cycles from the start", row.index,
                    status, status[0], status[1], cycle - started));
    check(status[13:8] === 6'(row.index),
          $sformatf("macro %0d index: MBIST_FAIL %0d, map %0d", row.index, status[13:8], row.index));
    check(low === want_low && high === want_high,
          $sformatf("macro %0d flags: MBIST_FAIL_HI %h MBIST_FAIL_LO %h, map %s bit %0d alone", row.index, high, low,
                    row.flag_register, row.flag_bit));
  endtask

  function automatic bit chosen(input string list, input int index);
    fields_t values;
    if (list == "all")
      return 1'b1;
    values = split(list);
    foreach (values[i])
      if (values[i].len() > 0 && values[i].atoi() == index)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    string list;
    bit ok;
    int waited;
    int runs;

    failures = 0;
    cycle = 0;
    watchdog = 0;
    reg_lost = 1'b0;
    netlist = $test$plusargs("netlist");
    if (!$value$plusargs("map=%s", path))
      path = "doc/macro_map.csv";
    if (!$value$plusargs("macros=%s", list))
      list = "all";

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
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    read_map(path, ok);
    if (!ok)
      finish();
    runs = 0;
    foreach (map[r])
      runs += int'(chosen(list, map[r].index));
    check(runs > 0, $sformatf("macros %s: %0d in the map", list, runs));
    if (runs == 0)
      finish();
    watchdog = 5000 + 12000 * runs;

    // both resets from one falling edge of clk
    repeat (4) @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (2 * RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (2 * REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    waited = 0;
    while (hit_ready !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(hit_ready === 1'b1, "hit_ready high after the resets");

    for (int index = 0; index < MACROS; index++)
      foreach (map[r])
        if (map[r].index == index && chosen(list, index))
          run_macro(map[r]);
    check(!reg_lost, "every register access acknowledged");
    finish();
  end

endmodule
