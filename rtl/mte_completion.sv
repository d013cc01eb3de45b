module mte_completion
  import mte_pkg::*;
#(
  parameter int TXN_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] completion_reg_rdata,
  output logic        completion_reg_error,
  output logic        core_irq,

  input  logic [3:0]  epoch,
  input  logic [23:0] timeout,

  output logic        alloc_ready,
  output logic [19:0] alloc_tag,
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_txn_id,
  input  logic [3:0]  alloc_opcode,
  input  logic [3:0]  alloc_status,
  input  logic        alloc_done,
  input  logic [9:0]  alloc_target,
  input  logic        sent_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] sent_tag,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [19:0] check_tag,
  input  logic        check_read,
  input  logic        check_any,
  output logic        check_match,
  input  logic [9:0]  check_addr,
  output logic        check_addr_match,

  input  logic        advance_valid,
  input  logic [9:0]  advance_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] stored_tag,
  // verilator lint_on UNUSEDSIGNAL
  output logic        stored_slot_done,
  input  logic        final_hold,

  input  logic        ack_done_valid,
  input  logic [19:0] ack_done_tag,
  input  logic        resp_done_valid,
  input  logic [19:0] resp_done_tag,
  input  logic [3:0]  resp_done_status,
  output logic        stale_event,

  input  logic        cq_read_req,
  input  logic [7:0]  cq_read_addr,
  output logic        cq_read_grant,
  output logic        cq_read_rvalid,
  output logic [31:0] cq_read_rdata,

  output logic [6:0]  outstanding
);

  localparam int INDEX_BITS = $clog2(TXN_COUNT);

  localparam logic [6:0] ADDR_CQ_HEAD = 7'h12;
  localparam logic [6:0] ADDR_CQ_TAIL = 7'h13;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h14;

  // slot table
  logic [TXN_COUNT-1:0] slot_done;
  logic [TXN_COUNT-1:0] slot_sent;
  logic [7:0]           slot_txn_id [TXN_COUNT];
  logic [3:0]           slot_opcode [TXN_COUNT];
  logic [3:0]           slot_status [TXN_COUNT];
  logic [9:0]           slot_target [TXN_COUNT];

  logic [15:0] alloc_seq;
  logic [15:0] oldest_seq;
  logic [8:0]  reserved;
  logic [23:0] timer;
  logic [8:0]  queue_head;
  logic [8:0]  queue_tail;
  logic        irq_enable;

  logic [INDEX_BITS-1:0] alloc_index;
  logic [INDEX_BITS-1:0] oldest_index;

  assign alloc_index = alloc_seq[INDEX_BITS-1:0];
  assign oldest_index = oldest_seq[INDEX_BITS-1:0];
  assign alloc_tag = {epoch, alloc_seq};

  // tag match
  logic [19:0] match_tag [3];
  logic [2:0]  match_read;
  logic [2:0]  match_any;
  logic [2:0]  match_result;

  assign match_tag[0] = check_tag;
  assign match_read[0] = check_read;
  assign match_any[0] = check_any;
  assign match_tag[1] = ack_done_tag;
  assign match_read[1] = 1'b0;
  assign match_any[1] = 1'b0;
  assign match_tag[2] = resp_done_tag;
  assign match_read[2] = 1'b1;
  assign match_any[2] = resp_done_status >= STATUS_REJECT_BASE;

  // a sequence is outstanding when its slot is live and its upper bits are those of the oldest, or one more
  // past the wrap of the slot index, so no subtraction lies on the match path
  localparam int HIGH_BITS = 16 - INDEX_BITS;

  logic [TXN_COUNT-1:0] slot_live;
  logic [HIGH_BITS-1:0] oldest_high_plus;

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      logic [INDEX_BITS-1:0] index;
      logic [HIGH_BITS-1:0]  high;
      logic                  is_read;
      index = match_tag[port][INDEX_BITS-1:0];
      high = index >= oldest_index ? oldest_seq[15:INDEX_BITS] : oldest_high_plus;
      is_read = slot_opcode[index] == OPCODE_READ;
      match_result[port] = match_tag[port][19:16] == epoch && match_tag[port][15:INDEX_BITS] == high && slot_live[index] && !slot_done[index] && (match_any[port] || is_read == match_read[port]);
    end
  end

  // a header checked while its slot completes is too late for the slot, as the completion reaches
  // slot_done only at the edge
  logic check_closing;

  assign check_match = match_result[0] && !check_closing;

  // rdata address and the slot of the packet being stored
  logic [INDEX_BITS-1:0] check_index;
  logic [INDEX_BITS-1:0] stored_index;

  assign check_index = check_tag[INDEX_BITS-1:0];
  assign stored_index = stored_tag[INDEX_BITS-1:0];
  assign check_addr_match = slot_target[check_index] == check_addr;
  assign stored_slot_done = slot_done[stored_index];

  logic                  ack_hit;
  logic                  resp_hit;
  logic [INDEX_BITS-1:0] ack_index;
  logic [INDEX_BITS-1:0] resp_index;
  logic [INDEX_BITS-1:0] sent_index;

  assign ack_hit = ack_done_valid && match_result[1];
  assign resp_hit = resp_done_valid && match_result[2];
  assign ack_index = ack_done_tag[INDEX_BITS-1:0];
  assign resp_index = resp_done_tag[INDEX_BITS-1:0];
  assign sent_index = sent_tag[INDEX_BITS-1:0];

  // stale answers, two may come in one cycle
  logic [1:0] stale_pending;
  logic [2:0] stale_total;

  assign stale_total = 3'(ack_done_valid && !ack_hit) + 3'(resp_done_valid && !resp_hit) + 3'(stale_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_event <= 1'b0;
      stale_pending <= '0;
    end else begin
      stale_event <= stale_total != '0;
      if (stale_total > 3'd3) begin
        stale_pending <= 2'd3;
      end else if (stale_total != '0) begin
        stale_pending <= 2'(stale_total - 3'd1);
      end
    end
  end

  // timer on the oldest slot once its packet has left, counting down from TIMEOUT
  logic oldest_live;
  logic timer_running;
  logic timer_fire;
  logic retire;

  assign oldest_live = outstanding != '0;
  assign retire = oldest_live && slot_done[oldest_index];
  assign timer_running = oldest_live && slot_sent[oldest_index] && !slot_done[oldest_index] && timeout != '0 && !(final_hold && stored_index == oldest_index);
  assign timer_fire = timer_running && timer == 24'd1;

  // completion on its way for the checked header's slot
  assign check_closing = (resp_hit && resp_index == check_index) || (ack_hit && ack_index == check_index) || (timer_fire && oldest_index == check_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (!timer_running || retire) begin
      timer <= timeout;
    end else begin
      timer <= timer - 24'd1;
    end
  end

  // slot state
  logic [15:0] oldest_plus;

  assign oldest_plus = oldest_seq + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_live <= '0;
      oldest_high_plus <= HIGH_BITS'(1);
    end else begin
      if (retire) begin
        slot_live[oldest_index] <= 1'b0;
        oldest_high_plus <= oldest_plus[15:INDEX_BITS] + HIGH_BITS'(1);
      end
      if (alloc_valid) begin
        slot_live[alloc_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done <= '0;
      slot_sent <= '0;
    end else begin
      if (timer_fire) begin
        slot_done[oldest_index] <= 1'b1;
      end
      if (ack_hit) begin
        slot_done[ack_index] <= 1'b1;
      end
      if (resp_hit) begin
        slot_done[resp_index] <= 1'b1;
      end
      // a one-flit header is sent in the cycle of its allocation, so sent wins over the clear
      if (alloc_valid) begin
        slot_done[alloc_index] <= alloc_done;
        slot_sent[alloc_index] <= 1'b0;
      end
      if (sent_valid) begin
        slot_sent[sent_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (timer_fire) begin
      slot_status[oldest_index] <= STATUS_TIMEOUT;
    end
    if (ack_hit) begin
      slot_status[ack_index] <= STATUS_OK;
    end
    if (resp_hit) begin
      slot_status[resp_index] <= resp_done_status;
    end
    if (alloc_valid) begin
      slot_status[alloc_index] <= alloc_status;
    end
  end

  for (genvar slot = 0; slot < TXN_COUNT; slot++) begin : g_slot
    logic slot_clk;

    mte_clock_gate u_slot_gate (
      .clk(clk),
      .enable(alloc_valid && alloc_index == INDEX_BITS'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    logic [7:0] txn_id;
    logic [3:0] opcode;

    always_ff @(posedge slot_clk) begin
      txn_id <= alloc_txn_id;
      opcode <= alloc_opcode;
    end

    assign slot_txn_id[slot] = txn_id;
    assign slot_opcode[slot] = opcode;

    // an advance never meets an allocation of the same slot, since a slot is allocated only after it retired
    logic       advance_here;
    logic       target_clk;
    logic [9:0] target;

    assign advance_here = advance_valid && stored_index == INDEX_BITS'(slot);

    mte_clock_gate u_target_gate (
      .clk(clk),
      .enable((alloc_valid && alloc_index == INDEX_BITS'(slot)) || advance_here),
      .scan_en(scan_en),
      .gated_clk(target_clk)
    );

    always_ff @(posedge target_clk) begin
      target <= advance_here ? advance_addr : alloc_target;
    end

    assign slot_target[slot] = target;
  end

  // register access
  logic       head_access;
  logic [8:0] head_advance;
  logic       head_refused;
  logic       head_write;

  assign head_access = reg_valid && reg_write && reg_addr == ADDR_CQ_HEAD;
  assign head_advance = reg_wdata[8:0] - queue_head;
  assign head_refused = head_advance > queue_tail - queue_head;
  assign head_write = head_access && !head_refused;
  assign completion_reg_error = head_access && head_refused;

  always_comb begin
    completion_reg_rdata = '0;
    if (reg_valid && !reg_write) begin
      case (reg_addr)
        ADDR_CQ_HEAD: completion_reg_rdata[8:0] = queue_head;
        ADDR_CQ_TAIL: completion_reg_rdata[8:0] = queue_tail;
        ADDR_IRQ_ENABLE: completion_reg_rdata[0] = irq_enable;
        default: completion_reg_rdata = '0;
      endcase
    end
  end

  // allocation and retirement
  logic [6:0] outstanding_next;
  logic [8:0] reserved_next;
  logic [8:0] released_room;

  always_comb begin
    outstanding_next = outstanding;
    if (alloc_valid && !retire) begin
      outstanding_next = outstanding + 7'd1;
    end
    if (retire && !alloc_valid) begin
      outstanding_next = outstanding - 7'd1;
    end
    reserved_next = reserved + 9'(alloc_valid) - released_room;
  end

  // room freed by a head write counts from the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_room <= '0;
    end else begin
      released_room <= head_write ? head_advance : 9'd0;
    end
  end

  // outstanding never exceeds TXN_COUNT and reserved never exceeds the queue depth
  assign alloc_ready = !outstanding[INDEX_BITS] && !reserved[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_seq <= '0;
      oldest_seq <= '0;
      outstanding <= '0;
      reserved <= '0;
      queue_head <= '0;
      irq_enable <= 1'b0;
      core_irq <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_seq <= alloc_seq + 16'd1;
      end
      if (retire) begin
        oldest_seq <= oldest_plus;
      end
      outstanding <= outstanding_next;
      reserved <= reserved_next;
      if (head_write) begin
        queue_head <= reg_wdata[8:0];
      end
      if (reg_valid && reg_write && reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[0];
      end
      core_irq <= irq_enable && queue_head != queue_tail;
    end
  end

  // notification write, ahead of core reads
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic        read_stage;
  logic [31:0] queue_rdata;

  assign cq_read_grant = cq_read_req && !write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      queue_tail <= '0;
      read_stage <= 1'b0;
      cq_read_rvalid <= 1'b0;
    end else begin
      write_valid <= retire;
      if (write_valid) begin
        queue_tail <= queue_tail + 9'd1;
      end
      read_stage <= cq_read_grant;
      cq_read_rvalid <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      write_addr <= queue_tail[7:0] + 8'(write_valid);
      write_data <= {slot_status[oldest_index], slot_opcode[oldest_index], slot_txn_id[oldest_index]};
    end
    if (read_stage) begin
      cq_read_rdata <= queue_rdata;
    end
  end

  mte_sram_256x32 u_queue (
    .clk(clk),
    .chip_enable(write_valid || cq_read_req),
    .write_enable(write_valid),
    .address(write_valid ? write_addr : cq_read_addr),
    .write_data({16'd0, write_data}),
    .read_data(queue_rdata)
  );

endmodule
