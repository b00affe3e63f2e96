`timescale 1ns/1ps

module lmux_tb #(
  parameter int CHANNELS = 12
);

  localparam int LANES = 4;
  localparam int NCH = LANES * CHANNELS;
  localparam int SLOTS = 256 / NCH;
  localparam int QUEUE_DEPTH = (5 * CHANNELS + 3) / 4 + 5;   // write queue per lane and bank
  localparam int MAP_WORDS = (NCH + 31) / 32;
  localparam int QUOTA_WORDS = (NCH + 7) / 8;

  // Queues held in an array whose size is not a power of two lose their pushes under Verilator 5.046.
  localparam int QUEUES = 128;
  localparam int WINDOW = 512;
  localparam int SPACING = 128;
  localparam int WATERMARK_DEFAULT = 476;
  localparam real LANE_PERIOD = 12.0;
  localparam real APB_PERIOD = 40.0;
  localparam real RESET_MIN = 160.0;

  // REGISTER OFFSETS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PARAMS = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SLICE_LENGTH = 12'h010;
  localparam logic [11:0] WATERMARK = 12'h014;
  localparam logic [11:0] COUNTER_SELECT = 12'h020;
  localparam logic [11:0] COUNTER_DATA = 12'h024;
  localparam logic [11:0] LINK_MAP0 = 12'h040;
  localparam logic [11:0] QUOTA0 = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4C4D_5801;
  localparam logic [31:0] PARAMS_VALUE = {8'(QUEUE_DEPTH), 8'(NCH), 4'h0, 4'(SLOTS), 8'(CHANNELS)};
  localparam logic [NCH-1:0] MAP_RESET = {{(NCH/2){1'b1}}, {(NCH/2){1'b0}}};

  // channel mix of a lane window
  localparam int MIX_RANDOM = 0;
  localparam int MIX_TURN = 1;
  localparam int MIX_SINGLE = 2;
  localparam int MIX_HOT = 3;

  // SIGNALS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        slice_marker = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_rst_done;
  logic        scan_mode = 1'b0;
  logic [22:0] scan_out;
  logic        lane_clk [LANES] = '{default: 1'b0};
  logic [15:0] lane_data [LANES];
  logic        lane_frame [LANES];
  logic [31:0] link_data [2];
  logic        link_valid [2];
  logic        link_start [2];

  lmux dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .slice_marker (slice_marker),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_rst_done (apb_rst_done),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (23'h000000),
    .scan_out     (scan_out),
    .lane0_clk    (lane_clk[0]),
    .lane0_data   (lane_data[0]),
    .lane0_frame  (lane_frame[0]),
    .lane1_clk    (lane_clk[1]),
    .lane1_data   (lane_data[1]),
    .lane1_frame  (lane_frame[1]),
    .lane2_clk    (lane_clk[2]),
    .lane2_data   (lane_data[2]),
    .lane2_frame  (lane_frame[2]),
    .lane3_clk    (lane_clk[3]),
    .lane3_data   (lane_data[3]),
    .lane3_frame  (lane_frame[3]),
    .link0_data   (link_data[0]),
    .link0_valid  (link_valid[0]),
    .link0_start  (link_start[0]),
    .link1_data   (link_data[1]),
    .link1_valid  (link_valid[1]),
    .link1_start  (link_start[1])
  );

  // ERRORS
  int errors = 0;
  bit debug = 0;
  longint trace_at = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function logic [31:0] word();
      return next();
    endfunction
  endclass

  // CRC-16/CCITT
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [31:0] data, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // LINK FRAMES
  class Microslice;
    int channel;
    int length;
    bit truncated;
    logic [15:0] halves [$];
  endclass

  class Frame;
    int link;
    int slice;
    int words;
    realtime first_word;
    realtime last_word;
    Microslice micro [$];
  endclass

  typedef struct {
    logic [15:0] data;
    realtime     sent;
  } half_t;

  // CONFIGURATION HISTORY
  // Every value that the core's pending copy can take, with the time from
  // which it can arrive and the latest time by which it has arrived.
  class ConfigHistory;
    realtime        time_of [$];
    realtime        latency_of [$];
    logic [NCH-1:0] map_of [$];
    int             length_of [$];
    string          cause_of [$];

    function void add(realtime at, realtime latency, logic [NCH-1:0] map, int length, string cause);
      time_of.push_back(at);
      latency_of.push_back(latency);
      map_of.push_back(map);
      length_of.push_back(length);
      cause_of.push_back(cause);
    endfunction

    function int last();
      return time_of.size() - 1;
    endfunction

    // newest entry that has surely arrived by a close at this time
    function int landed(realtime at);
      int found;
      found = 0;
      foreach (time_of[i])
        if (time_of[i] + latency_of[i] <= at)
          found = i;
      return found;
    endfunction

    function int started(realtime at);
      int found;
      found = 0;
      foreach (time_of[i])
        if (time_of[i] <= at)
          found = i;
      return found;
    endfunction
  endclass

  // SCOREBOARD
  class Scoreboard;
    half_t   expected [QUEUES][$];
    bit      skipping [NCH];
    bit      need_drop [NCH];
    int      truncations [NCH];
    int      dropped [NCH];
    longint  sent;
    longint  received;
    longint  flushed;
    int      processed;
    Frame    pending [2][$];
    realtime close_time [$];
    realtime close_spread [$];
    longint  close_cycle [$];
    bit      close_settled [$];
    bit      timing_known;
    realtime unknown_from;
    realtime guard;
    bit      allow_truncation;
    bit      cut_rules [int];
    int      ruled;
    int      ruled_cuts;
    int      cut_low [int];
    int      cut_high [int];
    bit      cut_first [int];
    int      cut_first_checked;
    int      lost [int];
    ConfigHistory settings;
    int      map_index;
    logic [NCH-1:0] last_map;
    realtime last_map_close;
    int      expected_length [int];
    int      occupancy_read [int];
    int      occupancy_checked;
    int      frame_words [2][$];
    realtime frame_end [2][$];
    int      checked_lengths;

    function new(ConfigHistory history);
      settings = history;
      foreach (skipping[c]) begin
        skipping[c] = 0;
        need_drop[c] = 0;
        truncations[c] = 0;
        dropped[c] = 0;
      end
      sent = 0;
      received = 0;
      flushed = 0;
      processed = 0;
      unknown_from = 0.0;
      last_map_close = 0.0;
      checked_lengths = 0;
      occupancy_checked = 0;
      cut_first_checked = 0;
      ruled = 0;
      ruled_cuts = 0;
      timing_known = 1;
      guard = 16 * LANE_PERIOD;
      allow_truncation = 0;
      map_index = 0;
      last_map = MAP_RESET;
    endfunction

    function void push(int channel, logic [15:0] data, realtime at);
      half_t half;
      half.data = data;
      half.sent = at;
      expected[channel].push_back(half);
      sent++;
    endfunction

    function void add_close(realtime at, realtime spread, longint at_cycle, bit settled);
      close_time.push_back(at);
      close_spread.push_back(spread);
      close_cycle.push_back(at_cycle);
      close_settled.push_back(settled);
    endfunction

    function bit close_known(int slice);
      if (slice >= close_time.size())
        return 0;
      return timing_known || close_time[slice] < unknown_from;
    endfunction

    // slices that a half word sent at this time can belong to
    function void slice_range(realtime at, output int low, output int high);
      low = 0;
      high = 0;
      if (!timing_known && at >= unknown_from) begin
        high = 1 << 30;
        return;
      end
      foreach (close_time[i]) begin
        if (close_time[i] + close_spread[i] + guard < at)
          low++;
        if (close_time[i] - close_spread[i] - guard < at)
          high++;
      end
    endfunction

    function void core_reset(realtime at);
      foreach (expected[c]) begin
        flushed += expected[c].size();
        expected[c].delete();
        skipping[c] = 0;
        need_drop[c] = 0;
      end
      pending[0].delete();
      pending[1].delete();
      close_time.delete();
      close_spread.delete();
      close_cycle.delete();
      close_settled.delete();
      processed = 0;
      map_index = settings.last();
      expected_length.delete();
    endfunction

    function void frame_done(Frame frame);
      pending[frame.link].push_back(frame);
      frame_words[frame.link].push_back(frame.words);
      frame_end[frame.link].push_back(frame.last_word);
      while (pending[0].size() > 0 && pending[1].size() > 0)
        process_slice(pending[0].pop_front(), pending[1].pop_front());
    endfunction

    function void process_slice(Frame frame0, Frame frame1);
      Microslice by_channel [NCH];
      logic [NCH-1:0] map;
      int slice;
      slice = frame0.slice;
      map = '0;
      if (frame1.slice != slice)
        fail($sformatf("slices out of step: link 0 sent slice %0d while link 1 sent slice %0d", slice, frame1.slice));
      foreach (frame0.micro[i])
        by_channel[frame0.micro[i].channel] = frame0.micro[i];
      foreach (frame1.micro[i]) begin
        if (by_channel[frame1.micro[i].channel] != null)
          fail($sformatf("slice %0d: channel %0d sent on both links", slice, frame1.micro[i].channel));
        by_channel[frame1.micro[i].channel] = frame1.micro[i];
        map[frame1.micro[i].channel] = 1'b1;
      end
      for (int c = 0; c < NCH; c++)
        if (by_channel[c] == null)
          fail($sformatf("slice %0d: channel %0d on neither link", slice, c));
      check_map(slice, map);
      for (int c = 0; c < NCH; c++)
        if (by_channel[c] != null)
          consume(c, slice, by_channel[c]);
      processed++;
    endfunction

    function void check_map(int slice, logic [NCH-1:0] map);
      int first;
      int final_index;
      int chosen;
      realtime at;
      if (close_known(slice)) begin
        at = close_time[slice];
        first = settings.landed(at - close_spread[slice] - 5 * LANE_PERIOD);
        final_index = settings.started(at + close_spread[slice] + 5 * LANE_PERIOD);
      end else begin
        first = map_index;
        final_index = settings.last();
      end
      if (first < map_index)
        first = map_index;
      chosen = -1;
      for (int i = first; i <= final_index; i++)
        if (settings.map_of[i] == map) begin
          chosen = i;
          break;
        end
      if (chosen < 0) begin
        string allowed;
        allowed = "";
        for (int i = first; i <= final_index; i++)
          allowed = {allowed, $sformatf(" %h (%s)", settings.map_of[i], settings.cause_of[i])};
        fail($sformatf("slice %0d carries map %h, allowed:%s", slice, map, allowed));
      end else
        map_index = chosen;
      last_map = map;
      last_map_close = close_known(slice) ? close_time[slice] : $realtime;
    endfunction

    function bit fits(int channel, int start, Microslice micro);
      if (start + micro.length > expected[channel].size())
        return 0;
      for (int i = 0; i < micro.length; i++)
        if (expected[channel][start + i].data != micro.halves[i])
          return 0;
      return 1;
    endfunction

    function void consume(int channel, int slice, Microslice micro);
      int low;
      int high;
      int start;
      int key;
      start = 0;
      key = slice * NCH + channel;
      if (expected_length.exists(key)) begin
        checked_lengths++;
        if (micro.length != expected_length[key] || micro.truncated)
          fail($sformatf("slice %0d channel %0d: length %0d truncated %0d, expected length %0d", slice, channel,
                         micro.length, micro.truncated, expected_length[key]));
      end

      // Drop what a truncation in the previous slice removed. This loop and the compare below end on a flag
      // rather than on break. Under Verilator 5.046 a break that follows a call with output arguments in the
      // same loop lost the mismatch that ended it, so no half word ever compared unequal.
      if (skipping[channel]) begin
        bit found;
        bit later;
        found = 0;
        later = 0;
        while (start < expected[channel].size() && !found && !later) begin
          slice_range(expected[channel][start].sent, low, high);
          if (low > slice - 1)
            later = 1;
          else if (micro.length > 0 && fits(channel, start, micro))
            found = 1;
          else
            start++;
        end
        if (need_drop[channel] && start == 0)
          fail($sformatf("channel %0d: slice %0d was flagged truncated but no half word was dropped", channel, slice - 1));
        dropped[channel] += start;
        lost[key - NCH] = start;
        for (int i = 0; i < start; i++)
          void'(expected[channel].pop_front());
        need_drop[channel] = 0;
      end

      // compare the stored half words
      if (micro.length > expected[channel].size())
        fail($sformatf("slice %0d channel %0d: %0d half words out, only %0d sent and not yet out", slice, channel,
                       micro.length, expected[channel].size()));
      else begin
        int bad;
        bit misplaced;
        bad = -1;
        misplaced = 0;
        for (int i = 0; i < micro.length && bad < 0 && !misplaced; i++) begin
          if (expected[channel][i].data != micro.halves[i])
            bad = i;
          else begin
            slice_range(expected[channel][i].sent, low, high);
            if (slice < low || slice > high) begin
              fail($sformatf("slice %0d channel %0d: half word %h sent at %0.3f ns belongs to slice %0d to %0d", slice,
                             channel, micro.halves[i], expected[channel][i].sent, low, high));
              misplaced = 1;
            end
          end
        end
        if (bad >= 0)
          fail($sformatf("slice %0d channel %0d: half word %0d of %0d is %h, expected %h sent at %0.3f ns", slice,
                         channel, bad, micro.length, micro.halves[bad], expected[channel][bad].data,
                         expected[channel][bad].sent));
        for (int i = 0; i < micro.length; i++)
          void'(expected[channel].pop_front());
        received += micro.length;
      end

      // an occupancy read after the cut and before the close counts every block of the microslice
      if (occupancy_read.exists(key)) begin
        occupancy_checked++;
        if (micro.length != 8 * occupancy_read[key])
          fail($sformatf("slice %0d channel %0d: length %0d, but the occupancy read before the close was %0d blocks",
                         slice, channel, micro.length, occupancy_read[key]));
      end

      // a slice with cut rules truncates exactly the channels that have a length range
      if (cut_rules.exists(slice)) begin
        ruled++;
        if (micro.truncated)
          ruled_cuts++;
        if (debug && micro.truncated)
          $display("[%0.3f ns] slice %0d channel %0d cut at %0d", $realtime, slice, channel, micro.length);
        if (cut_first.exists(key)) begin
          cut_first_checked++;
          if (micro.length != 0 || !micro.truncated)
            fail($sformatf("slice %0d channel %0d: length %0d truncated %0d, its quota of 0 from the close must cut it at the first half word",
                           slice, channel, micro.length, micro.truncated));
        end else if (cut_low.exists(key)) begin
          if (micro.length < cut_low[key] || micro.length > cut_high[key] || (cut_low[key] > 0 && !micro.truncated))
            fail($sformatf("slice %0d channel %0d: length %0d truncated %0d, the fair share cuts it at %0d to %0d",
                           slice, channel, micro.length, micro.truncated, cut_low[key], cut_high[key]));
        end else if (micro.truncated)
          fail($sformatf("slice %0d channel %0d truncated at length %0d below its fair share", slice, channel,
                         micro.length));
      end

      if (micro.truncated) begin
        if (!allow_truncation)
          fail($sformatf("slice %0d channel %0d truncated at length %0d", slice, channel, micro.length));
        if (micro.length % 8 != 0)
          fail($sformatf("slice %0d channel %0d truncated at length %0d, not a whole block", slice, channel,
                         micro.length));
        skipping[channel] = 1;
        need_drop[channel] = 1;
        truncations[channel]++;
      end else begin
        skipping[channel] = 0;
        if (expected[channel].size() > 0) begin
          slice_range(expected[channel][0].sent, low, high);
          if (high <= slice)
            fail($sformatf("slice %0d channel %0d: half word %h sent at %0.3f ns is missing", slice, channel,
                           expected[channel][0].data, expected[channel][0].sent));
        end
      end
    endfunction

    // everything sent must be out once the links are drained
    function void finish();
      for (int c = 0; c < NCH; c++) begin
        if (skipping[c]) begin
          if (need_drop[c] && expected[c].size() == 0)
            fail($sformatf("channel %0d: last slice was flagged truncated but no half word was dropped", c));
          dropped[c] += expected[c].size();
          expected[c].delete();
          skipping[c] = 0;
          need_drop[c] = 0;
        end else if (expected[c].size() > 0) begin
          fail($sformatf("channel %0d: %0d half words never came out, the first %h sent at %0.3f ns", c,
                         expected[c].size(), expected[c][0].data, expected[c][0].sent));
          expected[c].delete();
        end
      end
      if (pending[0].size() != 0 || pending[1].size() != 0)
        fail($sformatf("frames left without their other link: %0d on link 0, %0d on link 1", pending[0].size(),
                       pending[1].size()));
    endfunction
  endclass

  // LINK MONITOR
  class LinkMonitor;
    int         link;
    int         state;
    int         slice;
    int         table_left;
    int         previous_channel;
    int         left [$];
    int         taken [$];
    int         current;
    int         burst_left;
    logic [15:0] crc;
    Frame       frame;
    Scoreboard  board;
    bit         record;
    logic [32:0] recorded [$];
    int         frames;
    int         payload_words;
    longint     payload_total;
    longint     table_end;

    localparam int HEADER = 0;
    localparam int TABLE = 1;
    localparam int BURST = 2;
    localparam int TRAILER = 3;

    function new(int number, Scoreboard scoreboard);
      link = number;
      board = scoreboard;
      record = 0;
      frames = 0;
      payload_total = 0;
      current = 0;
      burst_left = 0;
      table_left = 0;
      previous_channel = -1;
      crc = 16'hFFFF;
      reset();
    endfunction

    function void reset();
      state = HEADER;
      slice = 0;
      frame = null;
    endfunction

    function bit busy();
      return state != HEADER;
    endfunction

    // channel of a burst that has sent nothing yet and follows a burst of the same channel, else -1
    function int resumed_channel();
      if (state != BURST || taken[current] == 0 || burst_left != (left[current] < 16 ? left[current] : 16))
        return -1;
      return frame.micro[current].channel;
    endfunction

    function void take(logic start, logic [31:0] word);
      if (record)
        recorded.push_back({start, word});
      if (start && state != HEADER) begin
        fail($sformatf("link %0d: header %h inside the frame of slice %0d", link, word, slice));
        state = HEADER;
      end
      case (state)
        HEADER: begin
          if (!start) begin
            fail($sformatf("link %0d: word %h outside a frame", link, word));
            return;
          end
          if (word[31:24] != 8'hA5 || word[16] != link[0] || word[15:0] != slice[15:0])
            fail($sformatf("link %0d: header %h, expected A5 with link %0d and slice %0d", link, word, link, slice));
          frame = new;
          frame.link = link;
          frame.slice = slice;
          frame.words = 1;
          frame.first_word = $realtime;
          table_left = word[23:17];
          previous_channel = -1;
          if (table_left == 0)
            finish_frame();
          else
            state = TABLE;
        end
        TABLE: begin
          Microslice micro;
          frame.words++;
          micro = new;
          micro.channel = word[23:17];
          micro.truncated = word[16];
          micro.length = word[12:0];
          if (word[31:24] != slice[7:0] || word[15:13] != 0)
            fail($sformatf("link %0d slice %0d: table word %h", link, slice, word));
          if (micro.channel <= previous_channel || micro.channel >= NCH)
            fail($sformatf("link %0d slice %0d: table word of channel %0d after channel %0d", link, slice,
                           micro.channel, previous_channel));
          previous_channel = micro.channel;
          frame.micro.push_back(micro);
          table_left--;
          if (table_left == 0) begin
            payload_words = 0;
            table_end = cycle;
            start_payload();
          end
        end
        BURST: begin
          Microslice micro;
          int half;
          frame.words++;
          micro = frame.micro[current];
          half = 2 * taken[current];
          micro.halves.push_back(word[15:0]);
          if (half + 1 < micro.length)
            micro.halves.push_back(word[31:16]);
          else if (word[31:16] != 16'h0000)
            fail($sformatf("link %0d slice %0d channel %0d: odd length %0d, last word %h not padded with zero", link,
                           slice, micro.channel, micro.length, word));
          crc = crc16(crc, word, 32);
          payload_words++;
          payload_total++;
          taken[current]++;
          left[current]--;
          burst_left--;
          if (burst_left == 0)
            state = TRAILER;
        end
        TRAILER: begin
          logic [31:0] trailer;
          frame.words++;
          trailer = {8'h5A, 1'b0, 7'(frame.micro[current].channel), crc};
          if (word != trailer)
            fail($sformatf("link %0d slice %0d: trailer %h, expected %h", link, slice, word, trailer));
          next_burst();
        end
        default: ;
      endcase
    endfunction

    function void start_payload();
      left.delete();
      taken.delete();
      foreach (frame.micro[i]) begin
        left.push_back((frame.micro[i].length + 1) / 2);
        taken.push_back(0);
      end
      current = -1;
      next_burst();
    endfunction

    // rounds visit the channels with words left in channel order
    function void next_burst();
      int found;
      found = -1;
      for (int i = current + 1; i < left.size(); i++)
        if (left[i] > 0) begin
          found = i;
          break;
        end
      if (found < 0)
        foreach (left[i])
          if (left[i] > 0) begin
            found = i;
            break;
          end
      if (found < 0) begin
        finish_frame();
        return;
      end
      current = found;
      burst_left = left[found] < 16 ? left[found] : 16;
      crc = 16'hFFFF;
      state = BURST;
    endfunction

    function void finish_frame();
      frame.last_word = $realtime;
      if (debug)
        $display("[%0.3f ns] link %0d frame of slice %0d, %0d words", $realtime, link, slice, frame.words);
      state = HEADER;
      slice++;
      frames++;
      board.frame_done(frame);
      frame = null;
    endfunction
  endclass

  // SLICE TIMER MODEL
  class SliceModel;
    Scoreboard    board;
    ConfigHistory settings;
    longint       cycle;
    longint       last_close;
    longint       count_start;
    realtime      start_spread;
    int           active_length;
    bit           marker_before;
    bit           in_reset;
    int           ignored;
    int           closes;
    int           markers;
    realtime      period;

    function new(Scoreboard scoreboard, ConfigHistory history);
      board = scoreboard;
      settings = history;
      in_reset = 1;
      period = 12.0;
      cycle = 0;
      last_close = -100000;
      count_start = 0;
      start_spread = 0.0;
      active_length = 512;
      marker_before = 0;
      ignored = 0;
      closes = 0;
      markers = 0;
    endfunction

    function void hold_reset();
      in_reset = 1;
      ignored = 0;
      closes = 0;
    endfunction

    // settled: no lane word has been kept for a while, so the close leaves nothing to pad or link
    function void step(realtime now, bit marker, longint core_cycle, bit settled);
      bit rise;
      bit request;
      int length;
      cycle++;
      rise = marker && !marker_before;
      marker_before = marker;
      if (in_reset) begin
        // the reset synchronizer holds the core for about two more cycles
        in_reset = 0;
        last_close = -100000;
        count_start = cycle + 2;
        start_spread = 3 * period;
        active_length = 512;
        rise = 0;
      end
      if (rise)
        markers++;
      length = active_length < SPACING ? SPACING : active_length;
      request = (cycle - count_start) >= length;
      if (rise || request) begin
        if (cycle - last_close >= SPACING) begin
          board.add_close(now, rise ? 0.0 : start_spread, core_cycle, rise && settled);
          if (debug)
            $display("[%0.3f ns] close %0d by %s", now, closes, rise ? "marker" : "watchdog");
          closes++;
          last_close = cycle;
          count_start = cycle;
          if (rise)
            start_spread = 0.0;
          active_length = settings.length_of[settings.landed(now - 5 * period)];
        end else if (rise) begin
          if (debug)
            $display("[%0.3f ns] marker ignored", now);
          ignored++;
          count_start = cycle;
          start_spread = 0.0;
        end
      end
    endfunction
  endclass

  // LANE SOURCE
  typedef struct {
    int busy;
    int lead;
    int tail;
    bit fill_busy;
    int mix;
    int tag;
    int hot_percent;
    int min_length;
    int max_length;
    int invalid_percent;
    int orphan_percent;
    bit restart_turn;
  } window_t;

  function automatic window_t window_of(int busy, int mix = MIX_RANDOM, int min_length = 2, int max_length = 8);
    window_t plan;
    plan.busy = busy;
    plan.lead = 0;
    plan.tail = 0;
    plan.fill_busy = 0;
    plan.mix = mix;
    plan.tag = 0;
    plan.hot_percent = 0;
    plan.min_length = min_length;
    plan.max_length = max_length;
    plan.invalid_percent = 0;
    plan.orphan_percent = 0;
    plan.restart_turn = 0;
    return plan;
  endfunction

  class LaneSource;
    int          lane;
    Random       rng;
    bit          enabled;
    window_t     plan;
    window_t     queued [$];
    logic [16:0] words [$];
    int          half_count [CHANNELS];
    int          next_tag;
    int          windows;
    int          prefix_samples;
    logic [16:0] file_words [$];
    bit          file_mode;
    bit          from_window;

    function new(int number, int unsigned seed);
      lane = number;
      rng = new(seed);
      plan = window_of(0);
      enabled = 0;
      next_tag = 0;
      windows = 0;
      prefix_samples = 0;
      file_mode = 0;
      from_window = 0;
      foreach (half_count[t])
        half_count[t] = 0;
    endfunction

    function logic [16:0] idle();
      return {1'b1, 5'd31, 11'(rng.next())};
    endfunction

    function void push_hit(int length, window_t settings);
      int tag;
      int pick;
      pick = rng.range(0, 99);
      if (pick < settings.invalid_percent) begin
        words.push_back({1'b1, 5'(rng.range(CHANNELS, 30)), 11'(rng.next())});
        for (int i = 1; i < length; i++)
          words.push_back({1'b0, 16'(rng.next())});
        return;
      end
      if (pick < settings.invalid_percent + settings.orphan_percent) begin
        words.push_back(idle());
        for (int i = 1; i < length; i++)
          words.push_back({1'b0, 16'(rng.next())});
        return;
      end
      case (settings.mix)
        MIX_TURN: begin
          tag = next_tag;
          next_tag = (next_tag + 1) % CHANNELS;
        end
        MIX_SINGLE: tag = settings.tag;
        MIX_HOT: tag = rng.range(0, 99) < settings.hot_percent ? settings.tag : rng.range(0, CHANNELS - 1);
        default: tag = rng.range(0, CHANNELS - 1);
      endcase
      for (int i = 0; i < length; i++)
        words.push_back(content(tag, i == 0));
    endfunction

    // each half word of a channel is distinct over 2048 headers and 65536 samples
    function logic [16:0] content(int tag, bit header);
      int channel;
      int count;
      channel = lane * CHANNELS + tag;
      count = half_count[tag]++;
      if (header)
        return {1'b1, 5'(tag), 11'(count * 1997 + channel * 389)};
      return {1'b0, 16'(count * 40503 + channel * 7919)};
    endfunction

    function void push_fill(int count, bit busy);
      int i;
      i = 0;
      while (i < count) begin
        if (!busy) begin
          words.push_back(idle());
          i++;
        end else begin
          int length;
          length = rng.range(1, 6);
          if (length > count - i)
            length = count - i;
          words.push_back({1'b1, 5'(rng.range(CHANNELS, 30)), 11'(rng.next())});
          for (int k = 1; k < length; k++)
            words.push_back({1'b0, 16'(rng.next())});
          i += length;
        end
      end
    endfunction

    function void build_window();
      int lengths [$];
      int gaps [];
      int total;
      int idle_words;
      window_t settings_now;
      settings_now = queued.size() > 0 ? queued.pop_front() : plan;
      if (settings_now.restart_turn)
        next_tag = 0;
      idle_words = WINDOW - settings_now.busy - settings_now.lead - settings_now.tail;
      if (idle_words < 0) begin
        fail($sformatf("lane %0d: window plan over %0d words", lane, WINDOW));
        idle_words = 0;
      end
      total = 0;
      while (total < settings_now.busy) begin
        int length;
        length = rng.range(settings_now.min_length, settings_now.max_length);
        if (total + length > settings_now.busy)
          length = settings_now.busy - total;
        lengths.push_back(length);
        total += length;
      end
      gaps = new[lengths.size() + 1];
      foreach (gaps[i])
        gaps[i] = 0;
      for (int i = 0; i < idle_words; i++)
        gaps[rng.range(0, lengths.size())]++;
      push_fill(settings_now.lead, settings_now.fill_busy);
      foreach (lengths[i]) begin
        push_fill(gaps[i], 0);
        push_hit(lengths[i], settings_now);
      end
      push_fill(gaps[lengths.size()], 0);
      push_fill(settings_now.tail, settings_now.fill_busy);
      windows++;
    endfunction

    function void restart();
      words.delete();
    endfunction

    // one hit of exactly this many half words, and idle words up to a length
    function void push_exact(int tag, int length);
      for (int i = 0; i < length; i++)
        words.push_back(content(tag, i == 0));
    endfunction

    function void pad_to(int length);
      push_fill(length - words.size(), 0);
    endfunction

    // a header of every channel in consecutive words, then a header and six samples of each, one block per channel
    function void push_block_round();
      for (int tag = 0; tag < CHANNELS; tag++)
        words.push_back(content(tag, 1));
      for (int tag = 0; tag < CHANNELS; tag++) begin
        words.push_back(content(tag, 1));
        for (int i = 0; i < 6; i++)
          words.push_back(content(tag, 0));
      end
    endfunction

    function void push_headers(int order [CHANNELS], int rounds);
      repeat (rounds)
        for (int i = 0; i < CHANNELS; i++)
          words.push_back(content(order[i], 1));
    endfunction

    function logic [16:0] next_word();
      from_window = 0;
      if (file_mode) begin
        if (file_words.size() > 0)
          return file_words.pop_front();
        return 17'h1FFFF;
      end
      if (!enabled)
        return idle();
      if (prefix_samples > 0) begin
        prefix_samples--;
        return {1'b0, 16'(rng.next())};
      end
      if (words.size() == 0)
        build_window();
      from_window = 1;
      return words.pop_front();
    endfunction
  endclass

  // BENCH STATE
  ConfigHistory history;
  Scoreboard    board;
  SliceModel    model;
  LinkMonitor   monitor [2];
  LaneSource    source [LANES];
  Random        rng;
  int unsigned  seed = 1;

  real     core_period = 12.0;
  real     lane_phase [LANES] = '{1.5, 4.5, 7.5, 10.5};
  real     lane_stretch [LANES] = '{0.0, 0.0, 0.0, 0.0};
  bit      quiet [LANES] = '{0, 0, 0, 0};
  int      quiet_count [LANES] = '{0, 0, 0, 0};
  int      current_tag [LANES] = '{-1, -1, -1, -1};
  int      lane_edges [LANES] = '{0, 0, 0, 0};
  int      lane_release_edges = 2;
  longint  core_release_cycle = 0;
  realtime core_reset_at = 0.0;
  bit      counting = 0;
  longint  count_limit = 0;
  longint  lane_words [LANES] = '{0, 0, 0, 0};
  longint  busy_words [LANES] = '{0, 0, 0, 0};
  longint  cycle = 0;
  int      marker_count = 0;
  longint  last_marker_cycle = 0;
  longint  link_gaps [2] = '{0, 0};
  longint  lone_gaps [2] = '{0, 0};
  longint  gap_cycles [2][$];
  int      gap_slices [2][$];
  int      gap_lead [2][$];
  int      gap_resume [2][$];
  int      gap_run [2] = '{0, 0};
  bit      gap_run_payload [2] = '{0, 0};
  longint  payload_gaps [2] = '{0, 0};
  int      payload_gap_runs [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  bit      link_active [2][128];
  bit      link_payload [2][128];
  localparam int GAP_BEFORE = 48;
  localparam int GAP_AFTER = 10;
  localparam int RESUME_BEFORE = 16;
  localparam int FIRST_WAIT = 8;
  longint  first_waits [2] = '{0, 0};
  int      first_longest [2] = '{0, 0};
  int      run_lead [2] = '{0, 0};
  int      run_first [2][$];
  longint  run_frame [2][$];
  longint  frame_header [2] = '{0, 0};
  localparam int SETTLE = 24;
  localparam int RUN_AFTER = 20;
  int      long_runs = 0;
  longint  run_end [2][$];
  int      run_length [2][$];
  int      run_slice [2][$];
  longint  header_cycle [2][$];
  int      header_table [2][$];
  longint  last_kept_cycle = 0;
  longint  last_word_cycle [2] = '{0, 0};
  int      start_delay = -1;
  int      start_checked = 0;
  bit      apb_lock = 0;
  realtime apb_last_access = 0.0;
  realtime apb_last_setup = 0.0;

  // CLOCKS
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // LANES
  for (genvar L = 0; L < LANES; L++) begin : lane
    // The clock starts low at its declaration. Setting it low here would be a falling edge from a start of ones,
    // which takes one more lane word and shifts every random stream of the lane.
    initial begin
      lane_frame[L] = 1'b1;
      lane_data[L] = 16'hFFFF;
      #0.25;
      #(0.25 + lane_phase[L]);
      forever begin
        lane_clk[L] = 1'b1;
        #(LANE_PERIOD / 2.0);
        lane_clk[L] = 1'b0;
        #(LANE_PERIOD / 2.0 + lane_stretch[L]);
        lane_phase[L] = lane_phase[L] + lane_stretch[L];
        if (lane_phase[L] >= LANE_PERIOD)
          lane_phase[L] = lane_phase[L] - LANE_PERIOD;
        lane_stretch[L] = 0.0;
      end
    end

    // words change at the falling edge, half a period away from capture
    always @(negedge lane_clk[L]) begin
      logic [16:0] word;
      word = source[L].next_word();
      if (counting && source[L].from_window && !quiet[L] && lane_words[L] < count_limit) begin
        lane_words[L]++;
        if (!(word[16] && word[15:11] == 5'd31))
          busy_words[L]++;
      end
      // Headers of valid channels while the lane is held in reset, then only samples, which must be dropped
      // because the reset closed every channel.
      if (quiet[L]) begin
        if (!core_rst_n || lane_edges[L] < lane_release_edges)
          word = {1'b1, 5'(quiet_count[L] % CHANNELS), 11'(quiet_count[L])};
        else
          word = {1'b0, 16'(quiet_count[L] * 3)};
        quiet_count[L]++;
      end else
        quiet_count[L] = 0;
      {lane_frame[L], lane_data[L]} = word;
    end

    always @(posedge lane_clk[L])
      capture(L, {lane_frame[L], lane_data[L]});
  end

  // the lane filter of the receiver, applied to the words on the pins
  function automatic void capture(int L, logic [16:0] word);
    if (!core_rst_n) begin
      current_tag[L] = -1;
      lane_edges[L] = 0;
      return;
    end
    if (lane_edges[L] < lane_release_edges) begin
      if (cycle >= core_release_cycle + 2)
        lane_edges[L]++;
      current_tag[L] = -1;
      return;
    end
    if (word[16]) begin
      if (word[15:11] < CHANNELS)
        current_tag[L] = word[15:11];
      else
        current_tag[L] = -1;
    end
    if (current_tag[L] >= 0) begin
      board.push(L * CHANNELS + current_tag[L], word[15:0], $realtime);
      last_kept_cycle = cycle;
    end
  endfunction

  // CORE SIDE
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n)
      model.hold_reset();
    else
      model.step($realtime, slice_marker, cycle, cycle - last_kept_cycle >= SETTLE);
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < 2; l++)
        if (link_valid[l] && $realtime > core_reset_at)
          fail($sformatf("link %0d: word %h during a core reset", l, link_data[l]));
      monitor[0].reset();
      monitor[1].reset();
      gap_cycles[0].delete();
      gap_cycles[1].delete();
      gap_slices[0].delete();
      gap_slices[1].delete();
      gap_lead[0].delete();
      gap_lead[1].delete();
      gap_resume[0].delete();
      gap_resume[1].delete();
      for (int l = 0; l < 2; l++) begin
        run_end[l].delete();
        run_first[l].delete();
        run_frame[l].delete();
        run_length[l].delete();
        run_slice[l].delete();
        header_cycle[l].delete();
        header_table[l].delete();
      end
      gap_run = '{0, 0};
    end else
      for (int l = 0; l < 2; l++) begin
        if (trace_at > 0 && cycle >= trace_at - 60 && cycle <= trace_at + 20)
          $display("cycle %0d link %0d valid %b start %b data %h state %0d", cycle, l, link_valid[l], link_start[l],
                   link_data[l], monitor[l].state);
        link_active[l][cycle % 128] = monitor[l].busy() || (link_valid[l] && !(link_start[l] && link_data[l][23:17] == 0));
        link_payload[l][cycle % 128] = monitor[l].state == LinkMonitor::BURST || monitor[l].state == LinkMonitor::TRAILER;
        if (link_valid[l]) begin
          if (gap_run[l] > 1 && monitor[l].busy()) begin
            run_end[l].push_back(cycle);
            run_length[l].push_back(gap_run[l]);
            run_slice[l].push_back(monitor[l].slice);
            run_first[l].push_back(run_lead[l]);
            run_frame[l].push_back(frame_header[l]);
          end
          if (gap_run[l] > 0 && gap_run_payload[l]) begin
            if (gap_run[l] == 1)
              payload_gaps[l]++;
            payload_gap_runs[l][gap_run[l] > 3 ? 3 : gap_run[l]]++;
          end
          gap_run[l] = 0;
          if (link_start[l]) begin
            check_frame_start(l);
            frame_header[l] = cycle;
            header_cycle[l].push_back(cycle);
            header_table[l].push_back(link_data[l][23:17]);
            if (header_cycle[l].size() > 8) begin
              void'(header_cycle[l].pop_front());
              void'(header_table[l].pop_front());
            end
          end
          last_word_cycle[l] = cycle;
          monitor[l].take(link_start[l], link_data[l]);
        end else if (monitor[l].busy()) begin
          if (gap_run[l] == 0) begin
            gap_run_payload[l] = monitor[l].payload_words > 0 && monitor[l].state != LinkMonitor::TABLE;
            run_lead[l] = monitor[l].state == LinkMonitor::BURST && monitor[l].payload_words == 0;
          end
          gap_run[l]++;
          link_gaps[l]++;
          if (monitor[l].state == LinkMonitor::TABLE)
            fail($sformatf("link %0d: no word in cycle %0d inside the table of slice %0d", l, cycle, monitor[l].slice));
          gap_cycles[l].push_back(cycle);
          gap_slices[l].push_back(monitor[l].slice);
          gap_lead[l].push_back(monitor[l].state == LinkMonitor::BURST && monitor[l].payload_words == 0 ?
                                int'(cycle - monitor[l].table_end) : 0);
          gap_resume[l].push_back(monitor[l].resumed_channel());
        end
      end
    check_gaps();
    check_gap_runs();
  end

  // A data read that loses its bank wins the next cycle, so it costs one cycle at a time. Two or more idle cycles
  // in a row can only be the wait before the first payload word or an address word that waits while the other
  // framer reads a table, at most as many cycles as that table has words. Either wait is followed by the
  // FIRST_WAIT cycles from an address word to its payload on the link. Tables of the other link count from
  // GAP_BEFORE cycles before the frame's own header, since its address reads start with it.
  function automatic void check_gap_runs();
    for (int l = 0; l < 2; l++)
      while (run_end[l].size() > 0 && run_end[l][0] + RUN_AFTER <= cycle) begin
        longint at;
        longint own;
        int length;
        int slice;
        int tables;
        int allowed;
        bit first;
        at = run_end[l].pop_front();
        length = run_length[l].pop_front();
        slice = run_slice[l].pop_front();
        first = run_first[l].pop_front();
        own = run_frame[l].pop_front();
        long_runs++;
        tables = 0;
        foreach (header_cycle[1 - l][i])
          if (header_cycle[1 - l][i] >= own - GAP_BEFORE && header_cycle[1 - l][i] <= at + RUN_AFTER)
            tables += header_table[1 - l][i];
        allowed = (first || tables > 0) ? FIRST_WAIT + tables : 1;
        if (first && tables == 0 && length > first_longest[l])
          first_longest[l] = length;
        if (length > allowed)
          fail($sformatf("link %0d: %0d idle cycles in a row up to cycle %0d inside the frame of slice %0d, at most %0d allowed by the table on link %0d",
                         l, length, at, slice, allowed, 1 - l));
      end
  endfunction

  // A slice is complete once the descriptor writer is done, NCH + 3 cycles after its close, and every lane has
  // pushed its close token. After a marker close with the lanes settled the tokens come well before the writer is
  // done, so a frame whose link is idle at the close waits for nothing else. Its header must then follow the close
  // by the same number of cycles every time, within the writer time and the 100 cycles and read pipeline that the
  // wait may take.
  function automatic void check_frame_start(int l);
    int slice;
    int delay;
    slice = monitor[l].slice;
    if (!board.close_known(slice) || slice >= board.close_cycle.size() || !board.close_settled[slice] ||
        last_word_cycle[l] >= board.close_cycle[slice])
      return;
    delay = int'(cycle - board.close_cycle[slice]);
    start_checked++;
    if (start_delay < 0) begin
      start_delay = delay;
      if (delay < NCH + 3 || delay > 105)
        fail($sformatf("link %0d: header of slice %0d %0d cycles after its close, outside %0d to 105", l, slice, delay,
                       NCH + 3));
    end else if (delay != start_delay)
      fail($sformatf("link %0d: header of slice %0d %0d cycles after its close, %0d for the frames before", l, slice,
                     delay, start_delay));
  endfunction

  // A table word never waits, since the table read of a framer wins its descriptor port, so the table has no gap
  // at all. Any later gap must come from a data or descriptor bank that the other framer takes. Address reads
  // wait behind the whole table stream of the other framer, so a gap may follow the other frame's activity by
  // up to GAP_BEFORE cycles. A frame with no table word reads nothing, and does not count as activity. The first
  // payload word may follow the last table word by FIRST_WAIT idle cycles in any case, while the framer fetches
  // the address word of the first channel with data. A later round of a channel reads no address word, so a gap
  // before it needs a data read of the other link within RESUME_BEFORE cycles.
  function automatic void check_gaps();
    for (int l = 0; l < 2; l++)
      while (gap_cycles[l].size() > 0 && gap_cycles[l][0] + GAP_AFTER <= cycle) begin
        longint at;
        int slice;
        int lead;
        int resume;
        bit other;
        bit payload;
        at = gap_cycles[l].pop_front();
        slice = gap_slices[l].pop_front();
        lead = gap_lead[l].pop_front();
        resume = gap_resume[l].pop_front();
        other = 0;
        for (longint c = at - GAP_BEFORE; c <= at + GAP_AFTER; c++)
          if (c >= 0 && link_active[1 - l][c % 128])
            other = 1;
        payload = 0;
        for (longint c = at - RESUME_BEFORE; c <= at + GAP_AFTER; c++)
          if (c >= 0 && link_payload[1 - l][c % 128])
            payload = 1;
        if (lead > 0 && lead <= FIRST_WAIT)
          first_waits[l]++;
        else if (resume >= 0 && !payload)
          fail($sformatf("link %0d: no word in cycle %0d before a later round of channel %0d in slice %0d, with no payload on link %0d",
                         l, at, resume, slice, 1 - l));
        else if (!other) begin
          lone_gaps[l]++;
          fail($sformatf("link %0d: no word in cycle %0d inside the frame of slice %0d, with no frame on link %0d", l,
                         at, slice, 1 - l));
        end
      end
  endfunction

  always @(negedge core_clk)
    if (errors > 40) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // a marker is a rising edge on the pin, driven at a falling core edge
  task automatic marker_now(int high = 1);
    slice_marker = 1'b1;
    marker_count++;
    last_marker_cycle = cycle;
    repeat (high) @(negedge core_clk);
    slice_marker = 1'b0;
  endtask

  task automatic slices(int count, int period = WINDOW);
    repeat (count) begin
      wait_cycles(period - 1);
      marker_now(1);
    end
  endtask

  task automatic wait_close(int count = 1);
    int target;
    target = model.closes + count;
    while (model.closes < target)
      @(negedge core_clk);
  endtask

  // APB MASTER
  logic [NCH-1:0] reg_map;
  logic [15:0]    reg_slice_length;
  logic [8:0]     reg_watermark;
  logic [6:0]     reg_select;
  logic [31:0]    reg_quota [10];
  logic [31:0]    counter_data_seen;

  // map and quota bits of channels from NCH upward read as zero
  function automatic logic [31:0] map_word(logic [NCH-1:0] map, int k);
    logic [95:0] wide;
    wide = 96'(map);
    return wide[32 * k +: 32];
  endfunction

  function automatic logic [31:0] quota_mask(int k);
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 8; i++)
      if (8 * k + i < NCH)
        mask[4 * i +: 4] = 4'hF;
    return mask;
  endfunction

  function automatic int quota_of(int channel);
    return int'(reg_quota[channel / 8][(channel % 8) * 4 +: 4]);
  endfunction

  function automatic void registers_reset();
    reg_map = MAP_RESET;
    reg_slice_length = 16'h0200;
    reg_watermark = 9'h1DC;
    reg_select = '0;
    foreach (reg_quota[i])
      reg_quota[i] = 32'h8888_8888 & quota_mask(i);
    counter_data_seen = '0;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address, output bit known);
    logic [9:0] word;
    word = address[11:2];
    known = 1;
    case (word)
      10'h000: return ID_VALUE;
      10'h001: return PARAMS_VALUE;
      10'h004: return {16'h0, reg_slice_length};
      10'h005: return {23'h0, reg_watermark};
      10'h008: return {25'h0, reg_select};
      10'h010, 10'h011, 10'h012: return map_word(reg_map, int'(word - 10'h010));
      default: begin
        if (word >= 10'h020 && word <= 10'h029)
          return reg_quota[word - 10'h020];
        if (word == 10'h002 || word == 10'h009) begin
          known = 0;
          return 32'h0;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void register_write(logic [11:0] address, logic [31:0] data, realtime at);
    logic [9:0] word;
    bit config_write;
    word = address[11:2];
    config_write = 1;
    case (word)
      10'h004: reg_slice_length = data[15:0];
      10'h005: reg_watermark = data[8:0];
      10'h008: begin
        reg_select = data[6:0];
        config_write = 0;
      end
      10'h010, 10'h011, 10'h012: begin
        logic [95:0] wide;
        wide = 96'(reg_map);
        wide[32 * (word - 10'h010) +: 32] = data;
        reg_map = wide[NCH-1:0];
      end
      default: begin
        if (word >= 10'h020 && word <= 10'h029)
          reg_quota[word - 10'h020] = data & quota_mask(int'(word - 10'h020));
        else
          config_write = 0;
      end
    endcase
    if (config_write)
      history.add(at, 12 * APB_PERIOD + 20.0, reg_map, reg_slice_length, $sformatf("write %h", address));
  endfunction

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              input bit keep = 0);
    while (apb_lock)
      @(negedge apb_clk);
    apb_lock = 1;
    @(negedge apb_clk);
    while (!apb_rst_done)
      @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rng.word();
    @(posedge apb_clk);
    apb_last_setup = $realtime;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #(APB_PERIOD / 2.0 - 1.0);
    rdata = apb_prdata;
    @(posedge apb_clk);
    apb_last_access = $realtime;
    if (write)
      register_write(address, wdata, $realtime);
    if (!keep) begin
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
    apb_lock = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit keep = 0);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused, keep);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit keep = 0);
    apb_transfer(0, address, 32'h0, data, keep);
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // the bench is built for one channel count and must stop on any other
  task automatic check_params();
    logic [31:0] value;
    apb_read(PARAMS, value);
    if (value != PARAMS_VALUE) begin
      fail($sformatf("PARAMS %h: CHANNELS %0d, SLOTS %0d, queue depth %0d, NCH %0d; the bench expects %0d, %0d, %0d, %0d",
                     value, value[7:0], value[11:8], value[31:24], value[23:16], CHANNELS, SLOTS, QUEUE_DEPTH,
                     NCH));
      $display("BENCH FAIL %s: the design is not built for CHANNELS = %0d", test_name, CHANNELS);
      $finish;
    end
  endtask

  task automatic check_registers();
    bit known;
    logic [31:0] value;
    for (int word = 0; word < 42; word++) begin
      value = register_value(12'(word * 4), known);
      if (known && word != 2 && word != 9)
        apb_check(12'(word * 4), value);
    end
  endtask

  task automatic write_map(logic [NCH-1:0] map, bit keep = 0);
    for (int k = 0; k < MAP_WORDS; k++)
      apb_write(LINK_MAP0 + 12'(4 * k), map_word(map, k), k < MAP_WORDS - 1 ? 1'b1 : keep);
  endtask

  // the map read back over APB
  task automatic read_map(output logic [NCH-1:0] map);
    logic [95:0] wide;
    logic [31:0] value;
    wide = '0;
    for (int k = 0; k < MAP_WORDS; k++) begin
      apb_read(LINK_MAP0 + 12'(4 * k), value);
      wide[32 * k +: 32] = value;
    end
    map = wide[NCH-1:0];
  endtask

  task automatic write_quota(int channel, int quota);
    logic [31:0] value;
    value = reg_quota[channel / 8];
    value[(channel % 8) * 4 +: 4] = 4'(quota);
    apb_write(QUOTA0 + 12'((channel / 8) * 4), value);
  endtask

  // the value must arrive within twelve APB cycles of the select write
  task automatic counter_read(int index, output logic [31:0] value);
    logic [31:0] data;
    realtime selected;
    bit core_up;
    core_up = core_rst_n;
    apb_write(COUNTER_SELECT, 32'(index), 1);
    selected = apb_last_access;
    apb_read(COUNTER_DATA, data);
    if (data[31] && core_up && core_rst_n)
      fail($sformatf("counter %0d: COUNTER_DATA valid in the cycle after the select write", index));
    while (!data[31]) begin
      if (apb_last_setup > selected + 13 * APB_PERIOD)
        fail($sformatf("counter %0d: no value %0.1f ns after the select write", index, apb_last_setup - selected));
      if (apb_last_setup > selected + 40 * APB_PERIOD)
        break;
      apb_read(COUNTER_DATA, data);
    end
    value = data;
    counter_data_seen = data;
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_read(STATUS, value);
  endtask

  task automatic check_status_clear(string where);
    logic [31:0] value;
    read_status(value);
    if (value[4:0] != 0)
      fail($sformatf("%s: STATUS %h, lane FIFO or write queue overflow", where, value));
    if (value[9])
      fail($sformatf("%s: STATUS %h, core in reset", where, value));
    if (value[31:10] != 0 || value[7:5] != 0)
      fail($sformatf("%s: STATUS %h, unlisted bits set", where, value));
  endtask

  // the copy of a configuration write must end within 12 APB cycles
  task automatic wait_copy(string where);
    logic [31:0] value;
    realtime written;
    written = apb_last_access;
    read_status(value);
    while (value[8] && apb_last_setup <= written + 13 * APB_PERIOD)
      read_status(value);
    if (value[8])
      fail($sformatf("%s: STATUS %h, copy flag still set %0.1f ns after the write", where, value,
                     apb_last_setup - written));
  endtask

  // RESETS
  // Both resets start high and fall at time zero. A pin that is low from its declaration gives no falling edge, so
  // from a start of ones the synchronizers would read released and the core would run unreset up to its first edge.
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    for (int L = 0; L < LANES; L++)
      quiet[L] = 1;
    board.core_reset($realtime);
    board.timing_known = 1;
    history.add($realtime, 0.0, MAP_RESET, 512, "core reset");
    board.map_index = history.last();
  endtask

  // lane words are kept from the fourth lane edge after the stated release
  task automatic core_reset_release();
    realtime released;
    core_rst_n = 1'b1;
    released = $realtime;
    core_release_cycle = cycle;
    history.add(released, 15 * APB_PERIOD + 100.0, reg_map, reg_slice_length, "core release");
    fork
      lane_resume(0, released);
      lane_resume(1, released);
      lane_resume(2, released);
      lane_resume(3, released);
    join_none
  endtask

  task automatic lane_resume(int L, realtime released);
    #(released + 2 * core_period - $realtime);
    repeat (3) @(posedge lane_clk[L]);
    while (core_rst_n && lane_edges[L] < lane_release_edges)
      @(posedge lane_clk[L]);
    if (core_rst_n)
      quiet[L] = 0;
  endtask

  task automatic core_reset_pulse(realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    while (apb_lock)
      @(negedge apb_clk);
    apb_lock = 1;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    registers_reset();
  endtask

  task automatic apb_reset_release();
    apb_rst_n = 1'b1;
    history.add($realtime, 15 * APB_PERIOD + 100.0, reg_map, reg_slice_length, "APB release");
    apb_lock = 0;
  endtask

  task automatic apb_reset_pulse(realtime length);
    apb_reset_assert();
    #(length);
    apb_reset_release();
  endtask

  // both resets low from time zero, the APB domain released first
  task automatic power_up(realtime apb_release = 200.0, realtime core_release = 600.0);
    #(apb_release - $realtime);
    apb_rst_n = 1'b1;
    check_params();
    #(core_release - $realtime);
    core_reset_release();
  endtask

  // TRAFFIC
  task automatic begin_traffic();
    for (int L = 0; L < LANES; L++) begin
      source[L].restart();
      source[L].enabled = 1;
    end
  endtask

  task automatic stop_traffic();
    for (int L = 0; L < LANES; L++) begin
      source[L].enabled = 0;
      source[L].restart();
      source[L].queued.delete();
    end
  endtask

  task automatic plan_all(window_t plan, int count = 1);
    for (int L = 0; L < LANES; L++)
      repeat (count) source[L].queued.push_back(plan);
  endtask

  // until every closed slice has come out and both links stayed quiet
  task automatic wait_frames(int idle_cycles = 300);
    int idle;
    idle = 0;
    while (idle < idle_cycles) begin
      @(negedge core_clk);
      if (link_valid[0] || link_valid[1] || monitor[0].busy() || monitor[1].busy() ||
          (board.timing_known && (monitor[0].slice < board.close_time.size() ||
                                  monitor[1].slice < board.close_time.size())))
        idle = 0;
      else
        idle++;
    end
  endtask

  // closes the open slice after the traffic stops and empties the links
  task automatic drain();
    stop_traffic();
    wait_cycles(200);
    marker_now(1);
    wait_cycles(20);
    wait_frames();
  endtask

  // Bank conflicts that the read pipeline cannot absorb are rare: the RTL loses under 0.4% of the payload
  // cycles of any run, and the bench allows 1 in 128. Only single idle cycles count, since a longer run is an
  // address wait that check_gap_runs bounds by the other table.
  task automatic finish_checks();
    logic [31:0] value;
    board.finish();
    for (int l = 0; l < 2; l++)
      if (monitor[l].payload_total >= 2000 && payload_gaps[l] * 128 > monitor[l].payload_total)
        fail($sformatf("link %0d: %0d gap cycles inside the payload of %0d words", l, payload_gaps[l],
                       monitor[l].payload_total));
    if (board.timing_known && monitor[0].slice != board.close_time.size())
      fail($sformatf("%0d slices closed, %0d frames on link 0, %0d on link 1", board.close_time.size(),
                     monitor[0].slice, monitor[1].slice));
    check_status_clear("end of run");
  endtask

  task automatic check_ignored(int expected);
    logic [31:0] value;
    counter_read(127, value);
    if (value[15:0] != 16'(expected) || value[30:16] != 0)
      fail($sformatf("ignored-marker counter %h, expected %0d", value, expected));
  endtask

  // loss and occupancy of every channel after the drain
  task automatic check_counters(bit drained = 1);
    logic [31:0] value;
    for (int c = 0; c < NCH; c++) begin
      counter_read(c, value);
      if (value[15:0] != 16'(board.dropped[c] > 65535 ? 65535 : board.dropped[c]))
        fail($sformatf("channel %0d: loss counter %0d, %0d half words were dropped", c, value[15:0],
                       board.dropped[c]));
      if (drained && value[25:16] != 0)
        fail($sformatf("channel %0d: occupancy %0d blocks after the drain", c, value[25:16]));
      if (value[30:26] != 0)
        fail($sformatf("channel %0d: COUNTER_DATA %h, unlisted bits set", c, value));
    end
    counter_read(126, value);
    if (drained && value[9:0] > 12)
      fail($sformatf("total occupancy %0d blocks after the drain, more than the blocks in hand", value[9:0]));
    if (value[25:16] < value[9:0] || value[30:26] != 0 || value[15:10] != 0)
      fail($sformatf("occupancy counter %h", value));
  endtask

  function automatic void report_links(string prefix, int first, int count);
    for (int l = 0; l < 2; l++) begin
      real total;
      int most;
      total = 0;
      most = 0;
      for (int i = first; i < first + count && i < board.frame_words[l].size(); i++) begin
        total += board.frame_words[l][i];
        if (board.frame_words[l][i] > most)
          most = board.frame_words[l][i];
      end
      $display("FIGURE %s_link%0d_words_per_slice %0.1f", prefix, l, total / count);
      $display("FIGURE %s_link%0d_max_words_per_slice %0d", prefix, l, most);
    end
  endfunction

  // TESTS
  realtime run_limit = 400000.0;
  int      reset_rounds = 12;
  string   link_file [2] = '{"tests/cases/directed_link0.hex", "tests/cases/directed_link1.hex"};

  function automatic void setup_test();
    void'($value$plusargs("resets=%d", reset_rounds));
    void'($value$plusargs("link0=%s", link_file[0]));
    for (int L = 0; L < LANES; L++)
      quiet[L] = 1;
    case (test_name)
      "registers": begin
        lane_phase = '{1.0, 4.0, 7.0, 10.0};
        run_limit = 200000.0;
      end
      "workload": begin
        lane_phase = '{1.5, 4.5, 7.5, 10.5};
        run_limit = 300000.0;
      end
      "instep": begin
        lane_phase = '{2.0, 2.0, 2.0, 2.0};
        for (int L = 0; L < LANES; L++)
          source[L] = new(L, seed * 13);
        run_limit = 200000.0;
      end
      "hot": begin
        lane_phase = '{0.5, 3.5, 6.5, 9.5};
        run_limit = 400000.0;
      end
      "closes": begin
        lane_phase = '{2.2, 5.1, 8.3, 11.1};
        run_limit = 200000.0;
      end
      "lockout": begin
        lane_phase = '{3.3, 6.6, 9.9, 0.9};
        run_limit = 720000.0;
      end
      "remap": begin
        lane_phase = '{1.1, 4.7, 7.3, 10.9};
        run_limit = 400000.0;
      end
      "phases": begin
        lane_phase = '{0.01, 11.99, 0.5, 6.25};
        run_limit = 300000.0;
      end
      "resets": begin
        lane_phase = '{2.5, 5.5, 8.5, 11.5};
        run_limit = 600000.0;
      end
      "directed": begin
        lane_phase = '{1.0, 1.0, 1.0, 1.0};
        run_limit = 100000.0;
      end
      "allocation": begin
        lane_phase = '{1.5, 4.5, 7.5, 10.5};
        run_limit = 2500000.0;
      end
      "tear": begin
        lane_phase = '{2.5, 5.5, 8.5, 11.5};
        run_limit = 900000.0;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL unknown test");
        $finish;
      end
    endcase
  endfunction

  initial begin
    #1.0;
    #(run_limit);
    fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, run_limit));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  task automatic run_test();
    case (test_name)
      "registers": test_registers();
      "workload": test_workload();
      "instep": test_instep();
      "hot": begin
        test_hot();
        test_quotas();
      end
      "lockout": begin
        test_lockout();
        test_rounds();
      end
      "closes": test_closes();
      "remap": test_remap();
      "phases": test_phases();
      "resets": test_resets();
      "directed": test_directed();
      "allocation": test_allocation();
      "tear": test_tear();
      default: ;
    endcase
  endtask

  function automatic logic [NCH-1:0] random_map();
    logic [95:0] wide;
    for (int k = 0; k < 3; k++)
      wide[32 * k +: 32] = rng.word();
    return wide[NCH-1:0];
  endfunction

  task automatic start_slices();
    @(negedge core_clk);
    begin_traffic();
    marker_now(1);
  endtask

  task automatic wait_markers(int target);
    while (marker_count < target)
      @(negedge core_clk);
  endtask

  task automatic wait_processed(int slice);
    while (board.processed <= slice)
      @(negedge core_clk);
  endtask

  // the map that the core uses must be the one read back
  task automatic verify_map(string where, int gap = 140);
    logic [NCH-1:0] map;
    int slice;
    read_map(map);
    if (map != reg_map)
      fail($sformatf("%s: map read back %h, written %h", where, map, reg_map));
    wait_cycles(gap);
    marker_now(1);
    wait_cycles(3);
    slice = model.closes - 1;
    wait_processed(slice);
    if (board.last_map != map)
      fail($sformatf("%s: slice %0d carries map %h, read back %h", where, slice, board.last_map, map));
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] held;
    logic [11:0] writable [$];
    logic [11:0] unmapped [$];
    logic [31:0] patterns [$];
    int ignored_before;

    // first cycle after the APB reset, core still in reset
    #200.0;
    apb_rst_n = 1'b1;
    check_params();
    apb_check(ID, ID_VALUE);
    apb_check(STATUS, 32'h0000_0200, 32'hFFFF_FEFF);
    apb_check(SLICE_LENGTH, 32'h0000_0200);
    apb_check(WATERMARK, 32'h0000_01DC);
    apb_check(COUNTER_SELECT, 32'h0);
    apb_check(COUNTER_DATA, 32'h0);
    for (int k = 0; k < 3; k++)
      apb_check(LINK_MAP0 + 12'(4 * k), map_word(MAP_RESET, k));
    for (int k = 0; k < 10; k++)
      apb_check(QUOTA0 + 12'(4 * k), 32'h8888_8888 & quota_mask(k));

    // counters read zero while the core is in reset
    counter_read(5, value);
    if (value != 32'h8000_0000)
      fail($sformatf("counter 5 read during core reset gave %h", value));
    counter_read(127, value);
    if (value != 32'h8000_0000)
      fail($sformatf("counter 127 read during core reset gave %h", value));

    core_reset_release();
    repeat (8) @(negedge apb_clk);
    apb_check(STATUS, 32'h0, 32'h0000_02FF);

    // read and write, with closes that cannot be predicted until the core reset below
    board.timing_known = 0;
    board.unknown_from = $realtime;
    writable = '{SLICE_LENGTH, WATERMARK, COUNTER_SELECT, LINK_MAP0, LINK_MAP0 + 4, LINK_MAP0 + 8};
    for (int k = 0; k < 10; k++)
      writable.push_back(QUOTA0 + 12'(4 * k));
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    patterns.push_back(rng.word());
    foreach (patterns[p]) begin
      foreach (writable[r])
        apb_write(writable[r], patterns[p]);
      check_registers();
    end

    // read-only registers ignore writes
    apb_read(COUNTER_DATA, held);
    apb_write(ID, 32'hFFFF_FFFF);
    apb_write(PARAMS, 32'hFFFF_FFFF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(COUNTER_DATA, 32'h1234_5678);
    apb_check(ID, ID_VALUE);
    apb_check(PARAMS, PARAMS_VALUE);
    apb_check(COUNTER_DATA, held);
    check_status_clear("after writes to read-only registers");

    // unmapped addresses read zero and change nothing
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h0A8,
                 12'h0AC, 12'h0C0, 12'h0FC, 12'h100, 12'h104, 12'h110, 12'h140, 12'h180, 12'h200, 12'h400, 12'h410,
                 12'h414, 12'h440, 12'h480, 12'h800, 12'h810, 12'h840, 12'h880, 12'h8A4, 12'hC08, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_check(unmapped[i], 32'h0);
    end
    check_registers();

    // address bits 1 and 0 are ignored
    apb_write(12'h013, 32'h0000_0345);
    apb_check(12'h012, 32'h0000_0345);
    apb_check(SLICE_LENGTH, 32'h0000_0345);
    apb_check(12'h001, ID_VALUE);

    // reset values back
    apb_write(SLICE_LENGTH, 32'h0000_0200);
    apb_write(WATERMARK, 32'h0000_01DC);
    write_map(MAP_RESET);
    for (int k = 0; k < 10; k++)
      apb_write(QUOTA0 + 12'(4 * k), 32'h8888_8888);
    check_registers();
    core_reset_pulse(RESET_MIN);
    wait_cycles(20);

    // copy flag
    apb_write(WATERMARK, 32'h0000_01DC, 1);
    read_status(value);
    if (!value[8])
      fail($sformatf("STATUS %h right after a configuration write, copy flag clear", value));
    #8000.0;
    read_status(value);
    if (value[8])
      fail($sformatf("STATUS %h long after the last configuration write, copy flag set", value));

    // counter indices without a counter
    foreach (patterns[p]) begin
      int index;
      index = p == 0 ? NCH : p == 1 ? 100 : p == 2 ? 125 : p == 3 ? NCH + 1 : 123;
      counter_read(index, value);
      if (value != 32'h8000_0000)
        fail($sformatf("counter %0d gave %h, expected zero", index, value));
    end

    // traffic with invalid tags, orphan samples and samples held the first header
    for (int L = 0; L < LANES; L++) begin
      window_t plan;
      plan = window_of(300);
      plan.invalid_percent = 10;
      plan.orphan_percent = 10;
      source[L].plan = plan;
      source[L].prefix_samples = 3;
    end
    start_slices();
    slices(1);
    wait_cycles(100);
    marker_now(1);
    wait_cycles(2);
    marker_now(1);
    ignored_before = model.ignored;
    if (ignored_before < 2)
      fail($sformatf("bench: %0d markers ignored where two were sent inside the spacing", ignored_before));

    // a select written during a counter read replaces it
    apb_write(COUNTER_SELECT, 32'd127, 1);
    apb_write(COUNTER_SELECT, 32'd5, 1);
    apb_read(COUNTER_DATA, value);
    while (!value[31])
      apb_read(COUNTER_DATA, value);
    if (value[15:0] != 0)
      fail($sformatf("COUNTER_DATA %h after selecting 127 and then channel 5", value));
    check_ignored(model.ignored);
    counter_read(126, value);
    if (value[25:16] < value[9:0] || value[25:16] == 0 || value[30:26] != 0 || value[15:10] != 0)
      fail($sformatf("occupancy counter %h during traffic", value));

    slices(3);
    drain();
    finish_checks();
    check_counters();
    check_ignored(model.ignored);
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] value;
    longint start_cycle;
    longint words;
    longint busy;
    longint lost;
    realtime end_time;
    int traffic_slices;
    int last_slice;

    traffic_slices = 20;
    power_up();
    wait_cycles(50);
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(384);
    count_limit = traffic_slices * WINDOW;
    counting = 1;
    start_slices();
    start_cycle = cycle;
    fork
      begin
        slices(traffic_slices);
        drain();
      end
      begin
        wait_markers(traffic_slices - 1);
        check_counters(0);
      end
    join
    counting = 0;
    finish_checks();

    words = 0;
    busy = 0;
    for (int L = 0; L < LANES; L++) begin
      words += lane_words[L];
      busy += busy_words[L];
      if (lane_words[L] != 0 && busy_words[L] * 4 != lane_words[L] * 3)
        note($sformatf("lane %0d: %0d of %0d words busy", L, busy_words[L], lane_words[L]));
    end
    lost = 0;
    for (int c = 0; c < NCH; c++) begin
      lost += board.dropped[c];
      if (board.truncations[c] != 0)
        fail($sformatf("channel %0d truncated %0d times", c, board.truncations[c]));
    end
    counter_read(126, value);
    last_slice = traffic_slices;
    end_time = board.frame_end[0][last_slice] > board.frame_end[1][last_slice] ? board.frame_end[0][last_slice] :
               board.frame_end[1][last_slice];
    $display("FIGURE workload_occupancy_pct %0.2f", 100.0 * real'(busy) / real'(words));
    $display("FIGURE workload_truncated_words %0d", lost);
    $display("FIGURE workload_drained_pct %0.2f", board.sent == 0 ? 0.0 : 100.0 * real'(board.received) / real'(board.sent));
    $display("FIGURE workload_slices %0d", traffic_slices);
    report_links("workload", 1, traffic_slices);
    $display("FIGURE workload_peak_occupancy_blocks %0d", value[25:16]);
    $display("FIGURE workload_link0_gap_cycles %0d", link_gaps[0]);
    $display("FIGURE workload_link1_gap_cycles %0d", link_gaps[1]);
    $display("FIGURE workload_markers_ignored %0d", model.ignored);
    $display("FIGURE cycles %0d", longint'((end_time - 0.5) / core_period) - start_cycle);
    if (value[25:16] + 15 > WATERMARK_DEFAULT)
      fail($sformatf("peak occupancy %0d blocks, less than 15 under the watermark", value[25:16]));
    if (busy * 4 != words * 3)
      fail($sformatf("bench: occupancy %0d of %0d words", busy, words));
    if (board.received != board.sent || board.sent == 0)
      fail($sformatf("%0d of %0d half words came out", board.received, board.sent));
    check_ignored(model.ignored);
    if (model.ignored != 0)
      fail($sformatf("bench: %0d markers ignored in the workload", model.ignored));
  endtask

  // R1 AND R3
  task automatic test_instep();
    window_t plan;
    int odd_slice;
    int odd_hits;
    bit running;

    power_up();
    apb_write(SLICE_LENGTH, 1000);
    wait_cycles(60);

    // channels in turn, in step, at 100%
    plan = window_of(512, MIX_TURN, 4, 4);
    plan.restart_turn = 1;
    plan_all(plan, 2);
    plan = window_of(256, MIX_TURN, 4, 4);
    plan_all(plan, 2);

    // one channel per lane, in step
    plan = window_of(512, MIX_SINGLE, 8, 16);
    plan.tag = 5;
    plan_all(plan, 1);
    plan = window_of(256, MIX_SINGLE, 8, 16);
    plan.tag = 5;
    plan_all(plan, 1);

    // every channel odd at the close, full load up to the fill around the marker
    odd_hits = 432 / (3 * CHANNELS);
    if (odd_hits % 2 == 0)
      odd_hits--;
    plan = window_of(500, MIX_TURN, 3, 3);
    plan.tail = 12;
    plan.fill_busy = 1;
    plan_all(plan, 1);
    plan = window_of(3 * CHANNELS * odd_hits, MIX_TURN, 3, 3);
    plan.lead = 12;
    plan.tail = 500 - 3 * CHANNELS * odd_hits;
    plan.fill_busy = 1;
    plan.restart_turn = 1;
    plan_all(plan, 1);
    plan = window_of(500, MIX_TURN, 3, 3);
    plan.lead = 12;
    plan.fill_busy = 1;
    plan_all(plan, 1);
    plan_all(window_of(256), 2);
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(256);

    // window 7 lies in slice 8, behind the empty slice 0
    odd_slice = 8;
    for (int c = 0; c < NCH; c++)
      board.expected_length[odd_slice * NCH + c] = 3 * odd_hits;

    start_slices();
    running = 1;
    fork
      begin
        slices(11);
        running = 0;
      end
      while (running) begin
        #2000.0;
        check_status_clear("in-step traffic");
      end
    join
    drain();
    finish_checks();
    check_counters();
    if (board.checked_lengths != NCH)
      fail($sformatf("bench: %0d microslices of the odd close checked, expected %0d", board.checked_lengths, NCH));
    check_ignored(model.ignored);
  endtask

  // HOT CHANNEL
  task automatic test_hot();
    window_t plan;
    power_up();
    apb_write(SLICE_LENGTH, 1000);
    apb_write(WATERMARK, 100);
    write_quota(0, 1);
    wait_cycles(60);
    board.allow_truncation = 1;

    plan = window_of(464, MIX_SINGLE, 8, 16);
    plan.tag = 0;
    plan.lead = 24;
    plan.tail = 24;
    source[0].plan = plan;
    plan = window_of(384);
    plan.lead = 24;
    plan.tail = 24;
    for (int L = 1; L < LANES; L++)
      source[L].plan = plan;

    start_slices();
    slices(6);
    drain();
    finish_checks();
    check_counters();
    if (board.truncations[0] == 0 || board.dropped[0] == 0)
      fail($sformatf("hot channel 0: %0d truncations, %0d half words dropped", board.truncations[0],
                     board.dropped[0]));
    for (int c = 1; c < NCH; c++)
      if (board.truncations[c] != 0)
        fail($sformatf("channel %0d truncated %0d times beside the hot channel", c, board.truncations[c]));
    $display("FIGURE hot_truncated_words %0d", board.dropped[0]);
    $display("FIGURE hot_truncated_slices %0d", board.truncations[0]);
    check_ignored(model.ignored);
  endtask

  // QUOTAS
  task automatic write_quotas(int quotas [NCH]);
    for (int k = 0; k < QUOTA_WORDS; k++) begin
      logic [31:0] value;
      value = '0;
      for (int i = 0; i < 8; i++)
        if (8 * k + i < NCH)
          value[4 * i +: 4] = 4'(quotas[8 * k + i]);
      apb_write(QUOTA0 + 12'(4 * k), value, k < QUOTA_WORDS - 1);
    end
  endtask

  // every channel takes the quotas 0, 1, 2, 4 and 8 in turn, so each quota bit is once the only one set
  function automatic void rotate_quotas(ref int quotas [NCH], input int phase);
    int values [5] = '{0, 1, 2, 4, 8};
    for (int c = 0; c < NCH; c++)
      quotas[c] = values[(c + phase) % 5];
  endfunction

  // With a watermark of 0 a quota of 0 cuts a channel at its first half word, while a quota of 1 or more allows
  // far more blocks than any channel holds at this load.
  function automatic void quota_rules(int slice, int quotas [NCH], bit reached);
    board.cut_rules[slice] = 1;
    if (reached)
      for (int c = 0; c < NCH; c++)
        if (quotas[c] == 0) begin
          board.cut_low[slice * NCH + c] = 0;
          board.cut_high[slice * NCH + c] = 0;
        end
  endfunction

  // the first block count at which one channel alone reaches the watermark and its fair share, over the blocks
  // in hand
  function automatic int fair_cut(int quota, bit latest, int watermark = 0);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int hand = 8; hand <= 12; hand++)
      for (int k = 0; k < 512; k++)
        if (k + hand >= watermark && k >= ((512 - k - hand) * quota) / 8) begin
          if (first < 0 || k < first)
            first = k;
          if (k > last)
            last = k;
          break;
        end
    return latest ? last + 1 : first - 1;
  endfunction

  task automatic marker_after(int period = WINDOW);
    while (cycle < last_marker_cycle + period)
      @(negedge core_clk);
    marker_now(1);
  endtask

  localparam int FULL_CHANNEL = CHANNELS + 1;
  localparam int FULL_LENGTH = 4400;
  localparam int FULL_SPAN = 9 * WINDOW;
  localparam int DROP_LENGTH = 420;
  localparam int DROP_STREAM = 7 * DROP_LENGTH / 2;

  task automatic test_quotas();
    window_t plan;
    window_t hot;
    int quotas [NCH];
    int slice;
    int loss;
    int expected;
    logic [31:0] value;

    apb_write(SLICE_LENGTH, 1000);
    apb_write(WATERMARK, 0);
    rotate_quotas(quotas, 0);
    write_quotas(quotas);
    wait_close(1);
    wait_cycles(200);
    board.allow_truncation = 1;

    // five slices of quota turns, one at the default watermark, an idle slice, channel 0 alone, an idle slice
    plan = window_of(256);
    plan.lead = 24;
    plan.tail = 24;
    plan_all(plan, 6);
    plan_all(window_of(0), 1);
    hot = window_of(488, MIX_SINGLE, 8, 16);
    hot.tag = 0;
    hot.lead = 16;
    hot.tail = 8;
    source[0].queued.push_back(hot);
    for (int L = 1; L < LANES; L++)
      source[L].queued.push_back(window_of(0));
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(0);

    start_slices();
    quota_rules(model.closes, quotas, 1);
    for (int phase = 1; phase < 5; phase++) begin
      rotate_quotas(quotas, phase);
      write_quotas(quotas);
      quota_rules(model.closes + 1, quotas, 1);
      marker_after();
    end

    // quotas of 0 cut nothing below the watermark
    apb_write(WATERMARK, WATERMARK_DEFAULT);
    quota_rules(model.closes + 1, quotas, 0);
    marker_after();
    quota_rules(model.closes + 1, quotas, 0);
    marker_after();

    // one channel at full load against a quota of 1, with nothing else in the buffer
    apb_write(WATERMARK, 0);
    foreach (quotas[c])
      quotas[c] = 8;
    quotas[0] = 1;
    write_quotas(quotas);
    slice = model.closes + 1;
    board.cut_rules[slice] = 1;
    board.cut_low[slice * NCH] = 8 * fair_cut(1, 0);
    board.cut_high[slice * NCH] = 8 * fair_cut(1, 1);
    marker_after();
    board.cut_rules[model.closes + 1] = 1;
    marker_after();
    marker_after();

    // A lane 1 channel alone at full load against the largest watermark and quota, which cut it only when
    // nearly every block is taken. Its occupancy is read after the cut and before the close, so that the
    // upper bits of the lane 1 counter path are read set.
    apb_write(WATERMARK, 511);
    write_quota(FULL_CHANNEL, 15);
    apb_write(SLICE_LENGTH, 6000);
    slice = model.closes + 1;
    board.cut_rules[slice] = 1;
    board.cut_low[slice * NCH + FULL_CHANNEL] = 8 * fair_cut(15, 0, 511);
    board.cut_high[slice * NCH + FULL_CHANNEL] = 8 * fair_cut(15, 1, 511);
    marker_after();
    for (int L = 0; L < LANES; L++) begin
      source[L].restart();
      source[L].push_fill(24, 0);
    end
    source[1].push_exact(FULL_CHANNEL - CHANNELS, FULL_LENGTH);
    for (int L = 0; L < LANES; L++)
      source[L].pad_to(FULL_SPAN);
    wait_cycles(FULL_LENGTH - 100);
    counter_read(FULL_CHANNEL, value);
    board.occupancy_read[slice * NCH + FULL_CHANNEL] = value[25:16];
    $display("FIGURE quotas_full_channel_blocks %0d", value[25:16]);
    marker_after(FULL_SPAN);
    board.cut_rules[model.closes + 1] = 1;
    marker_after();

    // Channel 0 of lane 0 streams without a break across watchdog closes, so a half word of it is decided in
    // every close cycle. Its quota falls from 15 to 0 at one close and rises again at the next. The slice
    // between must be cut at its first half word and lose every half word to the loss counter.
    apb_write(WATERMARK, 0);
    foreach (quotas[c])
      quotas[c] = 15;
    write_quotas(quotas);
    apb_write(SLICE_LENGTH, DROP_LENGTH);
    wait_copy("quota drop setup");
    marker_after();
    wait_cycles(8);
    source[0].restart();
    source[0].push_exact(0, DROP_STREAM);
    wait_close(1);
    slice = model.closes + 1;
    board.cut_rules[slice - 1] = 1;
    board.cut_rules[slice] = 1;
    board.cut_first[slice * NCH] = 1;
    board.cut_rules[slice + 1] = 1;
    wait_cycles(40);
    counter_read(0, value);
    loss = value[15:0];
    write_quota(0, 0);
    wait_copy("quota drop");
    if (model.closes != slice - 1)
      fail($sformatf("bench: the copy of quota 0 ended after the close of slice %0d", slice));
    wait_close(1);
    wait_cycles(40);
    write_quota(0, 15);
    wait_copy("quota rise");
    if (model.closes != slice)
      fail($sformatf("bench: the copy of quota 15 ended after the close of slice %0d", slice + 1));
    wait_close(1);
    wait_cycles(40);
    counter_read(0, value);
    wait_processed(slice + 1);

    // every half word of the slice, as the frames of this slice and the next one bound it
    expected = int'(DROP_LENGTH * core_period / LANE_PERIOD);
    if (!board.lost.exists(slice * NCH))
      fail($sformatf("slice %0d channel 0: no loss recorded after the quota of 0", slice));
    else begin
      if (int'(value[15:0]) - loss != board.lost[slice * NCH])
        fail($sformatf("slice %0d channel 0: loss counter rose from %0d to %0d, %0d half words of the slice were dropped",
                       slice, loss, value[15:0], board.lost[slice * NCH]));
      if (board.lost[slice * NCH] < expected - 2 || board.lost[slice * NCH] > expected + 2)
        fail($sformatf("slice %0d channel 0: %0d half words dropped, the slice holds %0d", slice,
                       board.lost[slice * NCH], expected));
      $display("FIGURE quotas_drop_lost_words %0d", board.lost[slice * NCH]);
    end

    drain();
    finish_checks();
    check_counters();
    if (board.cut_first_checked != 1)
      fail($sformatf("bench: %0d microslices checked for a cut at the first half word, expected 1",
                     board.cut_first_checked));
    if (board.occupancy_checked != 1)
      fail($sformatf("bench: %0d occupancy reads checked against their microslice, expected 1",
                     board.occupancy_checked));
    if (board.ruled_cuts < 40 || board.ruled < 8 * NCH)
      fail($sformatf("bench: %0d microslices checked against the fair share, %0d of them cut", board.ruled,
                     board.ruled_cuts));
    $display("FIGURE quotas_checked_microslices %0d", board.ruled);
    $display("FIGURE quotas_cut_microslices %0d", board.ruled_cuts);
    check_ignored(model.ignored);
  endtask

  // ROUNDS
  function automatic logic [NCH-1:0] parity_map();
    logic [NCH-1:0] map;
    for (int c = 0; c < NCH; c++)
      map[c] = c[0];
    return map;
  endfunction

  localparam int TAIL_SLICES = 48;
  localparam int TAIL_SPAN = 192;
  localparam int TAIL_BUSY = 100;
  localparam int ROUND_PAIRS = 12;
  localparam int ROUND_SPAN = 400;
  localparam int ROUND_LOADED_SPAN = 600;
  localparam int ROUND_LOAD = 320;

  task automatic test_rounds();
    window_t plan;
    int lengths [LANES] = '{32, 33, 64, 31};

    apb_write(SLICE_LENGTH, 1000);
    write_map('1);
    wait_close(1);
    wait_cycles(200);

    // every channel on link 1, then on link 0, so the loaded framer never meets a conflict
    plan = window_of(180, MIX_RANDOM, 16, 48);
    for (int L = 0; L < LANES; L++)
      source[L].plan = plan;
    start_slices();
    marker_after();
    write_map('0);
    marker_after();
    marker_after();

    // bursts that end on block and burst boundaries in both links, then every lane split between the links
    write_map(MAP_RESET);
    for (int L = 0; L < LANES; L++) begin
      plan = window_of(400, MIX_TURN, lengths[L], lengths[L]);
      plan.restart_turn = 1;
      source[L].queued.push_back(plan);
      plan = window_of(400, MIX_TURN, lengths[(L + 1) % LANES] * 2, lengths[(L + 1) % LANES] * 2);
      source[L].queued.push_back(plan);
      source[L].plan = window_of(384, MIX_RANDOM, 20, 90);
    end
    marker_after();
    marker_after();
    write_map(parity_map());
    marker_after();

    // Microslices whose word counts are powers of two from 1 to 1024, so that each bit of a word count is once
    // the only one set: first 1,024 half words on lanes 1 and 2 and the series on lane 0, then 2,048 half
    // words on lane 1 and the series on lane 3, last with every lane on the other link 1,024 half words on
    // tag 6 of lanes 0 and 3 and the series on lane 2.
    apb_write(SLICE_LENGTH, 4000);
    write_map(MAP_RESET);
    for (int L = 0; L < LANES; L++) begin
      source[L].queued.delete();
      source[L].plan = window_of(0);
    end
    marker_after();
    for (int part = 0; part < 3; part++) begin
      int span;
      int series [3] = '{0, 3, 2};
      span = part == 1 ? 5 * WINDOW : 3 * WINDOW;
      for (int L = 0; L < LANES; L++) begin
        source[L].restart();
        source[L].push_fill(24, 0);
      end
      case (part)
        0: begin
          source[1].push_exact(7, 1024);
          source[2].push_exact(7, 1024);
        end
        1: source[1].push_exact(7, 2048);
        default: begin
          source[0].push_exact(6, 1024);
          source[3].push_exact(6, 1024);
        end
      endcase
      for (int k = 0; k <= 10; k++)
        source[series[part]].push_exact(k, k == 10 ? 3 : 1 << (9 - k));
      for (int L = 0; L < LANES; L++)
        source[L].pad_to(span);
      if (part == 2)
        write_map(~MAP_RESET);
      marker_after(span);
    end

    // Every channel on link 0 and then on link 1, with data only in the last channel of the table. The other link
    // sends bare headers, so nothing excuses a late first payload word.
    for (int side = 0; side < 2; side++) begin
      write_map(side == 0 ? '0 : '1);
      for (int L = 0; L < LANES; L++) begin
        source[L].restart();
        source[L].push_fill(24, 0);
      end
      source[LANES - 1].push_exact(CHANNELS - 1, 40);
      for (int L = 0; L < LANES; L++)
        source[L].pad_to(3 * WINDOW);
      marker_after(3 * WINDOW);
    end

    // Link 1 ends each frame on the one word of channel 47, at a bank that does not follow from its burst before,
    // while link 0 sends payload. That read can lose its bank to framer 0 with nothing left to select in framer 1.
    write_map(MAP_RESET);
    plan = window_of(0);
    for (int slice = 0; slice < TAIL_SLICES; slice++) begin
      for (int L = 0; L < LANES; L++) begin
        source[L].restart();
        source[L].push_fill(24, 0);
      end
      for (int L = 0; L < 2; L++) begin
        int total;
        total = 0;
        while (total < TAIL_BUSY) begin
          int length;
          length = source[L].rng.range(8, 40);
          if (length > TAIL_BUSY - total)
            length = TAIL_BUSY - total;
          source[L].push_hit(length, plan);
          source[L].push_fill(source[L].rng.range(0, 4), 0);
          total += length;
        end
      end
      source[3].push_exact(0, 32);
      source[3].push_exact(CHANNELS - 1, 2);
      for (int L = 0; L < LANES; L++)
        source[L].pad_to(TAIL_SPAN);
      marker_after(TAIL_SPAN);
    end

    // Link 0 sends a channel of two full rounds and a one-word channel later in its table. Every other slice link 1
    // sends nothing, after a loaded frame that ends a little later in each pair, so that its table reads hold up
    // the address word of the one-word channel at another point of the first round. The second round must
    // follow the one-word burst and its trailer with no idle cycle.
    // The same slices follow with lane 0 alone on link 1, so that the table of link 0 is three times as long
    // as that of link 1. Link 0 then carries a chained channel at the head of its table in the frames without
    // load, and its link table reads fall in the wait of framer 1 between its first and second round.
    for (int side = 0; side < 2; side++) begin
      int spread;
      spread = side == 0 ? 2 * CHANNELS : CHANNELS;
      write_map(side == 0 ? MAP_RESET : NCH'({CHANNELS{1'b1}}));
      for (int slice = 0; slice < 2 * ROUND_PAIRS; slice++) begin
        int first;
        int later;
        int span;
        first = rng.range(0, spread - 2);
        later = rng.range(first + 1, spread - 1);
        span = slice % 2 == 0 ? ROUND_LOADED_SPAN : ROUND_SPAN;
        for (int L = 0; L < LANES; L++) begin
          source[L].restart();
          source[L].push_fill(24, 0);
        end
        source[first / CHANNELS].push_exact(first % CHANNELS, 64);
        source[later / CHANNELS].push_exact(later % CHANNELS, 1);
        if (side == 1 && slice % 2 == 1)
          source[1].push_exact(0, 64);
        if (slice % 2 == 0)
          for (int L = 2; L < LANES; L++) begin
            int total;
            total = 0;
            while (total < ROUND_LOAD + 2 * slice) begin
              int length;
              length = source[L].rng.range(8, 40);
              if (length > ROUND_LOAD + 2 * slice - total)
                length = ROUND_LOAD + 2 * slice - total;
              source[L].push_hit(length, plan);
              total += length;
            end
          end
        for (int L = 0; L < LANES; L++)
          source[L].pad_to(span);
        marker_after(span);
      end
    end
    for (int L = 0; L < LANES; L++)
      source[L].restart();
    marker_after();
    drain();
    finish_checks();
    check_counters();
    check_ignored(model.ignored);
  endtask

  // R5
  task automatic test_closes();
    power_up();
    wait_cycles(50);
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(205);
    start_slices();
    wait_cycles(499);
    marker_now(1);

    // back-to-back markers
    wait_cycles(499);
    marker_now(1);
    wait_cycles(1);
    marker_now(1);

    // a two-cycle marker makes one close
    wait_cycles(497);
    marker_now(2);
    wait_cycles(499);
    marker_now(1);

    // a missing marker, and a marker two cycles after the watchdog close
    wait_close(1);
    wait_cycles(1);
    marker_now(1);
    wait_cycles(299);
    marker_now(1);

    // slice lengths below 128 act as 128
    wait_cycles(10);
    apb_write(SLICE_LENGTH, 32);
    wait_cycles(480);
    marker_now(1);
    wait_close(3);
    wait_cycles(59);
    marker_now(1);
    wait_close(2);
    wait_cycles(10);
    apb_write(SLICE_LENGTH, 127);
    wait_close(3);
    wait_cycles(10);
    apb_write(SLICE_LENGTH, 0);
    wait_close(2);
    wait_cycles(10);
    apb_write(SLICE_LENGTH, 512);
    wait_close(1);
    wait_cycles(300);
    marker_now(1);
    wait_cycles(499);
    marker_now(1);
    drain();
    finish_checks();
    if (model.ignored != 3)
      fail($sformatf("bench: %0d markers ignored, the half_count ignores 3", model.ignored));
    check_ignored(model.ignored);
    check_counters();
  endtask

  // WATCHDOG LOCK-OUT
  task automatic test_lockout();
    power_up();
    wait_cycles(50);
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(307);
    start_slices();
    slices(2);
    wait_close(3);
    wait_cycles(99);
    marker_now(1);
    slices(4);
    drain();
    finish_checks();
    if (model.ignored != 1)
      fail($sformatf("bench: %0d markers ignored, the half_count ignores 1", model.ignored));
    check_ignored(1);
  endtask

  // R6
  task automatic test_remap();
    int offsets [$];
    int base;
    logic [NCH-1:0] map;

    power_up();
    apb_write(SLICE_LENGTH, 1000);
    wait_cycles(60);
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(256);
    offsets = '{0, 2, 4, 8, 16, 32, 64, 96, 128, 160, 192, 208, 216, 224, 232, 236, 240, 244, 248, 250, 252, 254};

    // a new map in every phase of a 256-cycle slice
    start_slices();
    base = marker_count;
    fork
      slices(offsets.size() + 1, 256);
      foreach (offsets[k]) begin
        wait_markers(base + k);
        wait_cycles(offsets[k]);
        write_map(random_map());
      end
    join

    // back-to-back configuration writes during a copy
    wait_cycles(200);
    apb_write(LINK_MAP0, rng.word(), 1);
    apb_write(LINK_MAP0 + 4, rng.word(), 1);
    apb_write(SLICE_LENGTH, 300, 1);
    apb_write(WATERMARK, 0, 1);
    apb_write(QUOTA0 + 12, 32'h0, 1);
    apb_write(LINK_MAP0, rng.word(), 1);
    apb_write(WATERMARK, WATERMARK_DEFAULT, 1);
    apb_write(QUOTA0 + 12, 32'h8888_8888, 1);
    apb_write(SLICE_LENGTH, 700, 1);
    apb_write(LINK_MAP0 + 4, rng.word());
    map = reg_map;
    wait_cycles(250);
    marker_now(1);
    slices(1);
    if (board.last_map != map && board.processed > 0)
      wait_processed(model.closes - 2);
    if (board.last_map != map)
      fail($sformatf("map %h in use after the back-to-back writes, last written %h", board.last_map, map));

    // the watchdog at the last written length
    wait_close(1);
    wait_cycles(299);
    marker_now(1);
    slices(1);

    // link 0 still sends a full slice while two short slices close with new maps
    wait_cycles(150);
    apb_write(SLICE_LENGTH, 3000);
    write_map('0);
    wait_cycles(340);
    marker_now(1);
    for (int L = 0; L < LANES; L++) begin
      source[L].queued.delete();
      source[L].queued.push_back(window_of(512));
      source[L].plan = window_of(100);
      source[L].restart();
    end
    wait_cycles(100);
    write_map(random_map());
    wait_cycles(410);
    marker_now(1);
    wait_cycles(20);
    write_map(random_map());
    wait_cycles(179);
    marker_now(1);
    wait_cycles(20);
    write_map(random_map());
    wait_cycles(179);
    marker_now(1);
    wait_cycles(1400);
    marker_now(1);
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(256);
    slices(2);

    // every channel on link 0, markers 128 cycles apart
    wait_cycles(200);
    write_map('0);
    wait_cycles(310);
    marker_now(1);
    for (int L = 0; L < LANES; L++) begin
      source[L].plan = window_of(51);
      source[L].restart();
    end
    board.timing_known = 0;
    board.unknown_from = $realtime;
    slices(16, SPACING);
    wait_cycles(60);
    write_map(MAP_RESET);
    wait_cycles(200);
    marker_now(1);
    slices(2);
    drain();
    finish_checks();
  endtask

  // R7
  task automatic test_phases();
    real steps [LANES];
    int base;
    int count;

    steps = '{1.0, 1.0, 1.0, 1.0};
    count = 12;
    power_up();
    apb_write(SLICE_LENGTH, 1000);
    wait_cycles(60);
    for (int k = 0; k < count + 2; k++)
      plan_all(window_of(k % 3 == 0 ? 512 : 307), 1);
    start_slices();
    base = marker_count;
    fork
      slices(count);
      for (int k = 0; k < count; k++) begin
        wait_markers(base + k);
        wait_cycles(256);
        for (int L = 0; L < LANES; L++)
          lane_stretch[L] = steps[L];
        wait_cycles(100);
        check_status_clear($sformatf("lane phases %0.2f %0.2f %0.2f %0.2f", lane_phase[0], lane_phase[1],
                                     lane_phase[2], lane_phase[3]));
      end
    join

    // a core reset while both links send payload and the lanes run
    for (int L = 0; L < LANES; L++)
      source[L].plan = window_of(400);
    wait_cycles(100);
    count = 0;
    while (!(monitor[0].state == LinkMonitor::BURST && monitor[1].state == LinkMonitor::BURST) && count < 3000) begin
      @(negedge core_clk);
      count++;
    end
    if (count == 3000)
      fail("bench: the links never sent payload together before the core reset");
    core_reset_pulse(RESET_MIN);
    wait_cycles(150);
    start_slices();
    slices(2);
    drain();
    finish_checks();
    check_counters();
  endtask

  // R4
  // the next marker comes at least 130 cycles after the last one
  task automatic marker_spaced(int minimum);
    wait_cycles(minimum);
    while (cycle < last_marker_cycle + 130)
      @(negedge core_clk);
    marker_now(1);
  endtask

  task automatic reset_round(int kind, realtime offset);
    logic [NCH-1:0] map;
    int slice;
    longint received;
    apb_write(SLICE_LENGTH, rng.range(600, 2000), 1);
    apb_write(QUOTA0 + 12'(4 * rng.range(0, QUOTA_WORDS - 1)), rng.word() | 32'h1111_1111, 1);
    write_map(random_map());
    #(offset);
    case (kind)
      0: core_reset_pulse(RESET_MIN);
      1: apb_reset_pulse(RESET_MIN);
      default: begin
        apb_reset_assert();
        core_reset_assert();
        #(RESET_MIN);
        apb_reset_release();
        core_reset_release();
      end
    endcase

    // an access in the first cycle, then the map of the next slice against the one read back
    apb_write(kind == 1 ? LINK_MAP0 + 4 : LINK_MAP0, rng.word());
    read_map(map);
    if (map != reg_map)
      fail($sformatf("reset kind %0d: map read back %h, written %h", kind, map, reg_map));
    if (kind != 1)
      last_marker_cycle = cycle;
    received = board.received;
    marker_spaced(60);
    wait_cycles(3);
    slice = model.closes - 1;
    wait_processed(slice);
    if (kind != 1 && board.received == received)
      fail($sformatf("reset kind %0d at %0.1f ns into the copy: no traffic in the slice after the reset", kind, offset));
    if (board.last_map != map)
      fail($sformatf("reset kind %0d at %0.1f ns into the copy: slice %0d carries map %h, read back %h", kind, offset,
                     slice, board.last_map, map));
  endtask

  // A core reset that scan_mode ends within the core cycle. The reset clears every flop at once, so the links stay
  // idle in scan mode, and scan_mode falling resets the core again before the release.
  task automatic scan_cut_reset();
    int count;
    longint received;
    count = 0;
    while (!(monitor[0].state == LinkMonitor::BURST && monitor[1].state == LinkMonitor::BURST &&
             monitor[0].burst_left >= 4 && monitor[1].burst_left >= 4 && link_valid[0] && link_valid[1]) &&
           count < 5000) begin
      @(negedge core_clk);
      count++;
    end
    if (count == 5000)
      fail("bench: the links never sent payload together before the scan cut");
    @(posedge core_clk);
    #1.0;
    core_reset_assert();
    #3.0;
    scan_mode = 1'b1;
    wait_cycles(40);
    scan_mode = 1'b0;
    #(RESET_MIN);
    core_reset_release();
    received = board.received;
    wait_cycles(150);
    marker_now(1);
    slices(1);
    wait_cycles(3);
    wait_processed(model.closes - 1);
    if (board.received == received)
      fail("no traffic after the core reset that scan_mode cut short");
  endtask

  // The same short reset, but the pin rises while scan_mode is still high, so no second reset follows and the core
  // runs on from the state that the pulse left. The lanes stay idle meanwhile, so a FIFO pointer or synchronizer
  // that the pulse missed shows as words that were never sent.
  task automatic scan_held_reset();
    longint received;
    stop_traffic();
    wait_cycles(100);
    @(posedge core_clk);
    #1.0;
    core_reset_assert();
    for (int L = 0; L < LANES; L++)
      quiet[L] = 0;
    #3.0;
    scan_mode = 1'b1;
    wait_cycles(40);
    core_reset_release();
    wait_cycles(10);
    scan_mode = 1'b0;
    received = board.received;
    wait_cycles(100);
    start_slices();
    slices(2);
    wait_cycles(3);
    wait_processed(model.closes - 1);
    if (board.received == received)
      fail("no traffic after the core reset released in scan mode");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    window_t plan;
    realtime released;

    // first cycle after the APB reset, then after the core reset
    #200.0;
    apb_rst_n = 1'b1;
    write_map(random_map());
    apb_write(SLICE_LENGTH, 1000);
    apb_check(LINK_MAP0, reg_map[31:0]);
    check_params();
    #(1000.0 - $realtime);
    core_reset_release();
    apb_write(LINK_MAP0 + 4, rng.word());
    wait_cycles(150);
    plan = window_of(256);
    plan.lead = 24;
    plan.tail = 24;
    for (int L = 0; L < LANES; L++)
      source[L].plan = plan;
    start_slices();
    slices(2);
    verify_map("after power-up");

    // core reset alone in mid-traffic
    for (int L = 0; L < LANES; L++)
      source[L].restart();
    slices(1);
    wait_cycles(200);
    #3.3;
    core_reset_assert();
    repeat (6) @(negedge apb_clk);
    read_status(value);
    if (!value[9])
      fail($sformatf("STATUS %h during a core reset", value));
    counter_read(3, value);
    if (value != 32'h8000_0000)
      fail($sformatf("counter 3 read during core reset gave %h", value));
    // The release reaches STATUS[9] through a reset synchronizer and the status synchronizer in the APB domain,
    // two stages each, so a read set up at the fourth APB edge after the release still sees the core in reset.
    #(1000.0);
    @(posedge apb_clk);
    #1.0;
    released = $realtime;
    core_reset_release();
    apb_write(LINK_MAP0, rng.word());
    @(posedge apb_clk);
    read_status(value);
    if (apb_last_setup > released + 4 * APB_PERIOD)
      fail($sformatf("bench: STATUS read set up %0.1f ns after the core reset release", apb_last_setup - released));
    if (!value[9])
      fail($sformatf("STATUS %h set up at the fourth APB edge after a core reset release", value));
    repeat (3) @(negedge apb_clk);
    read_status(value);
    if (value[9])
      fail($sformatf("STATUS %h after a core reset", value));
    wait_cycles(140);
    start_slices();
    slices(2);
    verify_map("after a core reset");
    if (board.received == 0)
      fail("no traffic after the core reset");

    // APB reset alone in mid-traffic, with a counter read under way
    wait_cycles(200);
    apb_write(COUNTER_SELECT, 127);
    #7.7;
    apb_reset_pulse(400.0);
    apb_write(LINK_MAP0, rng.word());
    apb_check(COUNTER_SELECT, 32'h0);
    apb_check(COUNTER_DATA, 32'h0);
    apb_check(SLICE_LENGTH, 32'h200);
    check_ignored(model.ignored);
    slices(1);
    verify_map("after an APB reset");

    // minimum length from random states, across the copy
    plan = window_of(150);
    for (int L = 0; L < LANES; L++)
      source[L].plan = plan;
    for (int round = 0; round < reset_rounds; round++)
      for (int kind = 0; kind < 3; kind++)
        reset_round(kind, round * 40.0 + kind * 13.0 + 3.1);
    scan_cut_reset();
    scan_held_reset();

    slices(2);
    drain();
    finish_checks();
    check_counters();
    check_ignored(model.ignored);
  endtask

  // BLOCK ALLOCATION AND WRITE QUEUES
  localparam int STARVE_LENGTH = 2400;
  localparam int FILL_LIMIT = 440;
  localparam int QUEUE_EPOCHS = 6;
  localparam int QUEUE_SPAN = 1200;
  localparam int QUEUE_GAP = 1200;
  localparam int REFILLS = 36;
  localparam int REFILL_FAST = 470;
  localparam int REFUSAL_FLOOR = 483;
  localparam int REFILL_CAP = 508;    // below the watermark of 511, so no fair share cuts
  localparam int REFILL_PAD = 4000;

  bit total_watch = 0;
  int total_reads = 0;

  // back-to-back reads of index 126, whose peak can never be below the total of the same read
  task automatic watch_total();
    logic [31:0] value;
    while (total_watch) begin
      counter_read(126, value);
      total_reads++;
      if (value[25:16] < value[9:0])
        fail($sformatf("COUNTER_DATA index 126 %h: peak %0d below the total %0d of the same read", value,
                       value[25:16], value[9:0]));
    end
  endtask

  // The part runs until its marker, with the total read back to back. Truncation fails the run, since the
  // watermark of 511 is never reached.
  task automatic allocation_part(string name, int span);
    logic [31:0] value;
    total_watch = 1;
    fork
      begin
        wait_cycles(span - 60);
        total_watch = 0;
      end
      watch_total();
    join
    counter_read(126, value);
    $display("allocation: peak total occupancy %0d blocks in the %s part", value[25:16], name);
    if (value[25:16] >= 511 - 8)
      fail($sformatf("bench: %s: peak total occupancy %0d blocks, not below the watermark of 511", name,
                     value[25:16]));
    marker_after(span);
    wait_frames(50);
  endtask

  // The lanes send what is queued and then idle. The total is read once their last word is in, and again later
  // when it is short, since a refused request is repeated in every cycle.
  task automatic refill_send(int expected, output int total);
    logic [31:0] value;
    for (int L = 0; L < LANES; L++)
      source[L].push_fill(REFILL_PAD, 0);
    for (int L = 0; L < LANES; L++)
      while (source[L].words.size() > REFILL_PAD)
        @(negedge core_clk);
    wait_cycles(40);
    counter_read(126, value);
    if (value[9:0] < expected) begin
      wait_cycles(200);
      counter_read(126, value);
    end
    total = value[9:0];
  endtask

  // One fill from the blocks in hand, with no release under way. Each block taken must be replaced in the hand
  // and counted, so the total may fall short of the blocks taken only at 483 blocks or more. A step takes at
  // most three blocks a lane, so no hand runs empty. The lanes start two words apart and take their blocks in
  // different cycles, so that the other spares are full while one borrows.
  task automatic refill(int number, output int top);
    logic [31:0] value;
    int base;
    int total;
    int after;
    int expected;
    int rounds;
    int blocks;
    int step;

    wait_cycles(30);
    marker_now(1);
    wait_frames(50);
    counter_read(126, value);
    base = value[9:0];
    rounds = (REFILL_FAST - base) / (4 * CHANNELS);
    for (int L = 0; L < LANES; L++) begin
      source[L].restart();
      repeat (rounds)
        source[L].push_block_round();
    end
    expected = base + 4 * CHANNELS * rounds;
    refill_send(expected, total);
    if (total != expected)
      fail($sformatf("fill %0d: total occupancy %0d blocks after block rounds from %0d, expected %0d", number,
                     total, base, expected));

    step = 0;
    blocks = 3;
    while (blocks > 0) begin
      for (int L = 0; L < LANES; L++) begin
        source[L].restart();
        source[L].push_fill(2 * L, 0);
        for (int i = 0; i < blocks; i++)
          source[L].push_exact((3 * step + i) % CHANNELS, 8);
      end
      expected = total + LANES * blocks;
      refill_send(expected, after);
      if (after > expected || (after < expected && after < REFUSAL_FLOOR))
        fail($sformatf("fill %0d: total occupancy %0d blocks after %0d blocks taken from %0d", number, after,
                       LANES * blocks, total));
      step++;
      blocks = after < expected ? 0 : (REFILL_CAP - after) / LANES;
      if (blocks > 3)
        blocks = 3;
      total = after;
    end
    top = total;
  endtask

  task automatic test_allocation();
    logic [31:0] value;
    int quotas [NCH];
    int order [CHANNELS];
    int rounds;
    int span;
    int lowest;
    bit overflow;

    power_up();
    apb_write(WATERMARK, 511);
    foreach (quotas[c])
      quotas[c] = 15;
    write_quotas(quotas);
    apb_write(SLICE_LENGTH, 300);
    wait_cycles(60);
    for (int L = 0; L < LANES; L++) begin
      source[L].plan = window_of(0);
      source[L].enabled = 1;
    end
    marker_now(1);

    // Headers of every channel in a random order per lane, one word per lane in every other round of the
    // channels, with the queue heads meeting on the banks at random.
    overflow = 0;
    for (int epoch = 0; epoch < QUEUE_EPOCHS; epoch++) begin
      for (int L = 0; L < LANES; L++) begin
        foreach (order[i])
          order[i] = i;
        for (int i = CHANNELS - 1; i > 0; i--) begin
          int k;
          int swap;
          k = rng.range(0, i);
          swap = order[i];
          order[i] = order[k];
          order[k] = swap;
        end
        source[L].restart();
        source[L].push_headers(order, QUEUE_SPAN / CHANNELS);
      end
      for (int k = 0; k < (QUEUE_SPAN + QUEUE_GAP) / 200; k++) begin
        wait_cycles(200);
        read_status(value);
        if (value[4:0] != 0 && !overflow) begin
          overflow = 1;
          fail($sformatf("header rounds %0d: STATUS %h, lane FIFO or write queue overflow", epoch, value));
        end
      end
    end
    // The peak since core reset must start from an empty buffer.
    apb_write(SLICE_LENGTH, 4000);
    wait_cycles(100);
    wait_close(1);
    wait_frames(50);
    core_reset_pulse(RESET_MIN);
    wait_cycles(150);

    // one channel takes a block every eight cycles, then every lane needs a block in every cycle of a burst
    rounds = (FILL_LIMIT - STARVE_LENGTH / 8) / (4 * CHANNELS);
    span = 24 + STARVE_LENGTH + 8 * CHANNELS * rounds + 96;
    marker_now(1);
    for (int L = 0; L < LANES; L++) begin
      source[L].restart();
      source[L].push_fill(24, 0);
      if (L == 0)
        source[L].push_exact(0, STARVE_LENGTH);
      else
        source[L].push_fill(STARVE_LENGTH, 0);
      repeat (rounds)
        source[L].push_block_round();
      source[L].pad_to(span);
    end
    allocation_part("starve", span);

    // the same bursts from an empty buffer until it is nearly full
    rounds = FILL_LIMIT / (4 * CHANNELS);
    span = 24 + 8 * CHANNELS * rounds + 96;
    marker_now(1);
    for (int L = 0; L < LANES; L++) begin
      source[L].restart();
      source[L].push_fill(24, 0);
      repeat (rounds)
        source[L].push_block_round();
      source[L].pad_to(span);
    end
    allocation_part("fill", span);

    // fills up to a refused request or the cap, each from a drained buffer
    apb_write(SLICE_LENGTH, 30000);
    wait_cycles(60);
    lowest = REFILL_CAP;
    for (int number = 0; number < REFILLS; number++) begin
      int top;
      refill(number, top);
      if (top < lowest)
        lowest = top;
    end
    $display("allocation: %0d fills, the lowest up to %0d blocks", REFILLS, lowest);

    drain();
    finish_checks();
    check_counters();
    check_ignored(model.ignored);
    $display("allocation: %0d reads of the total occupancy", total_reads);
    if (total_reads < 20)
      fail($sformatf("bench: %0d reads of the total occupancy while the buffer filled", total_reads));
  endtask

  // RESET TEAR
  localparam int TEAR_STEPS = 120;
  localparam real TEAR_STEP = 1.7;
  localparam int COUNT_STEPS = 120;
  localparam real COUNT_STEP = 2.5;

  // An APB reset at every phase around the copy of one map write. The slice that closes during the reset
  // takes the pending copy, which must be the map before the write or the map written.
  task automatic tear_copy(realtime offset);
    logic [NCH-1:0] previous;
    logic [NCH-1:0] written;
    realtime start;
    int slice;
    while (cycle < last_marker_cycle + SPACING + 12)
      @(negedge core_clk);
    previous = reg_map;
    apb_write(LINK_MAP0, rng.word());
    written = reg_map;
    #(apb_last_access + offset - $realtime);
    start = $realtime;
    apb_reset_assert();
    @(negedge core_clk);
    marker_now(1);
    slice = model.closes - 1;
    #(start + RESET_MIN - $realtime);
    apb_reset_release();
    wait_processed(slice);
    if (board.last_map != previous && board.last_map != written)
      fail($sformatf("APB reset %0.1f ns after a map write: slice %0d carries map %h, written %h, previous %h", offset,
                     slice, board.last_map, written, previous));
  endtask

  // A core reset at every phase around the end of one counter read, which must return the count before the
  // reset or zero with bit 31 set.
  task automatic tear_count(realtime offset);
    logic [31:0] value;
    int count;
    realtime start;
    wait_cycles(20);
    marker_now(1);
    wait_cycles(1);
    marker_now(1);
    wait_cycles(1);
    marker_now(1);
    wait_cycles(4);
    count = model.ignored;
    apb_write(COUNTER_SELECT, 127);
    #(apb_last_access + offset - $realtime);
    start = $realtime;
    core_reset_assert();
    #(RESET_MIN);
    core_reset_release();
    value = 32'h0;
    while (!value[31] && $realtime < start + RESET_MIN + 40 * APB_PERIOD)
      apb_read(COUNTER_DATA, value);
    if (value != {1'b1, 15'h0, 16'(count)} && value != 32'h8000_0000)
      fail($sformatf("core reset %0.1f ns after a select of counter 127: COUNTER_DATA %h, %0d ignored markers before it",
                     offset, value, count));
  endtask

  task automatic test_tear();
    power_up();
    wait_cycles(50);
    marker_now(1);
    for (int step = 0; step < TEAR_STEPS; step++)
      tear_copy(20.0 + step * TEAR_STEP);
    for (int step = 0; step < COUNT_STEPS; step++)
      tear_count(20.0 + step * COUNT_STEP);
    wait_cycles(200);
    marker_now(1);
    drain();
    finish_checks();
    check_counters();
  endtask

  // DIRECTED CASE
  logic [32:0] hex_buffer [0:8191];

  // words of a hex file up to its end line or the first unwritten entry
  task automatic read_hex(string name, logic [32:0] stop, output logic [32:0] words [$]);
    for (int i = 0; i < 8192; i++)
      hex_buffer[i] = 33'h1_FFFF_FFFF;
    $readmemh(name, hex_buffer);
    words.delete();
    for (int i = 0; i < 8192 && hex_buffer[i] != stop && hex_buffer[i] != 33'h1_FFFF_FFFF; i++)
      words.push_back(hex_buffer[i]);
    if (words.size() == 0)
      fail($sformatf("%s: no words", name));
  endtask

  task automatic test_directed();
    logic [32:0] lane_file [LANES][$];
    logic [32:0] marker_file [$];
    logic [32:0] link_expected [2][$];
    int expected_words [2];
    int previous;
    int mismatches;

    for (int L = 0; L < LANES; L++)
      read_hex($sformatf("tests/cases/directed_lane%0d.hex", L), 33'h1_FFFF_FFFF, lane_file[L]);
    read_hex("tests/cases/directed_markers.hex", 33'h1_FFFF_FFFF, marker_file);
    for (int l = 0; l < 2; l++) begin
      read_hex(link_file[l], 33'h1_FFFF_FFFF, link_expected[l]);
      expected_words[l] = link_expected[l].size();
    end

    power_up(200.0, 600.0);
    wait_cycles(100);
    @(negedge core_clk);
    for (int L = 0; L < LANES; L++) begin
      foreach (lane_file[L][i])
        source[L].file_words.push_back(lane_file[L][i][16:0]);
      source[L].file_mode = 1;
    end
    monitor[0].record = 1;
    monitor[1].record = 1;
    previous = 0;
    foreach (marker_file[i]) begin
      wait_cycles(int'(marker_file[i]) - previous);
      marker_now(1);
      previous = int'(marker_file[i]) + 1;
    end
    while (monitor[0].recorded.size() < expected_words[0] || monitor[1].recorded.size() < expected_words[1])
      @(negedge core_clk);
    wait_frames();

    for (int l = 0; l < 2; l++) begin
      mismatches = 0;
      for (int i = 0; i < expected_words[l]; i++)
        if (monitor[l].recorded[i] != link_expected[l][i]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("link %0d word %0d is %h, %s has %h", l, i, monitor[l].recorded[i], link_file[l],
                           link_expected[l][i]));
        end
      if (mismatches > 0)
        fail($sformatf("link %0d: %0d of %0d words differ from %s", l, mismatches, expected_words[l], link_file[l]));
      $display("FIGURE directed_link%0d_words %0d", l, expected_words[l]);
    end
    finish_checks();
    check_counters();
    check_ignored(model.ignored);
  endtask

  function automatic longint total_dropped();
    longint total;
    total = 0;
    foreach (board.dropped[c])
      total += board.dropped[c];
    return total;
  endfunction

  // MAIN
  initial begin
    logic [15:0] check;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("trace=%d", trace_at));
    void'($value$plusargs("release_edges=%d", lane_release_edges));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = new(seed);
    history = new;
    history.add(0.0, 0.0, MAP_RESET, 512, "reset");
    board = new(history);
    model = new(board, history);
    model.period = core_period;
    monitor[0] = new(0, board);
    monitor[1] = new(1, board);
    for (int L = 0; L < LANES; L++)
      source[L] = new(L, seed * 7 + 32'(L) * 101);
    registers_reset();

    // CRC-16/CCITT of "123456789" is 29B1
    check = crc16(16'hFFFF, 32'h3132_3334, 32);
    check = crc16(check, 32'h3536_3738, 32);
    check = crc16(check, 32'h39, 8);
    if (check != 16'h29B1)
      fail($sformatf("CRC check value %h, expected 29B1", check));

    setup_test();
    run_test();

    $display("%s: %0d half words sent, %0d out, %0d dropped by truncation, %0d lost to core resets, %0d and %0d frames",
             test_name, board.sent, board.received, total_dropped(), board.flushed, monitor[0].frames, monitor[1].frames);
    $display("%s: %0d and %0d gap cycles in frames, %0d and %0d of them before the first payload word, %0d runs of two or more",
             test_name, link_gaps[0], link_gaps[1], first_waits[0], first_waits[1], long_runs);
    $display("%s: longest wait before the first payload word with no table on the other link %0d and %0d cycles, bound %0d",
             test_name, first_longest[0], first_longest[1], FIRST_WAIT);
    $display("%s: %0d frames idle at their close, each started %0d cycles after it", test_name, start_checked,
             start_delay);
    $display("%s: payload gap runs of 1, 2, 3+ cycles: link 0 %0d %0d %0d, link 1 %0d %0d %0d, over %0d and %0d words",
             test_name, payload_gap_runs[0][1], payload_gap_runs[0][2], payload_gap_runs[0][3],
             payload_gap_runs[1][1], payload_gap_runs[1][2], payload_gap_runs[1][3], monitor[0].payload_total,
             monitor[1].payload_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
