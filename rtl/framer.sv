// Link framer: sends every complete slice as a header, its table and payload bursts with CRC trailers.
module framer #(
  parameter int CHANNELS = 12,
  parameter int LINK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // CLOSE AND MAP
  input  logic                  close,
  input  logic [15:0]           close_slice,
  input  logic [2:0]            close_slot,
  input  logic [4*CHANNELS-1:0] cfg_map,

  // SLICE SEQUENCING
  input  logic                  slice_ready,
  input  logic [2:0]            slice_ready_slot,
  output logic                  slice_sent,

  // DESCRIPTOR READS
  output logic                  tbl_req,
  output logic [7:0]            tbl_addr,
  input  logic                  tbl_valid,
  input  logic [31:0]           tbl_data,
  output logic                  adr_req,
  output logic [7:0]            adr_addr,
  input  logic                  adr_grant,
  input  logic                  adr_valid,
  input  logic [31:0]           adr_data,

  // DATA READS
  output logic                  rd_req,
  output logic [1:0]            rd_bank,
  output logic [8:0]            rd_row,
  input  logic                  rd_grant,
  input  logic                  rd_valid,
  input  logic [31:0]           rd_data,

  // LINK TABLE
  input  logic                  link_phase,
  output logic                  link_rd_en,
  output logic [8:0]            link_rd_block,
  input  logic [8:0]            link_rd_next,

  // BLOCK RELEASE
  output logic                  free_valid,
  output logic [8:0]            free_block,
  output logic [6:0]            free_channel,

  // LINK
  output logic [31:0]           link_data,
  output logic                  link_valid,
  output logic                  link_start
);

  localparam int NCH = 4 * CHANNELS;
  localparam int SLOTS = 256 / NCH;
  localparam int FIFO_DEPTH = 8;
  localparam logic [3:0] CREDIT_LIMIT = 4'(FIFO_DEPTH - 2);
  localparam logic [NCH-1:0] MASK_ONE = NCH'(1);

  // LOWEST SET BIT AND ITS INDEX
  // The prefix OR doubles its span at each level, so that the search is a tree and not a ripple chain.
  function automatic logic [NCH-1:0] lowest_bit(input logic [NCH-1:0] mask);
    logic [NCH-1:0] below;
    below = {mask[NCH-2:0], 1'b0};
    for (int span = 1; span < NCH; span = span * 2) begin
      below = below | (below << span);
    end
    lowest_bit = mask & ~below;
  endfunction

  function automatic logic [6:0] bit_index(input logic [NCH-1:0] onehot);
    logic [NCH-1:0] taps;
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < NCH; i++) begin
        taps[i] = i[b];
      end
      bit_index[b] = |(onehot & taps);
    end
  endfunction

  // CRC-16/CCITT OVER ONE WORD, BIT 31 FIRST
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    crc_word = value;
  endfunction

  // Taps of each CRC bit in {crc, data}, so that every bit is one balanced XOR tree
  function automatic logic [15:0][47:0] crc_taps();
    for (int i = 0; i < 48; i++) begin
      logic [15:0] column;
      column = (i < 32) ? crc_word(16'd0, 32'(1) << i) : crc_word(16'(1) << (i - 32), 32'd0);
      for (int j = 0; j < 16; j++) begin
        crc_taps[j][i] = column[j];
      end
    end
  endfunction

  localparam logic [15:0][47:0] CRC_TAPS = crc_taps();

  // ------------------------------------------------------------------
  // SLOT MAPS
  // ------------------------------------------------------------------

  logic [NCH-1:0] link_mask;
  logic [NCH-1:0] slot_mask [SLOTS];
  logic [15:0]    slot_slice [SLOTS];
  logic [6:0]     slot_count [SLOTS];
  logic           count_busy;
  logic [2:0]     count_slot;
  logic [4:0]     count_group;
  logic [6:0]     count_sum;
  logic [NCH-1:0] count_mask;          // map of the slot being counted, shifted down a group per cycle
  logic [3:0]     count_bits;
  logic [2:0]     count_ones;
  logic [6:0]     count_next;

  assign link_mask = (LINK == 1) ? cfg_map : ~cfg_map;

  assign count_bits = count_mask[3:0];
  assign count_ones = 3'(count_bits[0]) + 3'(count_bits[1]) + 3'(count_bits[2]) + 3'(count_bits[3]);
  assign count_next = count_sum + 7'(count_ones);

  // The table length of a slot is counted four channels per cycle after its close, long before the writer makes the slice ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_mask[s] <= '0;
        slot_slice[s] <= '0;
        slot_count[s] <= '0;
      end
      count_busy <= 1'b0;
      count_slot <= '0;
      count_group <= '0;
      count_sum <= '0;
      count_mask <= '0;
    end else begin
      if (close) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (close_slot == 3'(s)) begin
            slot_mask[s] <= link_mask;
            slot_slice[s] <= close_slice;
          end
        end
        count_busy <= 1'b1;
        count_slot <= close_slot;
        count_group <= '0;
        count_sum <= '0;
        count_mask <= link_mask;
      end else if (count_busy) begin
        count_sum <= count_next;
        count_mask <= count_mask >> 4;
        count_group <= count_group + 5'd1;
        if (count_group == 5'(CHANNELS - 1)) begin
          count_busy <= 1'b0;
          for (int s = 0; s < SLOTS; s++) begin
            if (count_slot == 3'(s)) begin
              slot_count[s] <= count_next;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // SLICE SEQUENCING
  // ------------------------------------------------------------------

  logic [2:0]     ready_count;
  logic [2:0]     ready_slot;
  logic [2:0]     next_slot;
  logic           frame_active;
  logic           frame_start;
  logic           frame_done;
  logic [7:0]     frame_base;
  logic [15:0]    frame_slice;
  logic [6:0]     frame_count;
  logic           header_pending;
  logic           header_moving;
  logic [NCH-1:0] start_mask;
  logic [15:0]    start_slice;
  logic [6:0]     start_count;

  assign start_mask = slot_mask[next_slot];
  assign start_slice = slot_slice[next_slot];
  assign start_count = slot_count[next_slot];

  // A frame waits until the previous header has left the tag stages, since the header is formed from the frame registers
  assign frame_start = !frame_active && (ready_count != 3'd0) && !header_moving && !(count_busy && (count_slot == next_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      ready_slot <= '0;
      next_slot <= '0;
      frame_active <= 1'b0;
      frame_base <= '0;
      frame_slice <= '0;
      frame_count <= '0;
      slice_sent <= 1'b0;
    end else begin
      if (slice_ready) begin
        assert (slice_ready_slot == ready_slot);
        ready_slot <= (ready_slot == 3'(SLOTS - 1)) ? 3'd0 : ready_slot + 3'd1;
      end
      ready_count <= ready_count + 3'(slice_ready) - 3'(frame_start);
      slice_sent <= frame_done;
      if (frame_start) begin
        frame_active <= 1'b1;
        frame_base <= 8'(32'(next_slot) * NCH);
        frame_slice <= start_slice;
        frame_count <= start_count;
        next_slot <= (next_slot == 3'(SLOTS - 1)) ? 3'd0 : next_slot + 3'd1;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // TABLE WALKER
  // ------------------------------------------------------------------

  logic [NCH-1:0] table_mask;
  logic           table_empty;          // table_mask is zero
  logic [NCH-1:0] table_onehot;
  logic           table_pick_valid;
  logic [6:0]     table_pick_channel;
  logic           table_pick_load;
  logic           table_issued;
  logic           load_header;
  logic           load_table;
  logic           load_payload;

  assign table_onehot = lowest_bit(table_mask);
  assign table_pick_load = !table_empty && (!table_pick_valid || load_table);
  assign table_issued = !header_pending && table_empty && !table_pick_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_mask <= '0;
      table_empty <= 1'b1;
      table_pick_valid <= 1'b0;
      table_pick_channel <= '0;
      header_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        table_mask <= start_mask;
        table_empty <= !(|start_mask);
        header_pending <= 1'b1;
      end else begin
        if (table_pick_load) begin
          table_mask <= table_mask & ~table_onehot;
          table_empty <= !(|(table_mask & ~table_onehot));
        end
        if (load_header) begin
          header_pending <= 1'b0;
        end
      end
      if (table_pick_load) begin
        table_pick_valid <= 1'b1;
        table_pick_channel <= bit_index(table_onehot);
      end else if (load_table) begin
        table_pick_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // ADDRESS WALKER
  // ------------------------------------------------------------------

  logic [NCH-1:0] address_mask;
  logic           address_empty;        // address_mask is zero
  logic [NCH-1:0] address_onehot;
  logic           address_pick_valid;
  logic [6:0]     address_pick_channel;
  logic           address_pick_load;
  logic           address_request_free;
  logic [6:0]     address_channel;
  logic [3:1]     address_tag_valid;
  logic [3:1][6:0] address_tag_channel;
  logic           address_input_valid;
  logic [6:0]     address_input_channel;
  logic [10:0]    address_input_start;
  logic [NCH-1:0] address_known;
  logic           address_busy;

  assign address_onehot = lowest_bit(address_mask);
  assign address_request_free = !adr_req || adr_grant;
  assign address_pick_load = !address_empty && (!address_pick_valid || address_request_free);
  assign address_busy = !address_empty || address_pick_valid || adr_req || (|address_tag_valid) || address_input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_mask <= '0;
      address_empty <= 1'b1;
      address_pick_valid <= 1'b0;
      address_pick_channel <= '0;
      adr_req <= 1'b0;
      adr_addr <= '0;
      address_channel <= '0;
      address_tag_valid <= '0;
      address_tag_channel <= '0;
      address_input_valid <= 1'b0;
      address_input_channel <= '0;
      address_input_start <= '0;
    end else begin
      if (frame_start) begin
        address_mask <= start_mask;
        address_empty <= !(|start_mask);
      end else if (address_pick_load) begin
        address_mask <= address_mask & ~address_onehot;
        address_empty <= !(|(address_mask & ~address_onehot));
      end
      if (address_pick_load) begin
        address_pick_valid <= 1'b1;
        address_pick_channel <= bit_index(address_onehot);
      end else if (address_request_free) begin
        address_pick_valid <= 1'b0;
      end

      // Address request, held until granted
      if (address_request_free) begin
        adr_req <= address_pick_valid;
        if (address_pick_valid) begin
          adr_addr <= frame_base + {1'b0, address_pick_channel};
          address_channel <= address_pick_channel;
        end
      end

      // Address tags, aligned with the returning word
      address_tag_valid[1] <= adr_req && adr_grant;
      address_tag_channel[1] <= address_channel;
      address_tag_valid[3:2] <= address_tag_valid[2:1];
      address_tag_channel[3:2] <= address_tag_channel[2:1];
      assert (adr_valid == address_tag_valid[3]);
      address_input_valid <= address_tag_valid[3];
      if (address_tag_valid[3]) begin
        assert (adr_data[31:11] == {5'd0, frame_slice});
        address_input_channel <= address_tag_channel[3];
        address_input_start <= adr_data[10:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // REQUEST REGISTER AND TAG STAGES
  // ------------------------------------------------------------------

  logic            request_header;
  logic            request_table;
  logic            request_payload;
  logic            request_last;
  logic            request_release;
  logic [8:0]      request_address;
  logic [1:0]      request_bank;
  logic [6:0]      request_channel;
  logic            request_issue;
  logic            request_free;
  logic            credit_ok;            // credit_used is within the limit
  logic [3:0]      credit_used;
  logic [3:0]      credit_kept;
  logic [3:0]      credit_next;
  logic [2:0]      credit_fits;          // credit_kept plus 0, 1 or 2 is within the limit
  logic            credit_next_ok;
  logic [1:0]      load_entries;
  logic [3:1]      stage_header;
  logic [3:1]      stage_table;
  logic [3:1]      stage_payload;
  logic [3:1]      stage_last;
  logic [3:1][6:0] stage_channel;
  logic            input_header;
  logic            input_table;
  logic            input_payload;
  logic            input_last;
  logic [6:0]      input_channel;
  logic [31:0]     input_data;
  logic            table_busy;

  // Burst engine outputs used by the request register
  logic            burst_active;
  logic            burst_ready;
  logic            payload_ready;        // credit, frame, table and burst allow a payload load
  logic [8:0]      burst_block;
  logic [1:0]      burst_bank;
  logic [6:0]      burst_channel;
  logic [4:0]      burst_count;
  logic [1:0]      burst_word;
  logic            burst_need_next;
  logic            next_valid;
  logic            lookup_result;
  logic            burst_last;           // burst_count is one
  logic            burst_more;           // burst_left is above one
  logic            burst_release;

  assign rd_req = request_payload;
  assign rd_bank = request_bank;
  assign rd_row = request_address;
  assign tbl_req = request_table;
  assign tbl_addr = request_address[7:0];

  assign request_issue = request_header || request_table || (request_payload && rd_grant);
  assign request_free = !(request_header || request_table || request_payload) || request_issue;
  assign load_header = request_free && credit_ok && header_pending;
  assign load_table = request_free && credit_ok && !header_pending && table_pick_valid;
  assign load_payload = request_free && payload_ready;
  assign load_entries = load_payload ? (burst_last ? 2'd2 : 2'd1) : ((load_header || load_table) ? 2'd1 : 2'd0);
  assign header_moving = request_header || (|stage_header);
  assign table_busy = request_table || (|stage_table) || input_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_header <= 1'b0;
      request_table <= 1'b0;
      request_payload <= 1'b0;
      request_last <= 1'b0;
      request_release <= 1'b0;
      request_address <= '0;
      request_bank <= '0;
      request_channel <= '0;
      free_valid <= 1'b0;
      free_block <= '0;
      free_channel <= '0;
      stage_header <= '0;
      stage_table <= '0;
      stage_payload <= '0;
      stage_last <= '0;
      stage_channel <= '0;
    end else begin
      if (request_free) begin
        request_header <= load_header;
        request_table <= load_table;
        request_payload <= load_payload;
        if (load_table) begin
          request_address <= {1'b0, frame_base + {1'b0, table_pick_channel}};
          request_channel <= table_pick_channel;
          request_last <= 1'b0;
          request_release <= 1'b0;
        end else if (load_payload) begin
          request_address <= burst_block;
          request_bank <= burst_bank;
          request_channel <= burst_channel;
          request_last <= burst_last;
          request_release <= burst_release;
        end
      end

      // Block release once its last word has the bank
      free_valid <= request_payload && rd_grant && request_release;
      if (request_payload && rd_grant && request_release) begin
        free_block <= request_address;
        free_channel <= request_channel;
      end

      // Tags follow the read through bank request, SRAM and bank data
      stage_header[1] <= request_header;
      stage_table[1] <= request_table;
      stage_payload[1] <= request_payload && rd_grant;
      stage_last[1] <= request_last;
      stage_channel[1] <= request_channel;
      stage_header[3:2] <= stage_header[2:1];
      stage_table[3:2] <= stage_table[2:1];
      stage_payload[3:2] <= stage_payload[2:1];
      stage_last[3:2] <= stage_last[2:1];
      stage_channel[3:2] <= stage_channel[2:1];
      assert (rd_valid == stage_payload[3]);
      assert (tbl_valid == stage_table[3]);
    end
  end

  // ------------------------------------------------------------------
  // FRAMER INPUT REGISTER
  // ------------------------------------------------------------------

  logic [31:0] header_word;

  assign header_word = {8'hA5, frame_count, LINK[0], frame_slice};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_header <= 1'b0;
      input_table <= 1'b0;
      input_payload <= 1'b0;
      input_last <= 1'b0;
      input_channel <= '0;
      input_data <= '0;
    end else begin
      input_header <= stage_header[3];
      input_table <= stage_table[3];
      input_payload <= stage_payload[3];
      input_last <= stage_last[3];
      input_channel <= stage_channel[3];
      if (stage_header[3]) begin
        input_data <= header_word;
      end else if (stage_table[3]) begin
        assert (tbl_data[31:17] == {frame_slice[7:0], stage_channel[3]});
        input_data <= tbl_data;
      end else if (stage_payload[3]) begin
        input_data <= rd_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // CHANNEL STATE
  // ------------------------------------------------------------------

  logic [8:0]     state_block [NCH];
  logic [1:0]     state_offset [NCH];
  logic [11:0]    state_left [NCH];
  logic [NCH-1:0] round_mask;
  logic [NCH-1:0] active_mask;
  logic           round_first;
  logic [12:0]    table_length;
  logic [11:0]    table_words;
  logic           writeback;
  logic [8:0]     writeback_block;
  logic [11:0]    writeback_left;
  logic [6:0]     writeback_channel;
  logic           stored_writeback;     // writeback of the previous cycle, written now
  logic [6:0]     stored_channel;
  logic [8:0]     stored_block;
  logic [11:0]    stored_left;
  logic           stored_table;         // table length of the previous cycle, written now
  logic [6:0]     stored_table_channel;
  logic [11:0]    stored_table_words;

  assign table_length = input_data[12:0];
  assign table_words = table_length[12:1] + {11'd0, table_length[0]};

  // Writebacks and table lengths reach the channel state one cycle late, from these registers, to keep
  // the grant and the table data out of the write enables. A channel is fetched two cycles after its
  // table word at the earliest, so only the held writeback needs a bypass in the fetch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_writeback <= 1'b0;
      stored_channel <= '0;
      stored_block <= '0;
      stored_left <= '0;
      stored_table <= 1'b0;
      stored_table_channel <= '0;
      stored_table_words <= '0;
    end else begin
      stored_writeback <= writeback;
      if (writeback) begin
        stored_channel <= writeback_channel;
        stored_block <= writeback_block;
        stored_left <= writeback_left;
      end
      stored_table <= input_table;
      if (input_table) begin
        stored_table_channel <= input_channel;
        stored_table_words <= table_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NCH; c++) begin
      if (stored_writeback && (stored_channel == 7'(c))) begin
        state_block[c] <= stored_block;
        state_left[c] <= stored_left;
      end else begin
        if (stored_table && (stored_table_channel == 7'(c))) begin
          state_left[c] <= stored_table_words;
        end
        if (address_input_valid && (address_input_channel == 7'(c))) begin
          state_block[c] <= address_input_start[10:2];
        end
      end
      if (address_input_valid && (address_input_channel == 7'(c))) begin
        state_offset[c] <= address_input_start[1:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // ROUND SELECTION AND PREFETCH
  // ------------------------------------------------------------------

  logic [NCH-1:0] select_eligible;
  logic [NCH-1:0] select_lowest;
  logic           select_load;
  logic           select_valid;
  logic [6:0]     select_channel;
  logic [NCH-1:0] select_onehot;        // select_channel as one bit per channel
  logic [6:0]     select_index;
  logic           select_any;           // select_eligible is not zero
  logic           prefetch_load_with;   // prefetch load of this cycle with a payload load
  logic           writeback_select;     // a writeback of this cycle would go to the selected channel
  logic           prefetch_load_without;
  logic [NCH-1:0] table_set;
  logic [NCH-1:0] known_next;
  logic           round_over;           // the round is empty and another is due
  logic           round_reload;
  logic           reload_carry;         // the reload fetched the round's last channel
  logic [NCH-1:0] carry_set;
  logic           prefetch_load;
  logic           prefetch_take;
  logic           prefetch_valid;
  logic [6:0]     prefetch_channel;
  logic [8:0]     prefetch_block;
  logic [1:0]     prefetch_offset;
  logic [11:0]    prefetch_left;
  logic           prefetch_long;
  logic           prefetch_linked;
  logic [8:0]     read_block;
  logic [1:0]     read_offset;
  logic [11:0]    read_left;
  logic [8:0]     fetch_block;
  logic [11:0]    fetch_left;
  logic           fetch_long;
  logic           fetch_linked;
  logic           fetch_current;
  logic           fetch_stored;

  // Addresses arrive in channel order, so the known channels are a prefix of the map
  assign select_eligible = round_mask & address_known;
  assign select_lowest = lowest_bit(select_eligible);
  assign select_index = bit_index(select_lowest);
  assign round_over = !(|round_mask) && (|active_mask) && (!round_first || (table_issued && !table_busy));
  assign round_reload = round_over && (!select_valid || prefetch_load);

  // A round reloads as its last channel is fetched, so that the next round's first channel is fetched in time
  // after a one-word burst. Whether the fetched channel stays active is known late in that cycle, so it joins
  // the new round one cycle after the others.
  assign carry_set = {NCH{reload_carry}} & select_onehot & active_mask;

  // PREDICTED LOADS
  // The request register frees only after the bank grant, late in the cycle. The payload load
  // condition, the prefetch loads with and without a payload load and the eligible flag are therefore
  // registered a cycle ahead, from the next state under both outcomes of the grant, and the grant
  // picks one of the two results.
  assign table_set = {NCH{input_table && (table_length != 13'd0)}} & (MASK_ONE << input_channel);
  assign known_next = frame_start ? '0 : (address_known | ({NCH{address_input_valid}} & (MASK_ONE << address_input_channel)));

  for (genvar free = 0; free < 2; free++) begin : outcome
    logic           take;
    logic           header;
    logic           table_word;
    logic           fetch;
    logic           pick;
    logic           start;
    logic           step;
    logic           select_valid_next;
    logic [6:0]     select_channel_next;
    logic           prefetch_valid_next;
    logic [6:0]     prefetch_channel_next;
    logic           burst_active_next;
    logic [6:0]     burst_channel_next;
    logic [1:0]     burst_word_next;
    logic           burst_last_next;
    logic           burst_more_next;
    logic           next_valid_next;
    logic           same_prefetch;
    logic           same_burst;
    logic           load_with;
    logic           load_without;
    logic           select_writeback;
    logic           reload;
    logic [NCH-1:0] round_mask_next;
    logic           any;
    logic [3:0]     credit_sum;
    logic           header_next;
    logic           table_pick;
    logic           table_empty_next;
    logic           table_pick_next;
    logic           ready;

    assign take = free && payload_ready;
    assign header = free && credit_ok && header_pending;
    assign table_word = free && credit_ok && !header_pending && table_pick_valid;

    // Selection and prefetch. A channel is not fetched again while its previous burst can still write its state back.
    assign fetch = take ? prefetch_load_with : prefetch_load_without;
    assign pick = select_any && (!select_valid || fetch);
    assign start = prefetch_valid && (!burst_active || (take && burst_last));
    assign step = take && !burst_last;
    assign select_valid_next = pick || (select_valid && !fetch);
    assign select_channel_next = pick ? select_index : select_channel;
    assign prefetch_valid_next = fetch || (prefetch_valid && !start);
    assign prefetch_channel_next = fetch ? select_channel : prefetch_channel;
    assign burst_active_next = start || (burst_active && !(take && burst_last));
    assign burst_channel_next = start ? prefetch_channel : burst_channel;
    assign burst_word_next = start ? 2'd0 : (step ? burst_word + 2'd1 : burst_word);
    assign burst_last_next = start ? (prefetch_left == 12'd1) : (step ? (burst_count == 5'd2) : burst_last);
    assign burst_more_next = start ? (prefetch_left > 12'd1) : (step ? (writeback_left > 12'd1) : burst_more);
    assign next_valid_next = !(take && burst_need_next) && (next_valid || lookup_result);
    assign same_prefetch = prefetch_valid_next && (prefetch_channel_next == select_channel_next);
    assign same_burst = burst_active_next && (burst_channel_next == select_channel_next);
    assign load_with = select_valid_next && !same_prefetch && !(same_burst && !(burst_last_next && burst_more_next))
                       && (!prefetch_valid_next || !burst_active_next || burst_last_next);
    assign load_without = select_valid_next && !same_prefetch && !same_burst && (!prefetch_valid_next || !burst_active_next);
    assign select_writeback = burst_last_next && burst_more_next && (burst_channel_next == select_channel_next);
    assign reload = round_over && (!select_valid || fetch);
    assign round_mask_next = reload ? (active_mask & ~({NCH{fetch}} & select_onehot))
                                    : ((round_mask | table_set | carry_set) & ~({NCH{pick}} & select_lowest));
    assign any = |(round_mask_next & known_next);

    // Payload load condition
    assign credit_sum = credit_kept + (take ? (burst_last ? 4'd2 : 4'd1) : 4'(header || table_word));
    assign header_next = frame_start || (header_pending && !header);
    assign table_pick = !table_empty && (!table_pick_valid || table_word);
    assign table_empty_next = frame_start ? !(|start_mask) : (table_pick ? !(|(table_mask & ~table_onehot)) : table_empty);
    assign table_pick_next = table_pick || (table_pick_valid && !table_word);
    assign ready = (credit_sum <= CREDIT_LIMIT) && (frame_start || (frame_active && !frame_done))
                   && !header_next && table_empty_next && !table_pick_next
                   && burst_active_next && (!((burst_word_next == 2'd3) && burst_more_next) || next_valid_next || link_rd_en);
  end

  assign prefetch_load = request_free ? outcome[1].fetch : outcome[0].fetch;
  assign select_load = request_free ? outcome[1].pick : outcome[0].pick;

  // State read as an AND-OR over the one-hot selection
  always_comb begin
    read_block = '0;
    read_offset = '0;
    read_left = '0;
    for (int c = 0; c < NCH; c++) begin
      read_block = read_block | ({9{select_onehot[c]}} & state_block[c]);
      read_offset = read_offset | ({2{select_onehot[c]}} & state_offset[c]);
      read_left = read_left | ({12{select_onehot[c]}} & state_left[c]);
    end
  end

  // Writeback bypass, of this cycle and of the held one
  assign fetch_current = load_payload && writeback_select;
  assign fetch_stored = stored_writeback && (stored_channel == select_channel);
  assign fetch_block = fetch_current ? writeback_block : (fetch_stored ? stored_block : read_block);
  assign fetch_left = fetch_current ? writeback_left : (fetch_stored ? stored_left : read_left);
  assign fetch_long = fetch_current ? (writeback_left > 12'd16) : (fetch_stored ? (stored_left > 12'd16) : (read_left > 12'd16));
  assign fetch_linked = fetch_current ? (writeback_left > 12'd4) : (fetch_stored ? (stored_left > 12'd4) : (read_left > 12'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_mask <= '0;
      active_mask <= '0;
      address_known <= '0;
      round_first <= 1'b0;
      reload_carry <= 1'b0;
      select_valid <= 1'b0;
      select_channel <= '0;
      select_onehot <= MASK_ONE;
      select_any <= 1'b0;
      prefetch_load_with <= 1'b0;
      prefetch_load_without <= 1'b0;
      writeback_select <= 1'b0;
      payload_ready <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_channel <= '0;
      prefetch_block <= '0;
      prefetch_offset <= '0;
      prefetch_left <= '0;
      prefetch_long <= 1'b0;
      prefetch_linked <= 1'b0;
    end else begin
      if (frame_start) begin
        round_first <= 1'b1;
        address_known <= '0;
      end else begin
        if (round_reload) begin
          round_first <= 1'b0;
        end
        if (address_input_valid) begin
          address_known <= address_known | (MASK_ONE << address_input_channel);
        end
      end

      // Round and active masks
      reload_carry <= round_reload && prefetch_load;
      assert (!reload_carry || !select_valid);
      for (int c = 0; c < NCH; c++) begin
        if (round_reload) begin
          round_mask[c] <= active_mask[c] && !(prefetch_load && select_onehot[c]);
        end else if (select_load && select_lowest[c]) begin
          round_mask[c] <= 1'b0;
        end else if (input_table && (input_channel == 7'(c)) && (table_length != 13'd0)) begin
          round_mask[c] <= 1'b1;
        end else if (carry_set[c]) begin
          round_mask[c] <= 1'b1;
        end
        if (prefetch_load && select_onehot[c]) begin
          active_mask[c] <= fetch_long;
        end else if (input_table && (input_channel == 7'(c)) && (table_length != 13'd0)) begin
          active_mask[c] <= 1'b1;
        end
      end

      select_any <= request_free ? outcome[1].any : outcome[0].any;
      prefetch_load_with <= request_free ? outcome[1].load_with : outcome[0].load_with;
      prefetch_load_without <= request_free ? outcome[1].load_without : outcome[0].load_without;
      payload_ready <= request_free ? outcome[1].ready : outcome[0].ready;
      writeback_select <= request_free ? outcome[1].select_writeback : outcome[0].select_writeback;

      // Predictions against the registers they follow
      assert (payload_ready == (credit_ok && frame_active && table_issued && burst_ready));
      assert (select_any == (|select_eligible));
      assert (writeback_select == (burst_last && burst_more && (burst_channel == select_channel)));
      assert (prefetch_load_with == (select_valid && !(prefetch_valid && (prefetch_channel == select_channel))
                                     && !(burst_active && (burst_channel == select_channel) && !(burst_last && burst_more))
                                     && (!prefetch_valid || !burst_active || burst_last)));
      assert (prefetch_load_without == (select_valid && !(prefetch_valid && (prefetch_channel == select_channel))
                                        && !(burst_active && (burst_channel == select_channel)) && (!prefetch_valid || !burst_active)));

      if (select_load) begin
        select_valid <= 1'b1;
        select_channel <= select_index;
        select_onehot <= select_lowest;
      end else if (prefetch_load) begin
        select_valid <= 1'b0;
      end

      if (prefetch_load) begin
        assert (fetch_left != 12'd0);
        prefetch_valid <= 1'b1;
        prefetch_channel <= select_channel;
        prefetch_block <= fetch_block;
        prefetch_offset <= read_offset;
        prefetch_left <= fetch_left;
        prefetch_long <= fetch_long;
        prefetch_linked <= fetch_linked;
      end else if (prefetch_take) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // BURST ENGINE AND LINK TABLE LOOKUP
  // ------------------------------------------------------------------

  logic [1:0]  burst_offset;
  logic [11:0] burst_left;
  logic        burst_take;
  logic [8:0]  next_block;
  logic        next_available;
  logic [8:0]  next_value;
  logic        lookup_wait;
  logic        lookup_start;
  logic [8:0]  lookup_block;
  logic        phase_next_mine;

  assign burst_need_next = (burst_word == 2'd3) && burst_more;
  assign next_available = next_valid || lookup_result;
  assign next_value = next_valid ? next_block : link_rd_next;
  assign burst_ready = burst_active && (!burst_need_next || next_available);
  assign burst_bank = burst_word + burst_offset;
  assign burst_release = (burst_word == 2'd3) || (burst_left == 12'd1);
  assign burst_take = load_payload;
  assign prefetch_take = prefetch_valid && (!burst_active || (burst_take && burst_last));
  assign writeback = burst_take && burst_last && burst_more;
  assign writeback_channel = burst_channel;
  assign writeback_block = next_value;
  assign writeback_left = burst_left - 12'd1;

  // A block is looked up as it starts, when it has a successor
  assign lookup_start = (prefetch_take && prefetch_linked) || (burst_take && !burst_last && (burst_word == 2'd3) && (burst_left > 12'd5));
  assign lookup_block = prefetch_take ? prefetch_block : next_value;
  assign phase_next_mine = link_phase != LINK[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_channel <= '0;
      burst_block <= '0;
      burst_offset <= '0;
      burst_word <= '0;
      burst_left <= '0;
      burst_count <= '0;
      burst_last <= 1'b0;
      burst_more <= 1'b0;
      next_block <= '0;
      next_valid <= 1'b0;
      lookup_result <= 1'b0;
      lookup_wait <= 1'b0;
      link_rd_en <= 1'b0;
      link_rd_block <= '0;
    end else begin
      if (prefetch_take) begin
        burst_active <= 1'b1;
        burst_channel <= prefetch_channel;
        burst_block <= prefetch_block;
        burst_offset <= prefetch_offset;
        burst_word <= '0;
        burst_left <= prefetch_left;
        burst_count <= prefetch_long ? 5'd16 : prefetch_left[4:0];
        burst_last <= prefetch_left == 12'd1;
        burst_more <= prefetch_left > 12'd1;
      end else if (burst_take) begin
        if (burst_last) begin
          burst_active <= 1'b0;
        end else begin
          burst_left <= writeback_left;
          burst_count <= burst_count - 5'd1;
          burst_last <= burst_count == 5'd2;
          burst_more <= writeback_left > 12'd1;
          burst_word <= burst_word + 2'd1;
          if (burst_word == 2'd3) begin
            burst_block <= next_value;
          end
        end
      end
      if (burst_take && burst_last) begin
        assert (!burst_more || (burst_word == 2'd3));
      end
      assert (burst_last == (burst_count == 5'd1));
      assert (burst_more == (burst_left > 12'd1));

      // Next block of the chain
      if (burst_take && burst_need_next) begin
        next_valid <= 1'b0;
      end else if (lookup_result) begin
        next_valid <= 1'b1;
        next_block <= link_rd_next;
      end

      // Link table read on this framer's phase
      lookup_result <= link_rd_en;
      if (lookup_start) begin
        link_rd_block <= lookup_block;
        link_rd_en <= phase_next_mine;
        lookup_wait <= !phase_next_mine;
      end else begin
        link_rd_en <= lookup_wait;
        lookup_wait <= 1'b0;
      end
      if (link_rd_en) begin
        assert (link_phase == LINK[0]);
      end
    end
  end

  // ------------------------------------------------------------------
  // FRAME END
  // ------------------------------------------------------------------

  assign frame_done = frame_active && table_issued && !table_busy && !(|round_mask) && !(|active_mask) && !select_valid && !prefetch_valid && !burst_active && !address_busy && !request_payload && !request_header;

  // ------------------------------------------------------------------
  // CRC AND OUTPUT FIFO
  // ------------------------------------------------------------------

  logic [15:0] crc_state;
  logic [15:0] crc_value;
  logic [31:0] trailer_word;
  logic        push_first;
  logic        push_second;
  logic [32:0] first_word;
  logic [32:0] second_word;
  logic [32:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic        fifo_empty;
  logic [3:0]  fifo_stored;
  logic        output_load;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc_value[j] = ^(CRC_TAPS[j] & {crc_state, input_data});
    end
  end

  assign trailer_word = {8'h5A, 1'b0, input_channel, crc_value};
  assign push_first = input_header || input_table || input_payload;
  assign push_second = input_payload && input_last;
  assign first_word = {input_header, input_data};
  assign second_word = {1'b0, trailer_word};
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_stored = fifo_empty ? 4'(push_second) : 4'(push_first) + 4'(push_second);
  assign output_load = !fifo_empty || push_first;
  assign credit_kept = credit_used - 4'(output_load);

  // The load comes late in the cycle, so it only picks one of three sums and limit checks
  assign credit_fits = {(credit_kept + 4'd2) <= CREDIT_LIMIT, (credit_kept + 4'd1) <= CREDIT_LIMIT, credit_kept <= CREDIT_LIMIT};

  always_comb begin
    case (load_entries)
      2'd1: begin
        credit_next = credit_kept + 4'd1;
        credit_next_ok = credit_fits[1];
      end
      2'd2: begin
        credit_next = credit_kept + 4'd2;
        credit_next_ok = credit_fits[2];
      end
      default: begin
        credit_next = credit_kept;
        credit_next_ok = credit_fits[0];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= 16'hFFFF;
    end else if (input_payload) begin
      crc_state <= input_last ? 16'hFFFF : crc_value;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_empty) begin
      if (push_second) begin
        fifo_word[fifo_write] <= second_word;
      end
    end else begin
      if (push_first) begin
        fifo_word[fifo_write] <= first_word;
      end
      if (push_second) begin
        fifo_word[fifo_write + 3'd1] <= second_word;
      end
    end
  end

  // Credits count every word from its request to the link register, so the FIFO never overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      credit_used <= '0;
      credit_ok <= 1'b1;
      link_valid <= 1'b0;
      link_start <= 1'b0;
      link_data <= '0;
    end else begin
      fifo_write <= fifo_write + fifo_stored[2:0];
      fifo_count <= fifo_count + fifo_stored - 4'(!fifo_empty);
      credit_used <= credit_next;
      credit_ok <= credit_next_ok;
      assert (fifo_count <= 4'(FIFO_DEPTH));
      link_valid <= output_load;
      if (!fifo_empty) begin
        fifo_read <= fifo_read + 3'd1;
        link_start <= fifo_word[fifo_read][32];
        link_data <= fifo_word[fifo_read][31:0];
      end else if (push_first) begin
        link_start <= first_word[32];
        link_data <= first_word[31:0];
      end else begin
        link_start <= 1'b0;
      end
    end
  end

endmodule
