package gcb_fault_pkg;

  // a testbench plants a stuck bit in the macro whose path ends with fault_macro
  string fault_macro = "";
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // the path without escape characters
  function automatic string plain(input string path);
    string text;
    string letter;
    text = "";
    for (int i = 0; i < path.len(); i++) begin
      letter = path.substr(i, i);
      if (letter != "\\" && letter != " ")
        text = {text, letter};
    end
    return text;
  endfunction

  // the start of the component that ends just before position last
  function automatic int component_start(input string text, input int last);
    int start;
    start = last;
    for (int i = last - 1; i >= 0; i--) begin
      if (text.substr(i, i) == ".")
        break;
      start = i;
    end
    return start;
  endfunction

  // Paths are compared by whole components from the end. A partition netlist flattened for simulation
  // names each macro after its path inside the partition with the prefix u_ (u_g_acc[5].u_ram.u_macro
  // for g_acc[5].u_ram.u_macro), so a component of the path may carry that prefix. Components are found
  // by their dots rather than kept in lists, because Verilator builds the locals of these functions in
  // every evaluation of every macro that calls them.
  function automatic bit ends_with(input string path, input string suffix);
    string text;
    string wanted;
    string name;
    string want;
    int name_start;
    int name_end;
    int want_start;
    int want_end;
    bit decided;
    bit result;
    text = plain(path);
    wanted = plain(suffix);
    name_end = text.len();
    want_end = wanted.len();
    decided = 1'b0;
    result = 1'b0;
    for (int pass = 0; pass <= wanted.len() && !decided; pass++) begin
      name_start = component_start(text, name_end);
      want_start = component_start(wanted, want_end);
      name = text.substr(name_start, name_end - 1);
      want = wanted.substr(want_start, want_end - 1);
      if (name != want && name != {"u_", want}) begin
        decided = 1'b1;
      end else if (want_start == 0) begin
        decided = 1'b1;
        result = 1'b1;
      end else if (name_start == 0) begin
        decided = 1'b1;
      end else begin
        name_end = name_start - 1;
        want_end = want_start - 1;
      end
    end
    return result;
  endfunction

  // every read asks, so each path's answer is kept until fault_macro changes
  bit answers[string];
  string answers_for = "";

  function automatic bit in_fault_macro(input string path);
    if (answers_for != fault_macro) begin
      answers.delete();
      answers_for = fault_macro;
    end
    if (!answers.exists(path))
      answers[path] = ends_with(path, fault_macro);
    return answers[path];
  endfunction

  function automatic logic [63:0] corrupt(input string path, input logic [63:0] word);
    if (fault_macro.len() == 0 || !in_fault_macro(path))
      return word;
    word[fault_bit] = fault_value;
    return word;
  endfunction

  // While tracing is set, every access of a macro whose path ends with one of traced is kept, in the
  // order of the clock edges, with the index of its suffix. A read keeps no data. The testbench writes
  // only the request and the models only the record, so that each variable has writers of one kind.
  typedef struct {
    int          macro;
    bit          write;
    int          address;
    logic [63:0] data;
  } access_t;

  bit tracing = 1'b0;
  int trace_number = 0;
  string traced[$];

  access_t accesses[$];
  int accesses_number = 0;
  int traced_index[string];

  function automatic void trace_start(input string suffixes[$]);
    traced = suffixes;
    trace_number++;
    tracing = 1'b1;
  endfunction

  function automatic void trace_stop();
    tracing = 1'b0;
  endfunction

  function automatic void trace_read(output access_t list[$]);
    list = {};
    if (accesses_number == trace_number)
      list = accesses;
  endfunction

  function automatic void note_access(input string path, input bit write, input int address,
                                      input logic [63:0] data);
    access_t access;
    if (accesses_number != trace_number) begin
      accesses.delete();
      traced_index.delete();
      accesses_number = trace_number;
    end
    if (!traced_index.exists(path)) begin
      traced_index[path] = -1;
      foreach (traced[k])
        if (ends_with(path, traced[k]))
          traced_index[path] = k;
    end
    if (traced_index[path] < 0)
      return;
    access.macro = traced_index[path];
    access.write = write;
    access.address = address;
    access.data = write ? data : '0;
    accesses.push_back(access);
  endfunction

endpackage
