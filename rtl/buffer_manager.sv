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

  // FREE MAP
  // Each group of the map is searched in units of four blocks, and every unit gives its lowest
  // free block. The first four units of a group that hold a free block are its levels. Level l
  // loads the group's candidate slot l, a register that the spares take their blocks from, so
  // that the search of the map and the spares' choice lie in cycles of their own. A block leaves
  // the map when a slot takes it.
  localparam int UNIT_BLOCKS = 4;
  localparam int UNIT_BITS = $clog2(UNIT_BLOCKS);
  localparam int UNITS = GROUP_BLOCKS / UNIT_BLOCKS;
  localparam int UNIT_STAGES = $clog2(UNITS);
  localparam int LEVELS = 4;

  typedef logic [LEVELS-1:0] thermo_t;   // bit i: a count of at least i + 1, counts saturate at 4

  // Sum of two saturating counts in thermometer code, two gates deep.
  function automatic thermo_t thermo_add(thermo_t a, thermo_t b);
    thermo_t sum;
    for (int i = 0; i < LEVELS; i++) begin
      sum[i] = a[i] | b[i];
      for (int j = 0; j < i; j++) begin
        sum[i] = sum[i] | (a[j] & b[i-1-j]);
      end
    end
    return sum;
  endfunction

  logic [GROUPS-1:0][GROUP_BLOCKS-1:0]           free_map;
  logic [GROUPS-1:0][GROUP_BLOCKS-1:0]           released;
  logic [GROUPS-1:0][GROUP_BLOCKS-1:0]           removed;
  logic [GROUPS-1:0][UNITS-1:0][UNIT_BLOCKS-1:0] unit_lowest;
  logic [GROUPS-1:0][UNITS-1:0][UNIT_BITS-1:0]   unit_index;
  logic [GROUPS-1:0][UNITS-1:0]                  unit_any;
  thermo_t [GROUPS-1:0][UNIT_STAGES:0][UNITS-1:0] unit_prefix;   // units with a free block, up to u
  thermo_t [GROUPS-1:0][UNITS-1:0]               unit_before;    // the same below u: u's level
  thermo_t [GROUPS-1:0]                          map_levels;
  logic [GROUPS-1:0][LEVELS-1:0][6:0]            map_index;
  logic [GROUPS-1:0][LEVELS-1:0]                 slot_valid;
  logic [GROUPS-1:0][LEVELS-1:0][6:0]            slot_index;
  logic [GROUPS-1:0][LEVELS-1:0]                 slot_taken;
  logic [GROUPS-1:0][LEVELS-1:0]                 slot_vacant;

  // The count of units with a free block below each unit is a parallel prefix, so the search is a
  // few gates per doubling of the units rather than a chain along them.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int u = 0; u < UNITS; u++) begin
        unit_lowest[g][u] = free_map[g][UNIT_BLOCKS*u +: UNIT_BLOCKS] & (~free_map[g][UNIT_BLOCKS*u +: UNIT_BLOCKS] + 1'b1);
        unit_index[g][u] = '0;
        for (int j = 0; j < UNIT_BLOCKS; j++) begin
          unit_index[g][u] = unit_index[g][u] | ({UNIT_BITS{unit_lowest[g][u][j]}} & UNIT_BITS'(j));
        end
        unit_any[g][u] = |free_map[g][UNIT_BLOCKS*u +: UNIT_BLOCKS];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LEVELS; l++) begin
        map_index[g][l] = '0;
        for (int u = 0; u < UNITS; u++) begin
          // unit u is level l when it holds a free block and exactly l units below it do
          if (unit_any[g][u] && unit_before[g][u] == thermo_t'((1 << l) - 1)) begin
            map_index[g][l] = map_index[g][l] | {(7-UNIT_BITS)'(u), unit_index[g][u]};
          end
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_prefix
    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      assign unit_prefix[g][0][u] = thermo_t'(unit_any[g][u]);
      for (genvar s = 0; s < UNIT_STAGES; s++) begin : g_stage
        if (u >= (1 << s)) begin : g_add
          assign unit_prefix[g][s+1][u] = thermo_add(unit_prefix[g][s][u - (1 << s)], unit_prefix[g][s][u]);
        end else begin : g_pass
          assign unit_prefix[g][s+1][u] = unit_prefix[g][s][u];
        end
      end
      if (u == 0) begin : g_first
        assign unit_before[g][u] = '0;
      end else begin : g_later
        assign unit_before[g][u] = unit_prefix[g][UNIT_STAGES][u-1];
      end
    end
    assign map_levels[g] = unit_prefix[g][UNIT_STAGES][UNITS-1];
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

  // CANDIDATE SLOTS
  // A slot is vacant when it is empty or a spare takes its block in this cycle. A vacant slot l is
  // loaded from the group's level l, and the unit of that level gives up its lowest free block, so
  // the map's next value depends on the search beside the spares' choice, not after it. Every slot
  // below the group's number of levels is then valid in the next cycle.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LEVELS; l++) begin
        slot_vacant[g][l] = !slot_valid[g][l] || slot_taken[g][l];
      end
      for (int u = 0; u < UNITS; u++) begin
        removed[g][UNIT_BLOCKS*u +: UNIT_BLOCKS] = '0;
        for (int l = 0; l < LEVELS; l++) begin
          if (slot_vacant[g][l] && unit_before[g][u] == thermo_t'((1 << l) - 1)) begin
            removed[g][UNIT_BLOCKS*u +: UNIT_BLOCKS] = unit_lowest[g][u];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      slot_valid <= '0;
      slot_index <= '0;
    end else begin
      free_map <= (free_map & ~removed) | released;
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < LEVELS; l++) begin
          if (slot_vacant[g][l]) begin
            slot_valid[g][l] <= map_levels[g][l];
            slot_index[g][l] <= map_index[g][l];
          end
        end
      end
    end
  end

  // SPARE SOURCES
  // Spare k is loaded from the first slot of group k. A spare whose first slot is empty borrows a
  // deeper slot of any group, the i-th borrowing spare taking the i-th valid deeper slot in the
  // order of slots and then groups, so that no slot feeds two spares. Every spare has a source
  // whenever at least four slots are valid.
  localparam int DEEPER = (LEVELS - 1) * GROUPS;

  logic [DEEPER-1:0]                         deeper_valid;
  logic [DEEPER-1:0][3:0]                    deeper_rank;
  logic [3:0]                                deeper_count;
  logic [GROUPS-1:0][3:0]                    borrow_rank;
  logic [3:0]                                borrow_count;
  logic [GROUPS-1:0]                         source_valid;
  logic [GROUPS-1:0][8:0]                    source_block;
  logic [GROUPS-1:0][GROUPS-1:0][LEVELS-1:0] source_pick;   // group and slot that feed each spare
  logic [GROUPS-1:0]                         spare_valid;
  logic [GROUPS-1:0][8:0]                    spare_block;
  logic [GROUPS-1:0]                         offer_valid;
  logic [GROUPS-1:0][8:0]                    offer_block;
  logic [GROUPS-1:0]                         offer_taken;
  logic [GROUPS-1:0]                         offer_load;

  always_comb begin
    deeper_count = '0;
    for (int d = 0; d < DEEPER; d++) begin
      deeper_valid[d] = slot_valid[d % GROUPS][1 + d / GROUPS];
      deeper_rank[d] = deeper_count;
      deeper_count = deeper_count + 4'(deeper_valid[d]);
    end
    borrow_count = '0;
    for (int k = 0; k < GROUPS; k++) begin
      borrow_rank[k] = borrow_count;
      borrow_count = borrow_count + 4'(!slot_valid[k][0]);
    end
    for (int k = 0; k < GROUPS; k++) begin
      source_pick[k] = '0;
      if (slot_valid[k][0]) begin
        source_pick[k][k][0] = 1'b1;
      end else begin
        for (int d = 0; d < DEEPER; d++) begin
          if (deeper_valid[d] && deeper_rank[d] == borrow_rank[k]) begin
            source_pick[k][d % GROUPS][1 + d / GROUPS] = 1'b1;
          end
        end
      end
      source_valid[k] = |source_pick[k];
      source_block[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < LEVELS; l++) begin
          source_block[k] = source_block[k] | ({9{source_pick[k][g][l]}} & {slot_index[g][l], 2'(g)});
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LEVELS; l++) begin
        slot_taken[g][l] = 1'b0;
        for (int k = 0; k < GROUPS; k++) begin
          slot_taken[g][l] = slot_taken[g][l] | (!spare_valid[k] && source_pick[k][g][l]);
        end
      end
    end
  end

  // OFFERS AND SPARES
  // A taken or empty offer is loaded from its spare. When the spare is empty, the block that the
  // spare takes from the map goes to the offer instead, so the offer waits for no extra cycle.
  assign offer_load = ~offer_valid | offer_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_block <= '0;
      spare_valid <= '0;
      spare_block <= '0;
    end else begin
      for (int k = 0; k < GROUPS; k++) begin
        if (offer_load[k]) begin
          offer_valid[k] <= spare_valid[k] || source_valid[k];
          offer_block[k] <= spare_valid[k] ? spare_block[k] : source_block[k];
        end
        if (!spare_valid[k]) begin
          spare_block[k] <= source_block[k];
        end
        spare_valid[k] <= !offer_load[k] && (spare_valid[k] || source_valid[k]);
      end
    end
  end

  // OFFER ASSIGNMENT
  // The k-th requesting lane takes the k-th valid offer. Both orders rotate every cycle, and the
  // lane order also steps once per round, so that a lane does not always meet the same offer.
  // The offers are ranked from registers alone, and a request only picks its rank.
  logic [3:0]             rotation;
  logic [1:0]             offer_start;
  logic [1:0]             lane_start;
  logic [GROUPS-1:0][2:0] offer_rank;
  logic [2:0]             offer_count;
  logic [GROUPS-1:0][8:0] rank_block;
  logic [LANES-1:0][2:0]  lane_rank;
  logic [2:0]             lane_count;
  logic [LANES-1:0]       grant_now;

  assign offer_start = rotation[1:0];
  assign lane_start = rotation[1:0] + rotation[3:2];

  always_comb begin
    offer_count = '0;
    offer_rank = '0;
    for (int k = 0; k < GROUPS; k++) begin
      offer_rank[2'(offer_start + 2'(k))] = offer_count;
      offer_count = offer_count + 3'(offer_valid[2'(offer_start + 2'(k))]);
    end
    for (int r = 0; r < GROUPS; r++) begin
      rank_block[r] = '0;
      for (int k = 0; k < GROUPS; k++) begin
        if (offer_valid[k] && offer_rank[k] == 3'(r)) begin
          rank_block[r] = offer_block[k];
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
      grant_now[lane] = alloc_req[lane] && lane_rank[lane] < offer_count;
    end
    for (int k = 0; k < GROUPS; k++) begin
      offer_taken[k] = offer_valid[k] && offer_rank[k] < lane_count;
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
  // A block counts from the cycle after its grant register is loaded, so the total starts from
  // registers and not from the requests, which arrive late over the strip.
  logic [2:0]             grant_count;
  logic [1:0]             release_count;
  logic [9:0]             total_next;
  logic                   peak_next;

  always_comb begin
    grant_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_count = grant_count + 3'(alloc_grant[lane]);
    end
  end

  assign release_count = 2'(free_valid[0]) + 2'(free_valid[1]);
  assign total_next = total_occupancy - 10'(release_count) + 10'(grant_count);
  assign peak_next = total_next > occupancy_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_occupancy <= '0;
      occupancy_peak <= '0;
      occ_dec_valid <= '0;
      occ_dec_channel <= '0;
    end else begin
      total_occupancy <= total_next;
      if (peak_next) begin
        occupancy_peak <= total_next;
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
    for (genvar k = 0; k < GROUPS; k++) begin : g_offer
      assert property (@(posedge clk) disable iff (!rst_n) !free_valid[f] || !offer_valid[k] || offer_block[k] != free_block[f]);
      assert property (@(posedge clk) disable iff (!rst_n) !free_valid[f] || !spare_valid[k] || spare_block[k] != free_block[f]);
    end
  end
  // A released block is in no slot.
  for (genvar f = 0; f < 2; f++) begin : g_slot_check
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar l = 0; l < LEVELS; l++) begin : g_slot
        assert property (@(posedge clk) disable iff (!rst_n) !free_valid[f] || !slot_valid[g][l] || {slot_index[g][l], 2'(g)} != free_block[f]);
      end
    end
  end
  // A request is refused only when fewer than four slots were valid in the cycle before, so that
  // fewer than four units of the map held a free block two cycles before, and total occupancy is
  // then at least 483 blocks (Block allocation in the specification). The offers are first loaded
  // in the second cycle after reset.
  logic [1:0] cycles_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_run <= '0;
    end else if (cycles_run != 2'd2) begin
      cycles_run <= cycles_run + 2'd1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (!rst_n) cycles_run != 2'd2 || !alloc_req[lane] || grant_now[lane] || total_occupancy >= 10'd483);
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n) !link_wr_valid[lane] || queue_write[lane] - queue_read[lane] < 5'(QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) !link_mark[lane] || !mark_pending[lane]);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
