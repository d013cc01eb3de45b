module mte_desc_ring (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  desc_reg_rdata,
  output logic         desc_reg_error,

  input  logic         desc_write,
  input  logic [7:0]   desc_write_addr,
  input  logic [63:0]  desc_write_data,

  output logic         desc_available,
  input  logic         desc_fetch,
  output logic         desc_rvalid,
  output logic [127:0] desc_rdata,
  output logic         desc_empty
);

  localparam logic [6:0] ADDR_HEAD = 7'h10;
  localparam logic [6:0] ADDR_TAIL = 7'h11;

  logic [7:0] head;
  logic [7:0] tail;

  // register access
  logic       tail_access;
  logic [7:0] tail_distance;
  logic       tail_refused;
  logic       tail_write;

  assign tail_access = reg_valid && reg_addr == ADDR_TAIL;
  assign tail_distance = reg_wdata[7:0] - head;
  assign tail_refused = tail_distance > 8'd128;
  assign tail_write = tail_access && reg_write && !tail_refused;
  assign desc_reg_error = tail_access && reg_write && tail_refused;

  always_comb begin
    desc_reg_rdata = '0;
    if (reg_valid && !reg_write && reg_addr == ADDR_HEAD) begin
      desc_reg_rdata[7:0] = head;
    end
    if (reg_valid && !reg_write && reg_addr == ADDR_TAIL) begin
      desc_reg_rdata[7:0] = tail;
    end
  end

  // pointers
  logic       fetch;
  logic [7:0] head_next;
  logic [7:0] tail_next;

  assign fetch = desc_fetch && desc_available;
  assign head_next = fetch ? head + 8'd1 : head;
  assign tail_next = tail_write ? reg_wdata[7:0] : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      desc_available <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      desc_available <= head_next != tail_next;
    end
  end

  assign desc_empty = !desc_available;

  // the macro reads one cycle after the fetch and its output register holds the descriptor
  logic       fetch_stage;
  logic [6:0] fetch_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= 1'b0;
      desc_rvalid <= 1'b0;
    end else begin
      fetch_stage <= fetch;
      desc_rvalid <= fetch_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_entry <= head[6:0];
    end
  end

  mte_regfile_128x64 u_ring_low (
    .clk(clk),
    .write_enable(desc_write && !desc_write_addr[0]),
    .write_address(desc_write_addr[7:1]),
    .write_data(desc_write_data),
    .read_enable(fetch_stage),
    .read_address(fetch_entry),
    .read_data(desc_rdata[63:0])
  );

  mte_regfile_128x64 u_ring_high (
    .clk(clk),
    .write_enable(desc_write && desc_write_addr[0]),
    .write_address(desc_write_addr[7:1]),
    .write_data(desc_write_data),
    .read_enable(fetch_stage),
    .read_address(fetch_entry),
    .read_data(desc_rdata[127:64])
  );

endmodule
