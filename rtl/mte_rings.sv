module mte_rings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] rings_reg_rdata,
  output logic        rings_reg_error,

  input  logic [7:0]  notify_delay,

  input  logic [3:0]  ring_select,
  output logic        ring_enabled,
  output logic [6:0]  ring_producer,
  output logic [3:0]  ring_session,
  output logic [9:0]  ring_base,
  output logic [10:0] ring_size,
  output logic [9:0]  ring_tail_offset,
  output logic [10:0] ring_free,

  input  logic        commit_valid,
  input  logic [3:0]  commit_ring,
  input  logic [10:0] commit_count,

  input  logic [6:0]  pig_node,
  input  logic        notify_offer,
  input  logic [6:0]  notify_node,
  output logic        pig_credit_valid,
  output logic [3:0]  pig_credit_ring,
  output logic [3:0]  pig_credit_session,
  output logic [10:0] pig_credit_count,
  input  logic        pig_credit_take,

  output logic        credit_due,
  output logic [6:0]  credit_due_node
);

  localparam int RINGS = 16;

  // pointers are {wrap, offset}
  logic [RINGS-1:0] enabled;
  logic [9:0]       base [RINGS];
  logic [10:0]      size [RINGS];
  logic [6:0]       producer [RINGS];
  logic [3:0]       session [RINGS];
  logic [10:0]      head [RINGS];
  logic [10:0]      tail [RINGS];
  logic [10:0]      owed [RINGS];
  logic [7:0]       wait_count [RINGS];

  function automatic logic [10:0] distance(logic [10:0] from, logic [10:0] to, logic [10:0] ring_length);
    return {1'b0, to[9:0]} - {1'b0, from[9:0]} + (from[10] != to[10] ? ring_length : 11'd0);
  endfunction

  // lookup for the receive unit
  logic [10:0] select_head;
  logic [10:0] select_tail;

  assign ring_enabled = enabled[ring_select];
  assign ring_producer = producer[ring_select];
  assign ring_session = session[ring_select];
  assign ring_base = base[ring_select];
  assign ring_size = size[ring_select];
  assign select_head = head[ring_select];
  assign select_tail = tail[ring_select];
  assign ring_tail_offset = select_tail[9:0];
  assign ring_free = {1'b0, select_head[9:0]} - {1'b0, select_tail[9:0]} + (select_head[10] == select_tail[10] ? ring_size : 11'd0);

  // tail advance of a stored delivery
  logic [10:0] commit_tail;
  logic [10:0] commit_size;
  logic        commit_enabled;
  logic [9:0]  commit_sum;
  logic [10:0] commit_over;
  logic [10:0] advanced_tail;

  assign commit_tail = tail[commit_ring];
  assign commit_size = size[commit_ring];
  assign commit_enabled = commit_valid && enabled[commit_ring];
  assign commit_sum = commit_tail[9:0] + commit_count[9:0];
  // sum and sum minus size are formed side by side, the sign of the second selects
  assign commit_over = {1'b0, commit_tail[9:0]} + commit_count - commit_size;
  assign advanced_tail = commit_over[10] ? {commit_tail[10], commit_sum} : {!commit_tail[10], commit_over[9:0]};

  // register access
  logic        ring_access;
  logic [3:0]  access_ring;
  logic [1:0]  access_register;
  logic        access_enabled;
  logic [9:0]  access_base;
  logic [10:0] access_size;
  logic [6:0]  access_producer;
  logic [3:0]  access_session;
  logic [10:0] access_head;
  logic [10:0] access_tail;
  logic [10:0] access_tail_after;

  assign ring_access = reg_valid && (reg_addr[6:5] == 2'b01 || reg_addr[6:5] == 2'b10);
  assign access_ring = {reg_addr[6], reg_addr[4:2]};
  assign access_register = reg_addr[1:0];
  assign access_enabled = enabled[access_ring];
  assign access_base = base[access_ring];
  assign access_size = size[access_ring];
  assign access_producer = producer[access_ring];
  assign access_session = session[access_ring];
  assign access_head = head[access_ring];
  assign access_tail = tail[access_ring];
  assign access_tail_after = commit_enabled && commit_ring == access_ring ? advanced_tail : access_tail;

  // base and size
  logic base_write;
  logic base_refused;

  assign base_write = ring_access && reg_write && access_register == 2'd0 && !access_enabled;
  assign base_refused = ring_access && reg_write && access_register == 2'd0 && access_enabled;

  // control
  logic control_access;
  logic owner_change;
  logic control_refused;
  logic control_write;
  logic enabling;
  logic disabling;

  assign control_access = ring_access && reg_write && access_register == 2'd1;
  assign owner_change = reg_wdata[14:8] != access_producer || reg_wdata[19:16] != access_session;
  assign control_refused = control_access && access_enabled && owner_change;
  assign control_write = control_access && !control_refused;
  assign enabling = control_write && !access_enabled && reg_wdata[0];
  assign disabling = control_write && access_enabled && !reg_wdata[0];

  // head, checked against the tail before this cycle's delivery
  logic        head_access;
  logic [10:0] new_head;
  logic        head_in_range;
  logic        head_refused;
  logic        head_write;

  assign head_access = ring_access && reg_write && access_register == 2'd2;
  assign new_head = reg_wdata[10:0];

  always_comb begin
    if (access_head[10] == access_tail[10]) begin
      head_in_range = new_head[10] == access_head[10] && new_head[9:0] >= access_head[9:0] && new_head[9:0] <= access_tail[9:0];
    end else begin
      head_in_range = (new_head[10] == access_head[10] && new_head[9:0] >= access_head[9:0]) || (new_head[10] == access_tail[10] && new_head[9:0] <= access_tail[9:0]);
    end
  end

  assign head_refused = head_access && (!access_enabled || !head_in_range || {1'b0, new_head[9:0]} >= access_size);
  assign head_write = head_access && !head_refused;

  assign rings_reg_error = base_refused || control_refused || head_refused;

  always_comb begin
    rings_reg_rdata = '0;
    if (ring_access && !reg_write) begin
      case (access_register)
        2'd0: rings_reg_rdata = {5'd0, access_size, 6'd0, access_base};
        2'd1: rings_reg_rdata = {12'd0, access_session, 1'b0, access_producer, 7'd0, access_enabled};
        2'd2: rings_reg_rdata = {21'd0, access_head};
        default: rings_reg_rdata = {21'd0, access_tail};
      endcase
    end
  end

  // freed flits are added to the owed count one cycle later, to keep the adders apart
  logic        commit_here;
  logic [10:0] unread;
  logic [10:0] freed;
  logic [10:0] head_load_value;
  logic        pending_valid;
  logic        pending_nonzero;
  logic [3:0]  pending_ring;
  logic [10:0] pending_count;
  logic [10:0] owed_sum;

  assign commit_here = commit_enabled && commit_ring == access_ring;
  assign unread = distance(access_head, access_tail, access_size) + (commit_here ? commit_count : 11'd0);
  assign freed = disabling ? unread : distance(access_head, new_head, access_size);
  assign head_load_value = enabling ? 11'd0 : (disabling ? access_tail_after : new_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_nonzero <= 1'b0;
      pending_ring <= '0;
      pending_count <= '0;
    end else begin
      pending_valid <= head_write || disabling;
      pending_nonzero <= freed != '0;
      pending_ring <= access_ring;
      pending_count <= freed;
    end
  end

  assign owed_sum = owed[pending_ring] + pending_count;

  function automatic logic [RINGS-1:0] lowest(logic [RINGS-1:0] request);
    logic [RINGS-1:0] first;
    first[0] = request[0];
    for (int ring = 1; ring < RINGS; ring++) begin
      first[ring] = request[ring] && !(|(request & ((RINGS'(1) << ring) - RINGS'(1))));
    end
    return first;
  endfunction

  // credit offer and credit due, lowest ring first
  // a notify's offer leaves out the rings of its node that are not yet due, when one is. the mask comes
  // from flops and joins the ring's owed flag, so that the node compare stays the last step
  logic [RINGS-1:0] owes;
  logic [RINGS-1:0] due_request;
  logic [RINGS-1:0] notify_due;
  logic [RINGS-1:0] offered;
  logic [RINGS-1:0] offer_request;
  logic [RINGS-1:0] offer_first;
  logic [RINGS-1:0] due_first;
  logic [3:0]       offer_ring;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      owes[ring] = owed[ring] != '0;
      due_request[ring] = owes[ring] && wait_count[ring] == '0;
      notify_due[ring] = due_request[ring] && producer[ring] == notify_node;
    end
    for (int ring = 0; ring < RINGS; ring++) begin
      offered[ring] = owes[ring] && (!notify_offer || notify_due == '0 || due_request[ring]);
      offer_request[ring] = offered[ring] && producer[ring] == pig_node;
    end
    pig_credit_valid = |offer_request;
    credit_due = |due_request;
    offer_first = lowest(offer_request);
    due_first = lowest(due_request);
    offer_ring = '0;
    pig_credit_session = '0;
    pig_credit_count = '0;
    credit_due_node = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      if (offer_first[ring]) begin
        offer_ring = offer_ring | 4'(ring);
        pig_credit_session = pig_credit_session | session[ring];
        pig_credit_count = pig_credit_count | owed[ring];
      end
      if (due_first[ring]) begin
        credit_due_node = credit_due_node | producer[ring];
      end
    end
  end

  assign pig_credit_ring = offer_ring;

  // ring state
  logic [RINGS-1:0] base_load;
  logic [RINGS-1:0] control_load;
  logic [RINGS-1:0] head_load;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic here;
      here = access_ring == 4'(ring);
      base_load[ring] = base_write && here;
      control_load[ring] = control_write && here;
      head_load[ring] = (head_write || enabling || disabling) && here;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
      for (int ring = 0; ring < RINGS; ring++) begin
        tail[ring] <= '0;
        owed[ring] <= '0;
        wait_count[ring] <= '0;
      end
    end else begin
      for (int ring = 0; ring < RINGS; ring++) begin
        logic here;
        logic pending_here;
        logic taken;
        logic cleared;
        here = access_ring == 4'(ring);
        pending_here = pending_valid && pending_ring == 4'(ring);
        taken = pig_credit_take && offer_first[ring];
        cleared = control_load[ring] && owner_change;

        if (control_load[ring]) begin
          enabled[ring] <= reg_wdata[0];
        end

        if (enabling && here) begin
          tail[ring] <= '0;
        end else if (commit_enabled && commit_ring == 4'(ring)) begin
          tail[ring] <= advanced_tail;
        end

        // credits owed under an old producer or session are dropped when either changes
        if (cleared) begin
          owed[ring] <= '0;
        end else if (taken) begin
          owed[ring] <= pending_here ? pending_count : 11'd0;
        end else if (pending_here) begin
          owed[ring] <= owed_sum;
        end

        if (!cleared && pending_here && pending_nonzero && (owed[ring] == '0 || taken)) begin
          wait_count[ring] <= notify_delay;
        end else if (wait_count[ring] != '0) begin
          wait_count[ring] <= wait_count[ring] - 8'd1;
        end
      end
    end
  end

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    logic base_clk;
    logic control_clk;

    // the gates stay open in reset, so that the reset also reaches these registers where it is applied
    // without an edge (a reset held from power-up in simulation)
    mte_clock_gate u_base_gate (
      .clk(clk),
      .enable(base_load[ring] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(base_clk)
    );

    mte_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_load[ring] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(control_clk)
    );

    logic [9:0]  ring_base_value;
    logic [10:0] ring_size_value;
    logic [6:0]  ring_producer_value;
    logic [3:0]  ring_session_value;
    logic [10:0] ring_head_value;

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_base_value <= '0;
        ring_size_value <= '0;
      end else begin
        ring_base_value <= reg_wdata[9:0];
        ring_size_value <= reg_wdata[26:16];
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_producer_value <= '0;
        ring_session_value <= '0;
      end else begin
        ring_producer_value <= reg_wdata[14:8];
        ring_session_value <= reg_wdata[19:16];
      end
    end

    // The head takes a load enable in place of a clock gate: its enable comes from the range check of a
    // register write, which a gate's earlier clock and setup time leave too little of the cycle (placement
    // and global route of the engine).
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_head_value <= '0;
      end else if (head_load[ring]) begin
        ring_head_value <= head_load_value;
      end
    end

    assign base[ring] = ring_base_value;
    assign size[ring] = ring_size_value;
    assign producer[ring] = ring_producer_value;
    assign session[ring] = ring_session_value;
    assign head[ring] = ring_head_value;
  end

endmodule
