module mte_spine_output #(
  parameter int CREDIT_BITS = 3,
  parameter int CREDIT_RESET = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   send_enable,
  input  logic                   credit_clear,
  input  logic                   release_all,
  input  logic                   cut,
  input  logic [1:0][4:0]        header_request,
  input  logic [1:0][4:0]        body_request,
  input  logic [1:0][4:0]        head_last,
  input  logic [1:0][4:0][127:0] head_flit,
  input  logic [1:0]             credit_return,
  output logic [1:0][4:0]        grant,
  output logic [1:0]             packet_cut,
  output logic                   tx_valid,
  output logic                   tx_vc,
  output logic                   tx_last,
  output logic                   tx_abort,
  output logic [127:0]           tx_flit
);

  localparam int MESH = 4;

  logic [1:0] ready;
  logic [1:0] chosen;
  logic [1:0] selected_last;
  logic [1:0] abort_flit;
  logic [1:0][127:0] selected_flit;
  logic send;
  logic send_vc;
  logic previous_vc;

  // allocation per vc, held from header to last
  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic active;
    logic [4:0] owner;
    logic abort_pending;
    logic [CREDIT_BITS-1:0] credit_count;
    logic [CREDIT_BITS-1:0] credit_returned;
    logic [4:0] arbiter_grant;
    logic waiting;
    logic [4:0] select;

    mte_spine_arbiter #(
      .WIDTH(5)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(header_request[vc]),
      .advance(chosen[vc] && !active),
      .grant(arbiter_grant)
    );

    always_comb begin
      if (active) begin
        waiting = abort_pending || (owner & body_request[vc]) != '0;
        select = abort_pending ? '0 : owner;
      end else begin
        waiting = header_request[vc] != '0;
        select = arbiter_grant;
      end
    end

    assign ready[vc] = waiting && send_enable && credit_count != '0;
    assign credit_returned = credit_count + CREDIT_BITS'(credit_return[vc]);

    // flit of this vc
    always_comb begin
      selected_flit[vc] = '0;
      selected_last[vc] = abort_pending;
      for (int source = 0; source < 5; source++) begin
        selected_flit[vc] = selected_flit[vc] | (head_flit[vc][source] & {128{select[source]}});
        selected_last[vc] = selected_last[vc] | (head_last[vc][source] & select[source]);
      end
    end

    assign abort_flit[vc] = abort_pending;
    assign grant[vc] = chosen[vc] ? select : '0;
    assign packet_cut[vc] = active && (release_all || (cut && owner[MESH] && !abort_pending));

    // allocation and credit state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        owner <= '0;
        abort_pending <= 1'b0;
        credit_count <= CREDIT_BITS'(CREDIT_RESET);
      end else begin
        if (credit_clear) begin
          credit_count <= '0;
        end else if (chosen[vc]) begin
          credit_count <= credit_returned - CREDIT_BITS'(1);
        end else begin
          credit_count <= credit_returned;
        end

        if (release_all) begin
          active <= 1'b0;
        end else if (chosen[vc]) begin
          active <= !selected_last[vc];
        end

        // the owner follows the arbiter until a header is taken
        if (!active) begin
          owner <= arbiter_grant;
        end

        // a mesh packet cut by the link loss is closed later by an abort flit on its own credit
        if (chosen[vc]) begin
          abort_pending <= 1'b0;
        end else if (cut && active && owner[MESH]) begin
          abort_pending <= 1'b1;
        end
      end
    end
  end

  // vc choice, alternating when both are ready
  assign send = ready[0] || ready[1];
  assign send_vc = (ready[0] && ready[1]) ? !previous_vc : ready[1];
  assign chosen[0] = send && !send_vc;
  assign chosen[1] = send && send_vc;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_vc <= 1'b0;
      tx_valid <= 1'b0;
      tx_vc <= 1'b0;
      tx_last <= 1'b0;
      tx_abort <= 1'b0;
    end else begin
      if (send) begin
        previous_vc <= send_vc;
      end
      tx_valid <= send;
      tx_vc <= send_vc;
      tx_last <= (chosen[0] && selected_last[0]) || (chosen[1] && selected_last[1]);
      tx_abort <= (chosen[0] && abort_flit[0]) || (chosen[1] && abort_flit[1]);
    end
  end

  always_ff @(posedge clk) begin
    tx_flit <= send_vc ? selected_flit[1] : selected_flit[0];
  end

endmodule
