// Slice timer: marker and watchdog closes, their acceptance, slot tracking and close distribution.
module slice_timer #(
  parameter int CHANNELS = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // MARKER AND CONFIGURATION
  input  logic        slice_marker,
  input  logic [15:0] cfg_slice_length,

  // SLICE STATE
  input  logic        writer_idle,
  input  logic [1:0]  slice_sent,

  // CLOSE
  output logic        close_accept,
  output logic        close_stage,        // a cycle ahead of the close at the units
  output logic [15:0] close_stage_slice,
  output logic [2:0]  close_stage_slot,

  // COUNTER
  output logic [15:0] markers_ignored
);

  localparam int NCH = 4 * CHANNELS;
  localparam int SLOTS = 256 / NCH;

  // ------------------------------------------------------------------
  // MARKER
  // ------------------------------------------------------------------

  logic marker_pin;
  logic marker_last;
  logic marker_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pin <= 1'b0;
      marker_last <= 1'b0;
    end else begin
      marker_pin <= slice_marker;
      marker_last <= marker_pin;
    end
  end

  assign marker_edge = marker_pin && !marker_last;

  // ------------------------------------------------------------------
  // WATCHDOG AND SPACING
  // ------------------------------------------------------------------

  logic [15:0]     slice_length;
  logic [15:0]     watchdog_count;
  logic            watchdog_request;
  logic [7:0]      since_close;
  logic            spacing_ok;
  logic [2:0]      current_slot;
  logic [15:0]     current_slice;
  logic [SLOTS-1:0] slot_busy;
  logic            slot_free;
  logic            accept;

  // Lengths below 128 act as 128; registered because the length changes only at a close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_length <= 16'd512;
    end else begin
      slice_length <= (cfg_slice_length < 16'd128) ? 16'd128 : cfg_slice_length;
    end
  end

  assign watchdog_request = watchdog_count >= slice_length;
  assign spacing_ok = since_close[7];

  always_comb begin
    slot_free = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (current_slot == 3'(s)) begin
        slot_free = !slot_busy[s];
      end
    end
  end

  assign accept = (marker_edge || watchdog_request) && spacing_ok && slot_free && writer_idle;
  assign close_accept = accept;

  // Both counts hold the cycles since their last restart; a waiting watchdog request keeps its count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog_count <= '0;
      since_close <= 8'd128;
      markers_ignored <= '0;
    end else begin
      if (accept || marker_edge) begin
        watchdog_count <= 16'd1;
      end else if (!watchdog_request) begin
        watchdog_count <= watchdog_count + 16'd1;
      end
      if (accept) begin
        since_close <= 8'd1;
      end else if (!spacing_ok) begin
        since_close <= since_close + 8'd1;
      end
      if (marker_edge && !accept && (markers_ignored != 16'hFFFF)) begin
        markers_ignored <= markers_ignored + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // SLICE NUMBER AND SLOTS
  // ------------------------------------------------------------------

  logic [1:0][2:0]       sent_slot;
  logic [1:0][SLOTS-1:0] sent_flag;
  logic [1:0][SLOTS-1:0] sent_now;
  logic [SLOTS-1:0]      release_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int f = 0; f < 2; f++) begin
        sent_now[f][s] = sent_flag[f][s] || (slice_sent[f] && (sent_slot[f] == 3'(s)));
      end
      release_slot[s] = sent_now[0][s] && sent_now[1][s];
    end
  end

  // A slot is released when both framers have sent the slice in it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= '0;
      current_slice <= '0;
      slot_busy <= '0;
      sent_slot <= '0;
      sent_flag <= '0;
    end else begin
      if (accept) begin
        current_slot <= (current_slot == 3'(SLOTS - 1)) ? 3'd0 : current_slot + 3'd1;
        current_slice <= current_slice + 16'd1;
      end
      for (int f = 0; f < 2; f++) begin
        if (slice_sent[f]) begin
          sent_slot[f] <= (sent_slot[f] == 3'(SLOTS - 1)) ? 3'd0 : sent_slot[f] + 3'd1;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && (current_slot == 3'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (release_slot[s]) begin
          slot_busy[s] <= 1'b0;
        end
        for (int f = 0; f < 2; f++) begin
          if (slice_sent[f] && (sent_slot[f] == 3'(s))) begin
            assert (slot_busy[s]);
          end
          sent_flag[f][s] <= sent_now[f][s] && !release_slot[s];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // CLOSE DISTRIBUTION
  // ------------------------------------------------------------------

  // The second stage is a close_register at each unit that takes the close, so that the wire
  // from here has a cycle of its own.
  logic close_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stage <= 1'b0;
      close_stage_slice <= '0;
      close_stage_slot <= '0;
      close_seen <= 1'b0;
    end else begin
      close_stage <= accept;
      if (accept) begin
        close_stage_slice <= current_slice;
        close_stage_slot <= current_slot;
      end
      close_seen <= close_stage;

      // The writer can only turn busy after it sees the close
      if (close_seen) begin
        assert (writer_idle);
      end
    end
  end

endmodule
