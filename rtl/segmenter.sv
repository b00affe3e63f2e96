// Segmenter: cuts one lane's words into per-channel microslices and packs them into bank words.
module segmenter #(
  parameter int CHANNELS = 12,
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // LANE WORDS
  input  logic                    word_valid,
  input  logic [15:0]             word_data,
  input  logic                    word_frame,

  // SLICE CLOSE AND CONFIGURATION
  input  logic                    close_stage,  // the close a cycle early, from the slice timer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16*CHANNELS-1:0]  cfg_quota,    // every channel, this lane's part is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]              cfg_watermark,

  // BLOCK ALLOCATION
  output logic                    alloc_req,
  input  logic                    alloc_grant,
  input  logic [8:0]              alloc_block,
  input  logic [9:0]              total_occupancy,
  input  logic [1:0]              occ_dec_valid,
  input  logic [1:0][6:0]         occ_dec_channel,

  // LINK TABLE
  output logic                    link_wr_valid,
  output logic [8:0]              link_wr_block,
  output logic [8:0]              link_wr_next,
  output logic                    link_mark,
  input  logic                    link_mark_done,

  // WRITE QUEUE
  output logic                    wq_push,
  output logic                    wq_token,
  output logic [1:0]              wq_bank,
  output logic [8:0]              wq_row,
  output logic [31:0]             wq_data,
  output logic                    wq_refused,
  input  logic [3:0]              wq_room,      // per bank, three words fit
  input  logic [3:0]              wq_spare,     // per bank, four words fit

  // SHADOW SET
  input  logic [6:0]              shadow_index,
  output logic [24:0]             shadow_data,  // truncated, length, start address
  output logic                    shadow_busy,

  // COUNTER READ
  input  logic [6:0]              cnt_index,
  output logic [9:0]              cnt_occ,
  output logic [15:0]             cnt_loss
);

  localparam int FIRST_CHANNEL = LANE * CHANNELS;
  localparam int HAND_DEPTH = 3;

  typedef logic [4:0] local_t;

  // CHANNEL STATE
  logic [12:0] length      [CHANNELS];   // half words stored in the microslice
  logic        truncated   [CHANNELS];
  logic [8:0]  first_block [CHANNELS];
  logic [8:0]  chain_block [CHANNELS];   // block that takes the next half words
  logic [15:0] pending     [CHANNELS];   // even half word waiting for its partner
  logic [9:0]  occupancy   [CHANNELS];
  logic [15:0] loss        [CHANNELS];
  logic [3:0]  quota       [CHANNELS];

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      quota[i] = cfg_quota[4*(FIRST_CHANNEL+i) +: 4];
    end
  end

  // QUEUE ROOM
  // Registered here, so the wire from the write queues takes no part in the block decision.
  logic [3:0] queue_room;
  logic [3:0] queue_spare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_room <= '1;
      queue_spare <= '1;
    end else begin
      queue_room <= wq_room;
      queue_spare <= wq_spare;
    end
  end

  // CLOSE
  // The last close stage is kept here, next to the state it clears.
  logic close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= close_stage;
    end
  end

  // FAIR SHARE TABLE
  // One share per quota value, so that the decode stage only selects.
  logic [9:0] free_blocks;
  logic       above_watermark;
  logic [9:0] fair_share [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_blocks <= 10'd512;
      above_watermark <= 1'b0;
    end else begin
      free_blocks <= 10'd512 - total_occupancy;
      above_watermark <= total_occupancy >= {1'b0, cfg_watermark};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 16; q++) begin
        fair_share[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 16; q++) begin
        fair_share[q] <= 10'(({4'b0, free_blocks} * 14'(q)) >> 3);
      end
    end
  end

  // Each channel's quota as one of sixteen, from the active configuration
  logic [15:0] quota_select [CHANNELS];

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      quota_select[i] = 16'(1) << quota[i];
    end
  end

  // DECODE STAGE
  // The channel's occupancy and quota are taken here, and its share is compared in the decision
  // stage, so that the compare does not follow the lane word's wire in the same cycle. The quota is
  // the one active in the decode cycle, which for the half word decided at a close is the one that
  // the close has made active.
  local_t              current_channel;
  local_t              decode_channel;
  logic [CHANNELS-1:0] decode_select;
  logic [9:0]          decode_occupancy;
  logic [15:0]         decode_quota;

  assign decode_channel = word_frame ? word_data[15:11] : current_channel;

  always_comb begin
    decode_occupancy = '0;
    decode_quota = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      decode_select[i] = decode_channel == local_t'(i);
      decode_occupancy = decode_occupancy | ({10{decode_select[i]}} & occupancy[i]);
      decode_quota = decode_quota | ({16{decode_select[i]}} & quota_select[i]);
    end
  end

  logic [CHANNELS-1:0] stage_select;      // channel of the staged word, none when no word
  logic [15:0]         stage_half;
  logic [9:0]          stage_occupancy;
  logic [15:0]         stage_quota;       // one of sixteen
  logic                stage_forward;     // the word ahead took a block of this channel
  logic [CHANNELS-1:0] channel_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_channel <= '0;
      stage_select <= '0;
      stage_forward <= 1'b0;
    end else begin
      if (word_valid && word_frame) begin
        current_channel <= word_data[15:11];
      end
      stage_select <= word_valid ? decode_select : '0;
      stage_forward <= |(channel_take & decode_select);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_half <= word_data;
      stage_occupancy <= decode_occupancy;
      stage_quota <= decode_quota;
    end
  end

  // CHANNEL STATE LOOKUP
  logic [12:0] lookup_length;
  logic [8:0]  lookup_first;
  logic [8:0]  lookup_chain;
  logic [15:0] lookup_pending;
  logic [15:0] lookup_loss;
  logic [9:0]  lookup_share;

  always_comb begin
    lookup_share = '0;
    for (int q = 0; q < 16; q++) begin
      lookup_share = lookup_share | ({10{stage_quota[q]}} & fair_share[q]);
    end
    lookup_length = '0;
    lookup_first = '0;
    lookup_chain = '0;
    lookup_pending = '0;
    lookup_loss = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      lookup_length = lookup_length | ({13{stage_select[i]}} & length[i]);
      lookup_first = lookup_first | ({9{stage_select[i]}} & first_block[i]);
      lookup_chain = lookup_chain | ({9{stage_select[i]}} & chain_block[i]);
      lookup_pending = lookup_pending | ({16{stage_select[i]}} & pending[i]);
      lookup_loss = lookup_loss | ({16{stage_select[i]}} & loss[i]);
    end
  end

  // BLOCK DECISION
  // A word taken in the cycle of the close already belongs to the new slice. Each channel decides
  // from its own registers, so that no lookup sits in front of the enables of its state.
  logic [12:0]         word_length;
  logic                hand_empty;
  logic                over_share;         // occupancy at or above the fair share
  logic                refused;            // a new block would be refused
  logic [CHANNELS-1:0] channel_empty;      // the word is the first half word of the microslice
  logic [CHANNELS-1:0] channel_odd;        // the word completes a bank word
  logic [CHANNELS-1:0] channel_need;       // the word needs a new block
  logic [1:0]          channel_bank [CHANNELS];
  logic [CHANNELS-1:0] channel_full;       // the word would complete a bank word with no room
  logic [CHANNELS-1:0] channel_truncated;
  logic [CHANNELS-1:0] channel_cut;
  logic [CHANNELS-1:0] channel_drop;
  logic [CHANNELS-1:0] channel_keep;
  logic                take;
  logic                live_word;          // the word completes a bank word of a channel not truncated
  logic                live_push;
  logic [15:0]         loss_next;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      channel_empty[i] = close || length[i] == '0;
      channel_odd[i] = !close && length[i][0];
      channel_need[i] = close || length[i][2:0] == 3'd0;
      channel_truncated[i] = !close && truncated[i];
      channel_bank[i] = length[i][2:1] + first_block[i][1:0];
      channel_full[i] = stage_select[i] && !channel_truncated[i] && channel_odd[i] && !queue_room[channel_bank[i]];
      channel_cut[i] = (stage_select[i] && !channel_truncated[i] && channel_need[i] && refused) || channel_full[i];
      channel_take[i] = stage_select[i] && !channel_truncated[i] && channel_need[i] && !refused;
      channel_drop[i] = stage_select[i] && (channel_truncated[i] || channel_cut[i]);
      channel_keep[i] = stage_select[i] && !channel_drop[i];
    end
  end

  assign over_share = {1'b0, stage_occupancy} + 11'(stage_forward) >= {1'b0, lookup_share};
  assign refused = hand_empty || (above_watermark && over_share);
  assign word_length = close ? '0 : lookup_length;
  assign take = |channel_take;
  assign live_word = |(stage_select & channel_odd & ~channel_truncated);
  assign live_push = |(channel_keep & channel_odd);
  assign wq_refused = |channel_full;
  assign loss_next = (lookup_loss == 16'hffff) ? lookup_loss : lookup_loss + 16'd1;

  // BLOCKS IN HAND
  logic [8:0] hand_block [HAND_DEPTH];
  logic [1:0] hand_count;
  logic [1:0] hand_kept;
  logic [1:0] hand_count_next;

  assign hand_empty = hand_count == 2'd0;
  assign hand_kept = hand_count - 2'(take);
  assign hand_count_next = hand_kept + 2'(alloc_grant);

  always_ff @(posedge clk) begin
    if (take) begin
      for (int h = 0; h < HAND_DEPTH - 1; h++) begin
        hand_block[h] <= hand_block[h+1];
      end
    end
    if (alloc_grant) begin
      hand_block[hand_kept] <= alloc_block;
    end
  end

  // A grant can be in flight for the request of the last cycle, so that one is counted too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_count <= '0;
      alloc_req <= 1'b0;
    end else begin
      hand_count <= hand_count_next;
      alloc_req <= 3'(hand_count_next) + 3'(alloc_req) < 3'(HAND_DEPTH);
    end
  end

  // CHANNEL STATE UPDATE
  // The released blocks' channels are registered here, so that their wire from the buffer manager
  // has a cycle of its own and the decrement a cycle later.
  logic [1:0]               release_valid;
  logic [1:0][6:0]          release_channel;
  logic [1:0][CHANNELS-1:0] decrement;
  logic [9:0]               occupancy_freed [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_channel <= '0;
    end else begin
      release_valid <= occ_dec_valid;
      release_channel <= occ_dec_channel;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        decrement[k][i] = release_valid[k] && release_channel[k] == 7'(FIRST_CHANNEL + i);
      end
    end
    for (int i = 0; i < CHANNELS; i++) begin
      occupancy_freed[i] = occupancy[i] - 10'(decrement[0][i]) - 10'(decrement[1][i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CHANNELS; i++) begin
        length[i] <= '0;
        truncated[i] <= 1'b0;
        occupancy[i] <= '0;
        loss[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (close) begin
          length[i] <= '0;
          truncated[i] <= 1'b0;
        end
        if (channel_keep[i]) begin
          length[i] <= word_length + 13'd1;
        end
        if (channel_cut[i]) begin
          truncated[i] <= 1'b1;
        end
        if (channel_drop[i]) begin
          loss[i] <= loss_next;
        end
        occupancy[i] <= channel_take[i] ? occupancy_freed[i] + 10'd1 : occupancy_freed[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      if (channel_keep[i] && !channel_odd[i]) begin
        pending[i] <= stage_half;
      end
      if (channel_take[i]) begin
        chain_block[i] <= hand_block[0];
      end
      if (channel_take[i] && channel_empty[i]) begin
        first_block[i] <= hand_block[0];
      end
    end
  end

  // LINK TABLE WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wr_valid <= 1'b0;
      link_mark <= 1'b0;
    end else begin
      link_wr_valid <= |(channel_take & ~channel_empty);
      link_mark <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      link_wr_block <= lookup_chain;
      link_wr_next <= hand_block[0];
    end
  end

  // SHADOW SET
  logic [8:0]  shadow_first     [CHANNELS];   // first block, zero for an empty microslice
  logic [12:0] shadow_length    [CHANNELS];
  logic        shadow_truncated [CHANNELS];
  logic [15:0] pad_half         [CHANNELS];
  logic [1:0]  pad_bank         [CHANNELS];
  logic [8:0]  pad_row          [CHANNELS];
  logic [CHANNELS-1:0] pad_pending;

  always_ff @(posedge clk) begin
    if (close) begin
      for (int i = 0; i < CHANNELS; i++) begin
        shadow_first[i] <= (length[i] == '0) ? '0 : first_block[i];
        shadow_length[i] <= length[i];
        shadow_truncated[i] <= truncated[i];
        pad_half[i] <= pending[i];
        pad_bank[i] <= length[i][2:1] + first_block[i][1:0];
        pad_row[i] <= chain_block[i];
      end
    end
  end

  // PADDED WORDS AND CLOSE TOKEN
  // Padded words use only cycles without a live word and with room for one more word in their
  // bank's queue than a live word needs, so a live word of the next cycle still finds room.
  logic [CHANNELS-1:0] pad_select;
  logic                pad_any;
  logic [15:0]         pad_half_out;
  logic [1:0]          pad_bank_out;
  logic [8:0]          pad_row_out;
  logic                pad_push;
  logic                token_push;
  logic                mark_done_seen;

  always_comb begin
    pad_half_out = '0;
    pad_bank_out = '0;
    pad_row_out = '0;
    pad_select = pad_pending & (~pad_pending + 1'b1);
    for (int i = 0; i < CHANNELS; i++) begin
      pad_half_out = pad_half_out | ({16{pad_select[i]}} & pad_half[i]);
      pad_bank_out = pad_bank_out | ({2{pad_select[i]}} & pad_bank[i]);
      pad_row_out = pad_row_out | ({9{pad_select[i]}} & pad_row[i]);
    end
  end

  assign pad_any = |pad_pending;
  assign pad_push = pad_any && !live_word && queue_spare[pad_bank_out];
  assign token_push = shadow_busy && !pad_any && mark_done_seen && !live_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_pending <= '0;
      shadow_busy <= 1'b0;
      mark_done_seen <= 1'b0;
    end else begin
      if (close) begin
        for (int i = 0; i < CHANNELS; i++) begin
          pad_pending[i] <= length[i][0];
        end
      end else if (pad_push) begin
        pad_pending <= pad_pending & ~pad_select;
      end
      if (close) begin
        shadow_busy <= 1'b1;
      end else if (token_push) begin
        shadow_busy <= 1'b0;
      end
      if (close) begin
        mark_done_seen <= 1'b0;
      end else if (link_mark_done) begin
        mark_done_seen <= 1'b1;
      end
    end
  end

  // WRITE QUEUE PUSH
  // The word's fields are selected before its room is known, so that the room check and the block
  // decision only reach the push flag. A padded word or a token waits while a live word is refused.
  assign wq_push = live_push || pad_push || token_push;
  assign wq_token = !live_word && !pad_push && token_push;
  assign wq_bank = live_word ? word_length[2:1] + lookup_first[1:0] : pad_bank_out;
  assign wq_row = live_word ? lookup_chain : pad_row_out;
  assign wq_data = live_word ? {stage_half, lookup_pending} : {16'd0, pad_half_out};

  // SHADOW AND COUNTER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_data <= '0;
      cnt_occ <= '0;
      cnt_loss <= '0;
    end else begin
      shadow_data <= '0;
      cnt_occ <= '0;
      cnt_loss <= '0;
      for (int i = 0; i < CHANNELS; i++) begin
        if (shadow_index == 7'(FIRST_CHANNEL + i)) begin
          shadow_data <= {shadow_truncated[i], shadow_length[i], shadow_first[i], shadow_first[i][1:0]};
        end
        if (cnt_index == 7'(FIRST_CHANNEL + i)) begin
          cnt_occ <= occupancy[i];
          cnt_loss <= loss[i];
        end
      end
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !close || !shadow_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !alloc_grant || hand_kept < 2'(HAND_DEPTH));
  /* verilator lint_on SYNCASYNCNET */

endmodule
