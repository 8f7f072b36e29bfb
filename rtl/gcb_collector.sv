module gcb_collector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  input  logic              size_valid,
  input  logic [7:0]        size_last,

  input  logic [3:0]        gather_done,

  output logic [3:0]        drain_valid,
  output logic [6:0]        drain_addr,
  input  logic [3:0]        beat_valid,
  input  logic [3:0][191:0] beat_data,

  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_last,
  output logic [191:0]      res_data,

  output logic              event_sent,
  output logic              sent_event
);

  import gcb_pkg::*;

  localparam int QUEUE_BEATS = 3;
  localparam int TILE_SPACING = 6;

  // a read issued in cycle i shows its first beat in the merge register in cycle i + ARRIVAL + 1
  localparam int ARRIVAL = DRAIN_LATENCY + 1;

  // event sizes, in load order
  logic [3:0][7:0] size_queue;
  logic [1:0]      size_read;
  logic [1:0]      size_write;
  logic [2:0]      size_count;
  logic            start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_read  <= 2'd0;
      size_write <= 2'd0;
      size_count <= 3'd0;
    end else begin
      size_read  <= size_read + {1'b0, start};
      size_write <= size_write + {1'b0, size_valid};
      size_count <= size_count + {2'b0, size_valid} - {2'b0, start};
    end
  end

  always_ff @(posedge clk) begin
    if (size_valid)
      size_queue[size_write] <= size_last;
  end

  // Each tile reports its events in order, so a count of reports per tile is enough. A tile with no
  // node in an event reports it without waiting for a drain, up to four events ahead.
  logic [3:0][2:0] done_count;
  logic            gathered;
  logic            draining;

  assign gathered = (done_count[0] != 3'd0) & (done_count[1] != 3'd0)
                  & (done_count[2] != 3'd0) & (done_count[3] != 3'd0);
  assign start    = ~draining & gathered & (size_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
    end else begin
      for (int t = 0; t < 4; t++)
        done_count[t] <= done_count[t] + {2'b0, gather_done[t]} - {2'b0, start};
    end
  end

  // drain reads in node order
  //
  // Reads go out without a reservation in the queue. A record whose first beat finds fewer than two
  // free entries is dropped with every read behind it, and the reads start again from that record.
  logic            half;
  logic [7:0]      issue_node;
  logic            issue_done;
  logic [7:0]      accept_node;
  logic [7:0]      last_node;
  logic            stalled;
  logic            spacing;
  logic [3:0][2:0] tile_wait;
  logic [1:0]      issue_tile;
  logic            issue;

  logic [ARRIVAL:0] line;
  logic             first_beat;
  logic             second_beat;
  logic             second_last;
  logic             room;
  logic             accept;
  logic             drop;

  logic [2:0] queue_count;

  assign issue_tile = issue_node[1:0] + issue_node[3:2] + issue_node[5:4] + issue_node[7:6];

  assign first_beat = line[ARRIVAL];
  assign room       = queue_count <= 3'(QUEUE_BEATS - 2);
  assign accept     = first_beat & room;
  assign drop       = first_beat & ~room;

  assign issue = draining & ~issue_done & ~stalled & ~spacing & ~drop & (tile_wait[issue_tile] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      half        <= 1'b0;
      issue_node  <= 8'd0;
      issue_done  <= 1'b0;
      accept_node <= 8'd0;
      last_node   <= 8'd0;
      stalled     <= 1'b0;
      spacing     <= 1'b0;
      tile_wait   <= '0;
      line        <= '0;
      second_beat <= 1'b0;
      second_last <= 1'b0;
    end else begin
      spacing     <= issue;
      second_beat <= accept;
      second_last <= accept & (accept_node == last_node);

      for (int t = 0; t < 4; t++) begin
        if (issue && issue_tile == 2'(t))
          tile_wait[t] <= 3'(TILE_SPACING - 1);
        else if (tile_wait[t] != 3'd0)
          tile_wait[t] <= tile_wait[t] - 3'd1;
      end

      if (drop)
        line <= '0;
      else
        line <= {line[ARRIVAL-1:0], issue};

      if (start) begin
        draining    <= 1'b1;
        issue_node  <= 8'd0;
        issue_done  <= 1'b0;
        accept_node <= 8'd0;
        last_node   <= size_queue[size_read];
      end else if (drop) begin
        issue_node <= accept_node;
        issue_done <= 1'b0;
        stalled    <= 1'b1;
      end else begin
        if (issue) begin
          issue_node <= issue_node + 8'd1;
          issue_done <= issue_node == last_node;
        end
        if (accept) begin
          accept_node <= accept_node + 8'd1;
          if (accept_node == last_node) begin
            draining <= 1'b0;
            half     <= ~half;
          end
        end
        if (stalled && room)
          stalled <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 4'b0000;
    else
      drain_valid <= {4{issue}} & (4'b0001 << issue_tile);
  end

  always_ff @(posedge clk) begin
    drain_addr <= {half, local_of(issue_node)};
  end

  // the four tiles' beats merge into one register at the centre
  logic [191:0] merge_data;

  always_ff @(posedge clk) begin
    merge_data <= ({192{beat_valid[0]}} & beat_data[0]) | ({192{beat_valid[1]}} & beat_data[1])
                | ({192{beat_valid[2]}} & beat_data[2]) | ({192{beat_valid[3]}} & beat_data[3]);
  end

  // output queue ahead of the result port
  logic [QUEUE_BEATS-1:0][192:0] queue;
  logic [1:0]                    queue_read;
  logic [1:0]                    queue_write;
  logic                          queue_any;
  logic                          write;
  logic                          pop;

  // A skid register between the queue and the result port takes the head of the queue whenever it
  // is empty, so that the queue's pointers and count follow registers alone. res_ready arrives
  // late and only selects the port registers' next values, which are prepared from registers.
  logic [192:0] skid;
  logic         skid_valid;
  logic [192:0] next_beat;
  logic         advance;

  assign write     = accept | second_beat;
  assign queue_any = queue_count != 3'd0;
  assign pop       = queue_any & ~skid_valid;
  assign next_beat = skid_valid ? skid : queue[queue_read];
  assign advance   = res_ready | ~res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (pop)
        queue_read <= queue_read == 2'(QUEUE_BEATS - 1) ? 2'd0 : queue_read + 2'd1;
      if (write)
        queue_write <= queue_write == 2'(QUEUE_BEATS - 1) ? 2'd0 : queue_write + 2'd1;
      queue_count <= queue_count + {2'b0, write} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (write)
      queue[queue_write] <= {second_last, merge_data};
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      beat_lost: assert (!(write && queue_count == 3'(QUEUE_BEATS) && !pop));
  end

  // The skid holds a beat only while the port is full and not taken.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= ~advance & (skid_valid | pop);
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid <= queue[queue_read];
  end

  // result port
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      res_valid <= 1'b0;
    else if (advance)
      res_valid <= skid_valid | queue_any;
  end

  // res_last is reset with res_valid, so that no control output is unknown after a reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      res_last <= 1'b0;
    else if (advance && (skid_valid || queue_any))
      res_last <= next_beat[192];
  end

  // The data register follows the next beat whenever the port may advance, empty or not, so that
  // res_ready enables it alone. res_valid marks an empty port.
  always_ff @(posedge clk) begin
    if (advance)
      res_data <= next_beat[191:0];
  end

  // end of each event on the port, with its half for the drained message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_sent <= 1'b0;
      sent_event <= 1'b0;
    end else begin
      event_sent <= res_valid & res_ready & res_last;
      if (event_sent)
        sent_event <= ~sent_event;
    end
  end

endmodule
