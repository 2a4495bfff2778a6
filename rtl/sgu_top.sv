// Scatter-gather unit: request pipeline, issue, four partitions, return and APB.
module sgu_top
  import sgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUEST PORT
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [1:0]                    req_opcode,
  input  logic [LANES-1:0]              req_mask,
  input  logic [31:0]                   req_base,
  input  logic [LANES*INDEX_BITS-1:0]   req_index,
  input  logic [LANES*DATA_BITS-1:0]    req_data,

  // RETURN PORT
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [LANES*DATA_BITS-1:0]    ret_data,

  // APB
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          apb_sel,
  input  logic                          apb_enable,
  input  logic                          apb_write,
  input  logic [11:0]                   apb_addr,
  input  logic [31:0]                   apb_wdata,
  output logic [31:0]                   apb_rdata,
  output logic                          apb_ready,
  output logic                          apb_slverr,

  // TEST
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  sgu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_rst_n)
  );

  sgu_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .test_mode   (test_mode),
    .reset_n     (apb_rst_n)
  );

  // REQUEST PIPELINE
  logic                         config_saturate;
  logic                         head_advance;
  logic [7:0]                   queue_level;
  logic                         port_valid;
  logic [1:0]                   port_opcode;
  logic                         port_saturate;
  logic [LANES-1:0]             port_mask;
  logic [31:0]                  port_base;
  logic [LANES*INDEX_BITS-1:0]  port_index;
  logic [LANES*DATA_BITS-1:0]   port_data;

  sgu_request_port u_request_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_opcode      (req_opcode),
    .req_mask        (req_mask),
    .req_base        (req_base),
    .req_index       (req_index),
    .req_data        (req_data),
    .config_saturate (config_saturate),
    .head_advance    (head_advance),
    .port_valid      (port_valid),
    .port_opcode     (port_opcode),
    .port_saturate   (port_saturate),
    .port_mask       (port_mask),
    .port_base       (port_base),
    .port_index      (port_index),
    .port_data       (port_data),
    .queue_level     (queue_level)
  );

  logic                         address_valid;
  logic [1:0]                   address_opcode;
  logic                         address_saturate;
  logic [LANES-1:0]             address_mask;
  logic [LANES*ADDR_BITS-1:0]   address_word;
  logic [LANES*DATA_BITS-1:0]   address_data;
  logic [LANES-1:0]             wrapped_lanes;

  sgu_address_gen u_address_gen (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .port_valid       (port_valid),
    .port_opcode      (port_opcode),
    .port_saturate    (port_saturate),
    .port_mask        (port_mask),
    .port_base        (port_base),
    .port_index       (port_index),
    .port_data        (port_data),
    .address_valid    (address_valid),
    .address_opcode   (address_opcode),
    .address_saturate (address_saturate),
    .address_mask     (address_mask),
    .address_word     (address_word),
    .address_data     (address_data),
    .wrapped_lanes    (wrapped_lanes)
  );

  logic                                  head_valid;
  logic [1:0]                            head_opcode;
  logic                                  head_saturate;
  logic [LANES*PARTITIONS-1:0]           head_pending;
  logic [LANES*BANKS_PER_PARTITION-1:0]  head_bank;
  logic [LANES*ROW_BITS-1:0]             head_row;
  logic [LANES*DATA_BITS-1:0]            head_data;
  logic [LANES*PARTITIONS-1:0]           issued_pending;

  sgu_request_queue u_request_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .address_valid    (address_valid),
    .address_opcode   (address_opcode),
    .address_saturate (address_saturate),
    .address_mask     (address_mask),
    .address_word     (address_word),
    .address_data     (address_data),
    .head_advance     (head_advance),
    .issued_pending   (issued_pending),
    .head_valid       (head_valid),
    .head_opcode      (head_opcode),
    .head_saturate    (head_saturate),
    .head_pending     (head_pending),
    .head_bank        (head_bank),
    .head_row         (head_row),
    .head_data        (head_data)
  );

  // ISSUE
  logic [PARTITIONS*SLOTS-1:0]                   issue_valid;
  logic [PARTITIONS*SLOTS*3-1:0]                 issue_opcode;
  logic [PARTITIONS*SLOTS*BANK_BITS-1:0]         issue_bank;
  logic [PARTITIONS*SLOTS*ROW_BITS-1:0]          issue_row;
  logic [PARTITIONS*SLOTS*DATA_BITS-1:0]         issue_data;
  logic [PARTITIONS*SLOTS*LANE_IN_SLOT_BITS-1:0] issue_lane;
  logic [PARTITIONS*SLOTS*TAG_BITS-1:0]          issue_tag;
  logic [BANKS-1:0]                              credit_return;
  logic                                          retire;
  logic                                          allocate_valid;
  logic [TAG_BITS-1:0]                           allocate_tag;
  logic [LANES-1:0]                              allocate_mask;
  logic                                          credit_outstanding;
  logic                                          entries_in_use;
  logic                                          slot_conflict_event;
  logic                                          vector_event;
  logic [1:0]                                    vector_opcode;

  sgu_issue u_issue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .head_valid          (head_valid),
    .head_opcode         (head_opcode),
    .head_saturate       (head_saturate),
    .head_pending        (head_pending),
    .head_bank           (head_bank),
    .head_row            (head_row),
    .head_data           (head_data),
    .head_advance        (head_advance),
    .issued_pending      (issued_pending),
    .issue_valid         (issue_valid),
    .issue_opcode        (issue_opcode),
    .issue_bank          (issue_bank),
    .issue_row           (issue_row),
    .issue_data          (issue_data),
    .issue_lane          (issue_lane),
    .issue_tag           (issue_tag),
    .credit_return       (credit_return),
    .retire              (retire),
    .allocate_valid      (allocate_valid),
    .allocate_tag        (allocate_tag),
    .allocate_mask       (allocate_mask),
    .credit_outstanding  (credit_outstanding),
    .entries_in_use      (entries_in_use),
    .slot_conflict_event (slot_conflict_event),
    .vector_event        (vector_event),
    .vector_opcode       (vector_opcode)
  );

  // PARTITIONS
  logic [PARTITIONS*SLOTS-1:0]                   response_valid;
  logic [PARTITIONS*SLOTS*DATA_BITS-1:0]         response_data;
  logic [PARTITIONS*SLOTS*LANE_IN_SLOT_BITS-1:0] response_lane;
  logic [PARTITIONS*SLOTS*TAG_BITS-1:0]          response_tag;
  logic [PARTITIONS-1:0]                         event_bank_stall;

  sgu_partition u_partition0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_req_valid   (issue_valid[0*SLOTS +: SLOTS]),
    .slot_req_opcode  (issue_opcode[0*SLOTS*3 +: SLOTS*3]),
    .slot_req_bank    (issue_bank[0*SLOTS*BANK_BITS +: SLOTS*BANK_BITS]),
    .slot_req_row     (issue_row[0*SLOTS*ROW_BITS +: SLOTS*ROW_BITS]),
    .slot_req_data    (issue_data[0*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_req_lane    (issue_lane[0*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_req_tag     (issue_tag[0*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .slot_rsp_valid   (response_valid[0*SLOTS +: SLOTS]),
    .slot_rsp_data    (response_data[0*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_rsp_lane    (response_lane[0*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_rsp_tag     (response_tag[0*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .credit_return    (credit_return[0*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .event_bank_stall (event_bank_stall[0])
  );

  sgu_partition u_partition1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_req_valid   (issue_valid[1*SLOTS +: SLOTS]),
    .slot_req_opcode  (issue_opcode[1*SLOTS*3 +: SLOTS*3]),
    .slot_req_bank    (issue_bank[1*SLOTS*BANK_BITS +: SLOTS*BANK_BITS]),
    .slot_req_row     (issue_row[1*SLOTS*ROW_BITS +: SLOTS*ROW_BITS]),
    .slot_req_data    (issue_data[1*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_req_lane    (issue_lane[1*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_req_tag     (issue_tag[1*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .slot_rsp_valid   (response_valid[1*SLOTS +: SLOTS]),
    .slot_rsp_data    (response_data[1*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_rsp_lane    (response_lane[1*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_rsp_tag     (response_tag[1*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .credit_return    (credit_return[1*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .event_bank_stall (event_bank_stall[1])
  );

  sgu_partition u_partition2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_req_valid   (issue_valid[2*SLOTS +: SLOTS]),
    .slot_req_opcode  (issue_opcode[2*SLOTS*3 +: SLOTS*3]),
    .slot_req_bank    (issue_bank[2*SLOTS*BANK_BITS +: SLOTS*BANK_BITS]),
    .slot_req_row     (issue_row[2*SLOTS*ROW_BITS +: SLOTS*ROW_BITS]),
    .slot_req_data    (issue_data[2*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_req_lane    (issue_lane[2*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_req_tag     (issue_tag[2*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .slot_rsp_valid   (response_valid[2*SLOTS +: SLOTS]),
    .slot_rsp_data    (response_data[2*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_rsp_lane    (response_lane[2*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_rsp_tag     (response_tag[2*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .credit_return    (credit_return[2*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .event_bank_stall (event_bank_stall[2])
  );

  sgu_partition u_partition3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_req_valid   (issue_valid[3*SLOTS +: SLOTS]),
    .slot_req_opcode  (issue_opcode[3*SLOTS*3 +: SLOTS*3]),
    .slot_req_bank    (issue_bank[3*SLOTS*BANK_BITS +: SLOTS*BANK_BITS]),
    .slot_req_row     (issue_row[3*SLOTS*ROW_BITS +: SLOTS*ROW_BITS]),
    .slot_req_data    (issue_data[3*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_req_lane    (issue_lane[3*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_req_tag     (issue_tag[3*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .slot_rsp_valid   (response_valid[3*SLOTS +: SLOTS]),
    .slot_rsp_data    (response_data[3*SLOTS*DATA_BITS +: SLOTS*DATA_BITS]),
    .slot_rsp_lane    (response_lane[3*SLOTS*LANE_IN_SLOT_BITS +: SLOTS*LANE_IN_SLOT_BITS]),
    .slot_rsp_tag     (response_tag[3*SLOTS*TAG_BITS +: SLOTS*TAG_BITS]),
    .credit_return    (credit_return[3*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]),
    .event_bank_stall (event_bank_stall[3])
  );

  // Chains of the top's own flops are stitched after placement.
  logic unused_scan_in;

  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS];

  // RETURN
  sgu_return u_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_lane  (response_lane),
    .response_tag   (response_tag),
    .allocate_valid (allocate_valid),
    .allocate_tag   (allocate_tag),
    .allocate_mask  (allocate_mask),
    .retire         (retire),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data)
  );

  // REGISTERS
  logic        access_request;
  logic        access_write;
  logic [3:0]  access_index;
  logic [2:0]  access_wdata;
  logic        access_ack;
  logic [31:0] read_snapshot;
  logic        busy;

  assign busy = (queue_level != 8'd0) | credit_outstanding | entries_in_use | ret_valid;

  sgu_csr u_csr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_wdata        (access_wdata),
    .access_ack          (access_ack),
    .read_snapshot       (read_snapshot),
    .config_saturate     (config_saturate),
    .queue_level         (queue_level),
    .busy                (busy),
    .slot_conflict_event (slot_conflict_event),
    .event_bank_stall    (event_bank_stall),
    .vector_event        (vector_event),
    .vector_opcode       (vector_opcode),
    .wrapped_lanes       (wrapped_lanes)
  );

  sgu_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .access_request (access_request),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .read_snapshot  (read_snapshot)
  );

endmodule
