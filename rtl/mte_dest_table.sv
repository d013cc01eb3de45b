module mte_dest_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] dest_reg_rdata,
  output logic        dest_reg_error,

  input  logic [6:0]  dest_lookup_node,
  input  logic [3:0]  dest_lookup_ring,
  output logic        dest_hit,
  output logic [3:0]  dest_index,
  output logic [10:0] dest_credits,
  output logic [10:0] dest_size,
  output logic [3:0]  dest_session,

  input  logic        dest_take,
  input  logic [3:0]  dest_take_index,
  input  logic [10:0] dest_take_count,

  input  logic        add_valid,
  input  logic [6:0]  add_node,
  input  logic [3:0]  add_ring,
  input  logic [3:0]  add_session,
  input  logic [10:0] add_count,
  output logic        add_miss
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] entry_valid;
  logic [6:0]         entry_node [ENTRIES];
  logic [3:0]         entry_ring [ENTRIES];
  logic [3:0]         entry_session [ENTRIES];
  logic [10:0]        entry_credits [ENTRIES];
  logic [10:0]        entry_size [ENTRIES];

  // register access
  logic               table_access;
  logic [3:0]         access_entry;
  logic [ENTRIES-1:0] config_write;
  logic [ENTRIES-1:0] credit_write;

  assign table_access = reg_valid && reg_addr[6:5] == 2'b11;
  assign access_entry = reg_addr[4:1];
  assign dest_reg_error = 1'b0;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      config_write[entry] = table_access && reg_write && access_entry == 4'(entry) && !reg_addr[0];
      credit_write[entry] = table_access && reg_write && access_entry == 4'(entry) && reg_addr[0];
    end
  end

  always_comb begin
    dest_reg_rdata = '0;
    if (table_access && !reg_write) begin
      if (reg_addr[0]) begin
        dest_reg_rdata[10:0] = entry_credits[access_entry];
        dest_reg_rdata[26:16] = entry_size[access_entry];
      end else begin
        dest_reg_rdata[0] = entry_valid[access_entry];
        dest_reg_rdata[14:8] = entry_node[access_entry];
        dest_reg_rdata[19:16] = entry_ring[access_entry];
        dest_reg_rdata[23:20] = entry_session[access_entry];
      end
    end
  end

  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] first;
    first[0] = request[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      first[entry] = request[entry] && !(|(request & ((ENTRIES'(1) << entry) - ENTRIES'(1))));
    end
    return first;
  endfunction

  // lookup for the send unit, lowest matching entry
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] lookup_first;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_node[entry] == dest_lookup_node && entry_ring[entry] == dest_lookup_ring;
    end
    lookup_first = lowest(lookup_match);
    dest_hit = |lookup_match;
    dest_index = '0;
    dest_credits = '0;
    dest_size = '0;
    dest_session = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lookup_first[entry]) begin
        dest_index = dest_index | 4'(entry);
        dest_credits = dest_credits | entry_credits[entry];
        dest_size = dest_size | entry_size[entry];
        dest_session = dest_session | entry_session[entry];
      end
    end
  end

  // credit returns, lowest matching entry
  logic [ENTRIES-1:0] add_match;
  logic [ENTRIES-1:0] add_here;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      add_match[entry] = entry_valid[entry] && entry_node[entry] == add_node && entry_ring[entry] == add_ring && entry_session[entry] == add_session;
    end
    add_here = add_valid ? lowest(add_match) : '0;
  end

  assign add_miss = add_valid && add_match == '0;

  // a return is applied one cycle after it arrives, unless a register write to its entry came with it
  logic [ENTRIES-1:0] return_here;
  logic [10:0]        return_count;
  logic [10:0]        return_credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_here <= '0;
    end else begin
      return_here <= add_here & ~credit_write;
    end
  end

  always_ff @(posedge clk) begin
    return_count <= add_count;
  end

  always_comb begin
    return_credits = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (return_here[entry]) begin
        return_credits = return_credits | entry_credits[entry];
      end
    end
  end

  // credit counts, one return and one take per cycle
  logic [ENTRIES-1:0] take_here;
  logic               same_entry;
  logic [10:0]        return_result;
  logic [10:0]        take_result;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      take_here[entry] = dest_take && dest_take_index == 4'(entry);
    end
  end

  assign same_entry = |(return_here & take_here);
  assign return_result = return_credits + return_count - (same_entry ? dest_take_count : 11'd0);
  assign take_result = entry_credits[dest_take_index] - dest_take_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_credits[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        // a register write keeps its value over a return or take in the same cycle
        if (credit_write[entry]) begin
          entry_credits[entry] <= reg_wdata[10:0];
        end else if (return_here[entry]) begin
          entry_credits[entry] <= return_result;
        end else if (take_here[entry]) begin
          entry_credits[entry] <= take_result;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (config_write[entry]) begin
          entry_valid[entry] <= reg_wdata[0];
        end
      end
    end
  end

  // entry fields behind clock gates
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic config_clk;
    logic size_clk;

    // the gates stay open in reset, so that the reset also reaches these registers where it is applied
    // without an edge (a reset held from power-up in simulation)
    mte_clock_gate u_config_gate (
      .clk(clk),
      .enable(config_write[entry] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(config_clk)
    );

    mte_clock_gate u_size_gate (
      .clk(clk),
      .enable(credit_write[entry] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(size_clk)
    );

    logic [6:0]  node;
    logic [3:0]  ring;
    logic [3:0]  session;
    logic [10:0] size;

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        node <= '0;
        ring <= '0;
        session <= '0;
      end else begin
        node <= reg_wdata[14:8];
        ring <= reg_wdata[19:16];
        session <= reg_wdata[23:20];
      end
    end

    always_ff @(posedge size_clk or negedge rst_n) begin
      if (!rst_n) begin
        size <= '0;
      end else begin
        size <= reg_wdata[26:16];
      end
    end

    assign entry_node[entry] = node;
    assign entry_ring[entry] = ring;
    assign entry_session[entry] = session;
    assign entry_size[entry] = size;
  end

endmodule
