module mte_regport (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [15:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,
  output logic             csr_error,
  input  logic             clk,
  input  logic             rst_n,
  output logic [3:0]       cfg_req_valid,
  output logic             cfg_req_write,
  output logic [3:0]       cfg_req_addr,
  output logic [31:0]      cfg_req_wdata,
  input  logic [3:0]       cfg_rsp_valid,
  input  logic [3:0][31:0] cfg_rsp_rdata,
  input  logic [3:0]       cfg_rsp_error,
  output logic [4:0]       quad_id,
  output logic             quad_enable,
  input  logic             mesh_up,
  input  logic             mesh_peer_up,
  input  logic [3:0]       mesh_drop_events,
  input  logic [3:0]       mesh_abort_events
);

  localparam logic [2:0] QUAD_ID_INDEX = 3'd0;
  localparam logic [2:0] QUAD_CTRL_INDEX = 3'd1;
  localparam logic [2:0] MESH_STATUS_INDEX = 3'd2;
  localparam logic [2:0] MESH_DROP_COUNT_INDEX = 3'd3;
  localparam logic [2:0] MESH_ABORT_COUNT_INDEX = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ENGINE,
    DONE
  } access_state_t;

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [3:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic request;
  logic transfer;
  logic ack_sync;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  logic request_sync;
  access_state_t state;
  logic access_ack;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic access_error;
  logic [3:0] engine_select;

  logic quad_hit;
  logic [31:0] quad_rdata;
  logic engine_hit;
  logic [1:0] engine_index;
  logic [31:0] engine_rdata;
  logic engine_error;
  logic engine_done;
  logic quad_write;
  logic [15:0] drop_count;
  logic [15:0] abort_count;

  // reg_clk side
  // an acknowledge rises only while the clk domain is out of reset, and lowers the request at once,
  // so that a transfer acknowledged before a clk reset is not made again. a transfer not yet
  // acknowledged keeps its request through the reset and is made again after the release. the
  // reset clears access_ack and clk_live together, and clk_live rises two edges after the release,
  // by when an acknowledge from before the reset has left ack_sync
  logic clk_live;
  logic ack_rise;

  assign ack_rise = transfer && ack_sync && clk_live && !csr_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      transfer <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      csr_error <= 1'b0;
    end else begin
      request <= csr_req;
      transfer <= request && !csr_ack && !ack_rise && (transfer || !ack_sync);
      csr_ack <= request && (csr_ack || ack_rise);
      if (ack_rise) begin
        csr_rdata <= access_rdata;
        csr_error <= access_error;
      end
    end
  end

  // the clk domain's reset, asserted here at once and released after two reg_clk edges
  mte_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_clk_live_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(1'b1),
    .sync_out(clk_live)
  );

  // the crossing's command has no reset, so that a reset of reg_clk alone cannot change it under a transfer
  always_ff @(posedge reg_clk) begin
    if (!transfer && !ack_sync) begin
      hold_write <= csr_write;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  // the acknowledge resets to 1, so that after a reg_clk reset nothing is taken before the clk side's level is seen
  mte_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .async_in(access_ack),
    .sync_out(ack_sync)
  );

  mte_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(transfer),
    .sync_out(request_sync)
  );

  // clk side decode
  always_comb begin
    quad_hit = access_addr[15:3] == '0;
    quad_rdata = '0;
    case (access_addr[2:0])
      QUAD_ID_INDEX: quad_rdata = 32'(quad_id);
      QUAD_CTRL_INDEX: quad_rdata = 32'(quad_enable);
      MESH_STATUS_INDEX: quad_rdata = {30'b0, mesh_peer_up, mesh_up};
      MESH_DROP_COUNT_INDEX: quad_rdata = 32'(drop_count);
      MESH_ABORT_COUNT_INDEX: quad_rdata = 32'(abort_count);
      default: quad_hit = 1'b0;
    endcase
  end

  assign engine_hit = access_addr[15:12] >= 4'd1 && access_addr[15:12] <= 4'd4 && access_addr[11:4] == '0;
  assign engine_index = access_addr[13:12] - 2'd1;
  assign quad_write = state == DECODE && access_write && quad_hit;

  always_comb begin
    engine_rdata = '0;
    engine_error = 1'b0;
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_select[engine]) begin
        engine_rdata = engine_rdata | cfg_rsp_rdata[engine];
        engine_error = engine_error | cfg_rsp_error[engine];
      end
    end
  end

  assign engine_done = (cfg_rsp_valid & engine_select) != '0;

  // clk side access, made once for each rise of the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_ack <= 1'b0;
      access_error <= 1'b0;
      engine_select <= '0;
      cfg_req_valid <= '0;
    end else begin
      cfg_req_valid <= '0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (engine_hit) begin
            engine_select <= 4'b0001 << engine_index;
            cfg_req_valid <= 4'b0001 << engine_index;
            state <= ENGINE;
          end else begin
            access_error <= !quad_hit;
            access_ack <= 1'b1;
            state <= DONE;
          end
        end
        ENGINE: begin
          if (engine_done) begin
            access_error <= engine_error;
            access_ack <= 1'b1;
            engine_select <= '0;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            access_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command and read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end

    if (state == DECODE && !engine_hit) begin
      access_rdata <= quad_hit ? quad_rdata : '0;
    end else if (state == ENGINE && engine_done) begin
      access_rdata <= engine_rdata;
    end
  end

  assign cfg_req_write = access_write;
  assign cfg_req_addr = access_addr[3:0];
  assign cfg_req_wdata = access_wdata;

  // quad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_id <= '0;
      quad_enable <= 1'b0;
      drop_count <= '0;
      abort_count <= '0;
    end else begin
      if (quad_write && access_addr[2:0] == QUAD_ID_INDEX) begin
        quad_id <= access_wdata[4:0];
      end

      if (quad_write && access_addr[2:0] == QUAD_CTRL_INDEX) begin
        quad_enable <= access_wdata[0];
      end

      // a write clears a counter, and events of the same cycle are counted after it
      if (quad_write && access_addr[2:0] == MESH_DROP_COUNT_INDEX) begin
        drop_count <= 16'(mesh_drop_events);
      end else begin
        drop_count <= count_up(drop_count, mesh_drop_events);
      end

      if (quad_write && access_addr[2:0] == MESH_ABORT_COUNT_INDEX) begin
        abort_count <= 16'(mesh_abort_events);
      end else begin
        abort_count <= count_up(abort_count, mesh_abort_events);
      end
    end
  end

endmodule
