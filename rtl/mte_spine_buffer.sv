module mte_spine_buffer #(
  parameter int DEPTH = 4,
  parameter int ROUTE_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  write,
  input  logic                  write_last,
  input  logic [ROUTE_BITS-1:0] write_route,
  input  logic [127:0]          write_flit,
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_last,
  output logic [ROUTE_BITS-1:0] head_route,
  output logic [127:0]          head_flit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_written;
  logic empty;
  logic holding;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0][ROUTE_BITS-1:0] entry_route;
  logic [DEPTH-1:0][127:0] entry_flit;
  logic stored_last;
  logic [ROUTE_BITS-1:0] stored_route;
  logic [127:0] stored_flit;

  // entries
  // every arriving flit is written, also one that leaves at once through the bypass, so that the
  // clock gate enables come from flops and not from the allocation path
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic last;
    logic [ROUTE_BITS-1:0] route;
    logic [127:0] flit;

    mte_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write && write_select[index]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      last <= write_last;
      route <= write_route;
      flit <= write_flit;
    end

    assign entry_last[index] = last;
    assign entry_route[index] = route;
    assign entry_flit[index] = flit;
  end

  // pointers, one-hot so that the head select and the pop need no decode or carry
  assign count_written = count + COUNT_BITS'(write);

  // holding is the inverse of empty and drives the wide data select, so that its fanout stays off
  // the allocation path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
      holding <= 1'b0;
    end else if (flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
      holding <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end

      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        count <= count_written - COUNT_BITS'(1);
        empty <= count_written == COUNT_BITS'(1);
        holding <= count_written != COUNT_BITS'(1);
      end else begin
        count <= count_written;
        empty <= count_written == '0;
        holding <= count_written != '0;
      end
    end
  end

  // head, bypassed from the link register while empty
  always_comb begin
    stored_last = 1'b0;
    stored_route = '0;
    stored_flit = '0;
    for (int index = 0; index < DEPTH; index++) begin
      stored_last = stored_last | (entry_last[index] & read_select[index]);
      stored_route = stored_route | (entry_route[index] & {ROUTE_BITS{read_select[index]}});
      stored_flit = stored_flit | (entry_flit[index] & {128{read_select[index]}});
    end
  end

  assign head_valid = !empty || write;
  assign head_last = empty ? write_last : stored_last;
  assign head_route = empty ? write_route : stored_route;
  assign head_flit = holding ? stored_flit : write_flit;

endmodule
