module mte_link_tx
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vc0_valid,
  input  logic [127:0] vc0_flit,
  input  logic         vc0_last,
  input  logic         vc0_header,
  input  logic [6:0]   vc0_node,
  output logic         vc0_ready,

  input  logic         vc1_valid,
  input  logic [127:0] vc1_flit,
  input  logic         vc1_last,
  input  logic         vc1_header,
  input  logic [6:0]   vc1_node,
  input  logic         vc1_notify,
  output logic         vc1_ready,

  output logic         spine_tx_valid,
  output logic         spine_tx_vc,
  output logic         spine_tx_last,
  output logic [127:0] spine_tx_flit,
  input  logic [1:0]   spine_tx_credit,

  output logic [6:0]   pig_node,
  input  logic         pig_ack_valid,
  input  logic [19:0]  pig_ack_tag,
  input  logic         pig_credit_valid,
  input  logic [3:0]   pig_credit_ring,
  input  logic [3:0]   pig_credit_session,
  input  logic [10:0]  pig_credit_count,
  output logic         pig_ack_take,
  output logic         pig_credit_take,
  output logic         offer_taken
);

  // credits
  logic [1:0] credit_return;
  logic [2:0] credit_count [2];
  logic [1:0] credit_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= spine_tx_credit;
    end
  end

  assign credit_ok[0] = credit_count[0] != '0 || credit_return[0];
  assign credit_ok[1] = credit_count[1] != '0 || credit_return[1];

  // channel choice, alternating while both can go
  logic ready0;
  logic ready1;
  logic pick0;
  logic pick1;
  logic last_was_vc1;

  assign ready0 = vc0_valid && credit_ok[0];
  assign ready1 = vc1_valid && credit_ok[1];
  assign pick1 = ready1 && (!ready0 || !last_was_vc1);
  assign pick0 = ready0 && !pick1;

  assign vc0_ready = pick0;
  assign vc1_ready = pick1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count[0] <= 3'(LINK_DEPTH);
      credit_count[1] <= 3'(LINK_DEPTH);
      last_was_vc1 <= 1'b0;
    end else begin
      credit_count[0] <= credit_count[0] + 3'(credit_return[0]) - 3'(pick0);
      credit_count[1] <= credit_count[1] + 3'(credit_return[1]) - 3'(pick1);
      if (pick0 || pick1) begin
        last_was_vc1 <= pick1;
      end
    end
  end

  // acknowledgement and credit fields of a leaving header
  // the offer is looked up for the header that the alternation favours, from the sources' node
  // flops and before the credit check, and is dropped if the other channel's header leaves instead.
  // a notify is always favoured, since it leaves only to carry the offer
  logic [127:0] chosen_flit;
  logic         chosen_header;
  logic         chosen_last;
  logic         offer_vc1;
  logic         offer_used;
  logic [127:0] link_flit;

  assign chosen_flit = pick1 ? vc1_flit : vc0_flit;
  assign chosen_header = pick1 ? vc1_header : vc0_header;
  assign chosen_last = pick1 ? vc1_last : vc0_last;
  assign offer_vc1 = vc1_header && (vc1_notify || !vc0_header || !last_was_vc1);
  assign offer_used = (pick0 || pick1) && chosen_header && pick1 == offer_vc1;
  assign pig_node = offer_vc1 ? vc1_node : vc0_node;

  assign offer_taken = offer_used;
  assign pig_ack_take = offer_used && pig_ack_valid;
  assign pig_credit_take = offer_used && pig_credit_valid;

  always_comb begin
    link_flit = chosen_flit;
    if (chosen_header) begin
      link_flit[H_ACK_VALID] = pig_ack_take;
      link_flit[H_ACK_TAG_HI:H_ACK_TAG_LO] = pig_ack_take ? pig_ack_tag : '0;
      link_flit[H_CREDIT_VALID] = pig_credit_take;
      link_flit[H_CREDIT_RING_HI:H_CREDIT_RING_LO] = pig_credit_take ? pig_credit_ring : '0;
      link_flit[H_CREDIT_SESSION_HI:H_CREDIT_SESSION_LO] = pig_credit_take ? pig_credit_session : '0;
      link_flit[H_CREDIT_COUNT_HI:H_CREDIT_COUNT_LO] = pig_credit_take ? pig_credit_count : '0;
    end
  end

  // link register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_tx_valid <= 1'b0;
      spine_tx_vc <= 1'b0;
      spine_tx_last <= 1'b0;
    end else begin
      spine_tx_valid <= pick0 || pick1;
      spine_tx_vc <= pick1;
      spine_tx_last <= chosen_last;
    end
  end

  always_ff @(posedge clk) begin
    spine_tx_flit <= link_flit;
  end

endmodule
