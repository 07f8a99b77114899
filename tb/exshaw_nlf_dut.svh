// exshaw_nlf with its port signals, for the functional testbenches

logic rst_n = 1'b0;
logic reg_rst_n = 1'b0;
logic load_i_valid = 1'b0;
logic [63:0] load_i_data = '0;
logic load_o_ready;
logic edge_o_valid;
logic [244:0] edge_o_data;
logic edge_i_ready = 1'b0;
logic reg_i_req = 1'b0;
logic reg_i_write = 1'b0;
logic [7:0] reg_i_addr = '0;
logic [31:0] reg_i_wdata = '0;
logic reg_o_ack;
logic [31:0] reg_o_rdata;
logic scan_en = 1'b0;
logic scan_mode = 1'b0;
logic [7:0] scan_in = '0;
logic [7:0] scan_out;

exshaw_nlf dut (
  .clk          (clk),
  .rst_n        (rst_n),
  .reg_clk      (reg_clk),
  .reg_rst_n    (reg_rst_n),
  .load_i_valid (load_i_valid),
  .load_i_data  (load_i_data),
  .load_o_ready (load_o_ready),
  .edge_o_valid (edge_o_valid),
  .edge_o_data  (edge_o_data),
  .edge_i_ready (edge_i_ready),
  .reg_i_req    (reg_i_req),
  .reg_i_write  (reg_i_write),
  .reg_i_addr   (reg_i_addr),
  .reg_i_wdata  (reg_i_wdata),
  .reg_o_ack    (reg_o_ack),
  .reg_o_rdata  (reg_o_rdata),
  .scan_en      (scan_en),
  .scan_mode    (scan_mode),
  .scan_in      (scan_in),
  .scan_out     (scan_out)
);
