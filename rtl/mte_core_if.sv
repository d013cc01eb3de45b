module mte_core_if (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req_valid,
  output logic        core_req_ready,
  input  logic        core_req_write,
  input  logic [12:0] core_req_addr,
  input  logic [63:0] core_req_wdata,
  output logic        core_rsp_valid,
  input  logic        core_rsp_ready,
  output logic [63:0] core_rsp_rdata,
  output logic        core_rsp_error,

  output logic        store_req,
  output logic        store_write,
  output logic [10:0] store_addr,
  output logic [63:0] store_wdata,
  input  logic        store_grant,
  input  logic        store_rvalid,
  input  logic [63:0] store_rdata,

  output logic        desc_write,
  output logic [7:0]  desc_write_addr,
  output logic [63:0] desc_write_data,

  output logic        cq_read_req,
  output logic [7:0]  cq_read_addr,
  input  logic        cq_read_grant,
  input  logic        cq_read_rvalid,
  input  logic [31:0] cq_read_rdata,

  output logic        core_reg_req,
  output logic        core_reg_write,
  output logic [6:0]  core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_grant,
  input  logic        core_reg_rvalid,
  input  logic [31:0] core_reg_rdata,
  input  logic        core_reg_error
);

  localparam int ENTRIES = 4;

  // request entries, in request order
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] entry_write;
  logic [12:0]        entry_addr [ENTRIES];
  logic [63:0]        entry_data [ENTRIES];

  logic [2:0] tail;
  logic [2:0] issue;
  logic [2:0] head;
  logic [2:0] outstanding;

  logic request_taken;
  logic response_taken;

  assign request_taken = core_req_valid && core_req_ready;
  assign response_taken = core_rsp_valid && core_rsp_ready;

  // decode of the entry being issued
  logic        issue_valid;
  logic        issue_write;
  logic [12:0] issue_addr;
  logic [63:0] issue_data;
  logic        to_store;
  logic        to_desc;
  logic        to_queue;
  logic        to_register;
  logic        refused;

  assign issue_valid = issue != tail;
  assign issue_write = entry_write[issue[1:0]];
  assign issue_addr = entry_addr[issue[1:0]];
  assign issue_data = entry_data[issue[1:0]];

  assign to_store = issue_addr[12:11] == 2'b00;
  assign to_desc = issue_addr[12:8] == 5'h08 && issue_write;
  assign to_queue = issue_addr[12:8] == 5'h09 && !issue_write;
  assign to_register = issue_addr[12:7] == 6'h14;
  assign refused = !to_store && !to_desc && !to_queue && !to_register;

  assign store_req = issue_valid && to_store;
  assign store_write = issue_write;
  assign store_addr = issue_addr[10:0];
  assign store_wdata = issue_data;

  assign desc_write = issue_valid && to_desc;
  assign desc_write_addr = issue_addr[7:0];
  assign desc_write_data = issue_data;

  assign cq_read_req = issue_valid && to_queue;
  assign cq_read_addr = issue_addr[7:0];

  assign core_reg_req = issue_valid && to_register;
  assign core_reg_write = issue_write;
  assign core_reg_addr = issue_addr[6:0];
  assign core_reg_wdata = issue_data[31:0];

  logic issue_advance;
  logic issue_finished;

  assign issue_advance = (store_req && store_grant) || desc_write || (cq_read_req && cq_read_grant) || (core_reg_req && core_reg_grant) || (issue_valid && refused);
  assign issue_finished = desc_write || (store_req && store_grant && store_write) || (issue_valid && refused);

  // entry of each pending read, by its fixed latency
  logic [1:0] store_entry1;
  logic [1:0] store_entry2;
  logic [1:0] store_entry3;
  logic [1:0] queue_entry1;
  logic [1:0] queue_entry2;
  logic [1:0] register_entry1;
  logic [1:0] register_entry2;

  always_ff @(posedge clk) begin
    store_entry1 <= issue[1:0];
    store_entry2 <= store_entry1;
    store_entry3 <= store_entry2;
    queue_entry1 <= issue[1:0];
    queue_entry2 <= queue_entry1;
    register_entry1 <= issue[1:0];
    register_entry2 <= register_entry1;
  end

  // returned data merged into the entries
  logic [ENTRIES-1:0] returning;
  logic [ENTRIES-1:0] done_next;
  logic [ENTRIES-1:0] error_next;
  logic [63:0]        data_next [ENTRIES];

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic store_here;
      logic queue_here;
      logic register_here;
      store_here = store_rvalid && store_entry3 == 2'(index);
      queue_here = cq_read_rvalid && queue_entry2 == 2'(index);
      register_here = core_reg_rvalid && register_entry2 == 2'(index);
      returning[index] = store_here || queue_here || register_here;
      data_next[index] = entry_data[index];
      error_next[index] = entry_error[index];
      if (store_here) begin
        data_next[index] = store_rdata;
      end
      if (queue_here) begin
        data_next[index] = {32'd0, cq_read_rdata};
      end
      if (register_here) begin
        data_next[index] = {32'd0, core_reg_rdata};
        error_next[index] = core_reg_error;
      end
      done_next[index] = entry_done[index] || returning[index];
    end
  end

  // response register
  // the port's ready only enables the register, so the data loads whenever the register is free
  logic head_valid;
  logic head_ready;
  logic response_free;
  logic response_load;

  assign head_valid = head != tail;
  assign head_ready = head_valid && done_next[head[1:0]];
  assign response_free = !core_rsp_valid || core_rsp_ready;
  assign response_load = head_ready && response_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
      core_rsp_error <= 1'b0;
    end else if (response_free) begin
      core_rsp_valid <= head_ready;
      core_rsp_error <= head_ready && error_next[head[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (response_free) begin
      if (entry_write[head[1:0]] || error_next[head[1:0]]) begin
        core_rsp_rdata <= '0;
      end else begin
        core_rsp_rdata <= data_next[head[1:0]];
      end
    end
  end

  // entry state
  // an entry is cleared when it is the free tail entry, which keeps the response handshake out of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_done <= '0;
      entry_error <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_done[index] <= done_next[index];
        entry_error[index] <= error_next[index];
        if (core_req_ready && tail[1:0] == 2'(index)) begin
          entry_done[index] <= 1'b0;
          entry_error[index] <= 1'b0;
        end
        if (issue_finished && issue[1:0] == 2'(index)) begin
          entry_done[index] <= 1'b1;
          entry_error[index] <= refused;
        end
      end
    end
  end

  // the tail entry is free whenever ready is 1, so it takes the port's fields at every such edge
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (core_req_ready && tail[1:0] == 2'(index)) begin
        entry_write[index] <= core_req_write;
        entry_addr[index] <= core_req_addr;
        entry_data[index] <= core_req_wdata;
      end else begin
        entry_data[index] <= data_next[index];
      end
    end
  end

  // pointers and port flow control
  // both handshakes only select among counts and ready values prepared from registers
  logic [2:0] outstanding_next;
  logic       ready_next;

  always_comb begin
    case ({request_taken, response_taken})
      2'b10: begin
        outstanding_next = outstanding + 3'd1;
        ready_next = outstanding < 3'(ENTRIES - 1);
      end
      2'b01: begin
        outstanding_next = outstanding - 3'd1;
        ready_next = 1'b1;
      end
      default: begin
        outstanding_next = outstanding;
        ready_next = outstanding < 3'(ENTRIES);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      issue <= '0;
      head <= '0;
      outstanding <= '0;
      core_req_ready <= 1'b0;
    end else begin
      if (request_taken) begin
        tail <= tail + 3'd1;
      end
      if (issue_advance) begin
        issue <= issue + 3'd1;
      end
      if (response_load) begin
        head <= head + 3'd1;
      end
      outstanding <= outstanding_next;
      core_req_ready <= ready_next;
    end
  end

endmodule
