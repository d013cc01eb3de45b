module mte_send
  import mte_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int TXN_COUNT = 32
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         send_enable,
  input  logic [6:0]   node_id,

  input  logic         desc_available,
  output logic         desc_fetch,
  input  logic         desc_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] desc_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic [6:0]   dest_lookup_node,
  output logic [3:0]   dest_lookup_ring,
  input  logic         dest_hit,
  input  logic [3:0]   dest_index,
  input  logic [10:0]  dest_credits,
  input  logic [10:0]  dest_size,
  input  logic [3:0]   dest_session,
  output logic         dest_take,
  output logic [3:0]   dest_take_index,
  output logic [10:0]  dest_take_count,

  input  logic         alloc_ready,
  input  logic [19:0]  alloc_tag,
  output logic         alloc_valid,
  output logic [7:0]   alloc_txn_id,
  output logic [3:0]   alloc_opcode,
  output logic [3:0]   alloc_status,
  output logic         alloc_done,
  output logic         sent_valid,
  output logic [19:0]  sent_tag,

  output logic         send_req,
  output logic [9:0]   send_addr,
  input  logic         send_grant,
  input  logic         send_rvalid,
  input  logic [127:0] send_rdata,

  output logic         vc0_valid,
  output logic [127:0] vc0_flit,
  output logic         vc0_last,
  output logic         vc0_header,
  output logic [6:0]   vc0_node,
  input  logic         vc0_ready,

  output logic         send_idle
);

  localparam int QUEUE_DEPTH = 2;
  localparam int AHEAD_DEPTH = 4;

  // descriptor queue
  logic        queue_valid [QUEUE_DEPTH];
  logic [7:0]  queue_txn_id [QUEUE_DEPTH];
  logic [3:0]  queue_opcode [QUEUE_DEPTH];
  logic [6:0]  queue_node [QUEUE_DEPTH];
  logic [9:0]  queue_source [QUEUE_DEPTH];
  logic [9:0]  queue_target [QUEUE_DEPTH];
  logic [10:0] queue_length [QUEUE_DEPTH];
  logic        queue_single [QUEUE_DEPTH];
  logic [1:0]  fetch_pending;

  logic        current_valid;
  logic [7:0]  current_txn_id;
  logic [3:0]  current_opcode;
  logic [6:0]  current_node;
  logic [9:0]  current_source;
  logic [9:0]  current_target;
  logic [10:0] current_length;
  logic        current_single;

  assign current_valid = queue_valid[0];
  assign current_txn_id = queue_txn_id[0];
  assign current_opcode = queue_opcode[0];
  assign current_node = queue_node[0];
  assign current_source = queue_source[0];
  assign current_target = queue_target[0];
  assign current_length = queue_length[0];
  assign current_single = queue_single[0];

  logic        header_go;
  logic        error_go;
  logic        shift;
  logic        valid0_shifted;
  logic        valid1_shifted;
  logic        write0;
  logic        write1;
  logic        current_change;
  logic [1:0]  queue_used;
  logic        arriving_single;

  assign shift = header_go || error_go;
  assign valid0_shifted = shift ? queue_valid[1] : queue_valid[0];
  assign valid1_shifted = shift ? 1'b0 : queue_valid[1];
  assign write0 = desc_rvalid && !valid0_shifted;
  assign write1 = desc_rvalid && valid0_shifted;
  assign current_change = shift || write0;
  assign queue_used = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign arriving_single = desc_rdata[D_OPCODE_HI:D_OPCODE_LO] == OPCODE_READ || desc_rdata[D_LENGTH_HI:D_LENGTH_LO] == '0;

  assign desc_fetch = send_enable && desc_available && 3'(queue_used) + 3'(fetch_pending) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      fetch_pending <= '0;
    end else begin
      queue_valid[0] <= valid0_shifted || write0;
      queue_valid[1] <= valid1_shifted || write1;
      fetch_pending <= fetch_pending + 2'(desc_fetch) - 2'(desc_rvalid);
    end
  end

  always_ff @(posedge clk) begin
    if (write0) begin
      queue_txn_id[0] <= desc_rdata[D_TXN_ID_HI:D_TXN_ID_LO];
      queue_opcode[0] <= desc_rdata[D_OPCODE_HI:D_OPCODE_LO];
      queue_node[0] <= desc_rdata[D_TARGET_HI:D_TARGET_LO];
      queue_source[0] <= desc_rdata[D_SOURCE_ADDR_HI:D_SOURCE_ADDR_LO];
      queue_target[0] <= desc_rdata[D_TARGET_ADDR_HI:D_TARGET_ADDR_LO];
      queue_length[0] <= desc_rdata[D_LENGTH_HI:D_LENGTH_LO];
      queue_single[0] <= arriving_single;
    end else if (shift) begin
      queue_txn_id[0] <= queue_txn_id[1];
      queue_opcode[0] <= queue_opcode[1];
      queue_node[0] <= queue_node[1];
      queue_source[0] <= queue_source[1];
      queue_target[0] <= queue_target[1];
      queue_length[0] <= queue_length[1];
      queue_single[0] <= queue_single[1];
    end
    if (write1) begin
      queue_txn_id[1] <= desc_rdata[D_TXN_ID_HI:D_TXN_ID_LO];
      queue_opcode[1] <= desc_rdata[D_OPCODE_HI:D_OPCODE_LO];
      queue_node[1] <= desc_rdata[D_TARGET_HI:D_TARGET_LO];
      queue_source[1] <= desc_rdata[D_SOURCE_ADDR_HI:D_SOURCE_ADDR_LO];
      queue_target[1] <= desc_rdata[D_TARGET_ADDR_HI:D_TARGET_ADDR_LO];
      queue_length[1] <= desc_rdata[D_LENGTH_HI:D_LENGTH_LO];
      queue_single[1] <= arriving_single;
    end
  end

  // descriptor checks
  logic        is_write;
  logic        is_read;
  logic [11:0] source_end;
  logic [11:0] target_end;
  logic        bad_opcode;
  logic        bad_length;

  assign is_write = current_opcode == OPCODE_WRITE;
  assign is_read = current_opcode == OPCODE_READ;
  assign source_end = {2'b00, current_source} + {1'b0, current_length};
  assign target_end = {2'b00, current_target} + {1'b0, current_length};
  assign bad_opcode = !is_write && !is_read;

  always_comb begin
    bad_length = 1'b0;
    if (is_write) begin
      bad_length = current_length[10] || source_end > 12'd1024;
    end
    if (is_read) begin
      bad_length = current_length == '0 || current_length > 11'd1024 || target_end > 12'd1024;
    end
  end

  assign dest_lookup_node = current_node;
  assign dest_lookup_ring = current_target[3:0];

  // the table answer is registered and compared a cycle later, and a write waits until its
  // descriptor has been in hand for two cycles so that the credits it sees include the last take
  logic        checked;
  logic        settled;
  logic        checked_bad_opcode;
  logic        checked_bad_length;
  logic        checked_hit;
  logic [3:0]  checked_index;
  logic [3:0]  checked_session;
  logic [10:0] checked_size;
  logic [10:0] checked_credits;
  logic        size_fits;
  logic        credits_enough;
  logic        decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= 1'b0;
      settled <= 1'b0;
    end else begin
      checked <= current_valid && !current_change;
      settled <= checked && !current_change;
    end
  end

  always_ff @(posedge clk) begin
    checked_bad_opcode <= bad_opcode;
    checked_bad_length <= bad_length;
    checked_hit <= dest_hit;
    checked_index <= dest_index;
    checked_session <= dest_session;
    checked_size <= dest_size;
    checked_credits <= dest_credits;
    size_fits <= checked_size > current_length;
  end

  assign credits_enough = checked_credits > current_length;
  assign decided = is_write ? settled : checked;

  logic       failed;
  logic [3:0] failed_status;

  assign failed = checked_bad_opcode || checked_bad_length || (is_write && (!checked_hit || !size_fits));

  always_comb begin
    if (checked_bad_opcode) begin
      failed_status = STATUS_BAD_OPCODE;
    end else if (checked_bad_length) begin
      failed_status = STATUS_BAD_LENGTH;
    end else if (!checked_hit) begin
      failed_status = STATUS_NO_DEST;
    end else begin
      failed_status = STATUS_BAD_LENGTH;
    end
  end

  assign error_go = current_valid && decided && failed && alloc_ready;

  // payload flits of the packet on the link
  logic [10:0] items_left;
  logic        items_pending;
  logic        items_final;
  logic        payload_pop;
  logic        pending_after_header;
  logic        final_after_header;
  logic        pending_after_pop;
  logic        final_after_pop;

  assign payload_pop = vc0_ready && !vc0_header;
  assign pending_after_header = is_write && current_length != '0;
  assign final_after_header = is_write && current_length == 11'd1;
  assign pending_after_pop = items_left != 11'd1;
  assign final_after_pop = items_left == 11'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      items_left <= '0;
      items_pending <= 1'b0;
      items_final <= 1'b0;
    end else if (header_go) begin
      items_left <= is_write ? current_length : 11'd0;
      items_pending <= pending_after_header;
      items_final <= final_after_header;
    end else if (payload_pop) begin
      items_left <= items_left - 11'd1;
      items_pending <= pending_after_pop;
      items_final <= final_after_pop;
    end
  end

  // header ready
  logic header_ready;
  logic passes;

  assign passes = !checked_bad_opcode && !checked_bad_length && (is_read || (checked_hit && size_fits && credits_enough));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ready <= 1'b0;
    end else begin
      header_ready <= current_valid && !current_change && decided && passes && alloc_ready && !(payload_pop ? pending_after_pop : items_pending);
    end
  end

  assign header_go = header_ready && vc0_ready;

  // allocation
  assign alloc_valid = header_go || error_go;
  assign alloc_txn_id = current_txn_id;
  assign alloc_opcode = current_opcode;
  assign alloc_status = failed ? failed_status : STATUS_OK;
  assign alloc_done = failed;

  // credit take, one cycle after the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dest_take <= 1'b0;
    end else begin
      dest_take <= header_go && is_write;
    end
  end

  always_ff @(posedge clk) begin
    dest_take_index <= checked_index;
    dest_take_count <= current_length + 11'd1;
  end

  // store reads
  // a grant is counted in the cycle after it, which keeps the crossbar's late grant out of long logic
  logic        streamed;
  logic [9:0]  stream_addr;
  logic [10:0] stream_left;
  logic        stream_more;
  logic        stream_start;
  logic        granted;
  logic [2:0]  ahead_count;
  logic [2:0]  reserved;

  assign stream_more = stream_left != '0 && !(stream_left == 11'd1 && granted);
  assign stream_start = current_valid && decided && is_write && !failed && !streamed && current_length != '0 && !stream_more;
  assign reserved = ahead_count + 3'(granted);

  assign send_req = (stream_more || stream_start) && (reserved < 3'(AHEAD_DEPTH) || payload_pop);
  assign send_addr = stream_more ? stream_addr + 10'(granted) : current_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      streamed <= 1'b0;
      stream_left <= '0;
      ahead_count <= '0;
    end else begin
      granted <= send_grant;
      if (current_change) begin
        streamed <= 1'b0;
      end else if (stream_start) begin
        streamed <= 1'b1;
      end
      stream_left <= stream_start ? current_length : stream_left - 11'(granted);
      ahead_count <= reserved - 3'(payload_pop);
    end
  end

  always_ff @(posedge clk) begin
    stream_addr <= stream_start ? current_source : stream_addr + 10'(granted);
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

  assign head_available = head_filled || send_rvalid;
  assign bypass = payload_pop && !head_filled;
  assign read_pointer_next = read_pointer + 2'(payload_pop);

  always_comb begin
    for (int entry = 0; entry < AHEAD_DEPTH; entry++) begin
      ahead_filled_next[entry] = ahead_filled[entry];
      if (payload_pop && read_pointer == 2'(entry)) begin
        ahead_filled_next[entry] = 1'b0;
      end else if (send_rvalid && !bypass && fill_pointer == 2'(entry)) begin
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
      if (send_rvalid) begin
        fill_pointer <= fill_pointer + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < AHEAD_DEPTH; entry++) begin : g_ahead
    logic entry_clk;

    mte_clock_gate u_entry_gate (
      .clk(clk),
      .enable(send_rvalid && fill_pointer == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [127:0] flit;

    always_ff @(posedge entry_clk) begin
      flit <= send_rdata;
    end

    assign ahead_flit[entry] = flit;
  end

  // header
  logic [127:0] header_flit;

  always_comb begin
    header_flit = '0;
    header_flit[H_TARGET_HI:H_TARGET_LO] = current_node;
    header_flit[H_SOURCE_HI:H_SOURCE_LO] = node_id;
    header_flit[H_TAG_HI:H_TAG_LO] = alloc_tag;
    if (is_write) begin
      header_flit[H_KIND_HI:H_KIND_LO] = KIND_WRITE;
      header_flit[H_WRITE_RING_HI:H_WRITE_RING_LO] = current_target[3:0];
      header_flit[H_WRITE_SESSION_HI:H_WRITE_SESSION_LO] = checked_session;
      header_flit[H_WRITE_LENGTH_HI:H_WRITE_LENGTH_LO] = current_length;
    end else begin
      header_flit[H_KIND_HI:H_KIND_LO] = KIND_READ;
      header_flit[H_READ_SOURCE_HI:H_READ_SOURCE_LO] = current_source;
      header_flit[H_READ_LENGTH_HI:H_READ_LENGTH_LO] = current_length;
      header_flit[H_READ_TARGET_HI:H_READ_TARGET_LO] = current_target;
    end
  end

  // flit to the link
  // a header waits for its first payload flit, so that the read latency opens no gap inside the packet
  assign vc0_valid = header_ready ? current_single || head_available : items_pending && head_available;
  assign vc0_header = header_ready;
  assign vc0_node = current_node;
  assign vc0_last = header_ready ? current_single : items_final;
  assign vc0_flit = header_ready ? header_flit : (head_filled ? ahead_flit[read_pointer] : send_rdata);

  // packet sent
  logic [19:0] packet_tag;

  always_ff @(posedge clk) begin
    if (header_go) begin
      packet_tag <= alloc_tag;
    end
  end

  assign sent_valid = vc0_ready && vc0_last;
  assign sent_tag = vc0_header ? alloc_tag : packet_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_idle <= 1'b1;
    end else begin
      send_idle <= !queue_valid[0] && !queue_valid[1] && fetch_pending == '0 && items_left == '0 && ahead_count == '0 && stream_left == '0;
    end
  end

endmodule
