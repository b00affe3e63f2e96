// Buffer manager: free map and block offers, total occupancy, and the link table with its write queues.
module buffer_manager (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // BLOCK ALLOCATION
  input  logic [3:0]      alloc_req,
  output logic [3:0]      alloc_grant,
  output logic [3:0][8:0] alloc_block,
  output logic [9:0]      total_occupancy,
  output logic [9:0]      occupancy_peak,

  // BLOCK RELEASE
  input  logic [1:0]      free_valid,
  input  logic [1:0][8:0] free_block,
  input  logic [1:0][6:0] free_channel,
  output logic [1:0]      occ_dec_valid,
  output logic [1:0][6:0] occ_dec_channel,

  // LINK TABLE WRITES
  input  logic [3:0]      link_wr_valid,
  input  logic [3:0][8:0] link_wr_block,
  input  logic [3:0][8:0] link_wr_next,
  input  logic [3:0]      link_mark,
  output logic [3:0]      link_mark_done,

  // LINK TABLE READS
  output logic            link_phase,      // framer allowed to read in this cycle
  input  logic [1:0]      link_rd_en,
  input  logic [1:0][8:0] link_rd_block,
  output logic [1:0][8:0] link_rd_next
);

  localparam int LANES = 4;
  localparam int GROUPS = 4;
  localparam int GROUP_BLOCKS = 128;
  localparam int BLOCKS = 512;
  localparam int QUEUE_DEPTH = 16;

  // FREE MAP AND OFFERS
  // Each group holds its offer and a spare, both taken out of the map in advance. The map gives
  // its lowest free block whenever the spare is empty, so the map and its priority encoder
  // depend on registers alone and never on the requests of the cycle.
  logic [GROUPS-1:0][GROUP_BLOCKS-1:0] free_map;
  logic [GROUPS-1:0][GROUP_BLOCKS-1:0] lowest_free;
  logic [GROUPS-1:0][GROUP_BLOCKS-1:0] released;
  logic [GROUPS-1:0][6:0]              lowest_index;
  logic [GROUPS-1:0]                   map_any;
  logic [GROUPS-1:0]                   offer_valid;
  logic [GROUPS-1:0][6:0]              offer_index;
  logic [GROUPS-1:0]                   spare_valid;
  logic [GROUPS-1:0][6:0]              spare_index;
  logic [GROUPS-1:0]                   offer_taken;
  logic [GROUPS-1:0]                   offer_load;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      lowest_free[g] = free_map[g] & (~free_map[g] + 1'b1);
      lowest_index[g] = '0;
      for (int j = 0; j < GROUP_BLOCKS; j++) begin
        lowest_index[g] = lowest_index[g] | ({7{lowest_free[g][j]}} & 7'(j));
      end
      map_any[g] = |free_map[g];
      offer_load[g] = !offer_valid[g] || offer_taken[g];
    end
  end

  always_comb begin
    released = '0;
    for (int f = 0; f < 2; f++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < GROUP_BLOCKS; j++) begin
          if (free_valid[f] && free_block[f] == {7'(j), 2'(g)}) begin
            released[g][j] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      offer_valid <= '0;
      offer_index <= '0;
      spare_valid <= '0;
      spare_index <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (offer_load[g]) begin
          offer_valid[g] <= spare_valid[g] || map_any[g];
          offer_index[g] <= spare_valid[g] ? spare_index[g] : lowest_index[g];
        end
        spare_valid[g] <= !offer_load[g] && (spare_valid[g] || map_any[g]);
        if (!spare_valid[g]) begin
          spare_index[g] <= lowest_index[g];
          free_map[g] <= (free_map[g] & ~lowest_free[g]) | released[g];
        end else begin
          free_map[g] <= free_map[g] | released[g];
        end
      end
    end
  end

  // OFFER ASSIGNMENT
  // The k-th requesting lane takes the k-th offering group. Both orders rotate every cycle, and
  // the lane order also steps once per round, so that a lane does not always meet the same group.
  // The offers are ranked from registers alone, and a request only picks its rank.
  logic [3:0]             rotation;
  logic [1:0]             group_start;
  logic [1:0]             lane_start;
  logic [GROUPS-1:0][2:0] group_rank;
  logic [2:0]             group_count;
  logic [GROUPS-1:0][8:0] rank_block;
  logic [LANES-1:0][2:0]  lane_rank;
  logic [2:0]             lane_count;
  logic [LANES-1:0]       grant_now;

  assign group_start = rotation[1:0];
  assign lane_start = rotation[1:0] + rotation[3:2];

  always_comb begin
    group_count = '0;
    group_rank = '0;
    for (int k = 0; k < GROUPS; k++) begin
      group_rank[2'(group_start + 2'(k))] = group_count;
      group_count = group_count + 3'(offer_valid[2'(group_start + 2'(k))]);
    end
    for (int r = 0; r < GROUPS; r++) begin
      rank_block[r] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (offer_valid[g] && group_rank[g] == 3'(r)) begin
          rank_block[r] = {offer_index[g], 2'(g)};
        end
      end
    end
  end

  always_comb begin
    lane_count = '0;
    lane_rank = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_rank[2'(lane_start + 2'(k))] = lane_count;
      lane_count = lane_count + 3'(alloc_req[2'(lane_start + 2'(k))]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      grant_now[lane] = alloc_req[lane] && lane_rank[lane] < group_count;
    end
    for (int g = 0; g < GROUPS; g++) begin
      offer_taken[g] = offer_valid[g] && group_rank[g] < lane_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      alloc_grant <= '0;
    end else begin
      rotation <= rotation + 4'd1;
      alloc_grant <= grant_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_now[lane]) begin
        alloc_block[lane] <= rank_block[lane_rank[lane][1:0]];
      end
    end
  end

  // OCCUPANCY
  // Every offer that meets a request is granted, so the grants are the smaller of the two counts.
  logic [2:0] grant_count;
  logic [1:0] release_count;

  assign grant_count = (lane_count < group_count) ? lane_count : group_count;
  assign release_count = 2'(free_valid[0]) + 2'(free_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_occupancy <= '0;
      occupancy_peak <= '0;
      occ_dec_valid <= '0;
      occ_dec_channel <= '0;
    end else begin
      total_occupancy <= total_occupancy - 10'(release_count) + 10'(grant_count);
      if (total_occupancy > occupancy_peak) begin
        occupancy_peak <= total_occupancy;
      end
      occ_dec_valid <= free_valid;
      occ_dec_channel <= free_channel;
    end
  end

  // LINK WRITE QUEUES
  // Each ready flag is registered from the pointers' next values, so that the drain starts
  // from registers.
  logic [17:0]            link_queue [LANES][QUEUE_DEPTH];
  logic [LANES-1:0][4:0]  queue_write;
  logic [LANES-1:0][4:0]  queue_read;
  logic [LANES-1:0][4:0]  queue_write_next;
  logic [LANES-1:0][4:0]  queue_read_next;
  logic [LANES-1:0]       queue_ready;
  logic [LANES-1:0][17:0] queue_head;
  logic [LANES-1:0][4:0]  mark_pointer;
  logic [LANES-1:0]       mark_pending;
  logic [LANES-1:0]       drain;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      queue_write_next[lane] = queue_write[lane] + 5'(link_wr_valid[lane]);
      queue_read_next[lane] = queue_read[lane] + 5'(drain[lane]);
      queue_head[lane] = link_queue[lane][queue_read[lane][3:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_wr_valid[lane]) begin
        link_queue[lane][queue_write[lane][3:0]] <= {link_wr_block[lane], link_wr_next[lane]};
      end
    end
  end

  // DRAIN
  logic [1:0] last_drained;
  logic [1:0] drain_lane;
  logic       drain_found;
  logic       table_write;
  logic [8:0] table_row;
  logic [8:0] table_next;

  always_comb begin
    drain = '0;
    drain_lane = '0;
    drain_found = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      if (!drain_found && queue_ready[2'(last_drained + 2'(k))]) begin
        drain[2'(last_drained + 2'(k))] = 1'b1;
        drain_lane = 2'(last_drained + 2'(k));
        drain_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_ready <= '0;
      mark_pointer <= '0;
      mark_pending <= '0;
      link_mark_done <= '0;
      last_drained <= '0;
      table_write <= 1'b0;
    end else begin
      queue_write <= queue_write_next;
      queue_read <= queue_read_next;
      for (int lane = 0; lane < LANES; lane++) begin
        queue_ready[lane] <= queue_write_next[lane] != queue_read_next[lane];
        link_mark_done[lane] <= mark_pending[lane] && queue_read[lane] == mark_pointer[lane];
        if (link_mark[lane]) begin
          mark_pending[lane] <= 1'b1;
          mark_pointer[lane] <= queue_write_next[lane];
        end else if (queue_read[lane] == mark_pointer[lane]) begin
          mark_pending[lane] <= 1'b0;
        end
      end
      if (drain_found) begin
        last_drained <= drain_lane;
      end
      table_write <= drain_found;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_found) begin
      {table_row, table_next} <= queue_head[drain_lane];
    end
  end

  // LINK TABLE
  // Each row is a plain register on its own gated clock, written from the shared write register.
  logic [BLOCKS-1:0][8:0] link_row;

  for (genvar r = 0; r < BLOCKS; r++) begin : g_row
    logic row_clock;
    logic [8:0] row_value;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (table_write && table_row == 9'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= table_next;
    end

    assign link_row[r] = row_value;
  end

  // LINK TABLE READ
  // The read is cut by a register after the row multiplexer of each eighth of the table, so that
  // the framer's address and the result each cross part of the strip in a cycle of their own.
  // The eighth is selected after that register, and the framer still takes the result in the
  // cycle after its read. Both framers see the result of the last read.
  localparam int READ_PARTS = 8;

  logic [8:0]                 read_block;
  logic                       read_now;
  logic [READ_PARTS-1:0][8:0] read_part;
  logic [2:0]                 read_select;
  logic [8:0]                 read_value;

  assign read_block = link_phase ? link_rd_block[1] : link_rd_block[0];
  assign read_now = link_phase ? link_rd_en[1] : link_rd_en[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_phase <= 1'b0;
    end else begin
      link_phase <= !link_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      for (int p = 0; p < READ_PARTS; p++) begin
        read_part[p] <= link_row[{3'(p), read_block[5:0]}];
      end
      read_select <= read_block[8:6];
    end
  end

  assign read_value = read_part[read_select];
  assign link_rd_next = {read_value, read_value};

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  for (genvar f = 0; f < 2; f++) begin : g_release_check
    assert property (@(posedge clk) disable iff (!rst_n) !free_valid[f] || !free_map[free_block[f][1:0]][free_block[f][8:2]]);
    assert property (@(posedge clk) disable iff (!rst_n) !free_valid[f] || !offer_valid[free_block[f][1:0]] || offer_index[free_block[f][1:0]] != free_block[f][8:2]);
    assert property (@(posedge clk) disable iff (!rst_n) !free_valid[f] || !spare_valid[free_block[f][1:0]] || spare_index[free_block[f][1:0]] != free_block[f][8:2]);
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n) !link_wr_valid[lane] || queue_write[lane] - queue_read[lane] < 5'(QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) !link_mark[lane] || !mark_pending[lane]);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
