module mte_link_rx
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         spine_rx_valid,
  input  logic         spine_rx_vc,
  input  logic         spine_rx_last,
  input  logic         spine_rx_abort,
  input  logic [127:0] spine_rx_flit,
  output logic [1:0]   spine_rx_credit,

  output logic         rx0_valid,
  output logic [127:0] rx0_flit,
  output logic         rx0_last,
  output logic         rx0_abort,
  input  logic         rx0_pop,

  output logic         rx1_valid,
  output logic [127:0] rx1_flit,
  output logic         rx1_last,
  output logic         rx1_abort,
  input  logic         rx1_pop
);

  // link register
  logic         link_valid;
  logic         link_vc;
  logic         link_last;
  logic         link_abort;
  logic [127:0] link_flit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_vc <= 1'b0;
      link_last <= 1'b0;
      link_abort <= 1'b0;
    end else begin
      link_valid <= spine_rx_valid;
      link_vc <= spine_rx_vc;
      link_last <= spine_rx_last;
      link_abort <= spine_rx_abort;
    end
  end

  always_ff @(posedge clk) begin
    link_flit <= spine_rx_flit;
  end

  // one buffer per virtual channel, bypassed while empty
  logic [1:0]   head_valid;
  logic [127:0] head_flit [2];
  logic [1:0]   head_last;
  logic [1:0]   head_abort;
  logic [1:0]   pop;
  logic [1:0]   taken;

  assign pop = {rx1_pop, rx0_pop};

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic [127:0]          entry_flit [LINK_DEPTH];
    logic                  entry_last [LINK_DEPTH];
    logic                  entry_abort [LINK_DEPTH];
    logic [1:0]            read_pointer;
    logic [1:0]            write_pointer;
    logic [2:0]            count;
    logic [2:0]            count_next;
    logic                  arriving;
    logic                  empty;
    logic                  bypass;
    logic                  stored;
    logic                  drained;

    assign arriving = link_valid && link_vc == 1'(vc);
    assign taken[vc] = pop[vc] && head_valid[vc];
    assign bypass = empty && taken[vc];
    assign stored = arriving && !bypass;
    assign drained = taken[vc] && !empty;

    assign head_valid[vc] = arriving || !empty;
    assign head_flit[vc] = empty ? link_flit : entry_flit[read_pointer];
    assign head_last[vc] = empty ? link_last : entry_last[read_pointer];
    assign head_abort[vc] = empty ? link_abort : entry_abort[read_pointer];

    // the empty flag has a flop of its own because it selects the whole head flit, and the counts
    // for a taken and a kept head are formed before the late pop picks one
    logic [2:0] count_taken;
    logic [2:0] count_kept;

    assign count_taken = empty || arriving ? count : count - 3'd1;
    assign count_kept = arriving ? count + 3'd1 : count;
    assign count_next = taken[vc] ? count_taken : count_kept;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        empty <= 1'b1;
      end else begin
        if (drained) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if (stored) begin
          write_pointer <= write_pointer + 2'd1;
        end
        count <= count_next;
        empty <= taken[vc] ? count_taken == '0 : count_kept == '0;
      end
    end

    // an arriving flit is written even when it bypasses, so the gate enable comes from flops
    for (genvar entry = 0; entry < LINK_DEPTH; entry++) begin : g_entry
      logic entry_clk;

      mte_clock_gate u_entry_gate (
        .clk(clk),
        .enable(arriving && write_pointer == 2'(entry)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      logic [127:0] flit;
      logic         last;
      logic         abort;

      always_ff @(posedge entry_clk) begin
        flit <= link_flit;
        last <= link_last;
        abort <= link_abort;
      end

      assign entry_flit[entry] = flit;
      assign entry_last[entry] = last;
      assign entry_abort[entry] = abort;
    end
  end

  assign rx0_valid = head_valid[0];
  assign rx0_flit = head_flit[0];
  assign rx0_last = head_last[0];
  assign rx0_abort = head_abort[0];
  assign rx1_valid = head_valid[1];
  assign rx1_flit = head_flit[1];
  assign rx1_last = head_last[1];
  assign rx1_abort = head_abort[1];

  // one credit pulse per flit taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_rx_credit <= '0;
    end else begin
      spine_rx_credit <= taken;
    end
  end

endmodule
