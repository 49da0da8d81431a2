logic clk = 1'b0;
logic rst_n = 1'b1;
logic [DATA_WIDTH-1:0] din_data = '0;
logic din_valid = 1'b0;
logic din_frame = 1'b0;
logic [DATA_WIDTH-1:0] dout_data;
logic dout_valid;
logic dout_frame;
logic pclk = 1'b0;
logic presetn = 1'b1;
logic psel = 1'b0;
logic penable = 1'b0;
logic pwrite = 1'b0;
logic [11:0] paddr = '0;
logic [31:0] pwdata = '0;
logic [31:0] prdata;
logic pready;
logic pslverr;
logic scan_en = 1'b0;
logic test_mode = 1'b0;
logic [SCAN_CHAINS-1:0] scan_in = '0;
logic [SCAN_CHAINS-1:0] scan_out;

pnc_top dut (
  .clk        (clk),
  .rst_n      (rst_n),
  .din_data   (din_data),
  .din_valid  (din_valid),
  .din_frame  (din_frame),
  .dout_data  (dout_data),
  .dout_valid (dout_valid),
  .dout_frame (dout_frame),
  .pclk       (pclk),
  .presetn    (presetn),
  .psel       (psel),
  .penable    (penable),
  .pwrite     (pwrite),
  .paddr      (paddr),
  .pwdata     (pwdata),
  .prdata     (prdata),
  .pready     (pready),
  .pslverr    (pslverr),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);
