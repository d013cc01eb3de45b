`timescale 1ns / 1ps

package mte_bench_pkg;
  import mte_ref_pkg::*;
  import mte_mesh_pkg::*;
  import mte_core_pkg::*;

  localparam int QUAD = 5;
  localparam int R0 = 9 * 4 + 2;
  localparam int R1 = 17 * 4 + 1;
  localparam int FOREIGN = 12 * 4;

  // the tiles, the control block and the test sequences
  class mte_bench;
    virtual mte_quad_bus vif;
    mte_core_port ports[4];
    mte_router router;
    real period_ns = 0.889;
    string test = "workload";
    longint cycle = 0;
    longint reg_cycle = 0;
    bit traffic_stop = 0;
    bit rings_stop = 0;
    bit mesh_up_allowed = 0;
    longint mesh_up_change = 0;
    longint irq_write_cycle[4];
    longint reset_start = 0;
    bit csr_busy = 0;
    int csr_limit = 400;
    int ack_rises = 0;
    realtime ack_rise_time = 0;
    // core port
    function int core_post(int e, bit write, int addr, logic [63:0] data);
      return ports[e].post(write, 13'(addr), data);
    endfunction

    task core_result(int e, int id, output logic [63:0] data, output bit error, output bit lost);
      while (!ports[e].done(id))
        @(posedge vif.clk);
      ports[e].take(id, data, error, lost);
    endtask

    task core_rw(int e, bit write, int addr, logic [63:0] wdata, output logic [63:0] rdata, output bit error, output bit lost);
      int id;
      id = core_post(e, write, addr, wdata);
      core_result(e, id, rdata, error, lost);
    endtask

    task core_expect(int e, bit write, int addr, logic [63:0] wdata, bit error_expected);
      logic [63:0] data;
      bit error;
      bit lost;
      core_rw(e, write, addr, wdata, data, error, lost);
      if (!lost && error != error_expected)
        fail($sformatf("core%0d %s at %h: error %0d, expected %0d", e, write ? "write" : "read", addr, error, error_expected));
    endtask

    task reg_write(int e, int offset, logic [31:0] value);
      int expected;
      logic [63:0] data;
      bit error;
      bit lost;
      if (offset == REG_IRQ_ENABLE)
        irq_write_cycle[e] = cycle + 1000000;
      expected = model.reg_write(e, offset, value);
      core_rw(e, 1, 'hA00 + offset, {32'h0, value}, data, error, lost);
      if (offset == REG_IRQ_ENABLE)
        irq_write_cycle[e] = cycle;
      if (lost)
        return;
      if (expected != 2 && error != expected[0])
        fail($sformatf("core%0d write %h to register %h: error %0d, expected %0d", e, value, offset, error, expected));
    endtask

    task reg_read(int e, int offset, output logic [31:0] value);
      logic [63:0] data;
      bit error;
      bit lost;
      core_rw(e, 0, 'hA00 + offset, 0, data, error, lost);
      value = data[31:0];
      if (lost)
        return;
      if (error)
        fail($sformatf("core%0d read of register %h refused", e, offset));
      if (data[63:32] != 0)
        fail($sformatf("core%0d register %h reads %h above bit 31", e, offset, data));
    endtask

    function void learn_epoch(int e, logic [31:0] value);
      if (!model.eng[e].epoch_known) begin
        model.eng[e].epoch = int'(value[3:0]);
        model.eng[e].epoch_known = 1;
        if (value[31:4] != 0)
          fail($sformatf("engine %0d EPOCH reads %h", e, value));
      end
    endfunction

    function void compare_reg(int e, int offset, bit quiet, logic [63:0] data, bit error, string path);
      logic [31:0] expected;
      bit known;
      if (!model.reg_exists(offset)) begin
        if (!error || data != 0)
          fail($sformatf("%s engine %0d offset %h holds no register, read %h error %0d", path, e, offset, data, error));
        return;
      end
      if (offset == REG_EPOCH && !model.eng[e].epoch_known)
        learn_epoch(e, data[31:0]);
      known = model.reg_expect(e, offset, quiet, expected);
      if (!known)
        return;

      // a REJECT of a READ returns no credits, so it may or may not count as a dropped return
      if (offset == REG_DROP_COUNT && !error && data >= expected && data <= expected + model.eng[e].drop_slack)
        return;
      if (error)
        fail($sformatf("%s engine %0d read of register %h refused", path, e, offset));
      else if (data != {32'h0, expected})
        fail($sformatf("%s engine %0d register %h reads %h, expected %h", path, e, offset, data, expected));
    endfunction

    task reg_check(int e, int offset, bit quiet);
      logic [63:0] data;
      bit error;
      bit lost;
      core_rw(e, 0, 'hA00 + offset, 0, data, error, lost);
      if (!lost)
        compare_reg(e, offset, quiet, data, error, "core");
    endtask

    // every engine register at rest
    task check_engine(int e, bit with_status);
      int offsets[$];
      int ids[$];
      logic [63:0] data;
      bit error;
      bit lost;
      for (int o = 0; o < 'h20; o++)
        if (o != REG_STATUS || with_status)
          offsets.push_back(o);
      for (int o = 'h20; o < 'h80; o++)
        offsets.push_back(o);
      foreach (offsets[i])
        ids.push_back(core_post(e, 0, 'hA00 + offsets[i], 0));
      foreach (offsets[i]) begin
        core_result(e, ids[i], data, error, lost);
        if (!lost)
          compare_reg(e, offsets[i], 1, data, error, "core");
      end
    endtask

    // store words
    task store_fill(int e, int base, int count, int generation);
      int ids[$];
      logic [127:0] value;
      logic [63:0] data;
      bit error;
      bit lost;
      for (int f = base; f < base + count; f++) begin
        value = pattern(e + 16 * generation, f, 3);
        ids.push_back(core_post(e, 1, 2 * f, value[63:0]));
        ids.push_back(core_post(e, 1, 2 * f + 1, value[127:64]));
        model.eng[e].write_flit(f, value, '1);
      end
      foreach (ids[i]) begin
        core_result(e, ids[i], data, error, lost);
        if (!lost && error)
          fail($sformatf("core%0d store write refused", e));
      end
    endtask

    task store_check(int e, int base, int count);
      int ids[$];
      int words[$];
      logic [63:0] data;
      logic [63:0] expected;
      logic [63:0] mask;
      bit error;
      bit lost;
      for (int w = 2 * base; w < 2 * (base + count); w++) begin
        ids.push_back(core_post(e, 0, w, 0));
        words.push_back(w);
      end
      foreach (ids[i]) begin
        core_result(e, ids[i], data, error, lost);
        if (lost)
          continue;
        expected = model.eng[e].store[words[i] / 2][64 * (words[i] % 2) +: 64];
        mask = model.eng[e].known[words[i] / 2][64 * (words[i] % 2) +: 64];
        if (error)
          fail($sformatf("core%0d store read of word %h refused", e, words[i]));
        else if (((data ^ expected) & mask) != 0)
          fail($sformatf("core%0d store word %h reads %h, expected %h", e, words[i], data, expected));
      end
    endtask

    // descriptors and notifications
    task post_descs(int e, logic [127:0] descs[$]);
      int ids[$];
      int slot;
      logic [63:0] data;
      bit error;
      bit lost;
      slot = model.eng[e].desc_tail;
      foreach (descs[i]) begin
        ids.push_back(core_post(e, 1, 'h800 + 2 * (slot % 128), descs[i][63:0]));
        ids.push_back(core_post(e, 1, 'h800 + 2 * (slot % 128) + 1, descs[i][127:64]));
        model.eng[e].desc[slot % 128] = descs[i];
        slot = (slot + 1) % 256;
      end
      foreach (ids[i]) begin
        core_result(e, ids[i], data, error, lost);
        if (!lost && error)
          fail($sformatf("core%0d descriptor write refused", e));
      end
      if (!vif.rst_n)
        return;
      reg_write(e, REG_DESC_TAIL, 32'(slot));
    endtask

    function int desc_room(int e);
      return 128 - (model.eng[e].desc_tail - model.eng[e].desc_issued + 256) % 256;
    endfunction

    function int cq_count(int e, logic [31:0] tail);
      return model.eng[e].cq_head + (int'(tail[8:0]) - model.eng[e].cq_head % 512 + 512) % 512;
    endfunction

    task cq_service(int e, output int taken);
      logic [31:0] tail;
      int available;
      int ids[$];
      int first;
      logic [63:0] data;
      bit error;
      bit lost;
      mte_note note;
      taken = 0;
      reg_read(e, REG_CQ_TAIL, tail);
      if (!vif.rst_n)
        return;
      if (tail[31:9] != 0)
        fail($sformatf("core%0d CQ_TAIL reads %h", e, tail));
      available = cq_count(e, tail) - model.eng[e].cq_head;
      if (available > model.eng[e].completed() - model.eng[e].cq_head) begin
        fail($sformatf("core%0d CQ_TAIL %0d counts %0d notifications, %0d transactions are complete", e, tail, available, model.eng[e].completed() - model.eng[e].cq_head));
        available = model.eng[e].completed() - model.eng[e].cq_head;
      end
      if (available <= 0)
        return;
      first = model.eng[e].cq_head;
      for (int i = 0; i < available; i++)
        ids.push_back(core_post(e, 0, 'h900 + (first + i) % 256, 0));
      foreach (ids[i]) begin
        core_result(e, ids[i], data, error, lost);
        if (lost)
          return;
        note = model.eng[e].cq[first + i];
        if (error)
          fail($sformatf("core%0d completion queue read refused", e));
        else if (data[31:0] != notification(note.id, note.opcode, note.status))
          fail($sformatf("core%0d notification %0d reads %h, expected %h", e, first + i, data[31:0], notification(note.id, note.opcode, note.status)));
      end
      if (!vif.rst_n)
        return;

      // unread notifications hold the interrupt up until CQ_HEAD moves
      if (model.eng[e].irq_enable && cycle - irq_write_cycle[e] > 8 && !vif.irq[e])
        fail($sformatf("core%0d_irq low with %0d unread notifications", e, available));
      reg_write(e, REG_CQ_HEAD, 32'((first + available) % 512));
      taken = available;
    endtask

    task wait_cq(int e, int count, int limit);
      logic [31:0] tail;
      longint start;
      start = cycle;
      forever begin
        reg_read(e, REG_CQ_TAIL, tail);
        if (cq_count(e, tail) >= count)
          return;
        if (cycle - start > limit) begin
          fail($sformatf("core%0d completion queue holds %0d of %0d notifications after %0d cycles", e, cq_count(e, tail), count, limit));
          return;
        end
        repeat (4) @(posedge vif.clk);
      end
    endtask

    // read the ring up to its tail and free it
    task ring_service(int e, int r, bit full);
      logic [31:0] tail;
      mte_ring ring_state;
      int pos;
      int distance;
      int p;
      int len;
      int ids[$];
      int words[$];
      logic [63:0] data;
      logic [63:0] expected;
      logic [63:0] mask;
      logic [127:0] header;
      bit error;
      bit lost;
      ring_state = model.eng[e].rings[r];
      reg_read(e, reg_ring_tail(r), tail);
      if (!vif.rst_n || !ring_state.enable || ring_state.size == 0)
        return;
      if (tail[31:11] != 0 || int'(tail[9:0]) >= ring_state.size) begin
        fail($sformatf("core%0d RING_TAIL of ring %0d reads %h", e, r, tail));
        return;
      end
      pos = ring_state.position(tail[10:0]);
      distance = (pos - ring_state.head + 2 * ring_state.size) % (2 * ring_state.size);
      if (distance > ring_state.used()) begin
        fail($sformatf("core%0d RING_TAIL of ring %0d reads %h beyond the %0d flits delivered", e, r, tail, ring_state.used()));
        return;
      end
      if (distance == 0)
        return;
      p = 0;
      while (p < distance) begin
        if (full) begin
          words.push_back(2 * (ring_state.base + (ring_state.head + p) % ring_state.size));
          words.push_back(2 * (ring_state.base + (ring_state.head + p) % ring_state.size) + 1);
          p++;
        end else begin
          header = model.eng[e].store[ring_state.base + (ring_state.head + p) % ring_state.size];
          len = field(header, 40, 30);
          words.push_back(2 * (ring_state.base + (ring_state.head + p) % ring_state.size));
          words.push_back(2 * (ring_state.base + (ring_state.head + p) % ring_state.size) + 1);
          if (len > 0 && p + len < distance)
            words.push_back(2 * (ring_state.base + (ring_state.head + p + 1 + (p % len)) % ring_state.size) + (p % 2));
          p += len + 1;
        end
      end
      foreach (words[i])
        ids.push_back(core_post(e, 0, words[i], 0));
      foreach (ids[i]) begin
        core_result(e, ids[i], data, error, lost);
        if (lost)
          return;
        expected = model.eng[e].store[words[i] / 2][64 * (words[i] % 2) +: 64];
        mask = model.eng[e].known[words[i] / 2][64 * (words[i] % 2) +: 64];
        if (error)
          fail($sformatf("core%0d ring read of word %h refused", e, words[i]));
        else if (((data ^ expected) & mask) != 0)
          fail($sformatf("core%0d ring %0d word %h reads %h, expected %h", e, r, words[i], data, expected));
      end
      if (!vif.rst_n)
        return;
      reg_write(e, reg_ring_head(r), ring_state.pointer(pos));
    endtask

    task ring_loop(int e, int rings[$], bit full);
      while (!rings_stop && vif.rst_n) begin
        foreach (rings[i])
          ring_service(e, rings[i], full);
        repeat (12) @(posedge vif.clk);
      end
    endtask

    // post a list of descriptors, keeping at most window of them unread in the completion queue
    task tile_loop(int e, logic [127:0] plan[$], int window);
      int posted;
      int head_start;
      int batch;
      int taken;
      posted = 0;
      head_start = model.eng[e].cq_head;
      while (!traffic_stop && vif.rst_n) begin
        batch = window - (posted - (model.eng[e].cq_head - head_start));
        if (batch > plan.size() - posted)
          batch = plan.size() - posted;
        if (batch > desc_room(e))
          batch = desc_room(e);
        if (batch > 16)
          batch = 16;
        if (batch > 0) begin
          logic [127:0] part[$];
          for (int i = 0; i < batch; i++)
            part.push_back(plan[posted + i]);
          post_descs(e, part);
          posted += batch;
        end
        cq_service(e, taken);
        if (posted == plan.size() && model.eng[e].cq_head - head_start >= plan.size())
          break;
        if (batch == 0 && taken == 0)
          repeat (8) @(posedge vif.clk);
      end
    endtask

    // register port
    function int csr_engine(int address);
      if (address >= 'h1000 && address < 'h5000 && (address & 'hFF0) == 0)
        return (address >> 12) - 1;
      return -1;
    endfunction

    // aborted is 1 when reg_rst_n cut the transfer
    task csr_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error, output bit aborted);
      longint start;
      while (csr_busy)
        @(posedge vif.reg_clk);
      csr_busy = 1;
      rdata = 0;
      error = 0;
      aborted = 0;
      while (!vif.reg_rst_n)
        @(posedge vif.reg_clk);
      @(posedge vif.reg_clk);
      vif.csr_write <= write;
      vif.csr_addr <= addr;
      vif.csr_wdata <= wdata;
      vif.csr_req <= 1;
      start = reg_cycle;
      @(posedge vif.reg_clk);
      while (!vif.csr_ack && vif.reg_rst_n && reg_cycle - start < csr_limit)
        @(posedge vif.reg_clk);
      if (!vif.reg_rst_n) begin
        aborted = 1;
        vif.csr_req <= 0;
        csr_busy = 0;
        return;
      end
      if (!vif.csr_ack) begin
        fail($sformatf("csr no acknowledge for %0d reg_clk cycles at %h", csr_limit, addr));
        vif.csr_req <= 0;
        csr_busy = 0;
        return;
      end
      rdata = vif.csr_rdata;
      error = vif.csr_error;
      if (error && rdata != 0)
        fail($sformatf("csr_rdata %h not 0 with csr_error at %h", rdata, addr));
      vif.csr_req <= 0;
      start = reg_cycle;
      @(posedge vif.reg_clk);
      while (vif.csr_ack && vif.reg_rst_n && reg_cycle - start < csr_limit)
        @(posedge vif.reg_clk);
      if (vif.csr_ack)
        fail($sformatf("csr_ack held high after csr_req fell at %h", addr));
      csr_busy = 0;
    endtask

    // a transfer left to be cut by reg_rst_n
    task csr_start(bit write, logic [15:0] addr, logic [31:0] wdata);
      while (csr_busy)
        @(posedge vif.reg_clk);
      @(posedge vif.reg_clk);
      vif.csr_write <= write;
      vif.csr_addr <= addr;
      vif.csr_wdata <= wdata;
      vif.csr_req <= 1;
    endtask

    task csr_rw(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
      bit aborted;
      csr_access(write, 16'(address), wdata, rdata, error, aborted);
      if (aborted)
        fail($sformatf("csr transfer at %h cut by reg_rst_n", address));
    endtask

    task csr_set(int address, logic [31:0] value);
      logic [31:0] rdata;
      bit error;
      int e;
      int expected;
      e = csr_engine(address);
      expected = 1;
      if (e >= 0) begin
        expected = model.reg_write(e, address & 'hF, value);
        if (address == 'h1000 * (e + 1) + REG_IRQ_ENABLE)
          irq_write_cycle[e] = cycle;
      end else if (address <= 4) begin
        expected = 0;
        if (address == 1 && value[0]) begin
          mesh_up_allowed = 1;
          mesh_up_change = cycle;
        end
        model.quad_write(address, value);
      end
      csr_rw(1, address, value, rdata, error);
      if (address == 1 && !value[0]) begin
        mesh_up_allowed = 0;
        mesh_up_change = cycle;
      end
      if (expected != 2 && error != expected[0])
        fail($sformatf("csr write %h to %h: error %0d, expected %0d", value, address, error, expected));
    endtask

    task csr_check(int address, bit quiet);
      logic [31:0] rdata;
      logic [31:0] expected;
      bit error;
      bit known;
      int e;
      csr_rw(0, address, 0, rdata, error);
      e = csr_engine(address);
      if (e >= 0) begin
        compare_reg(e, address & 'hF, quiet, {32'h0, rdata}, error, "csr");
      end else if (address <= 4) begin
        known = !model.quad_expect(address, vif.mesh_up, vif.mesh_peer_up, expected);
        if (error || rdata != expected)
          fail($sformatf("csr quad register %h reads %h error %0d, expected %h", address, rdata, error, expected));
      end else if (!error || rdata != 0) begin
        fail($sformatf("csr read of unmapped %h: data %h error %0d", address, rdata, error));
      end
    endtask

    // bring-up
    task release_resets();
      vif.rst_n = 0;
      vif.reg_rst_n = 0;
      repeat (10) @(posedge vif.clk);
      #(period_ns * 0.5);
      vif.rst_n = 1;
      #3.1;
      vif.reg_rst_n = 1;
      repeat (8) @(posedge vif.clk);
    endtask

    task set_node_ids();
      for (int e = 0; e < 4; e++)
        csr_set('h1000 * (e + 1) + REG_NODE_ID, 32'(QUAD * 4 + e));
    endtask

    task read_epochs();
      for (int e = 0; e < 4; e++)
        csr_check('h1000 * (e + 1) + REG_EPOCH, 1);
    endtask

    task link_up();
      longint start;
      csr_set(1, 1);
      start = cycle;
      while (!router.active && cycle - start < 300)
        @(posedge vif.clk);
      if (!router.active)
        fail("mesh link did not come up");
      repeat (12) @(posedge vif.clk);
    endtask

    task bring_up(bit enable);
      router.set_peer_up(1);
      csr_set(0, QUAD);
      set_node_ids();
      read_epochs();
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_IRQ_ENABLE, 1);
      if (enable)
        link_up();
    endtask

    task ring_config(int e, int r, int base, int size, int producer, int session);
      reg_write(e, reg_ring_base(r), 32'(base | (size << 16)));
      reg_write(e, reg_ring_ctrl(r), 32'(1 | (producer << 8) | (session << 16)));
    endtask

    task dest_config(int e, int d, int node, int ring, int session, int credits, int size);
      reg_write(e, reg_dest_cfg(d), 32'(1 | (node << 8) | (ring << 16) | (session << 20)));
      reg_write(e, reg_dest_credit(d), 32'(credits | (size << 16)));
    endtask

    function int node(int e);
      return QUAD * 4 + e;
    endfunction

    // rest and final checks
    task settle(int limit);
      longint start;
      bit busy;
      start = cycle;
      forever begin
        busy = !router.idle() || router.outstanding_requests() != 0;
        for (int e = 0; e < 4; e++)
          if (model.expect_tx[e].size() != 0 || model.eng[e].outstanding() != 0)
            busy = 1;
        if (!busy)
          break;
        if (cycle - start > limit) begin
          fail($sformatf("traffic did not finish in %0d cycles: mesh idle %0d, requests %0d, expected packets %0d %0d %0d %0d, outstanding %0d %0d %0d %0d",
          limit, router.idle(), router.outstanding_requests(), model.expect_tx[0].size(), model.expect_tx[1].size(), model.expect_tx[2].size(),
          model.expect_tx[3].size(), model.eng[0].outstanding(), model.eng[1].outstanding(), model.eng[2].outstanding(), model.eng[3].outstanding()));
          break;
        end
        repeat (8) @(posedge vif.clk);
      end
      for (int e = 0; e < 4; e++)
        if (model.eng[e].cq.size() > model.eng[e].cq_head)
          wait_cq(e, model.eng[e].cq.size(), limit);
    endtask

    task final_checks();
      int taken;
      mte_remote peer;
      int key;
      int delay;
      delay = 0;
      for (int e = 0; e < 4; e++)
        if (model.eng[e].notify_delay > delay)
          delay = model.eng[e].notify_delay;
      repeat (80 + 2 * delay) @(posedge vif.clk);
      for (int e = 0; e < 4; e++) begin
        cq_service(e, taken);
        check_engine(e, 1);
        for (int r = 0; r < 16; r++)
          if (model.eng[e].owed_remote[r] != 0)
            fail($sformatf("engine %0d still owes %0d credits of ring %0d to its producer", e, model.eng[e].owed_remote[r], r));
        if (vif.irq[e] != (model.eng[e].irq_enable && model.eng[e].cq.size() != model.eng[e].cq_head))
          fail($sformatf("core%0d_irq is %0d at rest", e, vif.irq[e]));
      end
      router.check_credits_home();

      // credits held, in flight and unread add up to the ring size
      foreach (router.remotes[i]) begin
        peer = router.remotes[i];
        for (int e = 0; e < 4; e++)
          for (int r = 0; r < 16; r++) begin
            key = model.eng[e].node_id * 16 + r;
            if (peer.dest_credits.exists(key) && model.eng[e].rings[r].enable && model.eng[e].rings[r].producer == peer.node
              && model.eng[e].rings[r].session == peer.dest_session[key]
            && peer.dest_credits[key] + model.eng[e].rings[r].used() != peer.dest_size[key])
            fail($sformatf("node %0d holds %0d credits for ring %0d of engine %0d with %0d unread flits, size %0d",
            peer.node, peer.dest_credits[key], r, e, model.eng[e].rings[r].used(), peer.dest_size[key]));
          end
      end
    endtask

    task finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (fail_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d misses in %s", fail_count, test);
      end
      $finish;
    endtask


    int tiles_done = 0;
    int rings_running = 0;

    function logic [127:0] write_desc(int id, int target, int ring, int src_addr, int len);
      return descriptor(id, OP_WRITE, target, src_addr, ring, len);
    endfunction

    function logic [127:0] read_desc(int id, int target, int src_addr, int len, int tgt_addr);
      return descriptor(id, OP_READ, target, src_addr, tgt_addr, len);
    endfunction

    task start_tile(int e, logic [127:0] plan[$], int window);
      fork
        begin
          tile_loop(e, plan, window);
          tiles_done++;
        end
      join_none
    endtask

    task start_rings(int e, int rings[$], bit full);
      rings_running++;
      fork
        begin
          ring_loop(e, rings, full);
          rings_running--;
        end
      join_none
    endtask

    task wait_tiles(int count, int limit);
      longint start;
      start = cycle;
      while (tiles_done < count && cycle - start < limit)
        @(posedge vif.clk);
      if (tiles_done < count)
        fail($sformatf("%0d of %0d tiles finished their descriptors in %0d cycles", tiles_done, count, limit));
    endtask

    task stop_rings();
      longint start;
      rings_stop = 1;
      start = cycle;
      while (rings_running > 0 && cycle - start < 2000)
        @(posedge vif.clk);
      rings_stop = 0;
    endtask

    task drain_rings();
      for (int e = 0; e < 4; e++)
        for (int r = 0; r < 16; r++)
          if (model.eng[e].rings[r].enable)
            ring_service(e, r, 1);
    endtask

    task wait_mesh(int limit);
      longint start;
      start = cycle;
      while ((!router.idle() || router.outstanding_requests() != 0) && cycle - start < limit)
        @(posedge vif.clk);
      if (!router.idle() || router.outstanding_requests() != 0)
        fail($sformatf("mesh not idle after %0d cycles, %0d requests open", limit, router.outstanding_requests()));
    endtask

    task wait_sent(mte_item item, int count, int limit);
      longint start;
      start = cycle;
      while (item.sent < count && cycle - start < limit)
        @(posedge vif.clk);
      if (item.sent < count)
        fail($sformatf("router sent %0d of %0d flits in %0d cycles", item.sent, count, limit));
    endtask

    task wait_expect_tx_empty(int e, int limit);
      longint start;
      start = cycle;
      while (model.expect_tx[e].size() != 0 && cycle - start < limit)
        @(posedge vif.clk);
      if (model.expect_tx[e].size() != 0)
        fail($sformatf("engine %0d has not sent %0d expected packets in %0d cycles", e, model.expect_tx[e].size(), limit));
    endtask

    task finish_traffic(int limit);
      settle(limit);
      stop_rings();
      drain_rings();
      settle(limit);
      final_checks();
    endtask

    function int csr_reg(int e, int offset);
      return 'h1000 * (e + 1) + offset;
    endfunction

    task window_compare(int e, int offset);
      logic [63:0] data;
      logic [31:0] rdata;
      bit core_error;
      bit port_error;
      bit lost;
      core_rw(e, 0, 'hA00 + offset, 0, data, core_error, lost);
      csr_rw(0, csr_reg(e, offset), 0, rdata, port_error);
      if (core_error != port_error || data != {32'h0, rdata})
        fail($sformatf("engine %0d offset %h reads %h error %0d on the core port and %h error %0d on the register port",
      e, offset, data, core_error, rdata, port_error));
    endtask

    // sustained load and the delivery rate with the mesh
    task test_workload();
      logic [127:0] plan[4][$];
      int figure;
      int count;
      bring_up(1);

      // engine 0 streams both ways with R0
      store_fill(0, 0, 256, 1);
      ring_config(0, 1, 512, 512, R0, 4);
      dest_config(0, 0, R0, 3, 2, 512, 512);
      router.setup_ring(R0, 3, node(0), 2, 512);
      router.setup_dest(R0, 0, 1, 4, 512, 512);

      // engines 1 and 2 both ways, engine 3 reads both and writes to engine 2
      store_fill(1, 256, 256, 1);
      store_fill(2, 256, 256, 1);
      store_fill(3, 256, 64, 1);
      ring_config(2, 0, 0, 136, node(1), 1);
      ring_config(1, 0, 0, 136, node(2), 1);
      ring_config(2, 1, 136, 68, node(3), 2);
      dest_config(1, 0, node(2), 0, 1, 136, 136);
      dest_config(2, 0, node(1), 0, 1, 136, 136);
      dest_config(3, 0, node(2), 1, 2, 68, 68);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);

      for (int i = 0; i < 100; i++)
        plan[0].push_back(write_desc(i, R0, 3, (i % 16) * 16, 16));
      for (int i = 0; i < 40; i++) begin
        plan[1].push_back(write_desc(100 + i, node(2), 0, 256 + (i % 16) * 16, 16 - (i % 3) * 5));
        plan[2].push_back(write_desc(150 + i, node(1), 0, 256 + (i % 16) * 16, 16 - (i % 4) * 4));
      end
      for (int i = 0; i < 30; i++) begin
        case (i % 3)
          0: plan[3].push_back(read_desc(i, node(1), 256 + (i % 8) * 16, 16, (i % 8) * 16));
          1: plan[3].push_back(read_desc(i, node(2), 256 + (i % 8) * 16, 16, 128 + (i % 8) * 16));
          default: plan[3].push_back(write_desc(i, node(2), 1, 256 + (i % 8) * 8, 8));
        endcase
      end

      router.measure_engine = 0;
      router.measure_remote = R0;
      router.stream(R0, 0, 1, 16, 100, 1);
      start_tile(0, plan[0], 64);
      start_tile(1, plan[1], 8);
      start_tile(2, plan[2], 8);
      start_tile(3, plan[3], 2);
      start_rings(0, '{1}, 0);
      start_rings(1, '{0}, 1);
      start_rings(2, '{0, 1}, 1);
      wait_tiles(4, 20000);
      settle(6000);

      figure = router.figure(20, 60);
      $display("FIGURE flits_per_kcycle %0d", figure);
      if (figure < 1000)
        fail($sformatf("delivery rate with the mesh %0d flits per 1000 cycles, at least 1000 required", figure));

      // reads across the mesh after the window
      // engine 0's READ takes sequence 100, so that its completion carries a tag with bit 6 set
      plan[3].delete();
      plan[3].push_back(read_desc(200, R1, 64, 40, 200));
      plan[0].delete();
      plan[0].push_back(read_desc(201, R1, 100, 20, 300));
      start_tile(3, plan[3], 2);
      start_tile(0, plan[0], 2);
      void'(router.send_read(R1, 2, 256, 20, 0, 0));
      wait_tiles(6, 4000);
      finish_traffic(6000);
      store_check(0, 300, 20);
      store_check(0, 512, 512);
      store_check(3, 0, 256);
    endtask

    // rst_n alone in mid-traffic, stale answers after it
    task test_reset_clk();
      logic [127:0] plan[4][$];
      logic [31:0] rdata;
      bit error;
      int ids[4];
      logic [63:0] data;
      bit lost;
      realtime release_time;
      realtime csr_done;
      longint start;
      mte_remote peer;
      mte_held held;
      mte_item item;
      bring_up(1);
      store_fill(0, 0, 128, 1);
      store_fill(1, 256, 128, 1);
      ring_config(0, 1, 512, 512, R0, 4);
      dest_config(0, 0, R0, 3, 2, 512, 512);
      router.setup_ring(R0, 3, node(0), 2, 512);
      router.setup_dest(R0, 0, 1, 4, 512, 512);
      ring_config(2, 0, 0, 136, node(1), 1);
      dest_config(1, 0, node(2), 0, 1, 136, 136);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);
      peer = router.remote(R0);
      for (int i = 0; i < 20; i++)
        peer.policy.push_back(ANSWER);
      peer.policy.push_back(HOLD);
      peer = router.remote(R1);
      peer.policy.push_back(HOLD);
      for (int i = 0; i < 60; i++) begin
        plan[0].push_back(write_desc(i, R0, 3, (i % 8) * 16, 16));
        plan[1].push_back(write_desc(i, node(2), 0, 256 + (i % 8) * 16, 16));
      end
      plan[3].push_back(read_desc(1, R1, 0, 8, 300));
      router.stream(R0, 0, 1, 16, 60, 0);
      start_tile(0, plan[0], 64);
      start_tile(1, plan[1], 8);
      start_tile(3, plan[3], 2);
      start_rings(0, '{1}, 1);
      start_rings(2, '{0}, 1);
      peer = router.remote(R0);
      start = cycle;
      while (peer.held.size() == 0 && cycle - start < 2000)
        @(posedge vif.clk);
      start = cycle;
      while (!(router.rx_open[0] && router.txq[0].size() > 0 && router.txq[0][0].sent > 2) && cycle - start < 250)
        @(posedge vif.clk);
      if (!router.rx_open[0] || router.txq[0].size() == 0 || router.txq[0][0].sent <= 2)
        fail("no cycle with packets in flight both ways on the mesh port before rst_n");

      // reset in mid-packet both ways
      traffic_stop = 1;
      rings_stop = 1;
      #(period_ns * 0.3);
      vif.rst_n = 0;
      reset_start = cycle;
      mesh_up_allowed = 0;
      mesh_up_change = cycle;
      model.reset();
      router.forget_engines();
      for (int e = 0; e < 4; e++)
        model.eng[e].forget_store();
      #0.05;
      fork
        begin
          csr_rw(1, 0, QUAD, rdata, error);
          csr_done = $realtime;
          if (error)
            fail("QUAD_ID write across rst_n refused");
        end
      join_none
      for (int e = 0; e < 4; e++)
        ids[e] = core_post(e, 0, 'hA00 + REG_NODE_ID, 0);
      repeat (40) @(posedge vif.clk);
      #(period_ns * 0.5);
      release_time = $realtime;
      vif.rst_n = 1;
      #(4.0 * period_ns - 0.05);
      for (int e = 0; e < 4; e++)
        if (!vif.req_ready[e])
          fail($sformatf("core%0d_req_ready low four cycles after rst_n", e));
      for (int e = 0; e < 4; e++) begin
        core_result(e, ids[e], data, error, lost);
        if (lost || error || data != 0)
          fail($sformatf("core%0d first request after rst_n: data %h error %0d lost %0d", e, data, error, lost));
      end
      start = cycle;
      while (csr_busy && cycle - start < 400)
        @(posedge vif.clk);
      if (csr_done < release_time)
        fail("register port transfer acknowledged while rst_n was low");
      model.quad_write(0, QUAD);
      traffic_stop = 0;
      stop_rings();

      // reset values
      for (int e = 0; e < 4; e++)
        check_engine(e, 0);
      for (int a = 0; a <= 4; a++)
        csr_check(a, 1);
      if (vif.mesh_up)
        fail("mesh_up high after rst_n before the quad is enabled");

      // stale answers from before the reset go first after link-up
      set_node_ids();
      read_epochs();
      ring_config(0, 1, 512, 512, R0, 4);
      dest_config(0, 0, R0, 3, 2, 512, 512);
      router.setup_ring(R0, 3, node(0), 2, 512);
      router.setup_dest(R0, 0, 1, 4, 512, 512);
      ring_config(2, 0, 0, 136, node(1), 1);
      dest_config(1, 0, node(2), 0, 1, 136, 136);
      store_fill(0, 0, 128, 2);
      store_fill(1, 256, 128, 2);
      store_fill(3, 300, 8, 2);
      peer = router.remote(R0);
      if (peer.held.size() != 1) begin
        fail($sformatf("R0 holds %0d answers, 1 expected", peer.held.size()));
      end else begin
        held = peer.held.pop_front();
        item = router.send_notify(R0, node(0), 1, held.tag, 0, 0, 0, 0);
        item.stale_answers = 1;
      end
      peer = router.remote(R1);
      if (peer.held.size() != 1) begin
        fail($sformatf("R1 holds %0d answers, 1 expected", peer.held.size()));
      end else begin
        held = peer.held.pop_front();
        held.item.stale_answers = 1;
        router.push(held.item);
      end
      link_up();

      for (int e = 0; e < 4; e++) begin
        plan[e].delete();
        reg_write(e, REG_ENGINE_CTRL, 1);
      end
      for (int i = 0; i < 12; i++) begin
        plan[0].push_back(write_desc(i, R0, 3, (i % 8) * 16, 16));
        plan[1].push_back(write_desc(i, node(2), 0, 256 + (i % 8) * 16, 16));
      end
      router.stream(R0, 0, 1, 16, 12, 0);
      tiles_done = 0;
      start_tile(0, plan[0], 64);
      start_tile(1, plan[1], 8);
      start_rings(0, '{1}, 1);
      start_rings(2, '{0}, 1);
      wait_tiles(2, 6000);
      finish_traffic(6000);
      store_check(3, 300, 8);
    endtask

    // reg_rst_n alone, in the middle of register transfers
    task test_reset_reg();
      logic [127:0] plan[4][$];
      logic [31:0] rdata;
      bit error;
      bit aborted;
      longint start;
      int links;
      bring_up(1);
      links = router.link_ups;
      store_fill(0, 0, 128, 1);
      store_fill(1, 256, 128, 1);
      ring_config(0, 1, 512, 512, R0, 4);
      dest_config(0, 0, R0, 3, 2, 512, 512);
      router.setup_ring(R0, 3, node(0), 2, 512);
      router.setup_dest(R0, 0, 1, 4, 512, 512);
      ring_config(2, 0, 0, 136, node(1), 1);
      dest_config(1, 0, node(2), 0, 1, 136, 136);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);
      for (int i = 0; i < 60; i++) begin
        plan[0].push_back(write_desc(i, R0, 3, (i % 8) * 16, 16));
        plan[1].push_back(write_desc(i, node(2), 0, 256 + (i % 8) * 16, 16));
      end
      router.stream(R0, 0, 1, 16, 60, 0);
      start_tile(0, plan[0], 64);
      start_tile(1, plan[1], 8);
      start_rings(0, '{1}, 1);
      start_rings(2, '{0}, 1);
      repeat (300) @(posedge vif.clk);

      // reset after the request has crossed to clk
      void'(model.reg_write(1, REG_TIMEOUT, 'h1234));
      csr_start(1, 16'(csr_reg(1, REG_TIMEOUT)), 'h1234);
      repeat (2) @(posedge vif.reg_clk);
      #2.5;
      vif.reg_rst_n = 0;
      repeat (4) @(posedge vif.reg_clk);
      #1.2;
      vif.reg_rst_n = 1;
      csr_check(csr_reg(1, REG_TIMEOUT), 1);

      // reset while the acknowledge is high
      void'(model.reg_write(2, REG_NOTIFY_DELAY, 'h45));
      csr_start(1, 16'(csr_reg(2, REG_NOTIFY_DELAY)), 'h45);
      start = cycle;
      @(posedge vif.reg_clk);
      while (!vif.csr_ack && cycle - start < 400)
        @(posedge vif.reg_clk);
      if (!vif.csr_ack)
        fail("no acknowledge for the NOTIFY_DELAY write");
      #1.1;
      vif.reg_rst_n = 0;
      repeat (3) @(posedge vif.reg_clk);
      #1.3;
      vif.reg_rst_n = 1;
      csr_check(csr_reg(2, REG_NOTIFY_DELAY), 1);

      // reset in the cycle in which the request rises
      csr_start(1, 16'(csr_reg(3, REG_TIMEOUT)), 'h777);
      #0.6;
      vif.reg_rst_n = 0;
      repeat (3) @(posedge vif.reg_clk);
      #2.2;
      vif.reg_rst_n = 1;
      csr_access(0, 16'(csr_reg(3, REG_TIMEOUT)), 0, rdata, error, aborted);
      if (error || (rdata != 'h10000 && rdata != 'h777))
        fail($sformatf("engine 3 TIMEOUT reads %h error %0d after a cut write of 777", rdata, error));
      void'(model.reg_write(3, REG_TIMEOUT, rdata));

      // quad registers through the port after the resets
      for (int a = 0; a <= 4; a++)
        csr_check(a, 1);
      wait_tiles(2, 8000);
      finish_traffic(6000);
      if (router.link_ups != links)
        fail("the mesh link dropped during reg_rst_n");
    endtask

    // quad registers, engine windows, unmapped addresses, core port map
    task regport_engine(int e);
      int r0;
      int producer;
      int session;
      logic [31:0] value;
      r0 = (3 * e + 1) % 16;
      for (int r = 0; r < 16; r++) begin
        reg_write(e, reg_ring_base(r), 32'hF800_FC00 | 32'((r * 61 + e) & 'h3FF) | (32'((r + 1) * 8 + e) << 16));
        reg_write(e, reg_ring_ctrl(r), 32'hFFF0_80FE | (32'((r * 5 + e) & 'h7F) << 8) | (32'(r ^ e) << 16));
      end
      for (int d = 0; d < 16; d++) begin
        reg_write(e, reg_dest_cfg(d), 32'hFF00_80FE | 32'(d % 2) | (32'((d * 7 + e) & 'h7F) << 8) | (32'(d) << 16) | (32'((d + e) % 16) << 20));
        reg_write(e, reg_dest_credit(d), 32'hF800_F800 | 32'(d * 37 + e) | (32'(d * 50 + e + 1) << 16));
      end
      check_engine(e, 0);

      // every field bit the other way
      for (int r = 0; r < 16; r++) begin
        reg_write(e, reg_ring_base(r), 32'(((r * 61 + e) & 'h3FF) ^ 'h3FF) | (32'(1024 - (r + 1) * 8 - e) << 16));
        reg_write(e, reg_ring_ctrl(r), (32'(((r * 5 + e) & 'h7F) ^ 'h7F) << 8) | (32'((r ^ e) ^ 'hF) << 16));
      end
      for (int d = 0; d < 16; d++) begin
        reg_write(e, reg_dest_cfg(d), 32'(1 - d % 2) | (32'(((d * 7 + e) & 'h7F) ^ 'h7F) << 8) | (32'(d ^ 'hF) << 16) | (32'(((d + e) % 16) ^ 'hF) << 20));
        reg_write(e, reg_dest_credit(d), 32'((d * 37 + e) ^ 'h7FF) | (32'(1024 - d * 50 - e) << 16));
      end
      check_engine(e, 0);

      // ring rules
      producer = (r0 * 5 + e) & 'h7F;
      session = r0 ^ e;
      reg_write(e, reg_ring_head(r0), 0);
      reg_write(e, reg_ring_tail(r0), 5);
      reg_write(e, reg_ring_ctrl(r0), 32'(1 | (producer << 8) | (session << 16)));
      reg_write(e, reg_ring_base(r0), 32'h0010_0010);
      reg_write(e, reg_ring_ctrl(r0), 32'(1 | ((producer ^ 1) << 8) | (session << 16)));
      reg_write(e, reg_ring_ctrl(r0), 32'(1 | (producer << 8) | ((session ^ 1) << 16)));
      reg_write(e, reg_ring_head(r0), 1);
      reg_write(e, reg_ring_head(r0), 'h400);
      reg_write(e, reg_ring_head(r0), 0);
      reg_check(e, reg_ring_ctrl(r0), 1);
      reg_check(e, reg_ring_base(r0), 1);
      reg_check(e, reg_ring_head(r0), 1);
      reg_check(e, reg_ring_tail(r0), 1);
      reg_write(e, reg_ring_ctrl(r0), 32'((producer << 8) | (session << 16)));

      // pointers and the interrupt enable
      reg_write(e, REG_ENGINE_CTRL, 0);
      reg_write(e, REG_DESC_TAIL, 129);
      reg_write(e, REG_DESC_TAIL, 255);
      reg_write(e, REG_CQ_HEAD, 1);
      reg_write(e, REG_CQ_HEAD, 'h100);
      reg_write(e, REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      reg_write(e, REG_EPOCH, 32'hF);
      reg_write(e, REG_CQ_TAIL, 32'h3);
      reg_write(e, REG_DESC_HEAD, 32'h7);
      check_engine(e, 0);

      for (int r = 0; r < 16; r++) begin
        reg_write(e, reg_ring_ctrl(r), 0);
        reg_write(e, reg_ring_base(r), 0);
      end
      for (int d = 0; d < 16; d++) begin
        reg_write(e, reg_dest_cfg(d), 0);
        reg_write(e, reg_dest_credit(d), 0);
      end
    endtask

    // a NODE_ID write on the register port, with rst_n asserted offset ns after csr_req rose and held
    // for 12 clk cycles, and csr_req lowered gap reg_clk cycles after csr_ack is seen
    task reset_transfer(int e, logic [31:0] value, real offset, int gap);
      realtime fall_time;
      realtime release_time;
      logic [31:0] rdata;
      logic [31:0] expected;
      bit error;
      bit acked_before;
      longint start;
      int rises;
      int edges;
      while (csr_busy)
        @(posedge vif.reg_clk);
      csr_busy = 1;
      @(posedge vif.reg_clk);
      vif.csr_write <= 1;
      vif.csr_addr <= 16'(csr_reg(e, REG_NODE_ID));
      vif.csr_wdata <= value;
      vif.csr_req <= 1;
      rises = ack_rises;
      fork
        begin
          #(offset);
          fall_time = $realtime;
          vif.rst_n = 0;
          reset_start = cycle;
          mesh_up_allowed = 0;
          mesh_up_change = cycle;
          model.reset();
          router.forget_engines();
          repeat (12) @(posedge vif.clk);
          #(period_ns * 0.5);
          release_time = $realtime;
          vif.rst_n = 1;
        end
        begin
          start = reg_cycle;
          @(posedge vif.reg_clk);
          while (!vif.csr_ack && reg_cycle - start < 100)
            @(posedge vif.reg_clk);
          if (!vif.csr_ack) begin
            fail($sformatf("no csr_ack for 100 reg_clk cycles, rst_n %.1f ns after csr_req", offset));
          end else begin
            repeat (gap) @(posedge vif.reg_clk);
            vif.csr_req <= 0;

            // csr_ack falls at the second edge at which csr_req is low
            edges = 0;
            while (vif.csr_ack && edges < 8) begin
              @(posedge vif.reg_clk);
              edges++;
            end
            if (edges != 3)
              fail($sformatf("csr_ack fell at the reg_clk edge %0d after csr_req fell, 2 expected, rst_n %.1f ns after csr_req", edges - 1, offset));
          end
        end
      join
      repeat (4) @(posedge vif.reg_clk);
      csr_busy = 0;

      // one acknowledge, and the write made after the release unless it was acknowledged before rst_n fell
      if (ack_rises - rises != 1)
        fail($sformatf("csr_ack rose %0d times for one transfer, rst_n %.1f ns after csr_req", ack_rises - rises, offset));
      acked_before = ack_rise_time <= fall_time;
      if (!acked_before && ack_rise_time < release_time)
        fail($sformatf("csr_ack rose %.1f ns after rst_n fell and before its release", ack_rise_time - fall_time));
      expected = acked_before ? 0 : 32'(value[6:0]);
      csr_rw(0, csr_reg(e, REG_NODE_ID), 0, rdata, error);
      if (error || rdata != expected)
        fail($sformatf("engine %0d NODE_ID reads %h after a write of %h acknowledged %s, expected %h (rst_n %.1f ns after csr_req)",
        e, rdata, value, acked_before ? "before rst_n fell" : "after the release", expected, offset));
      model.eng[e].node_id = int'(expected);
    endtask

    task regport_reset_sweep();
      for (int step = 0; step < 100; step++)
        reset_transfer(step % 4, 32'(1 + step), 0.5 * step, step % 3);
      for (int e = 0; e < 4; e++)
        check_engine(e, 1);
      for (int a = 0; a <= 4; a++)
        csr_check(a, 1);
    endtask

    task test_regport();
      int unmapped[$];
      logic [31:0] patterns[$];
      logic [31:0] rdata;
      logic [31:0] previous;
      logic [63:0] data;
      bit error;
      bit lost;
      bit seen_core;
      int a_value;
      int b_value;
      int taken;
      mte_item item;
      patterns = '{32'hAAAA_AAAA, 32'h5555_5555};
      unmapped = '{'h0005, 'h0007, 'h0008, 'h0009, 'h000C, 'h0010, 'h0100, 'h0FFF, 'h1010, 'h1011, 'h1100, 'h1FFF,
      'h2F01, 'h3010, 'h4FFF, 'h5000, 'h5001, 'h8001, 'hF000, 'hFFFF};

      // reset values
      for (int a = 0; a <= 4; a++)
        csr_check(a, 1);
      for (int e = 0; e < 4; e++)
        for (int k = 0; k < 16; k++)
          if (k < REG_STATUS)
            csr_check(csr_reg(e, k), 1);
      else
        window_compare(e, k);

      // quad register fields
      csr_set(0, 32'hFFFF_FFFF);
      csr_check(0, 1);
      csr_set(0, 32'hA5A5_A5A5);
      csr_check(0, 1);
      csr_set(0, QUAD);
      csr_check(0, 1);
      csr_set(1, 32'hFFFF_FFFE);
      csr_check(1, 1);
      repeat (10) @(posedge vif.clk);
      if (vif.mesh_up)
        fail("mesh_up high with QUAD_CTRL 0");
      csr_set(1, 32'h1);
      csr_check(1, 1);
      repeat (10) @(posedge vif.clk);
      if (!vif.mesh_up)
        fail("mesh_up low with QUAD_CTRL 1");
      csr_check(2, 1);
      router.set_peer_up(1);
      repeat (20) @(posedge vif.clk);
      csr_check(2, 1);
      if (!router.active)
        fail("link not active with both levels high");
      csr_set(1, 0);
      repeat (10) @(posedge vif.clk);
      csr_check(2, 1);
      csr_set(2, 32'hFFFF_FFFF);
      csr_check(2, 1);

      // ignored headers while the link is down
      item = new();
      item.kind = KIND_READ;
      item.target = node(0);
      item.flits.push_back(header_read(node(0), R0, 1, 0, 4, 0));
      router.push_raw(item);
      item = new();
      item.kind = KIND_WRITE;
      item.target = node(1);
      item.flits.push_back(header_write(node(1), R0, 2, 0, 0, 2));
      item.flits.push_back(pattern(1, 2, 3));
      item.flits.push_back(pattern(1, 2, 4));
      router.push_raw(item);
      item = new();
      item.vc = 1;
      item.kind = KIND_NOTIFY;
      item.target = node(2);
      item.flits.push_back(with_credit(header_notify(node(2), R0), 0, 0, 9));
      router.push_raw(item);
      repeat (20) @(posedge vif.clk);
      csr_check(3, 1);
      csr_set(3, 32'h1234);
      csr_check(3, 1);
      csr_set(4, 32'hFFFF);
      csr_check(4, 1);

      // unmapped addresses take nothing
      foreach (unmapped[i]) begin
        csr_check(unmapped[i], 1);
        csr_set(unmapped[i], 32'hFFFF_FFFF);
      end
      for (int a = 0; a <= 4; a++)
        csr_check(a, 1);
      for (int e = 0; e < 4; e++)
        for (int k = 0; k < REG_STATUS; k++)
          csr_check(csr_reg(e, k), 1);

      // offsets without a register refuse writes
      for (int e = 0; e < 4; e++) begin
        csr_set(csr_reg(e, 'h09), 32'hFFFF_FFFF);
        csr_set(csr_reg(e, 'h0F), 32'hFFFF_FFFF);
        reg_write(e, 'h0C, 32'hFFFF_FFFF);
        reg_write(e, 'h15, 32'hFFFF_FFFF);
        reg_write(e, 'h1F, 32'hFFFF_FFFF);
        check_engine(e, 0);
      end

      // walking patterns through the register port
      foreach (patterns[i]) begin
        csr_set(0, patterns[i]);
        csr_check(0, 1);
        for (int e = 0; e < 4; e++) begin
          csr_set(csr_reg(e, REG_NODE_ID), patterns[i] ^ 32'(e));
          csr_set(csr_reg(e, REG_TIMEOUT), patterns[i] ^ (32'(e) << 12));
          csr_set(csr_reg(e, REG_NOTIFY_DELAY), patterns[i] ^ 32'(e));
        end
        for (int e = 0; e < 4; e++) begin
          csr_check(csr_reg(e, REG_NODE_ID), 1);
          csr_check(csr_reg(e, REG_TIMEOUT), 1);
          csr_check(csr_reg(e, REG_NOTIFY_DELAY), 1);
        end
      end
      csr_set(0, QUAD);

      // engine window fields, a different value in each engine
      for (int e = 0; e < 4; e++) begin
        csr_set(csr_reg(e, REG_NODE_ID), 32'hFFFF_FF80 | 32'(e * 5 + 3));
        csr_set(csr_reg(e, REG_ENGINE_CTRL), 32'hFFFF_FFFE);
        csr_set(csr_reg(e, REG_TIMEOUT), 32'hFF00_0000 | (32'(e) << 20) | 32'h5A5A5);
        csr_set(csr_reg(e, REG_NOTIFY_DELAY), 32'hFFFF_FF00 | 32'(e * 16 + 7));
      end
      for (int e = 0; e < 4; e++)
        for (int k = 0; k < REG_STATUS; k++) begin
          csr_check(csr_reg(e, k), 1);
          reg_check(e, k, 1);
        end
      for (int e = 0; e < 4; e++) begin
        csr_set(csr_reg(e, REG_EPOCH), 32'hFFFF_FFFF);
        csr_check(csr_reg(e, REG_EPOCH), 1);
        csr_rw(0, csr_reg(e, REG_STATUS), 0, previous, error);
        csr_rw(1, csr_reg(e, REG_STATUS), 32'hFFFF_FFFF, rdata, error);
        csr_rw(0, csr_reg(e, REG_STATUS), 0, rdata, error);
        if (rdata != previous)
          fail($sformatf("engine %0d STATUS changed from %h to %h by a write", e, previous, rdata));
        reg_write(e, REG_NODE_ID, node(e));
        reg_write(e, REG_TIMEOUT, 'h10000);
        reg_write(e, REG_NOTIFY_DELAY, 32);
      end

      // counters through the window
      link_up();
      item = new();
      item.vc = 0;
      item.kind = 6;
      item.remote = R0;
      item.target = node(1);
      item.piggyback = 0;
      item.flits.push_back(with_credit(header_base(6, node(1), R0, 5), 0, 0, 3));
      router.push(item);
      item = new();
      item.vc = 1;
      item.kind = 15;
      item.remote = R0;
      item.target = node(0);
      item.piggyback = 0;
      item.flits.push_back(header_base(15, node(0), R0, 6));
      item.flits.push_back(pattern(0, 6, 1));
      router.push(item);
      void'(router.send_read(R0, 2, 1020, 8, 0, 0));
      item = router.send_notify(R0, node(3), 1, 'h3_4567, 0, 0, 0, 0);
      item.stale_answers = 1;
      wait_mesh(400);
      repeat (20) @(posedge vif.clk);
      for (int e = 0; e < 4; e++)
        for (int k = REG_STALE_COUNT; k <= REG_DROP_COUNT; k++) begin
          csr_check(csr_reg(e, k), 1);
          if (e % 2 == 0)
            csr_set(csr_reg(e, k), 32'hFFFF_FFFF);
          else
            reg_write(e, k, 32'h0);
          reg_check(e, k, 1);
        end

      // core port map
      for (int e = 0; e < 4; e++) begin
        core_expect(e, 0, 'h800, 0, 1);
        core_expect(e, 0, 'h8FF, 0, 1);
        core_expect(e, 1, 'h900, '1, 1);
        core_expect(e, 1, 'h9FF, '1, 1);
        foreach (unmapped[i])
          if (unmapped[i] >= 'hA80 && unmapped[i] < 'h2000) begin
            core_expect(e, 0, unmapped[i], 0, 1);
            core_expect(e, 1, unmapped[i], '1, 1);
          end
        core_expect(e, 0, 'hA80, 0, 1);
        core_expect(e, 1, 'hA80, '1, 1);
        core_expect(e, 0, 'hB00, 0, 1);
        core_expect(e, 1, 'hB00, '1, 1);
        core_expect(e, 0, 'h1A00, 0, 1);
        core_expect(e, 1, 'h1A00, '1, 1);
        for (int k = REG_STATUS + 1; k < 16; k++)
          window_compare(e, k);
      end
      for (int e = 0; e < 4; e++)
        regport_engine(e);

      // interrupts, one engine at a time
      for (int e = 0; e < 4; e++) begin
        logic [127:0] one[$];
        reg_write(e, REG_IRQ_ENABLE, 1);
        repeat (8) @(posedge vif.clk);
        if (vif.irq[e])
          fail($sformatf("core%0d_irq high with an empty completion queue", e));
        one.push_back(descriptor(7 + e, 0, 0, 0, 0, 0));
        post_descs(e, one);
        reg_write(e, REG_ENGINE_CTRL, 1);
        wait_cq(e, 1, 300);
        repeat (6) @(posedge vif.clk);
        if (vif.irq != (4'b1 << e))
          fail($sformatf("irq levels %b with one notification in engine %0d", vif.irq, e));
        reg_write(e, REG_IRQ_ENABLE, 0);
        repeat (8) @(posedge vif.clk);
        if (vif.irq[e])
          fail($sformatf("core%0d_irq high after IRQ_ENABLE 0", e));
        reg_write(e, REG_IRQ_ENABLE, 1);
        repeat (8) @(posedge vif.clk);
        if (!vif.irq[e])
          fail($sformatf("core%0d_irq low with an unread notification", e));
        reg_write(e, REG_CQ_HEAD, 2);
        cq_service(e, taken);
        repeat (8) @(posedge vif.clk);
        if (vif.irq[e])
          fail($sformatf("core%0d_irq high after the queue was read", e));
        reg_check(e, REG_STATUS, 1);
        reg_check(e, REG_DESC_HEAD, 1);
      end

      // core port and register port on one register
      seen_core = 0;
      for (int d = 0; d <= 44; d += 2) begin
        a_value = 'h10 + d;
        b_value = 'h80 + d;
        fork
          begin
            csr_rw(1, csr_reg(1, REG_NOTIFY_DELAY), a_value, rdata, error);
            if (error)
              fail("NOTIFY_DELAY write on the register port refused");
          end
          begin
            @(posedge vif.csr_req);
            repeat (d) @(posedge vif.clk);
            core_rw(1, 1, 'hA00 + REG_NOTIFY_DELAY, b_value, data, error, lost);
            if (error)
              fail("NOTIFY_DELAY write on the core port refused");
          end
        join
        reg_read(1, REG_NOTIFY_DELAY, rdata);
        if (rdata != a_value && rdata != b_value)
          fail($sformatf("NOTIFY_DELAY reads %h after writes of %h and %h", rdata, a_value, b_value));
        if (rdata == a_value && seen_core)
          fail($sformatf("register port write of %h made after a later core write", a_value));
        if (rdata == b_value)
          seen_core = 1;
        void'(model.reg_write(1, REG_NOTIFY_DELAY, rdata));
      end
      if (!seen_core)
        fail("core port write of NOTIFY_DELAY 44 cycles after the register port request was lost");
      reg_write(1, REG_NOTIFY_DELAY, 32);
      finish_traffic(2000);
      regport_reset_sweep();
    endtask

    // a ring disabled and enabled again in mid-traffic
    task test_ring_enable();
      logic [127:0] plan[$];
      mte_remote peer;
      mte_item item;
      mte_item cut;
      int taken;
      bring_up(1);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);

      // a remote producer
      ring_config(1, 6, 200, 85, R0, 3);
      router.setup_dest(R0, 1, 6, 3, 85, 85);
      router.stream(R0, 1, 6, 16, 4, 0);
      wait_mesh(2000);
      repeat (100) @(posedge vif.clk);
      reg_check(1, reg_ring_tail(6), 1);
      store_check(1, 200, 68);
      reg_write(1, reg_ring_head(6), model.eng[1].rings[6].pointer(34));
      item = router.send_write(R0, 1, 6, 16);
      item.hold_after = 3;
      wait_sent(item, 3, 500);
      repeat (30) @(posedge vif.clk);
      reg_write(1, reg_ring_ctrl(6), 32'((R0 << 8) | (3 << 16)));
      item.released = 1;
      void'(router.send_write(R0, 1, 6, 16));
      wait_mesh(1000);
      repeat (150) @(posedge vif.clk);
      reg_check(1, reg_ring_head(6), 1);
      reg_check(1, reg_ring_tail(6), 1);
      reg_check(1, REG_REJECT_COUNT, 1);
      if (router.dest_credits(R0, 1, 6) != 85)
        fail($sformatf("R0 holds %0d credits for the disabled ring, 85 expected", router.dest_credits(R0, 1, 6)));
      reg_write(1, reg_ring_ctrl(6), 32'(1 | (R0 << 8) | (3 << 16)));
      repeat (200) @(posedge vif.clk);
      if (router.dest_credits(R0, 1, 6) != 85)
        fail($sformatf("R0 holds %0d credits after the ring was enabled again, 85 expected", router.dest_credits(R0, 1, 6)));
      reg_check(1, reg_ring_tail(6), 1);

      // a delivery cut by a disable stays rejected when the ring is enabled again before its last flit
      item = router.send_write(R0, 1, 6, 16);
      item.hold_after = 3;
      item.fixed_reason = 3;
      wait_sent(item, 3, 500);
      repeat (30) @(posedge vif.clk);
      reg_write(1, reg_ring_ctrl(6), 32'((R0 << 8) | (3 << 16)));
      reg_write(1, reg_ring_ctrl(6), 32'(1 | (R0 << 8) | (3 << 16)));
      item.released = 1;
      wait_mesh(1000);
      repeat (150) @(posedge vif.clk);
      reg_check(1, reg_ring_head(6), 1);
      reg_check(1, reg_ring_tail(6), 1);
      reg_check(1, REG_REJECT_COUNT, 1);
      if (router.dest_credits(R0, 1, 6) != 85)
        fail($sformatf("R0 holds %0d credits after a delivery cut by a disable, 85 expected", router.dest_credits(R0, 1, 6)));
      router.stream(R0, 1, 6, 16, 7, 0);
      start_rings(1, '{6}, 1);

      // a producer in the quad
      store_fill(2, 0, 64, 1);
      ring_config(1, 7, 400, 68, node(2), 5);
      dest_config(2, 1, node(1), 7, 5, 68, 68);
      for (int i = 0; i < 3; i++)
        plan.push_back(write_desc(i, node(1), 7, i * 16, 16));
      post_descs(2, plan);
      wait_cq(2, 3, 2000);
      cq_service(2, taken);
      reg_check(1, reg_ring_tail(7), 1);
      store_check(1, 400, 51);
      reg_write(1, reg_ring_ctrl(7), 32'((node(2) << 8) | (5 << 16)));
      repeat (150) @(posedge vif.clk);
      reg_check(2, reg_dest_credit(1), 1);
      plan.delete();
      plan.push_back(write_desc(3, node(1), 7, 0, 10));
      post_descs(2, plan);
      wait_cq(2, 4, 2000);
      cq_service(2, taken);
      repeat (150) @(posedge vif.clk);
      reg_check(2, reg_dest_credit(1), 1);
      reg_write(1, reg_ring_ctrl(7), 32'(1 | (node(2) << 8) | (5 << 16)));
      repeat (200) @(posedge vif.clk);
      reg_check(2, reg_dest_credit(1), 1);
      plan.delete();
      for (int i = 0; i < 4; i++)
        plan.push_back(write_desc(4 + i, node(1), 7, 16 + i * 8, 16));
      post_descs(2, plan);
      wait_cq(2, 8, 2000);
      cq_service(2, taken);
      reg_check(1, reg_ring_tail(7), 1);
      store_check(1, 400, 68);
      ring_service(1, 7, 1);

      // a late credit return from before the ring was reconfigured
      store_fill(0, 0, 64, 1);
      dest_config(0, 2, R1, 9, 2, 34, 34);
      router.setup_ring(R1, 9, node(0), 2, 34);
      peer = router.remote(R1);
      peer.hold_credits = 1;
      plan.delete();
      plan.push_back(write_desc(20, R1, 9, 0, 16));
      plan.push_back(write_desc(21, R1, 9, 16, 16));
      post_descs(0, plan);
      wait_cq(0, 2, 2000);
      cq_service(0, taken);
      reg_check(0, reg_dest_credit(2), 1);
      router.setup_ring(R1, 9, node(0), 3, 51);
      peer.hold_credits = 0;
      reg_write(0, reg_dest_cfg(2), 32'(1 | (R1 << 8) | (9 << 16) | (3 << 20)));
      reg_write(0, reg_dest_credit(2), 32'(51 | (51 << 16)));
      void'(router.send_notify(R1, node(0), 0, 0, 1, 9, 2, 34));
      wait_mesh(500);
      repeat (20) @(posedge vif.clk);
      reg_check(0, reg_dest_credit(2), 1);
      reg_check(0, REG_DROP_COUNT, 1);
      plan.delete();
      for (int i = 0; i < 3; i++)
        plan.push_back(write_desc(22 + i, R1, 9, i * 16, 16));
      post_descs(0, plan);
      wait_cq(0, 5, 2000);
      finish_traffic(4000);
    endtask

    // a ring filled exactly, then drained, and a wait for credits longer than TIMEOUT
    task test_ring_wrap();
      logic [127:0] plan[$];
      logic [31:0] status;
      int taken;
      for (int e = 0; e < 4; e++)
        ports[e].stall_percent = 25;
      bring_up(1);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);
      store_fill(1, 0, 80, 1);
      ring_config(3, 2, 100, 34, node(1), 1);
      dest_config(1, 0, node(3), 2, 1, 34, 34);
      reg_write(1, REG_TIMEOUT, 100);
      for (int i = 0; i < 3; i++)
        plan.push_back(write_desc(i, node(3), 2, i * 16, 16));
      post_descs(1, plan);
      wait_cq(1, 2, 1000);
      repeat (300) @(posedge vif.clk);
      reg_check(3, reg_ring_tail(2), 1);
      reg_check(3, reg_ring_head(2), 1);
      reg_read(1, REG_STATUS, status);
      if (status[6:0] != 0)
        fail($sformatf("engine 1 STATUS %h counts a slot for a WRITE that waits for credits", status));
      cq_service(1, taken);
      if (taken != 2)
        fail($sformatf("engine 1 has %0d notifications while its third WRITE waits, 2 expected", taken));
      store_check(3, 100, 34);
      ring_service(3, 2, 1);
      wait_cq(1, 3, 1000);
      repeat (20) @(posedge vif.clk);
      reg_check(3, reg_ring_tail(2), 1);
      plan.delete();
      plan.push_back(write_desc(3, node(3), 2, 48, 16));
      post_descs(1, plan);
      wait_cq(1, 4, 1000);
      repeat (20) @(posedge vif.clk);
      reg_check(3, reg_ring_tail(2), 1);
      store_check(3, 100, 34);
      ring_service(3, 2, 1);
      plan.delete();
      for (int i = 0; i < 4; i++)
        plan.push_back(write_desc(4 + i, node(3), 2, 8 * i, 16));
      post_descs(1, plan);
      start_rings(3, '{2}, 1);

      // the same with a remote producer
      ring_config(2, 4, 300, 51, R0, 6);
      router.setup_dest(R0, 2, 4, 6, 51, 51);
      router.stream(R0, 2, 4, 16, 4, 0);
      repeat (400) @(posedge vif.clk);
      reg_check(2, reg_ring_tail(4), 1);
      if (router.streams_left() != 1)
        fail($sformatf("R0 has %0d WRITEs left for a full ring, 1 expected", router.streams_left()));
      store_check(2, 300, 51);
      ring_service(2, 4, 1);
      wait_mesh(2000);
      repeat (50) @(posedge vif.clk);
      reg_check(2, reg_ring_tail(4), 1);
      ring_service(2, 4, 1);
      finish_traffic(4000);
    endtask

    // error descriptors and rejects complete in order
    task test_errors();
      logic [127:0] plan[$];
      mte_remote peer;
      longint start;
      int taken;
      for (int e = 0; e < 4; e++)
        ports[e].stall_percent = 40;
      bring_up(1);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);
      store_fill(2, 0, 64, 1);
      store_fill(3, 0, 16, 1);
      ring_config(3, 5, 500, 64, node(2), 1);
      dest_config(2, 0, node(3), 5, 1, 64, 64);
      dest_config(2, 1, node(1), 2, 1, 200, 200);
      dest_config(2, 2, node(1), 3, 1, 40, 40);
      ring_config(1, 3, 0, 40, node(0), 1);
      dest_config(2, 3, node(1), 4, 2, 40, 40);
      ring_config(1, 4, 40, 40, node(2), 1);
      dest_config(2, 4, node(1), 5, 1, 100, 100);
      ring_config(1, 5, 80, 20, node(2), 1);
      reg_write(2, reg_dest_cfg(5), 32'((node(1) << 8) | (6 << 16)));
      dest_config(2, 6, R0, 1, 0, 100, 100);
      router.setup_ring(R0, 1, node(2), 0, 100);
      peer = router.remote(R0);
      peer.policy = '{NO_ROOM, ANSWER, ANSWER, BUSY};

      plan.push_back(write_desc(0, node(3), 5, 0, 64));
      plan.push_back(write_desc(1, node(3), 5, 0, 16));
      plan.push_back(descriptor(2, 0, node(3), 0, 5, 4));
      plan.push_back(descriptor(3, 15, node(3), 0, 5, 4));
      plan.push_back(write_desc(4, node(1), 6, 0, 4));
      plan.push_back(write_desc(5, 70, 0, 0, 4));
      plan.push_back(write_desc(6, node(3), 5, 0, 1024));
      plan.push_back(write_desc(7, node(3), 5, 1020, 8));
      plan.push_back(read_desc(8, node(3), 0, 0, 100));
      plan.push_back(read_desc(9, node(3), 0, 1025, 0));
      plan.push_back(read_desc(10, node(3), 0, 30, 1000));
      plan.push_back(read_desc(11, node(3), 0, 8, 600));
      plan.push_back(read_desc(12, node(3), 1020, 8, 600));
      plan.push_back(write_desc(13, node(1), 2, 0, 4));
      plan.push_back(write_desc(14, node(1), 3, 0, 4));
      plan.push_back(write_desc(15, node(1), 4, 0, 4));
      plan.push_back(write_desc(16, node(1), 5, 0, 30));
      plan.push_back(write_desc(17, node(3), 5, 0, 0));
      plan.push_back(write_desc(18, R0, 1, 8, 8));
      plan.push_back(write_desc(19, R0, 1, 16, 8));
      plan.push_back(read_desc(20, R0, 1020, 10, 700));
      plan.push_back(read_desc(21, R0, 0, 10, 700));
      plan.push_back(descriptor(22, 3, R0, 0, 0, 1));
      plan.push_back(write_desc(23, node(3), 5, 32, 16));
      plan.push_back(write_desc(24, node(1), 5, 0, 22));
      post_descs(2, plan);
      wait_cq(2, 25, 3000);
      cq_service(2, taken);
      store_check(2, 600, 8);
      ring_service(3, 5, 1);

      // errors alone complete at once
      plan.delete();
      for (int i = 0; i < 6; i++)
        plan.push_back(descriptor(30 + i, 4 + i, node(3), 0, 0, 1));
      post_descs(2, plan);
      start = cycle;
      wait_cq(2, 31, 100);
      cq_service(2, taken);
      finish_traffic(4000);
    endtask

    // error descriptors up to the sequence before a multiple of 16, so that the next answers wrap the slot index
    task pad_sequence(int e, int id);
      logic [127:0] plan[$];
      int next;
      int taken;
      next = (model.eng[e].seq_known ? model.eng[e].seq_base : 0) + model.eng[e].cq.size();
      while (next % 16 != 15) begin
        plan.push_back(descriptor(id, 0, R1, 0, 0, 1));
        next++;
      end
      if (plan.size() == 0)
        return;
      post_descs(e, plan);
      wait_cq(e, model.eng[e].cq.size(), 500);
      cq_service(e, taken);
    endtask

    // answers for slots past the wrap of the index while the oldest slot still waits
    task wrap_answers(int e, int id);
      logic [127:0] plan[$];
      mte_remote peer;
      mte_held held;
      int taken;
      peer = router.remote(R1);
      pad_sequence(e, id);
      peer.policy.push_back(HOLD);
      plan.push_back(write_desc(id + 1, R1, 12 + e, 0, 4));
      plan.push_back(write_desc(id + 2, R1, 12 + e, 4, 4));
      plan.push_back(read_desc(id + 3, R1, 500, 6, 200));
      post_descs(e, plan);
      wait_expect_tx_empty(e, 500);
      for (int i = 0; i < 6; i++)
        model.eng[e].write_flit(200 + i, remote_data(R1, 500 + i), '1);
      wait_mesh(500);
      repeat (60) @(posedge vif.clk);
      reg_check(e, REG_STALE_COUNT, 1);
      reg_check(e, REG_CQ_TAIL, 1);
      held = peer.held.pop_front();
      held.note.status = 0;
      void'(router.send_notify(R1, node(e), 1, held.tag, 0, 0, 0, 0));
      wait_cq(e, model.eng[e].cq.size(), 500);
      cq_service(e, taken);
      store_check(e, 200, 6);
    endtask

    // the timer of odd and even oldest slots, and of a WRITE that streams longer than TIMEOUT
    task timer_slots(int e);
      logic [127:0] plan[$];
      mte_remote peer;
      longint sent_at;
      logic [31:0] tail;
      int taken;
      peer = router.remote(R1);
      reg_write(e, REG_ENGINE_CTRL, 1);
      store_fill(e, 0, 256, 2);
      dest_config(e, 5, R1, 12 + e, 2, 256, 256);
      router.setup_ring(R1, 12 + e, node(e), 2, 256);
      reg_write(e, REG_TIMEOUT, 120);

      // a lost WRITE behind an error descriptor, in an odd and then an even slot
      for (int parity = 1; parity >= 0; parity--) begin
        plan.delete();
        if ((model.eng[e].cq.size() + (model.eng[e].seq_known ? model.eng[e].seq_base : 0)) % 2 == parity)
          plan.push_back(descriptor(30, 0, R1, 0, 0, 1));
        plan.push_back(descriptor(31, 0, R1, 0, 0, 1));
        plan.push_back(write_desc(32, R1, 12 + e, 0, 2));
        peer.policy.push_back(LOSE);
        post_descs(e, plan);
        wait_expect_tx_empty(e, 500);
        sent_at = cycle;
        repeat (90) @(posedge vif.clk);
        reg_read(e, REG_CQ_TAIL, tail);
        if (cq_count(e, tail) != model.eng[e].cq.size() - 1)
          fail($sformatf("engine %0d timed out a WRITE behind an error descriptor within %0d cycles, TIMEOUT 120", e, cycle - sent_at));
        wait_cq(e, model.eng[e].cq.size(), 200);
        cq_service(e, taken);
      end

      // the timer starts only when the last flit has left
      plan.delete();
      plan.push_back(write_desc(33, R1, 12 + e, 0, 200));
      plan.push_back(write_desc(34, R1, 12 + e, 200, 40));
      post_descs(e, plan);
      wait_cq(e, model.eng[e].cq.size(), 1500);
      cq_service(e, taken);
      reg_write(e, REG_TIMEOUT, 3000);

      // answers across the wrap of the slot index, at both parities of the upper sequence bits
      wrap_answers(e, 40);
      wrap_answers(e, 50);
      wait_mesh(500);
    endtask

    // lost answers time out, late answers are dropped
    task test_timeout();
      logic [127:0] plan[$];
      mte_held late;
      logic [31:0] tail;
      logic [31:0] status;
      longint sent_at;
      int taken;
      int tag_lost;
      mte_item item;
      mte_remote peer;
      mte_held held;
      bring_up(1);
      peer = router.remote(R0);
      reg_write(0, REG_ENGINE_CTRL, 1);
      reg_write(0, REG_TIMEOUT, 400);
      store_fill(0, 0, 64, 1);
      store_fill(0, 700, 8, 1);

      // a WRITE that waits for credits longer than TIMEOUT
      dest_config(0, 0, R0, 2, 1, 0, 64);
      router.setup_ring(R0, 2, node(0), 1, 64);
      plan.push_back(write_desc(1, R0, 2, 0, 16));
      post_descs(0, plan);
      repeat (900) @(posedge vif.clk);
      reg_read(0, REG_STATUS, status);
      if (status[6:0] != 0)
        fail($sformatf("engine 0 STATUS %h counts a slot for a WRITE without credits", status));
      reg_check(0, REG_CQ_TAIL, 1);
      if (router.packets_from_quad != 0)
        fail("engine 0 sent a WRITE without credits");
      void'(router.send_notify(R0, node(0), 0, 0, 1, 2, 1, 64));
      wait_cq(0, 1, 1000);
      cq_service(0, taken);

      // a lost WRITE answer
      peer.policy.push_back(LOSE);
      plan.delete();
      plan.push_back(write_desc(2, R0, 2, 16, 16));
      post_descs(0, plan);
      wait_expect_tx_empty(0, 500);
      sent_at = cycle;
      tag_lost = model.eng[0].tag_of(model.eng[0].cq[1].seq_index);
      while (cycle < sent_at + 400 - 40)
        @(posedge vif.clk);
      reg_read(0, REG_CQ_TAIL, tail);
      if (cq_count(0, tail) != 1)
        fail("WRITE timed out before TIMEOUT");
      wait_cq(0, 2, 120);
      cq_service(0, taken);

      // its late acknowledgement completes nothing later
      peer.policy.push_back(HOLD);
      plan.delete();
      plan.push_back(write_desc(3, R0, 2, 32, 16));
      post_descs(0, plan);
      wait_expect_tx_empty(0, 500);
      item = router.send_notify(R0, node(0), 1, tag_lost, 0, 0, 0, 0);
      item.stale_answers = 1;
      repeat (120) @(posedge vif.clk);
      reg_read(0, REG_CQ_TAIL, tail);
      if (cq_count(0, tail) != 2)
        fail("a late acknowledgement completed a later WRITE");
      reg_check(0, REG_STALE_COUNT, 1);
      held = peer.held.pop_front();
      held.note.status = 0;
      void'(router.send_notify(R0, node(0), 1, held.tag, 0, 0, 0, 0));
      wait_cq(0, 3, 300);
      cq_service(0, taken);

      // a lost READ answer and its late data
      peer = router.remote(R1);
      peer.policy.push_back(HOLD);
      plan.delete();
      plan.push_back(read_desc(4, R1, 0, 8, 700));
      post_descs(0, plan);
      wait_expect_tx_empty(0, 500);
      sent_at = cycle;
      held = peer.held.pop_front();
      held.note.status = 4;
      while (cycle < sent_at + 400 - 40)
        @(posedge vif.clk);
      reg_read(0, REG_CQ_TAIL, tail);
      if (cq_count(0, tail) != 3)
        fail("READ timed out before TIMEOUT");
      wait_cq(0, 4, 120);
      cq_service(0, taken);

      // its late data completes nothing of the next READ
      store_fill(0, 708, 8, 2);
      peer.policy.push_back(HOLD);
      plan.delete();
      plan.push_back(read_desc(5, R1, 8, 8, 708));
      post_descs(0, plan);
      wait_expect_tx_empty(0, 500);
      late = held;
      held = peer.held.pop_front();
      late.item.stale_answers = 1;
      router.push(late.item);
      repeat (100) @(posedge vif.clk);
      reg_read(0, REG_CQ_TAIL, tail);
      if (cq_count(0, tail) != 4)
        fail("late RDATA completed a later READ");
      store_check(0, 700, 16);
      reg_check(0, REG_STALE_COUNT, 1);
      for (int i = 0; i < held.item.len; i++)
        model.eng[0].write_flit(held.item.tgt_addr + i, held.item.flits[i + 1], '1);
      held.note.status = 0;
      router.push(held.item);
      wait_cq(0, 5, 500);
      store_check(0, 700, 16);
      for (int e = 0; e < 4; e++)
        timer_slots(e);
      finish_traffic(3000);
    endtask

    // a WRITE for the mesh posted while the quad enable bit is 0 is dropped at once, and the next
    // descriptor's WRITE to another engine is delivered behind it
    task mesh_drop_write();
      logic [127:0] plan[$];
      store_fill(1, 200, 16, 3);
      dest_config(1, 2, R0, 6, 2, 50, 50);
      router.setup_ring(R0, 6, node(1), 2, 50);
      ring_config(3, 8, 800, 40, node(1), 3);
      dest_config(1, 3, node(3), 8, 3, 40, 40);
      plan.push_back(write_desc(10, R0, 6, 200, 8));
      plan.push_back(write_desc(11, node(3), 8, 200, 8));
      post_descs(1, plan);
      repeat (60) @(posedge vif.clk);
      csr_check(3, 1);
      reg_check(3, reg_ring_tail(8), 1);
      store_check(3, 800, 9);
    endtask

    // an acknowledgement for the mesh that leaves while the link is down holds back no RDATA of its engine
    task mesh_held_answer();
      logic [127:0] plan[$];
      mte_item item;
      int taken;
      store_fill(0, 100, 8, 2);
      reg_write(0, REG_NOTIFY_DELAY, 60);
      ring_config(0, 5, 600, 40, R1, 3);
      router.setup_dest(R1, 0, 5, 3, 40, 40);
      item = router.send_write(R1, 0, 5, 2);
      wait_sent(item, 3, 300);
      repeat (4) @(posedge vif.clk);
      csr_set(1, 0);
      if (!router.requests.exists(router.request_key(R1, item.tag)))
        fail("engine 0 acknowledged R1's WRITE before the link went down");
      repeat (200) @(posedge vif.clk);
      plan.push_back(read_desc(20, node(0), 100, 8, 400));
      post_descs(2, plan);
      wait_cq(2, model.eng[2].cq.size(), 150);
      cq_service(2, taken);
      store_check(2, 400, 8);
      csr_check(3, 1);
      reg_write(0, REG_NOTIFY_DELAY, 32);
      link_up();
    endtask

    // the quad enable bit falls while packets stream both ways
    task mesh_enable_cut();
      logic [127:0] plan[$];
      mte_item item;
      longint start;
      int taken;
      dest_config(1, 1, R0, 4, 2, 200, 200);
      router.setup_ring(R0, 4, node(1), 2, 200);
      plan.push_back(write_desc(6, R0, 4, 0, 150));
      post_descs(1, plan);
      start = cycle;
      while (!(router.rx_open[0] && router.rx_buf[0].size() >= 20) && cycle - start < 500)
        @(posedge vif.clk);
      item = router.send_write(R0, 3, 0, 80);
      wait_sent(item, 10, 300);
      csr_set(1, 0);
      repeat (40) @(posedge vif.clk);
      csr_check(3, 1);
      csr_check(4, 1);
      link_up();
      wait_cq(1, model.eng[1].cq.size(), 1000);
      cq_service(1, taken);
      reg_check(3, REG_REJECT_COUNT, 1);
      reg_check(3, reg_ring_tail(0), 1);

      // the REJECT of the cut delivery was dropped, so ring 0 takes a new session
      reg_write(3, reg_ring_ctrl(0), 32'((R0 << 8) | (1 << 16)));
      ring_config(3, 0, 0, 100, R0, 2);
      router.setup_dest(R0, 3, 0, 2, 100, 100);
      void'(router.send_write(R0, 3, 0, 20));
      wait_mesh(500);
      repeat (20) @(posedge vif.clk);
      reg_check(3, reg_ring_tail(0), 1);
      ring_service(3, 0, 1);
    endtask

    // traffic before enable, misrouted packets, cut packets
    task test_mesh();
      logic [127:0] plan[$];
      mte_item item;
      mte_item cut;
      mte_remote peer;
      mte_held held;
      longint start;
      int taken;
      router.set_peer_up(1);
      csr_set(0, QUAD);
      set_node_ids();
      read_epochs();
      for (int e = 0; e < 4; e++) begin
        reg_write(e, REG_ENGINE_CTRL, 1);
        reg_write(e, REG_TIMEOUT, 600);
      end

      // a READ for the mesh is dropped before the quad is enabled
      plan.push_back(read_desc(1, R1, 0, 20, 300));
      post_descs(2, plan);
      repeat (100) @(posedge vif.clk);
      if (vif.mesh_up)
        fail("mesh_up high before the quad is enabled");

      // headers while the link is down are ignored and counted
      item = new();
      item.target = node(0);
      item.flits.push_back(header_read(node(0), R0, 1, 0, 4, 0));
      router.push_raw(item);
      item = new();
      item.target = node(1);
      item.flits.push_back(header_write(node(1), R0, 2, 0, 0, 2));
      item.flits.push_back(pattern(1, 2, 3));
      item.flits.push_back(pattern(1, 2, 4));
      router.push_raw(item);
      item = new();
      item.vc = 1;
      item.target = node(3);
      item.flits.push_back(with_credit(header_notify(node(3), R0), 0, 0, 9));
      router.push_raw(item);
      item = new();
      item.target = node(2);
      item.flits.push_back(header_base(9, node(2), R0, 0));
      router.push_raw(item);
      repeat (30) @(posedge vif.clk);
      csr_check(3, 1);
      csr_check(2, 1);
      mesh_drop_write();
      link_up();
      wait_cq(2, model.eng[2].cq.size(), 1000);
      cq_service(2, taken);
      store_check(2, 300, 20);
      wait_cq(1, model.eng[1].cq.size(), 1000);
      cq_service(1, taken);

      // packets for other quads are dropped, never routed back to the mesh
      item = new();
      item.remote = R0;
      item.target = FOREIGN;
      item.piggyback = 0;
      item.flits.push_back(header_write(FOREIGN, R0, 3, 0, 0, 4));
      for (int i = 0; i < 4; i++)
        item.flits.push_back(pattern(9, 9, i));
      router.push(item);
      item = new();
      item.remote = R0;
      item.target = 1;
      item.piggyback = 0;
      item.flits.push_back(header_read(1, R0, 4, 0, 4, 0));
      router.push(item);
      item = new();
      item.vc = 1;
      item.remote = R0;
      item.target = 31 * 4 + 3;
      item.piggyback = 0;
      item.flits.push_back(header_notify(31 * 4 + 3, R0));
      router.push(item);
      wait_mesh(500);
      repeat (30) @(posedge vif.clk);
      csr_check(3, 1);
      router.check_credits_home();
      csr_set(3, 0);
      mesh_held_answer();

      // engine drops: unknown kind, wrong node, with their fields ignored
      dest_config(1, 0, R0, 0, 0, 10, 40);
      dest_config(3, 0, R0, 0, 0, 10, 40);
      ring_config(3, 0, 0, 100, R0, 1);
      router.setup_dest(R0, 3, 0, 1, 100, 100);
      item = new();
      item.remote = R0;
      item.target = node(1);
      item.kind = 6;
      item.piggyback = 0;
      item.flits.push_back(with_credit(header_base(6, node(1), R0, 7), 0, 0, 5));
      router.push(item);
      csr_set(csr_reg(3, REG_NODE_ID), 126);
      item = new();
      item.remote = R0;
      item.target = node(3);
      item.kind = KIND_WRITE;
      item.piggyback = 0;
      item.flits.push_back(with_credit(with_ack(header_write(node(3), R0, 8, 0, 1, 5), 'h12345), 0, 0, 6));
      for (int i = 0; i < 5; i++)
        item.flits.push_back(pattern(8, 8, i));
      router.push(item);
      wait_mesh(500);
      repeat (20) @(posedge vif.clk);
      csr_set(csr_reg(3, REG_NODE_ID), node(3));
      reg_check(1, REG_DROP_COUNT, 1);
      reg_check(3, REG_DROP_COUNT, 1);
      reg_check(1, reg_dest_credit(0), 1);
      reg_check(3, reg_dest_credit(0), 1);
      void'(router.send_write(R0, 3, 0, 12));
      wait_mesh(500);
      repeat (20) @(posedge vif.clk);
      reg_check(3, reg_ring_tail(0), 1);
      ring_service(3, 0, 1);

      // the link drops while packets are cut both ways
      store_fill(1, 0, 160, 1);
      ring_config(0, 1, 512, 100, R0, 4);
      router.setup_dest(R0, 0, 1, 4, 100, 100);
      dest_config(1, 1, R0, 4, 1, 200, 200);
      router.setup_ring(R0, 4, node(1), 1, 200);
      cut = router.send_write(R0, 0, 1, 30);
      cut.hold_after = 5;
      wait_sent(cut, 5, 500);
      plan.delete();
      plan.push_back(write_desc(2, R0, 4, 0, 150));
      post_descs(1, plan);
      start = cycle;
      while (!(router.rx_open[0] && router.rx_buf[0].size() >= 20) && cycle - start < 500)
        @(posedge vif.clk);
      repeat (4) @(posedge vif.clk);
      router.set_peer_up(0);
      repeat (10) @(posedge vif.clk);

      // engine 0 stores and answers other deliveries while the link is down
      store_fill(2, 0, 16, 2);
      ring_config(0, 2, 700, 40, node(2), 1);
      dest_config(2, 0, node(0), 2, 1, 40, 40);
      plan.delete();
      plan.push_back(write_desc(3, node(0), 2, 0, 8));
      post_descs(2, plan);
      repeat (100) @(posedge vif.clk);
      reg_check(0, reg_ring_tail(2), 1);
      reg_check(0, reg_ring_tail(1), 1);
      store_check(0, 700, 9);
      wait_cq(2, model.eng[2].cq.size(), 300);
      cq_service(2, taken);
      csr_check(4, 1);
      router.set_peer_up(1);
      wait_mesh(1000);
      wait_cq(1, model.eng[1].cq.size(), 1500);
      cq_service(1, taken);
      reg_check(0, REG_REJECT_COUNT, 1);

      // the REJECT of the cut delivery was dropped while the link was down, so ring 1 takes a new session
      reg_write(0, reg_ring_ctrl(1), 32'((R0 << 8) | (4 << 16)));
      ring_config(0, 1, 512, 100, R0, 5);
      router.setup_dest(R0, 0, 1, 5, 100, 100);

      // a new packet from engine 1 after link-up is framed from its header
      plan.delete();
      plan.push_back(write_desc(4, R0, 4, 0, 8));
      post_descs(1, plan);
      wait_cq(1, model.eng[1].cq.size(), 1000);
      cq_service(1, taken);

      // an RDATA cut by the link loss, and the rest of it after link-up
      peer = router.remote(R1);
      peer.policy.push_back(HOLD);
      store_fill(3, 400, 40, 2);
      plan.delete();
      plan.push_back(read_desc(5, R1, 0, 40, 400));
      post_descs(3, plan);
      wait_expect_tx_empty(3, 500);
      repeat (10) @(posedge vif.clk);
      if (peer.held.size() != 3) begin
        fail($sformatf("R1 holds %0d RDATA packets, 3 expected", peer.held.size()));
      end else begin
        held = peer.held.pop_front();
        for (int i = 0; i < held.item.len; i++)
          model.eng[3].write_flit(held.item.tgt_addr + i, held.item.flits[i + 1], '1);
        router.push(held.item);
        held = peer.held.pop_front();
        held.item.hold_after = 6;
        router.push(held.item);
        wait_sent(held.item, 6, 500);
        repeat (12) @(posedge vif.clk);
        router.set_peer_up(0);
        repeat (30) @(posedge vif.clk);
        router.set_peer_up(1);
        repeat (30) @(posedge vif.clk);
        held = peer.held.pop_front();
        held.item.stale_answers = 1;
        router.push(held.item);
      end
      wait_cq(3, model.eng[3].cq.size(), 1000);
      cq_service(3, taken);
      wait_mesh(500);
      repeat (20) @(posedge vif.clk);
      store_check(3, 400, 40);
      reg_check(3, REG_STALE_COUNT, 1);
      mesh_enable_cut();
      csr_check(4, 1);
      csr_set(4, 32'h1);
      csr_check(4, 1);
      csr_check(3, 1);
      finish_traffic(4000);
    endtask

    // READs flood one engine while another takes deliveries
    task test_read_flood();
      longint start;
      longint stall_start;
      longint busy_start;
      longint span;
      bring_up(1);
      store_fill(1, 0, 64, 1);
      ring_config(2, 3, 512, 512, R0, 2);
      router.setup_dest(R0, 2, 3, 2, 512, 512);
      router.stream(R0, 2, 3, 16, 30, 0);
      repeat (40) @(posedge vif.clk);
      start = cycle;
      stall_start = router.vc0_stall;
      busy_start = router.vc0_busy;
      for (int burst = 0; burst < 24; burst++) begin
        while (router.unlaunched(0) != 0)
          @(posedge vif.clk);
        for (int i = 0; i < 8; i++)
          void'(router.send_read(R1, 1, (burst * 8 + i) % 64, 1, i, 1));
        @(posedge vif.clk);
      end
      while (router.streams_left() != 0 && cycle - start < 3000)
        @(posedge vif.clk);
      span = cycle - start;
      if (router.vc0_stall - stall_start > span / 4)
        fail($sformatf("mesh VC0 waited %0d of %0d cycles for credits during the READ flood", router.vc0_stall - stall_start, span));
      $display("read flood: %0d busy rejects, VC0 busy %0d of %0d cycles", router.busy_rejects, router.vc0_busy - busy_start, span);
      if (router.busy_rejects == 0)
        fail("no busy reject in the READ flood");
      wait_mesh(2000);
      finish_traffic(4000);
      store_check(2, 512, 512);
    endtask

    // two READs from two nodes whose headers come one cycle apart, with the responder idle, are both served
    task test_read_pair();
      mte_item first;
      mte_item second;
      bring_up(1);
      for (int e = 0; e < 4; e++)
        store_fill(e, 64, 32, 2);
      for (int e = 0; e < 4; e++) begin
        wait_mesh(1000);
        repeat (20) @(posedge vif.clk);
        first = router.send_read(R0, e, 64, 16, 0, 0);
        second = router.send_read(R1, e, 80, 16, 0, 0);
        wait_mesh(1000);
        if (second.first_cycle - first.first_cycle != 1)
          fail($sformatf("READ headers to engine %0d sent %0d cycles apart, 1 intended", e, second.first_cycle - first.first_cycle));
      end
      finish_traffic(2000);
    endtask

    // a long READ beside deliveries
    task test_long_read();
      logic [127:0] plan[4][$];
      mte_remote peer;
      bring_up(1);
      for (int e = 0; e < 4; e++)
        reg_write(e, REG_ENGINE_CTRL, 1);
      store_fill(1, 0, 400, 1);
      store_fill(2, 0, 128, 1);
      ring_config(1, 0, 600, 340, R0, 1);
      router.setup_dest(R0, 1, 0, 1, 340, 340);
      dest_config(1, 0, R0, 5, 3, 200, 200);
      router.setup_ring(R0, 5, node(1), 3, 200);
      peer = router.remote(R0);
      peer.first_split = 5;
      router.stream(R0, 1, 0, 16, 20, 0);
      for (int i = 0; i < 20; i++)
        plan[1].push_back(write_desc(i, R0, 5, i * 16, 16));
      plan[3].push_back(read_desc(1, R0, 0, 300, 400));
      plan[3].push_back(read_desc(2, node(2), 0, 100, 0));
      void'(router.send_read(R1, 1, 100, 200, 50, 0));
      start_tile(1, plan[1], 16);
      start_tile(3, plan[3], 2);
      start_rings(1, '{0}, 1);
      wait_tiles(2, 8000);
      finish_traffic(6000);
      store_check(3, 0, 100);
      store_check(3, 400, 300);
    endtask

    // answers, NOTIFY timing, timeouts and reads on every engine
    task test_engines();
      logic [127:0] plan[$];
      logic [31:0] tail;
      mte_item item;
      mte_remote peer;
      mte_held held;
      longint start;
      longint written;
      longint answered;
      int count;
      int delay;
      int tag;
      int taken;
      bring_up(1);
      peer = router.remote(R1);
      for (int e = 0; e < 4; e++) begin
        reg_write(e, REG_ENGINE_CTRL, 1);
        store_fill(e, 0, 64, 1);
      end
      for (int e = 0; e < 4; e++) begin
        delay = 12 + 29 * e;
        reg_write(e, REG_NOTIFY_DELAY, delay);
        ring_config(e, 8, 900, 60, R1, 2);
        router.setup_dest(R1, e, 8, 2, 60, 60);

        // an acknowledgement waits NOTIFY_DELAY for a header, then leaves alone
        count = router.notify_acks[e];
        item = router.send_write(R1, e, 8, 4);
        start = cycle;
        while (router.notify_acks[e] == count && cycle - start < delay + 300)
          @(posedge vif.clk);
        if (router.notify_acks[e] == count)
          fail($sformatf("engine %0d sent no acknowledgement NOTIFY", e));
        else if (router.notify_cycle[e] < item.last_cycle + delay || router.notify_cycle[e] > item.last_cycle + delay + 30)
          fail($sformatf("engine %0d acknowledgement NOTIFY %0d cycles after the WRITE, NOTIFY_DELAY %0d", e, router.notify_cycle[e] - item.last_cycle, delay));

        // owed credits wait NOTIFY_DELAY too, and survive a RING_CTRL write that changes nothing
        store_check(e, 900, 5);
        count = router.notify_credits[e];
        written = cycle;
        reg_write(e, reg_ring_head(8), model.eng[e].rings[8].pointer(5));
        answered = cycle;
        reg_write(e, reg_ring_ctrl(8), 32'(1 | (R1 << 8) | (2 << 16)));
        start = cycle;
        while (router.notify_credits[e] == count && cycle - start < delay + 300)
          @(posedge vif.clk);
        if (router.notify_credits[e] == count)
          fail($sformatf("engine %0d sent no credit NOTIFY", e));
        else if (router.notify_cycle[e] < written + delay || router.notify_cycle[e] > answered + delay + 30)
          fail($sformatf("engine %0d credit NOTIFY %0d cycles after RING_HEAD, NOTIFY_DELAY %0d", e, router.notify_cycle[e] - written, delay));
        repeat (10) @(posedge vif.clk);
        if (router.dest_credits(R1, e, 8) != 60)
          fail($sformatf("R1 holds %0d of 60 credits for ring 8 of engine %0d", router.dest_credits(R1, e, 8), e));

        // stale answers beside an outstanding WRITE
        router.setup_ring(R1, 10 + e, node(e), 1, 40);
        dest_config(e, 3, R1, 10 + e, 1, 40, 40);
        peer.policy.push_back(HOLD);
        plan.delete();
        plan.push_back(write_desc(40 + e, R1, 10 + e, 0, 8));
        post_descs(e, plan);
        wait_expect_tx_empty(e, 500);
        held = peer.held.pop_front();
        tag = held.tag;
        item = router.send_notify(R1, node(e), 1, (tag & 'hF0000) | ((tag + 1) & 'hFFFF), 0, 0, 0, 0);
        item.stale_answers = 1;
        item = router.send_notify(R1, node(e), 1, tag ^ 'h10000, 0, 0, 0, 0);
        item.stale_answers = 1;
        item = router.send_notify(R1, node(e), 1, (tag & 'hF0000) | ((tag - 1) & 'hFFFF), 0, 0, 0, 0);
        item.stale_answers = 1;
        wait_mesh(500);
        repeat (20) @(posedge vif.clk);
        reg_read(e, REG_CQ_TAIL, tail);
        if (cq_count(e, tail) != model.eng[e].cq.size() - 1)
          fail($sformatf("engine %0d completed a WRITE on a stale acknowledgement", e));
        reg_check(e, REG_STALE_COUNT, 1);
        held.note.status = 0;
        void'(router.send_notify(R1, node(e), 1, tag, 0, 0, 0, 0));
        wait_cq(e, model.eng[e].cq.size(), 500);

        // two lost WRITEs time out in turn
        reg_write(e, REG_TIMEOUT, 150);
        peer.policy.push_back(LOSE);
        peer.policy.push_back(LOSE);
        plan.delete();
        plan.push_back(write_desc(50 + e, R1, 10 + e, 8, 4));
        plan.push_back(write_desc(60 + e, R1, 10 + e, 12, 4));
        post_descs(e, plan);
        wait_expect_tx_empty(e, 500);
        start = cycle;
        repeat (110) @(posedge vif.clk);
        reg_read(e, REG_CQ_TAIL, tail);
        if (cq_count(e, tail) != model.eng[e].cq.size() - 2)
          fail($sformatf("engine %0d timed out a WRITE before TIMEOUT", e));
        wait_cq(e, model.eng[e].cq.size() - 1, 200);
        start = cycle;
        repeat (100) @(posedge vif.clk);
        reg_read(e, REG_CQ_TAIL, tail);
        if (cq_count(e, tail) != model.eng[e].cq.size() - 1)
          fail($sformatf("engine %0d timed out its second WRITE with the first", e));
        wait_cq(e, model.eng[e].cq.size(), 200);
        reg_write(e, REG_TIMEOUT, 'h10000);

        // RDATA from three engines and the mesh meet at this engine
        plan.delete();
        for (int t = 0; t < 4; t++)
          if (t != e)
            plan.push_back(read_desc(70 + t, node(t), 16 * t, 16, 100 + 20 * t));
        plan.push_back(read_desc(80, R1, 32, 16, 200));
        post_descs(e, plan);
        wait_cq(e, model.eng[e].cq.size(), 1000);
        cq_service(e, taken);
        store_check(e, 100, 116);
      end

      // RDATA from every engine to the mesh
      for (int e = 0; e < 4; e++)
        void'(router.send_read(R1, e, 3, 20, 0, 0));
      wait_mesh(1000);

      // every ring of every engine returns its credits on time
      for (int e = 0; e < 4; e++) begin
        ring_notices(e);
        owed_ages(e);
        eighth_ack(e);
        ack_beside_rejects(e);
        notify_beside_blocked(e);
        if (e == 0)
          notify_race(e);
        notify_pair(e);
        notify_lowest(e);
        header_stream(e);
        if (e == 0)
          credit_rings(e);
        self_traffic(e);
      end
      finish_traffic(4000);
    endtask

    // eight acknowledgements owed at once, each leaving on its own age, and credits that keep their first age
    task owed_ages(int e);
      mte_item burst[$];
      longint written;
      longint answered;
      longint start;
      int count;
      reg_write(e, REG_NOTIFY_DELAY, 120);

      // credits freed just before leave first, so that no other header to R1 carries these acknowledgements
      for (int spacing = 12; spacing <= 13; spacing++) begin
        repeat (100) @(posedge vif.clk);
        burst.delete();
        for (int i = 0; i < 8; i++) begin
          burst.push_back(router.send_write(R1, e, 3, 1));
          repeat (spacing) @(posedge vif.clk);
        end
        foreach (burst[i])
          wait_answer(burst[i], 600);
        foreach (burst[i])
          check_answer_time(e, burst[i], 120, 16);
        ring_service(e, 3, 1);
        repeat (150) @(posedge vif.clk);
        if (router.dest_credits(R1, e, 3) != 20)
          fail($sformatf("R1 holds %0d of 20 credits for ring 3 of engine %0d", router.dest_credits(R1, e, 3), e));
      end

      // enabling the ring again starts it at 0
      reg_write(e, reg_ring_ctrl(3), 32'((R1 << 8) | (3 << 16)));
      reg_write(e, reg_ring_ctrl(3), 32'(1 | (R1 << 8) | (3 << 16)));
      reg_check(e, reg_ring_head(3), 1);
      reg_check(e, reg_ring_tail(3), 1);

      // ring 8 frees twice as well
      reg_write(e, REG_NOTIFY_DELAY, 80);
      burst.delete();
      burst.push_back(router.send_write(R1, e, 8, 2));
      wait_answer(burst[0], 600);
      repeat (20) @(posedge vif.clk);
      count = router.notify_credits[e];
      written = cycle;
      reg_write(e, reg_ring_head(8), model.eng[e].rings[8].pointer(model.eng[e].rings[8].head + 1));
      answered = cycle;
      repeat (50) @(posedge vif.clk);
      reg_write(e, reg_ring_head(8), model.eng[e].rings[8].pointer(model.eng[e].rings[8].head + 2));
      start = cycle;
      while (router.notify_credits[e] == count && cycle - start < 300)
        @(posedge vif.clk);
      if (router.notify_credits[e] != count + 1)
        fail($sformatf("engine %0d sent %0d credit NOTIFY packets for ring 8, 1 expected", e, router.notify_credits[e] - count));
      else if (router.notify_cycle[e] < written + 80 || router.notify_cycle[e] > answered + 80 + 20)
        fail($sformatf("engine %0d credit NOTIFY %0d cycles after the first RING_HEAD write, NOTIFY_DELAY 80", e, router.notify_cycle[e] - written));
      reg_write(e, REG_NOTIFY_DELAY, 12);
    endtask

    // seven acknowledgements owed to R1 and an eighth to R0, which rides the next header to R0
    task eighth_ack(int e);
      mte_item burst[$];
      mte_item item;
      longint asked;
      int key;
      reg_write(e, REG_NOTIFY_DELAY, 200);
      reg_write(e, reg_ring_ctrl(5), 32'((R1 << 8) | (5 << 16)));
      ring_config(e, 5, 640, 20, R0, 9);
      router.setup_dest(R0, e, 5, 9, 20, 20);
      for (int i = 0; i < 7; i++)
        burst.push_back(router.send_write(R1, e, 3, 1));
      item = router.send_write(R0, e, 5, 1);
      wait_sent(item, 2, 300);
      repeat (30) @(posedge vif.clk);
      asked = cycle;
      void'(router.send_read(R0, e, 0, 1, 0, 0));
      wait_answer(item, 400);
      key = router.request_key(R0, item.tag);
      if (!router.ack_cycle.exists(key))
        fail($sformatf("engine %0d sent no acknowledgement to R0", e));
      else if (router.ack_cycle[key] > asked + 60)
        fail($sformatf("engine %0d acknowledged R0's WRITE %0d cycles after R0's READ, with seven others owed to R1", e, router.ack_cycle[key] - asked));
      foreach (burst[i])
        wait_answer(burst[i], 600);
      ring_service(e, 3, 1);
      ring_service(e, 5, 1);
      reg_write(e, REG_NOTIFY_DELAY, 12);
    endtask

    // credits still owed to remote producers
    task wait_owed(int e, int limit);
      longint start;
      int owed;
      start = cycle;
      forever begin
        owed = 0;
        for (int r = 0; r < 16; r++)
          owed += model.eng[e].owed_remote[r];
        if (owed == 0)
          return;
        if (cycle - start > limit) begin
          fail($sformatf("engine %0d still owes %0d credits to its producers after %0d cycles", e, owed, limit));
          return;
        end
        @(posedge vif.clk);
      end
    endtask

    // a WRITE header that leaves while REJECTs wait for VC1 credits carries the acknowledgement owed to its node
    // a NOTIFY that waits would take the offer, so the step starts with no credits owed
    task ack_beside_rejects(int e);
      logic [127:0] plan[$];
      mte_item item;
      longint start;
      longint previous;
      int key;
      int taken;
      wait_mesh(500);
      wait_owed(e, 400);
      repeat (60) @(posedge vif.clk);
      reg_write(e, REG_NOTIFY_DELAY, 200);
      item = router.send_write(R1, e, 3, 1);
      wait_sent(item, 2, 300);
      repeat (30) @(posedge vif.clk);
      // the router keeps back its VC1 credits, so that the REJECTs queue up and VC1 always shows a header
      router.hold_returns[1] = 1;
      for (int i = 0; i < 40; i++)
        void'(router.send_read(R0, e, 1020, 8, 0, 0));
      repeat (100) @(posedge vif.clk);
      plan.push_back(write_desc(95, R1, 10 + e, 16, 1));
      previous = router.request_cycle[e];
      start = cycle;
      post_descs(e, plan);
      while (router.request_cycle[e] == previous && cycle - start < 300)
        @(posedge vif.clk);
      key = router.request_key(R1, item.tag);
      if (router.request_cycle[e] == previous)
        fail($sformatf("engine %0d sent no WRITE to R1 while its REJECTs waited", e));
      else if (!router.ack_cycle.exists(key) || router.ack_cycle[key] != router.request_cycle[e])
        fail($sformatf("engine %0d WRITE header to R1 left without the acknowledgement owed to R1", e));
      router.hold_returns[1] = 0;
      wait_answer(item, 400);
      wait_mesh(1000);
      wait_cq(e, model.eng[e].cq.size(), 500);
      cq_service(e, taken);
      ring_service(e, 3, 1);
      reg_write(e, REG_NOTIFY_DELAY, 12);
    endtask

    // a NOTIFY that waits beside a VC0 header without a credit, after a VC1 flit, takes the acknowledgement
    task notify_beside_blocked(int e);
      logic [127:0] plan[$];
      mte_item item;
      longint start;
      int count;
      int taken;
      wait_mesh(500);
      wait_owed(e, 400);
      reg_write(e, REG_NOTIFY_DELAY, 40);

      // the router keeps its VC0 credits, so that the fourth WRITE header waits for a credit
      router.hold_returns[0] = 1;
      count = router.packets_from_quad;
      for (int i = 0; i < 4; i++)
        plan.push_back(write_desc(96 + i, R1, 10 + e, 4 * i, 3));
      post_descs(e, plan);
      start = cycle;
      while (router.packets_from_quad < count + 2 && cycle - start < 300)
        @(posedge vif.clk);
      repeat (30) @(posedge vif.clk);

      // an acknowledgement owed to R1, then a REJECT to R0 on VC1
      item = router.send_write(R1, e, 8, 1);
      wait_sent(item, 2, 300);
      repeat (5) @(posedge vif.clk);
      void'(router.send_read(R0, e, 1020, 8, 0, 0));
      wait_answer(item, 300);
      check_answer_time(e, item, 40, 30);
      router.hold_returns[0] = 0;
      wait_mesh(1000);
      wait_cq(e, model.eng[e].cq.size(), 500);
      cq_service(e, taken);
      ring_service(e, 8, 1);
      reg_write(e, REG_NOTIFY_DELAY, 12);
    endtask

    // a header to R1 that takes the oldest acknowledgement in the cycle in which a NOTIFY is chosen for
    // it, swept across that cycle, after which the NOTIFY may carry only what has waited NOTIFY_DELAY
    task notify_race(int e);
      mte_item burst[3];
      longint due;
      wait_mesh(500);
      wait_owed(e, 400);
      reg_write(e, REG_NOTIFY_DELAY, 31);
      for (int offset = 0; offset <= 16; offset++) begin
        for (int i = 0; i < 3; i++) begin
          burst[i] = router.send_write(R1, e, 1 + i, 1);
          wait_sent(burst[i], 2, 300);
          repeat (6) @(posedge vif.clk);
        end
        due = burst[0].last_cycle + 31 + offset;
        while (cycle < due)
          @(posedge vif.clk);
        void'(router.send_read(R1, e, 0, 1, 0, 0));
        foreach (burst[i])
          wait_answer(burst[i], 300);
        wait_mesh(300);
        for (int i = 0; i < 3; i++)
          ring_service(e, 1 + i, 1);
        wait_owed(e, 400);
      end
      reg_write(e, REG_NOTIFY_DELAY, 12);
    endtask

    // an acknowledgement to R0 ages as the credits of ring 15 fall due for R1, swept across that cycle, while
    // ring 5 owes R0 credits that have not waited. The NOTIFY to R0 carries ring 5's credits, and the NOTIFY
    // to R1 leaves three cycles after it.
    task notify_pair(int e);
      mte_item item;
      mte_notice first;
      mte_notice second;
      int met;
      wait_mesh(500);
      wait_owed(e, 400);
      met = 0;
      reg_write(e, REG_NOTIFY_DELAY, 12);
      item = router.send_write(R0, e, 5, 1);
      wait_answer(item, 300);
      for (int offset = 0; offset < 12; offset++) begin
        item = router.send_write(R1, e, 15, 1);
        wait_answer(item, 300);
        reg_write(e, REG_NOTIFY_DELAY, 250);
        reg_write(e, reg_ring_head(5), model.eng[e].rings[5].pointer(model.eng[e].rings[5].tail));
        repeat (40) @(posedge vif.clk);
        reg_write(e, REG_NOTIFY_DELAY, 120);
        router.notices[e].delete();
        item = router.send_write(R0, e, 5, 1);
        repeat (offset) @(posedge vif.clk);
        reg_write(e, reg_ring_head(15), model.eng[e].rings[15].pointer(model.eng[e].rings[15].tail));
        wait_answer(item, 400);
        wait_owed(e, 400);
        for (int i = 1; i < router.notices[e].size(); i++) begin
          first = router.notices[e][i - 1];
          second = router.notices[e][i];
          if (first.target == R0 && first.ack && first.credit && first.ring == 5 && second.target == R1 && second.credit && second.ring == 15
            && second.cycle - first.cycle == 3)
            met++;
        end
        reg_write(e, REG_NOTIFY_DELAY, 12);
      end
      if (met == 0)
        fail($sformatf("engine %0d never sent its NOTIFY to R1 three cycles after a NOTIFY to R0 with ring 5's credits", e));
      ring_service(e, 5, 1);
      ring_service(e, 15, 1);
      wait_owed(e, 400);
    endtask

    // an acknowledgement to R1 leaves in a NOTIFY while ring 0, the lowest ring, owes R1 credits that have
    // not waited NOTIFY_DELAY, and no ring of R1 is due. The NOTIFY carries ring 0's credits.
    task notify_lowest(int e);
      mte_item item;
      int met;
      wait_mesh(500);
      wait_owed(e, 400);
      reg_write(e, REG_NOTIFY_DELAY, 12);
      item = router.send_write(R1, e, 0, 1);
      wait_answer(item, 300);
      reg_write(e, REG_NOTIFY_DELAY, 250);
      reg_write(e, reg_ring_head(0), model.eng[e].rings[0].pointer(model.eng[e].rings[0].tail));
      repeat (40) @(posedge vif.clk);
      reg_write(e, REG_NOTIFY_DELAY, 120);
      router.notices[e].delete();
      item = router.send_write(R1, e, 1, 1);
      wait_answer(item, 400);
      met = 0;
      foreach (router.notices[e][i])
        if (router.notices[e][i].target == R1 && router.notices[e][i].ack && router.notices[e][i].credit && router.notices[e][i].ring == 0)
          met++;
      if (met == 0)
        fail($sformatf("engine %0d acknowledged R1 in a NOTIFY without the credits of ring 0", e));
      wait_owed(e, 400);
      reg_write(e, REG_NOTIFY_DELAY, 12);
      ring_service(e, 1, 1);
    endtask

    // credits of each ring in turn, owed to its producer and not yet due, ride with the next READ header to
    // the producer, and again with an acknowledgement's NOTIFY to it while no ring of the producer is due
    task credit_rings(int e);
      mte_item item;
      logic [127:0] plan[$];
      int producer;
      int met;
      int taken;
      wait_mesh(500);
      for (int r = 0; r < 16; r++) begin
        producer = model.eng[e].rings[r].producer;

        // a READ header
        wait_owed(e, 400);
        reg_write(e, REG_NOTIFY_DELAY, 12);
        item = router.send_write(producer, e, r, 1);
        wait_answer(item, 300);
        reg_write(e, REG_NOTIFY_DELAY, 250);
        reg_write(e, reg_ring_head(r), model.eng[e].rings[r].pointer(model.eng[e].rings[r].tail));
        repeat (20) @(posedge vif.clk);
        router.requests_seen[e].delete();
        plan.delete();
        plan.push_back(read_desc(100 + r, producer, 64, 2, 400));
        post_descs(e, plan);
        wait_cq(e, model.eng[e].cq.size(), 600);
        cq_service(e, taken);
        met = 0;
        foreach (router.requests_seen[e][i])
          if (router.requests_seen[e][i].target == producer && router.requests_seen[e][i].credit && router.requests_seen[e][i].ring == r)
            met++;
        if (met == 0)
          fail($sformatf("engine %0d sent its READ to node %0d without the credits that ring %0d owed it", e, producer, r));

        // an acknowledgement's NOTIFY
        wait_owed(e, 400);
        reg_write(e, REG_NOTIFY_DELAY, 12);
        item = router.send_write(producer, e, r, 1);
        wait_answer(item, 300);
        reg_write(e, REG_NOTIFY_DELAY, 250);
        reg_write(e, reg_ring_head(r), model.eng[e].rings[r].pointer(model.eng[e].rings[r].tail));
        repeat (40) @(posedge vif.clk);
        reg_write(e, REG_NOTIFY_DELAY, 120);
        router.notices[e].delete();
        item = router.send_write(producer, e, r, 1);
        wait_answer(item, 400);
        met = 0;
        foreach (router.notices[e][i])
          if (router.notices[e][i].target == producer && router.notices[e][i].ack && router.notices[e][i].credit && router.notices[e][i].ring == r)
            met++;
        if (met == 0)
          fail($sformatf("engine %0d acknowledged node %0d in a NOTIFY without the credits of ring %0d", e, producer, r));
        wait_owed(e, 400);
        reg_write(e, REG_NOTIFY_DELAY, 12);
        ring_service(e, r, 1);
      end
    endtask

    // six WRITEs without payload arrive back to back while a long NOTIFY_DELAY keeps their acknowledgements
    // owed. Only a header that is also the last flit can meet the previous last flit still in the store
    // write register. The engine must take one each cycle, which the answer time of a READ behind them shows.
    task header_stream(int e);
      mte_item burst[$];
      mte_item read;
      longint alone;
      longint behind;
      wait_mesh(500);
      wait_owed(e, 400);
      reg_write(e, REG_NOTIFY_DELAY, 250);
      read = router.send_read(R1, e, 0, 1, 0, 0);
      wait_rdata(e, read, 300);
      alone = router.rdata_start[e] - read.last_cycle;
      repeat (20) @(posedge vif.clk);
      for (int i = 0; i < 6; i++)
        burst.push_back(router.send_write(R1, e, 1, 0));
      read = router.send_read(R1, e, 0, 1, 0, 0);
      wait_rdata(e, read, 300);
      behind = router.rdata_start[e] - read.last_cycle;
      if (behind > alone + 1)
        fail($sformatf("engine %0d answered a READ behind six WRITEs %0d cycles after it, %0d when sent alone", e, behind, alone));
      foreach (burst[i])
        wait_answer(burst[i], 600);
      ring_service(e, 1, 1);
      reg_write(e, REG_NOTIFY_DELAY, 12);
    endtask

    task wait_rdata(int e, mte_item read, int limit);
      longint start;
      start = cycle;
      while ((read.last_cycle == 0 || router.rdata_start[e] <= read.last_cycle) && cycle - start < limit)
        @(posedge vif.clk);
      if (read.last_cycle == 0 || router.rdata_start[e] <= read.last_cycle)
        fail($sformatf("engine %0d sent no RDATA for tag %h", e, read.tag));
    endtask

    // an engine that reads its own store and writes into its own ring
    task self_traffic(int e);
      logic [127:0] plan[$];
      int taken;
      ring_config(e, 11, 960, 40, node(e), 7);
      dest_config(e, 4, node(e), 11, 7, 40, 40);
      plan.push_back(read_desc(90, node(e), 0, 16, 300));
      plan.push_back(read_desc(91, node(e), 16, 20, 316));
      plan.push_back(write_desc(92, node(e), 11, 32, 16));
      plan.push_back(read_desc(93, node(e), 36, 4, 336));
      plan.push_back(write_desc(94, node(e), 11, 48, 8));
      post_descs(e, plan);
      wait_cq(e, model.eng[e].cq.size(), 1000);
      cq_service(e, taken);
      store_check(e, 300, 40);
      ring_service(e, 11, 1);
    endtask

    function void check_answer_time(int e, mte_item item, int delay, int slack);
      int key;
      key = router.request_key(item.remote, item.tag);
      if (!router.ack_cycle.exists(key))
        fail($sformatf("engine %0d sent no acknowledgement for tag %h", e, item.tag));
      else if (router.ack_cycle[key] < item.last_cycle + delay || router.ack_cycle[key] > item.last_cycle + delay + slack)
        fail($sformatf("engine %0d acknowledged tag %h %0d cycles after its last flit, NOTIFY_DELAY %0d", e, item.tag, router.ack_cycle[key] - item.last_cycle, delay));
    endfunction

    task wait_answer(mte_item item, int limit);
      longint start;
      start = cycle;
      while (!router.ack_cycle.exists(router.request_key(item.remote, item.tag)) && cycle - start < limit)
        @(posedge vif.clk);
    endtask

    task ring_notices(int e);
      mte_item item;
      mte_item burst[$];
      longint start;
      longint written;
      longint answered;
      int count;
      reg_write(e, REG_NOTIFY_DELAY, 40);
      for (int r = 0; r < 16; r++) begin
        if (r != 8) begin
          ring_config(e, r, 520 + 24 * r, 20, R1, r);
          router.setup_dest(R1, e, r, r, 20, 20);
          item = router.send_write(R1, e, r, 2);
          wait_answer(item, 300);
          check_answer_time(e, item, 40, 16);

          // the second RING_HEAD write adds to the owed credits without restarting their wait
          count = router.notify_credits[e];
          written = cycle;
          reg_write(e, reg_ring_head(r), model.eng[e].rings[r].pointer(1));
          answered = cycle;
          repeat (24) @(posedge vif.clk);
          reg_write(e, reg_ring_head(r), model.eng[e].rings[r].pointer(3));
          reg_write(e, reg_ring_ctrl(r), 32'(1 | (R1 << 8) | (r << 16)));
          start = cycle;
          while (router.notify_credits[e] == count && cycle - start < 300)
            @(posedge vif.clk);
          if (router.notify_credits[e] == count)
            fail($sformatf("engine %0d ring %0d returned no credits", e, r));
          else if (router.notify_cycle[e] < written + 40 || router.notify_cycle[e] > answered + 40 + 20)
            fail($sformatf("engine %0d ring %0d credit NOTIFY %0d cycles after the first RING_HEAD write, NOTIFY_DELAY 40", e, r, router.notify_cycle[e] - written));
        end
      end

      // several acknowledgements owed at once each wait their own time
      reg_write(e, REG_NOTIFY_DELAY, 40);
      for (int i = 0; i < 5; i++)
        burst.push_back(router.send_write(R1, e, 1, 1));
      foreach (burst[i])
        wait_answer(burst[i], 600);
      foreach (burst[i])
        check_answer_time(e, burst[i], 40, 40);

      // and one that is owed while the responder streams RDATA
      void'(router.send_read(R1, e, 0, 48, 0, 0));
      item = router.send_write(R1, e, 2, 1);
      wait_answer(item, 600);
      check_answer_time(e, item, 40, 40 + 17);
      ring_service(e, 1, 1);
      ring_service(e, 2, 1);
    endtask

    // a notification read straight from the completion queue
    task note_read(int e, int index, output logic [31:0] value);
      logic [63:0] data;
      bit error;
      bit lost;
      core_rw(e, 0, 'h900 + index % 256, 0, data, error, lost);
      value = data[31:0];
      if (!lost && error)
        fail($sformatf("core%0d completion queue read of entry %0d refused", e, index % 256));
    endtask

    // one answer sent at a chosen cycle around the expiry of its slot's timer
    task race_step(int e, bit rdata, int id, int offset, int limit, int target, output int outcome);
      logic [127:0] plan[$];
      logic [127:0] seen;
      logic [63:0] data;
      logic [31:0] value;
      logic [31:0] stale;
      bit error;
      bit lost;
      bit written;
      bit unchanged;
      string name;
      string flit;
      mte_remote peer;
      mte_held held;
      longint sent_at;
      int index;
      int taken;
      peer = router.remote(R1);
      peer.policy.push_back(HOLD);
      index = model.eng[e].cq.size();
      if (rdata)
        plan.push_back(read_desc(id, R1, 40 + id % 16, 1, target));
      else
        plan.push_back(write_desc(id, R1, 4 + e, 0, 1));
      post_descs(e, plan);
      wait_expect_tx_empty(e, 500);
      sent_at = cycle;
      held = peer.held.pop_front();
      while (cycle < sent_at + limit + offset)
        @(posedge vif.clk);
      if (rdata)
        router.push(held.item);
      else
        void'(router.send_notify(R1, node(e), 1, held.tag, 0, 0, 0, 0));
      wait_cq(e, index + 1, limit + 200);
      wait_mesh(200);
      repeat (10) @(posedge vif.clk);
      note_read(e, index, value);
      reg_read(e, REG_STALE_COUNT, stale);
      written = !rdata;
      unchanged = !rdata;
      if (rdata) begin
        core_rw(e, 0, 2 * target, 0, data, error, lost);
        seen[63:0] = data;
        core_rw(e, 0, 2 * target + 1, 0, data, error, lost);
        seen[127:64] = data;
        written = seen == held.item.flits[1];
        unchanged = seen == model.eng[e].store[target];
      end

      // taken, timed out with the answer stale, or for RDATA timed out while its packet was stored
      name = rdata ? "RDATA" : "acknowledgement";
      outcome = -1;
      if (value[15:12] == 0 && stale == model.eng[e].stale && written)
        outcome = 0;
      else if (rdata && value[15:12] == 4 && stale == model.eng[e].stale && (written || unchanged))
        outcome = 1;
      else if (value[15:12] == 4 && stale == model.eng[e].stale + 1 && unchanged)
        outcome = 2;
      flit = written ? "written" : "unchanged";
      if (!written && !unchanged)
        flit = "corrupt";
      if (outcome < 0)
        fail($sformatf("engine %0d %s %0d cycles from the expected expiry (cycle %0d): notification %h, STALE_COUNT %0d after %0d, target flit %s",
        e, name, offset, sent_at + limit + offset, value, stale, model.eng[e].stale, flit));
      held.note.status = int'(value[15:12]);
      model.eng[e].stale = int'(stale);
      if (rdata)
        model.eng[e].write_flit(target, seen, '1);
      cq_service(e, taken);
    endtask

    // answers swept across the expiry of the timer, whose outcome may only move from taken to timed out
    task race_sweep(int e, bit rdata, int first, int last, int limit);
      string name;
      int outcome;
      int previous;
      int change;
      name = rdata ? "RDATA" : "acknowledgement";
      previous = 0;
      change = 0;
      for (int offset = first; offset <= last; offset++) begin
        race_step(e, rdata, 160 + offset - first + (rdata ? 40 : 0), offset, limit, 800 + offset - first, outcome);
        if (outcome >= 0) begin
          if (offset == first && outcome != 0)
            fail($sformatf("engine %0d %s %0d cycles ahead of the timer was not taken", e, name, -first));
          if (offset == last && outcome != 2)
            fail($sformatf("engine %0d %s %0d cycles from the timer was taken", e, name, last));
          if (outcome < previous)
            fail($sformatf("engine %0d %s at offset %0d has outcome %0d after outcome %0d at an earlier offset", e, name, offset, outcome, previous));
          if (outcome != previous)
            change++;
          previous = outcome;
        end
      end
      if (!rdata && change != 1)
        fail($sformatf("engine %0d acknowledgement sweep changed outcome %0d times", e, change));
    endtask

    // the timer expires while an RDATA packet is stored, and the next READ is still served
    task timeout_in_packet(int e);
      logic [127:0] plan[$];
      mte_remote peer;
      mte_held held;
      mte_held first;
      mte_held second;
      longint sent_at;
      int taken;
      peer = router.remote(R1);
      reg_write(e, REG_TIMEOUT, 300);
      peer.policy.push_back(HOLD);
      peer.policy.push_back(HOLD);
      plan.push_back(read_desc(1, R1, 0, 20, 600));
      plan.push_back(read_desc(2, R1, 100, 4, 660));
      post_descs(e, plan);
      wait_expect_tx_empty(e, 500);
      sent_at = cycle;
      if (peer.held.size() != 3) begin
        fail($sformatf("R1 holds %0d RDATA packets for engine %0d, 3 expected", peer.held.size(), e));
        return;
      end
      first = peer.held.pop_front();
      second = peer.held.pop_front();
      held = peer.held.pop_front();
      while (cycle < sent_at + 150)
        @(posedge vif.clk);
      first.item.hold_after = 4;
      router.push(first.item);
      wait_sent(first.item, 4, 100);
      for (int i = 0; i < 3; i++)
        model.eng[e].write_flit(600 + i, first.item.flits[i + 1], '1);
      first.note.status = 4;
      while (cycle < sent_at + 360)
        @(posedge vif.clk);
      reg_check(e, REG_STALE_COUNT, 1);
      first.item.released = 1;
      second.item.stale_answers = 1;
      router.push(second.item);
      wait_mesh(300);
      for (int i = 0; i < 4; i++)
        model.eng[e].write_flit(660 + i, held.item.flits[i + 1], '1);
      held.note.status = 0;
      router.push(held.item);
      wait_cq(e, model.eng[e].cq.size(), 800);
      cq_service(e, taken);
      store_check(e, 600, 64);
      reg_check(e, REG_STALE_COUNT, 1);
    endtask

    // a lost first packet, then a lost middle packet
    task lost_packets(int e);
      logic [127:0] plan[$];
      mte_remote peer;
      mte_held held;
      int taken;
      peer = router.remote(R1);
      reg_write(e, REG_TIMEOUT, 3000);
      peer.policy.push_back(HOLD);
      peer.policy.push_back(HOLD);
      plan.push_back(read_desc(3, R1, 200, 20, 700));
      plan.push_back(read_desc(4, R1, 300, 40, 740));
      post_descs(e, plan);
      wait_expect_tx_empty(e, 500);
      if (peer.held.size() != 5) begin
        fail($sformatf("R1 holds %0d RDATA packets for engine %0d, 5 expected", peer.held.size(), e));
        return;
      end
      void'(peer.held.pop_front());
      held = peer.held.pop_front();
      held.note.status = 5;
      router.push(held.item);
      held = peer.held.pop_front();
      for (int i = 0; i < 16; i++)
        model.eng[e].write_flit(740 + i, held.item.flits[i + 1], '1);
      router.push(held.item);
      void'(peer.held.pop_front());
      held = peer.held.pop_front();
      held.note.status = 5;
      router.push(held.item);
      wait_cq(e, model.eng[e].cq.size(), 800);
      wait_mesh(300);
      cq_service(e, taken);
      store_check(e, 700, 80);
      reg_check(e, REG_STALE_COUNT, 1);
      reg_check(e, REG_DROP_COUNT, 1);
    endtask

    // rejected and cut packets still apply their acknowledgement and credit fields
    task fields_applied(int e);
      logic [127:0] plan[$];
      mte_remote peer;
      mte_held held;
      mte_held second;
      mte_item item;
      int ring;
      int taken;
      peer = router.remote(R1);
      ring = 4 + e;
      ring_config(e, 2, 300, 100, R1, 1);
      router.setup_dest(R1, e, 2, 1, 100, 100);

      // a WRITE to a disabled ring, a READ out of range, a cut WRITE and a REJECT of another slot, each
      // carrying the acknowledgement of a held WRITE and the credits that R1 owes
      for (int step = 0; step < 4; step++) begin
        peer.hold_credits = 1;
        peer.policy.push_back(HOLD);
        if (step == 3)
          peer.policy.push_back(HOLD);
        plan.delete();
        plan.push_back(write_desc(10 + step, R1, ring, step * 8, 8));
        if (step == 3)
          plan.push_back(write_desc(20, R1, ring, 0, 8));
        post_descs(e, plan);
        wait_expect_tx_empty(e, 500);
        held = peer.held.pop_front();
        held.note.status = 0;
        case (step)
          0: item = router.send_write(R1, e, 3, 4);
          1: item = router.send_read(R1, e, 1020, 8, 0, 0);
          2: begin
            item = router.send_write(R1, e, 2, 12);
            item.hold_after = 4;
          end
          default: begin
            second = peer.held.pop_front();
            second.note.status = 8 + 6;
            peer.owed_credit[ring] -= 9;
            item = new();
            item.vc = 1;
            item.kind = KIND_REJECT;
            item.remote = R1;
            item.target = node(e);
            item.flits.push_back(header_reject(node(e), R1, second.tag, 6, ring, 1, 9));
            router.push(item);
          end
        endcase
        item.piggyback = 0;
        item.flits[0] = with_credit(with_ack(item.flits[0], held.tag), ring, 1, peer.owed_credit[ring]);
        item.credit_effect = 1;
        peer.owed_credit[ring] = 0;
        peer.hold_credits = 0;
        if (step == 2) begin
          wait_sent(item, 4, 500);
          repeat (12) @(posedge vif.clk);
          router.set_peer_up(0);
          repeat (30) @(posedge vif.clk);
          router.set_peer_up(1);
        end
        wait_mesh(1000);
        wait_cq(e, model.eng[e].cq.size(), 500);
        cq_service(e, taken);
        reg_check(e, reg_dest_credit(1), 1);
        reg_check(e, REG_REJECT_COUNT, 1);
      end

      // the REJECT of the cut WRITE was dropped while the link was down, so ring 2 takes a new session
      reg_write(e, reg_ring_ctrl(2), 32'((R1 << 8) | (1 << 16)));
      ring_config(e, 2, 300, 100, R1, 2);
      router.setup_dest(R1, e, 2, 2, 100, 100);
      csr_check(3, 1);
      csr_check(4, 1);
    endtask

    function mte_item reject_for(int e, int tag, int reason);
      mte_item item;
      item = new();
      item.vc = 1;
      item.kind = KIND_REJECT;
      item.remote = R1;
      item.target = node(e);
      item.flits.push_back(header_reject(node(e), R1, tag, reason, 0, 0, 0));
      return item;
    endfunction

    // a packet of a READ whose header follows at once the packet that completed the READ's slot is stale
    task closing_answers(int e);
      logic [127:0] plan[$];
      mte_remote peer;
      mte_held held;
      mte_item item;
      mte_item next;
      mte_item parts[4];
      int taken;
      peer = router.remote(R1);

      // a REJECT, then the final RDATA, each followed by an RDATA and a REJECT of the same READ
      for (int step = 0; step < 4; step++) begin
        peer.policy.push_back(HOLD);
        plan.delete();
        plan.push_back(read_desc(30 + step, R1, 40, 4, 860));
        post_descs(e, plan);
        wait_expect_tx_empty(e, 500);
        held = peer.held.pop_front();
        if (step < 2) begin
          item = reject_for(e, held.tag, 1);
          held.note.status = 8 + 1;
        end else begin
          item = held.item;
          for (int i = 0; i < 4; i++)
            model.eng[e].write_flit(860 + i, item.flits[i + 1], '1);
          held.note.status = 0;
        end
        if (step % 2 == 0)
          next = router.rdata_item(peer, e, held.tag, 864, 44, 4, 1);
        else
          next = reject_for(e, held.tag, 1);
        next.stale_answers = 1;
        router.push(item);
        router.push(next);
        wait_mesh(300);
        wait_cq(e, model.eng[e].cq.size(), 300);
        cq_service(e, taken);
        reg_check(e, REG_STALE_COUNT, 1);
      end
      store_check(e, 860, 8);

      // four packets of a READ, the second cut by a link loss and the other two close behind it
      peer.policy.push_back(HOLD);
      plan.delete();
      plan.push_back(read_desc(34, R1, 48, 16, 880));
      post_descs(e, plan);
      wait_expect_tx_empty(e, 500);
      held = peer.held.pop_front();
      for (int i = 0; i < 4; i++) begin
        parts[i] = router.rdata_item(peer, e, held.tag, 880 + 4 * i, 48 + 4 * i, 4, i == 3);
        parts[i].note = held.note;
      end
      for (int i = 0; i < 4; i++)
        model.eng[e].write_flit(880 + i, parts[0].flits[i + 1], '1);
      router.push(parts[0]);
      parts[1].hold_after = 3;
      router.push(parts[1]);
      wait_sent(parts[1], 3, 300);
      repeat (10) @(posedge vif.clk);

      // the router's level stays low for two cycles, as after a single cycle it would count a credit
      // pulse that the quad owed from before the loss
      router.set_peer_up(0);
      repeat (2) @(posedge vif.clk);
      router.set_peer_up(1);
      parts[2].stale_answers = 1;
      parts[3].stale_answers = 1;
      router.push(parts[2]);
      router.push(parts[3]);
      wait_mesh(300);
      wait_cq(e, model.eng[e].cq.size(), 300);
      cq_service(e, taken);
      reg_check(e, REG_STALE_COUNT, 1);
      store_check(e, 880, 16);
      csr_check(4, 1);
    endtask

    // an acknowledgement with a READ's tag and RDATA with a WRITE's tag complete nothing
    task wrong_kind(int e);
      logic [127:0] plan[$];
      mte_remote peer;
      mte_held read_held;
      mte_held write_held;
      mte_item item;
      int taken;
      peer = router.remote(R1);
      peer.policy.push_back(HOLD);
      peer.policy.push_back(HOLD);
      plan.push_back(read_desc(5, R1, 400, 2, 780));
      plan.push_back(write_desc(6, R1, 4 + e, 0, 2));
      post_descs(e, plan);
      wait_expect_tx_empty(e, 500);
      read_held = peer.held.pop_front();
      write_held = peer.held.pop_front();
      item = router.send_notify(R1, node(e), 1, read_held.tag, 0, 0, 0, 0);
      item.stale_answers = 1;
      item = router.rdata_item(peer, e, write_held.tag, 790, 400, 2, 1);
      item.stale_answers = 1;
      router.push(item);
      wait_mesh(300);
      repeat (20) @(posedge vif.clk);
      reg_check(e, REG_STALE_COUNT, 1);
      reg_check(e, REG_CQ_TAIL, 1);
      read_held.note.status = 0;
      write_held.note.status = 0;
      for (int i = 0; i < 2; i++)
        model.eng[e].write_flit(780 + i, read_held.item.flits[i + 1], '1);
      router.push(read_held.item);
      void'(router.send_notify(R1, node(e), 1, write_held.tag, 0, 0, 0, 0));
      wait_cq(e, model.eng[e].cq.size(), 500);
      cq_service(e, taken);
      store_check(e, 780, 12);
    endtask

    // header fields of packets that are rejected or cut, lost and timed-out RDATA packets
    task test_answers();
      bring_up(1);
      for (int e = 0; e < 4; e++) begin
        reg_write(e, REG_ENGINE_CTRL, 1);
        store_fill(e, 0, 32, 1);
        store_fill(e, 600, 240, 1);
        dest_config(e, 1, R1, 4 + e, 1, 200, 200);
        router.setup_ring(R1, 4 + e, node(e), 1, 200);
        timeout_in_packet(e);
        lost_packets(e);
        wrong_kind(e);
        fields_applied(e);
        closing_answers(e);
      end
      finish_traffic(3000);
      for (int e = 0; e < 4; e++)
        store_check(e, 600, 240);
    endtask

    // an acknowledgement, then RDATA, swept across the cycle in which the timer expires
    task test_expiry();
      mte_remote peer;
      bring_up(1);
      peer = router.remote(R1);
      for (int e = 0; e < 4; e++) begin
        reg_write(e, REG_ENGINE_CTRL, 1);
        store_fill(e, 0, 32, 1);
        store_fill(e, 800, 40, 1);
        dest_config(e, 1, R1, 4 + e, 1, 200, 200);
        router.setup_ring(R1, 4 + e, node(e), 1, 200);
        reg_write(e, REG_TIMEOUT, 60);
        peer.hold_credits = 1;
        race_sweep(e, 0, -15, -1, 60);
        race_sweep(e, 1, -15, -1, 60);
        peer.hold_credits = 0;
        reg_write(e, REG_TIMEOUT, 3000);
        wait_mesh(500);
        repeat (100) @(posedge vif.clk);
        reg_check(e, reg_dest_credit(1), 1);
      end
      finish_traffic(3000);
      for (int e = 0; e < 4; e++)
        store_check(e, 800, 40);
    endtask

    task run();
      case (test)
        "workload": test_workload();
        "reset_clk": test_reset_clk();
        "reset_reg": test_reset_reg();
        "regport": test_regport();
        "rings": begin
          test_ring_enable();
          test_ring_wrap();
        end
        "errors": test_errors();
        "timeout": test_timeout();
        "answers": test_answers();
        "expiry": test_expiry();
        "mesh": test_mesh();
        "engines": test_engines();
        "reads": begin
          test_read_flood();
          test_long_read();
          test_read_pair();
        end
        default: fail($sformatf("unknown test %s", test));
      endcase
    endtask
  endclass
endpackage
