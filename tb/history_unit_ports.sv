`timescale 1ns / 1ps

interface history_unit_ports;


  logic clk;
  logic rst_n;
  logic [3:0] dispatch_valid;
  logic [255:0] dispatch_meta;
  logic dispatch_ready;
  logic [19:0] operand_select;
  logic [3:0] operand_select_valid;
  logic [255:0] operand_data;
  logic [3:0] writeback_valid;
  logic [3:0] writeback_write;
  logic [35:0] writeback_tag;
  logic [19:0] writeback_target;
  logic [255:0] writeback_result;
  logic [2:0] retire_count;
  logic flush_valid;
  logic [8:0] flush_tag;
  logic flush_request_valid;
  logic [8:0] flush_request_tag;
  logic [63:0] flush_request_meta;
  logic machine_check;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_enable;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;


endinterface
