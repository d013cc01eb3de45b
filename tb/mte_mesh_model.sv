`timescale 1ns / 1ps

package mte_mesh_pkg;
  import mte_ref_pkg::*;

  localparam int ANSWER = 0;
  localparam int LOSE = 1;
  localparam int HOLD = 2;
  localparam int BUSY = 3;
  localparam int NO_ROOM = 4;
  localparam int SETTLED = 150;
  localparam int LOCAL_QUIET = 2000;

  // a packet from the router into the quad
  class mte_item;
    int vc;
    int kind;
    int remote;
    int target;
    int tag;
    logic [127:0] flits[$];
    bit piggyback = 1;
    bit filled = 0;
    bit raw = 0;
    int hold_after = -1;
    bit released = 0;
    int fixed_reason = 0;
    int sent = 0;
    longint first_cycle = 0;
    int stale_answers = 0;
    bit credit_effect = 0;
    int ring;
    int session;
    int len;
    int src_addr;
    int tgt_addr;
    bit allow_busy = 0;
    bit measure = 0;
    mte_note note;
    int rdata_offset;
    longint last_cycle = 0;
  endclass

  // a request of a remote node to one of the engines, waiting for its answer
  class mte_request;
    int remote;
    int engine;
    int kind;
    int tag;
    int ring;
    int session;
    int len;
    int tgt_addr;
    int reason;
    bit allow_busy;
    bit allow_cut;
    int received = 0;
    longint stored_cycle = 0;
    int notify_delay = 0;
    longint cut_cycle = -1;
    bit cut_started = 0;
    logic [127:0] data[$];
    logic [127:0] mask[$];
  endclass

  // a NOTIFY from an engine as the mesh saw it
  class mte_notice;
    longint cycle;
    int target;
    bit ack;
    bit credit;
    int ring;
  endclass

  // an answer that a remote node keeps back until the test releases it
  class mte_held;
    int engine;
    int tag;
    mte_item item;
    mte_note note;
  endclass

  class mte_stream;
    int engine;
    int ring;
    int len;
    int remaining;
    bit measure;
  endclass

  class mte_remote;
    int node;
    int epoch;
    int seq = 0;
    int notify_wait = 40;
    int first_split = 16;
    int ring_size[16];
    int ring_session[16];
    int ring_producer[16];
    bit ring_enable[16];
    int ring_unreturned[16];
    int owed_credit[16];
    longint owed_since[16];
    bit hold_credits = 0;
    int owed_ack[4][$];
    longint ack_since[4][$];
    int dest_credits[int];
    int dest_session[int];
    int dest_size[int];
    int policy[$];
    mte_held held[$];
    mte_stream streams[$];

    function new(int node, int epoch);
      this.node = node;
      this.epoch = epoch;
      for (int r = 0; r < 16; r++) begin
        ring_size[r] = 0;
        ring_session[r] = 0;
        ring_producer[r] = 0;
        ring_enable[r] = 0;
        ring_unreturned[r] = 0;
        owed_credit[r] = 0;
        owed_since[r] = 0;
      end
    endfunction

    function int next_tag();
      int tag;
      tag = ((epoch & 'hF) << 16) | (seq & 'hFFFF);
      seq++;
      return tag;
    endfunction

    function int next_policy();
      if (policy.size() == 0)
        return ANSWER;
      return policy.pop_front();
    endfunction

    // the engines are gone after rst_n: forget what they owed and were owed
    function void forget_engines();
      for (int e = 0; e < 4; e++) begin
        owed_ack[e].delete();
        ack_since[e].delete();
      end
      for (int r = 0; r < 16; r++) begin
        owed_credit[r] = 0;
        ring_unreturned[r] = 0;
        ring_enable[r] = 0;
      end
      dest_credits.delete();
      dest_session.delete();
      dest_size.delete();
      streams.delete();
      policy.delete();
    endfunction
  endclass

  // the router and the remote nodes beyond it
  class mte_router;
    int depth = 8;
    int return_latency = 2;
    int quad_depth = 8;

    mte_item txq[2][$];
    mte_item raw_q[$];
    mte_remote remotes[$];
    mte_request requests[int];

    longint cycle = 0;
    bit active = 0;
    longint active_since = 0;
    longint inactive_since = 0;
    int credits[2];
    longint credit_total[2];
    longint sent_total[2];
    longint given[2];
    longint got[2];
    longint return_due[2][$];
    int return_pending[2];
    int announce_left = 0;
    logic [127:0] rx_buf[2][$];
    bit rx_open[2];
    longint rx_start[2];
    int last_vc = 1;
    bit reset_cut = 0;
    bit abort_uncertain = 0;
    int cut_packets = 0;
    int packets_from_quad = 0;
    int packets_to_quad = 0;
    int link_ups = 0;
    longint first_flit_cycle = 0;
    longint measure_tx[$];
    longint measure_rx[$];
    int measure_tx_len[$];
    int measure_rx_len[$];
    int measure_engine = 0;
    int measure_remote = -1;
    longint vc0_stall = 0;
    longint vc0_busy = 0;
    int busy_rejects = 0;
    int rdata_packets = 0;
    int notify_acks[4];
    int notify_credits[4];
    longint notify_cycle[4];
    longint notify_prior[4];
    mte_notice notices[4][$];
    mte_notice requests_seen[4][$];
    longint flit_cycle = 0;
    longint prior_flit_cycle = 0;
    longint vc1_short_cycle = 0;
    longint request_cycle[4];
    longint rdata_start[4];
    longint ack_cycle[int];
    bit hold_returns[2];

    bit peer_up = 0;
    bit peer_driven = 0;
    bit out_valid = 0;
    bit out_vc = 0;
    bit out_last = 0;
    logic [127:0] out_flit = 0;
    logic [1:0] out_credit = 0;

    function new();
      for (int vc = 0; vc < 2; vc++) begin
        credits[vc] = 0;
        credit_total[vc] = 0;
        sent_total[vc] = 0;
        given[vc] = 0;
        got[vc] = 0;
        return_pending[vc] = 0;
        rx_open[vc] = 0;
      end
      for (int e = 0; e < 4; e++) begin
        notify_acks[e] = 0;
        notify_credits[e] = 0;
        notify_cycle[e] = 0;
        notify_prior[e] = 0;
        request_cycle[e] = 0;
        rdata_start[e] = 0;
      end
      for (int vc = 0; vc < 2; vc++)
        hold_returns[vc] = 0;
    endfunction

    function mte_remote remote(int node);
      foreach (remotes[i])
        if (remotes[i].node == node)
          return remotes[i];
      return null;
    endfunction

    function mte_remote add_remote(int node, int epoch);
      mte_remote r;
      r = new(node, epoch);
      remotes.push_back(r);
      return r;
    endfunction

    function int request_key(int node, int tag);
      return (node << 20) | tag;
    endfunction

    function int engine_index(int node);
      int e;
      e = model.engine_of(node);
      if (e < 0 || model.eng[e].node_id != node)
        return -1;
      return e;
    endfunction

    function int packet_length(logic [127:0] h);
      case (header_kind(h))
        KIND_WRITE: return 1 + field(h, 40, 30);
        KIND_RDATA: return 1 + field(h, 38, 34);
        default: return 1;
      endcase
    endfunction

    function bit flits_match(logic [127:0] seen, logic [127:0] expected, logic [127:0] mask);
      return ((seen ^ expected) & mask) == 0;
    endfunction

    // link state
    function void activate();
      active = 1;
      active_since = cycle;
      link_ups++;
      announce_left = depth;
      for (int vc = 0; vc < 2; vc++) begin
        credits[vc] = 0;
        credit_total[vc] = 0;
        sent_total[vc] = 0;
        given[vc] = 0;
        got[vc] = 0;
        return_due[vc].delete();
        return_pending[vc] = 0;
        rx_open[vc] = 0;
        rx_buf[vc].delete();
      end
      first_flit_cycle = 0;
    endfunction

    function void deactivate();
      mte_item item;
      active = 0;
      inactive_since = cycle;
      for (int vc = 0; vc < 2; vc++) begin
        if (rx_open[vc])
          cut_from_quad(rx_buf[vc]);
        rx_open[vc] = 0;
        rx_buf[vc].delete();
        if (txq[vc].size() > 0 && txq[vc][0].sent > 0) begin
          item = txq[vc].pop_front();
          cut_to_quad(item);
        end
        credits[vc] = 0;
        return_due[vc].delete();
        return_pending[vc] = 0;
      end
      announce_left = 0;
    endfunction

    // a packet from an engine cut by the link loss; its slot can only time out
    function void cut_from_quad(logic [127:0] flits[$]);
      int e;
      mte_txpkt packet;
      if (reset_cut)
        return;
      cut_packets++;
      model.mesh_abort++;
      e = engine_index(header_source(flits[0]));
      if (e < 0) begin
        fail("cut packet from a node outside the quad");
        return;
      end
      if (model.expect_tx[e].size() == 0) begin
        fail($sformatf("engine %0d sent an unexpected packet, cut by the link loss", e));
        return;
      end
      packet = model.expect_tx[e].pop_front();
      if (header_kind(flits[0]) != packet.kind || header_target(flits[0]) != packet.target)
        fail($sformatf("engine %0d cut packet header %h does not match the descriptor", e, flits[0]));
      packet.note.status = 4;
    endfunction

    // a packet to an engine cut by the link loss; the spine closes it with abort
    function void cut_to_quad(mte_item item);
      int e;
      bit started;
      mte_request request;
      if (reset_cut)
        return;
      e = engine_index(item.target);
      if (e < 0)
        return;
      started = cycle - item.first_cycle >= 8;
      if (!started)
        abort_uncertain = 1;
      if (item.kind == KIND_WRITE) begin
        if (!requests.exists(request_key(item.remote, item.tag)))
          return;
        request = requests[request_key(item.remote, item.tag)];
        request.reason = 7;
        request.allow_cut = !started;
        request.cut_cycle = cycle;
        request.cut_started = started;
        if (started) begin
          model.mesh_abort++;
          model.eng[e].reject++;
        end
      end else if (item.kind == KIND_RDATA && item.note != null) begin
        if (started)
          model.mesh_abort++;
        item.note.status = 5;
        for (int i = 0; i < item.len; i++)
          model.eng[e].known[(item.tgt_addr + i) % STORE_FLITS] = '0;
      end
    endfunction

    // engine packets for the mesh that the spine drops while the link is inactive
    // the drop is not seen at the ports, so a packet is taken as dropped once the link has stayed down
    // for 40 cycles after it was posted, and an answer once it has stayed down well past its due cycle
    function void drop_while_down();
      longint since;
      longint due;
      int keys[$];
      mte_request request;
      for (int e = 0; e < 4; e++)
        while (model.expect_tx[e].size() > 0) begin
          since = model.expect_tx[e][0].queued > inactive_since ? model.expect_tx[e][0].queued : inactive_since;
          if (cycle - since < 40)
            break;
          model.drop_for_mesh(e);
        end

      // the REJECT of a cut WRITE, and an acknowledgement that would have left in a NOTIFY
      foreach (requests[key]) begin
        request = requests[key];
        if (request.kind != KIND_WRITE)
          continue;
        if (request.cut_cycle >= 0) begin
          if (cycle - request.cut_cycle >= 20) begin
            if (request.cut_started)
              model.mesh_drop++;
            keys.push_back(key);
          end
        end else if (request.reason == 0 && request.stored_cycle > 0) begin
          due = request.stored_cycle + request.notify_delay;
          if (inactive_since + 2 <= due && cycle >= due + 40) begin
            model.mesh_drop++;
            keys.push_back(key);
          end
        end
      end
      foreach (keys[i])
        requests.delete(keys[i]);
    endfunction

    // header fields that the engines must act on
    function void fill_header(mte_item item);
      mte_remote peer;
      int e;
      logic [127:0] h;
      if (item.filled)
        return;
      item.filled = 1;
      peer = remote(item.remote);
      e = engine_index(item.target);
      h = item.flits[0];
      if (item.piggyback && peer != null && e >= 0) begin
        if (peer.owed_ack[e].size() > 0) begin
          h = with_ack(h, peer.owed_ack[e].pop_front());
          void'(peer.ack_since[e].pop_front());
        end
        if (!peer.hold_credits)
          for (int r = 0; r < 16; r++)
            if (peer.owed_credit[r] > 0 && peer.ring_producer[r] == item.target) begin
              h = with_credit(h, r, peer.ring_session[r], peer.owed_credit[r]);
              peer.owed_credit[r] = 0;
              item.credit_effect = 1;
              break;
            end
      end
      item.flits[0] = h;
    endfunction

    // the header reaches an engine: its credit field and stale answers take effect there
    function void header_effects(mte_item item);
      int e;
      logic [127:0] h;
      int kind;
      h = item.flits[0];
      kind = header_kind(h);
      if (model.engine_of(item.target) < 0)
        return;
      e = engine_index(item.target);
      if (e < 0 || kind < KIND_WRITE || kind > KIND_NOTIFY)
        return;
      model.eng[e].stale += item.stale_answers;
      if (h[68] && item.credit_effect) begin
        model.eng[e].apply_credit(item.remote, field(h, 67, 64), field(h, 63, 60), field(h, 59, 49));
        model.process(e);
      end
      if (kind == KIND_REJECT && item.stale_answers == 0) begin
        if (field(h, 37, 27) != 0) begin
          model.eng[e].apply_credit(item.remote, field(h, 45, 42), field(h, 41, 38), field(h, 37, 27));
          model.process(e);
        end else begin
          model.eng[e].drop_slack++;
        end
      end
    endfunction

    // a WRITE is answered from its header on, so its record starts at the header
    function void launch_request(mte_item item);
      int e;
      mte_request request;
      e = engine_index(item.target);
      if (item.raw || item.kind != KIND_WRITE || e < 0 || model.engine_of(item.target) < 0)
        return;
      request = new();
      request.remote = item.remote;
      request.engine = e;
      request.kind = KIND_WRITE;
      request.tag = item.tag;
      request.ring = item.ring;
      request.session = item.session;
      request.len = item.len;
      request.reason = -1;
      requests[request_key(item.remote, item.tag)] = request;
    endfunction

    // predictions once the last flit of a packet has entered the quad
    function void finish_item(mte_item item);
      int e;
      int t;
      int reason;
      mte_request request;
      logic [127:0] masks[$];
      packets_to_quad++;
      if (item.raw) begin
        model.mesh_drop++;
        return;
      end
      t = model.engine_of(item.target);
      if (t < 0) begin
        model.mesh_drop++;
        return;
      end
      e = engine_index(item.target);
      if (e < 0) begin
        model.eng[t].drop++;
        return;
      end
      if (item.kind < KIND_WRITE || item.kind > KIND_NOTIFY) begin
        model.eng[e].drop++;
        return;
      end
      if (item.kind == KIND_WRITE) begin
        if (!requests.exists(request_key(item.remote, item.tag)))
          return;
        request = requests[request_key(item.remote, item.tag)];
        for (int i = 0; i < item.flits.size(); i++)
          masks.push_back('1);
        reason = item.fixed_reason;
        if (reason == 0)
          reason = model.deposit(e, item.remote, item.ring, item.session, item.flits, masks);
        if (reason != 0)
          model.eng[e].reject++;
        request.reason = reason;
        request.stored_cycle = cycle;
        request.notify_delay = model.eng[e].notify_delay;
      end else if (item.kind == KIND_READ) begin
        request = new();
        request.remote = item.remote;
        request.engine = e;
        request.kind = KIND_READ;
        request.tag = item.tag;
        request.len = item.len;
        request.tgt_addr = item.tgt_addr;
        request.allow_busy = item.allow_busy;
        request.reason = (item.src_addr + item.len > STORE_FLITS) ? 2 : 0;
        if (request.reason != 0)
          model.eng[e].reject++;
        for (int i = 0; i < item.len && request.reason == 0; i++) begin
          request.data.push_back(model.eng[e].store[item.src_addr + i]);
          request.mask.push_back(model.eng[e].known[item.src_addr + i]);
        end
        requests[request_key(item.remote, item.tag)] = request;
      end
    endfunction

    // packets from the quad
    function void take_ack(mte_remote peer, int e, int tag);
      int key;
      mte_request request;
      key = request_key(peer.node, tag);
      if (!requests.exists(key)) begin
        fail($sformatf("engine %0d acknowledged unknown tag %h of node %0d", e, tag, peer.node));
        return;
      end
      request = requests[key];
      ack_cycle[key] = cycle;
      if (request.kind != KIND_WRITE || request.engine != e)
        fail($sformatf("acknowledgement of tag %h from engine %0d does not answer a WRITE to it", tag, e));
      else if (request.reason < 0)
        fail($sformatf("engine %0d acknowledged tag %h before its last flit", e, tag));
      else if (request.reason != 0)
        fail($sformatf("engine %0d acknowledged tag %h, reject %0d expected", e, tag, request.reason));
      requests.delete(key);
    endfunction

    // a NOTIFY leaves only to carry an acknowledgement or credits that have waited NOTIFY_DELAY
    function void check_notify(mte_remote peer, int e, logic [127:0] h);
      int key;
      int ring;
      int limit;
      bit waited;
      mte_request request;
      waited = 0;

      // owed credits of the node ride with it, due or not
      if (!h[68] && !request_pending(e, peer.node) && settled(e))
        for (ring = 0; ring < 16; ring++)
          if (model.eng[e].owed_remote[ring] > 0 && model.eng[e].rings[ring].producer == peer.node
            && cycle - model.eng[e].owed_freed[ring] >= SETTLED && active_since < model.eng[e].owed_freed[ring]) begin
            fail($sformatf("engine %0d NOTIFY to node %0d leaves without the %0d credits of ring %0d owed for %0d cycles: %h",
            e, peer.node, model.eng[e].owed_remote[ring], ring, cycle - model.eng[e].owed_freed[ring], h));
            break;
          end

      if (h[89]) begin
        key = request_key(peer.node, field(h, 88, 69));
        if (!requests.exists(key))
          return;
        request = requests[key];
        limit = request.notify_delay < model.eng[e].notify_delay ? request.notify_delay : model.eng[e].notify_delay;
        if (request.stored_cycle > 0 && cycle - request.stored_cycle >= limit)
          waited = 1;
      end
      if (h[68]) begin
        ring = field(h, 67, 64);
        limit = model.eng[e].owed_wait[ring] < model.eng[e].notify_delay ? model.eng[e].owed_wait[ring] : model.eng[e].notify_delay;
        if (model.eng[e].owed_remote[ring] > 0 && cycle - model.eng[e].owed_since[ring] >= limit)
          waited = 1;
      end
      if (!h[89] && !h[68])
        fail($sformatf("engine %0d NOTIFY to node %0d carries neither an acknowledgement nor credits", e, peer.node));
      else if (!waited)
        fail($sformatf("engine %0d NOTIFY to node %0d carries nothing that has waited NOTIFY_DELAY %0d: %h", e, peer.node, model.eng[e].notify_delay, h));
    endfunction

    // a WRITE or READ to the node not seen yet, whose header may have taken the credits and be overtaken on VC1
    function bit request_pending(int e, int node);
      foreach (model.expect_tx[e][i])
        if (model.expect_tx[e][i].target == node)
          return 1;
      return 0;
    endfunction

    // a NOTIFY that leaves the engine crosses the quad within SETTLED cycles unless VC1 credits ran out or
    // it queued behind a packet for another engine at the spine input, which the ports do not show
    function bit settled(int e);
      return active && cycle - active_since > SETTLED && cycle - vc1_short_cycle > SETTLED && cycle - model.eng[e].local_cycle > LOCAL_QUIET;
    endfunction

    function void take_credit(mte_remote peer, int e, int ring, int session, int count);
      int key;
      key = model.eng[e].node_id * 16 + ring;
      if (!peer.dest_credits.exists(key) || peer.dest_session[key] != session) begin
        fail($sformatf("engine %0d returned %0d credits of ring %0d session %0d that node %0d does not hold", e, count, ring, session, peer.node));
        return;
      end
      if (count > model.eng[e].owed_remote[ring])
        fail($sformatf("engine %0d returned %0d credits of ring %0d, %0d were freed", e, count, ring, model.eng[e].owed_remote[ring]));
      model.eng[e].owed_remote[ring] -= count;
      peer.dest_credits[key] += count;
      if (peer.dest_credits[key] > peer.dest_size[key])
        fail($sformatf("node %0d holds %0d credits for ring %0d of engine %0d, size %0d", peer.node, peer.dest_credits[key], ring, e, peer.dest_size[key]));
    endfunction

    function void queue_reject(mte_remote peer, int e, int tag, int reason, int ring, int session, int credits_back);
      mte_item item;
      item = new();
      item.vc = 1;
      item.kind = KIND_REJECT;
      item.remote = peer.node;
      item.target = model.eng[e].node_id;
      item.flits.push_back(header_reject(item.target, peer.node, tag, reason, ring, session, credits_back));
      txq[1].push_back(item);
    endfunction

    function void remote_write(mte_remote peer, int e, logic [127:0] flits[$], mte_txpkt packet);
      logic [127:0] h;
      int ring;
      int session;
      int len;
      int reason;
      int mode;
      mte_held held;
      h = flits[0];
      ring = field(h, 48, 45);
      session = field(h, 44, 41);
      len = field(h, 40, 30);
      if (ring != packet.ring || session != packet.session || len != packet.len)
        fail($sformatf("engine %0d WRITE ring %0d session %0d length %0d, expected %0d %0d %0d", e, ring, session, len, packet.ring, packet.session, packet.len));
      if (h[29:0] != 0)
        fail($sformatf("engine %0d WRITE header bits 29:0 not zero: %h", e, h));
      for (int i = 0; i < len && i < packet.payload.size(); i++)
        if (!flits_match(flits[i + 1], packet.payload[i], packet.payload_mask[i]))
          fail($sformatf("engine %0d WRITE payload flit %0d is %h, expected %h", e, i, flits[i + 1], packet.payload[i]));
      reason = 0;
      if (!peer.ring_enable[ring])
        reason = 3;
      else if (peer.ring_producer[ring] != model.eng[e].node_id)
        reason = 4;
      else if (peer.ring_session[ring] != session)
        reason = 5;
      else if (peer.ring_unreturned[ring] + len + 1 > peer.ring_size[ring]) begin
        fail($sformatf("engine %0d overran its credits for ring %0d of node %0d", e, ring, peer.node));
        reason = 6;
      end
      mode = peer.next_policy();
      if (reason == 0 && mode == NO_ROOM)
        reason = 6;
      if (reason != 0) begin
        queue_reject(peer, e, header_tag(h), reason, ring, session, len + 1);
        packet.note.status = 8 + reason;
        return;
      end
      peer.ring_unreturned[ring] += len + 1;
      case (mode)
        LOSE: packet.note.status = 4;
        HOLD: begin
          held = new();
          held.engine = e;
          held.tag = header_tag(h);
          held.note = packet.note;
          peer.held.push_back(held);
        end
        default: begin
          peer.owed_ack[e].push_back(header_tag(h));
          peer.ack_since[e].push_back(cycle);
          packet.note.status = 0;
        end
      endcase
      // the remote node reads its ring at once
      if (mode != LOSE) begin
        peer.ring_unreturned[ring] -= len + 1;
        if (peer.owed_credit[ring] == 0)
          peer.owed_since[ring] = cycle;
        peer.owed_credit[ring] += len + 1;
      end
    endfunction

    function mte_item rdata_item(mte_remote peer, int e, int tag, int tgt_addr, int src_addr, int count, bit final_packet);
      mte_item item;
      item = new();
      item.vc = 1;
      item.kind = KIND_RDATA;
      item.remote = peer.node;
      item.target = model.eng[e].node_id;
      item.tag = tag;
      item.tgt_addr = tgt_addr;
      item.len = count;
      item.flits.push_back(header_rdata(item.target, peer.node, tag, tgt_addr, count, final_packet));
      for (int i = 0; i < count; i++)
        item.flits.push_back(remote_data(peer.node, src_addr + i));
      return item;
    endfunction

    function void remote_read(mte_remote peer, int e, logic [127:0] h, mte_txpkt packet);
      int src_addr;
      int len;
      int tgt_addr;
      int mode;
      int offset;
      int count;
      mte_item item;
      mte_held held;
      src_addr = field(h, 48, 39);
      len = field(h, 38, 28);
      tgt_addr = field(h, 27, 18);
      if (src_addr != packet.src_addr || len != packet.len || tgt_addr != packet.tgt_addr)
        fail($sformatf("engine %0d READ %0d+%0d to %0d, expected %0d+%0d to %0d", e, src_addr, len, tgt_addr, packet.src_addr, packet.len, packet.tgt_addr));
      if (h[17:0] != 0)
        fail($sformatf("engine %0d READ header bits 17:0 not zero: %h", e, h));
      mode = peer.next_policy();
      if (mode == BUSY) begin
        queue_reject(peer, e, header_tag(h), 1, 0, 0, 0);
        packet.note.status = 9;
        return;
      end
      if (src_addr + len > STORE_FLITS) begin
        queue_reject(peer, e, header_tag(h), 2, 0, 0, 0);
        packet.note.status = 10;
        return;
      end
      if (mode == LOSE) begin
        packet.note.status = 4;
        return;
      end
      offset = 0;
      while (offset < len) begin
        count = (offset == 0) ? peer.first_split : 16;
        if (count > len - offset)
          count = len - offset;
        item = rdata_item(peer, e, header_tag(h), tgt_addr + offset, src_addr + offset, count, offset + count == len);
        item.note = packet.note;
        item.rdata_offset = offset;
        if (mode == HOLD) begin
          held = new();
          held.engine = e;
          held.tag = header_tag(h);
          held.item = item;
          held.note = packet.note;
          peer.held.push_back(held);
        end else begin
          txq[1].push_back(item);
        end
        offset += count;
      end
      if (mode != HOLD) begin
        for (int i = 0; i < len; i++)
          model.eng[e].write_flit(tgt_addr + i, remote_data(peer.node, src_addr + i), '1);
        packet.note.status = 0;
      end
    endfunction

    function void engine_rdata(mte_remote peer, int e, logic [127:0] flits[$]);
      logic [127:0] h;
      int key;
      int count;
      int tgt_addr;
      mte_request request;
      h = flits[0];
      key = request_key(peer.node, header_tag(h));
      rdata_packets++;
      if (!requests.exists(key)) begin
        fail($sformatf("engine %0d RDATA with unknown tag %h for node %0d", e, header_tag(h), peer.node));
        return;
      end
      request = requests[key];
      count = field(h, 38, 34);
      tgt_addr = field(h, 48, 39);
      if (request.kind != KIND_READ || request.engine != e || request.reason != 0) begin
        fail($sformatf("engine %0d RDATA for tag %h that expects no data", e, header_tag(h)));
        requests.delete(key);
        return;
      end
      if (h[32:0] != 0)
        fail($sformatf("engine %0d RDATA header bits 32:0 not zero: %h", e, h));
      if (count < 1 || count > 16)
        fail($sformatf("engine %0d RDATA of %0d payload flits", e, count));
      if (tgt_addr != (request.tgt_addr + request.received) % STORE_FLITS)
        fail($sformatf("engine %0d RDATA target %0d, expected %0d", e, tgt_addr, request.tgt_addr + request.received));
      for (int i = 0; i < count && request.received + i < request.len; i++)
        if (!flits_match(flits[i + 1], request.data[request.received + i], request.mask[request.received + i]))
          fail($sformatf("engine %0d RDATA flit %0d is %h, expected %h", e, request.received + i, flits[i + 1], request.data[request.received + i]));
      request.received += count;
      if (request.received > request.len)
        fail($sformatf("engine %0d RDATA beyond the READ length %0d", e, request.len));
      if (h[33] != (request.received >= request.len))
        fail($sformatf("engine %0d RDATA final bit %0d after %0d of %0d flits", e, h[33], request.received, request.len));
      if (request.received >= request.len)
        requests.delete(key);
    endfunction

    function void engine_reject(mte_remote peer, int e, logic [127:0] h);
      int key;
      int reason;
      int back;
      int dest;
      mte_request request;
      key = request_key(peer.node, header_tag(h));
      if (!requests.exists(key)) begin
        fail($sformatf("engine %0d REJECT with unknown tag %h for node %0d", e, header_tag(h), peer.node));
        return;
      end
      request = requests[key];
      reason = field(h, 48, 46);
      back = field(h, 37, 27);
      if (h[26:0] != 0)
        fail($sformatf("engine %0d REJECT header bits 26:0 not zero: %h", e, h));
      if (request.kind == KIND_WRITE && request.reason < 0) begin
        request.reason = model.write_reason(e, peer.node, request.ring, request.session, request.len);
        if (request.reason != 0)
          model.eng[e].reject++;
      end
      if (request.kind == KIND_READ && reason == 1 && request.allow_busy && request.reason == 0) begin
        busy_rejects++;
        model.eng[e].reject++;
      end else if (reason != request.reason) begin
        fail($sformatf("engine %0d REJECT reason %0d for tag %h, expected %0d", e, reason, header_tag(h), request.reason));
      end
      if (request.kind == KIND_WRITE) begin
        if (field(h, 45, 42) != request.ring || field(h, 41, 38) != request.session || back != request.len + 1)
          fail($sformatf("engine %0d REJECT returns ring %0d session %0d credits %0d, expected %0d %0d %0d", e, field(h, 45, 42), field(h, 41, 38), back, request.ring, request.session, request.len + 1));
        dest = model.eng[e].node_id * 16 + field(h, 45, 42);
        if (peer.dest_credits.exists(dest) && peer.dest_session[dest] == field(h, 41, 38))
          peer.dest_credits[dest] += back;
      end else if (back != 0) begin
        fail($sformatf("engine %0d REJECT of a READ returns %0d credits", e, back));
      end
      requests.delete(key);
    endfunction

    function void check_tag(int e, int tag, mte_txpkt packet);
      mte_engine_model m;
      int seq;
      m = model.eng[e];
      seq = tag & 'hFFFF;
      if (m.epoch_known && (tag >> 16) != m.epoch)
        fail($sformatf("engine %0d tag epoch %0d, EPOCH reads %0d", e, tag >> 16, m.epoch));
      if (!m.seq_known) begin
        m.seq_known = 1;
        m.seq_base = (seq - packet.seq_index) & 'hFFFF;
      end else if (seq != ((m.seq_base + packet.seq_index) & 'hFFFF)) begin
        fail($sformatf("engine %0d tag sequence %0d, expected %0d", e, seq, (m.seq_base + packet.seq_index) & 'hFFFF));
      end
    endfunction

    function void take_packet(int vc, logic [127:0] flits[$]);
      logic [127:0] h;
      int kind;
      int e;
      mte_remote peer;
      mte_txpkt packet;
      mte_notice notice;
      h = flits[0];
      kind = header_kind(h);
      packets_from_quad++;
      e = engine_index(header_source(h));
      if (e < 0) begin
        fail($sformatf("packet from node %0d on mesh_tx, not an engine of this quad: %h", header_source(h), h));
        return;
      end
      if (vc != ((kind == KIND_WRITE || kind == KIND_READ) ? 0 : 1))
        fail($sformatf("engine %0d kind %0d on VC %0d", e, kind, vc));
      peer = remote(header_target(h));
      if (peer == null) begin
        fail($sformatf("engine %0d packet for node %0d, which the mesh does not have: %h", e, header_target(h), h));
        return;
      end
      if (kind == KIND_NOTIFY)
        check_notify(peer, e, h);
      if (h[89])
        take_ack(peer, e, field(h, 88, 69));
      if (h[68])
        take_credit(peer, e, field(h, 67, 64), field(h, 63, 60), field(h, 59, 49));
      case (kind)
        KIND_WRITE, KIND_READ: begin
          request_cycle[e] = cycle;
          notice = new();
          notice.cycle = cycle;
          notice.target = peer.node;
          notice.ack = h[89];
          notice.credit = h[68];
          notice.ring = field(h, 67, 64);
          requests_seen[e].push_back(notice);
          if (model.expect_tx[e].size() == 0) begin
            fail($sformatf("engine %0d sent an unexpected request %h", e, h));
            return;
          end
          packet = model.expect_tx[e].pop_front();
          if (packet.kind != kind || packet.target != header_target(h)) begin
            fail($sformatf("engine %0d sent kind %0d to %0d, expected kind %0d to %0d", e, kind, header_target(h), packet.kind, packet.target));
            return;
          end
          check_tag(e, header_tag(h), packet);
          if (kind == KIND_WRITE) begin
            if (e == measure_engine && peer.node == measure_remote) begin
              measure_tx.push_back(rx_start[vc]);
              measure_tx_len.push_back(flits.size());
            end
            remote_write(peer, e, flits, packet);
          end else begin
            remote_read(peer, e, h, packet);
          end
        end
        KIND_RDATA: begin
          rdata_start[e] = rx_start[vc];
          engine_rdata(peer, e, flits);
        end
        KIND_REJECT: engine_reject(peer, e, h);
        KIND_NOTIFY: begin
          if (h[109:90] != 0 || h[48:0] != 0)
            fail($sformatf("engine %0d NOTIFY with tag or kind fields set: %h", e, h));

          // an engine's NOTIFY packets leave it three cycles apart or more. The mesh sees that spacing
          // only where neither can have waited in the quad, so the check needs a quiet port with VC1
          // credits before the first, nothing between the two and no recent quad-local traffic
          if (cycle - notify_cycle[e] < 3 && prior_flit_cycle == notify_cycle[e] && notify_cycle[e] - notify_prior[e] > 8
            && notify_cycle[e] - vc1_short_cycle > 8 && notify_cycle[e] - active_since > 8 && cycle - model.eng[e].local_cycle > LOCAL_QUIET)
            fail($sformatf("engine %0d NOTIFY to node %0d %0d cycles after its NOTIFY before", e, peer.node, cycle - notify_cycle[e]));
          notice = new();
          notice.cycle = cycle;
          notice.target = peer.node;
          notice.ack = h[89];
          notice.credit = h[68];
          notice.ring = field(h, 67, 64);
          notices[e].push_back(notice);
          notify_prior[e] = prior_flit_cycle;
          notify_cycle[e] = cycle;
          if (h[89])
            notify_acks[e]++;
          if (h[68])
            notify_credits[e]++;
        end
        default: fail($sformatf("engine %0d sent unknown kind %0d", e, kind));
      endcase
    endfunction

    function void take_flit(int vc, logic [127:0] flit, bit last);
      int length;
      if (!rx_open[vc]) begin
        rx_open[vc] = 1;
        rx_start[vc] = cycle;
        rx_buf[vc].delete();
      end
      rx_buf[vc].push_back(flit);
      length = packet_length(rx_buf[vc][0]);
      if (last && rx_buf[vc].size() != length)
        fail($sformatf("packet on VC %0d ends after %0d flits, header %h", vc, rx_buf[vc].size(), rx_buf[vc][0]));
      if (!last && rx_buf[vc].size() >= length)
        fail($sformatf("packet on VC %0d has no last flit after %0d flits, header %h", vc, rx_buf[vc].size(), rx_buf[vc][0]));
      if (last || rx_buf[vc].size() >= length) begin
        take_packet(vc, rx_buf[vc]);
        rx_open[vc] = 0;
        rx_buf[vc].delete();
      end
    endfunction

    // remote nodes: WRITE streams and NOTIFY packets
    function bit waiting_for(int node, int target);
      for (int vc = 0; vc < 2; vc++)
        foreach (txq[vc][i])
          if (txq[vc][i].remote == node && txq[vc][i].target == target && txq[vc][i].sent == 0 && txq[vc][i].piggyback)
            return 1;
      return 0;
    endfunction

    function int unlaunched(int vc);
      int n;
      n = 0;
      foreach (txq[vc][i])
        if (txq[vc][i].sent == 0)
          n++;
      return n;
    endfunction

    function mte_item write_item(mte_remote peer, int e, int ring, int len);
      mte_item item;
      int key;
      item = new();
      key = model.eng[e].node_id * 16 + ring;
      item.vc = 0;
      item.kind = KIND_WRITE;
      item.remote = peer.node;
      item.target = model.eng[e].node_id;
      item.tag = peer.next_tag();
      item.ring = ring;
      item.session = peer.dest_session.exists(key) ? peer.dest_session[key] : 0;
      item.len = len;
      item.flits.push_back(header_write(item.target, peer.node, item.tag, ring, item.session, len));
      for (int i = 0; i < len; i++)
        item.flits.push_back(pattern(peer.node, item.tag, i));
      return item;
    endfunction

    function void remote_tick();
      mte_item item;
      int key;
      mte_stream s;
      foreach (remotes[n]) begin
        foreach (remotes[n].streams[i]) begin
          s = remotes[n].streams[i];
          key = model.eng[s.engine].node_id * 16 + s.ring;
          if (s.remaining > 0 && unlaunched(0) == 0 && rem_credits(remotes[n], key) >= s.len + 1) begin
            item = write_item(remotes[n], s.engine, s.ring, s.len);
            item.measure = s.measure;
            remotes[n].dest_credits[key] -= s.len + 1;
            txq[0].push_back(item);
            s.remaining--;
          end
        end
        for (int e = 0; e < 4; e++) begin
          if (waiting_for(remotes[n].node, model.eng[e].node_id))
            continue;
          if (remotes[n].ack_since[e].size() > 0 && cycle - remotes[n].ack_since[e][0] >= remotes[n].notify_wait) begin
            txq[1].push_back(notify_item(remotes[n], e));
            continue;
          end
          if (remotes[n].hold_credits)
            continue;
          for (int r = 0; r < 16; r++)
            if (remotes[n].owed_credit[r] > 0 && remotes[n].ring_producer[r] == model.eng[e].node_id && cycle - remotes[n].owed_since[r] >= remotes[n].notify_wait) begin
              txq[1].push_back(notify_item(remotes[n], e));
              break;
            end
        end
      end
    endfunction

    function int rem_credits(mte_remote peer, int key);
      if (!peer.dest_credits.exists(key))
        return 0;
      return peer.dest_credits[key];
    endfunction

    function mte_item notify_item(mte_remote peer, int e);
      mte_item item;
      item = new();
      item.vc = 1;
      item.kind = KIND_NOTIFY;
      item.remote = peer.node;
      item.target = model.eng[e].node_id;
      item.flits.push_back(header_notify(item.target, peer.node));
      return item;
    endfunction

    // one flit into the quad
    function bit ready(int vc);
      mte_item item;
      if (txq[vc].size() == 0 || credits[vc] == 0)
        return 0;
      item = txq[vc][0];
      if (item.hold_after >= 0 && item.sent == item.hold_after && !item.released)
        return 0;
      return 1;
    endfunction

    function void send_flit();
      mte_item item;
      int vc;
      bit last;
      out_valid = 0;
      out_vc = 0;
      out_last = 0;
      out_flit = '0;
      if (raw_q.size() > 0) begin
        item = raw_q[0];
        last = item.sent == item.flits.size() - 1;
        out_valid = 1;
        out_vc = 1'(item.vc);
        out_last = last;
        out_flit = item.flits[item.sent];
        item.sent++;
        if (last) begin
          void'(raw_q.pop_front());
          finish_item(item);
        end
        return;
      end
      if (!active)
        return;

      // skip NOTIFY packets that have nothing left to carry
      for (int v = 0; v < 2; v++)
        while (txq[v].size() > 0 && txq[v][0].sent == 0 && credits[v] > 0) begin
          if (txq[v][0].kind == KIND_NOTIFY && txq[v][0].piggyback) begin
            fill_header(txq[v][0]);
            if (!txq[v][0].flits[0][89] && !txq[v][0].flits[0][68]) begin
              void'(txq[v].pop_front());
              continue;
            end
          end
          break;
        end
      if (txq[0].size() > 0 && credits[0] == 0)
        vc0_stall++;
      if (ready(0) && ready(1))
        vc = 1 - last_vc;
      else if (ready(0))
        vc = 0;
      else if (ready(1))
        vc = 1;
      else
        return;
      last_vc = vc;
      item = txq[vc][0];
      if (item.sent == 0) begin
        fill_header(item);
        item.first_cycle = cycle;
        header_effects(item);
        launch_request(item);
        if (first_flit_cycle == 0)
          first_flit_cycle = cycle;
        if (item.measure) begin
          measure_rx.push_back(cycle);
          measure_rx_len.push_back(item.flits.size());
        end
      end
      last = item.sent == item.flits.size() - 1;
      out_valid = 1;
      out_vc = 1'(vc);
      out_last = last;
      out_flit = item.flits[item.sent];
      if (vc == 0)
        vc0_busy++;
      item.sent++;
      credits[vc]--;
      sent_total[vc]++;
      if (last) begin
        item.last_cycle = cycle;
        void'(txq[vc].pop_front());
        finish_item(item);
      end
    endfunction

    function void tick(bit mesh_tx_valid, bit mesh_tx_vc, bit mesh_tx_last, logic [127:0] mesh_tx_flit, logic [1:0] mesh_rx_credit, bit mesh_up, bit rst_n);
      bit up;
      logic [1:0] pulse;
      int vc;
      cycle++;
      model.now = cycle;
      for (int e = 0; e < 4; e++)
        foreach (model.expect_tx[e][i])
          if (model.expect_tx[e][i].queued == 0)
            model.expect_tx[e][i].queued = cycle;
      up = mesh_up && peer_driven;
      if (!up && active) begin
        reset_cut = !rst_n;
        deactivate();
        reset_cut = 0;
      end
      if (up && !active)
        activate();
      if (!active && rst_n)
        drop_while_down();

      // flits from the quad
      if (mesh_tx_valid) begin
        vc = int'(mesh_tx_vc);
        if (!active) begin
          if (cycle - inactive_since > 3)
            fail("mesh_tx_valid while the link is inactive");
        end else begin
          if (given[vc] - got[vc] <= 0)
            fail($sformatf("flit on VC %0d to the router without a credit", vc));
          got[vc]++;
          return_due[vc].push_back(cycle + return_latency);
          prior_flit_cycle = flit_cycle;
          flit_cycle = cycle;
          take_flit(vc, mesh_tx_flit, mesh_tx_last);
        end
      end

      // credits from the quad
      for (int v = 0; v < 2; v++)
        if (mesh_rx_credit[v]) begin
          if (!active) begin
            if (cycle - inactive_since > 3)
              fail($sformatf("mesh_rx_credit[%0d] while the link is inactive", v));
          end else begin
            credits[v]++;
            credit_total[v]++;
            if (credit_total[v] - sent_total[v] > quad_depth)
              fail($sformatf("quad announced more than %0d credits on VC %0d", quad_depth, v));
          end
        end
      if (active && cycle - active_since == 20)
        for (int v = 0; v < 2; v++)
          if (credit_total[v] < quad_depth)
            fail($sformatf("quad announced %0d credits on VC %0d after link-up", credit_total[v], v));

      // credits to the quad
      pulse = 0;
      if (active) begin
        for (int v = 0; v < 2; v++) begin
          while (return_due[v].size() > 0 && return_due[v][0] <= cycle) begin
            return_pending[v]++;
            void'(return_due[v].pop_front());
          end
          if (announce_left > 0) begin
            pulse[v] = 1;
          end else if (return_pending[v] > 0 && !hold_returns[v]) begin
            pulse[v] = 1;
            return_pending[v]--;
          end
          if (pulse[v])
            given[v]++;
        end
        if (announce_left > 0)
          announce_left--;
        if (given[1] - got[1] <= 0)
          vc1_short_cycle = cycle;
      end
      out_credit = pulse;

      remote_tick();
      send_flit();
    endfunction

    // test controls
    function void set_peer_up(bit value);
      peer_up = value;
    endfunction

    function void push(mte_item item);
      txq[item.vc].push_back(item);
    endfunction

    function void push_raw(mte_item item);
      item.raw = 1;
      raw_q.push_back(item);
    endfunction

    function void stream(int node, int e, int ring, int len, int count, bit measure);
      mte_stream s;
      mte_remote peer;
      s = new();
      s.engine = e;
      s.ring = ring;
      s.len = len;
      s.remaining = count;
      s.measure = measure;
      peer = remote(node);
      peer.streams.push_back(s);
    endfunction

    function int streams_left();
      int n;
      n = 0;
      foreach (remotes[i])
        foreach (remotes[i].streams[j])
          n += remotes[i].streams[j].remaining;
      return n;
    endfunction

    // a WRITE of a remote node outside any stream
    function mte_item send_write(int node, int e, int ring, int len);
      mte_item item;
      mte_remote peer;
      int key;
      peer = remote(node);
      item = write_item(peer, e, ring, len);
      key = model.eng[e].node_id * 16 + ring;
      if (peer.dest_credits.exists(key))
        peer.dest_credits[key] -= len + 1;
      txq[0].push_back(item);
      return item;
    endfunction

    function mte_item send_read(int node, int e, int src_addr, int len, int tgt_addr, bit allow_busy);
      mte_item item;
      mte_remote peer;
      peer = remote(node);
      item = new();
      item.vc = 0;
      item.kind = KIND_READ;
      item.remote = node;
      item.target = model.eng[e].node_id;
      item.tag = peer.next_tag();
      item.src_addr = src_addr;
      item.len = len;
      item.tgt_addr = tgt_addr;
      item.allow_busy = allow_busy;
      item.flits.push_back(header_read(item.target, node, item.tag, src_addr, len, tgt_addr));
      txq[0].push_back(item);
      return item;
    endfunction

    // a NOTIFY with fixed fields, used for late and stale answers
    function mte_item send_notify(int node, int target, bit ack, int ack_tag, bit credit, int ring, int session, int count);
      mte_item item;
      item = new();
      item.vc = 1;
      item.kind = KIND_NOTIFY;
      item.remote = node;
      item.target = target;
      item.piggyback = 0;
      item.flits.push_back(header_notify(target, node));
      if (ack)
        item.flits[0] = with_ack(item.flits[0], ack_tag);
      if (credit) begin
        item.flits[0] = with_credit(item.flits[0], ring, session, count);
        item.credit_effect = 1;
      end
      txq[1].push_back(item);
      return item;
    endfunction

    function void setup_ring(int node, int ring, int producer, int session, int size);
      mte_remote peer;
      peer = remote(node);
      peer.ring_enable[ring] = 1;
      peer.ring_producer[ring] = producer;
      peer.ring_session[ring] = session;
      peer.ring_size[ring] = size;
      peer.ring_unreturned[ring] = 0;
      peer.owed_credit[ring] = 0;
    endfunction

    function void setup_dest(int node, int e, int ring, int session, int credits_now, int size);
      mte_remote peer;
      int key;
      peer = remote(node);
      key = model.eng[e].node_id * 16 + ring;
      peer.dest_credits[key] = credits_now;
      peer.dest_session[key] = session;
      peer.dest_size[key] = size;
    endfunction

    function int dest_credits(int node, int e, int ring);
      return rem_credits(remote(node), model.eng[e].node_id * 16 + ring);
    endfunction

    function int outstanding_requests();
      return requests.size();
    endfunction

    function bit idle();
      return txq[0].size() == 0 && txq[1].size() == 0 && raw_q.size() == 0 && !rx_open[0] && !rx_open[1] && streams_left() == 0;
    endfunction

    // every credit given to either side has come back
    function void check_credits_home();
      if (!active)
        return;
      for (int v = 0; v < 2; v++) begin
        if (credit_total[v] - sent_total[v] != quad_depth)
          fail($sformatf("router holds %0d credits on VC %0d at rest, the quad's depth is %0d", credit_total[v] - sent_total[v], v, quad_depth));
        if (given[v] - got[v] + return_pending[v] + return_due[v].size() != depth)
          fail($sformatf("quad holds %0d router credits on VC %0d at rest", given[v] - got[v], v));
      end
    endfunction

    function void forget_engines();
      requests.delete();
      foreach (remotes[i])
        remotes[i].forget_engines();
      for (int v = 0; v < 2; v++) begin
        mte_item keep[$];
        foreach (txq[v][i])
          if (txq[v][i].sent == 0 && !txq[v][i].piggyback)
            keep.push_back(txq[v][i]);
        txq[v] = keep;
      end
    endfunction

    function int figure(int skip, int count);
      int sent;
      int received;
      sent = rate(measure_tx, measure_tx_len, skip, count);
      received = rate(measure_rx, measure_rx_len, skip, count);
      $display("delivery flits per 1000 cycles: %0d sent, %0d received, over %0d packets each way", sent, received, count);
      if (sent == 0 || received == 0)
        fail($sformatf("too few measured packets: %0d sent, %0d received", measure_tx.size(), measure_rx.size()));
      return sent < received ? sent : received;
    endfunction

    // the lower of the two delivery rates of the measured pair, over whole packets
    function int rate(longint starts[$], int lengths[$], int skip, int count);
      longint flits;
      longint span;
      if (starts.size() < skip + count + 1)
        return 0;
      flits = 0;
      for (int i = skip; i < skip + count; i++)
        flits += lengths[i];
      span = starts[skip + count] - starts[skip];
      return int'((flits * 1000) / span);
    endfunction
  endclass
endpackage

module mte_mesh_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mesh_tx_valid,
  input  logic         mesh_tx_vc,
  input  logic         mesh_tx_last,
  input  logic [127:0] mesh_tx_flit,
  output logic [1:0]   mesh_tx_credit,
  output logic         mesh_rx_valid,
  output logic         mesh_rx_vc,
  output logic         mesh_rx_last,
  output logic [127:0] mesh_rx_flit,
  input  logic [1:0]   mesh_rx_credit,
  input  logic         mesh_up,
  output logic         mesh_peer_up
);
  import mte_ref_pkg::*;
  import mte_mesh_pkg::*;

  mte_router router = new();

  initial begin
    mesh_tx_credit = 0;
    mesh_rx_valid = 0;
    mesh_rx_vc = 0;
    mesh_rx_last = 0;
    mesh_rx_flit = '0;
    mesh_peer_up = 0;
  end

  always @(posedge clk) begin
    router.tick(mesh_tx_valid, mesh_tx_vc, mesh_tx_last, mesh_tx_flit, mesh_rx_credit, mesh_up, rst_n);
    mesh_rx_valid <= router.out_valid;
    mesh_rx_vc <= router.out_vc;
    mesh_rx_last <= router.out_last;
    mesh_rx_flit <= router.out_flit;
    mesh_tx_credit <= router.out_credit;
    mesh_peer_up <= router.peer_up;
    router.peer_driven = router.peer_up;
  end
endmodule
