module mte_cfg (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [3:0]  cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic        cfg_rsp_error,

  input  logic        core_reg_req,
  input  logic        core_reg_write,
  input  logic [6:0]  core_reg_addr,
  input  logic [31:0] core_reg_wdata,
  output logic        core_reg_grant,
  output logic        core_reg_rvalid,
  output logic [31:0] core_reg_rdata,
  output logic        core_reg_error,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] desc_reg_rdata,
  input  logic        desc_reg_error,
  input  logic [31:0] completion_reg_rdata,
  input  logic        completion_reg_error,
  input  logic [31:0] rings_reg_rdata,
  input  logic        rings_reg_error,
  input  logic [31:0] dest_reg_rdata,
  input  logic        dest_reg_error,

  output logic [6:0]  node_id,
  output logic        send_enable,
  output logic [3:0]  epoch,
  output logic [23:0] timeout,
  output logic [7:0]  notify_delay,

  input  logic        stale_event_receive,
  input  logic        stale_event_completion,
  input  logic        reject_event,
  input  logic        drop_event_receive,
  input  logic        drop_event_dest,
  input  logic [6:0]  outstanding,
  input  logic        desc_empty,
  input  logic        send_idle
);

  localparam logic [6:0] ADDR_NODE_ID = 7'h00;
  localparam logic [6:0] ADDR_ENGINE_CTRL = 7'h01;
  localparam logic [6:0] ADDR_EPOCH = 7'h02;
  localparam logic [6:0] ADDR_STALE_COUNT = 7'h03;
  localparam logic [6:0] ADDR_REJECT_COUNT = 7'h04;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h05;
  localparam logic [6:0] ADDR_TIMEOUT = 7'h06;
  localparam logic [6:0] ADDR_NOTIFY_DELAY = 7'h07;
  localparam logic [6:0] ADDR_STATUS = 7'h08;

  // configuration port request
  logic        port_pending;
  logic        port_write;
  logic [3:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
    end else begin
      port_pending <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= cfg_req_write;
    port_addr <= cfg_req_addr;
    port_wdata <= cfg_req_wdata;
  end

  // bus, configuration port first
  logic bus_for_port;

  assign core_reg_grant = core_reg_req && !port_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      bus_for_port <= 1'b0;
    end else begin
      reg_valid <= port_pending || core_reg_req;
      reg_write <= port_pending ? port_write : core_reg_write;
      bus_for_port <= port_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (port_pending) begin
      reg_addr <= {3'd0, port_addr};
      reg_wdata <= port_wdata;
    end else begin
      reg_addr <= core_reg_addr;
      reg_wdata <= core_reg_wdata;
    end
  end

  // own registers
  logic [15:0] stale_count;
  logic [15:0] reject_count;
  logic [15:0] drop_count;
  logic        own_write;
  logic        own_error;
  logic [31:0] own_rdata;

  assign own_write = reg_valid && reg_write && reg_addr[6:4] == 3'd0;

  // offsets 0x09 to 0x0f and 0x15 to 0x1f hold no register
  assign own_error = reg_valid && ((reg_addr >= 7'h09 && reg_addr <= 7'h0F) || (reg_addr >= 7'h15 && reg_addr <= 7'h1F));

  always_comb begin
    own_rdata = '0;
    if (reg_valid && !reg_write) begin
      case (reg_addr)
        ADDR_NODE_ID: own_rdata[6:0] = node_id;
        ADDR_ENGINE_CTRL: own_rdata[0] = send_enable;
        ADDR_EPOCH: own_rdata[3:0] = epoch;
        ADDR_STALE_COUNT: own_rdata[15:0] = stale_count;
        ADDR_REJECT_COUNT: own_rdata[15:0] = reject_count;
        ADDR_DROP_COUNT: own_rdata[15:0] = drop_count;
        ADDR_TIMEOUT: own_rdata[23:0] = timeout;
        ADDR_NOTIFY_DELAY: own_rdata[7:0] = notify_delay;
        ADDR_STATUS: own_rdata[9:0] = {send_idle, desc_empty, 1'b0, outstanding};
        default: own_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_id <= '0;
      send_enable <= 1'b0;
      timeout <= 24'h010000;
      notify_delay <= 8'd32;
    end else if (own_write) begin
      case (reg_addr)
        ADDR_NODE_ID: node_id <= reg_wdata[6:0];
        ADDR_ENGINE_CTRL: send_enable <= reg_wdata[0];
        ADDR_TIMEOUT: timeout <= reg_wdata[23:0];
        ADDR_NOTIFY_DELAY: notify_delay <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // epoch advances once after each release of the reset and is never cleared
  logic released;
  logic released_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      released_late <= 1'b0;
    end else begin
      released <= 1'b1;
      released_late <= released;
    end
  end

  always_ff @(posedge clk) begin
    if (released && !released_late) begin
      epoch <= epoch + 4'd1;
    end
  end

  // event counters
  logic stale_receive_seen;
  logic stale_completion_seen;
  logic reject_seen;
  logic drop_receive_seen;
  logic drop_dest_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_receive_seen <= 1'b0;
      stale_completion_seen <= 1'b0;
      reject_seen <= 1'b0;
      drop_receive_seen <= 1'b0;
      drop_dest_seen <= 1'b0;
    end else begin
      stale_receive_seen <= stale_event_receive;
      stale_completion_seen <= stale_event_completion;
      reject_seen <= reject_event;
      drop_receive_seen <= drop_event_receive;
      drop_dest_seen <= drop_event_dest;
    end
  end

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_count <= '0;
      reject_count <= '0;
      drop_count <= '0;
    end else begin
      if (own_write && reg_addr == ADDR_STALE_COUNT) begin
        stale_count <= '0;
      end else begin
        stale_count <= saturating_add(stale_count, 2'(stale_receive_seen) + 2'(stale_completion_seen));
      end
      if (own_write && reg_addr == ADDR_REJECT_COUNT) begin
        reject_count <= '0;
      end else begin
        reject_count <= saturating_add(reject_count, 2'(reject_seen));
      end
      if (own_write && reg_addr == ADDR_DROP_COUNT) begin
        drop_count <= '0;
      end else begin
        drop_count <= saturating_add(drop_count, 2'(drop_receive_seen) + 2'(drop_dest_seen));
      end
    end
  end

  // answers
  logic [31:0] bus_rdata;
  logic        bus_error;

  assign bus_rdata = own_rdata | desc_reg_rdata | completion_reg_rdata | rings_reg_rdata | dest_reg_rdata;
  assign bus_error = own_error || desc_reg_error || completion_reg_error || rings_reg_error || dest_reg_error;

  // read stage
  // the slaves' read muxes and the OR above take most of a cycle, so their result is registered before it
  // reaches the core port's entries or the configuration port's response
  logic        bus_for_core;
  logic        read_for_port;
  logic        read_error;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_for_core <= 1'b0;
      read_for_port <= 1'b0;
      read_error <= 1'b0;
      core_reg_rvalid <= 1'b0;
    end else begin
      bus_for_core <= core_reg_grant;
      read_for_port <= bus_for_port;
      read_error <= bus_error;
      core_reg_rvalid <= bus_for_core;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bus_error ? 32'd0 : bus_rdata;
  end

  assign core_reg_rdata = read_data;
  assign core_reg_error = read_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
    end else begin
      cfg_rsp_valid <= read_for_port;
      cfg_rsp_error <= read_for_port && read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (read_for_port) begin
      cfg_rsp_rdata <= read_data;
    end
  end

endmodule
