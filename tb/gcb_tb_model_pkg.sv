package gcb_tb_model_pkg;

  import gcb_pkg::*;

  typedef logic [HIT_BITS-1:0] hit_t;
  typedef logic [LIST_BITS-1:0] list_t;
  typedef logic [RECORD_BITS-1:0] record_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // weight 4*j+i sits in bits 8*i+7:8*i of WEIGHTj, so the table is the four registers in a row
  typedef logic [127:0] table_t;

  function automatic logic [7:0] coord_x(input hit_t hit);
    return hit[135:128];
  endfunction

  function automatic logic [7:0] coord_y(input hit_t hit);
    return hit[143:136];
  endfunction

  function automatic logic [7:0] coord_z(input hit_t hit);
    return hit[151:144];
  endfunction

  function automatic int feature(input hit_t hit, input int i);
    logic signed [7:0] value;
    value = hit[8*i +: 8];
    return int'(value);
  endfunction

  function automatic int weight(input table_t weights, input int j);
    logic signed [7:0] value;
    value = weights[8*j +: 8];
    return int'(value);
  endfunction

  function automatic int hit_bin(input hit_t hit);
    return int'(bin_of(hit[151:128]));
  endfunction

  function automatic hit_t make_hit(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z,
                                    input logic [127:0] features);
    return {z, y, x, features};
  endfunction

  function automatic int distance2(input hit_t a, input hit_t b);
    int dx;
    int dy;
    int dz;
    dx = int'(coord_x(a)) - int'(coord_x(b));
    dy = int'(coord_y(a)) - int'(coord_y(b));
    dz = int'(coord_z(a)) - int'(coord_z(b));
    return dx * dx + dy * dy + dz * dz;
  endfunction

  function automatic int distance_code(input int d2);
    int code;
    code = d2 >> 4;
    return code > 254 ? 254 : code;
  endfunction

  // stream order: ascending bin, descending node index within a bin
  function automatic void stream_order(input hit_t hits[$], output int stream[$]);
    int count;
    int node_bin[];
    count = hits.size();
    node_bin = new[count];
    stream = {};
    for (int n = 0; n < count; n++)
      node_bin[n] = hit_bin(hits[n]);
    for (int b = 0; b < 64; b++)
      for (int n = count - 1; n >= 0; n--)
        if (node_bin[n] == b)
          stream.push_back(n);
  endfunction

  function automatic void neighbor_lists(input hit_t hits[$], output list_t lists[$]);
    int count;
    int stream[$];
    int rounds;
    count = hits.size();
    lists = {};
    for (int n = 0; n < count; n++)
      lists.push_back('0);
    stream_order(hits, stream);
    rounds = (count + DIST_UNITS - 1) / DIST_UNITS;

    for (int r = 0; r < rounds; r++) begin
      int first;
      int limit;
      int final_position;
      first = DIST_UNITS * r - WINDOW_LEAD;
      if (first < 0)
        first = 0;
      limit = count - CANDIDATES;
      if (limit < 0)
        limit = 0;
      if (first > limit)
        first = limit;
      final_position = first + CANDIDATES - 1;
      if (final_position > count - 1)
        final_position = count - 1;

      for (int p = DIST_UNITS * r; p < DIST_UNITS * r + DIST_UNITS && p < count; p++) begin
        int query;
        int best_d2[8];
        int best_index[8];
        list_t list;
        query = stream[p];
        for (int s = 0; s < 8; s++) begin
          best_d2[s] = -1;
          best_index[s] = 0;
        end

        // insertion into a sorted list of eight, ties to the lower index
        for (int c = first; c <= final_position; c++) begin
          int candidate;
          int d2;
          int slot;
          if (c == p)
            continue;
          candidate = stream[c];
          d2 = distance2(hits[query], hits[candidate]);
          slot = 8;
          for (int s = 7; s >= 0; s--)
            if (best_d2[s] < 0 || d2 < best_d2[s] || (d2 == best_d2[s] && candidate < best_index[s]))
              slot = s;
          if (slot < 8) begin
            for (int s = 7; s > slot; s--) begin
              best_d2[s] = best_d2[s-1];
              best_index[s] = best_index[s-1];
            end
            best_d2[slot] = d2;
            best_index[slot] = candidate;
          end
        end

        for (int s = 0; s < 8; s++) begin
          if (best_d2[s] < 0) begin
            list[16*s +: 8] = 8'd0;
            list[16*s+8 +: 8] = EMPTY_CODE;
          end else begin
            list[16*s +: 8] = 8'(best_index[s]);
            list[16*s+8 +: 8] = 8'(distance_code(best_d2[s]));
          end
        end
        lists[query] = list;
      end
    end
  endfunction

  function automatic int valid_edges(input list_t list);
    int edges;
    edges = 0;
    for (int s = 0; s < 8; s++)
      if (list[16*s+8 +: 8] != EMPTY_CODE)
        edges++;
    return edges;
  endfunction

  function automatic record_t node_record(input hit_t hits[$], input list_t list, input table_t weights);
    int sums[16];
    int maxima[16];
    record_t record;
    for (int i = 0; i < 16; i++) begin
      sums[i] = 0;
      maxima[i] = -128;
    end

    for (int s = 0; s < 8; s++) begin
      int code;
      int neighbor;
      int w;
      code = int'(list[16*s+8 +: 8]);
      if (code == 255)
        continue;
      neighbor = int'(list[16*s +: 8]);
      w = weight(weights, code >> 4);
      for (int i = 0; i < 16; i++) begin
        int product;
        product = feature(hits[neighbor], i) * w;
        product = product >>> 7;
        if (product > 127)
          product = 127;
        if (product < -128)
          product = -128;
        sums[i] += product;
        if (product > maxima[i])
          maxima[i] = product;
      end
    end

    for (int i = 0; i < 16; i++) begin
      record[16*i +: 16] = 16'(sums[i]);
      record[256+8*i +: 8] = 8'(maxima[i]);
    end
    return record;
  endfunction

  function automatic void event_records(input hit_t hits[$], input list_t lists[$], input table_t weights,
                                        output record_t records[$]);
    records = {};
    for (int n = 0; n < hits.size(); n++)
      records.push_back(node_record(hits, lists[n], weights));
  endfunction

  // memory test: groups, macro sizes and the signatures of fault-free macros
  localparam logic [31:0] FINDER_SIGNATURE = 32'h1176_2F11;
  localparam logic [31:0] TILE_SIGNATURE = 32'h9983_F49E;

  function automatic int macro_group(input int index);
    return index < FINDER_MACROS ? 0 : 1 + (index - FINDER_MACROS) / TILE_MACROS;
  endfunction

  function automatic int macro_width(input int index);
    if (index >= FINDER_MACROS)
      return 64;
    return index < 2 ? 32 : 28;
  endfunction

  function automatic int macro_words(input int index);
    if (index >= FINDER_MACROS)
      return 128;
    return index < 2 ? 256 : 64;
  endfunction

  function automatic int group_words(input int group);
    return group == 0 ? 256 : 128;
  endfunction

  function automatic logic [31:0] clean_signature(input int group);
    return group == 0 ? FINDER_SIGNATURE : TILE_SIGNATURE;
  endfunction

endpackage
