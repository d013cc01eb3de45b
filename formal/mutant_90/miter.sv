module mutant_90_miter (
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
  input  logic         rej_push,
  input  logic [6:0]   rej_node,
  input  logic [19:0]  rej_tag,
  input  logic [2:0]   rej_reason,
  input  logic [3:0]   rej_ring,
  input  logic [3:0]   rej_session,
  input  logic [10:0]  rej_credits,
  input  logic         ack_push,
  input  logic [6:0]   ack_node,
  input  logic [19:0]  ack_tag,
  input  logic         resp_grant,
  input  logic         resp_rvalid,
  input  logic [127:0] resp_rdata,
  input  logic         vc1_ready,
  input  logic [6:0]   pig_node,
  input  logic         pig_ack_take,
  input  logic         offer_taken,
  input  logic         credit_due,
  input  logic [6:0]   credit_due_node
);

  typedef struct packed {
    logic         rdq_full;
    logic         rej_full;
    logic         rej_almost_full;
    logic         ack_full;
    logic         ack_almost_full;
    logic         resp_req;
    logic [9:0]   resp_addr;
    logic         vc1_valid;
    logic [127:0] vc1_flit;
    logic         vc1_last;
    logic         vc1_header;
    logic [6:0]   vc1_node;
    logic         vc1_notify;
    logic         pig_ack_valid;
    logic [19:0]  pig_ack_tag;
  } ports_t;

  ports_t original;
  ports_t mutated;

  // Inputs bind by name, so that a port missing here stops the elaboration instead of being left free in
  // each copy.
  mte_responder u_original (
    .*, .rdq_full(original.rdq_full), .rej_full(original.rej_full), .rej_almost_full(original.rej_almost_full),
    .ack_full(original.ack_full), .ack_almost_full(original.ack_almost_full), .resp_req(original.resp_req),
    .resp_addr(original.resp_addr), .vc1_valid(original.vc1_valid), .vc1_flit(original.vc1_flit),
    .vc1_last(original.vc1_last), .vc1_header(original.vc1_header), .vc1_node(original.vc1_node),
    .vc1_notify(original.vc1_notify), .pig_ack_valid(original.pig_ack_valid), .pig_ack_tag(original.pig_ack_tag)
  );

  mte_responder_mutated u_mutated (
    .*, .rdq_full(mutated.rdq_full), .rej_full(mutated.rej_full), .rej_almost_full(mutated.rej_almost_full),
    .ack_full(mutated.ack_full), .ack_almost_full(mutated.ack_almost_full), .resp_req(mutated.resp_req),
    .resp_addr(mutated.resp_addr), .vc1_valid(mutated.vc1_valid), .vc1_flit(mutated.vc1_flit),
    .vc1_last(mutated.vc1_last), .vc1_header(mutated.vc1_header), .vc1_node(mutated.vc1_node),
    .vc1_notify(mutated.vc1_notify), .pig_ack_valid(mutated.pig_ack_valid), .pig_ack_tag(mutated.pig_ack_tag)
  );

  `define SAME(name) assert (u_original.name == u_mutated.name)

  always_comb begin
    // the receive unit pushes only while at most seven acknowledgements are kept, as the environment task proves
    assume (!ack_push || u_original.owed_kept <= 4'd7);

    assert (original == mutated);

    // read queue and store reads
    for (int entry = 0; entry < 4; entry++) begin
      `SAME(read_node[entry]);
      `SAME(read_tag[entry]);
      `SAME(read_source[entry]);
      `SAME(read_length[entry]);
      `SAME(read_target[entry]);
    end
    `SAME(read_head);
    `SAME(read_tail);
    `SAME(read_count);
    `SAME(stream_index);
    `SAME(unstreamed);
    `SAME(granted);
    `SAME(stream_left);
    `SAME(ahead_count);
    `SAME(stream_addr);

    // reject queue
    `SAME(reject_head);
    `SAME(reject_tail);
    `SAME(reject_count);
    `SAME(g_reject[0].node);
    `SAME(g_reject[0].tag);
    `SAME(g_reject[0].reason);
    `SAME(g_reject[0].ring);
    `SAME(g_reject[0].session);
    `SAME(g_reject[0].credits);
    `SAME(g_reject[0].u_entry_gate.u_icg.enabled);
    `SAME(g_reject[1].node);
    `SAME(g_reject[1].tag);
    `SAME(g_reject[1].reason);
    `SAME(g_reject[1].ring);
    `SAME(g_reject[1].session);
    `SAME(g_reject[1].credits);
    `SAME(g_reject[1].u_entry_gate.u_icg.enabled);
    `SAME(g_reject[2].node);
    `SAME(g_reject[2].tag);
    `SAME(g_reject[2].reason);
    `SAME(g_reject[2].ring);
    `SAME(g_reject[2].session);
    `SAME(g_reject[2].credits);
    `SAME(g_reject[2].u_entry_gate.u_icg.enabled);
    `SAME(g_reject[3].node);
    `SAME(g_reject[3].tag);
    `SAME(g_reject[3].reason);
    `SAME(g_reject[3].ring);
    `SAME(g_reject[3].session);
    `SAME(g_reject[3].credits);
    `SAME(g_reject[3].u_entry_gate.u_icg.enabled);

    // read-ahead buffer
    `SAME(ahead_filled);
    `SAME(head_filled);
    `SAME(read_pointer);
    `SAME(fill_pointer);
    `SAME(g_ahead[0].flit);
    `SAME(g_ahead[0].u_entry_gate.u_icg.enabled);
    `SAME(g_ahead[1].flit);
    `SAME(g_ahead[1].u_entry_gate.u_icg.enabled);
    `SAME(g_ahead[2].flit);
    `SAME(g_ahead[2].u_entry_gate.u_icg.enabled);
    `SAME(g_ahead[3].flit);
    `SAME(g_ahead[3].u_entry_gate.u_icg.enabled);

    // link and notify packets
    `SAME(choice);
    `SAME(header_node);
    `SAME(in_payload);
    `SAME(packet_left);
    `SAME(head_final);
    `SAME(prefer_short);
    `SAME(due);
    `SAME(due_node);
    `SAME(due_taken);
    `SAME(notify_pause);

    // owed acknowledgements
    // An entry at or above the count is free. The mutant also writes a pushed acknowledgement into the last
    // entry, which is then either free or the entry that the push fills anyway, so the entries agree only below
    // the count.
    `SAME(owed_count);
    `SAME(owed_removed);
    `SAME(owed_aged);
    assert (u_original.owed_count <= 4'd8);
    assert ((u_original.owed_removed & (u_original.owed_removed - 1'b1)) == '0);
    assert (!u_original.owed_aged || u_original.owed_count != '0);
    for (int entry = 0; entry < 8; entry++) begin
      assert (!u_original.owed_removed[entry] || 4'(entry) < u_original.owed_count);
      if (4'(entry) < u_original.owed_count) begin
        `SAME(owed_node[entry]);
        `SAME(owed_tag[entry]);
        `SAME(owed_age[entry]);
      end
    end
  end

endmodule
