module mte_engine #(
  parameter int TXN_COUNT = 16
) (
  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic         core_req_write,
  input  logic [12:0]  core_req_addr,
  input  logic [63:0]  core_req_wdata,
  output logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  output logic [63:0]  core_rsp_rdata,
  output logic         core_rsp_error,
  output logic         core_irq,

  output logic         spine_tx_valid,
  output logic         spine_tx_vc,
  output logic         spine_tx_last,
  output logic [127:0] spine_tx_flit,
  input  logic [1:0]   spine_tx_credit,

  input  logic         spine_rx_valid,
  input  logic         spine_rx_vc,
  input  logic         spine_rx_last,
  input  logic [127:0] spine_rx_flit,
  input  logic         spine_rx_abort,
  output logic [1:0]   spine_rx_credit,

  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [3:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_error,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0]  scan_out
);

  // the flow stitches the chains, so the outputs are tied here
  assign scan_out = '0;

  // reset
  logic engine_rst_n;

  mte_reset_sync #(
    .STAGES(1)
  ) u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_en(scan_en),
    .rst_out_n(engine_rst_n)
  );

  // configuration
  logic [6:0]  node_id;
  logic        send_enable;
  logic [3:0]  epoch;
  logic [23:0] timeout;
  logic [7:0]  notify_delay;

  // register bus
  logic        reg_valid;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] desc_reg_rdata;
  logic        desc_reg_error;
  logic [31:0] completion_reg_rdata;
  logic        completion_reg_error;
  logic [31:0] rings_reg_rdata;
  logic        rings_reg_error;
  logic [31:0] dest_reg_rdata;
  logic        dest_reg_error;

  // core port to its targets
  logic        core_store_req;
  logic        core_store_write;
  logic [10:0] core_store_addr;
  logic [63:0] core_store_wdata;
  logic        core_store_grant;
  logic        core_store_rvalid;
  logic [63:0] core_store_rdata;
  logic        desc_write;
  logic [7:0]  desc_write_addr;
  logic [63:0] desc_write_data;
  logic        cq_read_req;
  logic [7:0]  cq_read_addr;
  logic        cq_read_grant;
  logic        cq_read_rvalid;
  logic [31:0] cq_read_rdata;
  logic        core_reg_req;
  logic        core_reg_write;
  logic [6:0]  core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_grant;
  logic        core_reg_rvalid;
  logic [31:0] core_reg_rdata;
  logic        core_reg_error;

  // store banks
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;

  // stream ports of the crossbar
  logic         in_req;
  logic [9:0]   in_addr;
  logic [127:0] in_wdata;
  logic         in_grant;
  logic         send_req;
  logic [9:0]   send_addr;
  logic         send_grant;
  logic         send_rvalid;
  logic [127:0] send_rdata;
  logic         resp_req;
  logic [9:0]   resp_addr;
  logic         resp_grant;
  logic         resp_rvalid;
  logic [127:0] resp_rdata;

  // descriptors
  logic         desc_available;
  logic         desc_fetch;
  logic         desc_rvalid;
  logic [127:0] desc_rdata;
  logic         desc_empty;

  // destination table
  logic [6:0]  dest_lookup_node;
  logic [3:0]  dest_lookup_ring;
  logic        dest_hit;
  logic [3:0]  dest_index;
  logic [10:0] dest_credits;
  logic [10:0] dest_size;
  logic [3:0]  dest_session;
  logic        dest_take;
  logic [3:0]  dest_take_index;
  logic [10:0] dest_take_count;
  logic        add_valid;
  logic [6:0]  add_node;
  logic [3:0]  add_ring;
  logic [3:0]  add_session;
  logic [10:0] add_count;
  logic        add_miss;

  // slots
  logic        alloc_ready;
  logic [19:0] alloc_tag;
  logic        alloc_valid;
  logic [7:0]  alloc_txn_id;
  logic [3:0]  alloc_opcode;
  logic [3:0]  alloc_status;
  logic        alloc_done;
  logic [9:0]  alloc_target;
  logic        sent_valid;
  logic [19:0] sent_tag;
  logic [19:0] check_tag;
  logic        check_read;
  logic        check_any;
  logic        check_match;
  logic [9:0]  check_addr;
  logic        check_addr_match;
  logic        advance_valid;
  logic [9:0]  advance_addr;
  logic [19:0] stored_tag;
  logic        stored_slot_done;
  logic        final_hold;
  logic        ack_done_valid;
  logic [19:0] ack_done_tag;
  logic        resp_done_valid;
  logic [19:0] resp_done_tag;
  logic [3:0]  resp_done_status;
  logic        stale_event_completion;
  logic [6:0]  outstanding;
  logic        send_idle;

  // rings
  logic [3:0]  ring_select;
  logic        ring_enabled;
  logic [6:0]  ring_producer;
  logic [3:0]  ring_session;
  logic [9:0]  ring_base;
  logic [10:0] ring_size;
  logic [9:0]  ring_tail_offset;
  logic [10:0] ring_free;
  logic        commit_valid;
  logic [3:0]  commit_ring;
  logic [10:0] commit_count;
  logic        credit_due;
  logic [6:0]  credit_due_node;

  // responder queues
  logic        rdq_push;
  logic [6:0]  rdq_node;
  logic [19:0] rdq_tag;
  logic [9:0]  rdq_source_addr;
  logic [10:0] rdq_length;
  logic [9:0]  rdq_target_addr;
  logic        rdq_full;
  logic        rej_push;
  logic [6:0]  rej_node;
  logic [19:0] rej_tag;
  logic [2:0]  rej_reason;
  logic [3:0]  rej_ring;
  logic [3:0]  rej_session;
  logic [10:0] rej_credits;
  logic        rej_full;
  logic        rej_almost_full;
  logic        ack_push;
  logic [6:0]  ack_node;
  logic [19:0] ack_tag;
  logic        ack_full;
  logic        ack_almost_full;

  // link sources and piggyback offers
  logic         vc0_valid;
  logic [127:0] vc0_flit;
  logic         vc0_last;
  logic         vc0_header;
  logic [6:0]   vc0_node;
  logic         vc0_ready;
  logic         vc1_valid;
  logic [127:0] vc1_flit;
  logic         vc1_last;
  logic         vc1_header;
  logic [6:0]   vc1_node;
  logic         vc1_notify;
  logic         vc1_ready;
  logic [6:0]   pig_node;
  logic         pig_ack_valid;
  logic [19:0]  pig_ack_tag;
  logic         pig_ack_take;
  logic         pig_credit_valid;
  logic [3:0]   pig_credit_ring;
  logic [3:0]   pig_credit_session;
  logic [10:0]  pig_credit_count;
  logic         pig_credit_take;
  logic         offer_taken;

  // receive buffers
  logic         rx0_valid;
  logic [127:0] rx0_flit;
  logic         rx0_last;
  logic         rx0_abort;
  logic         rx0_pop;
  logic         rx1_valid;
  logic [127:0] rx1_flit;
  logic         rx1_last;
  logic         rx1_abort;
  logic         rx1_pop;

  // counter events
  logic reject_event;
  logic drop_event_receive;
  logic stale_event_receive;

  mte_cfg u_cfg (
    .clk(clk),
    .rst_n(engine_rst_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error),
    .core_reg_req(core_reg_req),
    .core_reg_write(core_reg_write),
    .core_reg_addr(core_reg_addr),
    .core_reg_wdata(core_reg_wdata),
    .core_reg_grant(core_reg_grant),
    .core_reg_rvalid(core_reg_rvalid),
    .core_reg_rdata(core_reg_rdata),
    .core_reg_error(core_reg_error),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .desc_reg_rdata(desc_reg_rdata),
    .desc_reg_error(desc_reg_error),
    .completion_reg_rdata(completion_reg_rdata),
    .completion_reg_error(completion_reg_error),
    .rings_reg_rdata(rings_reg_rdata),
    .rings_reg_error(rings_reg_error),
    .dest_reg_rdata(dest_reg_rdata),
    .dest_reg_error(dest_reg_error),
    .node_id(node_id),
    .send_enable(send_enable),
    .epoch(epoch),
    .timeout(timeout),
    .notify_delay(notify_delay),
    .stale_event_receive(stale_event_receive),
    .stale_event_completion(stale_event_completion),
    .reject_event(reject_event),
    .drop_event_receive(drop_event_receive),
    .drop_event_dest(add_miss),
    .outstanding(outstanding),
    .desc_empty(desc_empty),
    .send_idle(send_idle)
  );

  mte_core_if u_core_if (
    .clk(clk),
    .rst_n(engine_rst_n),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_write(core_req_write),
    .core_req_addr(core_req_addr),
    .core_req_wdata(core_req_wdata),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_rdata(core_rsp_rdata),
    .core_rsp_error(core_rsp_error),
    .store_req(core_store_req),
    .store_write(core_store_write),
    .store_addr(core_store_addr),
    .store_wdata(core_store_wdata),
    .store_grant(core_store_grant),
    .store_rvalid(core_store_rvalid),
    .store_rdata(core_store_rdata),
    .desc_write(desc_write),
    .desc_write_addr(desc_write_addr),
    .desc_write_data(desc_write_data),
    .cq_read_req(cq_read_req),
    .cq_read_addr(cq_read_addr),
    .cq_read_grant(cq_read_grant),
    .cq_read_rvalid(cq_read_rvalid),
    .cq_read_rdata(cq_read_rdata),
    .core_reg_req(core_reg_req),
    .core_reg_write(core_reg_write),
    .core_reg_addr(core_reg_addr),
    .core_reg_wdata(core_reg_wdata),
    .core_reg_grant(core_reg_grant),
    .core_reg_rvalid(core_reg_rvalid),
    .core_reg_rdata(core_reg_rdata),
    .core_reg_error(core_reg_error)
  );

  mte_bank_xbar u_bank_xbar (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .in_req(in_req),
    .in_addr(in_addr),
    .in_wdata(in_wdata),
    .in_grant(in_grant),
    .send_req(send_req),
    .send_addr(send_addr),
    .send_grant(send_grant),
    .send_rvalid(send_rvalid),
    .send_rdata(send_rdata),
    .resp_req(resp_req),
    .resp_addr(resp_addr),
    .resp_grant(resp_grant),
    .resp_rvalid(resp_rvalid),
    .resp_rdata(resp_rdata),
    .core_req(core_store_req),
    .core_write(core_store_write),
    .core_addr(core_store_addr),
    .core_wdata(core_store_wdata),
    .core_grant(core_store_grant),
    .core_rvalid(core_store_rvalid),
    .core_rdata(core_store_rdata),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  mte_store u_store (
    .clk(clk),
    .rst_n(engine_rst_n),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  mte_desc_ring u_desc_ring (
    .clk(clk),
    .rst_n(engine_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .desc_reg_rdata(desc_reg_rdata),
    .desc_reg_error(desc_reg_error),
    .desc_write(desc_write),
    .desc_write_addr(desc_write_addr),
    .desc_write_data(desc_write_data),
    .desc_available(desc_available),
    .desc_fetch(desc_fetch),
    .desc_rvalid(desc_rvalid),
    .desc_rdata(desc_rdata),
    .desc_empty(desc_empty)
  );

  mte_dest_table u_dest_table (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .dest_reg_rdata(dest_reg_rdata),
    .dest_reg_error(dest_reg_error),
    .dest_lookup_node(dest_lookup_node),
    .dest_lookup_ring(dest_lookup_ring),
    .dest_hit(dest_hit),
    .dest_index(dest_index),
    .dest_credits(dest_credits),
    .dest_size(dest_size),
    .dest_session(dest_session),
    .dest_take(dest_take),
    .dest_take_index(dest_take_index),
    .dest_take_count(dest_take_count),
    .add_valid(add_valid),
    .add_node(add_node),
    .add_ring(add_ring),
    .add_session(add_session),
    .add_count(add_count),
    .add_miss(add_miss)
  );

  // a READ slot takes its target address from the header that allocates it
  assign alloc_target = vc0_flit[mte_pkg::H_READ_TARGET_HI:mte_pkg::H_READ_TARGET_LO];

  mte_completion #(
    .TXN_COUNT(TXN_COUNT)
  ) u_completion (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .completion_reg_rdata(completion_reg_rdata),
    .completion_reg_error(completion_reg_error),
    .core_irq(core_irq),
    .epoch(epoch),
    .timeout(timeout),
    .alloc_ready(alloc_ready),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_txn_id(alloc_txn_id),
    .alloc_opcode(alloc_opcode),
    .alloc_status(alloc_status),
    .alloc_done(alloc_done),
    .alloc_target(alloc_target),
    .sent_valid(sent_valid),
    .sent_tag(sent_tag),
    .check_tag(check_tag),
    .check_read(check_read),
    .check_any(check_any),
    .check_match(check_match),
    .check_addr(check_addr),
    .check_addr_match(check_addr_match),
    .advance_valid(advance_valid),
    .advance_addr(advance_addr),
    .stored_tag(stored_tag),
    .stored_slot_done(stored_slot_done),
    .final_hold(final_hold),
    .ack_done_valid(ack_done_valid),
    .ack_done_tag(ack_done_tag),
    .resp_done_valid(resp_done_valid),
    .resp_done_tag(resp_done_tag),
    .resp_done_status(resp_done_status),
    .stale_event(stale_event_completion),
    .cq_read_req(cq_read_req),
    .cq_read_addr(cq_read_addr),
    .cq_read_grant(cq_read_grant),
    .cq_read_rvalid(cq_read_rvalid),
    .cq_read_rdata(cq_read_rdata),
    .outstanding(outstanding)
  );

  mte_rings u_rings (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rings_reg_rdata(rings_reg_rdata),
    .rings_reg_error(rings_reg_error),
    .notify_delay(notify_delay),
    .ring_select(ring_select),
    .ring_enabled(ring_enabled),
    .ring_producer(ring_producer),
    .ring_session(ring_session),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .ring_tail_offset(ring_tail_offset),
    .ring_free(ring_free),
    .commit_valid(commit_valid),
    .commit_ring(commit_ring),
    .commit_count(commit_count),
    .pig_node(pig_node),
    .notify_offer(vc1_notify),
    .notify_node(vc1_node),
    .pig_credit_valid(pig_credit_valid),
    .pig_credit_ring(pig_credit_ring),
    .pig_credit_session(pig_credit_session),
    .pig_credit_count(pig_credit_count),
    .pig_credit_take(pig_credit_take),
    .credit_due(credit_due),
    .credit_due_node(credit_due_node)
  );

  mte_send #(
    .TXN_COUNT(TXN_COUNT)
  ) u_send (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .send_enable(send_enable),
    .node_id(node_id),
    .desc_available(desc_available),
    .desc_fetch(desc_fetch),
    .desc_rvalid(desc_rvalid),
    .desc_rdata(desc_rdata),
    .dest_lookup_node(dest_lookup_node),
    .dest_lookup_ring(dest_lookup_ring),
    .dest_hit(dest_hit),
    .dest_index(dest_index),
    .dest_credits(dest_credits),
    .dest_size(dest_size),
    .dest_session(dest_session),
    .dest_take(dest_take),
    .dest_take_index(dest_take_index),
    .dest_take_count(dest_take_count),
    .alloc_ready(alloc_ready),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_txn_id(alloc_txn_id),
    .alloc_opcode(alloc_opcode),
    .alloc_status(alloc_status),
    .alloc_done(alloc_done),
    .sent_valid(sent_valid),
    .sent_tag(sent_tag),
    .send_req(send_req),
    .send_addr(send_addr),
    .send_grant(send_grant),
    .send_rvalid(send_rvalid),
    .send_rdata(send_rdata),
    .vc0_valid(vc0_valid),
    .vc0_flit(vc0_flit),
    .vc0_last(vc0_last),
    .vc0_header(vc0_header),
    .vc0_node(vc0_node),
    .vc0_ready(vc0_ready),
    .send_idle(send_idle)
  );

  mte_responder u_responder (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .node_id(node_id),
    .notify_delay(notify_delay),
    .rdq_push(rdq_push),
    .rdq_node(rdq_node),
    .rdq_tag(rdq_tag),
    .rdq_source_addr(rdq_source_addr),
    .rdq_length(rdq_length),
    .rdq_target_addr(rdq_target_addr),
    .rdq_full(rdq_full),
    .rej_push(rej_push),
    .rej_node(rej_node),
    .rej_tag(rej_tag),
    .rej_reason(rej_reason),
    .rej_ring(rej_ring),
    .rej_session(rej_session),
    .rej_credits(rej_credits),
    .rej_full(rej_full),
    .rej_almost_full(rej_almost_full),
    .ack_push(ack_push),
    .ack_node(ack_node),
    .ack_tag(ack_tag),
    .ack_full(ack_full),
    .ack_almost_full(ack_almost_full),
    .resp_req(resp_req),
    .resp_addr(resp_addr),
    .resp_grant(resp_grant),
    .resp_rvalid(resp_rvalid),
    .resp_rdata(resp_rdata),
    .vc1_valid(vc1_valid),
    .vc1_flit(vc1_flit),
    .vc1_last(vc1_last),
    .vc1_header(vc1_header),
    .vc1_node(vc1_node),
    .vc1_notify(vc1_notify),
    .vc1_ready(vc1_ready),
    .pig_node(pig_node),
    .pig_ack_valid(pig_ack_valid),
    .pig_ack_tag(pig_ack_tag),
    .pig_ack_take(pig_ack_take),
    .offer_taken(offer_taken),
    .credit_due(credit_due),
    .credit_due_node(credit_due_node)
  );

  mte_link_tx u_link_tx (
    .clk(clk),
    .rst_n(engine_rst_n),
    .vc0_valid(vc0_valid),
    .vc0_flit(vc0_flit),
    .vc0_last(vc0_last),
    .vc0_header(vc0_header),
    .vc0_node(vc0_node),
    .vc0_ready(vc0_ready),
    .vc1_valid(vc1_valid),
    .vc1_flit(vc1_flit),
    .vc1_last(vc1_last),
    .vc1_header(vc1_header),
    .vc1_node(vc1_node),
    .vc1_notify(vc1_notify),
    .vc1_ready(vc1_ready),
    .spine_tx_valid(spine_tx_valid),
    .spine_tx_vc(spine_tx_vc),
    .spine_tx_last(spine_tx_last),
    .spine_tx_flit(spine_tx_flit),
    .spine_tx_credit(spine_tx_credit),
    .pig_node(pig_node),
    .pig_ack_valid(pig_ack_valid),
    .pig_ack_tag(pig_ack_tag),
    .pig_credit_valid(pig_credit_valid),
    .pig_credit_ring(pig_credit_ring),
    .pig_credit_session(pig_credit_session),
    .pig_credit_count(pig_credit_count),
    .pig_ack_take(pig_ack_take),
    .pig_credit_take(pig_credit_take),
    .offer_taken(offer_taken)
  );

  mte_link_rx u_link_rx (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .spine_rx_valid(spine_rx_valid),
    .spine_rx_vc(spine_rx_vc),
    .spine_rx_last(spine_rx_last),
    .spine_rx_abort(spine_rx_abort),
    .spine_rx_flit(spine_rx_flit),
    .spine_rx_credit(spine_rx_credit),
    .rx0_valid(rx0_valid),
    .rx0_flit(rx0_flit),
    .rx0_last(rx0_last),
    .rx0_abort(rx0_abort),
    .rx0_pop(rx0_pop),
    .rx1_valid(rx1_valid),
    .rx1_flit(rx1_flit),
    .rx1_last(rx1_last),
    .rx1_abort(rx1_abort),
    .rx1_pop(rx1_pop)
  );

  mte_receive u_receive (
    .clk(clk),
    .rst_n(engine_rst_n),
    .node_id(node_id),
    .rx0_valid(rx0_valid),
    .rx0_flit(rx0_flit),
    .rx0_last(rx0_last),
    .rx0_abort(rx0_abort),
    .rx0_pop(rx0_pop),
    .rx1_valid(rx1_valid),
    .rx1_flit(rx1_flit),
    .rx1_last(rx1_last),
    .rx1_abort(rx1_abort),
    .rx1_pop(rx1_pop),
    .ring_select(ring_select),
    .ring_enabled(ring_enabled),
    .ring_producer(ring_producer),
    .ring_session(ring_session),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .ring_tail_offset(ring_tail_offset),
    .ring_free(ring_free),
    .commit_valid(commit_valid),
    .commit_ring(commit_ring),
    .commit_count(commit_count),
    .in_req(in_req),
    .in_addr(in_addr),
    .in_wdata(in_wdata),
    .in_grant(in_grant),
    .rdq_push(rdq_push),
    .rdq_node(rdq_node),
    .rdq_tag(rdq_tag),
    .rdq_source_addr(rdq_source_addr),
    .rdq_length(rdq_length),
    .rdq_target_addr(rdq_target_addr),
    .rdq_full(rdq_full),
    .rej_push(rej_push),
    .rej_node(rej_node),
    .rej_tag(rej_tag),
    .rej_reason(rej_reason),
    .rej_ring(rej_ring),
    .rej_session(rej_session),
    .rej_credits(rej_credits),
    .rej_full(rej_full),
    .rej_almost_full(rej_almost_full),
    .ack_push(ack_push),
    .ack_node(ack_node),
    .ack_tag(ack_tag),
    .ack_full(ack_full),
    .ack_almost_full(ack_almost_full),
    .check_tag(check_tag),
    .check_read(check_read),
    .check_any(check_any),
    .check_match(check_match),
    .check_addr(check_addr),
    .check_addr_match(check_addr_match),
    .advance_valid(advance_valid),
    .advance_addr(advance_addr),
    .stored_tag(stored_tag),
    .stored_slot_done(stored_slot_done),
    .final_hold(final_hold),
    .ack_done_valid(ack_done_valid),
    .ack_done_tag(ack_done_tag),
    .resp_done_valid(resp_done_valid),
    .resp_done_tag(resp_done_tag),
    .resp_done_status(resp_done_status),
    .add_valid(add_valid),
    .add_node(add_node),
    .add_ring(add_ring),
    .add_session(add_session),
    .add_count(add_count),
    .reject_event(reject_event),
    .drop_event(drop_event_receive),
    .stale_event(stale_event_receive)
  );

endmodule
