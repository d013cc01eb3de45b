`timescale 1ns / 1ps

package mte_ref_pkg;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_RDATA = 3;
  localparam int KIND_REJECT = 4;
  localparam int KIND_NOTIFY = 5;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;

  localparam int STORE_FLITS = 1024;
  localparam int PENDING = -1;

  localparam int REG_NODE_ID = 'h00;
  localparam int REG_ENGINE_CTRL = 'h01;
  localparam int REG_EPOCH = 'h02;
  localparam int REG_STALE_COUNT = 'h03;
  localparam int REG_REJECT_COUNT = 'h04;
  localparam int REG_DROP_COUNT = 'h05;
  localparam int REG_TIMEOUT = 'h06;
  localparam int REG_NOTIFY_DELAY = 'h07;
  localparam int REG_STATUS = 'h08;
  localparam int REG_DESC_HEAD = 'h10;
  localparam int REG_DESC_TAIL = 'h11;
  localparam int REG_CQ_HEAD = 'h12;
  localparam int REG_CQ_TAIL = 'h13;
  localparam int REG_IRQ_ENABLE = 'h14;

  function automatic int reg_ring_base(int r);
    return 'h20 + 4 * r;
  endfunction

  function automatic int reg_ring_ctrl(int r);
    return 'h21 + 4 * r;
  endfunction

  function automatic int reg_ring_head(int r);
    return 'h22 + 4 * r;
  endfunction

  function automatic int reg_ring_tail(int r);
    return 'h23 + 4 * r;
  endfunction

  function automatic int reg_dest_cfg(int d);
    return 'h60 + 2 * d;
  endfunction

  function automatic int reg_dest_credit(int d);
    return 'h61 + 2 * d;
  endfunction

  // miss reporting
  int fail_count = 0;
  int fail_limit = 40;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= fail_limit)
      $display("BENCH FAIL t=%0t %s", $time, message);
  endfunction

  // data patterns
  function automatic logic [127:0] pattern(int a, int b, int c);
    logic [31:0] x;
    logic [127:0] value;
    x = 32'(a) * 32'h9E37_79B9 ^ 32'(b) * 32'h85EB_CA6B ^ 32'(c) * 32'hC2B2_AE35;
    for (int i = 0; i < 4; i++) begin
      x = x ^ (x >> 15);
      x = x * 32'h2C1B_3C6D;
      x = x ^ (x >> 12);
      x = x + 32'(i) * 32'h6D2B_79F5 + 32'h1234_5679;
      value[32*i +: 32] = x;
    end
    return value;
  endfunction

  function automatic logic [127:0] remote_data(int node, int addr);
    return pattern(node, addr, 77);
  endfunction

  // header fields
  function automatic int field(logic [127:0] flit, int high, int low);
    logic [127:0] shifted;
    shifted = flit >> low;
    return int'(shifted[31:0] & ((32'h1 << (high - low + 1)) - 1));
  endfunction

  function automatic logic [127:0] put(logic [127:0] flit, int high, int low, int value);
    logic [127:0] mask;
    mask = ((128'h1 << (high - low + 1)) - 1) << low;
    return (flit & ~mask) | ((128'(unsigned'(value)) << low) & mask);
  endfunction

  function automatic int header_kind(logic [127:0] h);
    return field(h, 127, 124);
  endfunction

  function automatic int header_target(logic [127:0] h);
    return field(h, 123, 117);
  endfunction

  function automatic int header_source(logic [127:0] h);
    return field(h, 116, 110);
  endfunction

  function automatic int header_tag(logic [127:0] h);
    return field(h, 109, 90);
  endfunction

  function automatic logic [127:0] header_base(int kind, int target, int source, int tag);
    logic [127:0] h;
    h = '0;
    h = put(h, 127, 124, kind);
    h = put(h, 123, 117, target);
    h = put(h, 116, 110, source);
    h = put(h, 109, 90, tag);
    return h;
  endfunction

  function automatic logic [127:0] header_write(int target, int source, int tag, int ring, int session, int len);
    logic [127:0] h;
    h = header_base(KIND_WRITE, target, source, tag);
    h = put(h, 48, 45, ring);
    h = put(h, 44, 41, session);
    h = put(h, 40, 30, len);
    return h;
  endfunction

  function automatic logic [127:0] header_read(int target, int source, int tag, int src_addr, int len, int tgt_addr);
    logic [127:0] h;
    h = header_base(KIND_READ, target, source, tag);
    h = put(h, 48, 39, src_addr);
    h = put(h, 38, 28, len);
    h = put(h, 27, 18, tgt_addr);
    return h;
  endfunction

  function automatic logic [127:0] header_rdata(int target, int source, int tag, int tgt_addr, int count, bit final_packet);
    logic [127:0] h;
    h = header_base(KIND_RDATA, target, source, tag);
    h = put(h, 48, 39, tgt_addr);
    h = put(h, 38, 34, count);
    h = put(h, 33, 33, int'(final_packet));
    return h;
  endfunction

  function automatic logic [127:0] header_reject(int target, int source, int tag, int reason, int ring, int session, int credits);
    logic [127:0] h;
    h = header_base(KIND_REJECT, target, source, tag);
    h = put(h, 48, 46, reason);
    h = put(h, 45, 42, ring);
    h = put(h, 41, 38, session);
    h = put(h, 37, 27, credits);
    return h;
  endfunction

  function automatic logic [127:0] header_notify(int target, int source);
    return header_base(KIND_NOTIFY, target, source, 0);
  endfunction

  function automatic logic [127:0] with_ack(logic [127:0] h, int tag);
    h = put(h, 89, 89, 1);
    return put(h, 88, 69, tag);
  endfunction

  function automatic logic [127:0] with_credit(logic [127:0] h, int ring, int session, int count);
    h = put(h, 68, 68, 1);
    h = put(h, 67, 64, ring);
    h = put(h, 63, 60, session);
    return put(h, 59, 49, count);
  endfunction

  // descriptors and notifications
  function automatic logic [127:0] descriptor(int id, int opcode, int target, int src_addr, int tgt_addr, int len);
    logic [127:0] d;
    d = '0;
    d = put(d, 7, 0, id);
    d = put(d, 11, 8, opcode);
    d = put(d, 22, 16, target);
    d = put(d, 41, 32, src_addr);
    d = put(d, 73, 64, tgt_addr);
    d = put(d, 106, 96, len);
    return d;
  endfunction

  function automatic logic [31:0] notification(int id, int opcode, int status);
    return 32'((id & 'hFF) | ((opcode & 'hF) << 8) | ((status & 'hF) << 12));
  endfunction

  class mte_note;
    int id;
    int opcode;
    int status = PENDING;
    int engine;
    int seq_index;
  endclass

  // a packet that one of the engines is expected to send to the mesh
  class mte_txpkt;
    int engine;
    int kind;
    int target;
    int source;
    int seq_index;
    int ring;
    int session;
    int len;
    int src_addr;
    int tgt_addr;
    logic [127:0] payload[$];
    logic [127:0] payload_mask[$];
    mte_note note;
    longint queued = 0;
  endclass

  class mte_ring;
    int base;
    int size;
    bit enable;
    int producer;
    int session;
    int head;
    int tail;

    function int used();
      if (size == 0)
        return 0;
      return (tail - head + 2 * size) % (2 * size);
    endfunction

    function int room();
      return size - used();
    endfunction

    function int position(logic [10:0] value);
      return int'(value[10]) * size + int'(value[9:0]);
    endfunction

    function logic [31:0] pointer(int pos);
      if (size == 0)
        return 0;
      return 32'(((pos / size) << 10) | (pos % size));
    endfunction
  endclass

  class mte_dest;
    bit valid;
    int node;
    int ring;
    int session;
    int credits;
    int size;
  endclass

  class mte_engine_model;
    int index;
    int node_id;
    bit send_enable;
    int epoch;
    bit epoch_known;
    int stale;
    int reject;
    int drop;
    int drop_slack;
    int timeout;
    int notify_delay;
    bit irq_enable;
    logic [127:0] desc[128];
    int desc_tail;
    int desc_issued;
    mte_note cq[$];
    int cq_head;
    mte_ring rings[16];
    mte_dest dests[16];
    logic [127:0] store[STORE_FLITS];
    logic [127:0] known[STORE_FLITS];
    int seq_count;
    bit seq_known;
    int seq_base;
    int owed_remote[16];
    longint owed_since[16];
    int owed_wait[16];
    longint owed_freed[16];
    longint local_cycle;

    function new(int index);
      this.index = index;
      epoch_known = 0;
      local_cycle = -1000000;
      for (int f = 0; f < STORE_FLITS; f++) begin
        store[f] = '0;
        known[f] = '0;
      end
      for (int i = 0; i < 128; i++)
        desc[i] = '0;
      for (int r = 0; r < 16; r++) begin
        rings[r] = new();
        dests[r] = new();
      end
      reset();
    endfunction

    function void reset();
      node_id = 0;
      send_enable = 0;
      stale = 0;
      reject = 0;
      drop = 0;
      drop_slack = 0;
      timeout = 'h10000;
      notify_delay = 32;
      irq_enable = 0;
      desc_tail = 0;
      desc_issued = 0;
      cq.delete();
      cq_head = 0;
      seq_count = 0;
      seq_known = 0;
      for (int r = 0; r < 16; r++) begin
        rings[r].base = 0;
        rings[r].size = 0;
        rings[r].enable = 0;
        rings[r].producer = 0;
        rings[r].session = 0;
        rings[r].head = 0;
        rings[r].tail = 0;
        dests[r].valid = 0;
        dests[r].node = 0;
        dests[r].ring = 0;
        dests[r].session = 0;
        dests[r].credits = 0;
        dests[r].size = 0;
        owed_remote[r] = 0;
        owed_since[r] = 0;
        owed_wait[r] = 0;
        owed_freed[r] = 0;
      end
    endfunction

    function void forget_store();
      for (int f = 0; f < STORE_FLITS; f++)
        known[f] = '0;
    endfunction

    function void write_flit(int f, logic [127:0] value, logic [127:0] mask);
      store[f % STORE_FLITS] = value;
      known[f % STORE_FLITS] = mask;
    endfunction

    // notifications that the completion unit may have written, oldest first
    function int completed();
      int n;
      n = 0;
      while (n < cq.size() && cq[n].status != PENDING)
        n++;
      return n;
    endfunction

    function int outstanding();
      return cq.size() - completed();
    endfunction

    function int find_dest(int node, int ring);
      for (int d = 0; d < 16; d++)
        if (dests[d].valid && dests[d].node == node && dests[d].ring == ring)
          return d;
      return -1;
    endfunction

    function void apply_credit(int source, int ring, int session, int count);
      for (int d = 0; d < 16; d++)
        if (dests[d].valid && dests[d].node == source && dests[d].ring == ring && dests[d].session == session) begin
          dests[d].credits += count;
          return;
        end
      drop++;
    endfunction

    function int tag_of(int seq_index);
      return ((epoch & 'hF) << 16) | ((seq_base + seq_index) & 'hFFFF);
    endfunction
  endclass

  class mte_quad_model;
    mte_engine_model eng[4];
    int quad_id;
    bit quad_enable;
    int mesh_drop;
    int mesh_abort;
    mte_txpkt expect_tx[4][$];
    longint now = 0;

    function new();
      for (int e = 0; e < 4; e++)
        eng[e] = new(e);
      reset();
    endfunction

    // rst_n: the whole clk domain; stores and descriptor words are macros and keep no known state
    function void reset();
      quad_id = 0;
      quad_enable = 0;
      mesh_drop = 0;
      mesh_abort = 0;
      for (int e = 0; e < 4; e++) begin
        eng[e].reset();
        if (eng[e].epoch_known)
          eng[e].epoch = (eng[e].epoch + 1) % 16;
        expect_tx[e].delete();
      end
    endfunction

    function int engine_of(int node);
      if ((node >> 2) != quad_id)
        return -1;
      return node & 3;
    endfunction

    function bit is_local(int node);
      return (node >> 2) == quad_id;
    endfunction

    // ring space freed or abandoned: owed to the ring's producer
    function void owe_credits(int e, int r, int count);
      int p;
      if (count == 0)
        return;
      p = engine_of(eng[e].rings[r].producer);
      if (p >= 0) begin
        eng[e].local_cycle = now;
        eng[p].apply_credit(eng[e].node_id, r, eng[e].rings[r].session, count);
        process(p);
      end else begin
        if (eng[e].owed_remote[r] == 0) begin
          eng[e].owed_since[r] = now;
          eng[e].owed_wait[r] = eng[e].notify_delay;
        end
        eng[e].owed_remote[r] += count;
        eng[e].owed_freed[r] = now;
      end
    endfunction

    // an engine packet for the mesh dropped by the spine, whose slot can only time out
    function void drop_for_mesh(int e);
      mte_txpkt packet;
      packet = expect_tx[e].pop_front();
      packet.note.status = 4;
      mesh_drop++;
    endfunction

    // returns 0 stored, else the reject reason
    function int write_reason(int e, int source, int ring, int session, int len);
      mte_ring ring_state;
      ring_state = eng[e].rings[ring];
      if (!ring_state.enable)
        return 3;
      if (ring_state.producer != source)
        return 4;
      if (ring_state.session != session)
        return 5;
      if (ring_state.room() < len + 1)
        return 6;
      return 0;
    endfunction

    function int deposit(int e, int source, int ring, int session, logic [127:0] flits[$], logic [127:0] masks[$]);
      mte_ring ring_state;
      int len;
      int reason;
      ring_state = eng[e].rings[ring];
      len = flits.size() - 1;
      reason = write_reason(e, source, ring, session, len);
      if (reason != 0)
        return reason;
      for (int i = 0; i <= len; i++)
        eng[e].write_flit(ring_state.base + (ring_state.tail + i) % ring_state.size, flits[i], masks[i]);
      ring_state.tail = (ring_state.tail + len + 1) % (2 * ring_state.size);
      return 0;
    endfunction

    function void local_write(int e, int t, int ring, int session, int src_addr, int len, mte_note note);
      logic [127:0] flits[$];
      logic [127:0] masks[$];
      logic [127:0] header;
      logic [127:0] hmask;
      int reason;
      eng[t].local_cycle = now;
      header = header_write(eng[t].node_id, eng[e].node_id, 0, ring, session, len);
      hmask = '1;
      hmask[105:49] = '0;
      if (!eng[e].epoch_known)
        hmask[109:106] = '0;
      else
        header[109:106] = 4'(eng[e].epoch);
      flits.push_back(header);
      masks.push_back(hmask);
      for (int i = 0; i < len; i++) begin
        flits.push_back(eng[e].store[(src_addr + i) % STORE_FLITS]);
        masks.push_back(eng[e].known[(src_addr + i) % STORE_FLITS]);
      end
      reason = deposit(t, eng[e].node_id, ring, session, flits, masks);
      if (reason == 0) begin
        note.status = 0;
      end else begin
        eng[t].reject++;
        note.status = 8 + reason;
        eng[e].apply_credit(eng[t].node_id, ring, session, len + 1);
      end
    endfunction

    function void local_read(int e, int t, int src_addr, int len, int tgt_addr, mte_note note);
      eng[t].local_cycle = now;
      if (src_addr + len > STORE_FLITS) begin
        eng[t].reject++;
        eng[e].drop_slack++;
        note.status = 8 + 2;
        return;
      end
      for (int i = 0; i < len; i++)
        eng[e].write_flit(tgt_addr + i, eng[t].store[src_addr + i], eng[t].known[src_addr + i]);
      note.status = 0;
    endfunction

    // in-order issue of the descriptor ring, one transaction at a time
    function void process(int e);
      mte_engine_model m;
      logic [127:0] d;
      int opcode;
      int target;
      int src_addr;
      int tgt_addr;
      int len;
      int ring;
      int status;
      int entry;
      int t;
      mte_note note;
      mte_txpkt packet;
      m = eng[e];
      while (m.send_enable && m.desc_issued != m.desc_tail) begin
        d = m.desc[m.desc_issued % 128];
        opcode = field(d, 11, 8);
        target = field(d, 22, 16);
        src_addr = field(d, 41, 32);
        tgt_addr = field(d, 73, 64);
        ring = field(d, 67, 64);
        len = field(d, 106, 96);
        status = 0;
        entry = -1;
        if (m.cq.size() - m.cq_head >= 256)
          break;
        if (opcode == OP_WRITE) begin
          if (len > 1023 || src_addr + len > STORE_FLITS) begin
            status = 3;
          end else begin
            entry = m.find_dest(target, ring);
            if (entry < 0)
              status = 2;
            else if (len + 1 > m.dests[entry].size)
              status = 3;
          end
          if (status == 0 && m.dests[entry].credits < len + 1)
            break;
        end else if (opcode == OP_READ) begin
          if (len == 0 || len > 1024 || tgt_addr + len > STORE_FLITS)
            status = 3;
        end else begin
          status = 1;
        end
        note = new();
        note.id = field(d, 7, 0);
        note.opcode = opcode;
        note.engine = e;
        note.seq_index = m.seq_count;
        m.cq.push_back(note);
        m.seq_count++;
        m.desc_issued = (m.desc_issued + 1) % 256;
        if (status != 0) begin
          note.status = status;
          continue;
        end
        t = engine_of(target);
        if (opcode == OP_WRITE) begin
          m.dests[entry].credits -= len + 1;
          if (t >= 0) begin
            local_write(e, t, m.dests[entry].ring, m.dests[entry].session, src_addr, len, note);
            continue;
          end
        end else if (t >= 0) begin
          local_read(e, t, src_addr, len, tgt_addr, note);
          continue;
        end
        packet = new();
        packet.engine = e;
        packet.kind = opcode == OP_WRITE ? KIND_WRITE : KIND_READ;
        packet.target = target;
        packet.source = m.node_id;
        packet.seq_index = note.seq_index;
        packet.len = len;
        packet.src_addr = src_addr;
        packet.tgt_addr = tgt_addr;
        packet.note = note;
        if (opcode == OP_WRITE) begin
          packet.ring = m.dests[entry].ring;
          packet.session = m.dests[entry].session;
          for (int i = 0; i < len; i++) begin
            packet.payload.push_back(m.store[src_addr + i]);
            packet.payload_mask.push_back(m.known[src_addr + i]);
          end
        end
        expect_tx[e].push_back(packet);
      end
    endfunction

    // expected read value of an engine register; 0 when the value is not determined
    function bit reg_expect(int e, int offset, bit quiet, output logic [31:0] value);
      mte_engine_model m;
      int r;
      m = eng[e];
      value = 0;
      r = (offset - 'h20) / 4;
      if (offset >= 'h20 && offset < 'h60) begin
        case ((offset - 'h20) % 4)
          0: value = 32'(m.rings[r].base | (m.rings[r].size << 16));
          1: value = 32'(int'(m.rings[r].enable) | (m.rings[r].producer << 8) | (m.rings[r].session << 16));
          2: value = m.rings[r].pointer(m.rings[r].head);
          default: begin
            if (!quiet)
              return 0;
            value = m.rings[r].pointer(m.rings[r].tail);
          end
        endcase
        return 1;
      end
      if (offset >= 'h60 && offset < 'h80) begin
        r = (offset - 'h60) / 2;
        if (offset % 2 == 0) begin
          value = 32'(int'(m.dests[r].valid) | (m.dests[r].node << 8) | (m.dests[r].ring << 16) | (m.dests[r].session << 20));
        end else begin
          if (!quiet)
            return 0;
          value = 32'(m.dests[r].credits | (m.dests[r].size << 16));
        end
        return 1;
      end
      case (offset)
        REG_NODE_ID: value = 32'(m.node_id);
        REG_ENGINE_CTRL: value = 32'(m.send_enable);
        REG_EPOCH: begin
          if (!m.epoch_known)
            return 0;
          value = 32'(m.epoch);
        end
        REG_STALE_COUNT: value = 32'(m.stale);
        REG_REJECT_COUNT: value = 32'(m.reject);
        REG_DROP_COUNT: value = 32'(m.drop);
        REG_TIMEOUT: value = 32'(m.timeout);
        REG_NOTIFY_DELAY: value = 32'(m.notify_delay);
        REG_STATUS: begin
          if (!quiet)
            return 0;
          value = 32'(m.outstanding() | ((m.desc_issued == m.desc_tail) ? 'h100 : 0) | 'h200);
        end
        REG_DESC_HEAD: begin
          if (!quiet || m.desc_issued != m.desc_tail)
            return 0;
          value = 32'(m.desc_tail);
        end
        REG_DESC_TAIL: value = 32'(m.desc_tail);
        REG_CQ_HEAD: value = 32'(m.cq_head % 512);
        REG_CQ_TAIL: begin
          if (!quiet)
            return 0;
          value = 32'(m.completed() % 512);
        end
        REG_IRQ_ENABLE: value = 32'(m.irq_enable);
        default: return 0;
      endcase
      return 1;
    endfunction

    // effect of a register write; returns 0 accepted, 1 refused, 2 not determined
    function int reg_write(int e, int offset, logic [31:0] value);
      mte_engine_model m;
      mte_ring ring_state;
      int r;
      int pos;
      int distance;
      m = eng[e];
      if (offset >= 'h20 && offset < 'h60) begin
        r = (offset - 'h20) / 4;
        ring_state = m.rings[r];
        case ((offset - 'h20) % 4)
          0: begin
            if (ring_state.enable)
              return 1;
            ring_state.base = int'(value[9:0]);
            ring_state.size = int'(value[26:16]);
            return 0;
          end
          1: begin
            if (ring_state.enable && (int'(value[14:8]) != ring_state.producer || int'(value[19:16]) != ring_state.session))
              return 1;
            if (ring_state.enable && !value[0]) begin
              owe_credits(e, r, ring_state.used());
              ring_state.head = ring_state.tail;
              ring_state.enable = 0;
            end else if (!ring_state.enable) begin
              if (int'(value[14:8]) != ring_state.producer || int'(value[19:16]) != ring_state.session)
                m.owed_remote[r] = 0;
              ring_state.producer = int'(value[14:8]);
              ring_state.session = int'(value[19:16]);
              if (value[0]) begin
                ring_state.enable = 1;
                ring_state.head = 0;
                ring_state.tail = 0;
              end
            end
            return 0;
          end
          2: begin
            if (!ring_state.enable || int'(value[9:0]) >= ring_state.size)
              return 1;
            pos = ring_state.position(value[10:0]);
            distance = (pos - ring_state.head + 2 * ring_state.size) % (2 * ring_state.size);
            if (distance > ring_state.used())
              return 1;
            ring_state.head = pos;
            owe_credits(e, r, distance);
            return 0;
          end
          default: return 0;
        endcase
      end
      if (offset >= 'h60 && offset < 'h80) begin
        r = (offset - 'h60) / 2;
        if (offset % 2 == 0) begin
          m.dests[r].valid = value[0];
          m.dests[r].node = int'(value[14:8]);
          m.dests[r].ring = int'(value[19:16]);
          m.dests[r].session = int'(value[23:20]);
        end else begin
          m.dests[r].credits = int'(value[10:0]);
          m.dests[r].size = int'(value[26:16]);
        end
        process(e);
        return 0;
      end
      case (offset)
        REG_NODE_ID: m.node_id = int'(value[6:0]);
        REG_ENGINE_CTRL: begin
          m.send_enable = value[0];
          process(e);
        end
        REG_STALE_COUNT: m.stale = 0;
        REG_REJECT_COUNT: m.reject = 0;
        REG_DROP_COUNT: begin
          m.drop = 0;
          m.drop_slack = 0;
        end
        REG_TIMEOUT: m.timeout = int'(value[23:0]);
        REG_NOTIFY_DELAY: m.notify_delay = int'(value[7:0]);
        REG_DESC_TAIL: begin
          if (((int'(value[7:0]) - m.desc_issued + 256) % 256) > 128)
            return 1;
          m.desc_tail = int'(value[7:0]);
          process(e);
        end
        REG_CQ_HEAD: begin
          distance = (int'(value[8:0]) - m.cq_head % 512 + 512) % 512;
          if (distance > m.completed() - m.cq_head)
            return 1;
          m.cq_head += distance;
          process(e);
        end
        REG_IRQ_ENABLE: m.irq_enable = value[0];
        REG_EPOCH, REG_STATUS, REG_DESC_HEAD, REG_CQ_TAIL: return 0;
        default: return 1;
      endcase
      return 0;
    endfunction

    // offsets 0x09 to 0x0F and 0x15 to 0x1F hold no register
    function bit reg_exists(int offset);
      return !((offset >= 'h09 && offset <= 'h0F) || (offset >= 'h15 && offset <= 'h1F) || offset >= 'h80 || offset < 0);
    endfunction

    // quad registers on the register port; 0 accepted, 1 error
    function bit quad_expect(int address, bit mesh_up, bit peer_up, output logic [31:0] value);
      value = 0;
      case (address)
        0: value = 32'(quad_id);
        1: value = 32'(quad_enable);
        2: value = 32'(int'(mesh_up) | (int'(peer_up) << 1));
        3: value = 32'(mesh_drop);
        4: value = 32'(mesh_abort);
        default: return 1;
      endcase
      return 0;
    endfunction

    function void quad_write(int address, logic [31:0] value);
      case (address)
        0: quad_id = int'(value[4:0]);
        1: quad_enable = value[0];
        3: mesh_drop = 0;
        4: mesh_abort = 0;
        default: ;
      endcase
    endfunction
  endclass

  mte_quad_model model;

endpackage
