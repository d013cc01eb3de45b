`timescale 1ns / 1ps

interface mte_quad_bus;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [3:0] req_ready;
  logic [3:0] irq;
  logic mesh_up;
  logic mesh_peer_up;
  logic mesh_tx_valid;
  logic [1:0] mesh_rx_credit;
  logic csr_req = 0;
  logic csr_ack;
  logic csr_write = 0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic csr_error;
endinterface
