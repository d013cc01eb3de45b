module mte_responder
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [6:0]   node_id,
  input  logic [7:0]   notify_delay,

  input  logic         rdq_push,
  input  logic [6:0]   rdq_node,
  input  logic [19:0]  rdq_tag,
  input  logic [9:0]   rdq_source_addr,
  input  logic [10:0]  rdq_length,
  input  logic [9:0]   rdq_target_addr,
  output logic         rdq_full,

  input  logic         rej_push,
  input  logic [6:0]   rej_node,
  input  logic [19:0]  rej_tag,
  input  logic [2:0]   rej_reason,
  input  logic [3:0]   rej_ring,
  input  logic [3:0]   rej_session,
  input  logic [10:0]  rej_credits,
  output logic         rej_full,
  output logic         rej_almost_full,

  input  logic         ack_push,
  input  logic [6:0]   ack_node,
  input  logic [19:0]  ack_tag,
  output logic         ack_full,
  output logic         ack_almost_full,

  output logic         resp_req,
  output logic [9:0]   resp_addr,
  input  logic         resp_grant,
  input  logic         resp_rvalid,
  input  logic [127:0] resp_rdata,

  output logic         vc1_valid,
  output logic [127:0] vc1_flit,
  output logic         vc1_last,
  output logic         vc1_header,
  output logic [6:0]   vc1_node,
  output logic         vc1_notify,
  input  logic         vc1_ready,

  input  logic [6:0]   pig_node,
  output logic         pig_ack_valid,
  output logic [19:0]  pig_ack_tag,
  input  logic         pig_ack_take,
  input  logic         offer_taken,

  input  logic         credit_due,
  input  logic [6:0]   credit_due_node
);

  localparam int READ_DEPTH = 4;
  localparam int REJECT_DEPTH = 4;
  localparam int ACK_DEPTH = 8;
  localparam int AHEAD_DEPTH = 4;

  typedef enum logic [1:0] {
    CHOICE_NONE,
    CHOICE_RDATA,
    CHOICE_REJECT,
    CHOICE_NOTIFY
  } choice_t;

  // packet on the link
  // the next header is chosen one cycle ahead, so that its target node comes from a flop
  choice_t    choice;
  logic [6:0] header_node;
  logic       in_payload;
  logic [4:0] packet_left;
  logic [4:0] packet_left_next;
  logic       head_final;
  logic       payload_pop;
  logic       header_taken;
  logic       rdata_taken;
  logic       reject_taken;
  logic       notify_taken;

  assign payload_pop = vc1_ready && in_payload;
  assign header_taken = vc1_ready && !in_payload;
  assign rdata_taken = header_taken && choice == CHOICE_RDATA;
  assign reject_taken = header_taken && choice == CHOICE_REJECT;
  assign notify_taken = header_taken && choice == CHOICE_NOTIFY;

  // read queue
  // length and target of the read in service advance in place as its packets leave
  logic [6:0]  read_node [READ_DEPTH];
  logic [19:0] read_tag [READ_DEPTH];
  logic [9:0]  read_source [READ_DEPTH];
  logic [10:0] read_length [READ_DEPTH];
  logic [9:0]  read_target [READ_DEPTH];
  logic [1:0]  read_head;
  logic [1:0]  read_head_next;
  logic [1:0]  read_tail;
  logic [2:0]  read_count;
  logic [1:0]  stream_index;
  logic [2:0]  unstreamed;
  logic        read_done;

  logic [10:0] head_length;
  logic [4:0]  packet_count;
  logic        packet_final;

  assign head_length = read_length[read_head];
  assign packet_final = head_length <= 11'(MAX_RDATA_PAYLOAD);
  assign packet_count = packet_final ? head_length[4:0] : 5'(MAX_RDATA_PAYLOAD);
  assign read_done = payload_pop && packet_left == 5'd1 && head_final;
  assign read_head_next = read_head + 2'(read_done);
  assign rdq_full = 4'(read_count) + 4'(rdq_push) >= 4'(READ_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
    end else begin
      if (rdq_push) begin
        read_tail <= read_tail + 2'd1;
      end
      read_head <= read_head_next;
      read_count <= read_count + 3'(rdq_push) - 3'(read_done);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READ_DEPTH; entry++) begin
      if (rdq_push && read_tail == 2'(entry)) begin
        read_node[entry] <= rdq_node;
        read_tag[entry] <= rdq_tag;
        read_source[entry] <= rdq_source_addr;
        read_length[entry] <= rdq_length;
        read_target[entry] <= rdq_target_addr;
      end else if (rdata_taken && read_head == 2'(entry)) begin
        read_length[entry] <= read_length[entry] - 11'(packet_count);
        read_target[entry] <= read_target[entry] + 10'(packet_count);
      end
    end
  end

  // reject queue
  logic [6:0]  reject_node [REJECT_DEPTH];
  logic [19:0] reject_tag [REJECT_DEPTH];
  logic [2:0]  reject_reason [REJECT_DEPTH];
  logic [3:0]  reject_ring [REJECT_DEPTH];
  logic [3:0]  reject_session [REJECT_DEPTH];
  logic [10:0] reject_credits [REJECT_DEPTH];
  logic [1:0]  reject_head;
  logic [1:0]  reject_head_next;
  logic [1:0]  reject_tail;
  logic [2:0]  reject_count;
  logic [2:0]  reject_count_next;

  assign reject_head_next = reject_head + 2'(reject_taken);
  assign reject_count_next = reject_count + 3'(rej_push) - 3'(reject_taken);
  assign rej_full = 4'(reject_count) + 4'(rej_push) >= 4'(REJECT_DEPTH);
  assign rej_almost_full = 4'(reject_count) + 4'(rej_push) >= 4'(REJECT_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_head <= '0;
      reject_tail <= '0;
      reject_count <= '0;
    end else begin
      if (rej_push) begin
        reject_tail <= reject_tail + 2'd1;
      end
      reject_head <= reject_head_next;
      reject_count <= reject_count_next;
    end
  end

  for (genvar entry = 0; entry < REJECT_DEPTH; entry++) begin : g_reject
    logic entry_clk;

    mte_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rej_push && reject_tail == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [6:0]  node;
    logic [19:0] tag;
    logic [2:0]  reason;
    logic [3:0]  ring;
    logic [3:0]  session;
    logic [10:0] credits;

    always_ff @(posedge entry_clk) begin
      node <= rej_node;
      tag <= rej_tag;
      reason <= rej_reason;
      ring <= rej_ring;
      session <= rej_session;
      credits <= rej_credits;
    end

    assign reject_node[entry] = node;
    assign reject_tag[entry] = tag;
    assign reject_reason[entry] = reason;
    assign reject_ring[entry] = ring;
    assign reject_session[entry] = session;
    assign reject_credits[entry] = credits;
  end

  // owed acknowledgements, oldest first
  // a taken entry is removed one cycle later and is left out of the offer meanwhile, so that the
  // take from the link arbiter only reaches flops
  logic [6:0]  owed_node [ACK_DEPTH];
  logic [19:0] owed_tag [ACK_DEPTH];
  logic [7:0]  owed_age [ACK_DEPTH];
  logic [6:0]  owed_node_next [ACK_DEPTH];
  logic [19:0] owed_tag_next [ACK_DEPTH];
  logic [7:0]  owed_age_next [ACK_DEPTH];
  logic [3:0]  owed_count;
  logic [3:0]  owed_kept;
  logic [ACK_DEPTH-1:0] owed_valid;
  logic [ACK_DEPTH-1:0] owed_match;
  logic [ACK_DEPTH-1:0] owed_first;
  logic [ACK_DEPTH-1:0] owed_removed;
  logic [ACK_DEPTH-1:0] owed_shift;
  logic [ACK_DEPTH-1:0] owed_removed_next;
  logic        owed_aged;

  assign owed_kept = owed_count - 4'(owed_removed != '0);
  assign ack_full = 5'(owed_kept) + 5'(ack_push) >= 5'(ACK_DEPTH);
  assign ack_almost_full = 5'(owed_kept) + 5'(ack_push) >= 5'(ACK_DEPTH - 1);

  always_comb begin
    logic found;
    logic removed;
    found = 1'b0;
    removed = 1'b0;
    for (int entry = 0; entry < ACK_DEPTH; entry++) begin
      owed_valid[entry] = 4'(entry) < owed_count && !owed_removed[entry];
      owed_match[entry] = owed_valid[entry] && owed_node[entry] == pig_node;
      owed_first[entry] = owed_match[entry] && !found;
      found = found || owed_match[entry];
      removed = removed || owed_removed[entry];
      owed_shift[entry] = removed;
    end
  end

  // offered tag
  always_comb begin
    pig_ack_tag = '0;
    for (int entry = 0; entry < ACK_DEPTH; entry++) begin
      pig_ack_tag = pig_ack_tag | (owed_first[entry] ? owed_tag[entry] : 20'd0);
    end
  end

  assign pig_ack_valid = owed_match != '0;

  // entry taken now, at its place after this cycle's removal
  always_comb begin
    for (int entry = 0; entry < ACK_DEPTH; entry++) begin
      owed_removed_next[entry] = owed_first[entry] && !owed_shift[entry];
      if (entry < ACK_DEPTH - 1) begin
        owed_removed_next[entry] = owed_removed_next[entry] || (owed_first[entry + 1] && owed_shift[entry]);
      end
      owed_removed_next[entry] = owed_removed_next[entry] && pig_ack_take;
    end
  end

  // ages saturate at 255, the largest notify delay
  always_comb begin
    for (int entry = 0; entry < ACK_DEPTH; entry++) begin
      logic [7:0] age;
      age = owed_age[entry];
      owed_node_next[entry] = owed_node[entry];
      owed_tag_next[entry] = owed_tag[entry];
      if (entry < ACK_DEPTH - 1 && owed_shift[entry]) begin
        age = owed_age[entry + 1];
        owed_node_next[entry] = owed_node[entry + 1];
        owed_tag_next[entry] = owed_tag[entry + 1];
      end
      owed_age_next[entry] = age == 8'hFF ? 8'hFF : age + 8'd1;
      if (ack_push && owed_kept == 4'(entry)) begin
        owed_node_next[entry] = ack_node;
        owed_tag_next[entry] = ack_tag;
        owed_age_next[entry] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_count <= '0;
      owed_removed <= '0;
      owed_aged <= 1'b0;
      for (int entry = 0; entry < ACK_DEPTH; entry++) begin
        owed_age[entry] <= '0;
      end
    end else begin
      owed_count <= owed_kept + 4'(ack_push);
      owed_removed <= owed_removed_next;
      owed_aged <= owed_kept != '0 && owed_age_next[0] >= notify_delay;
      for (int entry = 0; entry < ACK_DEPTH; entry++) begin
        owed_age[entry] <= owed_age_next[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ACK_DEPTH; entry++) begin
      owed_node[entry] <= owed_node_next[entry];
      owed_tag[entry] <= owed_tag_next[entry];
    end
  end

  // notify packets
  // two cycles pass after a notify packet before the next, so that the owed state has caught up.
  // a notify is chosen only for an aged acknowledgement or due credits that no header took in the last
  // cycle, and is dropped from the choice when a header to its node leaves in this cycle, since the
  // registered flags do not show those takes yet. the take only cancels the choice, so that the node
  // register is chosen from flops
  logic       due;
  logic [6:0] due_node;
  logic       due_taken;
  logic [1:0] notify_pause;
  logic [1:0] notify_pause_next;
  logic       aged_owed;
  logic       due_owed;
  logic       notify_wanted;
  logic       notify_cancel;
  logic [6:0] notify_node;

  assign notify_pause_next = notify_taken ? 2'd2 : (notify_pause != '0 ? notify_pause - 2'd1 : 2'd0);
  assign aged_owed = owed_aged && owed_valid[0];
  assign due_owed = due && !due_taken;
  assign notify_wanted = notify_pause_next == '0 && (aged_owed || due_owed);
  assign notify_node = aged_owed ? owed_node[0] : due_node;
  assign notify_cancel = offer_taken && pig_node == notify_node;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
      due_node <= '0;
      due_taken <= 1'b0;
      notify_pause <= '0;
    end else begin
      due <= credit_due;
      due_node <= credit_due_node;
      due_taken <= offer_taken && pig_node == credit_due_node;
      notify_pause <= notify_pause_next;
    end
  end

  // store reads
  // a grant is counted in the cycle after it, which keeps the crossbar's late grant out of long logic
  logic [9:0]  stream_addr;
  logic [10:0] stream_left;
  logic        stream_more;
  logic        stream_start;
  logic        granted;
  logic [2:0]  ahead_count;
  logic [2:0]  reserved;

  assign stream_more = stream_left != '0 && !(stream_left == 11'd1 && granted);
  assign stream_start = unstreamed != '0 && !stream_more;
  assign reserved = ahead_count + 3'(granted);

  assign resp_req = (stream_more || stream_start) && (reserved < 3'(AHEAD_DEPTH) || payload_pop);
  assign resp_addr = stream_more ? stream_addr + 10'(granted) : read_source[stream_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      stream_index <= '0;
      unstreamed <= '0;
      stream_left <= '0;
      ahead_count <= '0;
    end else begin
      granted <= resp_grant;
      if (stream_start) begin
        stream_index <= stream_index + 2'd1;
      end
      unstreamed <= unstreamed + 3'(rdq_push) - 3'(stream_start);
      stream_left <= stream_start ? read_length[stream_index] : stream_left - 11'(granted);
      ahead_count <= reserved - 3'(payload_pop);
    end
  end

  always_ff @(posedge clk) begin
    stream_addr <= stream_start ? read_source[stream_index] : stream_addr + 10'(granted);
  end

  // read-ahead buffer
  // a flit that arrives for an empty head goes straight to the link
  logic [127:0]           ahead_flit [AHEAD_DEPTH];
  logic [AHEAD_DEPTH-1:0] ahead_filled;
  logic [AHEAD_DEPTH-1:0] ahead_filled_next;
  logic [1:0]             read_pointer;
  logic [1:0]             read_pointer_next;
  logic [1:0]             fill_pointer;
  logic                   head_filled;
  logic                   head_available;
  logic                   bypass;

  assign head_available = head_filled || resp_rvalid;
  assign bypass = payload_pop && !head_filled;
  assign read_pointer_next = read_pointer + 2'(payload_pop);

  always_comb begin
    for (int entry = 0; entry < AHEAD_DEPTH; entry++) begin
      ahead_filled_next[entry] = ahead_filled[entry];
      if (payload_pop && read_pointer == 2'(entry)) begin
        ahead_filled_next[entry] = 1'b0;
      end else if (resp_rvalid && !bypass && fill_pointer == 2'(entry)) begin
        ahead_filled_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_filled <= '0;
      head_filled <= 1'b0;
      read_pointer <= '0;
      fill_pointer <= '0;
    end else begin
      ahead_filled <= ahead_filled_next;
      head_filled <= ahead_filled_next[read_pointer_next];
      read_pointer <= read_pointer_next;
      if (resp_rvalid) begin
        fill_pointer <= fill_pointer + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < AHEAD_DEPTH; entry++) begin : g_ahead
    logic entry_clk;

    mte_clock_gate u_entry_gate (
      .clk(clk),
      .enable(resp_rvalid && fill_pointer == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [127:0] flit;

    always_ff @(posedge entry_clk) begin
      flit <= resp_rdata;
    end

    assign ahead_flit[entry] = flit;
  end

  // next header, short packets and read data in turn
  // read data is chosen only once its reads are under way, which also means that a read is in
  // service, and a reject pushed in this cycle waits one more because its entry is still being written
  logic    prefer_short;
  logic    prefer_short_next;
  logic    rdata_possible;
  logic    reject_possible;
  choice_t choice_next;
  logic [6:0] header_node_next;

  assign packet_left_next = rdata_taken ? packet_count : (payload_pop ? packet_left - 5'd1 : packet_left);
  assign prefer_short_next = header_taken ? choice == CHOICE_RDATA : prefer_short;
  assign rdata_possible = reserved > 3'd1 || (reserved == 3'd1 && !payload_pop);
  assign reject_possible = reject_count - 3'(reject_taken) != '0;

  choice_t choice_early;

  always_comb begin
    choice_early = CHOICE_NONE;
    if (packet_left_next == '0) begin
      if (rdata_possible && !prefer_short_next) begin
        choice_early = CHOICE_RDATA;
      end else if (notify_wanted) begin
        choice_early = CHOICE_NOTIFY;
      end else if (reject_possible) begin
        choice_early = CHOICE_REJECT;
      end else if (rdata_possible) begin
        choice_early = CHOICE_RDATA;
      end
    end
  end

  assign choice_next = choice_early == CHOICE_NOTIFY && notify_cancel ? CHOICE_NONE : choice_early;

  always_comb begin
    case (choice_early)
      CHOICE_RDATA: header_node_next = read_node[read_head_next];
      CHOICE_REJECT: header_node_next = reject_node[reject_head_next];
      default: header_node_next = notify_node;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice <= CHOICE_NONE;
      header_node <= '0;
      in_payload <= 1'b0;
      packet_left <= '0;
      head_final <= 1'b0;
      prefer_short <= 1'b0;
    end else begin
      choice <= choice_next;
      header_node <= header_node_next;
      in_payload <= packet_left_next != '0;
      packet_left <= packet_left_next;
      if (rdata_taken) begin
        head_final <= packet_final;
      end
      prefer_short <= prefer_short_next;
    end
  end

  // flit to the link
  always_comb begin
    vc1_flit = '0;
    vc1_flit[H_TARGET_HI:H_TARGET_LO] = header_node;
    vc1_flit[H_SOURCE_HI:H_SOURCE_LO] = node_id;
    case (choice)
      CHOICE_RDATA: begin
        vc1_flit[H_KIND_HI:H_KIND_LO] = KIND_RDATA;
        vc1_flit[H_TAG_HI:H_TAG_LO] = read_tag[read_head];
        vc1_flit[H_RDATA_TARGET_HI:H_RDATA_TARGET_LO] = read_target[read_head];
        vc1_flit[H_RDATA_COUNT_HI:H_RDATA_COUNT_LO] = packet_count;
        vc1_flit[H_RDATA_FINAL] = packet_final;
      end
      CHOICE_REJECT: begin
        vc1_flit[H_KIND_HI:H_KIND_LO] = KIND_REJECT;
        vc1_flit[H_TAG_HI:H_TAG_LO] = reject_tag[reject_head];
        vc1_flit[H_REJECT_REASON_HI:H_REJECT_REASON_LO] = reject_reason[reject_head];
        vc1_flit[H_REJECT_RING_HI:H_REJECT_RING_LO] = reject_ring[reject_head];
        vc1_flit[H_REJECT_SESSION_HI:H_REJECT_SESSION_LO] = reject_session[reject_head];
        vc1_flit[H_REJECT_CREDITS_HI:H_REJECT_CREDITS_LO] = reject_credits[reject_head];
      end
      default: begin
        vc1_flit[H_KIND_HI:H_KIND_LO] = KIND_NOTIFY;
      end
    endcase
    if (in_payload) begin
      vc1_flit = head_filled ? ahead_flit[read_pointer] : resp_rdata;
    end
  end

  assign vc1_header = !in_payload && choice != CHOICE_NONE;
  assign vc1_node = header_node;
  assign vc1_notify = !in_payload && choice == CHOICE_NOTIFY;
  assign vc1_valid = in_payload ? head_available : vc1_header && (choice != CHOICE_RDATA || head_available);
  assign vc1_last = in_payload ? packet_left == 5'd1 : choice != CHOICE_RDATA;

endmodule
