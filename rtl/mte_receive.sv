module mte_receive
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [6:0]   node_id,

  input  logic         rx0_valid,
  input  logic [127:0] rx0_flit,
  input  logic         rx0_last,
  input  logic         rx0_abort,
  output logic         rx0_pop,

  input  logic         rx1_valid,
  input  logic [127:0] rx1_flit,
  input  logic         rx1_last,
  input  logic         rx1_abort,
  output logic         rx1_pop,

  output logic [3:0]   ring_select,
  input  logic         ring_enabled,
  input  logic [6:0]   ring_producer,
  input  logic [3:0]   ring_session,
  input  logic [9:0]   ring_base,
  input  logic [10:0]  ring_size,
  input  logic [9:0]   ring_tail_offset,
  input  logic [10:0]  ring_free,
  output logic         commit_valid,
  output logic [3:0]   commit_ring,
  output logic [10:0]  commit_count,

  output logic         in_req,
  output logic [9:0]   in_addr,
  output logic [127:0] in_wdata,
  input  logic         in_grant,

  output logic         rdq_push,
  output logic [6:0]   rdq_node,
  output logic [19:0]  rdq_tag,
  output logic [9:0]   rdq_source_addr,
  output logic [10:0]  rdq_length,
  output logic [9:0]   rdq_target_addr,
  input  logic         rdq_full,

  output logic         rej_push,
  output logic [6:0]   rej_node,
  output logic [19:0]  rej_tag,
  output logic [2:0]   rej_reason,
  output logic [3:0]   rej_ring,
  output logic [3:0]   rej_session,
  output logic [10:0]  rej_credits,
  input  logic         rej_full,
  input  logic         rej_almost_full,

  output logic         ack_push,
  output logic [6:0]   ack_node,
  output logic [19:0]  ack_tag,
  input  logic         ack_full,
  input  logic         ack_almost_full,

  output logic [19:0]  check_tag,
  output logic         check_read,
  output logic         check_any,
  input  logic         check_match,
  output logic [9:0]   check_addr,
  input  logic         check_addr_match,

  output logic         advance_valid,
  output logic [9:0]   advance_addr,
  output logic [19:0]  stored_tag,
  input  logic         stored_slot_done,
  output logic         final_hold,

  output logic         ack_done_valid,
  output logic [19:0]  ack_done_tag,
  output logic         resp_done_valid,
  output logic [19:0]  resp_done_tag,
  output logic [3:0]   resp_done_status,

  output logic         add_valid,
  output logic [6:0]   add_node,
  output logic [3:0]   add_ring,
  output logic [3:0]   add_session,
  output logic [10:0]  add_count,

  output logic         reject_event,
  output logic         drop_event,
  output logic         stale_event
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    STORE,
    DISCARD
  } packet_state_t;

  // store write register, shared by both channels
  logic         write_valid;
  logic         write_vc;
  logic         write_last;
  logic         write_done;
  logic [9:0]   write_addr;
  logic [127:0] write_data;
  logic         write_stalled;
  logic         write_vc0_last;
  logic         write_vc1_done;

  logic         write_cancel;

  // a final flit whose slot timed out after the flit was taken is not written and completes nothing,
  // and while it is held the slot's timer is stopped, so that a taken flit and its completion agree
  assign write_vc0_last = write_valid && !write_vc && write_last;
  assign write_vc1_done = write_valid && write_vc && write_last && write_done;
  assign write_cancel = write_vc1_done && stored_slot_done;
  assign final_hold = write_vc1_done;
  assign in_req = write_valid && !write_cancel;
  assign in_addr = write_addr;
  assign in_wdata = write_data;
  assign write_stalled = write_valid && !in_grant && !write_cancel;

  // a reject with a credit return needs two credit adds, so the next header waits a cycle
  logic        extra_add_valid;
  logic [6:0]  extra_add_node;
  logic [3:0]  extra_add_ring;
  logic [3:0]  extra_add_session;
  logic [10:0] extra_add_count;

  // answer room
  // the flags count this cycle's push, and a held last write flit takes one more entry of each,
  // since its grant adds an acknowledgement or, on a ring disabled meanwhile, a reject
  logic reject_room;
  logic ack_room;
  logic read_room;

  assign reject_room = write_vc0_last ? !rej_almost_full : !rej_full;
  assign ack_room = write_vc0_last ? !ack_almost_full : !ack_full;
  assign read_room = !rdq_full;

  // delivery in progress on vc0
  packet_state_t delivery_state;
  logic [3:0]    delivery_ring;
  logic [6:0]    delivery_source;
  logic [19:0]   delivery_tag;
  logic [3:0]    delivery_session;
  logic [10:0]   delivery_count;
  logic [9:0]    delivery_offset;
  logic [9:0]    delivery_addr;
  logic [9:0]    delivery_base;
  logic [9:0]    delivery_last_offset;
  logic          delivery_disabled;
  logic [9:0]    next_offset;
  logic [9:0]    next_addr;

  assign next_offset = delivery_offset == delivery_last_offset ? 10'd0 : delivery_offset + 10'd1;
  assign next_addr = delivery_offset == delivery_last_offset ? delivery_base : delivery_addr + 10'd1;

  // ring lookup
  // the ring state is registered one cycle before use, and ring_select moves only between
  // deliveries, so a header for another ring waits two cycles
  logic [3:0]  selected_ring;
  logic [3:0]  lookup_ring;
  logic        lookup_enabled;
  logic [6:0]  lookup_producer;
  logic [3:0]  lookup_session;
  logic [9:0]  lookup_base;
  logic [9:0]  lookup_last_offset;
  logic [10:0] lookup_free;
  logic [9:0]  lookup_tail_offset;
  logic [9:0]  lookup_tail_addr;
  logic        committed_before;

  assign ring_select = selected_ring;

  always_ff @(posedge clk) begin
    lookup_ring <= selected_ring;
    lookup_enabled <= ring_enabled;
    lookup_producer <= ring_producer;
    lookup_session <= ring_session;
    lookup_base <= ring_base;
    lookup_last_offset <= 10'(ring_size - 11'd1);
    lookup_free <= ring_free;
    lookup_tail_offset <= ring_tail_offset;
    lookup_tail_addr <= ring_base + ring_tail_offset;
  end

  // commit of the last flit, checked against the ring as it is now
  logic delivery_good;
  logic commit_now;
  logic cut_by_disable;

  assign delivery_good = ring_enabled && !delivery_disabled;
  assign commit_now = write_vc0_last && in_grant && delivery_good;
  assign cut_by_disable = write_vc0_last && in_grant && !delivery_good;
  assign commit_valid = commit_now;
  assign commit_ring = delivery_ring;
  assign commit_count = delivery_count;

  // vc0 header fields
  logic [3:0]  kind0;
  logic        for_me0;
  logic [6:0]  source0;
  logic [19:0] tag0;
  logic [3:0]  ring0;
  logic [3:0]  session0;
  logic [10:0] length0;
  logic [9:0]  read_source0;
  logic [10:0] read_length0;
  logic [9:0]  read_target0;
  logic        header0;
  logic        write0;
  logic        read0;

  assign kind0 = rx0_flit[H_KIND_HI:H_KIND_LO];
  assign for_me0 = rx0_flit[H_TARGET_HI:H_TARGET_LO] == node_id;
  assign source0 = rx0_flit[H_SOURCE_HI:H_SOURCE_LO];
  assign tag0 = rx0_flit[H_TAG_HI:H_TAG_LO];
  assign ring0 = rx0_flit[H_WRITE_RING_HI:H_WRITE_RING_LO];
  assign session0 = rx0_flit[H_WRITE_SESSION_HI:H_WRITE_SESSION_LO];
  assign length0 = rx0_flit[H_WRITE_LENGTH_HI:H_WRITE_LENGTH_LO];
  assign read_source0 = rx0_flit[H_READ_SOURCE_HI:H_READ_SOURCE_LO];
  assign read_length0 = rx0_flit[H_READ_LENGTH_HI:H_READ_LENGTH_LO];
  assign read_target0 = rx0_flit[H_READ_TARGET_HI:H_READ_TARGET_LO];
  assign header0 = delivery_state == EXPECT_HEADER;
  assign write0 = for_me0 && kind0 == KIND_WRITE;
  assign read0 = for_me0 && kind0 == KIND_READ;

  // write checks
  // a delivery that commits in this cycle or did in the last one is missing from the lookup
  // registers, so its count and end come from the delivery registers, which no write header can
  // have overwritten since
  logic        pending_commit;
  logic [11:0] room_left;
  logic [2:0]  write_reason;
  logic        write_accept;
  logic [9:0]  start_offset;
  logic [9:0]  start_addr;
  logic        ring_current;
  logic        previous_rejects;

  assign pending_commit = write_vc0_last || committed_before;
  assign room_left = {1'b0, lookup_free} - 12'd1 - (pending_commit ? {1'b0, delivery_count} : 12'd0);

  always_comb begin
    if (!lookup_enabled || !ring_enabled) begin
      write_reason = REASON_RING_OFF;
    end else if (lookup_producer != source0) begin
      write_reason = REASON_NOT_PRODUCER;
    end else if (lookup_session != session0) begin
      write_reason = REASON_SESSION;
    end else if (room_left[11] || room_left[10:0] < length0) begin
      write_reason = REASON_NO_ROOM;
    end else begin
      write_reason = '0;
    end
  end

  assign write_accept = write_reason == '0;
  assign start_offset = pending_commit ? next_offset : lookup_tail_offset;
  assign start_addr = pending_commit ? next_addr : lookup_tail_addr;
  assign ring_current = selected_ring == ring0 && lookup_ring == ring0;
  assign previous_rejects = write_vc0_last && !delivery_good;

  // read checks
  logic [11:0] read_end;
  logic        read_in_range;
  logic        read_queued;

  assign read_end = {2'b00, read_source0} + {1'b0, read_length0};
  assign read_in_range = read_length0 != '0 && read_end <= 12'd1024;
  assign read_queued = read_in_range && read_room;

  // vc0 pop conditions
  // a read waits for reject room, which covers both of its answers and keeps the range sum out of
  // the pop path
  logic want0;
  logic header_pop0;
  logic uses_write0;
  logic abort0;

  assign abort0 = delivery_state == STORE && rx0_last && rx0_abort;
  assign header_pop0 = header0;
  assign uses_write0 = header0 ? write0 : delivery_state == STORE && !abort0;

  always_comb begin
    want0 = 1'b0;
    if (rx0_valid) begin
      case (delivery_state)
        EXPECT_HEADER: begin
          if (write0) begin
            want0 = ring_current && reject_room && (!rx0_last || ack_room);
          end else if (read0) begin
            want0 = reject_room;
          end else begin
            want0 = 1'b1;
          end
          want0 = want0 && !previous_rejects && !extra_add_valid;
        end
        STORE: begin
          if (abort0) begin
            want0 = reject_room;
          end else begin
            want0 = !rx0_last || (ack_room && reject_room);
          end
        end
        default: want0 = 1'b1;
      endcase
    end
  end

  // vc1 header fields
  logic [3:0]  kind1;
  logic        for_me1;
  logic [19:0] tag1;
  logic        header1;
  logic        rdata1;
  logic        reject1;
  logic        notify1;
  logic        abort1;
  logic        uses_write1;

  packet_state_t response_state;
  logic [19:0]   response_tag;
  logic          response_final;
  logic [9:0]    response_addr;
  logic [19:0]   done_tag;

  assign kind1 = rx1_flit[H_KIND_HI:H_KIND_LO];
  assign for_me1 = rx1_flit[H_TARGET_HI:H_TARGET_LO] == node_id;
  assign tag1 = rx1_flit[H_TAG_HI:H_TAG_LO];
  assign header1 = response_state == EXPECT_HEADER;
  assign rdata1 = for_me1 && kind1 == KIND_RDATA;
  assign reject1 = for_me1 && kind1 == KIND_REJECT;
  assign notify1 = for_me1 && kind1 == KIND_NOTIFY;
  assign abort1 = response_state == STORE && rx1_last && rx1_abort;
  assign uses_write1 = response_state == STORE && !abort1;

  assign check_tag = tag1;
  assign check_read = kind1 == KIND_RDATA;
  assign check_any = kind1 == KIND_REJECT;
  assign check_addr = rx1_flit[H_RDATA_TARGET_HI:H_RDATA_TARGET_LO];
  assign stored_tag = response_tag;

  // a slot that is done while its packet is stored takes no more of it, and a retired slot may be
  // allocated again under the same index, so the first sight of done is kept to the packet's end
  logic response_dead;
  logic response_stopped;

  assign response_stopped = response_dead || stored_slot_done;

  // any header waits while a final flit is held, since an rdata header may also complete a slot
  logic want1;

  always_comb begin
    want1 = 1'b0;
    if (rx1_valid) begin
      case (response_state)
        EXPECT_HEADER: want1 = !write_vc1_done && !extra_add_valid;
        STORE: want1 = abort1 ? !write_vc1_done : 1'b1;
        default: want1 = 1'b1;
      endcase
    end
  end

  // one header and one store write per cycle, channels in turn
  // the late grant only chooses between the outcomes for a free and for a held store write register
  logic prefer1;
  logic conflict_free;
  logic conflict_held;
  logic conflict;
  logic pop0;
  logic pop1;

  assign conflict_free = want0 && want1 && ((uses_write0 && uses_write1) || (header_pop0 && header1));
  assign conflict_held = want0 && !uses_write0 && want1 && !uses_write1 && header_pop0 && header1;
  assign conflict = write_stalled ? conflict_held : conflict_free;

  always_comb begin
    if (write_stalled) begin
      pop0 = want0 && !uses_write0 && !(conflict_held && prefer1);
      pop1 = want1 && !uses_write1 && !(conflict_held && !prefer1);
    end else begin
      pop0 = want0 && !(conflict_free && prefer1);
      pop1 = want1 && !(conflict_free && !prefer1);
    end
  end

  assign rx0_pop = pop0;
  assign rx1_pop = pop1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer1 <= 1'b0;
    end else if (conflict) begin
      prefer1 <= !prefer1;
    end
  end

  // events of this cycle
  logic header_taken0;
  logic header_taken1;
  logic known_header;
  logic [127:0] header_flit;
  logic accept_write;
  logic reject_write;
  logic queue_read;
  logic reject_read;
  logic cut_write;
  logic match_rdata;
  logic lost_rdata;
  logic match_reject;
  logic cut_response;

  assign header_taken0 = pop0 && header0;
  assign header_taken1 = pop1 && header1;
  assign known_header = (header_taken0 && (write0 || read0)) || (header_taken1 && (rdata1 || reject1 || notify1));
  assign header_flit = header_taken1 ? rx1_flit : rx0_flit;
  assign accept_write = header_taken0 && write0 && write_accept;
  assign reject_write = header_taken0 && write0 && !write_accept;
  assign queue_read = header_taken0 && read0 && read_queued;
  assign reject_read = header_taken0 && read0 && !read_queued;
  assign cut_write = pop0 && abort0;
  assign match_rdata = header_taken1 && rdata1 && check_match && check_addr_match;
  assign lost_rdata = header_taken1 && rdata1 && check_match && !check_addr_match;
  assign match_reject = header_taken1 && reject1 && check_match;
  assign cut_response = pop1 && abort1 && !response_stopped;

  // store write register
  logic load_write0;
  logic load_write1;

  assign load_write0 = accept_write || (pop0 && delivery_state == STORE && !abort0);
  assign load_write1 = pop1 && uses_write1;

  // a flit of a stopped packet is popped and not written, and only the valid bit sees the stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      if (load_write0 || (load_write1 && !response_stopped)) begin
        write_valid <= 1'b1;
      end else if (in_grant || write_cancel) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_vc <= 1'b0;
      write_last <= 1'b0;
      write_done <= 1'b0;
    end else begin
      if (load_write0 || load_write1) begin
        write_vc <= load_write1;
        write_last <= load_write1 ? rx1_last : rx0_last;
        write_done <= load_write1 && rx1_last && response_final;
      end
    end
  end

  // data and address load whenever the register is not held, with the channel chosen as if it were
  // free, so that the late grant reaches them through one gate
  logic data_from1;

  assign data_from1 = want1 && uses_write1 && !(conflict_free && !prefer1);

  always_ff @(posedge clk) begin
    if (!write_stalled) begin
      if (data_from1) begin
        write_data <= rx1_flit;
        write_addr <= response_addr;
      end else begin
        write_data <= rx0_flit;
        write_addr <= header0 ? start_addr : next_addr;
      end
    end
  end

  // vc0 packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivery_state <= EXPECT_HEADER;
      delivery_disabled <= 1'b0;
      selected_ring <= '0;
      committed_before <= 1'b0;
    end else begin
      if (pop0) begin
        if (rx0_last) begin
          delivery_state <= EXPECT_HEADER;
        end else if (header0) begin
          delivery_state <= accept_write ? STORE : DISCARD;
        end
      end
      if (accept_write) begin
        delivery_disabled <= 1'b0;
      end else if ((delivery_state == STORE || write_vc0_last) && !ring_enabled) begin
        delivery_disabled <= 1'b1;
      end
      if (rx0_valid && header0 && write0 && selected_ring != ring0 && !write_vc0_last) begin
        selected_ring <= ring0;
      end
      committed_before <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken0 && write0) begin
      delivery_ring <= ring0;
      delivery_source <= source0;
      delivery_tag <= tag0;
      delivery_session <= session0;
      delivery_count <= length0 + 11'd1;
      delivery_offset <= start_offset;
      delivery_addr <= start_addr;
      delivery_base <= lookup_base;
      delivery_last_offset <= lookup_last_offset;
    end else if (pop0 && delivery_state == STORE && !abort0) begin
      delivery_offset <= next_offset;
      delivery_addr <= next_addr;
    end
  end

  // vc1 packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_state <= EXPECT_HEADER;
      response_dead <= 1'b0;
      advance_valid <= 1'b0;
    end else begin
      if (pop1) begin
        if (rx1_last) begin
          response_state <= EXPECT_HEADER;
        end else if (header1) begin
          response_state <= match_rdata ? STORE : DISCARD;
        end
      end
      response_dead <= response_state == STORE && response_stopped;
      advance_valid <= match_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken1) begin
      response_tag <= tag1;
      response_final <= rx1_flit[H_RDATA_FINAL];
      response_addr <= rx1_flit[H_RDATA_TARGET_HI:H_RDATA_TARGET_LO];
    end else if (load_write1) begin
      response_addr <= response_addr + 10'd1;
    end
    if (load_write1 && rx1_last) begin
      done_tag <= response_tag;
    end
    if (header1) begin
      advance_addr <= rx1_flit[H_RDATA_TARGET_HI:H_RDATA_TARGET_LO] + 10'(rx1_flit[H_RDATA_COUNT_HI:H_RDATA_COUNT_LO]);
    end
  end

  // answers to the responder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rej_push <= 1'b0;
      rdq_push <= 1'b0;
      ack_push <= 1'b0;
    end else begin
      rej_push <= reject_write || reject_read || cut_write || cut_by_disable;
      rdq_push <= queue_read;
      ack_push <= commit_now;
    end
  end

  assign reject_event = rej_push;

  always_ff @(posedge clk) begin
    if (header_taken0 && write0) begin
      rej_node <= source0;
      rej_tag <= tag0;
      rej_reason <= write_reason;
      rej_ring <= ring0;
      rej_session <= session0;
      rej_credits <= length0 + 11'd1;
    end else if (header_taken0) begin
      rej_node <= source0;
      rej_tag <= tag0;
      rej_reason <= read_in_range ? REASON_BUSY : REASON_RANGE;
      rej_ring <= '0;
      rej_session <= '0;
      rej_credits <= '0;
    end else begin
      rej_node <= delivery_source;
      rej_tag <= delivery_tag;
      rej_reason <= cut_write ? REASON_ABORTED : REASON_RING_OFF;
      rej_ring <= delivery_ring;
      rej_session <= delivery_session;
      rej_credits <= delivery_count;
    end
  end

  always_ff @(posedge clk) begin
    rdq_node <= source0;
    rdq_tag <= tag0;
    rdq_source_addr <= read_source0;
    rdq_length <= read_length0;
    rdq_target_addr <= read_target0;
    ack_node <= delivery_source;
    ack_tag <= delivery_tag;
  end

  // completion events
  logic [10:0] reject_credits1;

  assign reject_credits1 = rx1_flit[H_REJECT_CREDITS_HI:H_REJECT_CREDITS_LO];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_done_valid <= 1'b0;
      resp_done_valid <= 1'b0;
      stale_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      ack_done_valid <= known_header && header_flit[H_ACK_VALID];
      resp_done_valid <= match_reject || lost_rdata || cut_response || (write_vc1_done && in_grant);
      stale_event <= header_taken1 && (rdata1 || reject1) && !check_match;
      drop_event <= (header_taken0 || header_taken1) && !known_header;
    end
  end

  always_ff @(posedge clk) begin
    ack_done_tag <= header_flit[H_ACK_TAG_HI:H_ACK_TAG_LO];
    // the selects leave out the pop, as the events behind them never meet in one cycle
    if (write_vc1_done) begin
      resp_done_tag <= done_tag;
      resp_done_status <= STATUS_OK;
    end else if (header1 && reject1) begin
      resp_done_tag <= tag1;
      resp_done_status <= {1'b1, rx1_flit[H_REJECT_REASON_HI:H_REJECT_REASON_LO]};
    end else if (header1) begin
      resp_done_tag <= tag1;
      resp_done_status <= STATUS_ABORTED;
    end else begin
      resp_done_tag <= response_tag;
      resp_done_status <= STATUS_ABORTED;
    end
  end

  // credit adds, the header's return before a reject's credits
  logic field_add;
  logic reject_add;

  assign field_add = known_header && header_flit[H_CREDIT_VALID];
  assign reject_add = header_taken1 && reject1 && reject_credits1 != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      extra_add_valid <= 1'b0;
    end else begin
      add_valid <= field_add || reject_add || extra_add_valid;
      extra_add_valid <= field_add && reject_add;
    end
  end

  always_ff @(posedge clk) begin
    if (field_add) begin
      add_node <= header_flit[H_SOURCE_HI:H_SOURCE_LO];
      add_ring <= header_flit[H_CREDIT_RING_HI:H_CREDIT_RING_LO];
      add_session <= header_flit[H_CREDIT_SESSION_HI:H_CREDIT_SESSION_LO];
      add_count <= header_flit[H_CREDIT_COUNT_HI:H_CREDIT_COUNT_LO];
    end else if (reject_add) begin
      add_node <= rx1_flit[H_SOURCE_HI:H_SOURCE_LO];
      add_ring <= rx1_flit[H_REJECT_RING_HI:H_REJECT_RING_LO];
      add_session <= rx1_flit[H_REJECT_SESSION_HI:H_REJECT_SESSION_LO];
      add_count <= reject_credits1;
    end else begin
      add_node <= extra_add_node;
      add_ring <= extra_add_ring;
      add_session <= extra_add_session;
      add_count <= extra_add_count;
    end
    if (field_add && reject_add) begin
      extra_add_node <= rx1_flit[H_SOURCE_HI:H_SOURCE_LO];
      extra_add_ring <= rx1_flit[H_REJECT_RING_HI:H_REJECT_RING_LO];
      extra_add_session <= rx1_flit[H_REJECT_SESSION_HI:H_REJECT_SESSION_LO];
      extra_add_count <= reject_credits1;
    end
  end

endmodule
