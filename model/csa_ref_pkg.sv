package csa_ref_pkg;

  // ORDERED SETS
  localparam logic [31:0] WORD_IDLE  = 32'hBC95B5B5;
  localparam logic [31:0] WORD_R_RDY = 32'hBC954A4A;
  localparam logic [31:0] WORD_SOFI3 = 32'hBCB55656;
  localparam logic [31:0] WORD_SOFN3 = 32'hBCB53636;
  localparam logic [31:0] WORD_LR    = 32'hBC49BF49;
  localparam logic [31:0] WORD_LRR   = 32'hBC35BF49;
  localparam logic [15:0] EOFT_TAIL  = 16'h7575;
  localparam logic [15:0] EOFN_TAIL  = 16'hD5D5;
  localparam logic [7:0]  K28_5      = 8'hBC;

  // LIMITS
  localparam int  MAX_CONTENT_WORDS   = 533;
  localparam int  MIN_CONTENT_WORDS   = 8;
  localparam int  BB_CREDIT           = 3;
  localparam real STATUS_LATENCY_MAX  = 189.416;
  localparam logic [31:0] ID_VALUE    = 32'h43534101;

  // IU TYPES
  localparam int IU_DATA     = 0;
  localparam int IU_COMMAND  = 1;
  localparam int IU_STATUS   = 2;
  localparam int IU_CONTROL  = 3;
  localparam int IU_RESPONSE = 4;

  // 8B/10B TABLES
  logic [9:0] encode_table [2][512];   // [running disparity][{k, byte}]
  int         decode_table [2][1024];  // {k, byte} or -1
  bit         tables_ready;

  function automatic logic [5:0] from_text(input string text);
    logic [5:0] value = '0;
    for (int i = 0; i < text.len(); i++)
      value[i] = (text[i] == "1");
    return value;
  endfunction

  function automatic void code6(input int x, output string negative, output string positive);
    case (x)
      0:  begin negative = "100111"; positive = "011000"; end
      1:  begin negative = "011101"; positive = "100010"; end
      2:  begin negative = "101101"; positive = "010010"; end
      3:  begin negative = "110001"; positive = "110001"; end
      4:  begin negative = "110101"; positive = "001010"; end
      5:  begin negative = "101001"; positive = "101001"; end
      6:  begin negative = "011001"; positive = "011001"; end
      7:  begin negative = "111000"; positive = "000111"; end
      8:  begin negative = "111001"; positive = "000110"; end
      9:  begin negative = "100101"; positive = "100101"; end
      10: begin negative = "010101"; positive = "010101"; end
      11: begin negative = "110100"; positive = "110100"; end
      12: begin negative = "001101"; positive = "001101"; end
      13: begin negative = "101100"; positive = "101100"; end
      14: begin negative = "011100"; positive = "011100"; end
      15: begin negative = "010111"; positive = "101000"; end
      16: begin negative = "011011"; positive = "100100"; end
      17: begin negative = "100011"; positive = "100011"; end
      18: begin negative = "010011"; positive = "010011"; end
      19: begin negative = "110010"; positive = "110010"; end
      20: begin negative = "001011"; positive = "001011"; end
      21: begin negative = "101010"; positive = "101010"; end
      22: begin negative = "011010"; positive = "011010"; end
      23: begin negative = "111010"; positive = "000101"; end
      24: begin negative = "110011"; positive = "001100"; end
      25: begin negative = "100110"; positive = "100110"; end
      26: begin negative = "010110"; positive = "010110"; end
      27: begin negative = "110110"; positive = "001001"; end
      28: begin negative = "001110"; positive = "001110"; end
      29: begin negative = "101110"; positive = "010001"; end
      30: begin negative = "011110"; positive = "100001"; end
      default: begin negative = "101011"; positive = "010100"; end
    endcase
  endfunction

  function automatic void code4(input int y, input bit k, output string negative, output string positive);
    if (!k) begin
      case (y)
        0: begin negative = "1011"; positive = "0100"; end
        1: begin negative = "1001"; positive = "1001"; end
        2: begin negative = "0101"; positive = "0101"; end
        3: begin negative = "1100"; positive = "0011"; end
        4: begin negative = "1101"; positive = "0010"; end
        5: begin negative = "1010"; positive = "1010"; end
        6: begin negative = "0110"; positive = "0110"; end
        default: begin negative = "1110"; positive = "0001"; end
      endcase
    end else begin
      case (y)
        0: begin negative = "1011"; positive = "0100"; end
        1: begin negative = "0110"; positive = "1001"; end
        2: begin negative = "1010"; positive = "0101"; end
        3: begin negative = "1100"; positive = "0011"; end
        4: begin negative = "1101"; positive = "0010"; end
        5: begin negative = "0101"; positive = "1010"; end
        6: begin negative = "1001"; positive = "0110"; end
        default: begin negative = "0111"; positive = "1000"; end
      endcase
    end
  endfunction

  function automatic int disparity(input logic [9:0] code, input int width);
    int ones = 0;
    for (int i = 0; i < width; i++)
      ones += code[i];
    return 2 * ones - width;
  endfunction

  function automatic bit next_rd(input logic [9:0] symbol, input bit rd);
    int balance = disparity(symbol, 10);
    if (balance > 0)
      return 1'b1;
    if (balance < 0)
      return 1'b0;
    return rd;
  endfunction

  function automatic void build_tables();
    string six_negative, six_positive, four_negative, four_positive;
    logic [5:0] six;
    logic [5:0] four;
    bit sub_rd;
    bit k;
    bit alternate;
    int x, y;

    for (int rd = 0; rd < 2; rd++)
      for (int i = 0; i < 1024; i++)
        decode_table[rd][i] = -1;

    for (int rd = 0; rd < 2; rd++) begin
      for (int index = 0; index < 512; index++) begin
        k = index[8];
        x = index & 31;
        y = (index >> 5) & 7;
        encode_table[rd][index] = 'x;
        if (k && !(x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30))))
          continue;
        if (k && x == 28) begin
          six_negative = "001111";
          six_positive = "110000";
        end else begin
          code6(x, six_negative, six_positive);
        end
        six = from_text(rd ? six_positive : six_negative);
        sub_rd = (disparity({4'b0, six}, 6) == 0) ? rd[0] : ~rd[0];
        code4(y, k, four_negative, four_positive);
        alternate = !k && y == 7 && ((!sub_rd && (x == 17 || x == 18 || x == 20)) ||
                                     (sub_rd && (x == 11 || x == 13 || x == 14)));
        if (alternate) begin
          four_negative = "0111";
          four_positive = "1000";
        end
        four = from_text(sub_rd ? four_positive : four_negative);
        encode_table[rd][index] = {four[3:0], six};
        decode_table[rd][{four[3:0], six}] = index;
      end
    end
    tables_ready = 1'b1;
  endfunction

  // ENCODE AND DECODE
  function automatic logic [9:0] encode_symbol(input logic [7:0] data, input bit k, inout bit rd);
    logic [9:0] symbol;
    if (!tables_ready)
      build_tables();
    symbol = encode_table[rd][{k, data}];
    rd = next_rd(symbol, rd);
    return symbol;
  endfunction

  function automatic bit decode_symbol(input logic [9:0] symbol, inout bit rd, output logic [7:0] data, output bit k);
    int entry;
    if (!tables_ready)
      build_tables();
    entry = decode_table[rd][symbol];
    rd = next_rd(symbol, rd);
    if (entry < 0) begin
      data = 8'h00;
      k = 1'b0;
      return 1'b0;
    end
    data = entry[7:0];
    k = entry[8];
    return 1'b1;
  endfunction

  // Symbol that carries a disparity error but leaves the running disparity where the
  // encoder keeps it, so only the one character is invalid.
  function automatic logic [9:0] disparity_error_symbol(input bit rd);
    if (!tables_ready)
      build_tables();
    return encode_table[~rd][8'h15];
  endfunction

  function automatic bit is_comma(input logic [9:0] symbol);
    return symbol == 10'b0101111100 || symbol == 10'b1010000011;
  endfunction

  // CRC
  function automatic logic [31:0] crc32(input logic [31:0] words[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (words[i]) begin
      for (int b = 3; b >= 0; b--) begin
        crc ^= {24'h0, words[i][8*b +: 8]};
        for (int j = 0; j < 8; j++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // FIELD BUILDERS
  function automatic logic [31:0] sb_header(input int lp, input int device);
    return {8'h00, 6'b0, lp[1:0], 8'h00, 2'b00, device[5:0]};
  endfunction

  function automatic logic [31:0] iu_header(input int iu_type, input bit flag_cmr, input bit flag_end,
                                            input int function_code, input int sequence_number, input int pacing,
                                            input int code);
    return {iu_type[2:0], flag_cmr, flag_end, function_code[2:0], sequence_number[7:0], pacing[7:0], code[7:0]};
  endfunction

  function automatic logic [31:0] tag_word(input int port, input int lp, input int device, input int iu_type,
                                           input int sequence_number, input int length);
    return {port[1:0], lp[1:0], device[5:0], iu_type[2:0], 1'b0, sequence_number[7:0], length[9:0]};
  endfunction

  function automatic logic [31:0] return_header(input bit status, input int port, input int lp, input int device,
                                                input int length);
    return {status, 1'b0, port[1:0], lp[1:0], device[5:0], 10'h000, length[9:0]};
  endfunction

  function automatic bit return_length_ok(input logic [31:0] header);
    int length = header[9:0];
    if (header[31])
      return length >= 1 && length <= 4;
    return length >= 1 && length <= 512;
  endfunction

  function automatic string hex_list(input logic [31:0] words[$], input int limit);
    string text = "";
    foreach (words[i]) begin
      if (i >= limit) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %08h", words[i])};
    end
    return text;
  endfunction

  // DECISION
  typedef struct packed {
    bit forward;
    bit reply;
    bit cmr;
    bit ce;
    bit sacc;
    bit sequence_error;
  } decision_t;

  function automatic decision_t decide(input logic [31:0] state, input logic [31:0] header,
                                       output logic [31:0] state_after);
    decision_t result = '0;
    logic [7:0] next     = state[7:0];
    logic [7:0] pacing   = state[15:8];
    logic [7:0] left     = state[23:16];
    logic       open     = state[24];
    logic [7:0] sequence_number = header[23:16];
    logic [7:0] remaining;

    case (header[31:29])
      3'd1: begin
        if (sequence_number == next) begin
          next = sequence_number + 8'd1;
          open = 1'b1;
          pacing = header[15:8];
          left = header[15:8];
          result.forward = 1'b1;
          result.cmr = header[28];
        end else begin
          result.sequence_error = 1'b1;
        end
      end
      3'd0: begin
        if (sequence_number == next && open) begin
          next = sequence_number + 8'd1;
          remaining = left - 8'd1;
          if (pacing == 8'd0) begin
            left = 8'd0;
          end else if (remaining == 8'd0) begin
            left = pacing;
            result.cmr = 1'b1;
          end else begin
            left = remaining;
          end
          result.ce = header[27];
          result.forward = 1'b1;
        end else begin
          result.sequence_error = 1'b1;
        end
      end
      3'd3: begin
        if (header[26:24] == 3'd1) begin
          open = 1'b0;
          result.sacc = 1'b1;
        end else begin
          result.forward = 1'b1;
        end
      end
      default: result.sequence_error = 1'b1;
    endcase

    result.reply = result.cmr || result.ce || result.sacc;
    state_after = {7'b0, open, left, pacing, next};
    return result;
  endfunction

  function automatic bit pair_state_match(input logic [31:0] actual, input logic [31:0] expected);
    return actual === expected;
  endfunction

  // TRANSACTIONS
  class replay_item;
    logic [31:0] tag;
    logic [31:0] body[$];
    bit          optional;
    int          frame_number;
  endclass

  class tx_item;
    int          kind;          // 0 reply, 1 read data, 2 status
    int          pair;
    logic [31:0] header;        // IU header
    logic [31:0] payload[$];    // after the FC-SB words
    bit          optional;
    realtime     accepted_at;
  endclass

  class sent_frame;
    int          port;
    int          lp;
    int          device;
    logic [31:0] header;
    logic [31:0] body[$];       // SB header, IU header, rest of payload
    realtime     finished_at;
    bit          uncertain;
    int          number;
    logic [31:0] state_before;
    logic [31:0] state_after;
  endclass

  // SCOREBOARD
  class scoreboard;
    int          errors;
    int          error_limit = 40;

    logic [31:0] pair_state [4][256];
    logic [31:0] pair_candidates [4][256][$];
    logic [23:0] lp_s_id [4][4];
    logic [23:0] lp_d_id [4][4];
    logic [23:0] lp_prior_s_id [4][4];   // the IDs before the last change, 0 after a core reset
    logic [23:0] lp_prior_d_id [4][4];
    bit          lp_known [4][4];
    bit          lp_unsure [4][4];
    realtime     lp_changed_at [4][4];
    int          next_seq_id [4];

    replay_item  replay_queue [256][$];
    tx_item      reply_queue [4][256][$];
    tx_item      return_queue [4][256][$];
    sent_frame   recent [4][$];

    bit          link_unsure [4];
    realtime     unsure_until [4];

    bit          slot_watch [4];
    realtime     slot_watch_from [4];

    real         worst_latency;
    int          statuses_measured;
    int          replayed_ius;
    int          frames_checked [4];
    int          good_frames [4];
    int          sequence_errors [4];
    int          returns_accepted;
    int          malformed;
    int          sent_log [4][$];      // {pair, IU type} of each frame sent by a port
    int          trace_port = -1;
    int          trace_pair = -1;
    logic [31:0] trace_states[$];

    function new();
      for (int p = 0; p < 4; p++) begin
        core_reset_port(p);
        slot_watch_from[p] = -1.0;
      end
      worst_latency = 0.0;
    endfunction

    function void fail(input string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t: %s", $realtime, text);
    endfunction

    function void core_reset_port(input int port);
      for (int i = 0; i < 256; i++) begin
        pair_state[port][i] = '0;
        pair_candidates[port][i].delete();
      end
      for (int lp = 0; lp < 4; lp++) begin
        lp_known[port][lp] = 1'b0;
        lp_unsure[port][lp] = 1'b0;
        lp_prior_s_id[port][lp] = '0;
        lp_prior_d_id[port][lp] = '0;
      end
      next_seq_id[port] = -1;
      recent[port].delete();
    endfunction

    // The core domain went down: everything staged or queued is lost.
    function void core_down();
      for (int p = 0; p < 4; p++) begin
        mark_port_optional(p);
        link_unsure[p] = 1'b1;
      end
      for (int d = 0; d < 256; d++)
        foreach (replay_queue[d][i])
          replay_queue[d][i].optional = 1'b1;
    endfunction

    // The core domain is back up. A return taken after the pin release is not deleted, because
    // the device may send it again before this call and the port then sends it.
    function void core_up(input realtime released);
      for (int d = 0; d < 256; d++)
        replay_queue[d].delete();
      for (int p = 0; p < 4; p++) begin
        for (int pair = 0; pair < 256; pair++) begin
          reply_queue[p][pair].delete();
          for (int i = return_queue[p][pair].size() - 1; i >= 0; i--)
            if (return_queue[p][pair][i].accepted_at < released)
              return_queue[p][pair].delete(i);
        end
        core_reset_port(p);
      end
    endfunction

    function void mark_port_optional(input int port);
      for (int pair = 0; pair < 256; pair++) begin
        foreach (reply_queue[port][pair][i])
          reply_queue[port][pair][i].optional = 1'b1;
        foreach (return_queue[port][pair][i])
          return_queue[port][pair][i].optional = 1'b1;
      end
    endfunction

    // Frames that finished shortly before the link went down may or may not have been taken.
    function void link_down(input int port, input realtime margin);
      mark_port_optional(port);
      link_unsure[port] = 1'b1;
      foreach (recent[port][i])
        if (recent[port][i].finished_at + margin >= $realtime)
          make_uncertain(recent[port][i]);
    endfunction

    function void link_up(input int port, input realtime margin);
      unsure_until[port] = $realtime + margin;
      link_unsure[port] = 1'b0;
    endfunction

    function bit port_unsure(input int port);
      return link_unsure[port] || $realtime < unsure_until[port];
    endfunction

    function void make_uncertain(input sent_frame frame);
      int pair = {frame.lp[1:0], frame.device[5:0]};
      int device = {frame.port[1:0], frame.device[5:0]};
      if (frame.uncertain)
        return;
      frame.uncertain = 1'b1;
      lp_unsure[frame.port][frame.lp] = 1'b1;
      foreach (replay_queue[device][i])
        if (replay_queue[device][i].frame_number == frame.number)
          replay_queue[device][i].optional = 1'b1;
      foreach (reply_queue[frame.port][pair][i])
        reply_queue[frame.port][pair][i].optional = 1'b1;
      if (pair_candidates[frame.port][pair].size() == 0)
        pair_candidates[frame.port][pair].push_back(frame.state_before);
      pair_candidates[frame.port][pair].push_back(frame.state_after);
    endfunction

    int          frame_count;

    // A good frame left the channel: decide it as the port will.
    function decision_t frame_sent(input sent_frame frame, input logic [23:0] s_id, input logic [23:0] d_id,
                                   input bit uncertain);
      int          pair = {frame.lp[1:0], frame.device[5:0]};
      int          device = {frame.port[1:0], frame.device[5:0]};
      decision_t   result;
      replay_item  replay;
      tx_item      reply;

      frame_count++;
      frame.number = frame_count;
      frame.state_before = pair_state[frame.port][pair];
      result = decide(frame.state_before, frame.header, frame.state_after);
      pair_state[frame.port][pair] = frame.state_after;
      if (frame.port == trace_port && pair == trace_pair)
        trace_states.push_back(frame.state_after);
      good_frames[frame.port]++;
      if (!lp_known[frame.port][frame.lp] || s_id != lp_s_id[frame.port][frame.lp] ||
          d_id != lp_d_id[frame.port][frame.lp]) begin
        if (lp_known[frame.port][frame.lp]) begin
          lp_prior_s_id[frame.port][frame.lp] = lp_s_id[frame.port][frame.lp];
          lp_prior_d_id[frame.port][frame.lp] = lp_d_id[frame.port][frame.lp];
        end
        lp_s_id[frame.port][frame.lp] = s_id;
        lp_d_id[frame.port][frame.lp] = d_id;
        lp_changed_at[frame.port][frame.lp] = $realtime;
      end
      lp_known[frame.port][frame.lp] = 1'b1;
      if (result.sequence_error)
        sequence_errors[frame.port]++;

      if (result.forward) begin
        replay = new();
        replay.tag = tag_word(frame.port, frame.lp, frame.device, frame.header[31:29], frame.header[23:16],
                              frame.body.size());
        replay.body = frame.body;
        replay.optional = uncertain;
        replay.frame_number = frame_count;
        replay_queue[device].push_back(replay);
      end

      if (result.reply) begin
        reply = new();
        reply.kind = 0;
        reply.pair = pair;
        reply.header = {3'd4, result.cmr, result.ce, result.sacc, 2'b00, frame.header[23:16], 16'h0000};
        reply.optional = uncertain;
        reply_queue[frame.port][pair].push_back(reply);
      end

      recent[frame.port].push_back(frame);
      while (recent[frame.port].size() > 64)
        void'(recent[frame.port].pop_front());
      if (uncertain)
        make_uncertain(frame);
      return result;
    endfunction

    // The pair state read back after an uncertain stretch must be one of the candidates.
    function void resync_pair(input int port, input int pair, input logic [31:0] value);
      bit found = 1'b0;
      if (pair_candidates[port][pair].size() == 0) begin
        if (!pair_state_match(value, pair_state[port][pair]))
          fail($sformatf("port %0d pair %02h state %08h, model %08h", port, pair, value, pair_state[port][pair]));
        return;
      end
      foreach (pair_candidates[port][pair][i])
        if (pair_state_match(value, pair_candidates[port][pair][i]))
          found = 1'b1;
      if (!found)
        fail($sformatf("port %0d pair %02h state %08h is none of the possible states", port, pair, value));
      pair_state[port][pair] = value;
      pair_candidates[port][pair].delete();
    endfunction

    function void settle_lp(input int port);
      for (int lp = 0; lp < 4; lp++)
        lp_unsure[port][lp] = 1'b0;
    endfunction

    // REPLAY
    function void replay_seen(input logic [31:0] tag, input logic [31:0] body[$]);
      int device = {tag[31:30], tag[27:22]};
      int match = -1;

      replayed_ius++;
      foreach (replay_queue[device][i]) begin
        if (replay_queue[device][i].tag == tag && replay_queue[device][i].body == body) begin
          match = i;
          break;
        end
        if (!replay_queue[device][i].optional)
          break;
      end
      if (match < 0) begin
        if (replay_queue[device].size() == 0)
          fail($sformatf("replay of unexpected IU, tag %08h body%s", tag, hex_list(body, 4)));
        else
          fail($sformatf("replay out of order or wrong for device %02h: tag %08h body%s, expected tag %08h body%s",
                         device, tag, hex_list(body, 4), replay_queue[device][0].tag,
                         hex_list(replay_queue[device][0].body, 4)));
        return;
      end
      for (int i = 0; i <= match; i++)
        void'(replay_queue[device].pop_front());
    endfunction

    // RETURNS
    function tx_item return_accepted(input logic [31:0] header, input logic [31:0] payload[$]);
      tx_item item;
      int port = header[29:28];
      int pair = {header[27:26], header[25:20]};

      returns_accepted++;
      if (!return_length_ok(header)) begin
        malformed++;
        return null;
      end
      item = new();
      item.kind = header[31] ? 2 : 1;
      item.pair = pair;
      item.header = header[31] ? 32'h4000_0000 : 32'h0000_0000;
      item.payload = payload;
      item.optional = port_unsure(port);
      item.accepted_at = $realtime;
      if (header[31] && slot_watch[port])
        slot_watch_from[port] = $realtime;
      return_queue[port][pair].push_back(item);
      return item;
    endfunction

    // TRANSMITTED FRAMES
    function void tx_frame_seen(input int port, input logic [31:0] content[$], input realtime sof_time);
      int           pair;
      int           lp;
      int           match = -1;
      logic [31:0]  payload[$];
      logic [31:0]  iu;
      tx_item       candidates[$];
      bit           from_returns;
      real          latency;

      frames_checked[port]++;
      if (content.size() < 9) begin
        fail($sformatf("port %0d sent a frame of %0d content words", port, content.size()));
        return;
      end
      if (crc32(content[0:content.size()-2]) != content[content.size()-1])
        fail($sformatf("port %0d sent a frame with a bad CRC", port));

      pair = content[4][23:16];
      lp = pair >> 6;

      if (content[0][31:24] != 8'h00 || content[1][31:24] != 8'h00 || content[2] != 32'h1B990000 ||
          content[3][23:0] != 24'h0 || content[4][31:24] != 8'h00 || content[4][15:0] != 16'hFFFF ||
          content[5] != 32'h0)
        fail($sformatf("port %0d frame header wrong:%s", port, hex_list(content, 6)));

      if (next_seq_id[port] < 0) begin
        if (content[3][31:24] > 8'd1)
          fail($sformatf("port %0d first SEQ_ID after reset is %0d", port, content[3][31:24]));
      end else if (content[3][31:24] != next_seq_id[port][7:0]) begin
        fail($sformatf("port %0d SEQ_ID %0d, expected %0d", port, content[3][31:24], next_seq_id[port] & 255));
      end
      next_seq_id[port] = (content[3][31:24] + 1) & 255;

      // The port puts the IDs into the header as the frame starts, and a frame that changes them
      // reaches the port a little after it leaves the channel, so for 3 us after a change a header
      // may still carry the pair from before it, but never one ID of each. A read-data frame can
      // take 20 us to send, so the margin is counted from its SOF.
      if (!(content[0][23:0] == lp_s_id[port][lp] && content[1][23:0] == lp_d_id[port][lp]) &&
          !((!lp_known[port][lp] || lp_unsure[port][lp] || sof_time - lp_changed_at[port][lp] <= 3000.0) &&
            content[0][23:0] == lp_prior_s_id[port][lp] && content[1][23:0] == lp_prior_d_id[port][lp]))
        fail($sformatf("port %0d frame IDs D_ID %06h S_ID %06h, expected %06h %06h (before them %06h %06h)", port,
                       content[0][23:0], content[1][23:0], lp_s_id[port][lp], lp_d_id[port][lp],
                       lp_prior_s_id[port][lp], lp_prior_d_id[port][lp]));

      if (content[6] != sb_header(lp, pair & 63))
        fail($sformatf("port %0d SB header %08h for pair %02h", port, content[6], pair));
      iu = content[7];
      for (int i = 8; i < content.size() - 1; i++)
        payload.push_back(content[i]);

      case (iu[31:29])
        3'd4: begin
          candidates = reply_queue[port][pair];
          from_returns = 1'b0;
        end
        3'd0, 3'd2: begin
          candidates = return_queue[port][pair];
          from_returns = 1'b1;
        end
        default: begin
          fail($sformatf("port %0d sent IU type %0d", port, iu[31:29]));
          return;
        end
      endcase

      foreach (candidates[i]) begin
        if (candidates[i].header == iu && candidates[i].payload == payload) begin
          match = i;
          break;
        end
        if (!candidates[i].optional)
          break;
      end

      // A return cut by hresetn is sent again whole, so one frame stands for the copy and its resend.
      if (match >= 0 && candidates[match].optional) begin
        for (int i = match + 1; i < candidates.size(); i++) begin
          if (candidates[i].header == iu && candidates[i].payload == payload) begin
            match = i;
            break;
          end
          if (!candidates[i].optional)
            break;
        end
      end

      if (match < 0) begin
        if (candidates.size() == 0)
          fail($sformatf("port %0d sent an unexpected frame for pair %02h: IU %08h payload%s", port, pair, iu,
                         hex_list(payload, 4)));
        else
          fail($sformatf("port %0d frame for pair %02h out of order or wrong: IU %08h payload%s, expected IU %08h payload%s",
                         port, pair, iu, hex_list(payload, 4), candidates[0].header,
                         hex_list(candidates[0].payload, 4)));
        return;
      end

      if (iu[31:29] == 3'd2) begin
        slot_watch_from[port] = -1.0;
        latency = (sof_time - candidates[match].accepted_at);
        statuses_measured++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > STATUS_LATENCY_MAX)
          fail($sformatf("port %0d status latency %0.3f ns", port, latency));
      end

      sent_log[port].push_back(pair * 8 + iu[31:29]);
      for (int i = 0; i <= match; i++) begin
        if (from_returns)
          void'(return_queue[port][pair].pop_front());
        else
          void'(reply_queue[port][pair].pop_front());
      end
    endfunction

    // Frame A (pair, IU type) must leave the port before frame B, both after log entry first.
    function void check_before(input int port, input int first, input int pair_a, input int type_a,
                               input int pair_b, input int type_b);
      int index_a = -1;
      int index_b = -1;
      for (int i = first; i < sent_log[port].size(); i++) begin
        if (index_a < 0 && sent_log[port][i] == pair_a * 8 + type_a)
          index_a = i;
        if (index_b < 0 && sent_log[port][i] == pair_b * 8 + type_b)
          index_b = i;
      end
      if (index_a < 0 || index_b < 0)
        fail($sformatf("port %0d frames %02h/%0d or %02h/%0d missing", port, pair_a, type_a, pair_b, type_b));
      else if (index_a > index_b)
        fail($sformatf("port %0d sent %02h/%0d before %02h/%0d", port, pair_b, type_b, pair_a, type_a));
    endfunction

    // END OF RUN
    function int pending(input bit report);
      int count = 0;
      for (int d = 0; d < 256; d++)
        foreach (replay_queue[d][i])
          if (!replay_queue[d][i].optional) begin
            count++;
            if (report && count <= 8)
              fail($sformatf("IU never replayed: tag %08h", replay_queue[d][i].tag));
          end
      for (int p = 0; p < 4; p++)
        for (int pair = 0; pair < 256; pair++) begin
          foreach (reply_queue[p][pair][i])
            if (!reply_queue[p][pair][i].optional) begin
              count++;
              if (report && count <= 8)
                fail($sformatf("port %0d reply %08h for pair %02h never sent", p, reply_queue[p][pair][i].header,
                               pair));
            end
          foreach (return_queue[p][pair][i])
            if (!return_queue[p][pair][i].optional) begin
              count++;
              if (report && count <= 8)
                fail($sformatf("port %0d return %08h for pair %02h never sent", p,
                               return_queue[p][pair][i].header, pair));
            end
        end
      return count;
    endfunction

    function void drop_optional();
      for (int d = 0; d < 256; d++)
        for (int i = replay_queue[d].size() - 1; i >= 0; i--)
          if (replay_queue[d][i].optional)
            replay_queue[d].delete(i);
      for (int p = 0; p < 4; p++)
        for (int pair = 0; pair < 256; pair++) begin
          for (int i = reply_queue[p][pair].size() - 1; i >= 0; i--)
            if (reply_queue[p][pair][i].optional)
              reply_queue[p][pair].delete(i);
          for (int i = return_queue[p][pair].size() - 1; i >= 0; i--)
            if (return_queue[p][pair][i].optional)
              return_queue[p][pair].delete(i);
        end
    endfunction
  endclass

endpackage
