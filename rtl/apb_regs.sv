// APB registers: slave, configuration snapshot and copy into the core, counter read, status.
module apb_regs #(
  parameter int CHANNELS = 12
) (
  // APB
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:2]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_rst_done,

  // CORE CLOCK AND RESET
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // STATUS
  input  logic [3:0]              lane_overflow,
  input  logic                    queue_overflow,

  // ACTIVE CONFIGURATION
  input  logic                    close_accept,
  output logic [4*CHANNELS-1:0]   cfg_map,
  output logic [16*CHANNELS-1:0]  cfg_quota,
  output logic [8:0]              cfg_watermark,
  output logic [15:0]             cfg_slice_length,

  // COUNTER READ
  output logic [6:0]              cnt_index,
  input  logic [9:0]              cnt_occ,
  input  logic [15:0]             cnt_loss,
  input  logic [9:0]              total_occupancy,
  input  logic [9:0]              occupancy_peak,
  input  logic [15:0]             markers_ignored
);

  localparam int NCH = 4 * CHANNELS;
  localparam int SLOTS = 256 / NCH;
  localparam int QUEUE_DEPTH = (5 * CHANNELS + 3) / 4 + 5;   // write queue per lane and bank
  localparam logic [31:0] BLOCK_ID = 32'h4C4D5801;
  localparam logic [15:0] RESET_SLICE_LENGTH = 16'd512;
  localparam logic [8:0] RESET_WATERMARK = 9'd476;
  localparam logic [4*NCH-1:0] RESET_QUOTA = {NCH{4'h8}};

  // Lanes 0 and 1 go to link 0, lanes 2 and 3 to link 1
  function automatic logic [NCH-1:0] reset_map();
    for (int c = 0; c < NCH; c++) begin
      reset_map[c] = c >= 2 * CHANNELS;
    end
  endfunction

  localparam logic [NCH-1:0] RESET_MAP = reset_map();

  // ------------------------------------------------------------------
  // APB TRANSFER
  // ------------------------------------------------------------------

  logic       setup_read;
  logic       access_write;
  logic [9:0] word_index;
  logic       write_slice_length;
  logic       write_watermark;
  logic       write_select;
  logic       write_map;
  logic       write_quota;
  logic       config_write;

  assign word_index = apb_paddr;
  assign setup_read = apb_psel && !apb_penable && !apb_pwrite;
  assign access_write = apb_psel && apb_penable && apb_pwrite && apb_rst_done;
  assign write_slice_length = access_write && (word_index == 10'h004);
  assign write_watermark = access_write && (word_index == 10'h005);
  assign write_select = access_write && (word_index == 10'h008);
  assign write_map = access_write && (word_index >= 10'h010) && (word_index <= 10'h012);
  assign write_quota = access_write && (word_index >= 10'h020) && (word_index <= 10'h029);
  assign config_write = write_slice_length || write_watermark || write_map || write_quota;

  // ------------------------------------------------------------------
  // CONFIGURATION REGISTERS
  // ------------------------------------------------------------------

  logic [15:0]      slice_length;
  logic [8:0]       watermark;
  logic [NCH-1:0]   link_map;
  logic [4*NCH-1:0] quota;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_rst_done <= 1'b0;
      slice_length <= RESET_SLICE_LENGTH;
      watermark <= RESET_WATERMARK;
      link_map <= RESET_MAP;
      quota <= RESET_QUOTA;
    end else begin
      apb_rst_done <= 1'b1;
      if (write_slice_length) begin
        slice_length <= apb_pwdata[15:0];
      end
      if (write_watermark) begin
        watermark <= apb_pwdata[8:0];
      end
      for (int c = 0; c < NCH; c++) begin
        if (write_map && (word_index[1:0] == 2'(c / 32))) begin
          link_map[c] <= apb_pwdata[c % 32];
        end
      end
      for (int c = 0; c < NCH; c++) begin
        if (write_quota && (word_index[3:0] == 4'(c / 8))) begin
          quota[4*c +: 4] <= apb_pwdata[4*(c % 8) +: 4];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // STATUS
  // ------------------------------------------------------------------

  logic [5:0] status_core;
  logic [5:0] status_apb;
  logic       core_reset_seen_n;
  logic       core_in_reset;
  logic       copy_busy;

  // A core reset shorter than an APB cycle, as scan_mode can make, is caught here, so a copy still follows it.
  // scan_mode stays off at this instance, because its input is already held off in scan mode and masking the
  // output as well would hide such a pulse.
  reset_sync u_core_reset_seen (
    .clk         (apb_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (1'b0),
    .rst_n       (core_reset_seen_n)
  );

  assign status_core = {!core_reset_seen_n, queue_overflow, lane_overflow};

  sync_bits #(
    .WIDTH       (6),
    .RESET_VALUE (6'b100000)
  ) u_status_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (status_core),
    .sync_out (status_apb)
  );

  assign core_in_reset = status_apb[5];

  // ------------------------------------------------------------------
  // CONFIGURATION COPY, APB END
  // ------------------------------------------------------------------

  logic             cfg_req;
  logic             cfg_ack;
  logic             cfg_ack_apb;
  logic             cfg_req_core;
  logic             copy_pending;
  logic             copy_start;
  logic [15:0]      snapshot_slice_length;
  logic [8:0]       snapshot_watermark;
  logic [NCH-1:0]   snapshot_map;
  logic [4*NCH-1:0] snapshot_quota;

  assign copy_start = copy_pending && !cfg_req && !cfg_ack_apb && !core_in_reset;
  assign copy_busy = copy_pending || cfg_req || cfg_ack_apb;

  // Each end of a handshake is cleared by its own reset alone, so the other reset never moves an
  // enable here. A core reset is seen through the status synchronizer, and its minimum length lets
  // this end drop both requests before the core leaves it, so the core never takes a request from
  // before its reset. A copy is pending out of an APB reset and all through a core reset.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      copy_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (config_write || core_in_reset) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_apb || core_in_reset) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Snapshot held from the start of a copy to the end of its handshake
  always_ff @(posedge apb_clk) begin
    if (copy_start) begin
      snapshot_slice_length <= slice_length;
      snapshot_watermark <= watermark;
      snapshot_map <= link_map;
      snapshot_quota <= quota;
    end
  end

  sync_bits u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_apb)
  );

  // ------------------------------------------------------------------
  // CONFIGURATION COPY, CORE END
  // ------------------------------------------------------------------

  logic             copy_take;
  logic [15:0]      pending_slice_length;
  logic [8:0]       pending_watermark;
  logic [NCH-1:0]   pending_map;
  logic [4*NCH-1:0] pending_quota;

  sync_bits u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_core)
  );

  assign copy_take = cfg_req_core && !cfg_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      if (copy_take) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_core) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Pending copy and active configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_slice_length <= RESET_SLICE_LENGTH;
      pending_watermark <= RESET_WATERMARK;
      pending_map <= RESET_MAP;
      pending_quota <= RESET_QUOTA;
      cfg_slice_length <= RESET_SLICE_LENGTH;
      cfg_watermark <= RESET_WATERMARK;
      cfg_map <= RESET_MAP;
      cfg_quota <= RESET_QUOTA;
    end else begin
      if (copy_take) begin
        pending_slice_length <= snapshot_slice_length;
        pending_watermark <= snapshot_watermark;
        pending_map <= snapshot_map;
        pending_quota <= snapshot_quota;
      end
      if (close_accept) begin
        cfg_slice_length <= pending_slice_length;
        cfg_watermark <= pending_watermark;
        cfg_map <= pending_map;
        cfg_quota <= pending_quota;
      end
    end
  end

  // ------------------------------------------------------------------
  // COUNTER READ, APB END
  // ------------------------------------------------------------------

  logic [6:0]  counter_select;
  logic [31:0] counter_data;
  logic        count_outstanding;
  logic        count_drop;
  logic        count_start;
  logic        count_end;
  logic [6:0]  count_request_index;
  logic        cnt_req;
  logic        cnt_ack;
  logic        cnt_ack_apb;
  logic        cnt_req_core;
  logic [25:0] count_hold;

  assign count_start = count_outstanding && !cnt_req && !cnt_ack_apb && !core_in_reset && !write_select;
  assign count_end = cnt_req && cnt_ack_apb;

  // A select written during a read drops that read's value, and the new index is read after it
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      counter_select <= '0;
      counter_data <= '0;
      count_outstanding <= 1'b0;
      count_drop <= 1'b0;
      cnt_req <= 1'b0;
    end else begin
      if (write_select) begin
        counter_select <= apb_pwdata[6:0];
        counter_data <= '0;
        count_outstanding <= 1'b1;
        count_drop <= cnt_req || cnt_ack_apb;
      end else if (count_outstanding && core_in_reset) begin
        counter_data <= 32'h8000_0000;
        count_outstanding <= 1'b0;
      end else if (count_end && !count_drop) begin
        counter_data <= {6'b100000, count_hold};
        count_outstanding <= 1'b0;
      end
      if (count_start) begin
        count_drop <= 1'b0;
        cnt_req <= 1'b1;
      end else if (cnt_ack_apb || core_in_reset) begin
        cnt_req <= 1'b0;
      end
    end
  end

  // The index has no reset, so an APB reset cannot change it while the core takes it
  always_ff @(posedge apb_clk) begin
    if (count_start) begin
      count_request_index <= counter_select;
    end
  end

  sync_bits u_cnt_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (cnt_ack),
    .sync_out (cnt_ack_apb)
  );

  // ------------------------------------------------------------------
  // COUNTER READ, CORE END
  // ------------------------------------------------------------------

  logic [1:0]  count_step;
  logic        count_capture;
  logic [25:0] count_value;

  sync_bits u_cnt_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cnt_req),
    .sync_out (cnt_req_core)
  );

  always_comb begin
    if (cnt_index < 7'(NCH)) begin
      count_value = {cnt_occ, cnt_loss};
    end else if (cnt_index == 7'd126) begin
      count_value = {occupancy_peak, 6'd0, total_occupancy};
    end else if (cnt_index == 7'd127) begin
      count_value = {10'd0, markers_ignored};
    end else begin
      count_value = '0;
    end
  end

  assign count_capture = cnt_req_core && !cnt_ack && (count_step == 2'd2);

  // The index is registered here and given one cycle to settle at the lanes before the capture
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cnt_ack <= 1'b0;
      count_step <= '0;
      cnt_index <= '0;
    end else begin
      if (cnt_req_core && !cnt_ack) begin
        count_step <= (count_step == 2'd2) ? 2'd0 : count_step + 2'd1;
        if (count_step == 2'd0) begin
          cnt_index <= count_request_index;
        end
        if (count_step == 2'd2) begin
          cnt_ack <= 1'b1;
        end
      end else if (!cnt_req_core) begin
        cnt_ack <= 1'b0;
        count_step <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_capture) begin
      count_hold <= count_value;
    end
  end

  // ------------------------------------------------------------------
  // READ DATA
  // ------------------------------------------------------------------

  logic [95:0]  map_words;
  logic [319:0] quota_words;
  logic [31:0]  read_word;

  assign map_words = 96'(link_map);
  assign quota_words = 320'(quota);

  always_comb begin
    read_word = '0;
    if (word_index == 10'h000) begin
      read_word = BLOCK_ID;
    end
    if (word_index == 10'h001) begin
      read_word = {8'(QUEUE_DEPTH), 8'(NCH), 4'd0, 4'(SLOTS), 8'(CHANNELS)};
    end
    if (word_index == 10'h002) begin
      read_word = {22'd0, core_in_reset, copy_busy, 3'd0, status_apb[4:0]};
    end
    if (word_index == 10'h004) begin
      read_word = {16'd0, slice_length};
    end
    if (word_index == 10'h005) begin
      read_word = {23'd0, watermark};
    end
    if (word_index == 10'h008) begin
      read_word = {25'd0, counter_select};
    end
    if (word_index == 10'h009) begin
      read_word = counter_data;
    end
    for (int k = 0; k < 3; k++) begin
      if (word_index == 10'(16 + k)) begin
        read_word = map_words[32*k +: 32];
      end
    end
    for (int k = 0; k < 10; k++) begin
      if (word_index == 10'(32 + k)) begin
        read_word = quota_words[32*k +: 32];
      end
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (setup_read) begin
      apb_prdata <= apb_rst_done ? read_word : '0;
    end
  end

  // ------------------------------------------------------------------
  // RESET CROSSING CHECKS
  // ------------------------------------------------------------------

  // An enable that the other domain's reset moves between two clock edges tears the registers behind
  // it, which two-state simulation does not show. Each check fails when such a reset asserts in a step
  // without an edge of the enable's clock and the enable changes in that step.

  // Core enables
  always_comb begin
    assert (apb_rst_n || !$sampled(apb_rst_n) || !core_rst_n || (core_clk && !$sampled(core_clk))
            || (copy_take == $sampled(copy_take)))
      else $error("configuration copy enable changed by the APB reset");
    assert (apb_rst_n || !$sampled(apb_rst_n) || !core_rst_n || (core_clk && !$sampled(core_clk))
            || (count_capture == $sampled(count_capture)))
      else $error("counter capture enable changed by the APB reset");
  end

  // APB enables
  always_comb begin
    assert (core_rst_n || !$sampled(core_rst_n) || !apb_rst_n || (apb_clk && !$sampled(apb_clk))
            || (copy_start == $sampled(copy_start)))
      else $error("configuration snapshot enable changed by the core reset");
    assert (core_rst_n || !$sampled(core_rst_n) || !apb_rst_n || (apb_clk && !$sampled(apb_clk))
            || (copy_busy == $sampled(copy_busy)))
      else $error("copy status read changed by the core reset");
    assert (core_rst_n || !$sampled(core_rst_n) || !apb_rst_n || (apb_clk && !$sampled(apb_clk))
            || ({cnt_req, cnt_ack_apb} == $sampled({cnt_req, cnt_ack_apb})))
      else $error("counter request changed by the core reset");
    assert (core_rst_n || !$sampled(core_rst_n) || !apb_rst_n || (apb_clk && !$sampled(apb_clk))
            || (count_end == $sampled(count_end)))
      else $error("counter data enable changed by the core reset");
  end

endmodule
