module csa_device_model (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        rpl_valid,
  output logic        rpl_ready,
  input  logic [31:0] rpl_data,
  input  logic        rpl_last,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data
);
  import csa_ref_pkg::*;
  import csa_tb_pkg::*;

  // BEHAVIOUR
  int          ready_percent = 100;
  int          gap_percent = 0;
  int          read_percent = 0;
  int          status_percent = 0;
  int          read_min = 1;
  int          read_max = 32;
  bit          returns_enabled = 1'b1;
  bit          drive_in_reset = 1'b0;   // keep sending after hresetn falls until the hclk side closes

  // REPLAY SIDE
  bit          in_iu;
  logic [31:0] tag;
  logic [31:0] body[$];
  longint      words_accepted;
  int          ius_accepted;
  int          core_low_edges;
  int          host_low_edges;
  int          core_fall_edges = 1000;
  int          host_fall_edges = 1000;
  int          quiet_edges;
  bit          host_released;

  // RETURN SIDE
  return_item  returns[$];
  return_item  active;
  int          word_index;
  int          returns_done;
  int          statuses_queued;
  int          cut_edge;

  initial begin
    rpl_ready = 1'b0;
    sts_valid = 1'b0;
    sts_data = '0;
  end

  function automatic void respond(input logic [31:0] tag_value);
    int port = tag_value[31:30];
    int lp = tag_value[29:28];
    int device = tag_value[27:22];
    int length;
    if (!returns_enabled || tag_value[21:19] != 3'd1)
      return;
    if ($urandom_range(99) < read_percent) begin
      length = $urandom_range(read_max, read_min);
      returns.push_back(build_return(1'b0, port, lp, device, length, length));
    end
    if ($urandom_range(99) < status_percent) begin
      length = $urandom_range(4, 1);
      returns.push_back(build_return(1'b1, port, lp, device, length, length));
      statuses_queued++;
    end
  endfunction

  function automatic void push(input return_item item);
    returns.push_back(item);
  endfunction

  function automatic bit idle();
    return active == null && returns.size() == 0 && !in_iu;
  endfunction

  // Edges are also counted from the pin's fall, because a pin pulsed at its minimum
  // length, or while hclk is stopped, is often released before the hclk side closes.
  always @(negedge core_rst_n) begin
    core_fall_edges = 0;
    quiet_edges = 0;
  end

  always @(negedge hresetn) begin
    host_fall_edges = 0;
    quiet_edges = 0;
  end

  always @(posedge hclk) begin
    logic [31:0] payload[$];

    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    host_low_edges = hresetn ? 0 : host_low_edges + 1;
    if (core_fall_edges < 1000)
      core_fall_edges++;
    if (host_fall_edges < 1000)
      host_fall_edges++;
    if (core_low_edges > 0 || host_low_edges > 0)
      quiet_edges = 0;
    else if (quiet_edges < 1000)
      quiet_edges++;

    // replay words
    // Words are taken only after the first release of hresetn. Until the pin request has passed
    // the hclk reset synchronizer, rpl_* carries the power-up state of the replay output.
    if (hresetn)
      host_released = 1'b1;
    if (host_released && rpl_valid === 1'b1 && rpl_ready) begin
      if (core_low_edges > CORE_SEEN_EDGES || host_low_edges > HOST_CLOSE_EDGES)
        board.fail("replay word accepted while the logic behind rpl_* was in reset");
      words_accepted++;
      if (!in_iu) begin
        tag = rpl_data;
        body.delete();
        in_iu = 1'b1;
        if (rpl_last === 1'b1)
          board.fail($sformatf("replay tag %08h marked last", rpl_data));
      end else begin
        body.push_back(rpl_data);
        if (rpl_last === 1'b1) begin
          if (body.size() != int'(tag[9:0]))
            board.fail($sformatf("replayed IU %08h has %0d body words", tag, body.size()));
          board.replay_seen(tag, body);
          ius_accepted++;
          in_iu = 1'b0;
          respond(tag);
        end else if (body.size() >= int'(tag[9:0])) begin
          board.fail($sformatf("replayed IU %08h runs past its length", tag));
          in_iu = 1'b0;
        end
      end
    end else if (in_iu && rpl_ready && rpl_valid !== 1'b1 && ready_percent == 100 && quiet_edges > 8) begin
      board.fail($sformatf("gap inside replayed IU %08h", tag));
    end
    if (core_fall_edges == CORE_SEEN_EDGES || host_fall_edges == HOST_CLOSE_EDGES)
      in_iu = 1'b0;
    rpl_ready <= ($urandom_range(99) < ready_percent);

    // return words
    if (sts_valid && sts_ready === 1'b1 && active != null) begin
      if (core_low_edges > CORE_SEEN_EDGES || host_low_edges > HOST_CLOSE_EDGES)
        board.fail("return word accepted while the logic behind sts_* was in reset");
      if (word_index == 0) begin
        payload.delete();
        for (int i = 1; i < active.words.size(); i++)
          payload.push_back(active.words[i]);
        active.expected = board.return_accepted(active.words[0], payload);
      end
      word_index++;
      if (word_index == active.words.size()) begin
        active = null;
        returns_done++;
      end
      sts_valid <= 1'b0;
    end

    // A return cut by hresetn is sent again whole, and the first copy may be lost. A status cut
    // after its header is still sent by the port, with zeros after the words accepted here.
    cut_edge = drive_in_reset ? HOST_CLOSE_EDGES : 1;
    if (host_low_edges == cut_edge && active != null && word_index > 0) begin
      if (active.expected != null) begin
        active.expected.optional = 1'b1;
        if (active.words[0][31])
          for (int i = word_index - 1; i < active.expected.payload.size(); i++)
            active.expected.payload[i] = '0;
      end
      active.expected = null;
      word_index = 0;
    end
    if (host_low_edges == cut_edge)
      sts_valid <= 1'b0;

    // The null test stays apart because Verilator drops it from this condition when joined with &&.
    if (active == null) begin
      if (returns.size() > 0 && returns_enabled) begin
        active = returns.pop_front();
        word_index = 0;
      end
    end
    if (active != null && host_low_edges < cut_edge) begin
      if (sts_valid && !(sts_ready === 1'b1)) begin
        sts_valid <= 1'b1;
      end else if ($urandom_range(99) >= gap_percent || word_index == 0) begin
        sts_valid <= 1'b1;
        sts_data <= active.words[word_index];
      end else begin
        sts_valid <= 1'b0;
      end
    end
  end

endmodule
