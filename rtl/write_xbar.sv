// Write crossbar: per-lane write queues into the four data banks, and the descriptor writer.
module write_xbar #(
  parameter int CHANNELS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WRITE QUEUES
  input  logic [3:0]             wq_push,
  input  logic [3:0]             wq_token,
  input  logic [3:0][1:0]        wq_bank,
  input  logic [3:0][8:0]        wq_row,
  input  logic [3:0][31:0]       wq_data,
  input  logic [3:0]             wq_refused,
  output logic [3:0][3:0]        wq_room,      // per lane and bank, three words fit
  output logic [3:0][3:0]        wq_spare,     // per lane and bank, four words fit
  output logic                   wq_overflow,

  // DATA BANK WRITE PORTS
  output logic [3:0]             bank_wr_en,
  output logic [3:0][8:0]        bank_wr_row,
  output logic [3:0][31:0]       bank_wr_data,

  // SLICE CLOSE
  input  logic                   close,
  input  logic [15:0]            close_slice,
  input  logic [2:0]             close_slot,
  input  logic [4*CHANNELS-1:0]  cfg_map,

  // SHADOW SETS
  output logic [3:0][6:0]        shadow_index,
  input  logic [3:0][24:0]       shadow_data,
  input  logic [3:0]             shadow_busy,

  // DESCRIPTOR BANK WRITE PORTS
  output logic                   desc_wr_en,
  output logic [7:0]             desc_wr_addr,
  output logic [1:0][31:0]       desc_wr_data,

  // SLICE STATUS
  output logic                   writer_idle,
  output logic                   slice_ready,
  output logic [2:0]             slice_ready_slot
);

  localparam int NCH = 4 * CHANNELS;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int WQ_DEPTH = (5 * CHANNELS + 3) / 4 + 5;   // per lane and bank, head register included
  localparam int STORE_DEPTH = WQ_DEPTH - 1;               // entries behind the head register
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(WQ_DEPTH + 2);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0]   count_t;

  typedef struct packed {
    logic [8:0]  row;
    logic [31:0] data;
  } entry_t;

  function automatic pointer_t store_step(pointer_t pointer);
    return (pointer == pointer_t'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Round-robin over the lanes, starting after the lane granted last. A lane wins when no lane
  // nearer after the last one requests, which keeps the grant a few gates deep.
  function automatic logic [LANES-1:0] round_robin(logic [LANES-1:0] request, logic [1:0] last);
    logic [LANES-1:0] grant;
    logic             ahead;
    for (int lane = 0; lane < LANES; lane++) begin
      ahead = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        ahead = ahead | (request[other] && 2'(other) - last - 2'd1 < 2'(lane) - last - 2'd1);
      end
      grant[lane] = request[lane] && !ahead;
    end
    return grant;
  endfunction

  function automatic logic [1:0] granted_lane(logic [LANES-1:0] grant);
    logic [1:0] lane_number;
    lane_number = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_number = lane_number | ({2{grant[lane]}} & 2'(lane));
    end
    return lane_number;
  endfunction

  // PUSH REGISTERS
  // Every push is registered at its queue, so that the segmenter's decode and the wire to the
  // queue have a cycle of their own.
  logic [LANES-1:0]      push_valid;
  logic [LANES-1:0]      push_token;
  logic [LANES-1:0][1:0] push_bank;
  entry_t [LANES-1:0]    push_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= wq_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_token[lane] <= wq_token[lane];
      push_bank[lane] <= wq_bank[lane];
      push_entry[lane] <= '{row: wq_row[lane], data: wq_data[lane]};
    end
  end

  // WRITE QUEUES
  // Each lane has a queue per bank, so a word waits only behind words for its own bank. The head
  // of each queue is a register of its own, so the grant path starts at a flop.
  entry_t                      queue_store [LANES][BANKS][STORE_DEPTH];
  pointer_t [LANES-1:0][BANKS-1:0] store_write;
  pointer_t [LANES-1:0][BANKS-1:0] store_read;
  count_t [LANES-1:0][BANKS-1:0]   store_count;
  count_t [LANES-1:0][BANKS-1:0]   queue_count;
  count_t [LANES-1:0][BANKS-1:0]   count_next;
  count_t [LANES-1:0][BANKS-1:0]   queue_free;
  entry_t [LANES-1:0][BANKS-1:0]   head;
  logic [LANES-1:0][BANKS-1:0]     head_valid;
  entry_t [LANES-1:0][BANKS-1:0]   head_next;
  logic [LANES-1:0][BANKS-1:0]     valid_next;
  logic [LANES-1:0][BANKS-1:0]     accept;
  logic [LANES-1:0][BANKS-1:0]     pop;
  logic [LANES-1:0][BANKS-1:0]     refill;
  logic [LANES-1:0][BANKS-1:0]     from_store;
  logic [LANES-1:0][BANKS-1:0]     to_store;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        accept[lane][b] = push_valid[lane] && !push_token[lane] && push_bank[lane] == 2'(b);
        refill[lane][b] = !head_valid[lane][b] || pop[lane][b];
        from_store[lane][b] = refill[lane][b] && store_count[lane][b] != '0;
        to_store[lane][b] = accept[lane][b] && !(refill[lane][b] && store_count[lane][b] == '0);
        head_next[lane][b] = from_store[lane][b] ? queue_store[lane][b][store_read[lane][b]] : push_entry[lane];
        valid_next[lane][b] = refill[lane][b] ? store_count[lane][b] != '0 || accept[lane][b] : 1'b1;
        count_next[lane][b] = queue_count[lane][b] + count_t'(accept[lane][b]) - count_t'(pop[lane][b]);
        queue_free[lane][b] = count_t'(WQ_DEPTH - 1) - queue_count[lane][b];
      end
    end
  end

  // STORE ENTRIES
  // Every accepted word is written at the store's write pointer, which then points to a free entry,
  // so the write enables depend on the push register and the pointer alone. A word that goes
  // straight to the head leaves the pointer where it is. Each entry has a clock gate of its own,
  // so its flops need no hold multiplexer.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
        logic   entry_clock;
        entry_t value;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (accept[lane][b] && store_write[lane][b] == pointer_t'(e)),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          value <= push_entry[lane];
        end

        assign queue_store[lane][b][e] = value;
      end
    end
  end

  // HEAD REGISTERS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (refill[lane][b]) begin
          head[lane][b] <= head_next[lane][b];
        end
      end
    end
  end

  // The room is taken from the queue's count alone and counts a word in the push register whether
  // or not there is one, so that it starts from registers of its own queue. The segmenter registers
  // it once more, so three words can follow unseen, and a pop that comes after the count is not
  // credited.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
      queue_count <= '0;
      head_valid <= '0;
      wq_room <= '1;
      wq_spare <= '1;
      wq_overflow <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (to_store[lane][b]) begin
            store_write[lane][b] <= store_step(store_write[lane][b]);
          end
          if (from_store[lane][b]) begin
            store_read[lane][b] <= store_step(store_read[lane][b]);
          end
          store_count[lane][b] <= store_count[lane][b] + count_t'(to_store[lane][b]) - count_t'(from_store[lane][b]);
          head_valid[lane][b] <= valid_next[lane][b];
          queue_count[lane][b] <= count_next[lane][b];
          wq_room[lane][b] <= queue_free[lane][b] >= count_t'(3);
          wq_spare[lane][b] <= queue_free[lane][b] >= count_t'(4);
        end
      end
      if (wq_refused != '0) begin
        wq_overflow <= 1'b1;
      end
    end
  end

  // REQUEST COPIES
  // Each lane's queues and each bank hold their own copy of the requests of all sixteen heads and
  // of the round-robin pointers, and compute the same grants from them. A cycle thus carries one
  // wire along the strip, from a queue's next request to the copies. The copies are marked keep
  // because synthesis would merge equal registers into one, far from most of its loads.
  typedef logic [BANKS-1:0][LANES-1:0] request_t;

  request_t                    request_next;
  request_t                    lane_request [LANES];
  logic [BANKS-1:0][1:0]       lane_last    [LANES];
  request_t                    lane_grant   [LANES];
  logic [LANES-1:0]            bank_request [BANKS];
  logic [1:0]                  bank_last    [BANKS];
  logic [LANES-1:0]            bank_grant   [BANKS];

  // The next request is formed before the pop is known, so the pop only selects it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        request_next[b][lane] = valid_next[lane][b];
      end
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_request[lane] <= '0;
        lane_last[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_request[lane] <= request_next;
        for (int b = 0; b < BANKS; b++) begin
          if (lane_grant[lane][b] != '0) begin
            lane_last[lane][b] <= granted_lane(lane_grant[lane][b]);
          end
        end
      end
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_request[b] <= '0;
        bank_last[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_request[b] <= request_next[b];
        if (bank_grant[b] != '0) begin
          bank_last[b] <= granted_lane(bank_grant[b]);
        end
      end
    end
  end

  // BANK GRANT
  // Each bank grants one of the lanes whose queue for it holds a word, and that queue pops in the
  // same cycle.
  entry_t [BANKS-1:0] bank_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_grant[lane][b] = round_robin(lane_request[lane][b], lane_last[lane][b]);
        pop[lane][b] = lane_grant[lane][b][lane];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_grant[b] = round_robin(bank_request[b], bank_last[b]);
      bank_entry[b] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_entry[b] = bank_entry[b] | ({$bits(entry_t){bank_grant[b][lane]}} & head[lane][b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_wr_en[b] <= bank_grant[b] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_grant[b] != '0) begin
        bank_wr_row[b] <= bank_entry[b].row;
        bank_wr_data[b] <= bank_entry[b].data;
      end
    end
  end

  // CLOSE TOKENS
  // A token takes no queue entry. It keeps, per bank, the number of the lane's words ahead of it
  // and counts them down as they pop, so it is seen in the cycle in which the last of them pops.
  // Two can wait per lane, since a slice is closed only while at most one other is incomplete.
  count_t [LANES-1:0][1:0][BANKS-1:0] token_ahead;
  logic [LANES-1:0][1:0]              token_waiting;
  count_t [LANES-1:0][BANKS-1:0]      arrival_ahead;
  count_t [LANES-1:0][1:0][BANKS-1:0] waiting_ahead;
  logic [LANES-1:0]                   arrival_clear;
  logic [LANES-1:0]                   arrival_wait;
  logic [LANES-1:0][1:0]              arrival_slot;
  logic [LANES-1:0][1:0]              waiting_clear;
  logic [LANES-1:0][1:0]              token_done;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_clear[lane] = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        arrival_ahead[lane][b] = queue_count[lane][b] - count_t'(pop[lane][b]);
        arrival_clear[lane] &= arrival_ahead[lane][b] == '0;
      end
      arrival_wait[lane] = push_valid[lane] && push_token[lane] && !arrival_clear[lane];
      arrival_slot[lane][0] = arrival_wait[lane] && !token_waiting[lane][0];
      arrival_slot[lane][1] = arrival_wait[lane] && token_waiting[lane][0];
      for (int k = 0; k < 2; k++) begin
        waiting_clear[lane][k] = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          waiting_ahead[lane][k][b] = token_ahead[lane][k][b] - count_t'(pop[lane][b] && token_ahead[lane][k][b] != '0);
          waiting_clear[lane][k] &= waiting_ahead[lane][k][b] == '0;
        end
        token_done[lane][k] = token_waiting[lane][k] && waiting_clear[lane][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 2; k++) begin
        token_ahead[lane][k] <= arrival_slot[lane][k] ? arrival_ahead[lane] : waiting_ahead[lane][k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_waiting <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 2; k++) begin
          token_waiting[lane][k] <= arrival_slot[lane][k] || (token_waiting[lane][k] && !token_done[lane][k]);
        end
      end
    end
  end

  // SHADOW INDEX
  // Each segmenter gets an index counter of its own, placed at the segmenter, so the index takes no
  // wire along the strip. The writer counts the same sequence for its lookup. Kept apart in
  // synthesis, as the request copies are.
  logic [LANES-1:0] lane_index_valid;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index_valid <= '0;
      shadow_index <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (close) begin
          lane_index_valid[lane] <= 1'b1;
          shadow_index[lane] <= '0;
        end else if (lane_index_valid[lane]) begin
          lane_index_valid[lane] <= shadow_index[lane] != 7'(NCH - 1);
          shadow_index[lane] <= shadow_index[lane] + 7'd1;
        end
      end
    end
  end

  // DESCRIPTOR WRITER
  // Channel c is read from the shadow sets one cycle after its index goes out and written in the
  // cycle after that.
  logic            index_valid;
  logic [6:0]      writer_index;
  logic            lookup_valid;
  logic [6:0]      lookup_channel;
  logic [NCH-1:0]  slice_map;
  logic [15:0]     slice_number;
  logic [7:0]      slot_base;
  logic [24:0]     shadow_entry;
  logic            entry_link;

  always_comb begin
    shadow_entry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_entry = shadow_entry | shadow_data[lane];
    end
    entry_link = 1'b0;
    for (int c = 0; c < NCH; c++) begin
      entry_link = entry_link | (slice_map[c] && lookup_channel == 7'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      lookup_valid <= 1'b0;
      writer_index <= '0;
      desc_wr_en <= 1'b0;
    end else begin
      if (close) begin
        index_valid <= 1'b1;
        writer_index <= '0;
      end else if (index_valid) begin
        index_valid <= writer_index != 7'(NCH - 1);
        writer_index <= writer_index + 7'd1;
      end
      lookup_valid <= index_valid;
      desc_wr_en <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      slice_map <= cfg_map;
      slice_number <= close_slice;
      slot_base <= 8'(10'(close_slot) * 10'(NCH));
    end
    if (index_valid) begin
      lookup_channel <= writer_index;
    end
    if (lookup_valid) begin
      desc_wr_addr <= slot_base + 8'(lookup_channel);
      desc_wr_data[entry_link] <= {slice_number[7:0], lookup_channel, shadow_entry[24], 3'd0, shadow_entry[23:11]};
      desc_wr_data[!entry_link] <= {5'd0, slice_number, shadow_entry[10:0]};
    end
  end

  // SLICE COMPLETION
  // A slice is complete once its writer is done and the tokens of all lanes have been seen. The
  // next close waits for the writer, so at most two slices are closed and not yet complete. A
  // token is seen in the cycle in which the last word ahead of it pops, a cycle before that word
  // is written, which makes up for the cycle of the push register.
  logic                  writer_busy;
  logic [1:0]            closed_count;
  logic [2:0]            closed_slot [2];
  logic [LANES-1:0][1:0] token_count;
  logic [LANES-1:0]      token_seen;
  logic [LANES-1:0][1:0] token_seen_now;
  logic                  complete;

  assign writer_busy = index_valid || lookup_valid || desc_wr_en;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      token_seen[lane] = token_count[lane] != 2'd0;
      token_seen_now[lane] = 2'(push_valid[lane] && push_token[lane] && arrival_clear[lane]) + 2'(token_done[lane][0]) + 2'(token_done[lane][1]);
    end
  end

  assign complete = closed_count != 2'd0 && (&token_seen) && (closed_count == 2'd2 || !writer_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_count <= '0;
      token_count <= '0;
      slice_ready <= 1'b0;
      slice_ready_slot <= '0;
      writer_idle <= 1'b1;
    end else begin
      closed_count <= closed_count + 2'(close) - 2'(complete);
      for (int lane = 0; lane < LANES; lane++) begin
        token_count[lane] <= token_count[lane] + token_seen_now[lane] - 2'(complete);
      end
      slice_ready <= complete;
      if (complete) begin
        slice_ready_slot <= closed_slot[0];
      end
      writer_idle <= !close && !writer_busy && shadow_busy == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      closed_slot[0] <= closed_slot[1];
    end
    if (close) begin
      closed_slot[1'(closed_count - 2'(complete))] <= close_slot;
    end
  end

  // CHECKS
  logic copies_agree;

  always_comb begin
    copies_agree = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      copies_agree &= lane_request[lane] == lane_request[0] && lane_last[lane] == lane_last[0];
      copies_agree &= lane_index_valid[lane] == index_valid && shadow_index[lane] == writer_index;
      for (int b = 0; b < BANKS; b++) begin
        copies_agree &= lane_request[0][b][lane] == head_valid[lane][b];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      copies_agree &= bank_request[b] == lane_request[0][b] && bank_last[b] == lane_last[0][b];
    end
  end

  logic queues_fit;
  logic tokens_fit;

  always_comb begin
    queues_fit = 1'b1;
    tokens_fit = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        queues_fit &= count_next[lane][b] <= count_t'(WQ_DEPTH);
      end
      tokens_fit &= !(arrival_wait[lane] && token_waiting[lane] == 2'b11);
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) copies_agree);
  assert property (@(posedge clk) disable iff (!rst_n) queues_fit);
  assert property (@(posedge clk) disable iff (!rst_n) tokens_fit);
  assert property (@(posedge clk) disable iff (!rst_n) !close || (writer_idle && !writer_busy && shadow_busy == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !close || closed_count != 2'd2);
  /* verilator lint_on SYNCASYNCNET */

endmodule
