// Write crossbar: per-lane write queues into the four data banks, and the descriptor writer.
module write_xbar #(
  parameter int CHANNELS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // WRITE QUEUES
  input  logic [3:0]             wq_push,
  input  logic [3:0]             wq_token,
  input  logic [3:0][1:0]        wq_bank,
  input  logic [3:0][8:0]        wq_row,
  input  logic [3:0][31:0]       wq_data,
  output logic [3:0][4:0]        wq_free,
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
  localparam int WQ_DEPTH = 16;
  localparam int STORE_DEPTH = WQ_DEPTH - 1;   // entries behind the head register

  typedef struct packed {
    logic        token;
    logic [1:0]  bank;
    logic [8:0]  row;
    logic [31:0] data;
  } entry_t;

  function automatic logic [3:0] store_step(logic [3:0] pointer);
    return (pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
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
  logic [LANES-1:0]   push_valid;
  entry_t [LANES-1:0] push_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= wq_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_entry[lane] <= '{token: wq_token[lane], bank: wq_bank[lane], row: wq_row[lane], data: wq_data[lane]};
    end
  end

  // WRITE QUEUES
  // The head of each queue is a register of its own, so the grant path starts at a flop.
  entry_t           queue_store [LANES][STORE_DEPTH];
  logic [LANES-1:0][3:0] store_write;
  logic [LANES-1:0][3:0] store_read;
  logic [LANES-1:0][3:0] store_count;
  logic [LANES-1:0][4:0] queue_count;
  logic [LANES-1:0][4:0] count_next;
  entry_t [LANES-1:0]    head;
  logic [LANES-1:0]      head_valid;
  entry_t [LANES-1:0]    head_next;
  logic [LANES-1:0]      valid_next;
  logic [LANES-1:0]      accept;
  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      refill;
  logic [LANES-1:0]      load;
  logic [LANES-1:0]      from_store;
  logic [LANES-1:0]      to_store;
  logic [LANES-1:0]      token_load;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = push_valid[lane] && queue_count[lane] != 5'(WQ_DEPTH);
      refill[lane] = !head_valid[lane] || pop[lane];
      from_store[lane] = refill[lane] && store_count[lane] != 4'd0;
      to_store[lane] = accept[lane] && !(refill[lane] && store_count[lane] == 4'd0);
      load[lane] = from_store[lane] || (refill[lane] && accept[lane]);
      head_next[lane] = !load[lane] ? head[lane] : from_store[lane] ? queue_store[lane][store_read[lane]] : push_entry[lane];
      valid_next[lane] = refill[lane] ? load[lane] : head_valid[lane];
      token_load[lane] = load[lane] && head_next[lane].token;
      count_next[lane] = queue_count[lane] + 5'(accept[lane]) - 5'(pop[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (to_store[lane]) begin
        queue_store[lane][store_write[lane]] <= push_entry[lane];
      end
      head[lane] <= head_next[lane];
    end
  end

  // The word in the push register is counted as taken, so that a padded word still leaves room
  // for a live word of the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
      queue_count <= '0;
      head_valid <= '0;
      wq_free <= {LANES{5'(WQ_DEPTH - 1)}};
      wq_overflow <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (to_store[lane]) begin
          store_write[lane] <= store_step(store_write[lane]);
        end
        if (from_store[lane]) begin
          store_read[lane] <= store_step(store_read[lane]);
        end
        store_count[lane] <= store_count[lane] + 4'(to_store[lane]) - 4'(from_store[lane]);
        head_valid[lane] <= valid_next[lane];
        queue_count[lane] <= count_next[lane];
        wq_free[lane] <= (count_next[lane] == 5'(WQ_DEPTH)) ? 5'd0 : 5'(WQ_DEPTH - 1) - count_next[lane];
        if (push_valid[lane] && !accept[lane]) begin
          wq_overflow <= 1'b1;
        end
      end
    end
  end

  // REQUEST COPIES
  // Each lane's queue and each bank hold their own copy of the bank requests of all four heads
  // and of the round-robin pointers, and compute the same grants from them. A cycle thus carries
  // one wire along the strip, from a queue's next request to the copies. The copies are marked
  // keep because synthesis would merge equal registers into one, far from most of its loads.
  typedef logic [BANKS-1:0][LANES-1:0] request_t;

  request_t                    request_next;
  request_t                    lane_request [LANES];
  logic [BANKS-1:0][1:0]       lane_last    [LANES];
  request_t                    lane_grant   [LANES];
  logic [LANES-1:0]            bank_request [BANKS];
  logic [1:0]                  bank_last    [BANKS];
  logic [LANES-1:0]            bank_grant   [BANKS];

  // The request of the entry that a refill would load is formed before the pop is known, so the
  // pop only selects it.
  entry_t [LANES-1:0] refill_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      refill_entry[lane] = (store_count[lane] != 4'd0) ? queue_store[lane][store_read[lane]] : push_entry[lane];
      for (int b = 0; b < BANKS; b++) begin
        request_next[b][lane] = refill[lane]
          ? (store_count[lane] != 4'd0 || accept[lane]) && !refill_entry[lane].token && refill_entry[lane].bank == 2'(b)
          : head_valid[lane] && !head[lane].token && head[lane].bank == 2'(b);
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
  // Each bank grants one of the heads that target it, and the granted queue pops in the same cycle.
  entry_t [BANKS-1:0] bank_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_grant[lane][b] = round_robin(lane_request[lane][b], lane_last[lane][b]);
      end
      pop[lane] = head_valid[lane] && head[lane].token;
      for (int b = 0; b < BANKS; b++) begin
        pop[lane] = pop[lane] || lane_grant[lane][b][lane];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_grant[b] = round_robin(bank_request[b], bank_last[b]);
      bank_entry[b] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_entry[b] = bank_entry[b] | ({$bits(entry_t){bank_grant[b][lane]}} & head[lane]);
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
  // A slice is complete once its writer is done and the tokens of all lanes have reached their
  // queue heads. The next close waits for the writer, so at most two slices are closed and not
  // yet complete. A token is counted as it is loaded into the head, a cycle before it pops,
  // which makes up for the cycle of the push register.
  logic                  writer_busy;
  logic [1:0]            closed_count;
  logic [2:0]            closed_slot [2];
  logic [LANES-1:0][1:0] token_count;
  logic [LANES-1:0]      token_seen;
  logic                  complete;

  assign writer_busy = index_valid || lookup_valid || desc_wr_en;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      token_seen[lane] = token_count[lane] != 2'd0;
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
        token_count[lane] <= token_count[lane] + 2'(token_load[lane]) - 2'(complete);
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
        copies_agree &= lane_request[0][b][lane] == (head_valid[lane] && !head[lane].token && head[lane].bank == 2'(b));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      copies_agree &= bank_request[b] == lane_request[0][b] && bank_last[b] == lane_last[0][b];
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) copies_agree);
  assert property (@(posedge clk) disable iff (!rst_n) !close || (writer_idle && !writer_busy && shadow_busy == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !close || closed_count != 2'd2);
  /* verilator lint_on SYNCASYNCNET */

endmodule
